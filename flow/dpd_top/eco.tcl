# Repair of the routed top: slew and capacitance by repair_design, then the last setup
# and hold misses, with only the touched nets routed again. It starts from the clock balance
# (flow/dpd_top/eco_clock.tcl), whose changed nets keep their old wires until here.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_2_eco_clock.odb 6_final.sdc
source $::env(RESULTS_DIR)/6_2_eco_clock.tcl
set_propagated_clock [all_clocks]

# PARASITICS
# ASAP7 has one extraction rule set, so the routed SPEF serves both corners. Read once for
# each corner, because a single read leaves the fast corner's hold a few ps off. The nets that
# the clock balance changed carry their old parasitics, or none.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators -format end

# SNAPSHOT
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# The margins cover the difference between these parasitics and the ones that the
# ECO's own extraction gives after the new wires.
source $::env(PLATFORM_DIR)/fastroute.tcl
remove_fillers
global_route -start_incremental
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup_margin 5 -hold_margin 12 -repair_tns 100 -max_buffer_percent 30

# LEGALIZATION
# Cells that the repair left alone are locked, so only new and resized cells move and few
# routed nets lose their wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name] || $name in $::eco_clock_insts } {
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

# TOUCHED NETS
# Every net on a new, moved or resized instance loses its wires and is routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if { [dict exists $before $name] && [dict get $before $name] == $now } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $::eco_clock_nets {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 953 "ECO: the clock balance names net $name, which is gone"
  }
  dict set touched $name $net
}
foreach name $::eco_clock_insts {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 951 "ECO: [dict size $touched] nets to route again"
global_route -end_incremental

# ROUTING
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULTS
write_db $::env(RESULTS_DIR)/7_eco.odb
write_def $::env(RESULTS_DIR)/7_eco.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/7_eco.v
write_sdc -no_timestamp $::env(RESULTS_DIR)/7_eco.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/7_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/7_eco.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators -format end
