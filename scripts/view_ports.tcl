# Ports of the hand-off views

# Budgets of each interface: port patterns, the clock that the budgets
# count from, and the input and output delays in ps (max, then min)
set interfaces {
  mac   {ports {rx*}     clock mac_clk     input {1020 0} output {}}
  stash {ports {stash_*} clock core_clk    input {470 0}  output {515 0}}
  axil  {ports {axil_*}  clock cfg_clk_out input {850 0}  output {850 0}}
}

# Clocks of the other timed ports
set other_port_clocks {
  core_clk {core_rst_n cfg_rst_n scan_in* scan_out*}
  mac_clk  {mac_rst_n}
}

# Ports that no path reaches: the AXI4-Lite responses are tied to OKAY,
# and the byte-address bits select nothing
set untimed_ports {axil_bresp* axil_rresp* {axil_awaddr\[[01]\]} {axil_araddr\[[01]\]}}

# Block edge of each port, as the integration notes give them
set port_sides {
  west  {rx* mac_clk mac_rst_n}
  east  {stash_*}
  south {axil_* core_clk core_rst_n cfg_clk_out cfg_rst_n scan_clk test_mode scan_en scan_in* scan_out*}
}

# Look up a name in a list of {key patterns} pairs
proc port_lookup {table name} {
  foreach {key patterns} $table {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $key
      }
    }
  }
  return ""
}

# Interface of a port, or an empty string
proc port_interface {name} {
  dict for {interface fields} $::interfaces {
    if {[port_lookup [list $interface [dict get $fields ports]] $name] ne ""} {
      return $interface
    }
  }
  return ""
}

# Clock that a port's timing counts from, or an empty string
proc port_clock {name} {
  set interface [port_interface $name]
  if {$interface ne ""} {
    return [dict get $::interfaces $interface clock]
  }
  return [port_lookup $::other_port_clocks $name]
}

# Bus name and bit of a port bit, such as {rx0_tdata 5}; the bit is empty
# for a scalar port
proc split_bit {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    return [list $base $bit]
  }
  return [list $name ""]
}

# Add one port bit to a dictionary {port {direction msb lsb}}
proc add_port_bit {portsVar name direction} {
  upvar $portsVar ports
  lassign [split_bit $name] base bit
  if {$bit eq ""} {
    dict set ports $base [list $direction "" ""]
  } elseif {![dict exists $ports $base]} {
    dict set ports $base [list $direction $bit $bit]
  } else {
    lassign [dict get $ports $base] direction msb lsb
    dict set ports $base [list $direction [expr {max($msb, $bit)}] [expr {min($lsb, $bit)}]]
  }
}

# Ports of the cell in a Liberty model
proc liberty_ports {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set ports {}
  foreach {match name direction} [regexp -all -inline {\n    pin\("([^"]+)"\) \{\s+direction : (\w+);} $text] {
    add_port_bit ports $name $direction
  }
  if {![dict size $ports]} {
    error "no pins found in $path"
  }
  return $ports
}

# Signal ports of a master read from LEF
proc master_ports {master} {
  set ports {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      add_port_bit ports [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }
  return $ports
}

# Verilog declaration of a port or wire of the dictionary
proc declaration {kind name ports} {
  lassign [dict get $ports $name] direction msb lsb
  if {$kind eq "port"} {
    set kind $direction
  }
  if {$msb eq ""} {
    return "  $kind $name;"
  }
  return "  $kind \[$msb:$lsb\] $name;"
}

# Write a top module around one instance of the block. Every port of the
# block goes to a top port of its name, except those listed in internal,
# which stay wires for the extra lines to use.
proc write_top {path module cell instance ports {internal {}} {extra {}}} {
  set top_ports {}
  set lines {}
  set connections {}
  foreach name [lsort [dict keys $ports]] {
    if {$name in $internal} {
      lappend lines [declaration wire $name $ports]
    } else {
      lappend top_ports $name
      lappend lines [declaration port $name $ports]
    }
    lappend connections "    .$name\($name\)"
  }
  foreach {name direction} [lindex $extra 0] {
    lappend top_ports $name
    lappend lines "  $direction $name;"
  }
  set file [open $path w]
  puts $file "module $module ([join $top_ports {, }]);"
  puts $file [join $lines \n]
  puts $file [join [lindex $extra 1] \n]
  puts $file "  $cell $instance (\n[join $connections ,\n]\n  );"
  puts $file "endmodule"
  close $file
}

# Arrival of a clock's edges at a pin, counted from each edge:
# {rise_early rise_late fall_early fall_late}
proc edge_arrivals {pin clock} {
  set waveform [[lindex [get_clocks $clock] 0] waveform]
  set rise_edge [sta::time_sta_ui [lindex $waveform 0]]
  set fall_edge [sta::time_sta_ui [lindex $waveform 1]]
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set rises {}
  set falls {}
  foreach line [split $text \n] {
    if {[regexp "^\\($clock \\^\\) r (\\S+):(\\S+)" $line -> early late]} {
      set rises [list [expr {$early - $rise_edge}] [expr {$late - $rise_edge}]]
    }
    if {[regexp "^\\($clock v\\) r \\S+ f (\\S+):(\\S+)" $line -> early late]} {
      set falls [list [expr {$early - $fall_edge}] [expr {$late - $fall_edge}]]
    }
  }
  if {[llength $rises] != 2 || [llength $falls] != 2} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  return [concat $rises $falls]
}

# Commands of an SDC file, with continued lines joined
proc sdc_commands {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set commands {}
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if {[string index $line end] ne "\\" && [info complete $command]} {
      if {[string trim $command] ne ""} {
        lappend commands $command
      }
      set command ""
    }
  }
  return $commands
}

# Commands of an SDC file that start with one of the given names
proc sdc_select {path names} {
  set selected {}
  foreach command [sdc_commands $path] {
    if {[lindex [regexp -inline {^\S+} $command] 0] in $names} {
      lappend selected $command
    }
  }
  return $selected
}

# Clock reconvergence pessimism that the worst arc of an input loses when
# the removal is taken path by path: its worst slack with the removal,
# less its worst slack without it. The worst path with the removal can end
# on another leaf of the tree than the worst path without it, which is
# the one that the model writer's arc follows.
proc arc_pessimism {port side} {
  with_output_to_variable report [list report_checks -from $port -path_delay $side \
    -group_path_count 100000 -endpoint_path_count 1 -format full_clock_expanded]
  set with ""
  set without ""
  foreach path [lrange [split [string map {Startpoint: \x01} $report] \x01] 1 end] {
    if {![regexp {\n\s*(-?[0-9.]+)\s+slack } $path -> slack]} {
      continue
    }
    set removed 0.0
    if {[regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $path -> value]} {
      set removed [expr {abs($value)}]
    }
    if {$with eq "" || $slack < $with} {
      set with $slack
    }
    if {$without eq "" || $slack - $removed < $without} {
      set without [expr {$slack - $removed}]
    }
  }
  if {$with eq ""} {
    return 0.0
  }
  return [expr {$with - $without}]
}

# Clock reconvergence pessimism removed from the worst path that the
# arguments of report_checks select
proc path_pessimism {args} {
  with_output_to_variable report [list report_checks {*}$args -format full_clock_expanded]
  if {![regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $report -> value]} {
    return 0.0
  }
  return [expr {abs($value)}]
}

# Commands of an SDC file with the period's budgets as numbers. The
# variables that the file sets to a number are put in where they are
# used, and the commands that set them are left out.
proc sdc_resolved {path} {
  set values [interp create]
  $values eval {proc unknown {args} {return ""}}
  set builtin [$values eval {info vars}]
  set resolved {}
  foreach command [sdc_commands $path] {
    $values eval $command
    set name [lindex [regexp -inline {^\S+} $command] 0]
    if {$name in {if set} && [regexp {^(if|set)\s.*(core_period|expr)} $command]} {
      continue
    }
    foreach variable [lsort -decreasing [$values eval {info vars}]] {
      if {$variable in $builtin || [$values eval [list array exists $variable]]} {
        continue
      }
      set value [$values eval [list set $variable]]
      if {[string is integer -strict $value]} {
        regsub -all "\\\$$variable\\M" $command $value command
      }
    }
    lappend resolved $command
  }
  interp delete $values
  return $resolved
}
