# Liberty model with one arc taken out
# expect liberty arcs
# expect abstract unconstrained

lassign $argv source target
set pin rx2_tvalid
set check setup_rising

set file [open $source]
set text [read $file]
close $file

# Take out the setup arc of one MAC input
set start [string first "    pin(\"$pin\") \{" $text]
set end [string first "\n    \}\n" $text $start]
set at [string first "timing_type : $check;" $text $start]
if {$start < 0 || $at < 0 || $at > $end} {
  puts stderr "no $check arc on $pin in $source"
  exit 1
}
set group [string last "      timing() \{" $text $at]
set group_end [string first "\n      \}\n" $text $at]
set text [string replace $text $group [expr {$group_end + 8}]]

set file [open $target w]
puts -nonewline $file $text
close $file
puts "made $target without the $check arc of $pin"
