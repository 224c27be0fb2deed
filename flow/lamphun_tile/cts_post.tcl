# ==============================================================================
# cts_post.tcl : constraints against the built tree, then repair
# ==============================================================================

# Port budgets
# The SDC takes its port delays from the mean clock arrival at the
# registers once clock_tree_built is set, so it is read again on the tree.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan chains along the tree
source [file join [file dirname [info script]] scan_order.tcl]
scan_restitch
estimate_parasitics -placement

# Repair
repair_timing_helper
detailed_placement
check_placement -verbose

# Reports, each corner alone
estimate_parasitics -placement
set report_file $::env(REPORTS_DIR)/4_1_cts_tree.rpt
set report [open $report_file w]
foreach corner {slow fast} {
    puts $report [format "%-5s worst setup slack %6.1f ps, worst hold slack %6.1f ps" $corner \
        [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
close $report
foreach corner {slow fast} {
    tee -file $report_file -append [list report_clock_latency -corner $corner -digits 1]
}
