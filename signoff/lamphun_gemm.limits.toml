# lamphun_gemm: the specification's limits for the top level
kind = "block"
kit = "asap7"
cells = 32000                      # twice the estimate of 16,000 for the top's own logic

[limits]
ir_drop_pct = 2.25                 # the top's share of the 3% static drop, bumps to tile pins

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.937               # one core_clk period on a crossing or an asynchronous input

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.937                  # 1.067 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.5                    # 400 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0                    # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "s_axis_op_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "m_axis_res_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_64x21 = 0.5
macro_mw.fakeram_256x128 = 4.0           # result memory at five columns: the two 256x64 whose capacity it replaces

[[goal]]
figure = "bench_compute_cycles"    # FIGURE compute_cycles of the workload run, K = 64
max = 1792

[[goal]]
figure = "die_area_um2"            # eight tiles in a row with their channels, memory columns and B band (581.9 x 153.4 um)
max = 89500
