# Units are ps and fF, as in the ASAP7 Liberty files.

# MODE
# Sign-off reads this file once for each mode. The flow reads it with no mode
# and leaves scan_en free, so that shift paths get hold repair as well.
set mode flow
if { [info exists ::env(SIGNOFF_MODE)] } {
  set mode $::env(SIGNOFF_MODE)
}
set core_period 888.8
set monitor_period 4000.0
if { $mode == "shift" } {
  set core_period 10000.0
  set monitor_period 10000.0
}

# CORE_CLK
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MON_CLK
# Asynchronous to core_clk. Every path between the two is bounded below.
create_clock -name mon_clk -period $monitor_period [get_ports mon_clk]
set_clock_uncertainty -setup 27 [get_clocks mon_clk]
set_clock_uncertainty -hold 8 [get_clocks mon_clk]

if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# SCAN ENABLE
if { $mode == "shift" } {
  # Shift mode holds scan_en high through every scan mux and clock gate test input.
  set_case_analysis 1 [get_ports scan_en]
}
if { $mode == "func" } {
  # Functional mode holds scan_en low, as the chip does outside test.
  set_case_analysis 0 [get_ports scan_en]
}
if { $mode == "flow" } {
  # Both sign-off modes hold scan_en constant, so the flow leaves its paths untimed rather
  # than buffer a 550 um net to meet the functional period. Shift paths through SI stay timed.
  set_false_path -from [get_ports scan_en]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The record SRAM has a typical view only, so it carries 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set monitor_outside [at_mean_arrival mon_clk]

# FRAMER LINK AND PACKET FIELD
set framer_inputs [get_ports {fr_valid fr_data[*] fr_cfg_valid fr_cfg_data[*]}]
set framer_outputs [get_ports {fr_rsp_valid fr_rsp_data[*] fr_ready}]
set_input_delay {*}$core_outside -max 400 $framer_inputs
set_input_delay {*}$core_outside -min 0 $framer_inputs
set_output_delay {*}$core_outside -max 400 $framer_outputs
set_output_delay {*}$core_outside -min 0 $framer_outputs

# DAC LANES AND RECORD INDEX
set dac_outputs [get_ports {dac*}]
set_output_delay {*}$core_outside -max 355 $dac_outputs
set_output_delay {*}$core_outside -min 0 $dac_outputs

# OBSERVATION PORT
set observation_inputs [get_ports {obs_*}]
set_input_delay {*}$monitor_outside -max 2000 $observation_inputs
set_input_delay {*}$monitor_outside -min 0 $observation_inputs

# SCAN PORTS
# Chains 0 to 50 shift on core_clk and chain 51 on mon_clk.
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 51} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set monitor_scan_input [get_ports {scan_in[51]}]
set monitor_scan_output [get_ports {scan_out[51]}]
set_input_delay {*}$core_outside -max 400 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 400 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$monitor_outside -max 400 $monitor_scan_input
set_input_delay {*}$monitor_outside -min 0 $monitor_scan_input
set_output_delay {*}$monitor_outside -max 400 $monitor_scan_output
set_output_delay {*}$monitor_outside -min 0 $monitor_scan_output

# Outside shift, every scan flop takes D, so scan_in is not read and scan_out
# carries the last flop of each chain to nobody. The tiles' chains start and end up
# to 600 um from the east edge, and the tile's timing view has no scan_en condition,
# so their setup is judged in shift mode alone. Hold stays checked in every mode.
if { $mode != "shift" } {
  set_false_path -setup -from [get_ports {scan_in[*]}]
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

# CROSSINGS
# Every path between core_clk and mon_clk ends on the first stage of a two-flop
# synchronizer, or on a register that is read only after a synchronized pointer lets it.
# Each is bounded to one core_clk period without the tree's latency, and its hold check is
# dropped because the far side samples it at an unrelated edge.
set crossing_bound 888.8

# Both resets are asynchronous at the pins and go only to their own synchronizers.
set reset_ports [get_ports {rst_n mon_rst_n}]
set reset_first_stages [get_pins {u_clock_ctrl.u_core_reset_sync.stage1_q*/D u_clock_ctrl.u_mon_reset_sync.stage1_q*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports -to $reset_first_stages
set_false_path -hold -from $reset_ports -to $reset_first_stages

# The write pointer is Gray coded, so at most one bit is moving when core_clk samples it.
set write_pointer [get_pins {u_obs_fifo.write_gray*/CLK}]
set write_pointer_sync [get_pins {u_obs_fifo.u_write_gray_sync.stage1_q*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from $write_pointer -to $write_pointer_sync
set_false_path -hold -from $write_pointer -to $write_pointer_sync

# The read pointer is Gray coded, so at most one bit is moving when mon_clk samples it.
set read_pointer [get_pins {u_obs_fifo.read_gray*/CLK}]
set read_pointer_sync [get_pins {u_obs_fifo.u_read_gray_sync.stage1_q*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from $read_pointer -to $read_pointer_sync
set_false_path -hold -from $read_pointer -to $read_pointer_sync

# A FIFO word is written two core_clk edges or more before the synchronized write pointer
# lets the read side take it, so it is stable when the output registers load it.
set fifo_words [get_pins {u_obs_fifo.storage*/CLK}]
set fifo_outputs [get_pins {u_obs_fifo.out_lane*/D u_obs_fifo.out_index*/D u_obs_fifo.out_sample*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_words -to $fifo_outputs
set_false_path -hold -from $fifo_words -to $fifo_outputs

# The synchronized core reset is carried into mon_clk through a synchronizer of its own.
set core_reset_source [get_pins {u_clock_ctrl.u_core_reset_sync.q*/CLK}]
set core_reset_sync [get_pins {u_obs_fifo.u_core_reset_sync.stage1_q*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from $core_reset_source -to $core_reset_sync
set_false_path -hold -from $core_reset_source -to $core_reset_sync

# The request of the both-held handshake carries the monitor reset into core_clk, and the
# acknowledge returns it. Each is a single level held until the other side answers.
set request_source [get_pins {u_obs_fifo.request*/CLK}]
set request_sync [get_pins {u_obs_fifo.u_request_sync.stage1_q*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from $request_source -to $request_sync
set_false_path -hold -from $request_source -to $request_sync

set ack_source [get_pins {u_obs_fifo.ack*/CLK}]
set ack_sync [get_pins {u_obs_fifo.u_ack_sync.stage1_q*/D}]
# The acknowledge returns the request into mon_clk, held until the request falls.
set_max_delay $crossing_bound -ignore_clock_latency -from $ack_source -to $ack_sync
set_false_path -hold -from $ack_source -to $ack_sync

# A full FIFO's drop crosses as a toggle, one level change per drop.
set drop_source [get_pins {u_obs_fifo.drop_toggle*/CLK}]
set drop_sync [get_pins {u_obs_fifo.u_drop_sync.stage1_q*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from $drop_source -to $drop_sync
set_false_path -hold -from $drop_source -to $drop_sync

# The monitor status is a level that only the STATUS register reads.
set status_source [get_pins {u_obs_fifo.status_open*/CLK}]
set status_sync [get_pins {u_obs_fifo.u_status_sync.stage1_q*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from $status_source -to $status_sync
set_false_path -hold -from $status_source -to $status_sync
