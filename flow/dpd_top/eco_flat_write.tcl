# FLAT THRESHOLD-VOLTAGE SWAP: the swaps that flow/dpd_top/eco_flat.tcl chose in flat timing,
# made on the routed top (9_eco_vt) and written as 10_eco_flat.
#
# LVT and SLVT cells share footprint and pins, so no wire moves and the extraction of 9_eco_vt
# holds. The top's own timing with the tile views is read before and after at the slow and fast
# corners; the stage stops if the swaps take its hold slack below the margin and below where it
# stood, as the top's Vt stage judges its own swaps (flow/dpd_top/eco_vt.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
set input 9_eco_vt
load_design $input.odb $input.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$input.spef
}

proc slack_ps { min_max } {
  return [expr { [sta::worst_slack_cmd $min_max] * 1e12 }]
}
set hold_margin 5.0

set swap_file $::env(ECO_FLAT_SWAPS)
if { ![file exists $swap_file] } {
  utl::error FLW 1131 "ECO FLAT: swap list $swap_file missing"
}
set swaps {}
set f [open $swap_file]
foreach line [split [read $f] "\n"] {
  if { $line eq "" || [string match "#*" $line] } {
    continue
  }
  if { [llength $line] != 2 } {
    utl::error FLW 1132 "ECO FLAT: unparsed line in $swap_file: $line"
  }
  lappend swaps $line
}
close $f

set setup_before [slack_ps max]
set hold_before [slack_ps min]
set block [ord::get_db_block]
foreach swap $swaps {
  lassign $swap name faster
  # The database keeps the brackets of an escaped Verilog name with their backslashes.
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if { $inst == "NULL" } {
    utl::error FLW 1133 "ECO FLAT: no instance $name in $input"
  }
  set master [$inst getMaster]
  if { ![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} twin] || $twin ne $faster } {
    utl::error FLW 1134 "ECO FLAT: $name is [$master getName], which has no SLVT twin $faster"
  }
  set faster_master [[ord::get_db] findMaster $faster]
  if { $faster_master == "NULL" } {
    utl::error FLW 1135 "ECO FLAT: no master $faster"
  }
  $inst swapMaster $faster_master
}
set setup_after [slack_ps max]
set hold_after [slack_ps min]
utl::info FLW 1136 [format "ECO FLAT: %d cells to SLVT; top with tile views: setup %.2f -> %.2f ps, hold %.2f -> %.2f ps" \
  [llength $swaps] $setup_before $setup_after $hold_before $hold_after]
if { $hold_after < $hold_margin && $hold_after < $hold_before } {
  utl::error FLW 1137 [format "ECO FLAT: the swaps take the top's hold to %.2f ps, from %.2f ps" $hold_after $hold_before]
}
report_tns
report_check_types -max_slew -max_capacitance -violators -format end

# RESULTS
# No wire changed, so the extraction of the input holds for this database.
write_db $::env(RESULTS_DIR)/10_eco_flat.odb
write_def $::env(RESULTS_DIR)/10_eco_flat.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/10_eco_flat.v
write_sdc -no_timestamp $::env(RESULTS_DIR)/10_eco_flat.sdc
file copy -force $::env(RESULTS_DIR)/$input.spef $::env(RESULTS_DIR)/10_eco_flat.spef
