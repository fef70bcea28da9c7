# GDS merge
#
# Run as: klayout -zz -r flow/gds_merge.py -rd design_def=FINAL.def -rd gds=OUT.gds -rd platform=ASAP7_PLATFORM

import os

import pya

platform = os.path.abspath(platform)
lef_folder = os.path.join(platform, "lef")

# Read the DEF with the platform's layer map, cells and SRAMs from LEF
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [
    os.path.join(lef_folder, name)
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x64.lef",
        "fakeram7_64x256.lef",
    )
]
config.produce_obstructions = False
layout = pya.Layout()
layout.read(os.path.abspath(design_def), options)
top = layout.top_cell()
print(f"read {top.name}: {layout.cells()} cells")

# Replace each standard cell's LEF view with its layout from the kit's GDS
cells = pya.Layout()
for vt in ("L", "R", "SL"):
    cells.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
replaced = 0
abstract = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    source = cells.cell(cell.name)
    if source is None:
        abstract.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1
print(f"cells from the kit's GDS: {replaced}; kept as LEF abstracts: {' '.join(sorted(abstract))}")

# Copy the top's pin shapes onto the drawing datatype of their layer, so
# that a wire from above meets metal there and not a pin label alone
pin_datatype = 251
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    target = layout.layer(info.layer, 0)
    top.shapes(target).insert(top.shapes(index))

# Write with the kit's database unit
save = pya.SaveLayoutOptions()
save.format = "GDS2"
layout.write(os.path.abspath(gds), save)
print(f"wrote {gds}")
