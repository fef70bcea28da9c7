# Abstract check, the block routed in a top

source flow/settings.tcl
source flow/common.tcl
source scripts/view_ports.tcl

# Run settings
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set view [setting VIEWS_NAME loggia_mdi]
set lef [setting VIEWS_LEF build/handoff/$view.lef]
set folder [setting VIEWS_DIR build/views_check]
set route_seconds [setting VIEWS_ROUTE_SECONDS 1200]
puts "placing $lef in an empty top"

set failures 0
proc verdict {name failed detail {items {}}} {
  if {$failed} {
    puts "FAIL $name: $detail"
    foreach item [lrange $items 0 9] {
      puts "  $item"
    }
    if {[llength $items] > 10} {
      puts "  and [expr {[llength $items] - 10}] more"
    }
    incr ::failures
  } else {
    puts "PASS $name: $detail"
  }
}

# Top netlist: the block, a top port for each of its signal pins, and
# probe nets from the north edge to the south edge, which cross the
# block's place as the NIC's own nets will
read_lef $TECH_LEF
foreach file $SC_LEF {
  read_lef $file
}
read_lef $lef
set master [[ord::get_db] findMaster loggia_mdi]
set ports [master_ports $master]
set probes 4
set extra_ports {}
set extra_lines {}
for {set probe 0} {$probe < $probes} {incr probe} {
  lappend extra_ports probe_north_$probe input probe_south_$probe output
  lappend extra_lines "  assign probe_south_$probe = probe_north_$probe;"
}
set top $folder/abstract_route_top.v
write_top $top abstract_route_top loggia_mdi u_block $ports {} [list $extra_ports $extra_lines]
read_verilog $top
link_design abstract_route_top

# Die with a margin round the block. The block's origin is a multiple of
# every track pitch in x (2.88 um) and y (8.64 um), so that its tracks
# continue the top's.
set block_width [microns [$master getWidth]]
set block_height [microns [$master getHeight]]
set origin_x 28.80
set origin_y 25.92
set die_width [expr {$block_width + 2 * $origin_x}]
set die_height [expr {$block_height + 2 * $origin_y}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site $PLACE_SITE
source $MAKE_TRACKS
place_macro -macro_name u_block -location [list $origin_x $origin_y] -orientation R0 -exact
set block [ord::get_db_block]
set instance [$block findInst u_block]
$instance setPlacementStatus FIRM
puts [format "placed the block of %.3f x %.3f um at (%.2f, %.2f) in a die of %.3f x %.3f um" \
  $block_width $block_height $origin_x $origin_y $die_width $die_height]

# Block pins: each on the edge of its interface and on a routing track
set sides {west left east right south bottom}
set offside {}
set offtrack {}
set pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set side [port_lookup $port_sides [lindex [split_bit $name] 0]]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr pins
      set layer [$box getTechLayer]
      set local [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set edge ""
      if {[lindex $local 0] == 0} {
        set edge west
      } elseif {[lindex $local 2] == [$master getWidth]} {
        set edge east
      } elseif {[lindex $local 1] == 0} {
        set edge south
      } elseif {[lindex $local 3] == [$master getHeight]} {
        set edge north
      }
      if {$side eq "" || $edge ne $side} {
        lappend offside "$name on the [expr {$edge eq "" ? "inside" : $edge}] edge, not [expr {$side eq "" ? "any listed" : $side}]"
      }

      # The pin's centre line across its layer's direction must be a track
      set grid [$block findTrackGrid $layer]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {[dbu $origin_y] + ([lindex $local 1] + [lindex $local 3]) / 2}]
        set tracks [$grid getGridY]
      } else {
        set centre [expr {[dbu $origin_x] + ([lindex $local 0] + [lindex $local 2]) / 2}]
        set tracks [$grid getGridX]
      }
      if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
        lappend offtrack [format "%s on %s at %.3f um, off the track grid" $name [$layer getName] [microns $centre]]
      }
    }
  }
}
verdict pin_side [llength $offside] "$pins pin shapes checked against the integration notes' edges" $offside
verdict pin_on_track [llength $offtrack] "$pins pin shapes checked against the top's tracks" $offtrack

# Top pins on the same edges as the block's
set edge_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match probe_* $name]} {
    continue
  }
  set side [port_lookup $port_sides [lindex [split_bit $name] 0]]
  dict lappend edge_pins [dict get $sides $side] $name
}
dict for {edge names} $edge_pins {
  set_io_pin_constraint -pin_names $names -region $edge:*
}
for {set probe 0} {$probe < $probes} {incr probe} {
  set x [expr {$origin_x + $block_width * ($probe + 1) / ($probes + 1)}]
  place_pin -pin_name probe_north_$probe -layer $IO_PLACER_V -location [list $x $die_height] -force_to_die_boundary
  place_pin -pin_name probe_south_$probe -layer $IO_PLACER_V -location [list $x 0] -force_to_die_boundary
}
place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V

# Top grid: straps on Pad across the die and on M9 beside the block, and
# vias from the Pad straps onto the block's M9 supply pins
add_global_connection -net VDD -inst_pattern u_block -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern u_block -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name top -pins Pad
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 21.6 -offset 5.0
add_pdn_stripe -grid top -layer Pad -width 4.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid top -layers {M9 Pad}
define_pdn_grid -macro -name block -instances u_block -halo 0
add_pdn_connect -grid block -layers {M9 Pad}
pdngen

# Supply pins: each of the block's M9 shapes needs a via to the top grid
set unfed {}
set supply_pins 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set vias {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lappend vias [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  foreach mpin [[$master findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      incr supply_pins
      set x0 [expr {[dbu $origin_x] + [$box xMin]}]
      set y0 [expr {[dbu $origin_y] + [$box yMin]}]
      set x1 [expr {[dbu $origin_x] + [$box xMax]}]
      set y1 [expr {[dbu $origin_y] + [$box yMax]}]
      set found 0
      foreach via $vias {
        lassign $via vx0 vy0 vx1 vy1
        if {$vx0 >= $x0 && $vx1 <= $x1 && $vy0 >= $y0 && $vy1 <= $y1} {
          incr found
        }
      }
      if {!$found} {
        lappend unfed [format "%s on %s at (%.3f, %.3f) has no via to the top grid" $net_name \
          [[$box getTechLayer] getName] [microns $x0] [microns $y0]]
      }
    }
  }
}
verdict power [llength $unfed] "$supply_pins supply pin shapes reached from the top grid" $unfed
foreach net_name {VDD VSS} {
  set report $folder/abstract_grid_$net_name.rpt
  file delete $report
  set failed [catch {check_power_grid -net $net_name -error_file $report} message]
  verdict grid_$net_name [expr {$failed || [file exists $report]}] "every shape of $net_name joins the top grid"
}

# Route the signals on M2 to M7
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
puts "routing [llength [$block getNets]] nets on $MIN_ROUTING_LAYER to $MAX_ROUTING_LAYER"
set start [clock seconds]
set drc_report $folder/abstract_route_drc.rpt
file delete $drc_report
if {[catch {
  global_route -critical_nets_percentage 0
  detailed_route -output_drc $drc_report -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER -droute_time_limit $route_seconds -no_timing
} message]} {
  verdict route 1 "the router stopped: $message"
  puts "abstract routing: FAIL"
  exit 1
}
puts "routed in [expr {[clock seconds] - $start}] s"
write_def $folder/abstract_route_top.def

# Opens, shorts and rule violations
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
verdict drc [expr {$violations != 0}] "$violations routing rule violations, shorts included"
set opens [check_wiring]
verdict opens [expr {$opens != 0}] "$opens wiring faults (opens, dead ends)"
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
verdict routed [llength $unrouted] "every signal net is routed" $unrouted

# Keep-out: no top wire on M1 to M7 may enter the block beyond its pins
set file [open $folder/abstract_route_top.def]
set def [read $file]
close $file
regexp {UNITS DISTANCE MICRONS (\d+)} $def -> def_units
set inset [expr {0.5 * $def_units}]
set keep_x0 [expr {$origin_x * $def_units + $inset}]
set keep_y0 [expr {$origin_y * $def_units + $inset}]
set keep_x1 [expr {($origin_x + $block_width) * $def_units - $inset}]
set keep_y1 [expr {($origin_y + $block_height) * $def_units - $inset}]
set nets_section [string range $def [string first "\nNETS " $def] [string first "\nEND NETS" $def]]
set intruders {}
foreach statement [split $nets_section ";"] {
  if {![regexp {^\s*-\s+(\S+)} $statement -> net_name]} {
    continue
  }
  foreach {match layer points} [regexp -all -inline {(?:ROUTED|NEW)\s+(M\d+)((?:\s+\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\))+)} $statement] {
    set x ""
    set y ""
    set corners {}
    foreach {point px py} [regexp -all -inline {\(\s*([-\d*]+)\s+([-\d*]+)} $points] {
      if {$px ne "*"} {
        set x $px
      }
      if {$py ne "*"} {
        set y $py
      }
      lappend corners [list $x $y]
    }
    for {set i 0} {$i < [llength $corners]} {incr i} {
      lassign [lindex $corners $i] ax ay
      lassign [lindex $corners [expr {min($i + 1, [llength $corners] - 1)}]] bx by
      if {max($ax, $bx) > $keep_x0 && min($ax, $bx) < $keep_x1 && max($ay, $by) > $keep_y0 && min($ay, $by) < $keep_y1} {
        lappend intruders "$net_name on $layer over the block"
        break
      }
    }
  }
}
set intruders [lsort -unique $intruders]
verdict keep_out [llength $intruders] "no top wire on $MIN_ROUTING_LAYER to $MAX_ROUTING_LAYER enters the block" $intruders

puts "abstract routing: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
