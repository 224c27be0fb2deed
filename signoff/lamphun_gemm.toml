# ==============================================================================
# lamphun_gemm.toml : sign-off configuration of the top level, 1.067 GHz speed grade
# ==============================================================================
# The layout and every setting but the grade are shared with the other grade
# in lamphun_gemm.layout.toml. The constraints take the core_clk period of
# the grade from LAMPHUN_GRADE, and the design file gives the bench, the gate
# simulation and the workload power the same period.

include = ["signoff/lamphun_gemm.limits.toml", "signoff/lamphun_gemm.layout.toml"]
design = "designs/lamphun_gemm.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/lamphun_gemm.func.sdc"]
vars = { LAMPHUN_GRADE = "1067" }

[[mode]]
name = "shift"
sdc = ["constraints/lamphun_gemm.shift.sdc"]
vars = { LAMPHUN_GRADE = "1067" }

# ------------------------------------------------------------------------------
# The tile, with its run of this grade
# ------------------------------------------------------------------------------
[[macro]]
name = "lamphun_tile"
lef = "$tile_views/lamphun_tile.lef"
gds = "build/lamphun_tile/results/asap7/lamphun_tile/base/6_final.gds"
lib = { slow = "$tile_views/lamphun_tile_slow.lib", typical = "$tile_views/lamphun_tile_typ.lib", fast = "$tile_views/lamphun_tile_fast.lib" }
report = "build/signoff/lamphun_tile/report.json"
