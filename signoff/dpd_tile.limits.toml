kind = "block"
kit = "asap7"
cells = 50000                      # twice the specification's 25,000 cells per tile

[limits]
ir_drop_pct = 0.5                  # the tile's share of the 3% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8888                 # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "die_area_um2"            # square outline at 58% starting utilization, frozen with the RTL
max = 11590
