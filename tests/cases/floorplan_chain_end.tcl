# Scan chain that ends on the cfg_clk divider flop, for the floorplan check
# expect scan_chains

set block [ord::get_db_block]
set divider [$block findInst {u_cfg_divider.divided$_DFF_P_}]
if {$divider eq "NULL"} {
  error "no cfg_clk divider flop in the design"
}

# Follow the divider's chain from its scan output to its scan_out port
set tail [[$divider findITerm QN] getNet]
for {set hops 0} {[llength [$tail getBTerms]] == 0} {incr hops} {
  if {$hops > 100000} {
    error "the divider flop's chain reaches no scan_out port"
  }
  set next ""
  foreach iterm [$tail getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ([[$iterm getMTerm] getName] eq "SI" || [regexp {^(BUF|INV|HB)} $master])} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set next [$out getNet]
        }
      }
    }
  }
  if {$next eq ""} {
    error "the divider flop's chain breaks at [$tail getName]"
  }
  set tail $next
}
set port [lindex [$tail getBTerms] 0]

# Take the divider flop out of its place: the net into its scan input
# drives the next flop's scan input instead, and the flop's own logic
# keeps its output
set before [[$divider findITerm SI] getNet]
set after [[$divider findITerm QN] getNet]
if {$after ne $tail} {
  foreach iterm [$after getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
      $iterm connect $before
    }
  }
  [$divider findITerm SI] disconnect

  # and put it last, between the chain's last flop and the port
  $port disconnect
  [$divider findITerm SI] connect $tail
  $port connect $after
}
