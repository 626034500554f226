# FLOW SETTINGS
set flow_config flow/dpd_top/config.mk

# OUTLINE
set aspect 2.0
set utilization 52
set utilization_tolerance 1.0

# LAYERS
set max_routing_layer M7
set supply_layer M9

# PINS
set pin_sides [list \
  north {dac*} \
  south {fr_* core_clk rst_n} \
  west {mon_clk mon_rst_n obs_*} \
  east {scan_*}]
set ordered_pins {fr_data dac0_data dac1_data dac2_data dac3_data dac4_data dac5_data dac6_data dac7_data dac_record_index}
set middle_pins {core_clk rst_n}

# MACROS
set macro_orient {dpd_tile R0 fakeram_256x64 {MY R0}}
set channel_macros dpd_tile
set max_channel 12

# SCAN
# Bits 0 to 47 pass straight to the tiles' own chains.
set scan_chains 4
set scan_bits {48 49 50 51}
set max_chain_length 1500
set unscanned_flops 30
