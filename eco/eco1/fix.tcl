# Fix eco1: staging drop flag, interrupt and revision on spare cells

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
source flow/spare_fix.tcl

set base $::env(FIX_BASE)
set out $::env(FIX_BUILD)
set_thread_count $NUM_CORES
read_libraries
read_db $base/final.odb
set block [ord::get_db_block]
register_index
spare_index

# Address decodes
# The bus word registers hold address bits 15:2, and each QN net is a
# variable of the truth tables, true where its bit is 0.
set address_nets {}
foreach bit {2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  lappend address_nets [[[register "u_cfg.bus_word\[$bit\]"] findITerm QN] getNet]
}
set_leaves $address_nets

proc address_cube {address bits} {
  set table $::fix_full
  foreach bit $bits {
    set leaf [dict get $::fix_leaves [[lindex $::address_nets [expr {$bit - 2}]] getName]]
    if {($address >> $bit) & 1} {
      set table [expr {$table & ($::fix_full ^ $leaf)}]
    } else {
      set table [expr {$table & $leaf}]
    }
  }
  return $table
}

# Tabulate the nets that the address registers reach within eight cells
set cone_tables {}
foreach net [leaf_cone 8] {
  set table [net_table $net]
  if {$table ne ""} {
    lappend cone_tables [list $net $table]
  }
}
puts "address cone: [llength $cone_tables] nets decided by the address alone"

# The cone net of a table, in either polarity, nearest to a point
proc find_table {table home} {
  set found [dict create pos "" neg ""]
  set best [dict create pos "" neg ""]
  set complement [expr {$::fix_full ^ $table}]
  foreach entry $::cone_tables {
    lassign $entry net value
    foreach {polarity wanted} [list pos $table neg $complement] {
      if {$value != $wanted} {
        continue
      }
      set distance [distance_um $home [net_location $net]]
      if {[dict get $best $polarity] eq "" || $distance < [dict get $best $polarity]} {
        dict set best $polarity $distance
        dict set found $polarity $net
      }
    }
  }
  return $found
}

# The literal of one address bit as a signal
proc address_literal {address bit} {
  set net [lindex $::address_nets [expr {$bit - 2}]]
  if {($address >> $bit) & 1} {
    return [find_table [address_cube $address [list $bit]] [net_location $net]]
  }
  return [signal $net ""]
}

# A decode of one word address: a net that synthesis made if there is
# one, else the AND of the widest partial decodes that cover its bits
proc decode {name address home} {
  set bits {2 3 4 5 6 7 8 9 10 11 12 13 14 15}
  set full [find_table [address_cube $address $bits] $home]
  if {[dict get $full pos] ne "" || [dict get $full neg] ne ""} {
    set names {}
    foreach {polarity prefix} {pos "" neg "~"} {
      if {[dict get $full $polarity] ne ""} {
        lappend names $prefix[[dict get $full $polarity] getName]
      }
    }
    puts [format "decode %s (0x%04X): reused %s" $name $address [join $names " and "]]
    return $full
  }
  set parts {}
  set covered {}
  while {[llength $covered] < [llength $bits]} {
    set best ""
    foreach entry $::cone_tables {
      lassign $entry net value
      foreach polarity {pos neg} {
        set table [expr {$polarity eq "pos" ? $value : $::fix_full ^ $value}]
        set fixed {}
        foreach bit $bits {
          if {$table == ($table & [address_cube $address [list $bit]])} {
            lappend fixed $bit
          }
        }
        if {[llength $fixed] < 2 || $table != [address_cube $address $fixed]} {
          continue
        }
        set gain 0
        foreach bit $fixed {
          if {[lsearch $covered $bit] < 0} {
            incr gain
          }
        }
        if {$gain == 0} {
          continue
        }
        set distance [distance_um $home [net_location $net]]
        if {$best eq "" || $gain > [lindex $best 0] || ($gain == [lindex $best 0] && $distance < [lindex $best 1])} {
          set best [list $gain $distance $net $polarity $fixed]
        }
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best gain distance net polarity fixed
    lappend parts [expr {$polarity eq "pos" ? [signal $net ""] : [signal "" $net]}]
    set covered [lsort -unique -integer [concat $covered $fixed]]
    puts [format "decode %s (0x%04X): reused %s%s for bits %s" $name $address \
      [expr {$polarity eq "neg" ? "~" : ""}] [$net getName] [join $fixed ,]]
  }
  foreach bit $bits {
    if {[lsearch $covered $bit] < 0} {
      lappend parts [address_literal $address $bit]
      puts [format "decode %s (0x%04X): bit %d from its register" $name $address $bit]
    }
  }
  return [and_signals $name $parts $home]
}

# Read data bus bit: the net that feeds both the AXI read-data hold of
# axil_rdata and the partial-strobe merge of reg_write_data, and that the
# staging counter and the scratch register reach
proc read_bus_net {bit} {
  set hold [register "u_cfg.axil_rdata\[$bit\]"]
  set merge [register "u_cfg.reg_write_data\[$bit\]"]
  set hold_cone [fanin_cone [$hold findITerm D] 6]
  set merge_cone [fanin_cone [$merge findITerm D] 6]
  set best ""
  dict for {name level} $hold_cone {
    if {[dict exists $merge_cone $name]} {
      set depth [expr {$level + [dict get $merge_cone $name]}]
      if {$best eq "" || $depth < [lindex $best 0]} {
        set best [list $depth $name]
      }
    }
  }
  if {$best eq ""} {
    fix_fail "no net feeds both axil_rdata\[$bit\] and reg_write_data\[$bit\]"
  }
  set net [[ord::get_db_block] findNet [lindex $best 1]]

  # Each load must lead into the hold or the merge, nearer their registers
  foreach iterm [input_loads $net] {
    set output [output_iterm [$iterm getInst]]
    set ok 0
    if {$output ne "" && [$output getNet] ne "NULL"} {
      set output [$output getNet]
      foreach cone [list $hold_cone $merge_cone] {
        if {[dict exists $cone [$output getName]] && [dict get $cone [$output getName]] < [dict get $cone [$net getName]]} {
          set ok 1
        }
      }
    }
    if {!$ok} {
      fix_fail "read bus bit $bit: [$net getName] also feeds [[$iterm getInst] getName]"
    }
  }

  # Both registers must take the bus in its own polarity
  foreach register [list $hold $merge] {
    if {![follows $net [$register findITerm D]]} {
      fix_fail "read bus bit $bit: [[$register findITerm D] getName] does not follow [$net getName]"
    }
  }

  # The bus must carry a unit's register and an own register of the bit
  set reach [fanin_cone [driver_iterm $net] 14]
  foreach source [list "u_stage.staged_count\[$bit\]" "u_cfg.scratch\[$bit\]"] {
    set source_net [[[register $source] findITerm QN] getNet]
    if {![dict exists $reach [$source_net getName]]} {
      fix_fail "read bus bit $bit: [$net getName] does not carry $source"
    }
  }
  puts "read bus bit $bit: [$net getName], [llength [input_loads $net]] loads, hold and merge checked, both follow it"
  return $net
}

# Apply a test case's faults to the base before the fix reads it
if {[info exists ::env(FIX_CASE)] && $::env(FIX_CASE) ne ""} {
  puts "applying $::env(FIX_CASE)"
  source $::env(FIX_CASE)
}

# Other signals that the change reads
set write_strobe [register_signal "u_cfg.reg_write"]
set write_bit [register_signal "u_cfg.reg_write_data\[0\]"]
set drop [register_signal "u_stage.drop_valid"]
set enable_6 [register_signal "u_cfg.irq_enable\[6\]"]

# The resets, each from the branch that a neighbouring register of its
# domain already uses: the core reset at drop_valid, the delayed
# configuration reset at irq_register. The root branches also gate the
# AXI4-Lite outputs and the reset tree, whose timing stays as it was.
set bypass [$block findInst u_core_reset.u_bypass]
if {$bypass eq "NULL" || ![string match AO22* [[$bypass getMaster] getName]]} {
  fix_fail "no AO22 u_core_reset.u_bypass drives the core reset"
}
set core_reset [signal [signal_copy [[$bypass findITerm Y] getNet] \
  [[register "u_stage.drop_valid"] findITerm D] 0] ""]
set cfg_state_reset [signal [signal_copy [[[register "u_cfg.u_reset_delay.stage2"] findITerm QN] getNet] \
  [[register "u_cfg.irq_register"] findITerm D] 1] ""]
puts "core reset from [[dict get $core_reset pos] getName], delayed configuration reset from [[dict get $cfg_state_reset pos] getName]"

# The interrupt register: its D net. Synthesis ANDed the delayed
# configuration reset into each term at the pin, so the new term joins
# there with that reset in it, and a configuration reset clears it too.
set irq_register [register "u_cfg.irq_register"]
set irq_d [[$irq_register findITerm D] getNet]
set irq_cone [fanin_cone [$irq_register findITerm D] 8]
set reset_seen 0
foreach net_name [dict keys $irq_cone] {
  set driver [driver_iterm [$block findNet $net_name]]
  if {$driver ne "" && [[$driver getInst] getName] eq [[register "u_cfg.u_reset_delay.stage2"] getName]} {
    set reset_seen 1
  }
}
set enable_0 [[[register "u_cfg.irq_enable\[0\]"] findITerm QN] getNet]
if {!$reset_seen || ![dict exists $irq_cone [$enable_0 getName]]} {
  fix_fail "irq_register's D does not take the delayed reset and the enables"
}
puts "irq_register: D is [$irq_d getName], reset and enables checked"

# Join points of the read terms
set read_bus {}
foreach bit {0 1 6} {
  dict set read_bus $bit [read_bus_net $bit]
}

# Home points
set home_read [location [register "u_cfg.axil_rdata\[0\]"]]
set home_irq [location $irq_register]
set home_flag [location [register "u_stage.drop_valid"]]
foreach point [list $home_read [location [register "u_cfg.reg_write"]] [net_location [dict get $core_reset pos]]] {
  lset home_flag 0 [expr {([lindex $home_flag 0] + [lindex $point 0]) / 2}]
  lset home_flag 1 [expr {([lindex $home_flag 1] + [lindex $point 1]) / 2}]
}

# The flag's register: a spare flop, its QN the flag's complement
puts "spares used:"
set flop [take_spare flop $home_flag]
if {[clock_domain $flop] ne "core_clk"} {
  fix_fail "[$flop getName] is not clocked by core_clk"
}
set flag_n [odb::dbNet_create $block eco_line_dropped_n]
$flop setDoNotTouch 0
[$flop findITerm QN] connect $flag_n
$flop setDoNotTouch 1
fix_changed $flag_n
set flag [signal "" $flag_n]
puts [format "  %-16s %-22s %-22s %.1f um from its home" line_dropped [$flop getName] \
  [[$flop getMaster] getName] [distance_um $home_flag [location $flop]]]

# Decodes of UNIT_ERROR, ID and IRQ_STATUS
set error_select [decode error_select 0x0310 [list [expr {([lindex $home_flag 0] + [lindex $home_read 0]) / 2}] \
  [expr {([lindex $home_flag 1] + [lindex $home_read 1]) / 2}]]]
set id_select [decode id_select 0x0000 $home_read]
set status_select [decode status_select 0x000C $home_read]

# The flag: set by a drop, cleared by a write of 1 to bit 0, a drop first,
# in the core reset
set write_one [and_signals write_one [list $write_strobe $write_bit] $home_flag]
set clear [and_signals clear [list $write_one $error_select] $home_flag]
set keep [and_signals keep [list $flag [invert $clear]] $home_flag]
set next [spare_gate oa22 line_dropped_next [list A1 [positive drop drop $home_flag] A2 [positive keep keep $home_flag] \
  B1 [positive core_reset core_reset $home_flag] B2 low] $home_flag]

# Read terms on the read data bus, ahead of the hold and the merge: bit 0
# drops the identifier's old bit and takes the flag, bit 1 takes the
# identifier's new bit, bit 6 takes the flag in IRQ_STATUS
set bus_0 [dict get $read_bus 0]
set term_0 [spare_gate ao22 read_0 [list A1 $bus_0 A2 [negative id_select id_select $home_read] \
  B1 [positive flag line_dropped $home_read] B2 [positive error_select error_select $home_read]] $home_read]
set bus_1 [dict get $read_bus 1]
set term_1 [spare_gate oa22 read_1 [list A1 $bus_1 A2 [positive id_select id_select $home_read] B1 high B2 high] $home_read]
set status_flag [and_signals status_flag [list $flag $status_select] $home_read]
set bus_6 [dict get $read_bus 6]
set term_6 [spare_gate ao22 read_6 [list A1 $bus_6 A2 high B1 [positive status_flag status_flag $home_read] B2 high] $home_read]

# The interrupt term, with the delayed reset in it
set enabled_flag [and_signals enabled_flag [list $flag $enable_6] $home_irq]
set irq_next [spare_gate ao22 irq_next [list A1 $irq_d A2 high B1 [positive cfg_state_reset cfg_state_reset $home_irq] \
  B2 [positive enabled_flag enabled_flag $home_irq]] $home_irq]

# Move the loads of the old nets onto the new terms
foreach {old new} [list $bus_0 $term_0 $bus_1 $term_1 $bus_6 $term_6] {
  set keep_insts {}
  foreach iterm [input_loads $old] {
    if {[string match spare_* [[$iterm getInst] getName]]} {
      lappend keep_insts [[$iterm getInst] getName]
    }
  }
  puts "moved [move_loads $old $new $keep_insts] loads from [$old getName] to [$new getName]"
}
[$irq_register findITerm D] disconnect
[$irq_register findITerm D] connect $irq_next
fix_changed $irq_d
fix_changed $irq_next

# Check the decodes that were built against their tables
array unset ::fix_tables
foreach {name signal address} [list error_select $error_select 0x0310 id_select $id_select 0x0000 status_select $status_select 0x000C] {
  set cube [address_cube $address {2 3 4 5 6 7 8 9 10 11 12 13 14 15}]
  foreach polarity {pos neg} {
    set net [dict get $signal $polarity]
    if {$net eq ""} {
      continue
    }
    set expected [expr {$polarity eq "pos" ? $cube : $::fix_full ^ $cube}]
    if {[net_table $net] != $expected} {
      fix_fail "decode $name on [$net getName] is not address [format 0x%04X $address]"
    }
  }
  puts "decode $name checked"
}

# Scan: stitch the flop into the nearest core_clk chain, ahead of a
# register whose scan input comes from another register of the chain
set flop_point [location $flop]
set hop ""
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  set distance [distance_um $flop_point [location $inst]]
  if {$distance > 40.0} {
    continue
  }
  set driver [driver_iterm [$scan_in getNet]]
  if {$driver eq ""} {
    continue
  }
  set cost [expr {$distance + [distance_um $flop_point [location $driver]]}]
  if {$hop ne "" && $cost >= [lindex $hop 0]} {
    continue
  }
  set source [$driver getInst]
  if {[clock_domain $inst] ne "core_clk" || ([$source findITerm CLK] ne "NULL" && [clock_domain $source] ne "core_clk")} {
    continue
  }
  set hop [list $cost $inst $driver]
}
if {$hop eq ""} {
  fix_fail "no core_clk scan hop within 40 um of [$flop getName]"
}
lassign $hop cost after driver
set hop_net [[$after findITerm SI] getNet]
$flop setDoNotTouch 0
connect_pin $flop SE [[$after findITerm SE] getNet]
connect_pin $flop SI $hop_net
[$after findITerm SI] disconnect
[$after findITerm SI] connect $flag_n
fix_changed $hop_net
connect_pin $flop D $next
$flop setDoNotTouch 1
puts [format "scan: %s stitched between %s and %s (%.1f um of hops)" [$flop getName] \
  [[$driver getInst] getName] [$after getName] $cost]

# Unroute the changed nets, then write the edited database and the list
set clock_nets 0
foreach name $::fix_changed_nets {
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {$clock_nets} {
  fix_fail "$clock_nets clock nets among the changed nets"
}
set file [open $out/changed_nets.txt w]
puts $file [join $::fix_changed_nets \n]
close $file
set file [open $out/registers.txt w]
puts $file "[$flop getName] u_stage.line_dropped"
close $file
set file [open $out/used_spares.txt w]
foreach name $::fix_used_spares {
  set inst [$block findInst $name]
  puts $file [format "%s %s %.3f %.3f" $name [[$inst getMaster] getName] {*}[lmap c [location $inst] {microns $c}]]
}
close $file
puts "changed nets: [llength $::fix_changed_nets], spares used: [llength $::fix_used_spares]"
write_db $out/fix.odb
write_def $out/fix.def
