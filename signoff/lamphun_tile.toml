# ==============================================================================
# lamphun_tile.toml : sign-off configuration of the hardened tile, 1.067 GHz speed grade
# ==============================================================================
# The layout and every setting but the grade are shared with the other grade
# in lamphun_tile.layout.toml. The constraints take the core_clk period of
# the grade from LAMPHUN_GRADE, and the design file gives the bench, the gate
# simulation and the workload power the same period.

include = ["signoff/lamphun_tile.limits.toml", "signoff/lamphun_tile.layout.toml"]
design = "designs/lamphun_tile.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/lamphun_tile.func.sdc"]
vars = { LAMPHUN_GRADE = "1067" }

[[mode]]
name = "shift"
sdc = ["constraints/lamphun_tile.shift.sdc"]
vars = { LAMPHUN_GRADE = "1067" }

# ------------------------------------------------------------------------------
# Port budget in functional mode
# ------------------------------------------------------------------------------
# The hop between adjacent tiles gives each side 349 ps of the 937 ps cycle
# inside the tile (reserve 191 ps), so 560 ps lie outside; the north
# inputs come from the top's feed-strip registers with the same share.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
