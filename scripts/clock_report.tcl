# Clock tree report

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl

# Run settings
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set database [setting MEASURE_DB build/flow/final.odb]
set corner [setting MEASURE_CORNER SS]
set mode [setting MEASURE_MODE func]
set schedule_file [setting MEASURE_SCHEDULE $SKEW_SCHEDULE]
puts "measuring $database, corner $corner, mode $mode"

# Targets
set insertion_limits {core_clk 350.0 mac_clk 350.0 cfg_clk 420.0}
set skew_limit 80.0
set offset_tolerance 20.0
set offset_limit 150.0
# The schedule's offsets are planned at the slow corner, where the setup
# targets stand; elsewhere only their bound is held
set plan_corner SS

set failures 0
set checks 0
proc verdict {name failed detail {items {}}} {
  incr ::checks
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

# Libraries of the corner; the SRAMs have one view for both
switch $corner {
  SS {
    set libraries $LIB_FILES
  }
  FF {
    set libraries $FAST_LIB_FILES
  }
  default {
    error "MEASURE_CORNER must be SS or FF, not $corner"
  }
}
foreach file [concat $libraries $ADDITIONAL_LIBS] {
  read_liberty $file
}
read_db $database
set block [ord::get_db_block]

# Parasitics as sign-off reads them, from a SPEF of this layout where one
# is at hand and no older than the database: the database's own, sign-off's
# or the hand-off's
set spef [setting MEASURE_SPEF ""]
set view [dict get {SS slow FF fast} $corner]
if {$spef eq ""} {
  foreach candidate [list [file rootname $database].spef build/signoff/$DESIGN_NAME/parasitics/$corner.spef \
                       build/handoff/${DESIGN_NAME}_$view.spef] {
    if {[file exists $candidate] && [file mtime $candidate] >= [file mtime $database]} {
      set spef $candidate
      break
    }
  }
}
source $SET_RC_TCL
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef ne ""} {
  read_spef $spef
  puts "parasitics: read from $spef"
} elseif {$routed} {
  # The timer takes extracted values only through a SPEF
  set extracted build/measure/[file rootname [file tail $database]]_extracted.spef
  file mkdir [file dirname $extracted]
  extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
  write_spef $extracted
  read_spef $extracted
  puts "parasitics: extracted from the routed wires with the platform's rules into $extracted, no SPEF of this layout found"
} else {
  estimate_parasitics -placement
  puts "parasitics: estimated from the placement, no SPEF of this layout found"
}

# Record the clock slew limits that the SDC sets, then pass the command on
set slew_limits {}
rename set_max_transition measure_set_max_transition
proc set_max_transition {args} {
  set flags {}
  set values {}
  foreach word $args {
    if {[string match -* $word] && ![string is double -strict $word]} {
      lappend flags $word
    } else {
      lappend values $word
    }
  }
  set limit [lindex $values 0]
  if {"-data_path" ni $flags} {
    foreach object [concat {*}[lrange $values 1 end]] {
      if {[sta::is_object $object] && [sta::object_type $object] eq "Clock"} {
        set name [get_name $object]
        if {![dict exists $::slew_limits $name] || $limit < [dict get $::slew_limits $name]} {
          dict set ::slew_limits $name $limit
        }
      }
    }
  }
  uplevel 1 [list measure_set_max_transition {*}$args]
}

# Constraints of the mode, on the built tree
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Skew schedule: sinks, clock, offset in ps, path served
set schedule {}
if {$mode eq "func"} {
  if {![file exists $schedule_file]} {
    verdict schedule 1 "$schedule_file not found"
  } else {
    set in [open $schedule_file]
    while {[gets $in line] >= 0} {
      if {[string match #* $line] || [string trim $line] eq ""} {
        continue
      }
      set fields [split $line \t]
      if {[lindex $fields 0] eq "sinks"} {
        continue
      }
      lappend schedule [lrange $fields 0 3]
    }
    close $in
    puts "schedule: [llength $schedule] rows from $schedule_file"
  }
}

# Apply a test case's faults to the loaded design
if {[info exists ::env(MEASURE_CASE)] && $::env(MEASURE_CASE) ne ""} {
  puts "applying $::env(MEASURE_CASE)"
  source $::env(MEASURE_CASE)
  if {$spef eq "" && !$routed} {
    estimate_parasitics -placement
  }
}

# Clock pin of a macro
proc macro_clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk CLK}} {
      return [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return ""
}

# Arrival of the rising clock edge at a pin, midway between early and late
# as sign-off takes it, so that the derates cancel
proc middle_arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

if {$mode eq "func"} {
  # Macros on the schedule
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set scheduled {}
  foreach row $schedule {
    lassign $row pattern clock offset path
    foreach inst $macros {
      if {[string match $pattern [$inst getName]]} {
        dict set scheduled [$inst getName] $row
      }
    }
  }

  # Divider flops: the registers that drive a generated clock's source
  # through buffers, inverters or none
  set dividers {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      continue
    }
    foreach source [get_property $clock sources] {
      if {[sta::object_type $source] ne "Pin" || [get_property $source is_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$source instance]]
      for {set depth 0} {$depth < 8 && $inst ne ""} {incr depth} {
        if {[[$inst getMaster] isSequential]} {
          dict set dividers [$inst getName] [get_name $clock]
          break
        }
        set next ""
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            foreach driver [[$iterm getNet] getITerms] {
              if {[$driver isOutputSignal]} {
                set next [$driver getInst]
              }
            }
          }
        }
        set inst $next
      }
    }
  }

  # Registers of each domain: rising-edge flops and the macros off the
  # schedule. A divider flop belongs to the tree of its divided clock.
  set domains {}
  foreach clock [dict keys $insertion_limits] {
    set pins {}
    set left_out 0
    foreach pin [all_registers -clock $clock -clock_pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[dict exists $scheduled [$inst getName]]} {
        continue
      }
      if {[dict exists $dividers [$inst getName]]} {
        puts "  $clock: [$inst getName] drives a generated clock and is left out"
        continue
      }
      lappend pins $pin
    }
    set rising {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      dict set rising [get_full_name $pin] 1
    }
    set arrivals {}
    foreach pin $pins {
      if {[dict exists $rising [get_full_name $pin]] || [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        dict set arrivals [get_full_name $pin] [list [middle_arrival $pin] [get_property $pin arrival_max_rise]]
      } else {
        incr left_out
      }
    }
    dict set domains $clock $arrivals
    if {$left_out} {
      puts "  $clock: $left_out registers that are not rising-edge flops left out"
    }
  }

  # Insertion delay and skew outside the schedule
  puts "measuring insertion delay and skew"
  set means {}
  dict for {clock arrivals} $domains {
    if {![dict size $arrivals]} {
      verdict insertion_$clock 1 "no registers found on $clock"
      continue
    }
    set middles {}
    set latest ""
    set latest_pin ""
    set late_most ""
    set earliest ""
    set early_pin ""
    dict for {pin values} $arrivals {
      lassign $values middle late
      lappend middles $middle
      if {$latest eq "" || $middle > $latest} {
        set latest $middle
        set latest_pin $pin
      }
      if {$late_most eq "" || $late > $late_most} {
        set late_most $late
      }
      if {$earliest eq "" || $middle < $earliest} {
        set earliest $middle
        set early_pin $pin
      }
    }
    set mean_arrival [mean $middles]
    dict set means $clock $mean_arrival
    set limit [dict get $insertion_limits $clock]
    verdict insertion_$clock [expr {$latest > $limit}] \
      [format "%.1f ps latest at %s, mean %.1f ps, limit %.0f ps, %d registers (late arrival with derate %.1f ps)" \
        $latest $latest_pin $mean_arrival $limit [dict size $arrivals] $late_most]
    set late_items {}
    dict for {pin values} $arrivals {
      if {[lindex $values 0] - $earliest > $skew_limit} {
        lappend late_items [list [format %.1f [lindex $values 0]] $pin]
      }
    }
    set late_items [lmap item [lsort -real -decreasing -index 0 $late_items] {format "%s ps %s" {*}$item}]
    verdict skew_$clock [expr {$latest - $earliest > $skew_limit}] \
      [format "%.1f ps (%.1f to %.1f ps, earliest %s), limit %.0f ps" \
        [expr {$latest - $earliest}] $earliest $latest $early_pin $skew_limit] $late_items
  }
  if {[dict exists $means cfg_clk] && [dict exists $means core_clk]} {
    puts [format "  cfg_clk registers arrive %+.1f ps from the core_clk registers on mean" \
      [expr {[dict get $means cfg_clk] - [dict get $means core_clk]}]]
  }

  # Scheduled offsets against the mean register arrival of their domain
  puts "measuring scheduled offsets"
  set faults {}
  set lines {}
  foreach row $schedule {
    lassign $row pattern clock plan path
    set found 0
    # A row named by a clock places the mean of that clock's registers
    if {[dict exists $insertion_limits $pattern]} {
      if {![dict exists $means $pattern] || ![dict exists $means $clock]} {
        lappend faults "$pattern or $clock has no registers"
        continue
      }
      set offset [expr {[dict get $means $pattern] - [dict get $means $clock]}]
      set line [format "%s registers %+.1f ps from %s, plan %+.0f ps (%s)" $pattern $offset $clock $plan $path]
      lappend lines $line
      if {$corner eq $plan_corner && abs($offset - $plan) > $offset_tolerance} {
        lappend faults "$line: more than $offset_tolerance ps from plan"
      }
      if {abs($offset) > $offset_limit || abs($plan) > $offset_limit} {
        lappend faults "$line: over $offset_limit ps"
      }
      continue
    }
    foreach inst $macros {
      if {![string match $pattern [$inst getName]]} {
        continue
      }
      incr found
      set pin [macro_clock_pin $inst]
      if {$pin eq ""} {
        lappend faults "[$inst getName] has no clock pin"
        continue
      }
      set clocks [lmap item [get_property $pin clocks] {get_name $item}]
      if {$clock ni $clocks || ![dict exists $means $clock]} {
        lappend faults "[get_full_name $pin] is clocked by {$clocks}, not $clock"
        continue
      }
      set offset [expr {[middle_arrival $pin] - [dict get $means $clock]}]
      set line [format "%s %+.1f ps, plan %+.0f ps (%s)" [get_full_name $pin] $offset $plan $path]
      lappend lines $line
      if {$corner eq $plan_corner && abs($offset - $plan) > $offset_tolerance} {
        lappend faults "$line: more than $offset_tolerance ps from plan"
      }
      if {abs($offset) > $offset_limit || abs($plan) > $offset_limit} {
        lappend faults "$line: over $offset_limit ps"
      }
    }
    if {!$found} {
      lappend faults "$pattern matches no macro"
    }
  }
  foreach line $lines {
    puts "  $line"
  }
  if {$corner eq $plan_corner} {
    set held "within $offset_tolerance ps of plan and $offset_limit ps"
  } else {
    set held "within $offset_limit ps; the plan holds at $plan_corner"
  }
  verdict offsets [expr {[llength $faults] > 0 || ![llength $schedule]}] \
    "[llength $lines] scheduled clock pins, $held" $faults
}

# Clock slew at every pin of the clock tree, where the SDC limits it
if {![dict size $slew_limits]} {
  puts "clock slew: constraints/$mode.sdc sets no clock slew limit (set_max_transition -clock_path), so none is judged"
} else {
  puts "measuring clock slew against [join [lmap {name limit} $slew_limits {format "%s %s ps" $name $limit}] {, }]"
  set pins 0
  set worst ""
  set worst_pin ""
  set faults {}
  set seen {}
  foreach net [sta::find_all_clk_nets] {
    foreach pin [get_pins -of_objects $net] {
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set limit ""
      foreach clock [get_property $pin clocks] {
        if {[dict exists $slew_limits [get_name $clock]]} {
          set value [dict get $slew_limits [get_name $clock]]
          if {$limit eq "" || $value < $limit} {
            set limit $value
          }
        }
      }
      if {$limit eq ""} {
        continue
      }
      incr pins
      set slew [get_property $pin slew_max]
      if {$worst eq "" || $slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
      if {$slew > $limit} {
        lappend faults [list $slew [format "%.1f ps at %s, limit %s ps" $slew $name $limit]]
      }
    }
  }
  set faults [lmap item [lsort -real -decreasing -index 0 $faults] {lindex $item 1}]
  if {!$pins} {
    verdict slew 1 "no clock tree pin found under a limited clock"
  } else {
    verdict slew [llength $faults] \
      [format "%d clock tree pins, worst %.1f ps at %s, %d over the limit" $pins $worst $worst_pin [llength $faults]] $faults
  }
}

if {$failures} {
  puts "clock report $mode $corner: $failures of $checks checks failed"
  exit 1
}
if {!$checks} {
  puts "clock report $mode $corner: nothing to judge in this mode"
} else {
  puts "clock report $mode $corner: all $checks checks passed"
}
