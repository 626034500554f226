# Repair of the routed top on its extraction: slew and capacitance by repair_design, then the
# last setup and hold misses, with only the touched nets routed again. The clock network is
# kept from the tree on and is left alone.
#
# The flow's own repair steps apply the platform's dont-use list themselves, and a script run
# on its own must do so too. Run top 12's first round did not, and its repair_design drew HB1
# delay cells as drivers of long wires. Slew, setup and hold are all repaired with the list
# applied, so the delay cells stay barred and hold is repaired with buffers.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_route.tcl]
load_design 6_final.odb 6_final.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# PARASITICS
# ASAP7 has one extraction rule set, so the routed SPEF serves both corners. Read once for
# each corner, because a single read leaves the fast corner's hold a few ps off.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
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
repair_timing -hold -setup_margin 5 -hold_margin 12

# LEGALIZATION AND ROUTING
eco_legalize $block $before {}
eco_route $block [eco_touched $block $before {} {}] $::env(REPORTS_DIR)/7_eco_drc.rpt

# RESULTS
eco_write 7_eco
