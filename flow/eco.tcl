# Post-route ECO

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1

# Each round is a session of its own, and a last session only reports.
# Timing read after edits in the same session came out up to 4 ps better
# at the scan-input heads than a fresh session on the saved result.
set round $::env(ECO_ROUND)
set start [dict get {1 route 2 eco_1 report eco} $round]
set result [dict get {1 eco_1 2 eco} [expr {$round eq "report" ? 2 : $round}]]
open_corners $start

set block [ord::get_db_block]
set reports $RESULTS_DIR/reports

# Time both modes in one session: shift on the corners' own scenes, func
# on two more scenes with the same libraries and the routed parasitics.
# Each mode reads its parasitics ahead of its constraints, since the port
# budgets count from the registers' mean clock arrival on the extracted
# wires, as sign-off takes it.
# A grade whose hold must agree with sign-off's within 1 ps reads the
# sign-off extraction of the start's DEF. The layout tool's own spreads a
# long wire's capacitance evenly, where sign-off's puts more of it at the
# far end, so it read hold behind long clock wires up to 2.7 ps better at
# FF.
set spef $RESULTS_DIR/$start.spef
if {[info exists ::env(ECO_EXTRACTION)] && $::env(ECO_EXTRACTION) eq "signoff"} {
  set spef $RESULTS_DIR/${start}_rcx.spef
}
set_mode shift
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
set libraries {slow {} fast {}}
foreach library [get_libs *] {
  set name [get_name $library]
  foreach {corner pattern} {slow *_SS_* fast *_FF_*} {
    if {[string match $pattern $name] || ![string match *_??_* $name]} {
      dict lappend libraries $corner $name
    }
  }
}
read_spef -name routed $spef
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

# Worst setup slack at a pin over both modes at the slow corner, or ""
proc setup_slack {pin mode} {
  set worst ""
  dict for {other pair} $::scenes {
    set_mode $other
    set slack [pin_slack $pin max [lindex $pair 0]]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  set_mode $mode
  return $worst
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

# Ten worst hold endpoints of each mode at the fast corner, to compare
# with sign-off
if {$round eq "report"} {
  set report [open $reports/eco.rpt a]
  foreach {mode scene} {shift fast func func_fast} {
    set_mode $mode
    with_output_to_variable text [list report_checks -path_delay min -scenes $scene -group_path_count 10 \
      -endpoint_path_count 1 -format end -digits 2]
    set worst {}
    foreach line [split $text \n] {
      if {[regexp {^(\S+/\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> pin slack]} {
        lappend worst [list $slack $pin]
      }
    }
    foreach entry [lrange [lsort -real -index 0 $worst] 0 9] {
      puts $report [format "worst hold %s %s: %s ps" $mode [lindex $entry 1] [lindex $entry 0]]
    }
  }
  close $report
  exit
}

# The second round reads the first round's routed and extracted cells, so
# it mends what the estimate of the first left short
set added [expr {$round == 1 ? 0 : 1000}]
# Start the incremental global route ahead of any change
global_route -start_incremental
set changed {}
set rewired {}

# A register pin that the first round mended and whose setup slack on the
# routed cells is under zero gives back the cells next to it, one by one,
# until its setup is met again, so that the mend below takes its hold again
# on the routed wires. The first round's setup reserve did not cover a
# chain of three cells at the end of a scan input's 80 um wire, whose setup
# came out 14 ps lower than measured.
if {$round == 2} {
  set mended {}
  foreach inst [$block getInsts] {
    if {[string match eco_hold_* [$inst getName]]} {
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && ![string match eco_hold_* [$load getName]] && [[$load getMaster] isSequential]} {
          lappend mended [list $load [[$iterm getMTerm] getName]]
        }
      }
    }
  }
  set report [open $reports/eco.rpt a]
  foreach entry $mended {
    lassign $entry load terminal
    set pin [get_pins [$load getName]/$terminal]
    set iterm [$load findITerm $terminal]
    set given {}
    set setup [setup_slack $pin func]
    while {$setup ne "" && $setup < 0} {
      set driver [[driver_iterm [$iterm getNet]] getInst]
      if {![string match eco_hold_* [$driver getName]]} {
        break
      }
      set output_net [$iterm getNet]
      set input_net [[$driver findITerm A] getNet]
      $iterm disconnect
      $iterm connect $input_net
      [$driver findITerm A] disconnect
      lappend given [[$driver getMaster] getName]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $output_net
      lappend rewired $input_net
      set setup [setup_slack $pin func]
    }
    if {[llength $given]} {
      puts $report "given back [$load getName]/$terminal: $given, setup $setup"
    }
  }
  close $report
}

# Mend the last hold misses of both modes with delay cells next to the
# register pin. Each cell is chosen from its estimated slow-corner delay,
# and the pin's setup slack in both modes is measured with it in place.
# A cell that takes that slack under the setup margin gives way to a
# smaller one, or is taken out again.
# The ten worst hold endpoints at FF agree with sign-off's within 2 ps in
# either mode, which sets the second round's hold margin. The first round
# measures its cells unrouted, and the pins it mended came out of routing
# 4 to 6 ps worse at FF than it measured, so it aims 5 ps higher. The
# setup margin covers the wire that routing adds to the new cells' nets:
# setup came out up to 1.7 ps lower than measured for one or two cells,
# 4.8 ps for a chain of four and 10.1 ps for five, so each cell on a pin
# keeps 2 ps of setup slack in reserve.
set margin [expr {$round == 1 ? 8.0 : 3.0}]
set setup_reserve 2.0
set ladder {BUFx4f_ASAP7_75t_SL 10.0 BUFx3_ASAP7_75t_SL 12.0 BUFx2_ASAP7_75t_SL 14.0 BUFx2_ASAP7_75t_L 18.0
  BUFx2_ASAP7_75t_R 24.0 HB1xp67_ASAP7_75t_R 40.0}
set report [open $reports/eco.rpt [expr {$round == 1 ? "w" : "a"}]]
puts $report "round $round, mode pin: hold slow fast, setup slack -> after, cells"
foreach mode {shift func} {
  set_mode $mode
  lassign [dict get $scenes $mode] slow fast
  set pins [lsort -unique [concat [hold_misses $slow $margin] [hold_misses $fast $margin]]]
  foreach name $pins {
    set pin [get_pins $name]
    set setup [setup_slack $pin $mode]
    set hold_slow [pin_slack $pin min $slow]
    set hold_fast [pin_slack $pin min $fast]
    set before [format "%s %s: %s %s, %s" $mode $name $hold_slow $hold_fast $setup]
    set cells {}
    while {($hold_slow < $margin || $hold_fast < $margin) && [llength $cells] < 6} {
      set need [expr {max($margin - $hold_slow, 2.0 * ($margin - $hold_fast))}]
      set sizes {}
      foreach {cell estimate} $ladder {
        set sizes [linsert $sizes 0 $cell]
        if {$estimate >= $need} {
          break
        }
      }
      set inst [$block findInst [file dirname $name]]
      set iterm [$inst findITerm [file tail $name]]
      set input_net [$iterm getNet]
      insert_buffer -buffer_cell [lindex $sizes 0] -load_pins $pin -buffer_name eco_hold_$added -net_name eco_hold_net_$added
      set buffer [[driver_iterm [$iterm getNet]] getInst]
      set box [$inst getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      set setup_margin [expr {$setup_reserve * ([llength $cells] + 1)}]
      set after ""
      foreach size $sizes {
        $buffer swapMaster [[ord::get_db] findMaster $size]
        set after [setup_slack $pin $mode]
        if {$after eq "" || $after >= $setup_margin} {
          break
        }
      }
      if {$after ne "" && $after < $setup_margin} {
        set output_net [$iterm getNet]
        $iterm disconnect
        $iterm connect $input_net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output_net
        break
      }
      lappend changed $buffer
      incr added
      lappend cells [[$buffer getMaster] getName]
      set setup $after
      set hold_slow [pin_slack $pin min $slow]
      set hold_fast [pin_slack $pin min $fast]
    }
    puts $report "$before -> $hold_slow $hold_fast, $setup, $cells"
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

# Where the configuration asks for it, follow the core_clk mean through
# the trim on a sample of the registers, since a larger near buffer on the
# net above the trunk also loads the registers' tree
set sample_pins {}
if {[info exists ECO_TAP_FOLLOW] && $ECO_TAP_FOLLOW} {
  foreach pin $core_pins {
    set master [get_property [get_property [$pin instance] liberty_cell] name]
    if {[string match fakeram* $master] || [string match ICG* $master] || [string match u_cfg_divider.* [get_full_name $pin]]} {
      continue
    }
    if {[incr sampled] % 32 == 0} {
      lappend sample_pins $pin
    }
  }
}
proc core_shift {pins start} {
  if {![llength $pins]} {
    return 0.0
  }
  set values {}
  foreach pin $pins {
    set arrival [clock_arrival $pin func_slow]
    if {$arrival ne ""} {
      lappend values $arrival
    }
  }
  return [expr {[mean $values] - $start}]
}
set sample_start [core_shift $sample_pins 0.0]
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
    set target [expr {$core_mean + [core_shift $sample_pins $sample_start] + $offset}]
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
          set target [expr {$core_mean + [core_shift $sample_pins $sample_start] + $offset}]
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

# Balance cfg_clk again where the trim follows the core_clk mean
if {[llength $sample_pins] && [llength $trimmed]} {
  source $ROUTE_CLOCK_TCL
}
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
foreach net $rewired {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 -spread_off_track
check_antennas -report_file $reports/eco_antennas.rpt

# Extract the changed layout, for the next round and the final stage
set_via_resistance
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $RESULTS_DIR/$result.spef
save_stage $result
