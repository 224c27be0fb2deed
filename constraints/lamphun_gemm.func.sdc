# ==============================================================================
# lamphun_gemm.func.sdc : top constraints, functional mode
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

# The fakeram macros need about 50 ps of hold at every input (55 ps with the
# derate of their typical-only view). The clock-tree script clocks the macros
# about 60 ps earlier than the registers that drive them: that adds the hold
# margin at every macro input, and takes the time from the setup of the
# address, enable and write-data paths into the macros. Nothing here models
# it, since the tree is propagated once it is built.

# ------------------------------------------------------------------------------
# cfg_clk
# ------------------------------------------------------------------------------
create_clock -name cfg_clk -period 2500 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram views exist at the typical corner only, so their own delays
# take 10% either way.
set fakeram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x256 */fakeram7_64x21}]
set_timing_derate -early -cell_delay 0.90 $fakeram_cells
set_timing_derate -late -cell_delay 1.10 $fakeram_cells

# ------------------------------------------------------------------------------
# Crossings between core_clk and cfg_clk
# ------------------------------------------------------------------------------
# The clocks are asynchronous. Each crossing is a synchronizer or the register
# port's handshake, whose data are held while the request is synchronized, so
# a crossing is bounded to one core_clk period and its hold check is dropped.
# Bound on core to cfg crossings; the handshake holds the data meanwhile.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# No hold check on core to cfg crossings: the clocks have no phase relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Bound on cfg to core crossings; the handshake holds the data meanwhile.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# No hold check on cfg to core crossings: the clocks have no phase relation.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# Both reset ports are asynchronous and enter lamphun_reset_sync in their own
# domain, so each gets a bound of one core_clk period and no hold check. The
# input delays of 0 only start their paths; the bounds replace the clocks'.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
# Bound on the core reset into its synchronizer.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# No hold check on the core reset: it is asynchronous to both clocks.
set_false_path -hold -from [get_ports core_rst_n]
# Bound on the register port reset into its synchronizer.
set_max_delay -ignore_clock_latency $core_period -from [get_ports cfg_rst_n]
# No hold check on the register port reset: it is asynchronous to both clocks.
set_false_path -hold -from [get_ports cfg_rst_n]

# ------------------------------------------------------------------------------
# Test ports
# ------------------------------------------------------------------------------
# The layout flow sets FLOW_TEST_PORTS_FREE, so that shift paths and the scan
# enable tree get repaired there. Sign-off and synthesis read the mode as it is.
if {![info exists ::env(FLOW_TEST_PORTS_FREE)]} {
    # Functional mode: no scan shift, and clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: clock gates and reset synchronizers out of test.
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
# Delays outside the block count from the mean clock arrival at its registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Operand stream: the fabric is across the die
set operand_inputs [get_ports {s_axis_op_tdata[*] s_axis_op_tvalid s_axis_op_tlast}]
set_input_delay {*}$core_outside -max 470 $operand_inputs
set_input_delay {*}$core_outside -min 0 $operand_inputs
set_output_delay {*}$core_outside -max 470 [get_ports s_axis_op_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_op_tready]

# Result stream
set result_outputs [get_ports {m_axis_res_tdata[*] m_axis_res_tvalid m_axis_res_tlast}]
set_output_delay {*}$core_outside -max 420 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs
set_input_delay {*}$core_outside -max 420 [get_ports m_axis_res_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_res_tready]

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] reg_err reg_irq}]
set_input_delay {*}$cfg_outside -max 1000 $register_inputs
set_input_delay {*}$cfg_outside -min 0 $register_inputs
set_output_delay {*}$cfg_outside -max 1000 $register_outputs
set_output_delay {*}$cfg_outside -min 0 $register_outputs

# Scan: the last chain shifts on cfg_clk and all others on core_clk. In this mode
# the chains carry no data, so their inputs and outputs only have to settle
# within the cycle and get 100 ps outside. The tile chains' first and last
# flops are up to 500 um from the west edge.
set core_scan_inputs {}
set core_scan_outputs {}
set cfg_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
for {set chain 0} {$chain < $cfg_chain} {incr chain} {
    lappend core_scan_inputs scan_in\[$chain\]
    lappend core_scan_outputs scan_out\[$chain\]
}
set_input_delay {*}$core_outside -max 100 [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max 100 [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$core_outside -max 470 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$cfg_outside -max 1000 [get_ports scan_in\[$cfg_chain\]]
set_input_delay {*}$cfg_outside -min 0 [get_ports scan_in\[$cfg_chain\]]
set_output_delay {*}$cfg_outside -max 100 [get_ports scan_out\[$cfg_chain\]]
set_output_delay {*}$cfg_outside -min 0 [get_ports scan_out\[$cfg_chain\]]
