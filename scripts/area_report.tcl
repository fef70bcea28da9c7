# Area, threshold and cell count report

source flow/settings.tcl
source flow/common.tcl

set database build/flow/final.odb
if {[info exists ::env(MEASURE_DB)] && $::env(MEASURE_DB) ne ""} {
  set database $::env(MEASURE_DB)
}
read_db $database
set block [ord::get_db_block]
puts "measuring $database"

# Targets
set utilization_target 56.0
set utilization_tolerance 1.0
set hold_share_limit 10.0
set slvt_share_limit 28.0
set cell_estimate 50000

# The repair names each hold buffer it inserts hold followed by a number,
# the ECO stage its delay cells eco_hold, and no other step uses these
set hold_patterns {hold* eco_hold*}

# Apply a test case's faults to the loaded design
if {[info exists ::env(MEASURE_CASE)] && $::env(MEASURE_CASE) ne ""} {
  puts "applying $::env(MEASURE_CASE)"
  source $::env(MEASURE_CASE)
}

set failures 0
proc verdict {name failed detail} {
  if {$failed} {
    puts "FAIL $name: $detail"
    incr ::failures
  } else {
    puts "PASS $name: $detail"
  }
}

# Sort the instances by kind and sum their areas
puts "counting cells"
set cell_area 0.0
set macro_area 0.0
set fill_area 0.0
set hold_area 0.0
set macros 0
set taps 0
set cells 0
set unplaced 0
set slvt 0
set hold_buffers 0
set fill_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
    continue
  }
  if {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
    set fill_area [expr {$fill_area + $area}]
    incr fill_cells
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    continue
  }
  incr cells
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[string match *_SL $name]} {
    incr slvt
  }
  foreach pattern $hold_patterns {
    if {[string match $pattern [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_buffers
      break
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "  core %.1f um2, standard cells %.1f um2 (%d cells, %d taps), macros %.1f um2 (%d)" \
  $core_area $cell_area $cells $taps $macro_area $macros]
puts [format "  fill and decap left out: %d cells, %.1f um2" $fill_cells $fill_area]

# Utilization as the specification defines it
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set low [expr {$utilization_target - $utilization_tolerance}]
set high [expr {$utilization_target + $utilization_tolerance}]
verdict utilization [expr {$utilization < $low || $utilization > $high}] \
  [format "%.2f%% of the core, target %.0f%% (%.0f%% to %.0f%% taken as met)" $utilization $utilization_target $low $high]

# Hold buffers, by the repair's names
set hold_share [expr {100.0 * $hold_area / $cell_area}]
verdict hold_buffers [expr {$hold_share >= $hold_share_limit}] \
  [format "%d cells named %s, %.1f um2, %.2f%% of standard-cell area, limit under %.0f%%" \
    $hold_buffers [join $hold_patterns " or "] $hold_area $hold_share $hold_share_limit]

# SLVT cells by count, taps, fill and decap left out
set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
verdict slvt [expr {$slvt_share > $slvt_share_limit}] \
  [format "%d of %d cells, %.2f%%, limit %.0f%%" $slvt $cells $slvt_share $slvt_share_limit]

# Placed cells against the estimate, which is no limit
puts [format "placed cells: %d, %+.1f%% against the estimate of %d (%d not placed)" \
  [expr {$cells - $unplaced}] [expr {100.0 * ($cells - $unplaced - $cell_estimate) / $cell_estimate}] \
  $cell_estimate $unplaced]

if {$failures} {
  puts "area report: $failures of 3 checks failed"
  exit 1
}
puts "area report: all 3 checks passed"
