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
proc hold_misses {scene margin} {
  with_output_to_variable text [list report_checks -path_delay min -scenes $scene -slack_max $margin \
    -group_path_count 1000 -endpoint_path_count 1 -format end]
  set pins {}
  foreach line [split $text \n] {
    # Names come printed without the escapes that the database keeps
    if {[regexp {^(\S+/\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> pin slack]} {
      lappend pins [string map {[ \\[ ] \\]} $pin]
    }
  }
  return $pins
}

# Start the incremental global route ahead of any change
global_route -start_incremental

# Mend the last hold misses of both modes with delay cells next to the
# register pin. Each cell is chosen from its estimated slow-corner delay
# and held to the setup slack that the pin keeps in both modes, which
# falls by about the hold gain times the late over the early derate.
set margin 4.0
set setup_margin 5.0
set ladder {BUFx2_ASAP7_75t_SL 14.0 BUFx2_ASAP7_75t_L 18.0 BUFx2_ASAP7_75t_R 24.0 HB1xp67_ASAP7_75t_R 28.0}
set report [open $reports/eco.rpt w]
puts $report "mode pin: hold slow fast, setup slack kept -> after, cells"
set added 0
foreach mode {shift func} {
  set_mode $mode
  lassign [dict get $scenes $mode] slow fast
  set pins [lsort -unique [concat [hold_misses $slow $margin] [hold_misses $fast $margin]]]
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
    while {$hold_slow < $margin || $hold_fast < $margin} {
      set need [expr {max($margin - $hold_slow, 2.0 * ($margin - $hold_fast))}]
      set spare [expr {$budget eq "" ? 1e9 : ($budget - $setup_margin) * 0.95 / 1.05}]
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
      incr added
      lappend cells $pick
      set gain [expr {[pin_slack $pin min $slow] - $hold_slow}]
      if {$budget ne ""} {
        set budget [expr {$budget - $gain * 1.05 / 0.95}]
      }
      set hold_slow [pin_slack $pin min $slow]
      set hold_fast [pin_slack $pin min $fast]
    }
    puts $report "$before -> $hold_slow $hold_fast, [expr {$budget eq "" ? "-" : [format %.1f $budget]}], $cells"
  }
}
close $report
puts "delay cells added: $added"

# Legalize the new cells only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_* [$inst getName]]} {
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
foreach inst [$block getInsts] {
  if {![string match eco_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 -spread_off_track
check_antennas -report_file $reports/eco_antennas.rpt

save_stage eco

# Extract the changed layout for the final stage
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $RESULTS_DIR/eco.spef
