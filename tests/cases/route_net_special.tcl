# Route case: a changed net is special in the fix's database
# expect route: expected [0-9]+ regular nets, found [0-9]+, because changed nets are not regular: [^ ]+ \(special\)$
# The read data bus bit 1 net, whose loads the fix moves, is marked
# special. The fix's checks pass, but the routing session would hold the
# net as it holds the power nets and never route it.
set bus [read_bus_net 1]
$bus setSpecial
puts "changed [$bus getName] to a special net"
