# ==============================================================================
# lamphun_gemm.shift.sdc : top constraints, scan shift mode
# ==============================================================================
# Times in ps, capacitances in fF.

# ------------------------------------------------------------------------------
# core_clk
# ------------------------------------------------------------------------------
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ------------------------------------------------------------------------------
# cfg_clk
# ------------------------------------------------------------------------------
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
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
# a crossing is bounded and its hold check is dropped. Shift mode bounds each
# crossing by 833 ps, the shorter of the two speed grades' core_clk periods
# (specification, section 15), so that the mode is the same in both grades.
# Bound on core to cfg crossings; the handshake holds the data meanwhile.
set_max_delay -ignore_clock_latency 833 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# No hold check on core to cfg crossings: the clocks have no phase relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Bound on cfg to core crossings; the handshake holds the data meanwhile.
set_max_delay -ignore_clock_latency 833 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# No hold check on cfg to core crossings: the clocks have no phase relation.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# Both reset ports are asynchronous and enter lamphun_reset_sync in their own
# domain, so each gets the crossings' bound of 833 ps and no hold check. The
# input delays of 0 only start their paths; the bounds replace the clocks'.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
# Bound on the core reset into its synchronizer.
set_max_delay -ignore_clock_latency 833 -from [get_ports core_rst_n]
# No hold check on the core reset: it is asynchronous to both clocks.
set_false_path -hold -from [get_ports core_rst_n]
# Bound on the register port reset into its synchronizer.
set_max_delay -ignore_clock_latency 833 -from [get_ports cfg_rst_n]
# No hold check on the register port reset: it is asynchronous to both clocks.
set_false_path -hold -from [get_ports cfg_rst_n]

# ------------------------------------------------------------------------------
# Test ports
# ------------------------------------------------------------------------------
# Shift mode: every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: clock gates held open, resets taken straight from the ports.
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Delays outside the block count from the mean clock arrival at its registers.
# The functional ports keep their budgets at 200 MHz, so that nothing is left
# unconstrained; the scan ports get 1000 ps outside.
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

# Scan: the last chain shifts on cfg_clk and all others on core_clk
set core_scan_inputs {}
set core_scan_outputs {}
set cfg_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
for {set chain 0} {$chain < $cfg_chain} {incr chain} {
    lappend core_scan_inputs scan_in\[$chain\]
    lappend core_scan_outputs scan_out\[$chain\]
}
set_input_delay {*}$core_outside -max 1000 [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max 1000 [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$cfg_outside -max 1000 [get_ports scan_in\[$cfg_chain\]]
set_input_delay {*}$cfg_outside -min 0 [get_ports scan_in\[$cfg_chain\]]
set_output_delay {*}$cfg_outside -max 1000 [get_ports scan_out\[$cfg_chain\]]
set_output_delay {*}$cfg_outside -min 0 [get_ports scan_out\[$cfg_chain\]]
