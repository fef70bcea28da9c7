# Layout picture
#
# Writes doc/layout.png, a generated file, from the final DEF. Run as:
# klayout -z -r flow/layout_image.py -rd design_def=FINAL.def -rd png=doc/layout.png -rd platform=ASAP7_PLATFORM
# and add -rd stage="the repaired global route" for the DEF of another stage.

import collections
import os
import re

import numpy
import pya

# Picture size in pixels
IMAGE_WIDTH = 800
MARGIN_LEFT = 46
MARGIN_RIGHT = 46
MARGIN_TOP = 14
MARGIN_BOTTOM = 30
LEGEND_HEIGHT = 82
SUPERSAMPLE = 4

# Units, their legend and colour
UNITS = [
    ("lanes", "receive lanes (even, odd)", "#4477AA"),
    ("arbiter", "line arbiter", "#EE6677"),
    ("filter", "instrument filter", "#228833"),
    ("staging", "staging buffer", "#CCBB44"),
    ("injector", "line injector", "#66CCEE"),
    ("stash", "stash output", "#AA3377"),
    ("configuration", "configuration", "#EE7733"),
    ("neutral", "clock tree and repair buffers", "#9A9A9A"),
    ("spare", "spare cell clusters", "#E6007E"),
    ("spare_used", "spare cells that a fix uses", "#101010"),
]
# Odd lanes in a lighter blue, so that the four lanes can be told apart
LIGHT_LANES = "#8FB3DA"
SHADES = UNITS + [("lanes_odd", "", LIGHT_LANES)]
SHADE_INDEX = {name: index for index, (name, _, _) in enumerate(SHADES)}

# Instance-name prefixes of the units, longest first
PREFIXES = [
    ("u_injector.u_output.", "stash"),
    ("u_injector.", "injector"),
    ("u_lane0.", "lanes"),
    ("u_lane1.", "lanes"),
    ("u_lane2.", "lanes"),
    ("u_lane3.", "lanes"),
    ("u_arbiter.", "arbiter"),
    ("u_filter.", "filter"),
    ("u_stage.", "staging"),
    ("u_cfg.", "configuration"),
]

# Clock tree, clock and reset roots, and buffers added by repair
NEUTRAL = re.compile(
    r"^(clkbuf|clock_tap|divider_hop|divider_|hold|rebuffer|load_slew|input|output|"
    r"scan_port_buffer|scan_delay|u_core_reset|u_cfg_reset|u_lane_core_reset|u_lane_mac_reset|"
    r"u_core_clock_mux|u_mac_clock_mux|u_cfg_clock_mux|u_cfg_divider)"
)
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)|^(TAP_|PHY_EDGE)")

# Pins that only carry scan or the clock, not the unit's data
SKIPPED_PINS = {"SI", "SE", "CLK"}
LARGEST_NET = 24

platform = os.path.abspath(platform)
lef_folder = os.path.join(platform, "lef")

# Read cell sizes and the side of each SRAM's signal pins from LEF
sizes = {}
pin_side = {}
for name in sorted(os.listdir(lef_folder)):
    if not name.endswith(".lef") or "tech" in name:
        continue
    macro = None
    pin = None
    pin_x = []
    with open(os.path.join(lef_folder, name)) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pin_x = []
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "RECT" and pin and pin not in ("VDD", "VSS") and macro.startswith("fakeram"):
                pin_x.append((float(words[1]) + float(words[3])) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro and pin_x:
                pin_side[macro] = "W" if sum(pin_x) / len(pin_x) < sizes[macro][0] / 2 else "E"

# Read the die, the components, the pins and the net connections from DEF
die = None
declared = {}
components = {}
pins = []
nets = []
section = None
net_text = None
component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
pin_place = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
connection = re.compile(r"\( (\S+) (\S+) \)")
with open(os.path.abspath(design_def)) as source:
    for line in source:
        if line.startswith("END "):
            if section == "NETS" and net_text:
                nets.append(connection.findall(net_text))
            section = None
            net_text = None
            continue
        if section is None:
            if line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("UNITS DISTANCE MICRONS"):
                database_units = int(line.split()[3])
            elif line.startswith(("COMPONENTS", "PINS", "NETS")):
                section = line.split()[0]
                declared[section] = int(line.split()[1])
            continue
        if section == "COMPONENTS":
            match = component.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                components[name] = (master, int(x), int(y), orient)
        elif section == "PINS":
            if line.startswith("    - "):
                words = line.split()
                pins.append([words[1], "SPECIAL" in line, None])
            else:
                match = pin_place.search(line)
                if match and pins[-1][2] is None:
                    pins[-1][2] = (int(match.group(1)), int(match.group(2)))
        elif section == "NETS":
            if line.startswith("    - "):
                if net_text:
                    nets.append(connection.findall(net_text))
                net_text = line.split(" + ")[0]
            elif net_text is not None and line.lstrip().startswith("("):
                net_text += " " + line.split(" + ")[0]
            elif net_text is not None and line.lstrip().startswith("+"):
                nets.append(connection.findall(net_text))
                net_text = None
print(f"read {len(components)} components, {len(pins)} pins, {len(nets)} nets")

# Stop on any placed object that was not read
for section, count in (("COMPONENTS", len(components)), ("PINS", len(pins)), ("NETS", len(nets))):
    if declared.get(section) != count:
        raise RuntimeError(f"{section}: {count} read of {declared.get(section)} declared in {design_def}")

# Sort the cells into units by instance name
unit_of = {}
lane_of = {}
macros = []
spares = collections.defaultdict(list)
for name, (master, x, y, orient) in components.items():
    if master.startswith("fakeram"):
        macros.append(name)
        continue
    cluster = re.match(r"spare_(\d+)_", name)
    if cluster:
        spares[cluster.group(1)].append(name)
        continue
    if PHYSICAL.match(name) or PHYSICAL.match(master):
        continue
    unit_of[name] = None
    for prefix, unit in PREFIXES:
        if name.startswith(prefix):
            unit_of[name] = unit
            break
    if unit_of[name] == "lanes":
        lane_of[name] = int(name[len("u_lane")])
    if unit_of[name] is None and NEUTRAL.match(name):
        unit_of[name] = "neutral"
named = sum(1 for unit in unit_of.values() if unit is not None)
print(f"{named} of {len(unit_of)} cells sorted by name")

# Give each unnamed gate the unit that most of its neighbours on small
# nets belong to, round by round. Synthesis names the gates that it makes
# by number only, so many cells carry no unit in their name.
neighbours = collections.defaultdict(list)
for connections in nets:
    members = [name for name, pin in connections if name != "PIN" and pin not in SKIPPED_PINS and name in unit_of]
    if len(members) < 2 or len(connections) > LARGEST_NET:
        continue
    for name in members:
        if unit_of[name] is None:
            neighbours[name].extend(member for member in members if member != name)
for round_number in range(50):
    changes = {}
    for name, others in neighbours.items():
        if unit_of[name] is not None:
            continue
        votes = collections.Counter((unit_of[other], lane_of.get(other)) for other in others
                                    if unit_of[other] not in (None, "neutral"))
        if votes:
            changes[name] = votes.most_common(1)[0][0]
    if not changes:
        break
    for name, (unit, lane) in changes.items():
        unit_of[name] = unit
        if lane is not None:
            lane_of[name] = lane
unsorted = [name for name, unit in unit_of.items() if unit is None]
for name in unsorted:
    unit_of[name] = "neutral"
print(f"sorted the rest by connection in {round_number} rounds, {len(unsorted)} left neutral")

# Scale the die to the picture
die_width = (die[2] - die[0]) / database_units
die_height = (die[3] - die[1]) / database_units
scale = (IMAGE_WIDTH - MARGIN_LEFT - MARGIN_RIGHT) / die_width
plot_width = IMAGE_WIDTH - MARGIN_LEFT - MARGIN_RIGHT
plot_height = int(round(die_height * scale))
image_height = MARGIN_TOP + plot_height + MARGIN_BOTTOM + LEGEND_HEIGHT


def to_picture(x, y):
    return (MARGIN_LEFT + (x / database_units - die[0] / database_units) * scale,
            MARGIN_TOP + plot_height - (y / database_units - die[1] / database_units) * scale)


def footprint(name):
    master, x, y, orient = components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / database_units, y / database_units, width, height


# Add each cell's area to a finer grid, one layer a unit
fine = scale * SUPERSAMPLE
cover = numpy.zeros((len(SHADES), plot_height * SUPERSAMPLE, plot_width * SUPERSAMPLE), dtype=numpy.float32)
area = collections.Counter()
for name, unit in unit_of.items():
    shade = unit
    if unit == "lanes" and lane_of.get(name, 0) % 2 == 1:
        shade = "lanes_odd"
    x, y, width, height = footprint(name)
    left = int(round((x - die[0] / database_units) * fine))
    right = max(left + 1, int(round((x + width - die[0] / database_units) * fine)))
    top = int(round((die_height - (y + height - die[1] / database_units)) * fine))
    bottom = max(top + 1, int(round((die_height - (y - die[1] / database_units)) * fine)))
    cover[SHADE_INDEX[shade], top:bottom, left:right] += 1.0
    area[unit] += width * height
for unit, _, _ in UNITS:
    print(f"  {unit}: {area[unit]:.0f} um2")

# Blend the unit colours over white by the share of each pixel they
# cover, darkened a little so that regions at 40% cell density read clearly
shares = cover.reshape(len(SHADES), plot_height, SUPERSAMPLE, plot_width, SUPERSAMPLE).mean(axis=(2, 4))
total = numpy.minimum(1.4 * shares.sum(axis=0), 1.0)
colours = numpy.array([[int(colour[i:i + 2], 16) for i in (1, 3, 5)] for _, _, colour in SHADES], dtype=numpy.float32)
weights = shares / numpy.maximum(shares.sum(axis=0), 1e-6)
mixed = numpy.einsum("uhw,uc->hwc", weights, colours)
pixels = mixed * total[..., None] + 255.0 * (1.0 - total[..., None])
canvas = numpy.full((image_height, IMAGE_WIDTH, 3), 255, dtype=numpy.uint8)
canvas[MARGIN_TOP:MARGIN_TOP + plot_height, MARGIN_LEFT:MARGIN_LEFT + plot_width] = pixels.round().astype(numpy.uint8)

# Hand the pixels to Qt as a PPM and draw the rest on top
header = f"P6 {IMAGE_WIDTH} {image_height} 255\n".encode()
image = pya.QImage()
if not image.loadFromData(header + canvas.tobytes()):
    raise RuntimeError("Qt could not read the pixel map")
image = image.convertToFormat(pya.QImage.Format_RGB32)
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
COLOURS = {name: colour for name, _, colour in UNITS}


def colour_of(unit, alpha=255):
    colour = pya.QColor(COLOURS[unit])
    colour.setAlpha(alpha)
    return colour


def set_font(size):
    font = pya.QFont("DejaVu Sans")
    font.setPixelSize(size)
    painter.setFont(font)


def text_at(x, y, text, rotate=0):
    set_font(11)
    painter.setPen(pya.QPen(pya.QColor("#202020")))
    painter.save()
    painter.translate(x, y)
    painter.rotate(rotate)
    painter.drawText(pya.QRectF(-150, -11, 300, 22), int(pya.Qt.AlignCenter), text)
    painter.restore()


# Outline the die
left, top = to_picture(die[0], die[3])
painter.setPen(pya.QPen(pya.QBrush(pya.QColor("#404040")), 1.0))
painter.setBrush(pya.QBrush())
painter.drawRect(pya.QRectF(left, top, plot_width, plot_height))

# Draw each SRAM in its unit's colour, its pin edge thick, with its name
for name in sorted(macros):
    master, x, y, orient = components[name]
    x, y, width, height = footprint(name)
    unit = "arbiter" if name.startswith("u_arbiter.") else "filter" if name.startswith("u_filter.") else "staging"
    left, top = to_picture(x * database_units, (y + height) * database_units)
    box = pya.QRectF(left, top, width * scale, height * scale)
    painter.setPen(pya.QPen(pya.QBrush(colour_of(unit).darker(150)), 1.5))
    painter.setBrush(pya.QBrush(colour_of(unit, 60)))
    painter.drawRect(box)
    side = pin_side.get(master, "W")
    if orient in ("FN", "S"):
        side = "E" if side == "W" else "W"
    edge = left + 1.5 if side == "W" else left + width * scale - 1.5
    painter.setPen(pya.QPen(pya.QBrush(colour_of(unit).darker(170)), 3.0))
    painter.drawLine(pya.QLineF(edge, top + 1.5, edge, top + height * scale - 1.5))
    match = re.match(r"u_filter\.u_way(\d)_bank(\d)", name)
    if match:
        label = f"filter\nway {match.group(1)}\nbank {match.group(2)}"
    elif unit == "arbiter":
        label = "arbiter\nchannel\ntable"
    else:
        label = "staging\n" + ("high half" if ".u_high." in name else "low half")
    set_font(10)
    painter.setPen(pya.QPen(pya.QColor("#101010")))
    painter.drawText(box, int(pya.Qt.AlignCenter), label)

# Draw each spare cluster as a box of its row, tall enough to be seen
painter.setPen(pya.QPen(pya.QBrush(colour_of("spare").darker(150)), 1.0))
painter.setBrush(pya.QBrush(colour_of("spare")))
for cluster in sorted(spares):
    boxes = [footprint(name) for name in spares[cluster]]
    x = min(box[0] for box in boxes)
    y = min(box[1] for box in boxes)
    width = max(box[0] + box[2] for box in boxes) - x
    left, top = to_picture(x * database_units, y * database_units)
    painter.drawRect(pya.QRectF(left, top - 2.5, max(width * scale, 4.0), 5.0))
print(f"{len(spares)} spare clusters drawn")

# Draw each spare cell that a fix connected, its output on a net, on top
used = sorted({instance for net in nets for instance, pin in net
               if instance.startswith("spare_") and pin in ("Y", "QN")})
painter.setPen(pya.QPen(pya.QBrush(colour_of("spare_used")), 1.0))
painter.setBrush(pya.QBrush(colour_of("spare_used")))
for name in used:
    x, y, width, height = footprint(name)
    left, top = to_picture(x * database_units, y * database_units)
    painter.drawRect(pya.QRectF(left, top - 3.0, max(width * scale, 3.0), 6.0))
print(f"{len(used)} spare cells in use drawn")

# Mark each signal pin on its edge, coloured by interface
groups = collections.defaultdict(list)
for name, special, place in pins:
    if special or place is None:
        continue
    x, y = to_picture(*place)
    edge = min((abs(x - MARGIN_LEFT), "W"), (abs(x - MARGIN_LEFT - plot_width), "E"),
               (abs(y - MARGIN_TOP), "N"), (abs(y - MARGIN_TOP - plot_height), "S"))[1]
    lane = re.match(r"rx(\d)_", name)
    if lane:
        group = f"rx{lane.group(1)}"
        unit = "lanes"
    elif name.startswith("stash_"):
        group = "L2 stash port"
        unit = "stash"
    elif name.startswith("axil_"):
        group = "AXI4-Lite"
        unit = "configuration"
    elif name.startswith(("scan_", "test_mode")):
        group = "scan"
        unit = "neutral"
    else:
        group = "clocks and resets"
        unit = "neutral"
    groups[(group, edge)].append((x, y))
    painter.setPen(pya.QPen(pya.QBrush(colour_of(unit).darker(130)), 1.0))
    if edge == "W":
        painter.drawLine(pya.QLineF(x - 6, y, x - 1, y))
    elif edge == "E":
        painter.drawLine(pya.QLineF(x + 1, y, x + 6, y))
    elif edge == "S":
        painter.drawLine(pya.QLineF(x, y + 1, x, y + 6))
    else:
        painter.drawLine(pya.QLineF(x, y - 6, x, y - 1))

# Name the pin groups beside their edge, all but the scattered clock and reset pins
for (group, edge), places in sorted(groups.items()):
    if group == "clocks and resets":
        continue
    x = sum(place[0] for place in places) / len(places)
    y = sum(place[1] for place in places) / len(places)
    if edge == "W":
        text_at(MARGIN_LEFT - 18, y, group, rotate=-90)
    elif edge == "E":
        text_at(MARGIN_LEFT + plot_width + 18, y, group, rotate=90)
    elif edge == "S":
        text_at(x, MARGIN_TOP + plot_height + 16, group)
    else:
        text_at(x, MARGIN_TOP - 8, group)

# Draw the legend in two rows below the die
legend_top = MARGIN_TOP + plot_height + MARGIN_BOTTOM + 6
column_width = (IMAGE_WIDTH - 2 * MARGIN_LEFT) / 4
set_font(11)
for index, (unit, label, colour) in enumerate(UNITS):
    x = MARGIN_LEFT + (index % 4) * column_width
    y = legend_top + (index // 4) * 20
    painter.setPen(pya.QPen(pya.QBrush(pya.QColor(colour).darker(130)), 1.0))
    painter.setBrush(pya.QBrush(pya.QColor(colour)))
    painter.drawRect(pya.QRectF(x, y, 14, 12))
    if unit == "lanes":
        painter.setBrush(pya.QBrush(pya.QColor(LIGHT_LANES)))
        painter.drawRect(pya.QRectF(x + 7, y, 7, 12))
    painter.setPen(pya.QPen(pya.QColor("#202020")))
    painter.drawText(pya.QRectF(x + 20, y - 3, column_width - 20, 18), int(pya.Qt.AlignLeft | pya.Qt.AlignVCenter), label)
painter.setPen(pya.QPen(pya.QColor("#505050")))
painter.drawText(pya.QRectF(MARGIN_LEFT, legend_top + 58, IMAGE_WIDTH - 2 * MARGIN_LEFT, 16),
                 int(pya.Qt.AlignLeft | pya.Qt.AlignVCenter),
                 f"Placed cells of {globals().get('stage', 'the final layout')} ({die_width:.1f} x {die_height:.1f} um), "
                 "without routing. "
                 "Each SRAM's pin edge is drawn thick.")
painter.end()

# Save the picture
if not image.save(os.path.abspath(png), "PNG"):
    raise RuntimeError(f"could not write {png}")
print(f"wrote {png}, {IMAGE_WIDTH} x {image_height}")
