# Second repair round on the routed top, on the extraction of the first (7_eco), where every
# net that the first round made has its wires. The first round judges its new nets by
# wire-load models, which missed by 50 to 80 ps in run top 13. Slew and setup are repaired
# first, then hold, and the touched nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_route.tcl]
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
set before [eco_snapshot $block]

# REPAIR
# The margins cover the difference between these parasitics and the ones that the
# ECO's own extraction gives after the new wires.
source $::env(PLATFORM_DIR)/fastroute.tcl
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -setup_margin 5 -hold_margin 10

# LEGALIZATION AND ROUTING
eco_legalize $block $before {}
eco_route $block [eco_touched $block $before {} {}] $::env(REPORTS_DIR)/8_eco_setup_drc.rpt

# RESULTS
eco_write 8_eco_setup
