# Repair of the routed top: slew and capacitance by repair_design, then the last setup
# and hold misses, with only the touched nets routed again. It starts from the clock balance
# (flow/dpd_top/eco_clock.tcl), whose changed nets keep their old wires until here.
#
# The flow's own repair steps apply the platform's dont-use list themselves, and a script run
# on its own must do so too. Run top 12's first round did not, and its repair_design drew HB1
# delay cells as drivers of long wires. Slew and setup are repaired with the delay cells
# barred, and hold after them with the delay cells freed.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_route.tcl]
load_design 6_2_eco_clock.odb 6_final.sdc
set_dont_use $::env(DONT_USE_CELLS)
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
set before [eco_snapshot $block]

# REPAIR
# The margins cover the difference between these parasitics and the ones that the
# ECO's own extraction gives after the new wires. The clock balance's cells are moved off and
# back around the start of incremental routing, so that their nets are routed.
source $::env(PLATFORM_DIR)/fastroute.tcl
remove_fillers
set marks [eco_mark_before $block [eco_cells_to_mark $block $::eco_clock_nets $::eco_clock_insts]]
global_route -start_incremental
eco_mark_after $marks
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -setup_margin 5 -hold_margin 12 -max_buffer_percent 30

# LEGALIZATION AND ROUTING
# The clock balance's buffers are legalized here for the first time.
eco_legalize $block $before $::eco_clock_insts
eco_route $block [eco_touched $block $before $::eco_clock_nets $::eco_clock_insts] $::env(REPORTS_DIR)/7_eco_drc.rpt

# RESULTS
eco_write 7_eco
