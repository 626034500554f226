set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]

# PLACEMENT GRID
# A tile sits on the site grid and on the M5 track pitch, so its pins stay on the top's tracks.
# An SRAM sits on rows and on the M4 track pitch for the same reason.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set m4_pitch [[$tech findLayer M4] getPitch]
set m5_pitch [[$tech findLayer M5] getPitch]

proc lcm {a b} {
  set x $a
  set y $b
  while {$y != 0} {
    set t [expr {$x % $y}]
    set x $y
    set y $t
  }
  return [expr {$a / $x * $b}]
}
set tile_grid_x [lcm $site_width $m5_pitch]
set sram_grid_y [lcm $row_height $m4_pitch]

proc snap_down {value origin grid} {
  return [expr {$origin + (($value - $origin) / $grid) * $grid}]
}

# MACROS BY LANE
proc lanes_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![regexp {(\d+)\D*$} [$inst getName] -> lane]} {
      utl::error FLW 941 "no lane index in [$inst getName]"
    }
    dict set found $lane $inst
  }
  if {[lsort -integer [dict keys $found]] ne {0 1 2 3 4 5 6 7}} {
    utl::error FLW 942 "expected one $master_name for each of lanes 0 to 7, found [dict keys $found]"
  }
  return $found
}
set tiles [lanes_of dpd_tile]
set srams [lanes_of fakeram_256x64]

set tile_master [[dict get $tiles 0] getMaster]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set sram_master [[dict get $srams 0] getMaster]
set sram_width [$sram_master getWidth]
set sram_height [$sram_master getHeight]

# TILE ARRAY
# Two rows of four against the north edge. Column p carries polarization p,
# lane 2p above and lane 2p+1 below. Channels are the widest that the grid allows under 12 um.
set channel_limit [expr {12 * $dbu}]
set dac_strip [expr {8 * $dbu}]
set pitch_x [expr {(($tile_width + $channel_limit) / $tile_grid_x) * $tile_grid_x}]
set pitch_y [expr {(($tile_height + $channel_limit) / $row_height) * $row_height}]
set channel_x [expr {$pitch_x - $tile_width}]
set channel_y [expr {$pitch_y - $tile_height}]
set array_width [expr {3 * $pitch_x + $tile_width}]
set array_height [expr {$pitch_y + $tile_height}]

set array_left [snap_down [expr {($core_left + $core_right - $array_width) / 2}] 0 $tile_grid_x]
set upper_y [snap_down [expr {$core_top - $dac_strip - $tile_height}] $core_bottom $row_height]
set lower_y [expr {$upper_y - $pitch_y}]

foreach lane [lsort -integer [dict keys $tiles]] {
  set column [expr {$lane / 2}]
  set x [expr {$array_left + $column * $pitch_x}]
  set y [expr {$lane % 2 == 0 ? $upper_y : $lower_y}]
  set inst [dict get $tiles $lane]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# RECORD SRAMS
# One column on each side, flush with the core edge so that no short rows are left outside them.
# Lanes 0 to 3 are mirrored to face their pins east to the array, lanes 4 to 7 face west.
# Each column is spread over the core height to spread its supply current.
set slot [expr {($core_top - $core_bottom) / 4}]
set west_x $core_left
set east_x [snap_down [expr {$core_right - $sram_width}] $core_left $site_width]
foreach lane [lsort -integer [dict keys $srams]] {
  set position [expr {$lane % 4}]
  set center [expr {$core_top - $slot * $position - $slot / 2}]
  set y [snap_down [expr {$center - $sram_height / 2}] 0 $sram_grid_y]
  set inst [dict get $srams $lane]
  if {$lane < 4} {
    $inst setOrient MY
    $inst setLocation $west_x $y
  } else {
    $inst setOrient R0
    $inst setLocation $east_x $y
  }
  $inst setPlacementStatus FIRM
}

# SOFT BLOCKAGES
# The channel between the tile rows carries the lower tiles' DAC nets and the upper tiles' inputs,
# and logic drawn into it from the side strips or from the south band would choke its mouths.
# Global placement keeps out of these areas; repair buffers may still use them.
proc soft_blockage {left bottom right top} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] $left $bottom $right $top]
  $blockage setSoft
}
set mouth [expr {10 * $dbu}]
soft_blockage [expr {$array_left - $mouth}] [expr {$lower_y + $tile_height}] \
  [expr {$array_left + $array_width + $mouth}] $upper_y
for {set column 0} {$column < 3} {incr column} {
  set left [expr {$array_left + $column * $pitch_x + $tile_width}]
  soft_blockage $left [expr {$lower_y - $mouth}] [expr {$left + $channel_x}] $lower_y
}

utl::info FLW 943 [format "tile array %.3f x %.3f um at (%.3f, %.3f), channels %.3f um across and %.3f um between rows" \
  [expr {double($array_width) / $dbu}] [expr {double($array_height) / $dbu}] \
  [expr {double($array_left) / $dbu}] [expr {double($lower_y) / $dbu}] \
  [expr {double($channel_x) / $dbu}] [expr {double($channel_y) / $dbu}]]

# STARTING UTILIZATION
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double($core_right - $core_left) * ($core_top - $core_bottom)}]
utl::info FLW 944 [format "starting utilization %.1f%% (core %.1f x %.1f um)" \
  [expr {100.0 * $cell_area / $core_area}] \
  [expr {double($core_right - $core_left) / $dbu}] [expr {double($core_top - $core_bottom) / $dbu}]]
