# Route the changed nets of a metal-only fix

source flow/settings.tcl
source flow/common.tcl

set out $::env(FIX_BUILD)
set_thread_count $NUM_CORES

# Start from the DEF: the router keeps no wire of a regular net, FIXED or
# not, from being moved, so every net but the changed ones becomes special
# wiring of the same shapes, which it only routes around
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $out/fix.def
set block [ord::get_db_block]

set file [open $out/changed_nets.txt]
set changed {}
foreach name [split [string trim [read $file]] \n] {
  dict set changed $name 1
}
close $file

# Hold every other net as special wiring. The shapes of clock nets on M4
# and above are widened by one spacing on each side, so that a new wire
# keeps twice the spacing from a clock wire, as the tree's own rule does,
# and adds no more coupling to the clock than its neighbours do.
set held 0
set shapes 0
set widened 0
set clock_layers {M4 M5 M6 M7 M8 M9}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        set layer [$shape getTechLayer]
        set margin 0
        if {[$net getSigType] eq "CLOCK" && [lsearch -exact $clock_layers [$layer getName]] >= 0} {
          set margin [$layer getSpacing]
          incr widened
        }
        odb::dbSBox_create $special $layer [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
          [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "held nets: $held, with $shapes shapes of special wiring, $widened clock shapes widened"

# Route the changed nets alone
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr unrouted
  }
}
puts "nets to route: $unrouted of [dict size $changed] changed"
if {$unrouted != [dict size $changed]} {
  # Name the changed nets that the session would not route
  set irregular {}
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend irregular "$name (not in fix.def)"
    } elseif {[$net isSpecial]} {
      lappend irregular "$name (special)"
    }
  }
  puts "FAIL route: expected [dict size $changed] regular nets, found $unrouted, because changed nets are not regular: [join $irregular {, }]"
  error "expected [dict size $changed] regular nets, found $unrouted"
}
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER 0.25
global_route -verbose
# The widened clock shapes overlap their neighbours, which the router
# reports but cannot touch; the splice counts only violations of changed
# nets
detailed_route -output_drc $out/route_drc.rpt -verbose 1

write_def $out/routed_changed.def
