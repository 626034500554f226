# Clock balance on the routed top, ahead of the repair ECO (flow/dpd_top/eco.tcl).
#
# Run top 11 showed three clock faults that only the routed parasitics reveal:
# - The registers at the framer and DAC ports arrive up to 166 ps from the mean arrival of the
#   core_clk registers at the slow corner, against 44.4 ps allowed: the framer response and
#   configuration registers early, the record index registers late (one leaf of the north strip
#   runs 140 ps behind the rest).
# - The tiles' clock pins spread over 83 ps, while the tree had put them within 18 ps: the
#   repair before global routing buffered the long trunks from the tile gates once more
#   (wire* buffers), after the trunks were balanced.
# - One register hangs on an upper net of the tree, with 176 ps of clock slew.
#
# Each arrival here is the slow corner's late arrival from the routed SPEF. An edit is judged by
# the change that the placement estimate gives for it, added to that arrival, because the
# estimate alone misses the routed trunks by tens of ps. The script writes 6_2_eco_clock.odb
# and, in 6_2_eco_clock.tcl, the nets whose wires the repair ECO must route again and the new
# buffers that its legalization must place.
# Shared with the procedures below, also where the script is sourced inside a procedure.
global block buffer_master real estimate_before reroute new_insts buffer_count mean aim

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set derate_late 1.05
# A port register further than 22 ps from the mean (in the late measure at the slow corner) is
# moved, and aimed within 11 ps of the mean, so that the edits leave room for the routes that
# they change. The window is chosen for the fast corner: in run top 12 the framer link registers
# behind the feeder gate sat 30 ps early at SS, inside a 33 ps window, and 45 ps early at FF,
# over the specification's 44.4 ps. With that ratio of 1.5, 22 ps at SS is 33 ps at FF.
set window 22.0
set aim 11.0

proc late { pin } {
  return [get_property $pin arrival_max_rise]
}

proc sta_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc pin_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc is_macro { pin } {
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

# REAL ARRIVALS
set mean_total 0.0
set mean_count 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  if { [is_macro $pin] } {
    continue
  }
  set mean_total [expr { $mean_total + [late $pin] }]
  incr mean_count
}
set mean [expr { $mean_total / $mean_count }]
utl::info FLW 960 [format "ECO clock: %d core_clk register clock pins at %.1f ps mean (slow, late)" $mean_count $mean]

# Port registers: those that capture from the framer inputs and those that launch to the framer
# and DAC outputs, as the port budgets count them.
set port_registers {}
set framer_inputs [get_ports {fr_valid fr_data[*] fr_cfg_valid fr_cfg_data[*]}]
foreach pin [get_fanout -from $framer_inputs -endpoints_only -flat] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set clock [$inst findITerm CLK]
  if { $clock != "NULL" } {
    dict set port_registers [$inst getName] $clock
  }
}
foreach pin [get_fanin -to [get_ports {fr_rsp_valid fr_rsp_data[*] fr_ready dac*}] -startpoints_only -flat] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set clock [$inst findITerm CLK]
  if { $clock != "NULL" } {
    dict set port_registers [$inst getName] $clock
  }
}
if { [dict size $port_registers] < 500 } {
  utl::error FLW 961 "ECO clock: only [dict size $port_registers] port registers found"
}

set real [dict create]
set real_all [dict create]
foreach pin [all_registers -clock core_clk -clock_pins] {
  dict set real_all [get_full_name $pin] [late $pin]
}
dict for {name clock} $port_registers {
  dict set real $name [late [sta_pin $clock]]
}
set tile_pins [get_pins -hierarchical gen_tile*/clk]
foreach pin $tile_pins {
  dict set real [get_full_name $pin] [late $pin]
}

# Estimated arrivals before any edit, the base of every predicted change.
estimate_parasitics -placement
set estimate_before [dict create]
dict for {name clock} $port_registers {
  dict set estimate_before $name [late [sta_pin $clock]]
}
foreach pin $tile_pins {
  dict set estimate_before [get_full_name $pin] [late $pin]
}

proc predicted { name pin } {
  return [expr { [dict get $::real $name] + [late $pin] - [dict get $::estimate_before $name] }]
}

set reroute {}
set new_insts {}
proc touch { net } {
  if { $net != "NULL" } {
    dict set ::reroute [$net getName] 1
  }
}

# A new buffer at (x, y), driven by net from, driving the given clock pins.
set buffer_count 0
proc new_buffer { from iterms x y } {
  set name "eco_clk_buf_$::buffer_count"
  incr ::buffer_count
  set buffer [odb::dbInst_create $::block $::buffer_master $name]
  set net [odb::dbNet_create $::block "${name}_clk"]
  $net setSigType CLOCK
  foreach iterm $iterms {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  touch $from
  touch $net
  lappend ::new_insts $name
  return $buffer
}

proc abs_ok { deviation } {
  return [expr { abs($deviation) <= $::aim }]
}

proc group_prediction { names iterms } {
  set total 0.0
  foreach name $names iterm $iterms {
    set total [expr { $total + [predicted $name [sta_pin $iterm]] }]
  }
  return [expr { $total / [llength $names] - $::mean }]
}

proc driver_input { net } {
  # The input net of the buffer that drives net, or NULL where the driver is not a plain
  # buffer (a clock gate or an inverter is never climbed over).
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return NULL
  }
  set master [[$driver getInst] getMaster]
  if { ![string match BUF* [$master getName]] } {
    return NULL
  }
  return [[[$driver getInst] findITerm A] getNet]
}

# A buffer that drives only the given clock pins is taken out again, the pins going back to
# its input net.
proc remove_buffer { buffer } {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] != $buffer } {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  set ::new_insts [lsearch -all -inline -not -exact $::new_insts [$buffer getName]]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  foreach iterm $loads {
    $iterm connect $input
  }
  touch $input
}

# The real arrival of each leaf net of the register trees: the mean over its register clock
# pins, before any edit.
set leaf_real [dict create]
set leaf_count [dict create]
foreach pin [all_registers -clock core_clk -clock_pins] {
  if { [is_macro $pin] } {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if { [string match clknet_leaf_* [$net getName]] } {
    dict incr leaf_count [$net getName]
    if { ![dict exists $leaf_real [$net getName]] } {
      dict set leaf_real [$net getName] 0.0
    }
    dict set leaf_real [$net getName] [expr { [dict get $leaf_real [$net getName]] + [dict get $real_all [get_full_name $pin]] }]
  }
}
dict for {name total} $leaf_real {
  dict set leaf_real $name [expr { $total / [dict get $leaf_count $name] }]
}

# PORT REGISTERS
# Registers off the window are grouped by their clock net. A late group joins the nearest leaf
# of its own tree whose registers arrive near the mean, or else takes a buffer from the net
# higher up its branch of buffers that brings it nearest the mean. An early group gets a chain
# of buffers below its net. A buffer that would move the group further from the mean is
# taken out again.
set groups [dict create]
dict for {name clock} $port_registers {
  set deviation [expr { [dict get $real $name] - $mean }]
  if { abs($deviation) > $window } {
    dict lappend groups [[$clock getNet] getName] $name
  }
}
# Nets that a group has been balanced onto, for a later group to join. Groups nearest the mean
# go first, so that the far outliers can join them.
set balanced [dict create]
set order [lsort -real -index 1 [lmap net_name [dict keys $groups] {
  set names [dict get $groups $net_name]
  list $net_name [expr { abs([tcl::mathop::+ {*}[lmap name $names { dict get $real $name }]] / [llength $names] - $mean) }]
}]]
foreach entry $order {
  set net_name [lindex $entry 0]
  set names [dict get $groups $net_name]
  set net [$block findNet $net_name]
  set iterms [lmap name $names { dict get $port_registers $name }]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [pin_center $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr { $sum_x / [llength $iterms] }]
  set y [expr { $sum_y / [llength $iterms] }]
  set before [expr { [tcl::mathop::+ {*}[lmap name $names { dict get $real $name }]] / [llength $names] - $mean }]
  set source $net
  set stages {}
  set how "stayed on"
  if { $before > 0 && [regexp {^clknet_(?:leaf_)?[0-9_]+_(.*)$} $net_name -> tree] } {
    set best NULL
    set best_distance 0
    set candidates [dict create]
    dict for {leaf_name arrival} $leaf_real {
      if { $leaf_name ne $net_name && [string match "*_$tree" $leaf_name] && abs($arrival - $mean) <= $aim } {
        dict set candidates $leaf_name 1
      }
    }
    dict for {balanced_name tree_name} $balanced {
      if { $tree_name eq $tree } {
        dict set candidates $balanced_name 1
      }
    }
    foreach leaf_name [dict keys $candidates] {
      set leaf [$block findNet $leaf_name]
      lassign [pin_center [$leaf getFirstOutput]] leaf_x leaf_y
      set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
      if { $distance < 60000 && ($best == "NULL" || $distance < $best_distance) } {
        set best $leaf
        set best_distance $distance
      }
    }
    if { $best != "NULL" } {
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $best
      }
      touch $net
      touch $best
      set source $best
      set how "joined"
    } else {
      set best_source NULL
      set best_deviation 0
      set up $net
      for { set level 0 } { $level < 4 } { incr level } {
        set up [driver_input $up]
        if { $up == "NULL" } {
          break
        }
        if { [llength $stages] == 0 } {
          lappend stages [new_buffer $up $iterms $x $y]
        } else {
          set first [lindex $stages 0]
          [$first findITerm A] disconnect
          [$first findITerm A] connect $up
          touch $up
        }
        estimate_parasitics -placement
        set deviation [group_prediction $names $iterms]
        if { $best_source == "NULL" || abs($deviation) < abs($best_deviation) } {
          set best_source $up
          set best_deviation $deviation
        }
        # Early enough: buffers below make up the rest.
        if { $deviation < $aim } {
          set best_source $up
          break
        }
      }
      if { $best_source != "NULL" } {
        set first [lindex $stages 0]
        [$first findITerm A] disconnect
        [$first findITerm A] connect $best_source
        set source $best_source
        set how "buffered from"
      }
    }
  }
  estimate_parasitics -placement
  while { [llength $stages] < 5 && [group_prediction $names $iterms] < -$aim } {
    set deviation [group_prediction $names $iterms]
    if { [llength $stages] == 0 } {
      lappend stages [new_buffer $source $iterms $x $y]
      set how "buffered from"
    } else {
      set last [lindex $stages end]
      lappend stages [new_buffer [[$last findITerm Y] getNet] $iterms $x $y]
    }
    estimate_parasitics -placement
    if { abs([group_prediction $names $iterms]) > abs($deviation) } {
      remove_buffer [lindex $stages end]
      set stages [lrange $stages 0 end-1]
      estimate_parasitics -placement
      break
    }
  }
  if { [abs_ok [group_prediction $names $iterms]] && [regexp {^clknet_(?:leaf_)?[0-9_]+_(.*)$} $net_name -> tree] } {
    set final_net [[lindex $iterms 0] getNet]
    if { [llength $stages] > 0 } {
      dict set balanced [$final_net getName] $tree
    }
  }
  utl::info FLW 962 [format "ECO clock: %d port registers on %s, %+.1f ps from the mean before, %+.1f ps predicted after; %s %s with %d buffers" \
    [llength $names] $net_name $before [group_prediction $names $iterms] $how [$source getName] [llength $stages]]
}

# TILE TRUNKS
# Each tile's clock pin is aimed, as in post_cts.tcl, to lead the mean arrival by the tile's own
# insertion delay, here in the late measure. A trunk loses its last buffers while it is late
# and gains BUFx4 stages beside the pin while it is early; a step that would take it further
# from its aim is undone. One BUFx4 stage on these trunks is worth about 40 ps at the slow
# corner, which bounds how near the aim a trunk comes.
set view [open $::env(TILE_VIEWS)/dpd_tile_slow.lib]
set text [read $view]
close $view
if { ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> tile_min]
     || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> tile_max] } {
  utl::error FLW 963 "ECO clock: the tile's slow view has no clock tree path"
}
set tile_target [expr { $mean - $derate_late * ($tile_min + $tile_max) / 2 }]
foreach pin $tile_pins {
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  set removed 0
  set added 0
  estimate_parasitics -placement
  while { [predicted $name $pin] - $tile_target > $aim } {
    set deviation [expr { [predicted $name $pin] - $tile_target }]
    set inst [[[$iterm getNet] getFirstOutput] getInst]
    if { ![string match tile*_trunk_* [$inst getName]] } {
      break
    }
    lassign [$inst getLocation] old_x old_y
    remove_buffer $inst
    incr removed
    estimate_parasitics -placement
    if { abs([predicted $name $pin] - $tile_target) > abs($deviation) } {
      new_buffer [$iterm getNet] [list $iterm] $old_x $old_y
      incr removed -1
      estimate_parasitics -placement
      break
    }
  }
  while { $added < 4 && [predicted $name $pin] - $tile_target < -$aim } {
    set deviation [expr { [predicted $name $pin] - $tile_target }]
    lassign [pin_center $iterm] x y
    set buffer [new_buffer [$iterm getNet] [list $iterm] $x $y]
    incr added
    estimate_parasitics -placement
    if { abs([predicted $name $pin] - $tile_target) > abs($deviation) } {
      remove_buffer $buffer
      incr added -1
      estimate_parasitics -placement
      break
    }
  }
  utl::info FLW 964 [format "ECO clock: %s %+.1f ps from its aim before, %+.1f ps predicted after %d trunk buffers removed and %d added" \
    $name [expr { [dict get $real $name] - $tile_target }] [expr { [predicted $name $pin] - $tile_target }] $removed $added]
}

# CLOCK SLEW
# A register on an upper net of the tree joins the nearest leaf of its own clock whose pins
# arrive within the window of its own arrival.
set leaves {}
foreach net [$block getNets] {
  if { [regexp {^clknet_leaf_[0-9_]+_(.*)$} [$net getName] -> tree] && [$net getFirstOutput] != "NULL" } {
    dict lappend leaves $tree $net
  }
}
set moved 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  if { [is_macro $pin] } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  # Only a register on an upper net of a tree that the tree builder made, and only leaves of
  # that same tree, so that no register changes its clock gate.
  if { [string match clknet_leaf_* [$net getName]] || ![regexp {^clknet_[0-9_]+_(.*)$} [$net getName] -> tree]
       || ![dict exists $leaves $tree] } {
    continue
  }
  set own [late $pin]
  lassign [pin_center $iterm] x y
  set best NULL
  set best_distance 0
  foreach leaf [dict get $leaves $tree] {
    set driver [$leaf getFirstOutput]
    set leaf_arrival [late [sta_pin $driver]]
    if { abs($leaf_arrival - $own) > $aim } {
      continue
    }
    lassign [pin_center $driver] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    utl::warn FLW 965 "ECO clock: no leaf near [get_full_name $pin] within the window"
    continue
  }
  touch $net
  touch $best
  $iterm disconnect
  $iterm connect $best
  incr moved
  utl::info FLW 966 [format "ECO clock: %s from %s to %s, %.1f um away" [get_full_name $pin] [$net getName] [$best getName] [expr { $best_distance / 1000.0 }]]
}

utl::info FLW 967 "ECO clock: [llength $new_insts] buffers added, [dict size $reroute] nets to route again, $moved registers moved to a leaf"
write_db $::env(RESULTS_DIR)/6_2_eco_clock.odb
set out [open $::env(RESULTS_DIR)/6_2_eco_clock.tcl w]
puts $out "# Written by flow/dpd_top/eco_clock.tcl: what the repair ECO routes again and legalizes."
puts $out [list set ::eco_clock_nets [lmap name [dict keys $reroute] {
  if { [$block findNet $name] == "NULL" } { continue }
  set name
}]]
puts $out [list set ::eco_clock_insts $new_insts]
close $out
