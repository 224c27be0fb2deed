# lamphun_gemm_1200: the specification's limits for the top level at the 1.2 GHz speed grade
kind = "block"
kit = "asap7"
cells = 32000                      # twice the estimate of 16,000 for the top's own logic

[limits]
ir_drop_pct = 2.25                 # the top's share of the 3% static drop, bumps to tile pins

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.833               # one core_clk period on a crossing or an asynchronous input

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833                  # 1.2 GHz, the LPDDR5X-9600 command clock
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.5                    # 400 MHz, as in the 1.067 GHz grade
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

[power]                                    # the specification's macro figures at 1.067 GHz, scaled by 1200/1067
macro_mw.fakeram7_64x256 = 3.37
macro_mw.fakeram_256x64 = 2.25
macro_mw.fakeram7_64x21 = 0.56
macro_mw.fakeram_256x128 = 4.5

[[goal]]
figure = "bench_compute_cycles"    # FIGURE compute_cycles of the workload run, K = 64
max = 1792

[[goal]]
figure = "die_area_um2"            # the 1.067 GHz grade's outline goal: the grade is a drop-in for the same slot
max = 89500
