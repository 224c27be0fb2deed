# ==========================================================================
# cts_post.tcl : lamphun_gemm clock branches and repair after the tree
# ==========================================================================

source [file join [file dirname [info script]] tile_clock.tcl]
source [file join [file dirname [info script]] macro_clock.tcl]
source [file join [file dirname [info script]] scan_order.tcl]

# --------------------------------------------------------------------------
# Early branches for the macros, stages for the tiles
# --------------------------------------------------------------------------
# The tiles come last, so that no macro branch taps a tile's own clock net
# after the tile has been evened out.
macro_clock_attach
tile_clock_attach

# --------------------------------------------------------------------------
# Constraints against the built tree
# --------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, which the SDC takes
# from the tree once clock_tree_built is set, so it is read again here.
# Repair works in functional mode, with scan_en and test_mode held at 0 as
# sign-off holds them. Shift paths keep their hold checks there, since the
# scan flops' SI arcs have no condition on SE, and a free scan_en would
# only send setup repair after its own 10,000-pin tree at 937 ps.
set ::clock_tree_built 1
unset -nocomplain ::env(FLOW_TEST_PORTS_FREE)
read_sdc $::env(GEMM_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Scan chains along the tree
# --------------------------------------------------------------------------
scan_restitch
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
# The platform bars every xp cell. The HB delay cells are let back in here,
# where hold repair still needs them after the early branch.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement
check_placement -verbose

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/4_1_cts_macro_clock.rpt
file delete $report
tee -file $report -append {report_clock_latency}
tee -file $report -append {report_worst_slack -max -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}
foreach inst [macro_clock_macros] {
    set name [$inst getName]
    set inputs [get_pins -quiet [list "$name/addr_in*" "$name/ce_in" "$name/we_in" "$name/wd_in*"]]
    tee -file $report -append [list report_checks -path_delay min -to $inputs -digits 1 -format end]
    tee -file $report -append [list report_checks -path_delay max -to $inputs -digits 1 -format end]
}
write_def $::env(RESULTS_DIR)/4_1_cts.def
