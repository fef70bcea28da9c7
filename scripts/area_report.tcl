# Area, threshold and cell count report

source flow/settings.tcl
source flow/common.tcl
source scripts/spare_clusters.tcl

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
set checks 0
proc verdict {name failed detail} {
  incr ::checks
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
set spare_area 0.0
set spare_masters {}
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
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    dict incr spare_masters $name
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

# Count the spare cells by master, and the utilization they add
puts "counting spare cells"
set spare_count 0
foreach master [lsort [dict keys $spare_masters]] {
  set count [dict get $spare_masters $master]
  set cell [[ord::get_db] findMaster $master]
  set area [expr {$count * [microns [$cell getWidth]] * [microns [$cell getHeight]]}]
  puts [format "  %-22s %4d cells %7.2f um2" $master $count $area]
  incr spare_count $count
}
set bare_utilization [expr {100.0 * ($cell_area - $spare_area + $macro_area) / $core_area}]
puts [format "  all spares             %4d cells %7.2f um2, utilization %.2f%% with them and %.2f%% without" \
  $spare_count $spare_area $utilization $bare_utilization]

# Hold buffers, by the repair's names
set hold_share [expr {100.0 * $hold_area / $cell_area}]
verdict hold_buffers [expr {$hold_share >= $hold_share_limit}] \
  [format "%d cells named %s, %.1f um2, %.2f%% of standard-cell area, limit under %.0f%%" \
    $hold_buffers [join $hold_patterns " or "] $hold_area $hold_share $hold_share_limit]

# SLVT cells by count, taps, fill and decap left out
set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
verdict slvt [expr {$slvt_share > $slvt_share_limit}] \
  [format "%d of %d cells, %.2f%%, limit %.0f%%" $slvt $cells $slvt_share $slvt_share_limit]

# Check the spare mix and positions: the masters of flow/spares.tcl in
# every cluster, FIRM and abutting in one row with its orientation, so
# that a spare moved, resized or swapped after placement fails
puts "counting spare clusters"
set spare_cells [spare_cell_list]
lassign [spare_clusters $block $spare_cells] clusters strays
set faults [concat [spare_mix_faults $clusters $strays $spare_cells $SPARE_CLUSTERS] \
  [spare_layout_faults $block $clusters $spare_cells]]
verdict spare_cells [llength $faults] \
  "[dict size $clusters] clusters, $SPARE_CLUSTERS expected, each of the masters of flow/spares.tcl, FIRM and abutting west to east in one row"
foreach fault [lrange $faults 0 9] {
  puts "  $fault"
}
if {[llength $faults] > 10} {
  puts "  and [expr {[llength $faults] - 10}] more"
}

# Measure the reach of the clusters: every standard cell within 20 um
set reach_limit 20.0
set boxes [spare_boxes $clusters]
lassign [spare_reach $block $boxes] farthest farthest_cell reached
verdict spare_reach [expr {[microns $farthest] > $reach_limit}] \
  [format "largest distance from a standard cell's centre to the nearest point of a cluster's box %.1f um (%s, of %d cells), limit %.0f um" \
    [microns $farthest] $farthest_cell $reached $reach_limit]

# Name the units by instance name, the first pattern that fits
set units {
  {receive lanes}      {u_lane[0-9]*}
  arbiter              {u_arbiter.*}
  filter               {u_filter.*}
  {staging and stash}  {u_stage.* u_injector.u_output.*}
  {injector and rings} {u_injector.*}
  configuration        {u_cfg* u_*clock_mux* u_*reset* *divider* lane_reset*}
}
proc unit_of {name} {
  foreach {unit patterns} $::units {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $unit
      }
    }
  }
  return ""
}

# Sort the standard cells by unit. A cell that synthesis named by number
# takes the unit that most of the cells on its nets belong to, found
# outward from the named cells; nets of more than 24 pins (clocks, resets
# and scan enables) are not followed.
set owner {}
set unit_cells {}
set pending {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match spare_* [$inst getName]]} {
    continue
  }
  lappend unit_cells $inst
  set unit [unit_of [$inst getName]]
  if {$unit eq ""} {
    lappend pending $inst
  } else {
    dict set owner [$inst getName] $unit
  }
}
for {set round 0} {$round < 8 && [llength $pending]} {incr round} {
  set found {}
  set left {}
  foreach inst $pending {
    set tally {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach pin [$net getITerms] {
        set name [[$pin getInst] getName]
        if {[dict exists $owner $name]} {
          dict incr tally [dict get $owner $name]
        }
      }
    }
    set unit ""
    set best 0
    dict for {candidate count} $tally {
      if {$count > $best} {
        set unit $candidate
        set best $count
      }
    }
    if {$unit eq ""} {
      lappend left $inst
    } else {
      dict set found [$inst getName] $unit
    }
  }
  set owner [dict merge $owner $found]
  set pending $left
}

# Sum each unit's area, and give each cluster the unit with the most
# standard-cell area within 20 um of it
set reach [dbu 20.0]
set unit_area {}
set tallies {}
foreach inst $unit_cells {
  set name [$inst getName]
  set unit [expr {[dict exists $owner $name] ? [dict get $owner $name] : "unassigned"}]
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  dict set unit_area $unit [expr {[dict exists $unit_area $unit] ? [dict get $unit_area $unit] + $area : $area}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  dict for {number cluster} $boxes {
    if {[box_distance $x $y $cluster] <= $reach} {
      dict set tallies $number $unit [expr {[dict exists $tallies $number $unit] ? [dict get $tallies $number $unit] + $area : $area}]
    }
  }
}
set unit_clusters {}
dict for {number cluster} $boxes {
  set owner_unit unassigned
  set best 0.0
  if {[dict exists $tallies $number]} {
    dict for {unit sum} [dict get $tallies $number] {
      if {$sum > $best} {
        set owner_unit $unit
        set best $sum
      }
    }
  }
  dict incr unit_clusters $owner_unit
}

# Print the clusters per unit against each unit's share of standard-cell
# area, for information only
set total_area 0.0
dict for {unit area} $unit_area {
  set total_area [expr {$total_area + $area}]
}
puts "counting spare clusters by unit: the unit of most standard-cell area within 20 um of a cluster, against the units' shares of it"
foreach unit [concat [dict keys $units] unassigned] {
  set count [expr {[dict exists $unit_clusters $unit] ? [dict get $unit_clusters $unit] : 0}]
  set area [expr {[dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0.0}]
  if {$unit eq "unassigned" && !$count && $area == 0.0} {
    continue
  }
  puts [format "  %-20s %3d clusters %5.1f%%, standard cells %8.1f um2 %5.1f%%" $unit $count \
    [expr {[dict size $boxes] ? 100.0 * $count / [dict size $boxes] : 0.0}] $area \
    [expr {$total_area > 0 ? 100.0 * $area / $total_area : 0.0}]]
}

# Placed cells against the estimate, which is no limit
puts [format "placed cells: %d, %+.1f%% against the estimate of %d (%d not placed)" \
  [expr {$cells - $unplaced}] [expr {100.0 * ($cells - $unplaced - $cell_estimate) / $cell_estimate}] \
  $cell_estimate $unplaced]

if {$failures} {
  puts "area report: $failures of $checks checks failed"
  exit 1
}
puts "area report: all $checks checks passed"
