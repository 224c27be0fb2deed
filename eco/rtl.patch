# ==============================================================================
# rtl.patch : completion event, interrupt enable and reg_irq
# ==============================================================================
diff -ru a/rtl/lamphun_gemm.sv b/rtl/lamphun_gemm.sv
--- a/rtl/lamphun_gemm.sv
+++ b/rtl/lamphun_gemm.sv
@@ -25,6 +25,7 @@
   output logic         reg_ack,
   output logic [31:0]  reg_rdata,
   output logic         reg_err,
+  output logic         reg_irq,
 
   input  logic         scan_en,
   input  logic         test_mode,
@@ -453,6 +454,7 @@
     .reg_ack        (reg_ack),
     .reg_rdata      (reg_rdata),
     .reg_err        (reg_err),
+    .reg_irq        (reg_irq),
     .core_clk       (core_clk),
     .core_reset_n   (core_reset_n),
     .event_pulse    ({underflow_event, overflow_event, malformed_event, range_event, special_event}),
diff -ru a/rtl/lamphun_register_port.sv b/rtl/lamphun_register_port.sv
--- a/rtl/lamphun_register_port.sv
+++ b/rtl/lamphun_register_port.sv
@@ -14,6 +14,7 @@
   output logic        reg_ack,
   output logic [31:0] reg_rdata,
   output logic        reg_err,
+  output logic        reg_irq,
 
   // status from the core, core_clk domain
   input  logic        core_clk,
@@ -32,6 +33,7 @@
   localparam logic [5:0] INDEX_BLOCKS         = 6'd3;
   localparam logic [5:0] INDEX_COMPUTE_CYCLES = 6'd4;
   localparam logic [5:0] INDEX_SCRATCH        = 6'd5;
+  localparam logic [5:0] INDEX_IRQ_ENABLE     = 6'd6;
 
   // ==========================================================================
   // Core side of the status handshake
@@ -223,6 +225,7 @@
       INDEX_BLOCKS:         read_only = 1'b1;
       INDEX_COMPUTE_CYCLES: read_only = 1'b1;
       INDEX_SCRATCH:        read_only = 1'b0;
+      INDEX_IRQ_ENABLE:     read_only = 1'b0;
       default:              mapped    = 1'b0;
     endcase
   end
@@ -233,29 +236,33 @@
   // Registers
   // ==========================================================================
 
-  logic [4:0]  events;
+  logic [5:0]  events;
   logic [31:0] blocks;
   logic [31:0] cycles;
   logic [31:0] scratch;
+  logic [5:0]  irq_enable;
   logic        write_events;
   logic        write_scratch;
-  logic [4:0]  cleared_events;
-  logic [4:0]  arriving_events;
+  logic        write_irq_enable;
+  logic [5:0]  cleared_events;
+  logic [5:0]  arriving_events;
   logic        arriving_block;
 
-  assign write_events    = respond & write_q & ~refused & (index == INDEX_EVENTS);
-  assign write_scratch   = respond & write_q & ~refused & (index == INDEX_SCRATCH);
-  assign cleared_events  = write_events ? write_data_q[4:0] : 5'd0;
-  assign arriving_events = captured ? captured_events : 5'd0;
-  assign arriving_block  = captured & captured_done;
+  assign write_events     = respond & write_q & ~refused & (index == INDEX_EVENTS);
+  assign write_scratch    = respond & write_q & ~refused & (index == INDEX_SCRATCH);
+  assign write_irq_enable = respond & write_q & ~refused & (index == INDEX_IRQ_ENABLE);
+  assign cleared_events   = write_events ? write_data_q[5:0] : 6'd0;
+  assign arriving_block   = captured & captured_done;
+  assign arriving_events  = captured ? {captured_done, captured_events} : 6'd0;
 
   // An event that arrives with a clearing write is kept
   always_ff @(posedge cfg_clk) begin
     if (!cfg_reset_n) begin
-      events  <= 5'd0;
-      blocks  <= 32'd0;
-      cycles  <= 32'd0;
-      scratch <= 32'd0;
+      events     <= 6'd0;
+      blocks     <= 32'd0;
+      cycles     <= 32'd0;
+      scratch    <= 32'd0;
+      irq_enable <= 6'd0;
     end else begin
       events <= (events & ~cleared_events) | arriving_events;
       if (arriving_block) begin
@@ -265,6 +272,18 @@
       if (write_scratch) begin
         scratch <= write_data_q;
       end
+      if (write_irq_enable) begin
+        irq_enable <= write_data_q[5:0];
+      end
+    end
+  end
+
+  // Interrupt
+  always_ff @(posedge cfg_clk) begin
+    if (!cfg_reset_n) begin
+      reg_irq <= 1'b0;
+    end else begin
+      reg_irq <= |(events & irq_enable);
     end
   end
 
@@ -283,10 +302,11 @@
     case (index)
       INDEX_ID:             read_value = IDENTIFIER;
       INDEX_STATUS:         read_value = status;
-      INDEX_EVENTS:         read_value = {27'd0, events};
+      INDEX_EVENTS:         read_value = {26'd0, events};
       INDEX_BLOCKS:         read_value = blocks;
       INDEX_COMPUTE_CYCLES: read_value = cycles;
       INDEX_SCRATCH:        read_value = scratch;
+      INDEX_IRQ_ENABLE:     read_value = {26'd0, irq_enable};
       default:              read_value = 32'd0;
     endcase
   end
