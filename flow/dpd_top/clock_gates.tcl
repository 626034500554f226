# CLOCK GATE CLUSTER
# The nine root gates stand side by side four rows north of the core_clk pin, the feeder gate
# in the middle, so that every trunk starts at the root. They are FIRM because global
# placement would otherwise pull each gate to its only sink, the tile's clock pin. This runs
# after the taps are placed, and a gate steps past any tap in its way.
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 9} {
  utl::error FLW 946 "expected nine root clock gates, found [llength $gates]"
}
set tile_gates [lsort -dictionary [lmap gate $gates {
  expr {[string match *gen_tile_gate* [$gate getName]] ? [$gate getName] : [continue]}
}]]
set feeder_gates [lmap gate $gates {
  expr {[string match *gen_tile_gate* [$gate getName]] ? [continue] : [$gate getName]}
}]
set order [concat [lrange $tile_gates 0 3] $feeder_gates [lrange $tile_gates 4 end]]

set clock_box [[$block findBTerm core_clk] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set core [$block getCoreArea]
set gate_row [lindex [lsort -integer -index 0 [lmap row [$block getRows] {
  list [lindex [[$row getBBox] yMin]] $row
}]] 4 1]
set site_width [[$gate_row getSite] getWidth]
set gate_width [[[lindex $gates 0] getMaster] getWidth]
set pitch [expr {$gate_width + 2 * $site_width}]
set x [expr {$clock_x - [llength $order] * $pitch / 2}]
set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
set y [[$gate_row getBBox] yMin]
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [$box yMin] <= $y && [$box yMax] > $y} {
    lappend taken [list [$box xMin] [$box xMax]]
  }
}
set first_x $x
foreach name $order {
  set gate [$block findInst $name]
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span left right
    if {$x < $right && $x + $gate_width > $left} {
      set x [expr {$right + $site_width}]
    }
  }
  $gate setOrient [$gate_row getOrient]
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  set x [expr {$x + $pitch}]
}
utl::info FLW 947 [format "clock gate cluster from x %.2f to %.2f um at y %.2f um" \
  [expr {$first_x / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
