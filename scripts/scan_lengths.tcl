# Scan chain lengths of a stitched database

source flow/settings.tcl
source flow/common.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set database [setting MEASURE_DB $RESULTS_DIR/stitch.odb]
set lengths_file [setting MEASURE_LENGTHS build/measure/scan_lengths.txt]
set netlist [setting MEASURE_NETLIST ""]
set chain_count 16

read_db $database
set block [ord::get_db_block]
puts "tracing the scan chains of $database"

# Next stop on a scan path: the scan flops whose SI the net reaches, and
# the scan outputs, through buffers and inverters, each with the count of
# inverters on its way
proc scan_loads {net} {
  set flops {}
  set ports {}
  set nets [list [list $net 0]]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next {}
    foreach item $nets {
      lassign $item net inversions
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend ports [list [$bterm getName] $inversions]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend flops [list $inst $inversions]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
          set count [expr {$inversions + [string match INV* $master]}]
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [list [$out getNet] $count]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [list $flops $ports]
}

# Follow each chain from scan_in to scan_out
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![unused_spare_flop $inst]} {
    incr scan_flops
  }
}
set chains {}
set failures 0
for {set i 0} {$i < $chain_count} {incr i} {
  set port [$block findBTerm "scan_in\[$i\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "FAIL chain $i: scan_in\[$i\] drives nothing"
    incr failures
    continue
  }
  set net [$port getNet]
  set flops {}
  set inversions 0
  set end ""
  while {[llength $flops] <= $scan_flops} {
    lassign [scan_loads $net] loads ports
    if {[llength $ports]} {
      lassign [lindex $ports 0] end inverted
      incr inversions $inverted
      break
    }
    if {[llength $loads] != 1} {
      break
    }
    lassign [lindex $loads 0] flop inverted
    incr inversions $inverted
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {$end ne "scan_out\[$i\]"} {
    puts "FAIL chain $i: ends at '$end' after [llength $flops] flops"
    incr failures
    continue
  }
  dict set chains $i [list $flops $inversions]
  puts "chain $i: [llength $flops] flops, $inversions inverters between them"
  foreach flop $flops {
    if {[string match spare_* [$flop getName]]} {
      puts "chain $i holds the spare flop [$flop getName], which a fix stitched in: [llength $flops] flops"
    }
  }
}

# Expected lengths for the bench: index, flops, inverters
file mkdir [file dirname $lengths_file]
set out [open $lengths_file w]
dict for {index chain} $chains {
  lassign $chain flops inversions
  puts $out "$index [llength $flops] $inversions"
}
close $out
puts "wrote $lengths_file"

# Apply a test case's faults before the netlist is written
if {[info exists ::env(MEASURE_CASE)] && $::env(MEASURE_CASE) ne ""} {
  puts "applying $::env(MEASURE_CASE)"
  source $::env(MEASURE_CASE)
}

# Netlist for the simulation, without the cells that carry no logic
if {$netlist ne ""} {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  file mkdir [file dirname $netlist]
  write_verilog -remove_cells $physical $netlist
  puts "wrote $netlist"
}

if {$failures} {
  puts "scan lengths: $failures of $chain_count chains could not be traced"
  exit 1
}
puts "scan lengths: $chain_count chains traced"
