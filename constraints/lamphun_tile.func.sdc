# ==============================================================================
# lamphun_tile.func.sdc : tile constraints, functional mode
# ==============================================================================
# Times in ps, capacitances in fF.

# ------------------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------------------
# One layout serves two speed grades of core_clk (specification, section 15).
# LAMPHUN_GRADE names the grade, as a Tcl or an environment variable: the
# sign-off configurations of each grade set it, and so does make for the
# layout flow and the project's checks. The core_clk period of each grade is
# set here, and every figure below that follows from the period is derived
# from it. A session that names no grade, or an unknown one, stops.
#   grade   core_clk period
#   1067    937 ps
#   1200    833 ps
set grade_periods {1067 937 1200 833}
if {[info exists ::LAMPHUN_GRADE]} {
    set grade $::LAMPHUN_GRADE
} elseif {[info exists ::env(LAMPHUN_GRADE)]} {
    set grade $::env(LAMPHUN_GRADE)
} else {
    error "LAMPHUN_GRADE is not set: name the speed grade (1067 or 1200)"
}
if {![dict exists $grade_periods $grade]} {
    error "LAMPHUN_GRADE is $grade: the speed grades are [dict keys $grade_periods]"
}
set core_period [dict get $grade_periods $grade]

# ------------------------------------------------------------------------------
# core_clk
# ------------------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# ------------------------------------------------------------------------------
# Test ports
# ------------------------------------------------------------------------------
# The layout flow sets FLOW_TEST_PORTS_FREE, so that shift paths and the scan
# enable tree get repaired there. Sign-off and synthesis read the mode as it is.
if {![info exists ::env(FLOW_TEST_PORTS_FREE)]} {
    # Functional mode: no scan shift, and clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: test_enable of the clock gates is off.
    set_case_analysis 0 [get_ports test_mode]
}

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Hop from the east-edge register of one tile to the west-edge register of the
# next, in one cycle at SS (ps; 1.067 GHz grade / 1.2 GHz grade):
#   period                                   937 / 833
#   setup uncertainty                        -28
#   channel, 8 to 10 um of M4                 -5
#   clock pins of adjacent tiles             -15
#   sender: clock pin to east pin           -349
#   receiver: west pin to register setup    -349
#   reserve                                  191 / 87
# Each side gets 349 ps inside the tile in both grades, so the outside delay
# is the period less 28 and 349: 560 ps at 937 and 456 ps at 833. The north
# inputs come from the top's feed-strip registers above the tile and get the
# same share. Minimum delays stay at 0, so every edge register keeps its own
# hold margin and the hop holds with no cells in the channel.
set inside_share 349
set outside_delay [expr {$core_period - 28 - $inside_share}]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set west_east_inputs [get_ports {a_west_in[*] op_west_in[*] drain_east_in[*]}]
set north_inputs [get_ports {b_north_in[*] array_en drain_shift rst_n}]
set edge_outputs [get_ports {a_east_out[*] op_east_out[*] drain_west_out[*]}]

set_input_delay {*}$outside -max $outside_delay $west_east_inputs
set_input_delay {*}$outside -min 0 $west_east_inputs
set_input_delay {*}$outside -max $outside_delay $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max $outside_delay $edge_outputs
set_output_delay {*}$outside -min 0 $edge_outputs

# Scan ports
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $outside_delay $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs

# test_mode is static in every mode. Where the layout flow leaves it free, it
# arrives with the clock edge, since its path through the scan output gates
# would otherwise take both port budgets in one cycle.
if {[info exists ::env(FLOW_TEST_PORTS_FREE)]} {
    set_input_delay {*}$outside -max 0 [get_ports test_mode]
}
set_output_delay {*}$outside -max $outside_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
