# Abstract with one pin off its track
# expect abstract pin_on_track

lassign $argv source target
set pin {stash_data[300]}
# Half the M4 pitch
set shift 0.024

set file [open $source]
set text [read $file]
close $file

# Move the pin's shape across its layer's direction
set start [string first "  PIN $pin\n" $text]
set end [string first "  END $pin\n" $text $start]
if {$start < 0 || $end < 0} {
  puts stderr "no pin $pin in $source"
  exit 1
}
set body [string range $text $start $end]
if {![regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $body rect x0 y0 x1 y1]} {
  puts stderr "no shape of $pin in $source"
  exit 1
}
set moved [format "RECT  %s %.3f %s %.3f ;" $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]]
set body [string map [list $rect $moved] $body]
set text [string replace $text $start $end $body]

set file [open $target w]
puts -nonewline $file $text
close $file
puts "made $target with $pin moved by $shift um"
