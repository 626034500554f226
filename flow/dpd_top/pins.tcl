set block [ord::get_db_block]
set die [$block getDieArea]

# TRACKS
# North and south pins are on M5, east and west pins on M4, each on a track of its layer.
proc track_pattern {layer_name axis} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [list [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
}

# Places the names in order, west to east or south to north, centred on a coordinate and
# one every so many tracks. An empty name leaves its slot free.
proc place_row {edge names center spacing} {
  set die [[ord::get_db_block] getDieArea]
  if {$edge in {north south}} {
    set layer M5
    set axis x
    set size {0.024 0.192}
  } else {
    set layer M4
    set axis y
    set size {0.192 0.024}
  }
  lassign [track_pattern $layer $axis] origin step
  set pitch [expr {$spacing * $step}]
  set first [expr {$center - $pitch * ([llength $names] - 1) / 2}]
  set first [expr {$origin + round(double($first - $origin) / $step) * $step}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set depth [expr {96 * $dbu / 1000}]
  set position $first
  foreach name $names {
    if {$name ne ""} {
      switch $edge {
        north { set location [list $position [expr {[$die yMax] - $depth}]] }
        south { set location [list $position [expr {[$die yMin] + $depth}]] }
        west { set location [list [expr {[$die xMin] + $depth}] $position] }
        east { set location [list [expr {[$die xMax] - $depth}] $position] }
      }
      set location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    }
    set position [expr {$position + $pitch}]
  }
}

proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# TILE COLUMNS
set column_left {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dpd_tile"} continue
  regexp {(\d+)\D*$} [$inst getName] -> lane
  if {$lane % 2 == 0} {
    dict set column_left [expr {$lane / 2}] [[$inst getBBox] xMin]
  }
  set tile_width [[$inst getMaster] getWidth]
}
lassign [track_pattern M5 x] origin m5_step
set column_tracks [expr {$tile_width / $m5_step}]

# NORTH EDGE
# Lanes 2p and 2p+1 above column p, in lane order, valid ahead of data bit 0.
set dac_spacing [expr {$column_tracks / 514}]
for {set column 0} {$column < 4} {incr column} {
  set names {}
  foreach lane [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
    lappend names dac${lane}_valid {*}[bits dac${lane}_data 256]
  }
  set center [expr {[dict get $column_left $column] + $tile_width / 2}]
  place_row north $names $center $dac_spacing
}
set die_center_x [expr {([$die xMin] + [$die xMax]) / 2}]
place_row north [list dac_record_valid {*}[bits dac_record_index 12]] $die_center_x $dac_spacing

# SOUTH EDGE
# Polarization p of fr_data under column p, over the middle 60% of the column.
set symbol_spacing [expr {int(0.6 * $column_tracks / 128)}]
for {set column 0} {$column < 4} {incr column} {
  set low [expr {128 * $column}]
  set names {}
  for {set i 0} {$i < 128} {incr i} {
    lappend names "fr_data\[[expr {$low + $i}]\]"
  }
  set center [expr {[dict get $column_left $column] + $tile_width / 2}]
  place_row south $names $center $symbol_spacing
}

# Packet field, valid, clock and reset in the middle, with the clock set apart.
set names [list fr_cfg_valid {*}[bits fr_cfg_data 32] fr_valid "" "" rst_n "" "" core_clk "" "" "" "" fr_ready fr_rsp_valid {*}[bits fr_rsp_data 32]]
set clock_slot [lsearch -exact $names core_clk]
set middle_spacing 6
set offset [expr {($clock_slot - ([llength $names] - 1) / 2.0) * $middle_spacing * $m5_step}]
place_row south $names [expr {round($die_center_x - $offset)}] $middle_spacing

# WEST EDGE
# Observation port at mid height, between the second and third SRAM, with the clock set apart.
set die_center_y [expr {([$die yMin] + [$die yMax]) / 2}]
set names [list {*}[bits obs_sample 10] {*}[bits obs_index 12] {*}[bits obs_lane 3] obs_valid mon_rst_n "" "" mon_clk]
place_row west $names $die_center_y 6

# EAST EDGE
# Scan enable, then each chain's input and output side by side, over the middle 80% of the edge.
set names [list scan_en]
for {set chain 0} {$chain < 52} {incr chain} {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lassign [track_pattern M4 y] origin m4_step
set scan_spacing [expr {int(0.8 * ([$die yMax] - [$die yMin]) / $m4_step / [llength $names])}]
place_row east $names $die_center_y $scan_spacing

# CHECK
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  utl::error FLW 945 "pins left unplaced: [lrange $missing 0 20]"
}
