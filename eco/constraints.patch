# ==============================================================================
# constraints.patch : reg_irq among the register port's outputs
# ==============================================================================
diff -ru a/constraints/lamphun_gemm.func.sdc b/constraints/lamphun_gemm.func.sdc
--- a/constraints/lamphun_gemm.func.sdc
+++ b/constraints/lamphun_gemm.func.sdc
@@ -112,7 +112,7 @@
 
 # Register port
 set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
-set register_outputs [get_ports {reg_ack reg_rdata[*] reg_err}]
+set register_outputs [get_ports {reg_ack reg_rdata[*] reg_err reg_irq}]
 set_input_delay {*}$cfg_outside -max 1000 $register_inputs
 set_input_delay {*}$cfg_outside -min 0 $register_inputs
 set_output_delay {*}$cfg_outside -max 1000 $register_outputs
diff -ru a/constraints/lamphun_gemm.shift.sdc b/constraints/lamphun_gemm.shift.sdc
--- a/constraints/lamphun_gemm.shift.sdc
+++ b/constraints/lamphun_gemm.shift.sdc
@@ -103,7 +103,7 @@
 
 # Register port
 set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
-set register_outputs [get_ports {reg_ack reg_rdata[*] reg_err}]
+set register_outputs [get_ports {reg_ack reg_rdata[*] reg_err reg_irq}]
 set_input_delay {*}$cfg_outside -max 1000 $register_inputs
 set_input_delay {*}$cfg_outside -min 0 $register_inputs
 set_output_delay {*}$cfg_outside -max 1000 $register_outputs
