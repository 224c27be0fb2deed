# ==============================================================================
# port_timing.tcl : slack at the register port's read data
# ==============================================================================

foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(TIMING_ODB)
source $::env(TIMING_RC)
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

# Read data bits 0 and 1, the rest of the read data, the whole port
set label $::env(TIMING_LABEL)
set bit0 [get_pins {u_register_port.reg_rdata[0]$_SDFF_PP0_/D}]
set bit1 [get_pins {u_register_port.reg_rdata[1]$_SDFF_PP0_/D}]
set register_flops [get_cells -filter "is_sequential" u_register_port.*]
puts "$label reg_rdata\[0\] D    setup [slack_of max -to $bit0] hold [slack_of min -to $bit0]"
puts "$label reg_rdata\[1\] D    setup [slack_of max -to $bit1] hold [slack_of min -to $bit1]"
puts "$label register port    setup [slack_of max -to $register_flops] hold [slack_of min -to $register_flops]"
puts "$label reg outputs      setup [slack_of max -to [get_ports reg_*]] hold [slack_of min -to [get_ports reg_*]]"
