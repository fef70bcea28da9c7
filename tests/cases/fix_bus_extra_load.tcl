# Fix case: read data bus bit 6 also feeds a third cell
# expect fix: read bus bit 6
# A spare inverter of another cluster takes the bus as its input, so the
# net is no longer the bus alone, and the fix must not join there.
set bus [read_bus_net 6]
set spare [[ord::get_db_block] findInst spare_70_inv_1]
$spare setDoNotTouch 0
[[ord::get_db_block] findNet spare_70_low] setDoNotTouch 0
[$spare findITerm A] disconnect
[$spare findITerm A] connect $bus
puts "connected spare_70_inv_1/A to [$bus getName]"
