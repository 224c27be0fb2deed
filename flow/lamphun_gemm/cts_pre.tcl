# ==========================================================================
# cts_pre.tcl : lamphun_gemm hook ahead of the clock tree
# ==========================================================================

# --------------------------------------------------------------------------
# Clock wire estimates
# --------------------------------------------------------------------------
# The trunk is priced by its own layers, M6 and M7 (MIN_CLK_ROUTING_LAYER).
# The nets at the registers take the signal layers and run mostly on M2
# and M3, so they are priced by these two.
set_wire_rc -clock -layers {M2 M3}

# --------------------------------------------------------------------------
# Macros off the clock until the tree is built
# --------------------------------------------------------------------------
source [file join [file dirname [info script]] macro_clock.tcl]
macro_clock_detach

# --------------------------------------------------------------------------
# West logic region off
# --------------------------------------------------------------------------
# The region serves the placement only. The tree builder keeps its buffers
# out of any region, so with it in place the west logic's clock came from
# buffers outside it, up to 130 ps late.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# --------------------------------------------------------------------------
# Tile pins ahead of the balance
# --------------------------------------------------------------------------
# The builder balances each tile's clock pin by the insertion delay of the
# tile's view, which is taken without the derates that the aim counts, and
# a first stage at the pin then lands 25 to 33 ps after the aim. A negative
# latency on each tile's pin has the tree reach it TILE_CLOCK_ADVANCE_PS
# earlier, so that the stages start at least TILE_CLOCK_MARGIN_PS ahead of
# the aim and the trim only adds delay (tile_clock.tcl).
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lamphun_tile"} {
        set_clock_latency -clock core_clk [expr {-$::env(TILE_CLOCK_ADVANCE_PS)}] [get_pins "[$inst getName]/core_clk"]
    }
}
