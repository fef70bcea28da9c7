# Slow and fast corners

# Fast corner libraries, the same groups as the slow ones
set FAST_LIB_FILES {}
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF_%s_FF_nldm_220122.lib.gz AO_%s_FF_nldm_211120.lib.gz OA_%s_FF_nldm_211120.lib.gz
                 SIMPLE_%s_FF_nldm_211120.lib.gz SEQ_%s_FF_nldm_220123.lib} {
    lappend FAST_LIB_FILES $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}

# Clock wires are estimated on M5, which the tree's trunks use
set CLOCK_WIRE_LAYER M5

# Fill cells of each threshold implant
set FILL_CELLS {}
foreach vt {R L SL} {
  lappend FILL_CELLS FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Skew schedule of the grade, and clock cells
set SKEW_SCHEDULE constraints/skew_schedule.tsv
if {[info exists ::env(SKEW_SCHEDULE)] && $::env(SKEW_SCHEDULE) ne ""} {
  set SKEW_SCHEDULE $::env(SKEW_SCHEDULE)
}
set CLOCK_BUFFERS {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set CLOCK_ROOT_BUFFER BUFx24_ASAP7_75t_L

# Open a checkpoint with both corners loaded. The SRAMs have one typical
# view, which serves both corners under the SDC's wider derate.
proc open_corners {name {sdc ""} {spef ""}} {
  set_thread_count $::NUM_CORES
  define_corners slow fast
  foreach file [concat $::LIB_FILES $::ADDITIONAL_LIBS] {
    read_liberty -corner slow $file
  }
  foreach file [concat $::FAST_LIB_FILES $::ADDITIONAL_LIBS] {
    read_liberty -corner fast $file
  }
  read_db $::RESULTS_DIR/$name.odb
  # Parasitics go ahead of the constraints, whose port budgets count from
  # the mean clock arrival on the extracted wires
  if {$spef ne ""} {
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
  }
  if {$sdc eq ""} {
    set sdc $::SDC_FILE
  }
  read_sdc $sdc
  source $::SET_RC_TCL
  # Give M8 and M9 the extraction rules' resistance, which the platform leaves out
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer $::CLOCK_WIRE_LAYER
  set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER \
    -clock $::MIN_CLK_ROUTING_LAYER-$::MAX_ROUTING_LAYER
}

# Read the skew schedule: a list of {pattern clock offset path}
proc read_schedule {} {
  set rows {}
  set file [open $::SKEW_SCHEDULE]
  while {[gets $file line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    set fields [split $line \t]
    if {[lindex $fields 0] eq "sinks"} {
      continue
    }
    lappend rows [lrange $fields 0 3]
  }
  close $file
  return $rows
}

# Give each scheduled macro its offset as the latency of its clock pin,
# for timing with ideal clocks ahead of the tree
proc set_schedule_latency {} {
  set block [ord::get_db_block]
  foreach row [read_schedule] {
    lassign $row pattern clock offset
    set count 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
        set_clock_latency $offset [get_pins [$inst getName]/clk]
        incr count
      }
    }
    if {$count > 0} {
      puts [format "schedule: %d macros %s at %+d ps" $count $pattern $offset]
    }
  }
}

# Clock arrival at a pin at one corner, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  foreach line [split $text \n] {
    if {[regexp {\(\S+ \^\) r\s+(-?[0-9.]+):(-?[0-9.]+)} $line -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}

# Clock arrivals at the registers of a clock, by corner:
# {corner {pin arrival}}; macros, clock gates and the divider are left out
proc register_arrivals {clock} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set master [get_property [get_property $cell liberty_cell] name]
    if {[string match fakeram* $master] || [string match ICG* $master] || [string match u_cfg_divider.* [get_full_name $cell]]} {
      continue
    }
    foreach corner {slow fast} {
      set arrival [clock_arrival $pin $corner]
      if {$arrival ne ""} {
        dict set found $corner [get_full_name $pin] $arrival
      }
    }
  }
  return $found
}

# Worst slack at one corner, of setup (max) or hold (min) checks
proc corner_slack {corner side} {
  with_output_to_variable text {report_checks -path_delay $side -scenes $corner -group_path_count 1 -format end}
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Mean of a list
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock report: arrival at the registers of each domain, the scheduled
# offsets as built, hold buffers (by name) and the share of SLVT cells
proc clock_report {path {hold_pattern hold*}} {
  set report [open $path w]
  puts $report "clock corner registers min mean max skew"
  set means {}
  foreach clock {core_clk mac_clk cfg_clk} {
    dict for {corner pins} [register_arrivals $clock] {
      set values [dict values $pins]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      dict set means $clock $corner [mean $values]
      puts $report [format "%s %s %d %.1f %.1f %.1f %.1f" $clock $corner [llength $values] \
        $low [mean $values] $high [expr {$high - $low}]]
      set ranked {}
      dict for {pin arrival} $pins {
        lappend ranked [list $arrival $pin]
      }
      set ranked [lsort -real -index 0 $ranked]
      foreach item [concat [lrange $ranked 0 2] [lrange $ranked end-2 end]] {
        puts $report [format "  %.1f %s" {*}$item]
      }
    }
  }
  foreach corner {slow fast} {
    puts $report [format "cfg_clk against core_clk, %s: %.1f ps" $corner \
      [expr {[dict get $means cfg_clk $corner] - [dict get $means core_clk $corner]}]]
  }

  # Scheduled offsets as built
  puts $report "\nsink corner arrival offset plan error"
  set block [ord::get_db_block]
  foreach row [read_schedule] {
    lassign $row pattern clock offset path
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![[$inst getMaster] isBlock] || ![string match $pattern $name]} {
        continue
      }
      foreach corner {slow fast} {
        set arrival [clock_arrival [get_pins $name/clk] $corner]
        set built [expr {$arrival - [dict get $means $clock $corner]}]
        puts $report [format "%s %s %.1f %.1f %d %.1f" $name $corner $arrival $built $offset \
          [expr {$built - $offset}]]
      }
    }
  }

  # Hold buffers and thresholds
  set cell_area 0.0
  set hold_area 0.0
  set holds 0
  set slvt 0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[string match $hold_pattern [$inst getName]]} {
      incr holds
      set hold_area [expr {$hold_area + $area}]
    }
  }
  puts $report [format "\ncells %d, area %.1f um2, hold buffers %d, %.1f um2 (%.2f%%), SLVT %d (%.2f%%)" \
    $cells $cell_area $holds $hold_area [expr {100.0 * $hold_area / $cell_area}] \
    $slvt [expr {100.0 * $slvt / $cells}]]
  close $report
}

# Slack report at both corners
proc slack_report {path} {
  set report [open $path w]
  foreach corner {slow fast} {
    puts $report "$corner setup [corner_slack $corner max] hold [corner_slack $corner min]"
  }
  close $report
  report_tns -max >> $path
  report_tns -min >> $path
}

# Output pin that drives a net
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
