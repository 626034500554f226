# Procedures shared by the repair rounds on the routed top (eco.tcl, eco_setup.tcl): snapshot,
# legalization with the unchanged cells locked, and routing of the touched nets alone.
#
# Incremental global routing routes again only the nets whose pins have moved since
# global_route -start_incremental. A net that was made or rewired before it (the clock
# balance's buffers, in their own session) is left without guides where legalization happens
# not to move its cells, and detailed routing then leaves it open: run top 12 had seven such
# nets. eco_mark_before and eco_mark_after move the named cells off by 40 um before the start
# and back after it, so that their nets count as changed. After detailed routing every signal
# net with two or more pins must have wires: eco_route routes the open ones again in one more
# round the same way, and stops the stage with an error if any stays open.

proc eco_snapshot { block } {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $before
}

# Standard cells, not fixed, on the given nets or named: the cells to move off and back.
proc eco_cells_to_mark { block net_names inst_names } {
  set cells {}
  foreach name $inst_names {
    set inst [$block findInst $name]
    if { $inst != "NULL" } {
      dict set cells $name $inst
    }
  }
  foreach name $net_names {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {PLACED LOCKED} } {
        dict set cells [$inst getName] $inst
        break
      }
    }
  }
  return [dict values $cells]
}

# Before global_route -start_incremental: each cell 40 um toward the middle of the die.
proc eco_mark_before { block cells } {
  set die [$block getDieArea]
  set middle [expr { ([$die xMin] + [$die xMax]) / 2 }]
  set offset [expr { 40 * [$block getDbUnitsPerMicron] }]
  set marks {}
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr { $x < $middle ? $x + $offset : $x - $offset }] $y
    lappend marks [list $inst $x $y $status]
  }
  return $marks
}

# After global_route -start_incremental: each cell back where it was.
proc eco_mark_after { marks } {
  foreach mark $marks {
    lassign $mark inst x y status
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
}

# Cells that the repair left alone are locked, so only new, resized and named cells move.
proc eco_legalize { block before free } {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name] || $name in $free } {
      continue
    }
    if { [dict get $before $name] == [list [[$inst getMaster] getName] [$inst getLocation]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  utl::info FLW 952 "ECO: [llength $locked] unchanged cells locked for legalization"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Every net on a new, moved or resized cell, and the named nets and the nets of named cells.
proc eco_touched { block before net_names inst_names } {
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if { [dict exists $before $name] && [dict get $before $name] == $now && $name ni $inst_names } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name $net_names {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      utl::error FLW 953 "ECO: net $name, named for routing, is gone"
    }
    dict set touched $name $net
  }
  return $touched
}

# Signal nets with two or more pins and no wires.
proc eco_open_nets { block } {
  set open {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      continue
    }
    if { [$net getWire] == "NULL" } {
      lappend open $net
    }
  }
  return $open
}

# The touched nets lose their wires and are routed again; global_route -start_incremental must
# have been called before the repair. Open nets after detailed routing get one more round.
proc eco_route { block touched drc_report } {
  dict for {name net} $touched {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 951 "ECO: [dict size $touched] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
  set open [eco_open_nets $block]
  if { [llength $open] == 0 } {
    utl::info FLW 954 "ECO: every signal net has wires"
    return
  }
  utl::warn FLW 955 "ECO: [llength $open] nets without wires after detailed routing, routed again: [lrange [lmap net $open { $net getName }] 0 19]"
  set names [lmap net $open { $net getName }]
  set marks [eco_mark_before $block [eco_cells_to_mark $block $names {}]]
  global_route -start_incremental
  eco_mark_after $marks
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
  set open [eco_open_nets $block]
  if { [llength $open] > 0 } {
    utl::error FLW 956 "ECO: [llength $open] nets still without wires: [lrange [lmap net $open { $net getName }] 0 19]"
  }
  utl::info FLW 954 "ECO: every signal net has wires"
}

# Fillers back, supplies connected, and the stage's database, DEF, netlist, SDC and SPEF.
proc eco_write { stage } {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  write_db $::env(RESULTS_DIR)/$stage.odb
  write_def $::env(RESULTS_DIR)/$stage.def
  write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/$stage.v
  write_sdc -no_timestamp $::env(RESULTS_DIR)/$stage.sdc
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stage.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
  }
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators -format end
}
