# ==============================================================================
# lamphun_gemm.toml : sign-off configuration of the top level
# ==============================================================================

include = "signoff/lamphun_gemm.limits.toml"
design = "designs/lamphun_gemm.json"
patience = 3

[vars]
tile_views = "build/lamphun_tile/views"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/lamphun_gemm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lamphun_gemm.shift.sdc"]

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
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["sim/fakeram7_64x21.sv"]

# The tile is hardened on its own and placed eight times.
[[macro]]
name = "lamphun_tile"
lef = "$tile_views/lamphun_tile.lef"
gds = "build/lamphun_tile/results/asap7/lamphun_tile/base/6_final.gds"
lib = { slow = "$tile_views/lamphun_tile_slow.lib", typical = "$tile_views/lamphun_tile_typ.lib", fast = "$tile_views/lamphun_tile_fast.lib" }

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties the top's scan outputs 32 to 55 low; the layout flow swaps every top flop for its scan twin and stitches chains 32 to 55"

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
# flow/lamphun_gemm/bumps.tcl on the placed layout of the 49.6 x 82.9 um tile
# (die 533.5 x 146.9 um), and move with the die when the tile's outline
# changes.
[power]
sources.VDD = [
    ["M9", 119.200, 119.000], ["M9", 119.200, 125.000], ["M9", 119.200, 131.000],
    ["M9", 119.200, 19.000], ["M9", 119.200, 25.000], ["M9", 119.200, 31.000],
    ["M9", 119.200, 69.000], ["M9", 119.200, 75.000], ["M9", 119.200, 81.000],
    ["M9", 129.200, 119.000], ["M9", 129.200, 125.000], ["M9", 129.200, 131.000],
    ["M9", 129.200, 19.000], ["M9", 129.200, 25.000], ["M9", 129.200, 31.000],
    ["M9", 129.200, 69.000], ["M9", 129.200, 75.000], ["M9", 129.200, 81.000],
    ["M9", 169.200, 119.000], ["M9", 169.200, 125.000], ["M9", 169.200, 131.000],
    ["M9", 169.200, 19.000], ["M9", 169.200, 25.000], ["M9", 169.200, 31.000],
    ["M9", 169.200, 69.000], ["M9", 169.200, 75.000], ["M9", 169.200, 81.000],
    ["M9", 179.200, 119.000], ["M9", 179.200, 125.000], ["M9", 179.200, 131.000],
    ["M9", 179.200, 19.000], ["M9", 179.200, 25.000], ["M9", 179.200, 31.000],
    ["M9", 179.200, 69.000], ["M9", 179.200, 75.000], ["M9", 179.200, 81.000],
    ["M9", 19.200, 119.000], ["M9", 19.200, 125.000], ["M9", 19.200, 131.000],
    ["M9", 19.200, 19.000], ["M9", 19.200, 25.000], ["M9", 19.200, 31.000],
    ["M9", 19.200, 69.000], ["M9", 19.200, 75.000], ["M9", 19.200, 81.000],
    ["M9", 219.200, 119.000], ["M9", 219.200, 125.000], ["M9", 219.200, 131.000],
    ["M9", 219.200, 19.000], ["M9", 219.200, 25.000], ["M9", 219.200, 31.000],
    ["M9", 219.200, 69.000], ["M9", 219.200, 75.000], ["M9", 219.200, 81.000],
    ["M9", 229.200, 119.000], ["M9", 229.200, 125.000], ["M9", 229.200, 131.000],
    ["M9", 229.200, 19.000], ["M9", 229.200, 25.000], ["M9", 229.200, 31.000],
    ["M9", 229.200, 69.000], ["M9", 229.200, 75.000], ["M9", 229.200, 81.000],
    ["M9", 269.200, 119.000], ["M9", 269.200, 125.000], ["M9", 269.200, 131.000],
    ["M9", 269.200, 19.000], ["M9", 269.200, 25.000], ["M9", 269.200, 31.000],
    ["M9", 269.200, 69.000], ["M9", 269.200, 75.000], ["M9", 269.200, 81.000],
    ["M9", 279.200, 119.000], ["M9", 279.200, 125.000], ["M9", 279.200, 131.000],
    ["M9", 279.200, 19.000], ["M9", 279.200, 25.000], ["M9", 279.200, 31.000],
    ["M9", 279.200, 69.000], ["M9", 279.200, 75.000], ["M9", 279.200, 81.000],
    ["M9", 29.200, 119.000], ["M9", 29.200, 125.000], ["M9", 29.200, 131.000],
    ["M9", 29.200, 19.000], ["M9", 29.200, 25.000], ["M9", 29.200, 31.000],
    ["M9", 29.200, 69.000], ["M9", 29.200, 75.000], ["M9", 29.200, 81.000],
    ["M9", 319.200, 119.000], ["M9", 319.200, 125.000], ["M9", 319.200, 131.000],
    ["M9", 319.200, 19.000], ["M9", 319.200, 25.000], ["M9", 319.200, 31.000],
    ["M9", 319.200, 69.000], ["M9", 319.200, 75.000], ["M9", 319.200, 81.000],
    ["M9", 329.200, 119.000], ["M9", 329.200, 125.000], ["M9", 329.200, 131.000],
    ["M9", 329.200, 19.000], ["M9", 329.200, 25.000], ["M9", 329.200, 31.000],
    ["M9", 329.200, 69.000], ["M9", 329.200, 75.000], ["M9", 329.200, 81.000],
    ["M9", 369.200, 119.000], ["M9", 369.200, 125.000], ["M9", 369.200, 131.000],
    ["M9", 369.200, 19.000], ["M9", 369.200, 25.000], ["M9", 369.200, 31.000],
    ["M9", 369.200, 69.000], ["M9", 369.200, 75.000], ["M9", 369.200, 81.000],
    ["M9", 379.200, 119.000], ["M9", 379.200, 125.000], ["M9", 379.200, 131.000],
    ["M9", 379.200, 19.000], ["M9", 379.200, 25.000], ["M9", 379.200, 31.000],
    ["M9", 379.200, 69.000], ["M9", 379.200, 75.000], ["M9", 379.200, 81.000],
    ["M9", 419.200, 119.000], ["M9", 419.200, 125.000], ["M9", 419.200, 131.000],
    ["M9", 419.200, 19.000], ["M9", 419.200, 25.000], ["M9", 419.200, 31.000],
    ["M9", 419.200, 69.000], ["M9", 419.200, 75.000], ["M9", 419.200, 81.000],
    ["M9", 429.200, 119.000], ["M9", 429.200, 125.000], ["M9", 429.200, 131.000],
    ["M9", 429.200, 19.000], ["M9", 429.200, 25.000], ["M9", 429.200, 31.000],
    ["M9", 429.200, 69.000], ["M9", 429.200, 75.000], ["M9", 429.200, 81.000],
    ["M9", 469.200, 119.000], ["M9", 469.200, 125.000], ["M9", 469.200, 131.000],
    ["M9", 469.200, 19.000], ["M9", 469.200, 25.000], ["M9", 469.200, 31.000],
    ["M9", 469.200, 69.000], ["M9", 469.200, 75.000], ["M9", 469.200, 81.000],
    ["M9", 479.200, 119.000], ["M9", 479.200, 125.000], ["M9", 479.200, 131.000],
    ["M9", 479.200, 19.000], ["M9", 479.200, 25.000], ["M9", 479.200, 31.000],
    ["M9", 479.200, 69.000], ["M9", 479.200, 75.000], ["M9", 479.200, 81.000],
    ["M9", 519.200, 119.000], ["M9", 519.200, 125.000], ["M9", 519.200, 131.000],
    ["M9", 519.200, 19.000], ["M9", 519.200, 25.000], ["M9", 519.200, 31.000],
    ["M9", 519.200, 69.000], ["M9", 519.200, 75.000], ["M9", 519.200, 81.000],
    ["M9", 529.200, 119.000], ["M9", 529.200, 125.000], ["M9", 529.200, 131.000],
    ["M9", 529.200, 19.000], ["M9", 529.200, 25.000], ["M9", 529.200, 31.000],
    ["M9", 529.200, 69.000], ["M9", 529.200, 75.000], ["M9", 529.200, 81.000],
    ["M9", 69.200, 119.000], ["M9", 69.200, 125.000], ["M9", 69.200, 131.000],
    ["M9", 69.200, 19.000], ["M9", 69.200, 25.000], ["M9", 69.200, 31.000],
    ["M9", 69.200, 69.000], ["M9", 69.200, 75.000], ["M9", 69.200, 81.000],
    ["M9", 79.200, 119.000], ["M9", 79.200, 125.000], ["M9", 79.200, 131.000],
    ["M9", 79.200, 19.000], ["M9", 79.200, 25.000], ["M9", 79.200, 31.000],
    ["M9", 79.200, 69.000], ["M9", 79.200, 75.000], ["M9", 79.200, 81.000],
]
sources.VSS = [
    ["M9", 104.200, 100.000], ["M9", 104.200, 106.000], ["M9", 104.200, 44.000],
    ["M9", 104.200, 50.000], ["M9", 104.200, 56.000], ["M9", 104.200, 94.000],
    ["M9", 144.200, 100.000], ["M9", 144.200, 106.000], ["M9", 144.200, 44.000],
    ["M9", 144.200, 50.000], ["M9", 144.200, 56.000], ["M9", 144.200, 94.000],
    ["M9", 154.200, 100.000], ["M9", 154.200, 106.000], ["M9", 154.200, 44.000],
    ["M9", 154.200, 50.000], ["M9", 154.200, 56.000], ["M9", 154.200, 94.000],
    ["M9", 194.200, 100.000], ["M9", 194.200, 106.000], ["M9", 194.200, 44.000],
    ["M9", 194.200, 50.000], ["M9", 194.200, 56.000], ["M9", 194.200, 94.000],
    ["M9", 204.200, 100.000], ["M9", 204.200, 106.000], ["M9", 204.200, 44.000],
    ["M9", 204.200, 50.000], ["M9", 204.200, 56.000], ["M9", 204.200, 94.000],
    ["M9", 244.200, 100.000], ["M9", 244.200, 106.000], ["M9", 244.200, 44.000],
    ["M9", 244.200, 50.000], ["M9", 244.200, 56.000], ["M9", 244.200, 94.000],
    ["M9", 254.200, 100.000], ["M9", 254.200, 106.000], ["M9", 254.200, 44.000],
    ["M9", 254.200, 50.000], ["M9", 254.200, 56.000], ["M9", 254.200, 94.000],
    ["M9", 294.200, 100.000], ["M9", 294.200, 106.000], ["M9", 294.200, 44.000],
    ["M9", 294.200, 50.000], ["M9", 294.200, 56.000], ["M9", 294.200, 94.000],
    ["M9", 304.200, 100.000], ["M9", 304.200, 106.000], ["M9", 304.200, 44.000],
    ["M9", 304.200, 50.000], ["M9", 304.200, 56.000], ["M9", 304.200, 94.000],
    ["M9", 344.200, 100.000], ["M9", 344.200, 106.000], ["M9", 344.200, 44.000],
    ["M9", 344.200, 50.000], ["M9", 344.200, 56.000], ["M9", 344.200, 94.000],
    ["M9", 354.200, 100.000], ["M9", 354.200, 106.000], ["M9", 354.200, 44.000],
    ["M9", 354.200, 50.000], ["M9", 354.200, 56.000], ["M9", 354.200, 94.000],
    ["M9", 394.200, 100.000], ["M9", 394.200, 106.000], ["M9", 394.200, 44.000],
    ["M9", 394.200, 50.000], ["M9", 394.200, 56.000], ["M9", 394.200, 94.000],
    ["M9", 404.200, 100.000], ["M9", 404.200, 106.000], ["M9", 404.200, 44.000],
    ["M9", 404.200, 50.000], ["M9", 404.200, 56.000], ["M9", 404.200, 94.000],
    ["M9", 44.200, 100.000], ["M9", 44.200, 106.000], ["M9", 44.200, 44.000],
    ["M9", 44.200, 50.000], ["M9", 44.200, 56.000], ["M9", 44.200, 94.000],
    ["M9", 444.200, 100.000], ["M9", 444.200, 106.000], ["M9", 444.200, 44.000],
    ["M9", 444.200, 50.000], ["M9", 444.200, 56.000], ["M9", 444.200, 94.000],
    ["M9", 454.200, 100.000], ["M9", 454.200, 106.000], ["M9", 454.200, 44.000],
    ["M9", 454.200, 50.000], ["M9", 454.200, 56.000], ["M9", 454.200, 94.000],
    ["M9", 494.200, 100.000], ["M9", 494.200, 106.000], ["M9", 494.200, 44.000],
    ["M9", 494.200, 50.000], ["M9", 494.200, 56.000], ["M9", 494.200, 94.000],
    ["M9", 504.200, 100.000], ["M9", 504.200, 106.000], ["M9", 504.200, 44.000],
    ["M9", 504.200, 50.000], ["M9", 504.200, 56.000], ["M9", 504.200, 94.000],
    ["M9", 54.200, 100.000], ["M9", 54.200, 106.000], ["M9", 54.200, 44.000],
    ["M9", 54.200, 50.000], ["M9", 54.200, 56.000], ["M9", 54.200, 94.000],
    ["M9", 94.200, 100.000], ["M9", 94.200, 106.000], ["M9", 94.200, 44.000],
    ["M9", 94.200, 50.000], ["M9", 94.200, 56.000], ["M9", 94.200, 94.000],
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
