# Power sources for sign-off

source flow/settings.tcl
source flow/common.tcl

# Chip connections sit on a 25 um checkerboard, VDD and VSS alternating,
# so that each rail has one every 50 um along rows and columns. Each is a
# pad about 16 um wide, modelled as points along the M9 straps of its
# rail under the pad. The lines printed go to [power] of the sign-off
# configuration.
read_db $RESULTS_DIR/pdn.odb
set block [ord::get_db_block]
set pitch 25.0
set pad_half 8.0
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# M9 strap centres of each rail
set straps {}
foreach net_name {VDD VSS} {
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend centres [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  dict set straps $net_name [lsort -real -unique $centres]
}

# Points under each pad
set sources {VDD {} VSS {}}
for {set i 0} {($i + 0.5) * $pitch + $pad_half <= $die_width} {incr i} {
  for {set j 0} {($j + 0.5) * $pitch + $pad_half <= $die_height} {incr j} {
    set net_name [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    set x [expr {($i + 0.5) * $pitch}]
    set y [expr {($j + 0.5) * $pitch}]
    foreach strap [dict get $straps $net_name] {
      if {abs($strap - $x) > $pad_half} {
        continue
      }
      foreach step {-6.0 -2.0 2.0 6.0} {
        dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $strap [expr {$y + $step}]]
      }
    }
  }
}
dict for {net_name points} $sources {
  puts "sources.$net_name = \[[join $points {, }]\]"
}
