# Scan chain that ends on the cfg_clk divider flop, for the floorplan check.
# A case that sets chain_end_pattern first moves another flop instead.
# expect scan_chains

set block [ord::get_db_block]
if {![info exists chain_end_pattern]} {
  set chain_end_pattern {u_cfg_divider.divided*}
}
set moved NULL
foreach inst [$block getInsts] {
  if {[string match $chain_end_pattern [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    set moved $inst
    break
  }
}
if {$moved eq "NULL"} {
  error "no scan flop named $chain_end_pattern in the design"
}

# Follow the flop's chain from its scan output to its scan_out port
set tail [[$moved findITerm QN] getNet]
for {set hops 0} {[llength [$tail getBTerms]] == 0} {incr hops} {
  if {$hops > 100000} {
    error "the chain of [$moved getName] reaches no scan_out port"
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
    error "the chain of [$moved getName] breaks at [$tail getName]"
  }
  set tail $next
}
set port [lindex [$tail getBTerms] 0]

# Take the flop out of its place: the net into its scan input
# drives the next flop's scan input instead, and the flop's own logic
# keeps its output
set before [[$moved findITerm SI] getNet]
set after [[$moved findITerm QN] getNet]
if {$after ne $tail} {
  foreach iterm [$after getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
      $iterm connect $before
    }
  }
  [$moved findITerm SI] disconnect

  # and put it last, between the chain's last flop and the port
  $port disconnect
  [$moved findITerm SI] connect $tail
  $port connect $after
}
