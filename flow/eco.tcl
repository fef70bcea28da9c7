# Post-route ECO

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
open_corners route

set block [ord::get_db_block]
set reports $RESULTS_DIR/reports

# Time both modes in one session: shift on the corners' own scenes, func
# on two more scenes with the same libraries and the routed parasitics
set_mode shift
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $RESULTS_DIR/route.spef
}
set libraries {slow {} fast {}}
foreach library [get_libs *] {
  set name [get_name $library]
  foreach {corner pattern} {slow *_SS_* fast *_FF_*} {
    if {[string match $pattern $name] || ![string match *_??_* $name]} {
      dict lappend libraries $corner $name
    }
  }
}
read_spef -name routed $RESULTS_DIR/route.spef
set_mode func
define_scene func_slow -mode func -liberty [dict get $libraries slow] -spef routed
define_scene func_fast -mode func -liberty [dict get $libraries fast] -spef routed
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]
set scenes {shift {slow fast} func {func_slow func_fast}}

# Worst slack at one pin in one scene, or "" where no path ends there
proc pin_slack {pin side scene} {
  with_output_to_variable text [list report_checks -to $pin -path_delay $side -scenes $scene -format end]
  foreach line [split $text \n] {
    if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
      return $slack
    }
  }
  return ""
}

# Register pins of a mode whose hold slack is under a margin in a scene
proc hold_misses {scene margin {from {}}} {
  with_output_to_variable text [list report_checks -path_delay min -scenes $scene -slack_max $margin \
    -group_path_count 1000 -endpoint_path_count 1 -format end {*}$from]
  set pins {}
  foreach line [split $text \n] {
    # Names come printed without the escapes that the database keeps
    if {[regexp {^(\S+/\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> pin slack]} {
      lappend pins [string map {[ \\[ ] \\]} $pin]
    }
  }
  return $pins
}

# Two rounds: the second reads the first round's routed and extracted
# cells, so it mends what the estimate of the first left short
set added 0
foreach round {1 2} {
# Start the incremental global route ahead of any change
global_route -start_incremental
set changed {}

# Mend the last hold misses of both modes with delay cells next to the
# register pin. Each cell is chosen from its estimated slow-corner delay
# and held to the setup slack that the pin keeps in both modes, which
# falls by the hold gain times the ratio below.
# Sign-off, with one corner loaded, read the hold of the scan-input
# heads in shift mode up to 11 ps worse at FF than this session, so
# those pins keep a wider margin.
set margin 4.0
set head_margin 20.0
set setup_margin 5.0
# Routed and legalized, the delay cells' late delay came out up to 1.5
# times the early gain measured here on their unrouted nets
set routed_ratio 1.6
set ladder {BUFx2_ASAP7_75t_SL 14.0 BUFx2_ASAP7_75t_L 18.0 BUFx2_ASAP7_75t_R 24.0 HB1xp67_ASAP7_75t_R 40.0}
set report [open $reports/eco.rpt [expr {$round == 1 ? "w" : "a"}]]
puts $report "round $round, mode pin: hold slow fast, setup slack kept -> after, cells"
foreach mode {shift func} {
  set_mode $mode
  lassign [dict get $scenes $mode] slow fast
  set pins [concat [hold_misses $slow $margin] [hold_misses $fast $margin]]
  set heads {}
  if {$mode eq "shift"} {
    set from [list -from [get_ports scan_in*]]
    set heads [concat [hold_misses $slow $head_margin $from] [hold_misses $fast $head_margin $from]]
  }
  set pins [lsort -unique [concat $pins $heads]]
  foreach name $pins {
    set pin [get_pins $name]
    set budget ""
    dict for {other pair} $scenes {
      set_mode $other
      set slack [pin_slack $pin max [lindex $pair 0]]
      if {$slack ne "" && ($budget eq "" || $slack < $budget)} {
        set budget $slack
      }
    }
    set_mode $mode
    set hold_slow [pin_slack $pin min $slow]
    set hold_fast [pin_slack $pin min $fast]
    set before [format "%s %s: %s %s, %s" $mode $name $hold_slow $hold_fast $budget]
    set cells {}
    set goal [expr {$name in $heads ? $head_margin : $margin}]
    while {$hold_slow < $goal || $hold_fast < $goal} {
      set need [expr {max($goal - $hold_slow, 2.0 * ($goal - $hold_fast))}]
      set spare [expr {$budget eq "" ? 1e9 : ($budget - $setup_margin) / $routed_ratio}]
      set pick ""
      foreach {cell estimate} $ladder {
        if {$estimate > $spare} {
          break
        }
        set pick $cell
        if {$estimate >= $need} {
          break
        }
      }
      if {$pick eq ""} {
        break
      }
      set inst [$block findInst [file dirname $name]]
      set iterm [$inst findITerm [file tail $name]]
      insert_buffer -buffer_cell $pick -load_pins $pin -buffer_name eco_hold_$added -net_name eco_hold_net_$added
      set buffer [[driver_iterm [$iterm getNet]] getInst]
      set box [$inst getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      lappend changed $buffer
      incr added
      lappend cells $pick
      set gain [expr {[pin_slack $pin min $slow] - $hold_slow}]
      if {$budget ne ""} {
        set budget [expr {$budget - $gain * $routed_ratio}]
      }
      set hold_slow [pin_slack $pin min $slow]
      set hold_fast [pin_slack $pin min $fast]
    }
    puts $report "$before -> $hold_slow $hold_fast, [expr {$budget eq "" ? "-" : [format %.1f $budget]}], $cells"
  }
}
close $report
puts "delay cells added: $added"

# Trim the scheduled SRAM taps on the routed wires. A tap more than
# 10 ps from its plan at the slow corner takes the sizes and flavours of
# its two buffers that bring it nearest. Trimming by flavour alone in the
# final stage keeps the footprints, but cannot move a long tap by 20 ps.
set trimmed {}
if {$round == 1} {
set_mode func
set core_pins [all_registers -rise_clock core_clk -edge_triggered -clock_pins]
set core_arrivals {}
foreach pin $core_pins {
  set master [get_property [get_property [$pin instance] liberty_cell] name]
  if {[string match fakeram* $master] || [string match ICG* $master] || [string match u_cfg_divider.* [get_full_name $pin]]} {
    continue
  }
  set arrival [clock_arrival $pin func_slow]
  if {$arrival ne ""} {
    lappend core_arrivals $arrival
  }
}
set core_mean [mean $core_arrivals]
set near_sizes {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set far_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set trimmed {}
set report [open $reports/eco.rpt a]
foreach row [read_schedule] {
  lassign $row pattern clock offset path
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isBlock] || ![string match $pattern $name]} {
      continue
    }
    set pin [get_pins $name/clk]
    set target [expr {$core_mean + $offset}]
    set before [expr {[clock_arrival $pin func_slow] - $target}]
    if {abs($before) <= 10.0} {
      continue
    }
    set far [[driver_iterm [[$inst findITerm clk] getNet]] getInst]
    set near [[driver_iterm [[$far findITerm A] getNet]] getInst]
    unset_dont_touch [get_cells [list [$far getName] [$near getName]]]

    # Try the tap net, and for a late tap also the net one buffer above it
    set tap_net [[$near findITerm A] getNet]
    set tap_nets [list $tap_net]
    set tap_driver [[driver_iterm $tap_net] getInst]
    if {$before > 0 && [string match BUF* [[$tap_driver getMaster] getName]]} {
      lappend tap_nets [[$tap_driver findITerm A] getNet]
    }
    set best ""
    foreach net $tap_nets {
      [$near findITerm A] disconnect
      [$near findITerm A] connect $net
      foreach near_size $near_sizes {
        $near swapMaster [[ord::get_db] findMaster $near_size]
        foreach far_size $far_sizes {
          $far swapMaster [[ord::get_db] findMaster $far_size]
          set error [expr {[clock_arrival $pin func_slow] - $target}]
          if {$best eq "" || abs($error) < abs([lindex $best 0])} {
            set best [list $error $near_size $far_size $net]
          }
        }
      }
    }
    lassign $best error near_size far_size net
    [$near findITerm A] disconnect
    [$near findITerm A] connect $net
    $near swapMaster [[ord::get_db] findMaster $near_size]
    $far swapMaster [[ord::get_db] findMaster $far_size]
    set_dont_touch [get_cells [list [$far getName] [$near getName]]]
    lappend trimmed $near $far
    if {$net ne $tap_net} {
      lappend trimmed $tap_driver
    }
    puts $report [format "tap %s: %+.1f ps from plan -> %+.1f ps through %s and %s on %s" $name $before $error \
      $near_size $far_size [$net getName]]
  }
}
close $report
puts "tap buffers trimmed: [llength $trimmed]"
}
set changed [concat $changed $trimmed]

# Legalize the new and trimmed cells only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the changed nets again
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 -spread_off_track
check_antennas -report_file $reports/eco_antennas.rpt

# Extract the changed layout, for the second round and the final stage
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $RESULTS_DIR/eco.spef
set_mode shift
foreach corner {slow fast} {
  read_spef -corner $corner $RESULTS_DIR/eco.spef
}
read_spef -name routed $RESULTS_DIR/eco.spef
}

save_stage eco
