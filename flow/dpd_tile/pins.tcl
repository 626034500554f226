# PIN GROUPS BY EDGE
# The DAC word leaves on the north edge in sample order. Everything that the
# top drives or reads in its south band enters on the south edge, and clk
# takes the slot nearest the middle of that edge.
set north_groups {dac_valid dac_data}
set south_groups {cfg_valid cfg_write cfg_addr cfg_wdata cfg_rdata
  rec_take rec_valid rec_target rec_state mute rst_n sym_valid sym_data
  lms_valid lms_epoch lms_target lms_state lms_sample lms_apply lms_apply_epoch
  scan_en scan_in scan_out}
set middle_pin clk

set pin_layer M5
set pin_width 0.024
set pin_depth 0.192
set edge_keepout 1.0

proc pin_bits { base } {
  set bits {}
  foreach port [[ord::get_db_block] getBTerms] {
    set name [$port getName]
    if { $name == $base } {
      lappend bits [list -1 $name]
    } elseif { [regexp "^${base}\\\[(\\d+)\\\]$" $name -> index] } {
      lappend bits [list $index $name]
    }
  }
  if { [llength $bits] == 0 } {
    utl::error FLW 921 "pins: no port $base"
  }
  set names {}
  foreach item [lsort -integer -index 0 $bits] {
    lappend names [lindex $item 1]
  }
  return $names
}

set north {}
foreach group $north_groups {
  lappend north {*}[pin_bits $group]
}
set south {}
foreach group $south_groups {
  lappend south {*}[pin_bits $group]
}
set south [linsert $south [expr { [llength $south] / 2 }] $middle_pin]

# EVERY SIGNAL PORT HAS A SIDE
set placed [concat $north $south]
foreach port [[ord::get_db_block] getBTerms] {
  if { [$port getSigType] in {POWER GROUND} } {
    continue
  }
  if { [lsearch -exact $placed [$port getName]] < 0 } {
    utl::error FLW 922 "pins: port [$port getName] belongs to no edge"
  }
}

# EVEN SPREAD ON THE VERTICAL TRACKS
set die [ord::get_die_area]
lassign $die die_left die_bottom die_right die_top
set pitch 0.048
set offset 0.012
set first_track [expr { int(ceil(($die_left + $edge_keepout - $offset) / $pitch)) }]
set last_track [expr { int(floor(($die_right - $edge_keepout - $offset) / $pitch)) }]
set tracks [expr { $last_track - $first_track + 1 }]

foreach {edge names y} [list \
  north $north [expr { $die_top - $pin_depth / 2 }] \
  south $south [expr { $die_bottom + $pin_depth / 2 }]] {
  set count [llength $names]
  set step [expr { $tracks / double($count) }]
  if { $step < 2 } {
    utl::error FLW 923 "pins: $count pins on the $edge edge leave less than two tracks each"
  }
  set index 0
  foreach name $names {
    set track [expr { $first_track + int(($index + 0.5) * $step) }]
    set x [expr { $offset + $track * $pitch }]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] \
      -pin_size [list $pin_width $pin_depth]
    incr index
  }
  utl::info FLW 924 "pins: $count on the $edge edge, [format %.3f [expr { $step * $pitch }]] um apart"
}
