# ==========================================================================
# port_timing.tcl : slack at the register port and along chain 49
# ==========================================================================

foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(TIMING_ODB)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

proc slack_of {kind args} {
    set path [lindex [find_timing_paths -path_delay $kind {*}$args -group_path_count 1] 0]
    if {$path eq ""} {
        return "none"
    }
    return [format %.1f [get_property $path slack]]
}

# Register port: inputs, outputs and the registers behind them
set label $::env(TIMING_LABEL)
set register_flops [get_cells -filter "is_sequential" u_register_port.*]
puts "$label reg inputs      setup [slack_of max -from [get_ports {reg_req reg_we reg_addr* reg_wdata*}]] hold [slack_of min -from [get_ports {reg_req reg_we reg_addr* reg_wdata*}]]"
puts "$label reg outputs     setup [slack_of max -to [get_ports reg_*]] hold [slack_of min -to [get_ports reg_*]]"
puts "$label register port   setup [slack_of max -to $register_flops] hold [slack_of min -to $register_flops]"

# Chain 49: every flop on the cfg_clk chain's scan inputs
set chain_si {}
foreach line [split [string trim [read [open $::env(TIMING_CHAINS)]]] "\n"] {
    lassign $line chain position name
    if {$chain == 49} {
        set pin [get_pins -quiet "[string map {\\ {}} $name]/SI"]
        if {$pin ne ""} {
            lappend chain_si $pin
        }
    }
}
if {[llength $chain_si] > 0} {
    puts "$label chain 49 SI     setup [slack_of max -to $chain_si] hold [slack_of min -to $chain_si] ([llength $chain_si] flops)"
}
puts "$label scan_out\[49\]   setup [slack_of max -to [get_ports {scan_out[49]}]] hold [slack_of min -to [get_ports {scan_out[49]}]]"
