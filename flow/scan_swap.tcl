# Scan flop swap

source flow/settings.tcl
source flow/common.tcl
open_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]

# Scan enable net
set scan_en_port [$block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# Swap each plain flop for the scan flop of its edge, size and threshold.
# Until the chains are stitched, scan input and data input share a net,
# so the flop loads the same value in either mode. ASAP7 has no scan flop
# with an asynchronous control, so such flops stay plain.
set swapped 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge size vt]} {
    if {[[$inst getMaster] isSequential]} {
      incr plain
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SI] connect [dict get $nets D]
  [$scan_inst findITerm SE] connect $scan_en
  incr swapped
}
puts "scan flops: $swapped swapped, $plain sequential cells left plain"

save_stage scan_swap
