# ==============================================================================
# lamphun_gemm.layout.toml : the top level's sign-off settings that both speed
# grades share
# ==============================================================================
# One layout serves the 1.067 GHz and the 1.2 GHz speed grades (specification,
# section 15). lamphun_gemm.toml and lamphun_gemm_1200.toml each include this
# file beside their grade's limits, and differ only in the limits, the design
# file (core_clk's period) and the grade that their modes give the
# constraints.

patience = 3

[vars]
tile_views = "build/lamphun_tile/views"

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# The stream and register ports' budgets are the specification's. The scan
# enable and test mode take the operand stream's 470 ps in functional mode,
# the scan inputs and outputs, which carry no data in that mode, 100 ps, and
# every port keeps at least the result stream's 420 ps in shift mode, whose
# period is 5 ns. Clocks and resets have a driver and load only.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# ------------------------------------------------------------------------------
# Build outputs
# ------------------------------------------------------------------------------
[files]
synth = "build/lamphun_gemm/synth.v"
def   = "build/lamphun_gemm/results/asap7/lamphun_gemm/base/6_final.def"
gds   = "build/lamphun_gemm/results/asap7/lamphun_gemm/base/6_final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The kit's fakeram views are typical only; the project's models replace
# the kit's simulation views, which OR a write into the old word or are empty.
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["sim/fakeram7_64x21.sv"]

# The tile is hardened on its own and placed eight times. Its macro entry
# stands in each grade's configuration, which names the tile's run of the
# same grade: both runs judge one layout, and the top counts the tile's
# power from the named one.

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties the top's own scan outputs (chains 32 and up) low; the layout flow swaps every top flop for its scan twin and stitches those chains"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset port enters the two-stage reset synchronizer of its own domain; the test bypass is off in functional mode"

# Register port: the request and its acknowledge of the four-phase
# handshake, and the busy and core-ready levels for STATUS, each through a
# two-stage synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.core_request", "u_register_port.acknowledge", "busy", "u_core_reset.second_stage"]
reason = "one-bit levels: the handshake's request and acknowledge, which change only after the other side has answered, and the busy and core-ready status bits"

# The core holds the event bits, the block-done flag and the compute-cycle
# count from the request's rise until the acknowledge returns, and the
# register port captures them on the synchronized request.
[[crossing]]
scheme = "qualified"
from = ["u_register_port.sent_events", "u_register_port.sent_done", "u_register_port.sent_cycles"]
reason = "held in the core domain from the request until its acknowledge, and captured in the cfg domain when the synchronized request rises"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# Each rail's bumps stand on a 50 um pitch and are taken as 16 um pads on the
# M9 straps (integration notes, section 3). The points below come from
# flow/lamphun_gemm/bumps.tcl (make gemm-bumps) on the placed layout of the
# 52.9 x 88.5 um tile (die 575.0 x 153.4 um), and move with the die when the
# tile's outline changes.
[power]
sources.VDD = [
    ["M9", 121.000, 119.000], ["M9", 121.000, 125.000], ["M9", 121.000, 131.000],
    ["M9", 121.000, 19.000], ["M9", 121.000, 25.000], ["M9", 121.000, 31.000],
    ["M9", 121.000, 69.000], ["M9", 121.000, 75.000], ["M9", 121.000, 81.000],
    ["M9", 127.000, 119.000], ["M9", 127.000, 125.000], ["M9", 127.000, 131.000],
    ["M9", 127.000, 19.000], ["M9", 127.000, 25.000], ["M9", 127.000, 31.000],
    ["M9", 127.000, 69.000], ["M9", 127.000, 75.000], ["M9", 127.000, 81.000],
    ["M9", 133.000, 119.000], ["M9", 133.000, 125.000], ["M9", 133.000, 131.000],
    ["M9", 133.000, 19.000], ["M9", 133.000, 25.000], ["M9", 133.000, 31.000],
    ["M9", 133.000, 69.000], ["M9", 133.000, 75.000], ["M9", 133.000, 81.000],
    ["M9", 169.000, 119.000], ["M9", 169.000, 125.000], ["M9", 169.000, 131.000],
    ["M9", 169.000, 19.000], ["M9", 169.000, 25.000], ["M9", 169.000, 31.000],
    ["M9", 169.000, 69.000], ["M9", 169.000, 75.000], ["M9", 169.000, 81.000],
    ["M9", 175.000, 119.000], ["M9", 175.000, 125.000], ["M9", 175.000, 131.000],
    ["M9", 175.000, 19.000], ["M9", 175.000, 25.000], ["M9", 175.000, 31.000],
    ["M9", 175.000, 69.000], ["M9", 175.000, 75.000], ["M9", 175.000, 81.000],
    ["M9", 181.000, 119.000], ["M9", 181.000, 125.000], ["M9", 181.000, 131.000],
    ["M9", 181.000, 19.000], ["M9", 181.000, 25.000], ["M9", 181.000, 31.000],
    ["M9", 181.000, 69.000], ["M9", 181.000, 75.000], ["M9", 181.000, 81.000],
    ["M9", 19.000, 119.000], ["M9", 19.000, 125.000], ["M9", 19.000, 131.000],
    ["M9", 19.000, 19.000], ["M9", 19.000, 25.000], ["M9", 19.000, 31.000],
    ["M9", 19.000, 69.000], ["M9", 19.000, 75.000], ["M9", 19.000, 81.000],
    ["M9", 217.000, 119.000], ["M9", 217.000, 125.000], ["M9", 217.000, 131.000],
    ["M9", 217.000, 19.000], ["M9", 217.000, 25.000], ["M9", 217.000, 31.000],
    ["M9", 217.000, 69.000], ["M9", 217.000, 75.000], ["M9", 217.000, 81.000],
    ["M9", 223.000, 119.000], ["M9", 223.000, 125.000], ["M9", 223.000, 131.000],
    ["M9", 223.000, 19.000], ["M9", 223.000, 25.000], ["M9", 223.000, 31.000],
    ["M9", 223.000, 69.000], ["M9", 223.000, 75.000], ["M9", 223.000, 81.000],
    ["M9", 229.000, 119.000], ["M9", 229.000, 125.000], ["M9", 229.000, 131.000],
    ["M9", 229.000, 19.000], ["M9", 229.000, 25.000], ["M9", 229.000, 31.000],
    ["M9", 229.000, 69.000], ["M9", 229.000, 75.000], ["M9", 229.000, 81.000],
    ["M9", 25.000, 119.000], ["M9", 25.000, 125.000], ["M9", 25.000, 131.000],
    ["M9", 25.000, 19.000], ["M9", 25.000, 25.000], ["M9", 25.000, 31.000],
    ["M9", 25.000, 69.000], ["M9", 25.000, 75.000], ["M9", 25.000, 81.000],
    ["M9", 271.000, 119.000], ["M9", 271.000, 125.000], ["M9", 271.000, 131.000],
    ["M9", 271.000, 19.000], ["M9", 271.000, 25.000], ["M9", 271.000, 31.000],
    ["M9", 271.000, 69.000], ["M9", 271.000, 75.000], ["M9", 271.000, 81.000],
    ["M9", 277.000, 119.000], ["M9", 277.000, 125.000], ["M9", 277.000, 131.000],
    ["M9", 277.000, 19.000], ["M9", 277.000, 25.000], ["M9", 277.000, 31.000],
    ["M9", 277.000, 69.000], ["M9", 277.000, 75.000], ["M9", 277.000, 81.000],
    ["M9", 283.000, 119.000], ["M9", 283.000, 125.000], ["M9", 283.000, 131.000],
    ["M9", 283.000, 19.000], ["M9", 283.000, 25.000], ["M9", 283.000, 31.000],
    ["M9", 283.000, 69.000], ["M9", 283.000, 75.000], ["M9", 283.000, 81.000],
    ["M9", 31.000, 119.000], ["M9", 31.000, 125.000], ["M9", 31.000, 131.000],
    ["M9", 31.000, 19.000], ["M9", 31.000, 25.000], ["M9", 31.000, 31.000],
    ["M9", 31.000, 69.000], ["M9", 31.000, 75.000], ["M9", 31.000, 81.000],
    ["M9", 319.000, 119.000], ["M9", 319.000, 125.000], ["M9", 319.000, 131.000],
    ["M9", 319.000, 19.000], ["M9", 319.000, 25.000], ["M9", 319.000, 31.000],
    ["M9", 319.000, 69.000], ["M9", 319.000, 75.000], ["M9", 319.000, 81.000],
    ["M9", 325.000, 119.000], ["M9", 325.000, 125.000], ["M9", 325.000, 131.000],
    ["M9", 325.000, 19.000], ["M9", 325.000, 25.000], ["M9", 325.000, 31.000],
    ["M9", 325.000, 69.000], ["M9", 325.000, 75.000], ["M9", 325.000, 81.000],
    ["M9", 331.000, 119.000], ["M9", 331.000, 125.000], ["M9", 331.000, 131.000],
    ["M9", 331.000, 19.000], ["M9", 331.000, 25.000], ["M9", 331.000, 31.000],
    ["M9", 331.000, 69.000], ["M9", 331.000, 75.000], ["M9", 331.000, 81.000],
    ["M9", 367.000, 119.000], ["M9", 367.000, 125.000], ["M9", 367.000, 131.000],
    ["M9", 367.000, 19.000], ["M9", 367.000, 25.000], ["M9", 367.000, 31.000],
    ["M9", 367.000, 69.000], ["M9", 367.000, 75.000], ["M9", 367.000, 81.000],
    ["M9", 373.000, 119.000], ["M9", 373.000, 125.000], ["M9", 373.000, 131.000],
    ["M9", 373.000, 19.000], ["M9", 373.000, 25.000], ["M9", 373.000, 31.000],
    ["M9", 373.000, 69.000], ["M9", 373.000, 75.000], ["M9", 373.000, 81.000],
    ["M9", 379.000, 119.000], ["M9", 379.000, 125.000], ["M9", 379.000, 131.000],
    ["M9", 379.000, 19.000], ["M9", 379.000, 25.000], ["M9", 379.000, 31.000],
    ["M9", 379.000, 69.000], ["M9", 379.000, 75.000], ["M9", 379.000, 81.000],
    ["M9", 421.000, 119.000], ["M9", 421.000, 125.000], ["M9", 421.000, 131.000],
    ["M9", 421.000, 19.000], ["M9", 421.000, 25.000], ["M9", 421.000, 31.000],
    ["M9", 421.000, 69.000], ["M9", 421.000, 75.000], ["M9", 421.000, 81.000],
    ["M9", 427.000, 119.000], ["M9", 427.000, 125.000], ["M9", 427.000, 131.000],
    ["M9", 427.000, 19.000], ["M9", 427.000, 25.000], ["M9", 427.000, 31.000],
    ["M9", 427.000, 69.000], ["M9", 427.000, 75.000], ["M9", 427.000, 81.000],
    ["M9", 433.000, 119.000], ["M9", 433.000, 125.000], ["M9", 433.000, 131.000],
    ["M9", 433.000, 19.000], ["M9", 433.000, 25.000], ["M9", 433.000, 31.000],
    ["M9", 433.000, 69.000], ["M9", 433.000, 75.000], ["M9", 433.000, 81.000],
    ["M9", 469.000, 119.000], ["M9", 469.000, 125.000], ["M9", 469.000, 131.000],
    ["M9", 469.000, 19.000], ["M9", 469.000, 25.000], ["M9", 469.000, 31.000],
    ["M9", 469.000, 69.000], ["M9", 469.000, 75.000], ["M9", 469.000, 81.000],
    ["M9", 475.000, 119.000], ["M9", 475.000, 125.000], ["M9", 475.000, 131.000],
    ["M9", 475.000, 19.000], ["M9", 475.000, 25.000], ["M9", 475.000, 31.000],
    ["M9", 475.000, 69.000], ["M9", 475.000, 75.000], ["M9", 475.000, 81.000],
    ["M9", 481.000, 119.000], ["M9", 481.000, 125.000], ["M9", 481.000, 131.000],
    ["M9", 481.000, 19.000], ["M9", 481.000, 25.000], ["M9", 481.000, 31.000],
    ["M9", 481.000, 69.000], ["M9", 481.000, 75.000], ["M9", 481.000, 81.000],
    ["M9", 517.000, 119.000], ["M9", 517.000, 125.000], ["M9", 517.000, 131.000],
    ["M9", 517.000, 19.000], ["M9", 517.000, 25.000], ["M9", 517.000, 31.000],
    ["M9", 517.000, 69.000], ["M9", 517.000, 75.000], ["M9", 517.000, 81.000],
    ["M9", 523.000, 119.000], ["M9", 523.000, 125.000], ["M9", 523.000, 131.000],
    ["M9", 523.000, 19.000], ["M9", 523.000, 25.000], ["M9", 523.000, 31.000],
    ["M9", 523.000, 69.000], ["M9", 523.000, 75.000], ["M9", 523.000, 81.000],
    ["M9", 529.000, 119.000], ["M9", 529.000, 125.000], ["M9", 529.000, 131.000],
    ["M9", 529.000, 19.000], ["M9", 529.000, 25.000], ["M9", 529.000, 31.000],
    ["M9", 529.000, 69.000], ["M9", 529.000, 75.000], ["M9", 529.000, 81.000],
    ["M9", 67.000, 119.000], ["M9", 67.000, 125.000], ["M9", 67.000, 131.000],
    ["M9", 67.000, 19.000], ["M9", 67.000, 25.000], ["M9", 67.000, 31.000],
    ["M9", 67.000, 69.000], ["M9", 67.000, 75.000], ["M9", 67.000, 81.000],
    ["M9", 73.000, 119.000], ["M9", 73.000, 125.000], ["M9", 73.000, 131.000],
    ["M9", 73.000, 19.000], ["M9", 73.000, 25.000], ["M9", 73.000, 31.000],
    ["M9", 73.000, 69.000], ["M9", 73.000, 75.000], ["M9", 73.000, 81.000],
    ["M9", 79.000, 119.000], ["M9", 79.000, 125.000], ["M9", 79.000, 131.000],
    ["M9", 79.000, 19.000], ["M9", 79.000, 25.000], ["M9", 79.000, 31.000],
    ["M9", 79.000, 69.000], ["M9", 79.000, 75.000], ["M9", 79.000, 81.000],
]
sources.VSS = [
    ["M9", 100.000, 100.000], ["M9", 100.000, 106.000], ["M9", 100.000, 144.000],
    ["M9", 100.000, 150.000], ["M9", 100.000, 44.000], ["M9", 100.000, 50.000],
    ["M9", 100.000, 56.000], ["M9", 100.000, 94.000], ["M9", 106.000, 100.000],
    ["M9", 106.000, 106.000], ["M9", 106.000, 144.000], ["M9", 106.000, 150.000],
    ["M9", 106.000, 44.000], ["M9", 106.000, 50.000], ["M9", 106.000, 56.000],
    ["M9", 106.000, 94.000], ["M9", 142.000, 100.000], ["M9", 142.000, 106.000],
    ["M9", 142.000, 144.000], ["M9", 142.000, 150.000], ["M9", 142.000, 44.000],
    ["M9", 142.000, 50.000], ["M9", 142.000, 56.000], ["M9", 142.000, 94.000],
    ["M9", 148.000, 100.000], ["M9", 148.000, 106.000], ["M9", 148.000, 144.000],
    ["M9", 148.000, 150.000], ["M9", 148.000, 44.000], ["M9", 148.000, 50.000],
    ["M9", 148.000, 56.000], ["M9", 148.000, 94.000], ["M9", 154.000, 100.000],
    ["M9", 154.000, 106.000], ["M9", 154.000, 144.000], ["M9", 154.000, 150.000],
    ["M9", 154.000, 44.000], ["M9", 154.000, 50.000], ["M9", 154.000, 56.000],
    ["M9", 154.000, 94.000], ["M9", 196.000, 100.000], ["M9", 196.000, 106.000],
    ["M9", 196.000, 144.000], ["M9", 196.000, 150.000], ["M9", 196.000, 44.000],
    ["M9", 196.000, 50.000], ["M9", 196.000, 56.000], ["M9", 196.000, 94.000],
    ["M9", 202.000, 100.000], ["M9", 202.000, 106.000], ["M9", 202.000, 144.000],
    ["M9", 202.000, 150.000], ["M9", 202.000, 44.000], ["M9", 202.000, 50.000],
    ["M9", 202.000, 56.000], ["M9", 202.000, 94.000], ["M9", 208.000, 100.000],
    ["M9", 208.000, 106.000], ["M9", 208.000, 144.000], ["M9", 208.000, 150.000],
    ["M9", 208.000, 44.000], ["M9", 208.000, 50.000], ["M9", 208.000, 56.000],
    ["M9", 208.000, 94.000], ["M9", 244.000, 100.000], ["M9", 244.000, 106.000],
    ["M9", 244.000, 144.000], ["M9", 244.000, 150.000], ["M9", 244.000, 44.000],
    ["M9", 244.000, 50.000], ["M9", 244.000, 56.000], ["M9", 244.000, 94.000],
    ["M9", 250.000, 100.000], ["M9", 250.000, 106.000], ["M9", 250.000, 144.000],
    ["M9", 250.000, 150.000], ["M9", 250.000, 44.000], ["M9", 250.000, 50.000],
    ["M9", 250.000, 56.000], ["M9", 250.000, 94.000], ["M9", 256.000, 100.000],
    ["M9", 256.000, 106.000], ["M9", 256.000, 144.000], ["M9", 256.000, 150.000],
    ["M9", 256.000, 44.000], ["M9", 256.000, 50.000], ["M9", 256.000, 56.000],
    ["M9", 256.000, 94.000], ["M9", 292.000, 100.000], ["M9", 292.000, 106.000],
    ["M9", 292.000, 144.000], ["M9", 292.000, 150.000], ["M9", 292.000, 44.000],
    ["M9", 292.000, 50.000], ["M9", 292.000, 56.000], ["M9", 292.000, 94.000],
    ["M9", 298.000, 100.000], ["M9", 298.000, 106.000], ["M9", 298.000, 144.000],
    ["M9", 298.000, 150.000], ["M9", 298.000, 44.000], ["M9", 298.000, 50.000],
    ["M9", 298.000, 56.000], ["M9", 298.000, 94.000], ["M9", 304.000, 100.000],
    ["M9", 304.000, 106.000], ["M9", 304.000, 144.000], ["M9", 304.000, 150.000],
    ["M9", 304.000, 44.000], ["M9", 304.000, 50.000], ["M9", 304.000, 56.000],
    ["M9", 304.000, 94.000], ["M9", 346.000, 100.000], ["M9", 346.000, 106.000],
    ["M9", 346.000, 144.000], ["M9", 346.000, 150.000], ["M9", 346.000, 44.000],
    ["M9", 346.000, 50.000], ["M9", 346.000, 56.000], ["M9", 346.000, 94.000],
    ["M9", 352.000, 100.000], ["M9", 352.000, 106.000], ["M9", 352.000, 144.000],
    ["M9", 352.000, 150.000], ["M9", 352.000, 44.000], ["M9", 352.000, 50.000],
    ["M9", 352.000, 56.000], ["M9", 352.000, 94.000], ["M9", 358.000, 100.000],
    ["M9", 358.000, 106.000], ["M9", 358.000, 144.000], ["M9", 358.000, 150.000],
    ["M9", 358.000, 44.000], ["M9", 358.000, 50.000], ["M9", 358.000, 56.000],
    ["M9", 358.000, 94.000], ["M9", 394.000, 100.000], ["M9", 394.000, 106.000],
    ["M9", 394.000, 144.000], ["M9", 394.000, 150.000], ["M9", 394.000, 44.000],
    ["M9", 394.000, 50.000], ["M9", 394.000, 56.000], ["M9", 394.000, 94.000],
    ["M9", 400.000, 100.000], ["M9", 400.000, 106.000], ["M9", 400.000, 144.000],
    ["M9", 400.000, 150.000], ["M9", 400.000, 44.000], ["M9", 400.000, 50.000],
    ["M9", 400.000, 56.000], ["M9", 400.000, 94.000], ["M9", 406.000, 100.000],
    ["M9", 406.000, 106.000], ["M9", 406.000, 144.000], ["M9", 406.000, 150.000],
    ["M9", 406.000, 44.000], ["M9", 406.000, 50.000], ["M9", 406.000, 56.000],
    ["M9", 406.000, 94.000], ["M9", 442.000, 100.000], ["M9", 442.000, 106.000],
    ["M9", 442.000, 144.000], ["M9", 442.000, 150.000], ["M9", 442.000, 44.000],
    ["M9", 442.000, 50.000], ["M9", 442.000, 56.000], ["M9", 442.000, 94.000],
    ["M9", 448.000, 100.000], ["M9", 448.000, 106.000], ["M9", 448.000, 144.000],
    ["M9", 448.000, 150.000], ["M9", 448.000, 44.000], ["M9", 448.000, 50.000],
    ["M9", 448.000, 56.000], ["M9", 448.000, 94.000], ["M9", 454.000, 100.000],
    ["M9", 454.000, 106.000], ["M9", 454.000, 144.000], ["M9", 454.000, 150.000],
    ["M9", 454.000, 44.000], ["M9", 454.000, 50.000], ["M9", 454.000, 56.000],
    ["M9", 454.000, 94.000], ["M9", 46.000, 100.000], ["M9", 46.000, 106.000],
    ["M9", 46.000, 144.000], ["M9", 46.000, 150.000], ["M9", 46.000, 44.000],
    ["M9", 46.000, 50.000], ["M9", 46.000, 56.000], ["M9", 46.000, 94.000],
    ["M9", 496.000, 100.000], ["M9", 496.000, 106.000], ["M9", 496.000, 144.000],
    ["M9", 496.000, 150.000], ["M9", 496.000, 44.000], ["M9", 496.000, 50.000],
    ["M9", 496.000, 56.000], ["M9", 496.000, 94.000], ["M9", 502.000, 100.000],
    ["M9", 502.000, 106.000], ["M9", 502.000, 144.000], ["M9", 502.000, 150.000],
    ["M9", 502.000, 44.000], ["M9", 502.000, 50.000], ["M9", 502.000, 56.000],
    ["M9", 502.000, 94.000], ["M9", 508.000, 100.000], ["M9", 508.000, 106.000],
    ["M9", 508.000, 144.000], ["M9", 508.000, 150.000], ["M9", 508.000, 44.000],
    ["M9", 508.000, 50.000], ["M9", 508.000, 56.000], ["M9", 508.000, 94.000],
    ["M9", 52.000, 100.000], ["M9", 52.000, 106.000], ["M9", 52.000, 144.000],
    ["M9", 52.000, 150.000], ["M9", 52.000, 44.000], ["M9", 52.000, 50.000],
    ["M9", 52.000, 56.000], ["M9", 52.000, 94.000], ["M9", 544.000, 100.000],
    ["M9", 544.000, 106.000], ["M9", 544.000, 144.000], ["M9", 544.000, 150.000],
    ["M9", 544.000, 44.000], ["M9", 544.000, 50.000], ["M9", 544.000, 56.000],
    ["M9", 544.000, 94.000], ["M9", 550.000, 100.000], ["M9", 550.000, 106.000],
    ["M9", 550.000, 144.000], ["M9", 550.000, 150.000], ["M9", 550.000, 44.000],
    ["M9", 550.000, 50.000], ["M9", 550.000, 56.000], ["M9", 550.000, 94.000],
    ["M9", 556.000, 100.000], ["M9", 556.000, 106.000], ["M9", 556.000, 144.000],
    ["M9", 556.000, 150.000], ["M9", 556.000, 44.000], ["M9", 556.000, 50.000],
    ["M9", 556.000, 56.000], ["M9", 556.000, 94.000], ["M9", 58.000, 100.000],
    ["M9", 58.000, 106.000], ["M9", 58.000, 144.000], ["M9", 58.000, 150.000],
    ["M9", 58.000, 44.000], ["M9", 58.000, 50.000], ["M9", 58.000, 56.000],
    ["M9", 58.000, 94.000], ["M9", 94.000, 100.000], ["M9", 94.000, 106.000],
    ["M9", 94.000, 144.000], ["M9", 94.000, 150.000], ["M9", 94.000, 44.000],
    ["M9", 94.000, 50.000], ["M9", 94.000, 56.000], ["M9", 94.000, 94.000],
]

# ------------------------------------------------------------------------------
# Coverage exclusions
# ------------------------------------------------------------------------------
# Both are default arms of a case on a state register that no input reaches
# after reset.
[[coverage.exclude]]
module = "lamphun_loader"
text = ["default: begin"]
reason = "the framing case runs only on a taken beat; beat_ready is 0 in STATE_FINISH, so no beat is taken there, and the state register is reset to STATE_HEADER and assigned named states alone, so codes 6 and 7 never occur"

[[coverage.exclude]]
module = "lamphun_readout"
text = ["default: read_state <= READ_IDLE;"]
reason = "read_state is reset to READ_IDLE and assigned READ_IDLE, READ_ROWS or READ_COLUMNS alone, so the fourth code of its two bits never occurs"
