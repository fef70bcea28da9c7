# Abstract without its obstructions
# expect abstract keep_out

lassign $argv source target

set file [open $source]
set text [read $file]
close $file

# Take out the OBS section of the block
set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\n" $text $start]
if {$start < 0 || $end < 0} {
  puts stderr "no obstructions in $source"
  exit 1
}
set text [string replace $text $start [expr {$end + 5}]]

set file [open $target w]
puts -nonewline $file $text
close $file
puts "made $target without obstructions"
