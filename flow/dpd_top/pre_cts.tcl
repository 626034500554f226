# CLOCK WIRE ESTIMATE
# Clock nets route on M5 to M7. The estimate takes M5, the most resistive of the three.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own. Their clock pins leave the
# net here and join the leaves of their region's tree in post_cts.tcl.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram_256x64" } {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if { $net == "NULL" } {
    utl::error FLW 921 "pre-CTS: [$inst getName]/clk has no net"
  }
  lappend ::sram_clock_pins $pin
  $pin disconnect
}
utl::info FLW 922 "pre-CTS: [llength $::sram_clock_pins] SRAM clock pins taken off the clock net"

# ARRAY OUTLINE
set ::array_box {}
set tile_rows {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "dpd_tile" } {
    continue
  }
  set box [$inst getBBox]
  lappend tile_rows [list [$box yMin] [$box yMax]]
  if { $::array_box eq {} } {
    set ::array_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $::array_box x0 y0 x1 y1
    set ::array_box [list [expr { min($x0, [$box xMin]) }] [expr { min($y0, [$box yMin]) }] \
      [expr { max($x1, [$box xMax]) }] [expr { max($y1, [$box yMax]) }]]
  }
}

set tile_rows [lsort -unique -integer -index 0 $tile_rows]
set ::row_gap [list [lindex $tile_rows 0 1] [lindex $tile_rows 1 0]]

# REGISTER REGIONS
# The top's ungated registers sit in five regions: the south band, the west and east strips,
# the north strip and the channel between the tile rows. Each region gets a tree of its own
# under a root buffer at its centroid, and post_cts.tcl feeds and balances the roots. A tree
# that spans two of them sets its branch points over the tiles and ends in long wires.
proc region_of { x y } {
  lassign $::array_box x0 y0 x1 y1
  if { $y < $y0 } { return south }
  if { $y > $y1 } { return north }
  if { $x < $x0 } { return west }
  if { $x > $x1 } { return east }
  lassign $::row_gap gap0 gap1
  if { $y > $gap0 && $y < $gap1 } { return channel }
  set distances [list [list south [expr { $y - $y0 }]] [list north [expr { $y1 - $y }]] \
    [list west [expr { $x - $x0 }]] [list east [expr { $x1 - $x }]]]
  return [lindex [lsort -real -index 1 $distances] 0 0]
}

set root_net [[$block findBTerm core_clk] getNet]
set region_pins [dict create south {} west {} east {} north {} channel {}]
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if { [string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  dict lappend region_pins [region_of $x $y] [list $iterm $x $y]
}

set root_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set ::clock_regions {}
dict for {region pins} $region_pins {
  if { [llength $pins] == 0 } {
    utl::error FLW 930 "pre-CTS: no core_clk register in the $region region"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $pins {
    lassign $entry iterm x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  # The root stays on rows of its own region, clear of the macro halos.
  lassign $::array_box x0 y0 x1 y1
  set x [expr { int($sum_x / [llength $pins]) }]
  set y [expr { int($sum_y / [llength $pins]) }]
  switch $region {
    south { set y [expr { min($y, $y0 - 3 * $dbu) }] }
    north { set y [expr { max($y, $y1 + 2 * $dbu) }] }
    west { set x [expr { min($x, $x0 - 8 * $dbu) }] }
    east { set x [expr { max($x, $x1 + 8 * $dbu) }] }
    channel { set y [expr { ([lindex $::row_gap 0] + [lindex $::row_gap 1]) / 2 }] }
  }

  set buffer [odb::dbInst_create $block $root_master clkroot_$region]
  set net [odb::dbNet_create $block core_clk_$region]
  $net setSigType CLOCK
  foreach entry $pins {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::clock_regions $region
  utl::info FLW 931 [format "pre-CTS: %d core_clk registers in the %s region, root at (%.1f, %.1f) um" \
    [llength $pins] $region [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}
detailed_placement
