# One changed gate for the equivalence check

set block [ord::get_db_block]
set db [ord::get_db]

# Twin of a gate with the same pins and the other function
proc twin_name {master} {
  foreach {from to} {XNOR XOR XOR XNOR NAND NOR NOR NAND AND OR OR AND AOI OAI OAI AOI AO OA OA AO} {
    if {[string match ${from}* $master]} {
      return $to[string range $master [string length $from] end]
    }
  }
  return ""
}

proc pin_names {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    lappend names [$mterm getName]
  }
  return [lsort $names]
}

# Find the stash valid register
set flop ""
foreach inst [$block getInsts] {
  if {[string match *u_output.stash_valid* [$inst getName]] && [[$inst getMaster] isSequential]} {
    set flop $inst
  }
}
if {$flop eq ""} {
  error "no stash valid register found"
}

# Walk back from its data input to the nearest gate that has a twin
set queue [list [[$flop findITerm D] getNet]]
set seen {}
set target ""
while {$target eq "" && [llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set twin [$db findMaster [twin_name [[$driver getMaster] getName]]]
    if {$twin ne "NULL" && [pin_names $twin] eq [pin_names [$driver getMaster]]} {
      set target $driver
      break
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        lappend queue [$input getNet]
      }
    }
  }
}
if {$target eq ""} {
  error "no gate with a twin before [$flop getName]"
}

# Swap the gate for its twin
set old [[$target getMaster] getName]
$target swapMaster $twin
puts "changed [$target getName] from $old to [$twin getName]"
