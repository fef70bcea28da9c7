# Metal-only fixes on spare cells

# Every net whose connections a fix changes, in the order of the change
set ::fix_changed_nets {}
set ::fix_used_spares {}

proc fix_changed {net} {
  if {[lsearch -exact $::fix_changed_nets [$net getName]] < 0} {
    lappend ::fix_changed_nets [$net getName]
  }
}

proc fix_fail {message} {
  puts "FAIL fix: $message"
  error $message
}

# Registers by their source name, without the suffix that synthesis adds
# and the escapes of the database
proc register_index {} {
  set ::registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set name [lindex [split [string map {\\ ""} [$inst getName]] \$] 0]
    dict lappend ::registers $name $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
    fix_fail "expected one register $name"
  }
  return [lindex [dict get $::registers $name] 0]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc location {iterm_or_inst} {
  if {[string match *dbITerm $iterm_or_inst]} {
    set inst [$iterm_or_inst getInst]
  } else {
    set inst $iterm_or_inst
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_location {net} {
  set driver [driver_iterm $net]
  if {$driver ne ""} {
    return [location $driver]
  }
  return [location [lindex [input_loads $net] 0]]
}

proc distance_um {a b} {
  return [microns [expr {round(hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]))}]]
}

# Boolean function of a cell output as a Tcl expression on $value(PIN),
# taken from its Liberty function
proc cell_expression {master pin} {
  set key $master/$pin
  if {![info exists ::cell_expressions($key)]} {
    set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
    set function ""
    if {$lib_pin ne ""} {
      set function [get_property $lib_pin function]
    }
    if {$function eq "" || [regexp {I?Q} $function]} {
      set ::cell_expressions($key) ""
    } else {
      regsub -all {\m([A-Z][A-Z0-9]*)\M} $function {$value(\1)} expression
      regsub -all {!(\$value\([A-Z0-9]+\))} $expression {($::fix_full ^ \1)} expression
      set expression [string map {* & + |} $expression]
      set ::cell_expressions($key) $expression
    }
  }
  return $::cell_expressions($key)
}

# Truth table of a net over the leaf nets in ::fix_leaves, as a number
# with one bit per assignment; empty when the net depends on anything else
proc net_table {net {depth 0}} {
  set name [$net getName]
  if {[dict exists $::fix_leaves $name]} {
    return [dict get $::fix_leaves $name]
  }
  if {[info exists ::fix_tables($name)]} {
    return $::fix_tables($name)
  }
  set table ""
  set driver [driver_iterm $net]
  if {$depth < 16 && $driver ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIEHI* $master]} {
      set table $::fix_full
    } elseif {[string match TIELO* $master]} {
      set table 0
    } else {
      set expression [cell_expression $master [[$driver getMTerm] getName]]
      if {$expression ne ""} {
        set known 1
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set pin [[$iterm getMTerm] getName]
          if {![regexp "value\\($pin\\)" $expression]} {
            continue
          }
          set input [$iterm getNet]
          set input_table [expr {$input eq "NULL" ? "" : [net_table $input [expr {$depth + 1}]]}]
          if {$input_table eq ""} {
            set known 0
            break
          }
          set value($pin) $input_table
        }
        if {$known} {
          set table [expr "($expression) & \$::fix_full"]
        }
      }
    }
  }
  set ::fix_tables($name) $table
  return $table
}

# Leaves: a list of nets, each an input variable of the tables
proc set_leaves {nets} {
  set count [llength $nets]
  set size [expr {1 << $count}]
  set ::fix_full [expr {(1 << $size) - 1}]
  set ::fix_leaves {}
  array unset ::fix_tables
  set index 0
  foreach net $nets {
    set block [expr {1 << $index}]
    set table [expr {((1 << $block) - 1) << $block}]
    for {set period [expr {2 * $block}]} {$period < $size} {set period [expr {2 * $period}]} {
      set table [expr {$table | ($table << $period)}]
    }
    dict set ::fix_leaves [$net getName] $table
    incr index
  }
}

# Nets within a few cells downstream of the leaves
proc leaf_cone {levels} {
  set found {}
  set front {}
  foreach name [dict keys $::fix_leaves] {
    lappend front [[ord::get_db_block] findNet $name]
  }
  for {set level 0} {$level < $levels} {incr level} {
    set next {}
    foreach net $front {
      foreach iterm [input_loads $net] {
        set output [output_iterm [$iterm getInst]]
        if {$output eq "" || [$output getNet] eq "NULL"} {
          continue
        }
        set out [$output getNet]
        if {![dict exists $found [$out getName]]} {
          dict set found [$out getName] $out
          lappend next $out
        }
      }
    }
    set front $next
  }
  return [dict values $found]
}

# A signal is a dict of the nets that carry it: pos, neg or both
proc signal {pos neg} {
  return [dict create pos $pos neg $neg]
}

proc invert {signal} {
  return [signal [dict get $signal neg] [dict get $signal pos]]
}

# A register's output as a signal: its QN, and an inverter of QN where
# the netlist has one
proc register_signal {name} {
  set net [[[register $name] findITerm QN] getNet]
  set pos ""
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[string match INVx* [[$inst getMaster] getName]]} {
      set pos [[output_iterm $inst] getNet]
      break
    }
  }
  return [signal $pos $net]
}

# Spare cells
proc spare_index {} {
  set ::spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_(\d+)_(.*)$} [$inst getName] match cluster role]} {
      dict set ::spares $cluster $role $inst
    }
  }
  puts "spare clusters: [dict size $::spares]"
}

proc spare_free {inst} {
  set output [output_iterm $inst]
  return [expr {[lsearch -exact $::fix_used_spares [$inst getName]] < 0 && [$output getNet] eq "NULL"}]
}

# Take the free spare of a kind nearest to a point
proc take_spare {kind point} {
  set best ""
  dict for {cluster roles} $::spares {
    dict for {role inst} $roles {
      if {![string match ${kind}* $role] || ![spare_free $inst]} {
        continue
      }
      set distance [distance_um $point [location $inst]]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $inst]
      }
    }
  }
  if {$best eq ""} {
    fix_fail "no free spare $kind"
  }
  set inst [lindex $best 1]
  lappend ::fix_used_spares [$inst getName]
  return $inst
}

proc tie_net {inst level} {
  regexp {^(spare_\d+)_} [$inst getName] match prefix
  return [[ord::get_db_block] findNet ${prefix}_$level]
}

# Connect a spare input to a net, or to its cluster's tie
proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$net eq "high" || $net eq "low"} {
    set net [tie_net $inst $net]
  }
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq [$net getName]} {
    return
  }
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    fix_changed $old
    $iterm disconnect
    if {[string match spare_* [$old getName]]} {
      $old setDoNotTouch 1
    }
  }
  $net setDoNotTouch 0
  $iterm connect $net
  fix_changed $net
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Place one gate on a spare near the mean of its inputs' drivers and a home
# point; inputs is a list of pin and net (or high or low) pairs
proc spare_gate {kind name inputs home} {
  set points [list $home]
  foreach {pin net} $inputs {
    if {$net ne "high" && $net ne "low"} {
      lappend points [net_location $net]
    }
  }
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set target [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  set inst [take_spare $kind $target]
  $inst setDoNotTouch 0
  foreach {pin net} $inputs {
    connect_pin $inst $pin $net
  }
  set output [output_iterm $inst]
  set net [odb::dbNet_create [ord::get_db_block] eco_$name]
  $output connect $net
  fix_changed $net
  $inst setDoNotTouch 1
  puts [format "  %-16s %-22s %-22s %.1f um from its inputs" $name [$inst getName] \
    [[$inst getMaster] getName] [distance_um $target [location $inst]]]
  return $net
}

# Both polarities on demand, by a spare inverter near the consumer; the
# signal is the caller's variable, which gains the new net
proc positive {variable name home} {
  upvar 1 $variable signal
  if {[dict get $signal pos] eq ""} {
    dict set signal pos [spare_gate inv ${name}_pos [list A [dict get $signal neg]] $home]
  }
  return [dict get $signal pos]
}

proc negative {variable name home} {
  upvar 1 $variable signal
  if {[dict get $signal neg] eq ""} {
    dict set signal neg [spare_gate inv ${name}_neg [list A [dict get $signal pos]] $home]
  }
  return [dict get $signal neg]
}

# AND of signals from NOR2 of their complements and NAND2 of their
# true values, inverting only where the polarities do not pair up
proc and_signals {name signals home} {
  set step 0
  while {[llength $signals] > 1} {
    set negs {}
    set poss {}
    set index 0
    foreach signal $signals {
      if {[dict get $signal neg] ne ""} {
        lappend negs $index
      }
      if {[dict get $signal pos] ne ""} {
        lappend poss $index
      }
      incr index
    }
    incr step
    if {[llength $negs] >= 2} {
      lassign [lrange $negs 0 1] a b
      set net [spare_gate nor ${name}_$step [list A [dict get [lindex $signals $a] neg] B [dict get [lindex $signals $b] neg]] $home]
      set result [signal $net ""]
    } elseif {[llength $poss] >= 2} {
      lassign [lrange $poss 0 1] a b
      set net [spare_gate nand ${name}_$step [list A [dict get [lindex $signals $a] pos] B [dict get [lindex $signals $b] pos]] $home]
      set result [signal "" $net]
    } else {
      set a 0
      set b 1
      set first [lindex $signals 0]
      negative first ${name}_$step $home
      set second [lindex $signals 1]
      negative second ${name}_$step $home
      set net [spare_gate nor ${name}_${step}b [list A [dict get $first neg] B [dict get $second neg]] $home]
      set result [signal $net ""]
    }
    set signals [lreplace $signals $b $b]
    set signals [lreplace $signals $a $a $result]
  }
  return [lindex $signals 0]
}

# Move every input of a net, but those of the given instances, to
# another net
proc move_loads {from to keep} {
  set moved 0
  foreach iterm [input_loads $from] {
    if {[lsearch -exact $keep [[$iterm getInst] getName]] >= 0} {
      continue
    }
    $iterm disconnect
    $iterm connect $to
    incr moved
  }
  fix_changed $from
  fix_changed $to
  return $moved
}

# Fan-in cone of a pin back to registers, ports and macros: net name and
# the number of cells from the pin
proc fanin_cone {iterm levels} {
  set cone {}
  set front [list [$iterm getNet]]
  for {set level 0} {$level < $levels && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
      if {[dict exists $cone [$net getName]]} {
        continue
      }
      dict set cone [$net getName] $level
      set driver [driver_iterm $net]
      if {$driver eq ""} {
        continue
      }
      set inst [$driver getInst]
      if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
    set front $next
  }
  return $cone
}

# Whether a register's D input follows a net in its own polarity: the
# function at the pin, over the inputs of the cells between them, never
# falls when the net rises, and the net does change it
proc combinational {net} {
  set driver [driver_iterm $net]
  if {$driver eq ""} {
    return 0
  }
  set inst [$driver getInst]
  return [expr {[$inst findITerm CLK] eq "NULL" && ![[$inst getMaster] isBlock]}]
}

proc follows {net iterm} {
  set block [ord::get_db_block]
  set saved [list $::fix_leaves $::fix_full [array get ::fix_tables]]
  set cone [fanin_cone $iterm 8]
  set level [dict get $cone [$net getName]]

  # Cells nearer the pin than the net are evaluated; their other inputs
  # are free variables
  set inside {}
  dict for {name depth} $cone {
    if {$depth < $level && [combinational [$block findNet $name]]} {
      dict set inside $name 1
    }
  }
  set leaves [list $net]
  dict for {name depth} $cone {
    if {[dict exists $inside $name] || $name eq [$net getName]} {
      continue
    }
    foreach load [input_loads [$block findNet $name]] {
      set output [output_iterm [$load getInst]]
      if {$output ne "" && [$output getNet] ne "NULL" && [dict exists $inside [[$output getNet] getName]]} {
        lappend leaves [$block findNet $name]
        break
      }
    }
  }
  if {[llength $leaves] > 16} {
    fix_fail "[$net getName] is too deep in the cone of [[$iterm getInst] getName] to check"
  }
  set_leaves $leaves
  set table [net_table [$iterm getNet]]
  set result 0
  if {$table ne ""} {
    set x [dict get $::fix_leaves [$net getName]]
    set low [expr {$table & ($::fix_full ^ $x)}]
    set high [expr {($table & $x) >> 1}]
    set result [expr {($low & ($::fix_full ^ $high)) == 0 && $low != $high}]
  }
  lassign $saved ::fix_leaves ::fix_full tables
  array unset ::fix_tables
  array set ::fix_tables $tables
  return $result
}

# The copy of a signal nearest a register's pin: a net in the pin's fan-in
# cone that carries the source net through buffers and inverters alone,
# inverted or not, so that a new term taps the branch that the register
# already uses and leaves the others as they are
proc signal_copy {source iterm inverted} {
  set block [ord::get_db_block]
  set best ""
  dict for {name depth} [fanin_cone $iterm 8] {
    set net [$block findNet $name]
    set inversions 0
    for {set step 0} {$step < 16 && [$net getName] ne [$source getName]} {incr step} {
      set driver [driver_iterm $net]
      if {$driver eq ""} {
        break
      }
      set master [[[$driver getInst] getMaster] getName]
      if {![regexp {^(BUF|HB|INV)} $master]} {
        break
      }
      incr inversions [string match INV* $master]
      # Stop on an open input, which carries no signal to compare
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        fix_fail "could not trace [$source getName] to [[$iterm getInst] getName] because [[$driver getInst] getName]/A is open"
      }
      set net [$input getNet]
    }
    if {[$net getName] eq [$source getName] && $inversions % 2 == $inverted} {
      if {$best eq "" || $depth < [lindex $best 0]} {
        set best [list $depth $name]
      }
    }
  }
  if {$best eq ""} {
    fix_fail "no copy of [$source getName] reaches [[$iterm getInst] getName]"
  }
  return [$block findNet [lindex $best 1]]
}
