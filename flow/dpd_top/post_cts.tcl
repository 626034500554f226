set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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
      set input [$leaf findITerm A]
      if { $input == "NULL" } {
        continue
      }
      lassign [$leaf getLocation] x y
      set stage [odb::dbInst_create $block $pad ${name}_trim]
      set stage_net [odb::dbNet_create $block ${name}_trim_clk]
      $stage_net setSigType CLOCK
      set source [$input getNet]
      $input disconnect
      $input connect $stage_net
      [$stage findITerm A] connect $source
      [$stage findITerm Y] connect $stage_net
      $stage setLocation $x [expr { $y + 270 }]
      $stage setPlacementStatus PLACED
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
set tile_view [open $::env(TILE_VIEWS)/dpd_tile_slow.lib]
set text [read $tile_view]
close $tile_view
if { ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> tile_min]
     || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> tile_max] } {
  utl::error FLW 925 "post-CTS: the tile's slow view has no clock tree path"
}
set ::tile_insertion [expr { ($tile_min + $tile_max) / 2 }]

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

# BALANCE
# Every group aims at the latest group's mean: the five regions and the feeder tree at their
# registers' mean, each tile at its clock pin plus the tile's own insertion delay. The delay
# that all register groups lack goes in once, after the register trunk head, and the rest in
# each branch. A BUFx2 pad stage is worth about 24 ps at the slow corner.
proc group_means {} {
  set means [dict create]
  dict for {name branch} $::branches_all {
    lassign $branch head sinks
    if { [string match tile* $name] } {
      dict set means $name [expr { [arrival $head] + $::tile_insertion }]
    } elseif { [string match sram* $name] } {
      dict set means $name [arrival $head]
    } else {
      dict set means $name [mean_arrival $sinks]
    }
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
      lassign [dict get $::branches_all $name] head
      if { [string match tile* $name] || [string match sram* $name] } {
        set first [$block findInst ${name}_trunk_0]
        if { $first == "NULL" } {
          set first [$block findInst ${name}_clk]
        }
        set head [$first findITerm A]
      }
      add_pads $name [list $head] [expr { max(1, int($gap / $pad_step)) }]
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
set means [report_groups "balanced at $target ps"]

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
# Scan shift paths run from flop to flop, and about 4,400 endpoints, most of them scan inputs,
# start below the hold margin with OCV on the clock paths below the region roots. The stock
# buffer allowance of 20% of the instances does not cover them, so hold repair gets 40%.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
