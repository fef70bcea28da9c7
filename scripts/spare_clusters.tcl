# Spare cluster procedures

# Read the cluster contents from flow/spares.tcl, west to east: role,
# master and the tie of each input. The list is taken from the file's
# own command, so the checks and the placement share one copy.
proc spare_cell_list {} {
  set file [open flow/spares.tcl]
  set command ""
  while {[gets $file line] >= 0} {
    if {$command eq "" && ![string match "set spare_cells *" $line]} {
      continue
    }
    append command $line "\n"
    if {[info complete $command]} {
      break
    }
  }
  close $file
  if {$command eq "" || ![info complete $command] || [llength $command] != 3 || [llength [lindex $command 2]] % 3} {
    error "no list of spare cells found in flow/spares.tcl"
  }
  return [lindex $command 2]
}

# Sort the spare cells by cluster number and role, and return apart the
# names that fit no role of the list
proc spare_clusters {block cell_list} {
  set roles {}
  foreach {role master ties} $cell_list {
    lappend roles $role
  }
  set clusters [dict create]
  set strays {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    if {[regexp {^spare_([0-9]+)_(.+)$} $name -> number role] && $role in $roles
        && $number eq [format %02d [scan $number %d]]} {
      dict set clusters [scan $number %d] $role $inst
    } else {
      lappend strays $name
    }
  }
  return [list $clusters $strays]
}

# Check the count, the names and the masters of every cluster
proc spare_mix_faults {clusters strays cell_list count} {
  set faults {}
  foreach name $strays {
    lappend faults "$name fits no role of a cluster"
  }
  if {[dict size $clusters] != $count} {
    lappend faults "[dict size $clusters] clusters, not $count"
  }
  for {set number 0} {$number < $count} {incr number} {
    if {![dict exists $clusters $number]} {
      lappend faults "[format spare_%02d $number] is missing"
    }
  }
  dict for {number cells} $clusters {
    set prefix [format spare_%02d $number]
    if {$number >= $count} {
      lappend faults "$prefix is beyond the count of $count"
    }
    foreach {role master ties} $cell_list {
      if {![dict exists $cells $role]} {
        lappend faults "${prefix}_$role is missing"
      } elseif {[[[dict get $cells $role] getMaster] getName] ne $master} {
        lappend faults "${prefix}_$role is [[[dict get $cells $role] getMaster] getName], not $master"
      }
    }
  }
  return $faults
}

# Check that the cells of each cluster are FIRM and abut west to east in
# the order of the list, in one row segment and with its orientation
proc spare_layout_faults {block clusters cell_list} {
  set rows {}
  foreach row [$block getRows] {
    dict lappend rows [[$row getBBox] yMin] $row
  }
  set faults {}
  dict for {number cells} $clusters {
    set previous ""
    set segment ""
    foreach {role master ties} $cell_list {
      if {![dict exists $cells $role]} {
        continue
      }
      set inst [dict get $cells $role]
      set name [$inst getName]
      set box [$inst getBBox]
      if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend faults "$name is [$inst getPlacementStatus], not FIRM"
      }

      # Find the first cell's row segment and site
      if {$previous eq ""} {
        if {[dict exists $rows [$box yMin]]} {
          foreach row [dict get $rows [$box yMin]] {
            set area [$row getBBox]
            if {[$box xMin] >= [$area xMin] && [$box xMin] < [$area xMax]} {
              set segment $row
            }
          }
        }
        if {$segment eq ""} {
          lappend faults "$name at [microns [$box xMin]] [microns [$box yMin]] um is on no row"
          break
        }
        set origin [[$segment getBBox] xMin]
        if {([$box xMin] - $origin) % [[$segment getSite] getWidth]} {
          lappend faults "$name at [microns [$box xMin]] um is off the site grid"
        }
      } elseif {[$box yMin] != [[$previous getBBox] yMin] || [$box xMin] != [[$previous getBBox] xMax]} {
        lappend faults "$name at [microns [$box xMin]] [microns [$box yMin]] um does not abut [$previous getName]"
      }
      if {[$inst getOrient] ne [$segment getOrient]} {
        lappend faults "$name is [$inst getOrient], its row [$segment getOrient]"
      }
      if {[$box xMax] > [[$segment getBBox] xMax]} {
        lappend faults "$name runs past the end of its row segment"
      }
      set previous $inst
    }
  }
  return $faults
}

# Measure the box around the cells of each cluster
proc spare_boxes {clusters} {
  set boxes {}
  dict for {number cells} $clusters {
    set box ""
    dict for {role inst} $cells {
      set cell [$inst getBBox]
      if {$box eq ""} {
        set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
          [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
      }
    }
    dict set boxes $number $box
  }
  return $boxes
}

# Measure the distance from a point to the nearest point of a box, in
# database units
proc box_distance {x y box} {
  lassign $box x0 y0 x1 y1
  set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
  set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
  return [expr {hypot($dx, $dy)}]
}

# Measure the reach of the clusters: the largest distance from the
# centre of a standard cell to the nearest point of a cluster's box.
# Macros, taps, end caps, fill and the spares themselves are left out.
# Cells whose centre lies in one of the boxes to skip are left out too.
# Returns the distance, the farthest cell, the count of cells, of
# unplaced cells and of skipped cells.
proc spare_reach {block boxes {skip {}}} {
  set farthest 0.0
  set farthest_cell ""
  set cells 0
  set unplaced 0
  set skipped 0
  set boxes [dict values $boxes]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match spare_* [$inst getName]]} {
      continue
    }
    if {![$inst isPlaced]} {
      incr unplaced
      continue
    }
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2.0}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2.0}]
    set inside 0
    foreach box $skip {
      if {[box_distance $x $y $box] == 0} {
        set inside 1
        break
      }
    }
    if {$inside} {
      incr skipped
      continue
    }
    incr cells
    set nearest -1
    foreach box $boxes {
      set distance [box_distance $x $y $box]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_cell [$inst getName]
    }
  }
  return [list $farthest $farthest_cell $cells $unplaced $skipped]
}
