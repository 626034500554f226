kind = "block"
kit = "asap7"
cells = 24000                      # twice the specification's 12,000 cells of the top's own

[limits]
ir_drop_pct = 2.5                  # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0      # per record SRAM, for the static drop

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8888                 # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["mon_clk"]
modes = ["func"]
period_ns = 4.0                    # 250 MHz from the monitor ADC
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["fr_*"]                    # framer link in, packet responses out
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["dac*"]                    # DAC lanes
modes = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["obs_*"]                   # observation port
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[goal]]
figure = "bench_lane_samples_per_cycle"
min = 32

[[goal]]
figure = "lane_gsps"
value = "bench_lane_samples_per_cycle / period_core_clk_ns"
min = 36.0

[[goal]]
figure = "bench_latency_cycles"
max = 14

[[goal]]
figure = "die_area_um2"            # 2:1 outline at 52% starting utilization, frozen with the RTL
max = 198230
