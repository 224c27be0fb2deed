# ==============================================================================
# lamphun_tile.layout.toml : the tile's sign-off settings that both speed
# grades share
# ==============================================================================
# One layout serves the 1.067 GHz and the 1.2 GHz speed grades (specification,
# section 15). lamphun_tile.toml and lamphun_tile_1200.toml each include this
# file beside their grade's limits, and differ only in the limits, the design
# file (core_clk's period), the grade that their modes give the constraints
# and the functional port budget that follows from the period.

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Shift mode leaves 1 ns outside in both grades.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# ------------------------------------------------------------------------------
# Build outputs
# ------------------------------------------------------------------------------
[files]
synth = "build/lamphun_tile/synth.v"
def   = "build/lamphun_tile/results/asap7/lamphun_tile/base/6_final.def"
gds   = "build/lamphun_tile/results/asap7/lamphun_tile/base/6_final.gds"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL leaves scan_in open and ties scan_out low; the layout flow swaps every flop for its scan twin and stitches four chains"
