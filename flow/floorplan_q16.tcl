# Pins of release 1.1 on the derivative's outline

# Read each signal pin of the release 1.1 abstract with its edge
set file [open $RELEASE_ABSTRACT]
set pins {}
set name ""
while {[gets $file line] >= 0} {
  if {[regexp {^  SIZE (\S+) BY (\S+) ;} $line -> old_width old_height]} {
    continue
  }
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    set name $pin
    set signal 1
    set layer ""
  } elseif {$name ne "" && [regexp {^\s+USE (\S+) ;} $line -> use]} {
    set signal [expr {$use ni {POWER GROUND}}]
  } elseif {$name ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> found]} {
    set layer $found
  } elseif {$name ne "" && $signal && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
    lappend pins [list $name $layer $x1 $y1 $x2 $y2]
    set name ""
  } elseif {[regexp {^  END } $line]} {
    set name ""
  }
}
close $file

# Scale a coordinate along an edge from the old core to the new one
proc scale_along {value old_span new_span} {
  return [expr {$::CORE_MARGIN + ($value - $::CORE_MARGIN) * $new_span / $old_span}]
}

# Nearest track of a layer at or after a coordinate, in dbu
proc track_at {tracks value} {
  set low 0
  set high [expr {[llength $tracks] - 1}]
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $tracks $middle] < $value} {
      set low [expr {$middle + 1}]
    } else {
      set high $middle
    }
  }
  return $low
}

# Sort the pins of each edge and layer along the edge
set die [$block getDieArea]
set new_width [microns [$die dx]]
set new_height [microns [$die dy]]
set old_core_width [expr {$old_width - 2 * $CORE_MARGIN}]
set old_core_height [expr {$old_height - 2 * $CORE_MARGIN}]
set edges {}
foreach pin $pins {
  lassign $pin name layer x1 y1 x2 y2
  if {$x1 == 0} {
    set edge left
  } elseif {$x2 == $old_width} {
    set edge right
  } elseif {$y1 == 0} {
    set edge bottom
  } elseif {$y2 == $old_height} {
    set edge top
  } else {
    error "pin $name of $RELEASE_ABSTRACT is on no edge"
  }
  set along [expr {$edge in {left right} ? ($y1 + $y2) / 2.0 : ($x1 + $x2) / 2.0}]
  dict lappend edges "$edge $layer" [list $along $pin]
}

# Place each edge's pins in release 1.1's order, scaled to the new core
# and put on the next free track, so that two pins never share one
set placed 0
dict for {key members} $edges {
  lassign $key edge layer
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$edge in {left right} ? [$grid getGridY] : [$grid getGridX]}]
  set last -1
  foreach member [lsort -real -index 0 $members] {
    lassign $member along pin
    lassign $pin name layer x1 y1 x2 y2
    if {$edge in {left right}} {
      set target [scale_along $along $old_core_height [expr {$new_height - 2 * $CORE_MARGIN}]]
    } else {
      set target [scale_along $along $old_core_width [expr {$new_width - 2 * $CORE_MARGIN}]]
    }
    set index [expr {max([track_at $tracks [dbu $target]], $last + 1)}]
    set position [microns [lindex $tracks $index]]
    set last $index
    set width [expr {$x2 - $x1}]
    set height [expr {$y2 - $y1}]
    switch $edge {
      left {set location [list [expr {$width / 2.0}] $position]}
      right {set location [list [expr {$new_width - $width / 2.0}] $position]}
      bottom {set location [list $position [expr {$height / 2.0}]]}
      top {set location [list $position [expr {$new_height - $height / 2.0}]]}
    }
    if {[$block findBTerm $name] eq "NULL"} {
      error "pin $name of $RELEASE_ABSTRACT is no port of the design"
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height]
    incr placed
  }
  puts "$edge edge, $layer: [llength $members] pins in release 1.1's order"
}

# Every signal port must have found its pin
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
if {$placed != $ports} {
  error "$placed pins placed from $RELEASE_ABSTRACT for $ports signal ports"
}
puts "pins placed from $RELEASE_ABSTRACT on the new outline: $placed"
