# Netlist of a layout checkpoint

set db_file $::env(NETLIST_DB)
set netlist $::env(NETLIST_FILE)

puts "reading $db_file"
read_db $db_file

# Apply a test case's change to the loaded design
if {[info exists ::env(NETLIST_CASE)] && $::env(NETLIST_CASE) ne ""} {
  puts "applying $::env(NETLIST_CASE)"
  source $::env(NETLIST_CASE)
}

# Leave out the well taps, which have no logic
file mkdir [file dirname $netlist]
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $netlist
puts "wrote $netlist"
