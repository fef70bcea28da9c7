# Balance of cfg_clk across the corners

# The divided clock reaches its registers through cells alone, the divider
# flop among them, while core_clk crosses a long trunk from its port to
# the root at the centre. That wire keeps its delay at the fast corner
# while cells speed up, so the cfg_clk registers lead the core_clk ones
# by about 12 ps more at FF than at SS. The placement estimates of the
# tree stage put the core_clk trunk 13 ps slower than extraction does, so
# the balance is struck here, on the routed wires, and by threshold
# alone: the flavours share one footprint, so no wire changes. A slower
# flavour adds more delay at SS than at FF, so this centres the two
# offsets on zero but cannot close the gap between them.
set block [ord::get_db_block]

# Offset of the cfg_clk registers from the core_clk ones at each corner
proc cfg_offsets {} {
  set offsets {}
  foreach corner {slow fast} {
    set means {}
    foreach clock {core_clk cfg_clk} {
      set values {}
      foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set master [get_property [get_property [$pin instance] liberty_cell] name]
        if {[string match fakeram* $master] || [string match ICG* $master] \
              || [string match u_cfg_divider.* [get_full_name $pin]]} {
          continue
        }
        set arrival [clock_arrival $pin $corner]
        if {$arrival ne ""} {
          lappend values $arrival
        }
      }
      lappend means [mean $values]
    }
    lappend offsets [expr {[lindex $means 1] - [lindex $means 0]}]
  }
  return $offsets
}

# Cells that only the divided clock passes: the divider flop, its output
# buffer and the cfg_clk mux
set divider [lsearch -inline -glob [lmap inst [$block getInsts] {$inst getName}] u_cfg_divider.divided*]
set cells [list [$block findInst $divider] [$block findInst u_cfg_divider.u_buffer] [$block findInst u_cfg_clock_mux.u_mux]]
set base {}
foreach inst $cells {
  lappend base [regsub {_(L|R|SL)$} [[$inst getMaster] getName] {}]
}

# Try every flavour of the three and keep the one whose worse corner
# lies nearest zero
lassign [cfg_offsets] slow fast
puts [format "cfg_clk against core_clk before: %+.1f ps SS, %+.1f ps FF" $slow $fast]
set best ""
foreach first {L R SL} {
  foreach second {L R SL} {
    foreach third {L R SL} {
      foreach inst $cells name $base flavour [list $first $second $third] {
        $inst swapMaster [[ord::get_db] findMaster ${name}_$flavour]
      }
      lassign [cfg_offsets] slow fast
      set worst [expr {max(abs($slow), abs($fast))}]
      if {$best eq "" || $worst < [lindex $best 0]} {
        set best [list $worst $slow $fast $first $second $third]
      }
    }
  }
}
lassign $best worst slow fast first second third
foreach inst $cells name $base flavour [list $first $second $third] {
  $inst swapMaster [[ord::get_db] findMaster ${name}_$flavour]
  puts "cfg_clk balance: [$inst getName] [[$inst getMaster] getName]"
}
puts [format "cfg_clk against core_clk after: %+.1f ps SS, %+.1f ps FF" $slow $fast]
