# Pins of release 1.1

# The pin placer follows the netlist, which every change of the RTL or of
# the clock period changes, so it would move pins within their edges. Put
# every signal pin where the abstract of release 1.1 has it instead, so
# that a top level can take any release of either grade with one
# floorplan.
set file [open $RELEASE_ABSTRACT]
set name ""
set placed 0
while {[gets $file line] >= 0} {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    set name $pin
    set signal 1
    set layer ""
  } elseif {$name ne "" && [regexp {^\s+USE (\S+) ;} $line -> use]} {
    set signal [expr {$use ni {POWER GROUND}}]
  } elseif {$name ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> found]} {
    set layer $found
  } elseif {$name ne "" && $signal && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
    if {[$block findBTerm $name] eq "NULL"} {
      error "pin $name of $RELEASE_ABSTRACT is no port of the design"
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
      -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    incr placed
    set name ""
  } elseif {[regexp {^  END } $line]} {
    set name ""
  }
}
close $file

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
puts "pins placed as in $RELEASE_ABSTRACT: $placed"
