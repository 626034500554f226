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
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -setup_margin 5 -hold_margin 10 -max_buffer_percent 30

# LEGALIZATION AND ROUTING
eco_legalize $block $before {}
eco_route $block [eco_touched $block $before {} {}] $::env(REPORTS_DIR)/8_eco_setup_drc.rpt

# RESULTS
eco_write 8_eco_setup
