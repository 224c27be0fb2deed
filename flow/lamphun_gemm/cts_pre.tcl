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
