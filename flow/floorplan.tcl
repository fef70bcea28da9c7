# Floorplan

source flow/settings.tcl
source flow/common.tcl

set_thread_count $NUM_CORES
read_lef $TECH_LEF
foreach file [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $file
}
read_libraries
read_verilog $RESULTS_DIR/synth.v
link_design $DESIGN_NAME
read_sdc $SDC_FILE
source $SET_RC_TCL

set block [ord::get_db_block]

# Outline on the row and site grid, 1.3:1 long east-west
set site_width 0.054
set row_height 0.27
set core_width [expr {$CORE_SITES * $site_width}]
set core_height [expr {$CORE_ROWS * $row_height}]
set core_x $CORE_MARGIN
set core_y $CORE_MARGIN
initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 [expr {$core_width + 2 * $CORE_MARGIN}] [expr {$core_height + 2 * $CORE_MARGIN}]] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $MAKE_TRACKS
puts "core [format %.3f $core_width] x [format %.3f $core_height] um, $CORE_ROWS rows of $CORE_SITES sites"

# Macro sizes from their masters
set bank_master [[ord::get_db] findMaster fakeram_256x64]
set stage_master [[ord::get_db] findMaster fakeram7_64x256]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set stage_width [microns [$stage_master getWidth]]
set stage_height [microns [$stage_master getHeight]]

# The staging SRAMs stand this far from the east edge, which leaves a band
# for the stash registers. A way tile holds its bank mux, compare and
# parity check in the channel between its banks.
set stage_east_band 20.0
set tile_channel 12.0
set macro_gap 4.0
set tile_width [expr {2 * $bank_width + $tile_channel}]

# Snap a core x offset to the site grid
proc site_x {offset} {
  return [expr {$::core_x + round($offset / $::site_width) * $::site_width}]
}

# Columns from east to west: staging, way 1 / way 3, way 0 / way 2, table
set stage_x [site_x [expr {$core_width - $stage_east_band - $stage_width}]]
set way_east_x [site_x [expr {$stage_x - $core_x - $macro_gap - $tile_width}]]
set way_west_x [site_x [expr {$way_east_x - $core_x - $macro_gap - $tile_width}]]
set table_x [site_x [expr {$way_west_x - $core_x - $macro_gap - $bank_width}]]
puts "lane band west of the channel table: [format %.2f [expr {$table_x - $core_x}]] um"

set north_bank_y [expr {$core_y + $core_height - $bank_height}]
set north_stage_y [expr {$core_y + $core_height - $stage_height}]
set south_y $core_y

# Place one macro, found by master and name; FN faces its pins east
proc place_sram {master pattern x y orient} {
  set inst [find_instance $master $pattern]
  $inst setOrient [dict get {N R0 FN MY} $orient]
  # Put the M4 pins on the M4 tracks, inward from the core edge, or the
  # router finds no way into them
  set pitch [dbu 0.048]
  set y_dbu [dbu $y]
  if {$y < $::core_y + $::core_height / 2} {
    set y_dbu [expr {(($y_dbu + $pitch - 1) / $pitch) * $pitch}]
  } else {
    set y_dbu [expr {($y_dbu / $pitch) * $pitch}]
  }
  set y [microns $y_dbu]
  $inst setLocation [dbu $x] $y_dbu
  $inst setPlacementStatus FIRM
  puts "placed [$inst getName] at [format {%.3f %.3f} $x $y] $orient"
  return $inst
}

# Place a way tile: bank 0 faces east, bank 1 west, across the channel
proc place_way {way x y} {
  set bank1_x [expr {$x + $::bank_width + $::tile_channel}]
  place_sram fakeram_256x64 "*u_filter*u_way${way}_bank0*" $x $y FN
  place_sram fakeram_256x64 "*u_filter*u_way${way}_bank1*" $bank1_x $y N
}

# North row, west to east: channel table (pins west), way 0, way 1, high staging
place_sram fakeram_256x64 "*u_arbiter*u_table*" $table_x $north_bank_y N
place_way 0 $way_west_x $north_bank_y
place_way 1 $way_east_x $north_bank_y
place_sram fakeram7_64x256 "*u_stage*u_high*" $stage_x $north_stage_y FN

# South row, west to east: way 2, way 3, low staging
place_way 2 $way_west_x $south_y
place_way 3 $way_east_x $south_y
place_sram fakeram7_64x256 "*u_stage*u_low*" $stage_x $south_y FN

# Collect the macros by master class
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Keep placement out of a halo around each macro
lassign $MACRO_PLACE_HALO halo_x halo_y
foreach inst $macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - [dbu $halo_x]}] [expr {[$box yMin] - [dbu $halo_y]}] \
    [expr {[$box xMax] + [dbu $halo_x]}] [expr {[$box yMax] + [dbu $halo_y]}]
}

# Block the gaps between neighbouring macros of a row. The tap insertion
# leaves rows under 14 um without taps, so such gaps get a hard blockage.
# Wider gaps get a soft one, which leaves them to buffers and routing.
set core_middle [dbu [expr {$core_y + $core_height / 2}]]
foreach row {north south} {
  set members {}
  foreach inst $macros {
    set box [$inst getBBox]
    set north [expr {[$box yMin] > $core_middle}]
    if {($row eq "north") == $north} {
      lappend members [list [$box xMin] $inst]
    }
  }
  set members [lsort -integer -index 0 $members]
  for {set i 1} {$i < [llength $members]} {incr i} {
    set west_inst [lindex $members $i-1 1]
    set east_inst [lindex $members $i 1]
    # Leave the channel inside a way tile open to its logic
    if {[regexp {u_way(\d)_bank} [$west_inst getName] -> west_way]
        && [regexp {u_way(\d)_bank} [$east_inst getName] -> east_way] && $west_way == $east_way} {
      continue
    }
    set west [$west_inst getBBox]
    set east [$east_inst getBBox]
    set gap [expr {[$east xMin] - [$west xMax]}]
    if {$gap <= 0} {
      continue
    }
    set y_low [expr {max([$west yMin], [$east yMin])}]
    set y_high [expr {min([$west yMax], [$east yMax])}]
    set blockage [odb::dbBlockage_create $block [$west xMax] $y_low [$east xMin] $y_high]
    if {[microns $gap] >= 14.0} {
      $blockage setSoft
      puts "soft blockage in a [format %.2f [microns $gap]] um gap of the $row row"
    } else {
      puts "hard blockage in a [format %.2f [microns $gap]] um gap of the $row row"
    }
  }
}

# Taps and end caps; rows are cut around the macros here
tapcell -distance 25 -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Tap every row segment that the tap insertion left without one, such as
# the short rows in the way-tile channels
set tap_master [[ord::get_db] findMaster $TAP_CELL_NAME]
set tapped {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    set box [$inst getBBox]
    lappend tapped [list [$box xMin] [$box yMin]]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  foreach place $tapped {
    lassign $place x y
    if {$y == [$box yMin] && $x >= [$box xMin] && $x < [$box xMax]} {
      set has_tap 1
      break
    }
  }
  if {$has_tap || [$box dx] < [$tap_master getWidth]} {
    continue
  }
  set tap [odb::dbInst_create $block $tap_master "TAP_SEGMENT_$added"]
  $tap setOrient [$row getOrient]
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus FIXED
  incr added
}
puts "taps added to short row segments: $added"

# Pins by edge, in the order of the data flow
set edges {}
set core_top [expr {$core_y + $core_height}]
set lane_span [expr {$core_height / 4}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^rx([0-3])_} $name -> lane]} {
    set high [expr {$core_top - $lane * $lane_span}]
    set region [format "left:%.3f-%.3f" [expr {$high - $lane_span}] $high]
  } elseif {$name in {mac_clk mac_rst_n}} {
    set region left:*
  } elseif {[regexp {^stash_data\[(\d+)\]} $name -> bit]} {
    set region [expr {$bit >= 256 ? "right:[expr {$core_y + $core_height / 2}]-$core_top" : "right:$core_y-[expr {$core_y + $core_height / 2}]"}]
  } elseif {[regexp {^stash_parity\[(\d+)\]} $name -> bit]} {
    set region [expr {$bit >= 8 ? "right:[expr {$core_y + $core_height / 2}]-$core_top" : "right:$core_y-[expr {$core_y + $core_height / 2}]"}]
  } elseif {[string match stash_* $name]} {
    set region right:*
  } else {
    set region bottom:*
  }
  dict lappend edges $region $name
}
dict for {region names} $edges {
  set_io_pin_constraint -region $region -pin_names $names
}
place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V -corner_avoidance 2.0

# Run the grade's own floorplan steps
if {[info exists FLOORPLAN_TCL]} {
  source $FLOORPLAN_TCL
}

save_stage floorplan
