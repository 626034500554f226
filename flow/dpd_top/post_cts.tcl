set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MEASURED INPUTS
# The balance below takes two measured inputs that top.mk passes, and both are checked before
# the stage changes anything (clock_inputs.tcl): the tile's register mean, which stands for the
# tile's insertion delay, and each clock group's routed arrival less its placement estimate.
source [file join [file dirname [info script]] clock_inputs.tcl]
foreach name {TOP_CLOCK_TILE_MEAN TOP_CLOCK_TILE_MIDPOINT TOP_CLOCK_OFFSETS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    utl::error FLW 1120 "post-CTS: $name is not set (top.mk passes it)"
  }
}
if { [catch { tile_view_paths $::env(TILE_VIEWS)/dpd_tile_slow.lib } paths] } {
  utl::error FLW 925 "post-CTS: $paths"
}
lassign $paths tile_min tile_max
set view_midpoint [expr { ($tile_min + $tile_max) / 2 }]
if { [catch { clock_tile_mean $::env(TOP_CLOCK_TILE_MEAN) $::env(TOP_CLOCK_TILE_MIDPOINT) $view_midpoint } result] } {
  utl::error FLW 1120 "post-CTS: $result"
}
set ::tile_insertion $result
utl::info FLW 1101 [format "post-CTS: tile insertion %.1f ps, the tile's register mean (view midpoint %.1f ps)" \
  $::tile_insertion $view_midpoint]
set groups [concat $::clock_regions feeder]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "dpd_tile" } {
    lappend groups tile[regsub {.*gen_tile\\?\[(\d+)\\?\].*} [$inst getName] {\1}]
  }
}
foreach pin $::sram_clock_pins {
  lappend groups sram[regsub {.*gen_sram\\?\[(\d+)\\?\].*} [[$pin getInst] getName] {\1}]
}
if { [catch { clock_offsets $::env(TOP_CLOCK_OFFSETS) $groups } result] } {
  utl::error FLW 1121 "post-CTS: $result"
}
set ::group_offsets $result
utl::info FLW 1102 "post-CTS: group offsets from $::env(TOP_CLOCK_OFFSETS): $::group_offsets"

proc pin_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Timing pins by database pin. Register, gate and tile clock pins carry escaped brackets in
# their names, so they are found through the timer rather than by name.
set ::timing_pins [dict create]
foreach pin [concat [all_registers -clock_pins] [get_pins -hierarchical gen_tile*/clk] \
  [get_pins -hierarchical *u_icg/CLK]] {
  dict set ::timing_pins [sta::sta_to_db_pin $pin] $pin
}
proc arrival { iterm } {
  if { [dict exists $::timing_pins $iterm] } {
    set pin [dict get $::timing_pins $iterm]
  } else {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  return [get_property $pin arrival_max_rise]
}

# Register clock pins below a clock net, through the buffers and inverters of its tree
proc tree_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] ne "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match BUF* $master] || [string match INV* $master] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          set sinks [concat $sinks [tree_sinks [$output getNet]]]
        }
      }
    } elseif { ![string match ICG* $master] && ![[$inst getMaster] isBlock] } {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc clock_network { net } {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] ne "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match BUF* $master] || [string match INV* $master] || [string match ICG* $master] } {
      foreach output [$inst getITerms] {
        if { [$output getIoType] eq "OUTPUT" && [$output getNet] != "NULL" } {
          set nets [concat $nets [clock_network [$output getNet]]]
        }
      }
    }
  }
  return $nets
}
proc mean_arrival { iterms } {
  set total 0.0
  foreach iterm $iterms {
    set total [expr { $total + [arrival $iterm] }]
  }
  return [expr { $total / [llength $iterms] }]
}

# Leaf nets of a region's tree, by the nets that drive registers
proc leaf_drivers { region } {
  set drivers {}
  foreach net [clock_network [[ord::get_db_block] findNet core_clk_$region]] {
    if { [$net getFirstOutput] == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm getIoType] eq "INPUT" && ![$master isBlock]
           && ![regexp {^(BUF|INV|ICG)} [$master getName]] } {
        dict set drivers [$net getName] [$net getFirstOutput]
        break
      }
    }
  }
  return $drivers
}

# LEAF TRIM
# The tree builder leaves some leaves of a region up to 70 ps after the region's mean, mostly
# where a branch ends far from its sinks. A leaf more than 15 ps late tries a larger driver and
# then a driver that skips its parent, and keeps whichever change lands nearest the mean. A
# leaf more than 20 ps early gets a BUFx2 stage in front of its driver.
proc leaf_mean { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm getIoType] eq "INPUT" && ![$master isBlock] && ![regexp {^(BUF|INV|ICG)} [$master getName]] } {
      lappend sinks $iterm
    }
  }
  return [mean_arrival $sinks]
}

# A pad stage in front of a leaf's driver: the driver's input moves to a new buffer of the given
# master, placed on the driver, inside the core and clear of the macros, and legalized by the
# next detailed placement. Like every buffer that the stage adds (add_buffer below), it is kept
# from later repair. unpad_leaf takes it out again.
proc pad_leaf { leaf master name } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set input [$leaf findITerm A]
  lassign [$leaf getLocation] x y
  set net [add_buffer $name $master [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] [$input getNet]]
  $input disconnect
  $input connect $net
  return [[ord::get_db_block] findInst $name]
}
proc unpad_leaf { leaf stage } {
  set input [$leaf findITerm A]
  set stage_net [$input getNet]
  set source [[$stage findITerm A] getNet]
  $input disconnect
  [$stage findITerm A] disconnect
  $input connect $source
  set ::trunk_buffers [lsearch -all -inline -not -exact $::trunk_buffers $stage]
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $stage_net
}

proc trim_region { region } {
  set block [ord::get_db_block]
  set aim [mean_arrival [tree_sinks [$block findNet core_clk_$region]]]
  set large [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set pad [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set changed 0
  dict for {name driver} [leaf_drivers $region] {
    set net [$block findNet $name]
    set late [expr { [leaf_mean $net] - $aim }]
    set leaf [$driver getInst]
    if { $late > 15 && [string match BUF* [[$leaf getMaster] getName]] } {
      set best [list none $late]
      set old_master [$leaf getMaster]
      if { $old_master != $large } {
        $leaf swapMaster $large
        estimate_parasitics -placement
        set miss [expr { [leaf_mean $net] - $aim }]
        if { abs($miss) < abs([lindex $best 1]) } {
          set best [list size $miss]
        }
        $leaf swapMaster $old_master
      }
      set input [$leaf findITerm A]
      set parent_net [$input getNet]
      set parent [$parent_net getFirstOutput]
      if { $parent != "NULL" && [string match BUF* [[[$parent getInst] getMaster] getName]] } {
        set grand_net [[[$parent getInst] findITerm A] getNet]
        $input disconnect
        $input connect $grand_net
        estimate_parasitics -placement
        set miss [expr { [leaf_mean $net] - $aim }]
        if { abs($miss) < abs([lindex $best 1]) } {
          set best [list skip $miss]
        }
        $input disconnect
        $input connect $parent_net
      }
      switch [lindex $best 0] {
        size { $leaf swapMaster $large }
        skip {
          $input disconnect
          $input connect $grand_net
        }
      }
      if { [lindex $best 0] ne "none" } {
        incr changed
      }
    } elseif { $late < -20 } {
      if { [$leaf findITerm A] == "NULL" } {
        continue
      }
      pad_leaf $leaf $pad ${name}_trim
      incr changed
    }
  }
  estimate_parasitics -placement
  set means {}
  dict for {name driver} [leaf_drivers $region] {
    lappend means [leaf_mean [$block findNet $name]]
  }
  utl::info FLW 936 [format "post-CTS: %s tree, %d leaves trimmed, leaf means %.1f to %.1f ps around %.1f ps" \
    $region $changed [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $aim]
}

# TRUNKS
# The clock pin drives one root buffer at the pin. It feeds the nine root gates and the head
# of the register trunks, which feeds the four region roots and the feeder gate. Every trunk
# is a chain of buffers along a fixed path: the south band, the side strips, the channel
# between the tile rows and the north strip take buffers, and the vertical channels, which
# have no rows, are crossed by one wire each. A tile's trunk ends in a buffer at its clock pin.
set ::trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set ::pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set ::trunk_spacing 80.0

set ::keep_out {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::keep_out [list [expr { [$box xMin] / double($dbu) - 5.9 }] [expr { [$box yMin] / double($dbu) - 1.1 }] \
      [expr { [$box xMax] / double($dbu) + 5.9 }] [expr { [$box yMax] / double($dbu) + 1.1 }]]
  }
}
proc legal { x y } {
  foreach box $::keep_out {
    lassign $box x0 y0 x1 y1
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      return 0
    }
  }
  return 1
}

# Buffer points along a path of corners in um: at most trunk_spacing apart, a buffer at the last
# legal point ahead of a stretch without rows when the stretch would make the span too long,
# and the last buffer at the path's end.
proc chain_points { corners } {
  set samples {}
  for { set index 0 } { $index < [llength $corners] - 1 } { incr index } {
    lassign [lindex $corners $index] x0 y0
    lassign [lindex $corners [expr { $index + 1 }]] x1 y1
    set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    for { set step 1 } { $step <= int($length) } { incr step } {
      set x [expr { $x0 + ($x1 - $x0) * $step / $length }]
      set y [expr { $y0 + ($y1 - $y0) * $step / $length }]
      lappend samples [list $x $y [legal $x $y]]
    }
  }
  set points {}
  set since 0
  set count [llength $samples]
  for { set index 0 } { $index < $count } { incr index } {
    incr since
    lassign [lindex $samples $index] x y ok
    if { !$ok } {
      continue
    }
    set run 0
    while { $index + $run + 1 < $count && ![lindex $samples [expr { $index + $run + 1 }] 2] } {
      incr run
    }
    if { $since >= $::trunk_spacing || ($run > 0 && $since + $run > $::trunk_spacing) } {
      lappend points [list $x $y]
      set since 0
    }
  }
  set end [lrange [lindex $samples end] 0 1]
  if { [llength $points] > 0 && $since < 10 } {
    set points [lreplace $points end end $end]
  } elseif { [lindex $points end] ne $end } {
    lappend points $end
  }
  return $points
}

proc add_buffer { name master x y input_net } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr { int($x * $dbu) }] [expr { int($y * $dbu) }]
  $buffer setPlacementStatus PLACED
  lappend ::trunk_buffers $buffer
  dict set ::placed_at $name [list [expr { int($x * $dbu) }] [expr { int($y * $dbu) }]]
  return $output
}

# A chain from a net to a list of pins, one buffer at each point
proc build_chain { prefix input_net points loads } {
  set net $input_net
  set index 0
  foreach point $points {
    lassign $point x y
    set net [add_buffer ${prefix}_$index $::trunk_master $x $y $net]
    incr index
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

# Pad stages go in ahead of a branch's first cell: its input moves from its net to the end of
# a chain of BUFx2 stages placed beside it, so that the wire before it keeps its driver.
proc add_pads { prefix loads count } {
  set input_net [[lindex $loads 0] getNet]
  lassign [pin_center [lindex $loads 0]] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set net $input_net
  set start [llength [dict get $::pads $prefix]]
  for { set index 0 } { $index < $count } { incr index } {
    set name ${prefix}_pad_[expr { $start + $index }]
    set net [add_buffer $name $::pad_master [expr { $x / double($dbu) + 1.0 * ($start + $index + 1) }] \
      [expr { $y / double($dbu) + 0.5 }] $net]
    dict lappend ::pads $prefix $name
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

proc remove_pad { prefix } {
  set block [ord::get_db_block]
  set name [lindex [dict get $::pads $prefix] end]
  set pad [$block findInst $name]
  set input_net [[$pad findITerm A] getNet]
  set output_net [[$pad findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if { [$iterm getInst] != $pad } {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  set ::trunk_buffers [lsearch -all -inline -not -exact $::trunk_buffers $pad]
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output_net
  dict set ::pads $prefix [lrange [dict get $::pads $prefix] 0 end-1]
}

set ::trunk_buffers {}
set ::placed_at [dict create]
set clock_port [$block findBTerm core_clk]
set root_net [$clock_port getNet]
lassign [pin_center $clock_port] root_x root_y
set root_x [expr { $root_x / double($dbu) }]
set root_y [expr { $root_y / double($dbu) + 1.0 }]
set core [$block getCoreArea]
set band_y [expr { ([lindex $::array_box 1] / double($dbu) + [$core yMin] / double($dbu)) / 2 }]
set north_y [expr { ([lindex $::array_box 3] / double($dbu) + [$core yMax] / double($dbu)) / 2 }]

# Channel centres between the tile columns, and between the tile rows
set tile_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "dpd_tile" } {
    set box [$inst getBBox]
    lappend tile_boxes [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
      [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
  }
}
set column_edges [lsort -unique -real [lmap box $tile_boxes { lindex $box 0 }]]
set column_ends [lsort -unique -real [lmap box $tile_boxes { lindex $box 2 }]]
set channels_x {}
for { set index 0 } { $index < [llength $column_edges] - 1 } { incr index } {
  lappend channels_x [expr { ([lindex $column_ends $index] + [lindex $column_edges [expr { $index + 1 }]]) / 2 }]
}
set row_starts [lsort -unique -real [lmap box $tile_boxes { lindex $box 1 }]]
set row_ends [lsort -unique -real [lmap box $tile_boxes { lindex $box 3 }]]
set channel_y [expr { ([lindex $row_ends 0] + [lindex $row_starts 1]) / 2 }]

# Root buffer and register trunk head, both at the pin
set root_clk [add_buffer clk_root $::trunk_master $root_x $root_y $root_net]
foreach iterm [$root_net getITerms] {
  if { [[$iterm getInst] getName] ne "clk_root" } {
    $iterm disconnect
    $iterm connect $root_clk
  }
}
set regs_clk [add_buffer clk_regs $::trunk_master [expr { $root_x + 2.0 }] $root_y $root_clk]
set feeder_gate [$block findInst u_clock_ctrl.u_feeder_gate.u_icg]
[$feeder_gate findITerm CLK] disconnect
[$feeder_gate findITerm CLK] connect $regs_clk

set ::pads [dict create regs {} feeder {}]
set branches [dict create]
foreach region $::clock_regions {
  set root_buffer [$block findInst clkroot_$region]
  lassign [$root_buffer getLocation] x y
  set x [expr { $x / double($dbu) }]
  set y [expr { $y / double($dbu) }]
  switch $region {
    south { set corners [list [list $root_x $root_y] [list $root_x $y] [list $x $y]] }
    north {
      set channel [lindex [lsort -real -index 1 [lmap cx $channels_x { list $cx [expr { abs($cx - $root_x) }] }]] 0 0]
      set corners [list [list $root_x $root_y] [list $root_x $band_y] [list $channel $band_y] \
        [list $channel $north_y] [list $x $north_y] [list $x $y]]
    }
    channel {
      set channel [lindex [lsort -real -index 1 [lmap cx $channels_x { list $cx [expr { abs($cx - $root_x) + abs($cx - $x) }] }]] 0 0]
      set corners [list [list $root_x $root_y] [list $root_x $band_y] [list $channel $band_y] \
        [list $channel $y] [list $x $y]]
    }
    default { set corners [list [list $root_x $root_y] [list $root_x $band_y] [list $x $band_y] [list $x $y]] }
  }
  set points [lrange [chain_points $corners] 0 end-1]
  build_chain trunk_$region $regs_clk $points [list [$root_buffer findITerm A]]
  dict set ::pads $region {}
  dict set branches $region [list [$root_buffer findITerm A] [tree_sinks [$block findNet core_clk_$region]]]
  utl::info FLW 932 [format "post-CTS: %s trunk of %d buffers" $region [llength $points]]
}
dict set branches feeder [list [$feeder_gate findITerm CLK] [tree_sinks [$block findNet feeder_clk]]]

# Tile trunks
set tiles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "dpd_tile" } {
    continue
  }
  set lane [regsub {.*gen_tile\\?\[(\d+)\\?\].*} [$inst getName] {\1}]
  set pin [$inst findITerm clk]
  set gate [[$pin getNet] getFirstOutput]
  lassign [pin_center $pin] pin_x pin_y
  set pin_x [expr { $pin_x / double($dbu) }]
  set pin_y [expr { $pin_y / double($dbu) }]
  lassign [pin_center $gate] gate_x gate_y
  set gate_x [expr { $gate_x / double($dbu) }]
  set gate_y [expr { $gate_y / double($dbu) }]
  set end_y [expr { [[$inst getBBox] yMin] / double($dbu) - 1.8 }]
  if { $pin_y < $channel_y } {
    set corners [list [list $gate_x $gate_y] [list $gate_x $band_y] [list $pin_x $band_y] [list $pin_x $end_y]]
  } else {
    set channel [lindex [lsort -real -index 1 [lmap cx $channels_x {
      list $cx [expr { abs($cx - $gate_x) + abs($cx - $pin_x) }]
    }]] 0 0]
    set corners [list [list $gate_x $gate_y] [list $gate_x $band_y] [list $channel $band_y] \
      [list $channel $channel_y] [list $pin_x $channel_y] [list $pin_x $end_y]]
  }
  set points [concat [list [list [expr { $gate_x + 1.5 }] $gate_y]] [chain_points $corners]]
  build_chain tile${lane}_trunk [$gate getNet] $points [list $pin]
  dict set ::pads tile$lane {}
  lappend tiles [list $lane $pin]
  utl::info FLW 933 [format "post-CTS: tile %s trunk of %d buffers" $lane [llength $points]]
}

# SRAM trunks
# Each SRAM clock pin has a trunk of its own from the register trunk head, ending in a BUFx8
# beside the pin, and is balanced with the register groups. The tree builder would give the
# SRAMs a macro tree far ahead of the registers, and on a leaf of a region's tree the SRAMs at
# the ends of the side columns hung 40 to 60 ps late behind 90 to 130 um of wire.
set sram_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
foreach pin [get_pins -hierarchical *u_ram/clk] {
  dict set ::timing_pins [sta::sta_to_db_pin $pin] $pin
}
set srams {}
foreach pin $::sram_clock_pins {
  set lane [regsub {.*gen_sram\\?\[(\d+)\\?\].*} [[$pin getInst] getName] {\1}]
  lassign [pin_center $pin] pin_x pin_y
  set pin_x [expr { $pin_x / double($dbu) }]
  set pin_y [expr { $pin_y / double($dbu) }]
  set side [expr { $pin_x < ([$core xMin] + [$core xMax]) / 2.0 / $dbu ? 7.0 : -7.0 }]
  set x [expr { $pin_x + $side }]
  set corners [list [list $root_x $root_y] [list $root_x $band_y] [list $x $band_y] [list $x $pin_y]]
  set points [chain_points $corners]
  set net [build_chain sram${lane}_trunk $regs_clk [lrange $points 0 end-1] {}]
  lassign [lindex $points end] end_x end_y
  set last [add_buffer sram${lane}_clk $sram_master $end_x $end_y $net]
  $pin connect $last
  dict set ::pads sram$lane {}
  lappend srams [list $lane $pin]
  utl::info FLW 937 [format "post-CTS: SRAM %s trunk of %d buffers" $lane [llength $points]]
}
detailed_placement
estimate_parasitics -placement

# Leaves are trimmed once the trunks drive the region roots, since a root driven without
# them sees a slew that moves every delay below it.
foreach region $::clock_regions {
  trim_region $region
}
detailed_placement
estimate_parasitics -placement

# LATE LEAVES AND FAR SINKS
# After the trim, a leaf still more than 10 ps after its region's mean tries each of the five
# nearest nets of its region's tree that drive no register as its input, and keeps the one that
# lands it nearest the mean, so long as no other leaf below the old and the new net ends farther
# from the mean than the farthest of them did before: a new load slows the other leaves of the
# net that takes it. The moved leaf itself is judged only by its own landing. A leaf whose parent
# net feeds nothing else stays, since the move would leave the parent buffer without a load.
# A register more than 15 ps after both its region's mean and its own leaf's mean moves to the
# nearest other leaf of its region when that lands it nearer the mean and leaves neither leaf
# farther from the mean than before, or than the register itself.
proc driver_xy { net } {
  lassign [pin_center [$net getFirstOutput]] x y
  return [list $x $y]
}
proc region_nets { region } {
  set inner {}
  set leaves [leaf_drivers $region]
  foreach net [clock_network [[ord::get_db_block] findNet core_clk_$region]] {
    if { [$net getFirstOutput] == "NULL" } {
      continue
    }
    if { ![dict exists $leaves [$net getName]] } {
      lappend inner $net
    }
  }
  return [list $inner [dict keys $leaves]]
}
proc below { net other } {
  foreach candidate [clock_network $net] {
    if { $candidate == $other } {
      return 1
    }
  }
  return 0
}
proc input_loads { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "INPUT" } {
      incr count
    }
  }
  return $count
}
# The farthest leaf from the mean among those below the given nets, the only ones that a move
# between them changes, leaving out the leaf named by skip
proc worst_leaf { nets leaf_names aim { skip "" } } {
  set worst 0.0
  foreach net $nets {
    foreach below [clock_network $net] {
      set name [$below getName]
      if { $name ne $skip && [lsearch -exact $leaf_names $name] >= 0 } {
        set worst [expr { max($worst, abs([leaf_mean $below] - $aim)) }]
      }
    }
  }
  return $worst
}
proc relink_region { region } {
  set block [ord::get_db_block]
  set aim [mean_arrival [tree_sinks [$block findNet core_clk_$region]]]
  lassign [region_nets $region] inner leaf_names
  set moved 0
  set kept 0
  foreach name $leaf_names {
    set net [$block findNet $name]
    set late [expr { [leaf_mean $net] - $aim }]
    if { $late <= 10 } {
      continue
    }
    set leaf [[$net getFirstOutput] getInst]
    set input [$leaf findITerm A]
    if { $input == "NULL" } {
      continue
    }
    set parent [$input getNet]
    if { [input_loads $parent] < 2 } {
      incr kept
      utl::info FLW 1109 [format "post-CTS: %s leaf %s, %+.1f ps of the mean, stays on %s, which feeds nothing else" \
        $region $name $late [$parent getName]]
      continue
    }
    lassign [driver_xy $net] x y
    set near {}
    foreach candidate $inner {
      if { $candidate == $parent || [below $net $candidate] } {
        continue
      }
      lassign [driver_xy $candidate] cx cy
      lappend near [list [expr { abs($cx - $x) + abs($cy - $y) }] $candidate]
    }
    set best [list $parent $late {}]
    set candidates [lmap entry [lrange [lsort -integer -index 0 $near] 0 4] { lindex $entry 1 }]
    set before [dict create]
    foreach candidate $candidates {
      dict set before $candidate [worst_leaf [list $parent $candidate] $leaf_names $aim $name]
    }
    foreach candidate $candidates {
      set worst [dict get $before $candidate]
      $input disconnect
      $input connect $candidate
      estimate_parasitics -placement
      set miss [expr { [leaf_mean $net] - $aim }]
      set now [worst_leaf [list $parent $candidate] $leaf_names $aim $name]
      $input disconnect
      $input connect $parent
      if { abs($miss) < abs([lindex $best 1]) - 0.5 && $now <= $worst + 0.5 } {
        set best [list $candidate $miss [list $worst $now]]
      }
    }
    if { [lindex $best 0] != $parent } {
      $input disconnect
      $input connect [lindex $best 0]
      incr moved
      lassign [lindex $best 2] worst now
      utl::info FLW 1104 [format "post-CTS: %s leaf %s from %+.1f to %+.1f ps of the mean, fed from %s; the other leaves of both nets at most %.1f ps from the mean, before %.1f ps" \
        $region $name $late [lindex $best 1] [[lindex $best 0] getName] $now $worst]
    }
    estimate_parasitics -placement
  }
  estimate_parasitics -placement
  # Far sinks
  set sinks_moved 0
  foreach name $leaf_names {
    set net [$block findNet $name]
    set own [leaf_mean $net]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm getIoType] ne "INPUT" || [$master isBlock] || [regexp {^(BUF|INV|ICG)} [$master getName]] } {
        continue
      }
      set arrival [arrival $iterm]
      if { $arrival - $aim <= 15 || $arrival - $own <= 15 } {
        continue
      }
      lassign [pin_center $iterm] x y
      set nearest ""
      foreach other $leaf_names {
        if { $other eq $name } {
          continue
        }
        lassign [driver_xy [$block findNet $other]] cx cy
        set distance [expr { abs($cx - $x) + abs($cy - $y) }]
        if { $nearest eq "" || $distance < [lindex $nearest 0] } {
          set nearest [list $distance $other]
        }
      }
      if { $nearest eq "" } {
        continue
      }
      set target_net [$block findNet [lindex $nearest 1]]
      set worst [worst_leaf [list $target_net $net] $leaf_names $aim]
      $iterm disconnect
      $iterm connect $target_net
      estimate_parasitics -placement
      set after [arrival $iterm]
      set now [worst_leaf [list $target_net $net] $leaf_names $aim]
      if { abs($after - $aim) < abs($arrival - $aim) && $now <= max($worst, abs($after - $aim)) + 0.5 } {
        incr sinks_moved
        utl::info FLW 1105 [format "post-CTS: %s register %s from %+.1f to %+.1f ps of the mean, moved to %s; both leaves at most %.1f ps from the mean, before %.1f ps" \
          $region [[$iterm getInst] getName] [expr { $arrival - $aim }] [expr { $after - $aim }] [lindex $nearest 1] $now $worst]
      } else {
        $iterm disconnect
        $iterm connect $net
        estimate_parasitics -placement
      }
    }
  }
  utl::info FLW 1106 "post-CTS: $region tree, $moved late leaves fed anew, $kept kept on a parent that feeds nothing else, $sinks_moved far registers moved"
}
foreach region $::clock_regions {
  relink_region $region
}
detailed_placement
estimate_parasitics -placement

# GATE ENABLE REGISTERS BESIDE THEIR GATES
# A root gate samples its enable near the root, several hundred ps ahead of the register
# tree, and has an 80 ps setup time at the slow corner. Each enable register moves beside
# its own gate and takes the leaf net of the south tree nearest to it, so that only a short
# wire lies between the register and the gate.
set south_leaves [leaf_drivers south]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^u_clock_ctrl\.root_enable\\?\[(\d+)\\?\]} $name -> lane] } {
    set gate [$block findInst "u_clock_ctrl.gen_tile_gate\\\[$lane\\\].u_gate.u_icg"]
  } elseif { [string match u_clock_ctrl.feeder_enable* $name] } {
    set gate [$block findInst u_clock_ctrl.u_feeder_gate.u_icg]
  } else {
    continue
  }
  if { $gate == "NULL" } {
    utl::error FLW 929 "post-CTS: no root gate for $name"
  }
  lassign [$gate getLocation] gate_x gate_y
  $inst setLocation $gate_x [expr { $gate_y + $row_height }]

  # The cells between the register and the gate, an inverter at least since SDFH has only
  # QN, move with it.
  set net [[$gate findITerm ENA] getNet]
  for { set depth 0 } { $depth < 6 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || [$driver getInst] == $inst } {
      break
    }
    set cell [$driver getInst]
    $cell setLocation $gate_x [expr { $gate_y + 2 * $row_height }]
    set net "NULL"
    foreach pin [$cell getITerms] {
      if { [$pin isInputSignal] && [$pin getNet] != "NULL" } {
        set net [$pin getNet]
      }
    }
    if { $net == "NULL" } {
      break
    }
  }
  set best ""
  dict for {net_name driver} $south_leaves {
    lassign [pin_center $driver] x y
    set distance [expr { abs($x - $gate_x) + abs($y - $gate_y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $net_name
      set best_distance $distance
    }
  }
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [$block findNet $best]
  incr moved
}
if { $moved != 9 } {
  utl::error FLW 928 "post-CTS: expected nine gate enable registers, found $moved"
}
detailed_placement
estimate_parasitics -placement

# EARLY LEAVES
# The late leaves are looked at again, since the gate enable registers above joined south
# leaves. A leaf fed anew can land early (run top 24: two south leaves at 7.7 and 34.6 ps
# before their region's mean), and nothing above lifts an early leaf, so a leaf more than 12 ps
# before its region's mean then gets a pad stage in front of its driver, of the size among
# BUFx2, BUFx3 and BUFx4 that lands it nearest the mean, kept only if that is nearer. The pads
# are judged again after legalization, and a pad that leaves its leaf no nearer the mean than
# without it comes out.
foreach region $::clock_regions {
  relink_region $region
}
detailed_placement
estimate_parasitics -placement

proc region_aim { region } {
  return [mean_arrival [tree_sinks [[ord::get_db_block] findNet core_clk_$region]]]
}
set early_pads {}
foreach region $::clock_regions {
  set aim [region_aim $region]
  set padded 0
  dict for {name driver} [leaf_drivers $region] {
    set net [$block findNet $name]
    set early [expr { [leaf_mean $net] - $aim }]
    set leaf [$driver getInst]
    if { $early >= -12 || [$leaf findITerm A] == "NULL" } {
      continue
    }
    set best [list "" $early]
    foreach size {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L} {
      set stage [pad_leaf $leaf [[ord::get_db] findMaster $size] ${name}_early]
      estimate_parasitics -placement
      set miss [expr { [leaf_mean $net] - $aim }]
      unpad_leaf $leaf $stage
      if { abs($miss) < abs([lindex $best 1]) } {
        set best [list $size $miss]
      }
    }
    if { [lindex $best 0] ne "" } {
      pad_leaf $leaf [[ord::get_db] findMaster [lindex $best 0]] ${name}_early
      lappend early_pads [list $region $name $early]
      incr padded
      utl::info FLW 1107 [format "post-CTS: %s leaf %s from %+.1f to %+.1f ps of the mean behind a %s, before legalization" \
        $region $name $early [lindex $best 1] [lindex $best 0]]
    }
    estimate_parasitics -placement
  }
  utl::info FLW 1108 "post-CTS: $region tree, $padded early leaves padded"
}
detailed_placement
estimate_parasitics -placement
set removed 0
foreach entry $early_pads {
  lassign $entry region name early
  set net [$block findNet $name]
  set landed [expr { [leaf_mean $net] - [region_aim $region] }]
  if { abs($landed) < abs($early) } {
    utl::info FLW 1110 [format "post-CTS: %s leaf %s lands %+.1f ps of the mean after legalization" $region $name $landed]
  } else {
    unpad_leaf [[$net getFirstOutput] getInst] [$block findInst ${name}_early]
    incr removed
    utl::info FLW 1110 [format "post-CTS: %s leaf %s would land %+.1f ps of the mean after legalization, %+.1f ps without its pad: pad taken out" \
      $region $name $landed $early]
  }
}
if { $removed > 0 } {
  detailed_placement
  estimate_parasitics -placement
}

# BALANCE
# Every group aims at the latest group's mean: the five regions and the feeder tree at their
# registers' mean, each tile at its clock pin plus the tile's own insertion delay, and each SRAM
# at its clock pin. Each group's estimate is corrected by its offset, its routed arrival less
# its estimate on an earlier run of the same tree (MEASURED INPUTS above), since routing speeds
# the groups up unequally (run top 21: region trunks by 43 to 77 ps, tile trunks by 18 to 47 ps).
# The delay that all register groups lack goes in once, after the register trunk head, and the
# rest in each branch. A BUFx2 pad stage is worth about 24 ps at the slow corner.
proc group_mean { name } {
  lassign [dict get $::branches_all $name] head sinks
  if { [string match tile* $name] } {
    set mean [expr { [arrival $head] + $::tile_insertion }]
  } elseif { [string match sram* $name] } {
    set mean [arrival $head]
  } else {
    set mean [mean_arrival $sinks]
  }
  return [expr { $mean + [dict get $::group_offsets $name] }]
}
proc group_means {} {
  set means [dict create]
  foreach name [dict keys $::branches_all] {
    dict set means $name [group_mean $name]
  }
  return $means
}
proc report_groups { label } {
  set means [group_means]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set earliest [tcl::mathfunc::min {*}[dict values $means]]
  set text ""
  dict for {name mean} $means {
    append text [format " %s %.1f" $name $mean]
  }
  utl::info FLW 934 [format "post-CTS: %s, group means %.1f to %.1f ps:%s" $label $earliest $latest $text]
  return $means
}
# The pin ahead of which a group's pads go: the region root's or feeder gate's input, or the
# first buffer of a tile's or an SRAM's trunk
proc pad_head { name } {
  lassign [dict get $::branches_all $name] head
  if { [string match tile* $name] || [string match sram* $name] } {
    set first [[ord::get_db_block] findInst ${name}_trunk_0]
    if { $first == "NULL" } {
      set first [[ord::get_db_block] findInst ${name}_clk]
    }
    set head [$first findITerm A]
  }
  return $head
}

# The balance is timed without the OCV derates, since the tile's insertion delay and the
# offsets are figures without them; read_sdc below sets them again for repair.
unset_timing_derate
set ::branches_all $branches
foreach entry $tiles {
  lassign $entry lane pin
  dict set ::branches_all tile$lane [list $pin {}]
}
foreach entry $srams {
  lassign $entry lane pin
  dict set ::branches_all sram$lane [list $pin {}]
}
set means [report_groups "trunks built"]
set target [tcl::mathfunc::max {*}[dict values $means]]
set pad_step 24.0

set register_gap {}
dict for {name mean} $means {
  if { [string match tile* $name] || [string match sram* $name] } {
    continue
  }
  lappend register_gap [expr { $target - $mean }]
}
set common [expr { int([tcl::mathfunc::min {*}$register_gap] / $pad_step) - 1 }]
if { $common > 0 } {
  add_pads regs [list [[$block findInst clk_regs] findITerm A]] $common
}
detailed_placement
estimate_parasitics -placement

# Each round adds the stages that a group still lacks, judged by the last round's step, and
# takes one out where a group has passed the aim by more than half a step.
for { set round 0 } { $round < 8 } { incr round } {
  set means [group_means]
  set changed 0
  dict for {name mean} $means {
    set gap [expr { $target - $mean }]
    if { $gap > $pad_step / 2 } {
      add_pads $name [list [pad_head $name]] [expr { max(1, int($gap / $pad_step)) }]
      incr changed
    } elseif { $gap < -$pad_step / 2 && [llength [dict get $::pads $name]] > 0 } {
      remove_pad $name
      incr changed
    }
  }
  if { $changed == 0 } {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  report_groups "balance round $round"
}
set means [report_groups "balanced at [format %.1f $target] ps"]

# FINE LANDING
# A pad stage moves a group by about 24 ps, so the balance leaves each group up to half a step
# from its aim. A faster size of a group's last pad moves it by less, and so does one more pad
# of such a size, with the one before it resized as well. The shift of each size is measured on
# one group and serves only to rank each group's choices: the three ranked nearest its aim are
# each tried on the group and measured, and the group keeps the one measured nearest, only if
# that is nearer than where it stands. After legalization every changed group is judged again,
# and a change that no longer leaves its group nearer is undone.
proc last_pad { name } {
  return [[ord::get_db_block] findInst [lindex [dict get $::pads $name] end]]
}
proc set_master { inst master } {
  $inst swapMaster [[ord::get_db] findMaster $master]
}
# Applies a choice to a group and returns what undoes it
proc land { name choice } {
  lassign $choice action sizes
  switch $action {
    resize {
      set old [[[last_pad $name] getMaster] getName]
      set_master [last_pad $name] [lindex $sizes 0]
      return [list resize $old]
    }
    add {
      add_pads $name [list [pad_head $name]] 1
      set_master [last_pad $name] [lindex $sizes 0]
      return [list add {}]
    }
    add_resize {
      set old [[[last_pad $name] getMaster] getName]
      set_master [last_pad $name] [lindex $sizes 1]
      add_pads $name [list [pad_head $name]] 1
      set_master [last_pad $name] [lindex $sizes 0]
      return [list add_resize $old]
    }
  }
}
proc unland { name undo } {
  lassign $undo action old
  switch $action {
    resize { set_master [last_pad $name] $old }
    add { remove_pad $name }
    add_resize {
      remove_pad $name
      set_master [last_pad $name] $old
    }
  }
}
set sizes {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set probe ""
dict for {name pads} $::pads {
  if { $name ne "regs" && [llength $pads] > 0 } {
    set probe $name
    break
  }
}
if { $probe ne "" } {
  set base [group_mean $probe]
  set shift [dict create]
  foreach size $sizes {
    set_master [last_pad $probe] $size
    estimate_parasitics -placement
    dict set shift $size [expr { [group_mean $probe] - $base }]
  }
  set_master [last_pad $probe] [$::pad_master getName]
  estimate_parasitics -placement
  utl::info FLW 1103 [format "post-CTS: resizing %s's last pad moves it by %s" $probe \
    [join [lmap {size delta} $shift { format "%s %+.1f ps" $size $delta }] ", "]]
  set landed [dict create]
  foreach name [dict keys $::branches_all] {
    set gap [expr { $target - [group_mean $name] }]
    set has_pad [expr { [llength [dict get $::pads $name]] > 0 }]
    # Each choice with the gap that the measured shifts leave
    set ranked {}
    dict for {size delta} $shift {
      if { $has_pad } {
        lappend ranked [list [expr { abs($gap - $delta) }] [list resize [list $size]]]
      }
      lappend ranked [list [expr { abs($gap - $pad_step - $delta) }] [list add [list $size]]]
      if { $has_pad } {
        dict for {other other_delta} $shift {
          lappend ranked [list [expr { abs($gap - $pad_step - $delta - $other_delta) }] [list add_resize [list $size $other]]]
        }
      }
    }
    set best [list keep $gap {}]
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 2] {
      lassign $entry predicted choice
      if { $predicted >= abs($gap) } {
        continue
      }
      set undo [land $name $choice]
      estimate_parasitics -placement
      set left [expr { $target - [group_mean $name] }]
      unland $name $undo
      if { abs($left) < abs([lindex $best 1]) - 0.2 } {
        set best [list $choice $left]
      }
    }
    estimate_parasitics -placement
    if { [lindex $best 0] ne "keep" } {
      dict set landed $name [list $gap [land $name [lindex $best 0]]]
      estimate_parasitics -placement
      utl::info FLW 1111 [format "post-CTS: %s from %+.1f to %+.1f ps of the aim by %s" $name [expr { -$gap }] \
        [expr { -[lindex $best 1] }] [lindex $best 0]]
    }
  }
  detailed_placement
  estimate_parasitics -placement
  set undone 0
  dict for {name entry} $landed {
    lassign $entry gap undo
    set left [expr { $target - [group_mean $name] }]
    if { abs($left) >= abs($gap) } {
      unland $name $undo
      incr undone
      utl::info FLW 1111 [format "post-CTS: %s lands %+.1f ps of the aim after legalization, %+.1f ps before its change: undone" \
        $name [expr { -$left }] [expr { -$gap }]]
    }
  }
  if { $undone > 0 } {
    detailed_placement
    estimate_parasitics -placement
  }
  set means [report_groups "fine landing, [expr { [dict size $landed] - $undone }] groups changed"]
}

# PAD SITES
# Every pad stage, trim pad and early-leaf pad must stand, after legalization, within 10 um of
# where the stage placed it: on its leaf's driver, or beside the head of its group's branch. A pad
# pushed farther, out of a macro's keep-out or off the core edge, would carry a wire that its
# sizing did not see.
set far_pads {}
set farthest 0.0
dict for {name site} $::placed_at {
  set inst [$block findInst $name]
  if { $inst == "NULL" || ![regexp {_pad_\d+$|_trim$|_early$} $name] } {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr { (abs($x - [lindex $site 0]) + abs($y - [lindex $site 1])) / double($dbu) }]
  set farthest [expr { max($farthest, $distance) }]
  if { $distance > 10.0 } {
    lappend far_pads [format "%s %.1f um" $name $distance]
  }
}
if { [llength $far_pads] > 0 } {
  utl::error FLW 1122 "post-CTS: pads moved more than 10 um by legalization: [join $far_pads {, }]"
}
utl::info FLW 1112 [format "post-CTS: every pad within %.1f um of where it was placed" $farthest]

# SUPPLY PINS
# global_connect skips do-not-touch instances, so every cell is tied to VDD and VSS before the
# clock network is marked below (run top 14 left its 226 trunk and pad buffers on no supply net).
global_connect

# CLOCK NETS KEPT
# Later repair and the ECO rounds leave the clock network alone. The trunk nets get the
# double-spacing rule.
set clock_nets [concat [clock_network [[$block findBTerm core_clk] getNet]] \
  [clock_network [[$block findBTerm mon_clk] getNet]]]
foreach net $clock_nets {
  $net setSigType CLOCK
  $net setDoNotTouch 1
}
set clock_nets [llength $clock_nets]
create_ndr -name CLOCK_TRUNK -spacing {M5 0.048 M6 0.064 M7 0.064}
foreach buffer $::trunk_buffers {
  $buffer setDoNotTouch 1
  assign_ndr -ndr CLOCK_TRUNK -net [[[$buffer findITerm Y] getNet] getName]
}
assign_ndr -ndr CLOCK_TRUNK -net [[[$block findBTerm core_clk] getNet] getName]
utl::info FLW 935 "post-CTS: $clock_nets clock nets and [llength $::trunk_buffers] trunk buffers kept from repair"
global_connect
detailed_placement

# TIMING REPAIR
# Scan shift paths run from flop to flop, and about 1,500 endpoints, most of them scan inputs,
# start below the hold margin with OCV on the clock paths below the region roots. Hold repair
# may use 40% of the instances as buffers, twice the stock allowance, although run top 26b
# inserted the same 4,102 buffers with the stock 20%.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
