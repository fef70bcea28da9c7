# Fix case: the spare NAND2 cells are NOR2 cells
# expect fix: decode error_select on [^ ]+ is not address 0x0310
# Every spare of a nand role has a NOR2 master, so the decode that the fix
# builds from partial decodes on these spares is not the address.
set master [[ord::get_db] findMaster NOR2x1_ASAP7_75t_R]
set swapped 0
dict for {cluster roles} $::spares {
  dict for {role inst} $roles {
    if {[string match nand* $role]} {
      $inst setDoNotTouch 0
      $inst swapMaster $master
      $inst setDoNotTouch 1
      incr swapped
    }
  }
}
puts "changed $swapped spare NAND2 cells to [$master getName]"
