# lamphun_tile_1200: the specification's limits for the tile at the 1.2 GHz speed grade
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
period_ns = 0.833                  # 1.2 GHz, the LPDDR5X-9600 command clock
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0                    # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.028]

[[goal]]
figure = "die_area_um2"            # the 1.067 GHz grade's outline goal: the grade is a drop-in for the same slot
max = 4800
