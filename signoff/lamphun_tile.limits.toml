# lamphun_tile: the specification's limits for the hardened tile
kind = "block"
kit = "asap7"
cells = 48000                      # twice the estimate of 24,000

[limits]
ir_drop_pct = 0.75                 # the tile's share of the 3% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.937                  # 1.067 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0                    # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.028]

[[goal]]
figure = "die_area_um2"            # outline at 60% utilization, 1:1.7, frozen with the RTL (53.437 x 89.443 um)
max = 4800
