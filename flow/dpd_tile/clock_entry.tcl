# CLOCK ENTRY BUFFER
# The clk pin drives exactly one buffer, which stands at the pin. The top's trunk then ends in
# one short wire, and the common clock path of every launch and capture pair in the tile runs
# through the buffer, so that the top's derates on its trunk are credited back.
set block [ord::get_db_block]
set port [$block findBTerm clk]
set outer [$port getNet]
if { $outer == "NULL" } {
  utl::error FLW 960 "clock entry: the clk pin has no net"
}
set loads [$outer getITerms]
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set buffer [odb::dbInst_create $block $master clk_entry]
set inner [odb::dbNet_create $block clk_entry_net]
$inner setSigType CLOCK
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $inner
}
[$buffer findITerm A] connect $outer
[$buffer findITerm Y] connect $inner

# On the first row inside the core, centred on the pin
set pin_box [$port getBBox]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set row [lindex [lsort -integer -index 0 [lmap row [$block getRows] {
  list [[$row getBBox] yMin] $row
}]] 0 1]
set site_width [[$row getSite] getWidth]
set x [expr { $pin_x - [$master getWidth] / 2 }]
set x [expr { [[$row getBBox] xMin] + ($x - [[$row getBBox] xMin]) / $site_width * $site_width }]
$buffer setOrient [$row getOrient]
$buffer setLocation $x [[$row getBBox] yMin]
$buffer setPlacementStatus PLACED
detailed_placement
lassign [$buffer getLocation] placed_x placed_y
utl::info FLW 961 [format "clock entry: %d loads behind clk_entry at (%.2f, %.2f) um, pin at x %.2f um" \
  [llength $loads] [expr { $placed_x / 1000.0 }] [expr { $placed_y / 1000.0 }] [expr { $pin_x / 1000.0 }]]
