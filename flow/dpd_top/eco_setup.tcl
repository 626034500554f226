# Second repair round on the routed top, after flow/dpd_top/eco.tcl (7_eco).
#
# The first round runs on the routed parasitics of the database before the clock balance, so
# the nets that the balance and its own repair made had no parasitics, and the resizer judged
# them by wire-load models. Its repair_design also drew from the HB delay cells, freed there for
# hold: one long wire on a path from tile 4 into the record got an HB1 driver (425 ps of slew),
# and the hold repair, which saw that net as short, added delay cells in front of it. Four
# endpoints missed setup by up to 176 ps once routed and extracted. This round reads the
# extraction of 7_eco, where every net has its wires, repairs slew and setup with the delay
# cells barred, and then hold with them freed.
#
# The flow's own repair steps apply the platform's dont-use list themselves, and a script run
# on its own must do so too: the first round did not, and its repair_design drew HB1 cells for
# long wires. This round applies the list before any repair.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_eco.odb 7_eco.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# PARASITICS
# ASAP7 has one extraction rule set, so the routed SPEF serves both corners. Read once for
# each corner, because a single read leaves the fast corner's hold a few ps off.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/7_eco.spef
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
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -setup_margin 5 -hold_margin 10 -max_buffer_percent 30

# LEGALIZATION
# Cells that the repair left alone are locked, so only new and resized cells move and few
# routed nets lose their wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name] } {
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
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 951 "ECO: [dict size $touched] nets to route again"
global_route -end_incremental

# ROUTING
detailed_route -output_drc $::env(REPORTS_DIR)/8_eco_setup_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULTS
write_db $::env(RESULTS_DIR)/8_eco_setup.odb
write_def $::env(RESULTS_DIR)/8_eco_setup.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/8_eco_setup.v
write_sdc -no_timestamp $::env(RESULTS_DIR)/8_eco_setup.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/8_eco_setup.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/8_eco_setup.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators -format end
