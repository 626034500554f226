set block [ord::get_db_block]

# The SDC is read once the clock network is final, because the reference pin of a port delay
# cannot be replaced by reading it again. Until then the clocks are only propagated.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM clock pin joins a leaf net of the register tree. The leaf is the one with the
# earliest estimate of arrival at the SRAM, counting 2 ps for each um of new wire,
# because a late SRAM clock comes straight off the read path.
set leaf_drivers {}
foreach net [$block getNets] {
  if { ![string match clknet_leaf_*_core_clk_regs [$net getName]] } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver != "NULL" } {
    dict set leaf_drivers [$net getName] $driver
  }
}
if { [dict size $leaf_drivers] == 0 } {
  utl::error FLW 923 "post-CTS: the register tree of core_clk has no leaf nets"
}

foreach entry $::sram_clock_pins {
  lassign $entry pin root_name
  lassign [pin_center $pin] pin_x pin_y
  set best ""
  set best_cost 0
  dict for {net_name driver} $leaf_drivers {
    lassign [pin_center $driver] x y
    set distance [expr { (abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0 }]
    set arrival [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
    set cost [expr { $arrival + 2.0 * $distance }]
    if { $best eq "" || $cost < $best_cost } {
      set best $net_name
      set best_cost $cost
      set best_distance $distance
    }
  }
  $pin connect [$block findNet $best]
  utl::info FLW 924 [format "post-CTS: %s/clk on %s, driver %.1f um away, about %.1f ps" \
    [[$pin getInst] getName] $best $best_distance $best_cost]
}
estimate_parasitics -placement

# GATE ENABLE REGISTERS BESIDE THEIR GATES
# A root gate samples its enable near the root, several hundred ps ahead of the register
# tree, and has an 80 ps setup time at the slow corner. Each enable register moves beside
# its own gate and takes the leaf net of the register tree nearest to it, so that only a
# short wire lies between the register and the gate.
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
  dict for {net_name driver} $leaf_drivers {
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

# TILE TRUNKS
# A tile's timing view publishes the insertion delay of its own tree. Buffers go on the
# trunk from the tile's gate until its clock pin leads the mean arrival at the top's
# core_clk registers by that delay, so that the tiles' flops line up with the top's. The
# tree builder skips these nets because each has one sink. Balanced at the slow corner.
set view [open $::env(TILE_VIEWS)/dpd_tile_slow.lib]
set text [read $view]
close $view
if { ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> tile_min]
     || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> tile_max] } {
  utl::error FLW 925 "post-CTS: the tile's slow view has no clock tree path"
}
set tile_insertion [expr { ($tile_min + $tile_max) / 2 }]

set total 0.0
set count 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  if { [string match gen_* [get_full_name $pin]] } {
    continue
  }
  set total [expr { $total + [get_property $pin arrival_max_rise] }]
  incr count
}
set target [expr { $total / $count - $tile_insertion }]
utl::info FLW 926 [format "post-CTS: %d top registers at %.1f ps mean, tile insertion %.1f ps, tile pins aimed at %.1f ps" \
  $count [expr { $total / $count }] $tile_insertion $target]

# The buffers are made in the database directly, because insert_buffer stops with a
# segmentation fault on these nets. One BUFx4 stage adds about 15 ps at the slow corner.
set trunk_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set step 8.0
foreach tile_pin [get_pins -hierarchical gen_tile*/clk] {
  set iterm [sta::sta_to_db_pin $tile_pin]
  set lane [regsub {.*gen_tile\[(\d+)\].*} [get_full_name $tile_pin] {\1}]
  set added 0
  while { $added < 20 && $target - [get_property $tile_pin arrival_max_rise] > $step } {
    set name "tile${lane}_trunk_$added"
    lassign [pin_center $iterm] x y
    set driver [[$iterm getNet] getFirstOutput]
    lassign [pin_center $driver] driver_x driver_y
    set buffer [odb::dbInst_create $block $trunk_buffer $name]
    set net [$iterm getNet]
    set load_net [odb::dbNet_create $block "${name}_clk"]
    $load_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $load_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $load_net
    $buffer setLocation [expr { $x + ($driver_x - $x) / 8 }] [expr { $y + ($driver_y - $y) / 8 }]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    incr added
  }
  utl::info FLW 927 [format "post-CTS: tile %s clock pin at %.1f ps after %d trunk buffers" \
    $lane [get_property $tile_pin arrival_max_rise] $added]
}
global_connect
detailed_placement

# TIMING REPAIR
set ::clock_tree_built 1
# The register tree spreads about 300 ps between the south band and the north strip, which
# the scan chains cross, so hold repair needs more buffers than the stock limit of 20% of
# the instances. The HB delay cells, barred by the platform's dont-use pattern, are freed
# for it, since each stands in for several buffers.
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing_helper -max_buffer_percent 60
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
