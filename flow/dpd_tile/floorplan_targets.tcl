# FLOW SETTINGS
set flow_config flow/dpd_tile/config.mk

# OUTLINE
set aspect 1.0
set utilization 58
set utilization_tolerance 1.0

# LAYERS
set max_routing_layer M6
set supply_layer M6

# PINS
set scan_side south
set pin_sides [list \
  north {dac_*} \
  south {sym_* cfg_* rec_* lms_* mute rst_n clk} \
  $scan_side {scan_*}]
set ordered_pins {dac_data sym_data}
set middle_pins {clk}

# SCAN
set scan_chains 6
set max_chain_length 1500
set unscanned_flops 0
