# Power grid

source flow/settings.tcl
source flow/common.tcl
open_stage scan_swap

set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, fed from the chip grid on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 and M6 straps across the core and the macros
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08

# M8 straps, wider over the macro rows, which draw about 2 W/mm2
set row_band 50.0
set core_height [microns [[$block getCoreArea] dy]]
set logic_band [expr {$core_height - 2 * $row_band}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.4 -pitch 6.0 -offset 1.0 \
  -number_of_straps [expr {int($row_band / 6.0)}]
add_pdn_stripe -grid core -layer M8 -width 0.8 -spacing 3.2 -pitch 8.0 -offset [expr {$row_band + 1.0}] \
  -number_of_straps [expr {int($logic_band / 8.0)}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.4 -pitch 6.0 -offset [expr {$row_band + $logic_band + 1.0}] \
  -number_of_straps [expr {int($row_band / 6.0)}]

# M7 straps under the M9 straps, which carry the M6 straps up to M8
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.528

# M9 straps; the chip grid joins the block on these
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0

# Vias between neighbouring layers only. A stack from M5 straight to M8
# leaves M6 and M7 pads as tall as the M8 strap is wide, which breaks the
# deck's largest M6 width and its V7 enclosure. The cut pitches keep the
# cuts apart as the rule deck asks.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid on the SRAMs' M4 supply pins
lassign $MACRO_PLACE_HALO halo_x halo_y
# Its halo is half the placement keep-out, so that the core straps still
# reach the rails of the rows beside each macro.
define_pdn_grid -macro -name sram -cells {fakeram_256x64 fakeram7_64x256} \
  -halo [list [expr {$halo_x / 2}] [expr {$halo_y / 2}] [expr {$halo_x / 2}] [expr {$halo_y / 2}]] \
  -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Check that every supply reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage pdn
