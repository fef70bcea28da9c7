# Flow procedures

# Read the slow corner libraries
proc read_libraries {} {
  foreach file [concat $::LIB_FILES $::ADDITIONAL_LIBS] {
    read_liberty $file
  }
}

# Open a stage's checkpoint with its constraints
proc open_stage {name} {
  set_thread_count $::NUM_CORES
  read_libraries
  read_db $::RESULTS_DIR/$name.odb
  read_sdc $::SDC_FILE
  source $::SET_RC_TCL
  # Give M8 and M9 the extraction rules' resistance, which the platform leaves out
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER \
    -clock $::MIN_CLK_ROUTING_LAYER-$::MAX_ROUTING_LAYER
}

# Write a stage's checkpoint
proc save_stage {name} {
  write_db $::RESULTS_DIR/$name.odb
  write_def $::RESULTS_DIR/$name.def
}

# Find the one instance of a master whose name fits a pattern
proc find_instance {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master named $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Give the via layers the resistance of the platform's RC settings. The
# technology LEF has none, so extraction would count every via as a short.
proc set_via_resistance {} {
  set file [open $::SET_RC_TCL]
  set text [read $file]
  close $file
  foreach {match layer kohms} [regexp -all -inline {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
  }
}

# Micron and database unit conversion
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Clock domain of a register: follow its clock back through buffers,
# inverters and clock gates to the clock mux at the root of its tree
proc clock_domain {inst} {
  set roots {*u_core_clock_mux* core_clk *u_divider_clock_mux* core_clk *u_mac_clock_mux* mac_clk *u_cfg_clock_mux* cfg_clk}
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      return ""
    }
    foreach {pattern domain} $roots {
      if {[string match $pattern [$driver getName]]} {
        return $domain
      }
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$driver findITerm $input]
    if {$iterm eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
  }
  return ""
}

# A spare flop that no fix has used yet: named spare_*, and its output
# drives nothing. The scan chains and their checks leave only these out.
proc unused_spare_flop {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  set output [$inst findITerm QN]
  if {$output eq "NULL"} {
    return 0
  }
  set net [$output getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return [expr {[llength [$net getBTerms]] == 0}]
}
