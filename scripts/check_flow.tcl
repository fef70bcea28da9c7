# Flow check on the placed design

source flow/settings.tcl
source flow/common.tcl

read_libraries
read_db $::env(CHECK_DB)
read_sdc $SDC_FILE
source $SET_RC_TCL
set block [ord::get_db_block]
puts "checking $::env(CHECK_DB)"

# Apply a test case's faults to the loaded design
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "applying $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

set failures 0
set checks 0
proc verdict {name faults detail} {
  incr ::checks
  if {[llength $faults]} {
    puts "FAIL $name: $detail"
    foreach fault [lrange $faults 0 19] {
      puts "  $fault"
    }
    incr ::failures
  } else {
    puts "PASS $name: $detail"
  }
}

# Unconstrained endpoints, clock conflicts and unclocked registers. Each
# warning of the timer is matched by its own wording: a register without
# a clock is reported as "unclocked register/latch pin", under no heading
# that names a missing clock.
puts "checking constraints"
file mkdir $RESULTS_DIR/reports
set report $RESULTS_DIR/reports/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_sources [get_full_name $source] 1
  }
}
set kinds {
  {unclocked register/latch pin} clocked
  {unconstrained endpoint} constrained
  {multiple clocks} constrained
  {combinational loop} constrained
  {generated clock} constrained
}
set faults [dict create constrained {} clocked {}]
set section ""
set in [open $report]
while {[gets $in line] >= 0} {
  if {[regexp {^Warning: (.*)} $line -> heading]} {
    set section ""
    foreach {wording kind} $kinds {
      if {[string first $wording $heading] >= 0} {
        set section $kind
        break
      }
    }
    if {$section eq ""} {
      dict lappend faults constrained "warning of no known kind: $heading"
    }
    set heading [string trimright $heading .]
  } elseif {$section ne "" && [regexp {^\s+(\S+)} $line -> name]} {
    # A forwarded clock's output port is its own clock's source
    if {![dict exists $clock_sources $name]} {
      dict lappend faults $section "$heading: $name"
    }
  } elseif {[string trim $line] ne ""} {
    dict lappend faults constrained "line not understood: $line"
  }
}
close $in
verdict constrained [dict get $faults constrained] "check_setup, see $report"
verdict clocked [dict get $faults clocked] "register and latch clock pins reached by a clock, check_setup -no_clock"

# Macros: placed, fixed, inside the core, apart, N or FN
puts "checking macros"
set faults {}
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "[$inst getName] lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "[$inst getName] is [$inst getOrient]"
  }
  foreach other $boxes {
    lassign $other name x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      lappend faults "[$inst getName] overlaps $name"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] != 11} {
  lappend faults "[llength $boxes] macros, not 11"
}
verdict macros $faults "[llength $boxes] macros"

# Supplies: every supply pin on its net, and each net one connected grid
puts "checking supplies"
set faults {}
set pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr pins
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $want"
    }
  }
}
# Cells are not yet on their rows after global placement, so the grid
# itself and the macros are checked here
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "$net: $message"
  }
}
verdict supplies $faults "$pins supply pins"

if {$failures} {
  puts "flow check: $failures of $checks checks failed"
  exit 1
}
puts "flow check: all $checks checks passed"
