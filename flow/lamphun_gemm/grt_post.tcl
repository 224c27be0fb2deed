# ==========================================================================
# grt_post.tcl : lamphun_gemm tile clock taps and test-port slew repair
# ==========================================================================

source [file join [file dirname [info script]] tile_clock.tcl]

# --------------------------------------------------------------------------
# Tile clock taps on the global routes
# --------------------------------------------------------------------------
tile_clock_retune

# --------------------------------------------------------------------------
# Test ports' nets
# --------------------------------------------------------------------------
# scan_en and test_mode are held by case analysis from the tree on, so no
# repair after placement sees their slew, and the routed test_mode net
# reached 466 ps at the clock gates' SE pins against a limit of 320. Their
# nets are repaired here on the global routes with the case analysis lifted.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
estimate_parasitics -global_routing
repair_design
set_case_analysis 0 $test_ports

# --------------------------------------------------------------------------
# Timing repair once more
# --------------------------------------------------------------------------
# The taps moved the tiles' clock pins after the flow's own repair, so the
# paths into and out of the tiles are repaired again on the same routes.
estimate_parasitics -global_routing
repair_timing_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
