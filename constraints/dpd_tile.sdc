# MODE
# Sign-off reads this file once for each mode. The flow reads it with no mode
# and leaves scan_en free, so that shift paths get hold repair as well.
set mode flow
if { [info exists ::env(SIGNOFF_MODE)] } {
  set mode $::env(SIGNOFF_MODE)
}

# CORE_CLK
# Times are in ps and loads in fF, the units of the ASAP7 Liberty files.
set period 888.8
if { $mode == "shift" } {
  set period 10000.0
}
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# SCAN ENABLE
if { $mode == "shift" } {
  # Shift mode holds scan_en high through every SDFH mux and the clock gate's test input.
  set_case_analysis 1 [get_ports scan_en]
}
if { $mode == "func" } {
  # Functional mode holds scan_en low, as the top does outside test.
  set_case_analysis 0 [get_ports scan_en]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# PORT BUDGETS
# Inputs come from the top's feeder and configuration registers, at most about
# 120 um away over the lower tile. Outputs go to the top's north pins (355 ps
# before the edge) or to its registers in the south band. The floorplan notes
# derive both budgets.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set_input_delay {*}$outside -max 400 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 650 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
