deliberate test bug: DONE is set one cfg_clk edge after BLOCKS counts up

--- a/rtl/lamphun_register_port.sv
+++ b/rtl/lamphun_register_port.sv
@@ -247,13 +247,22 @@
   logic [5:0]  cleared_events;
   logic [5:0]  arriving_events;
   logic        arriving_block;
+  logic        done_late;
 
   assign write_events     = respond & write_q & ~refused & (index == INDEX_EVENTS);
   assign write_scratch    = respond & write_q & ~refused & (index == INDEX_SCRATCH);
   assign write_irq_enable = respond & write_q & ~refused & (index == INDEX_IRQ_ENABLE);
   assign cleared_events   = write_events ? write_data_q[5:0] : 6'd0;
   assign arriving_block   = captured & captured_done;
-  assign arriving_events  = captured ? {captured_done, captured_events} : 6'd0;
+  assign arriving_events  = {done_late, captured ? captured_events : 5'd0};
+
+  always_ff @(posedge cfg_clk) begin
+    if (!cfg_reset_n) begin
+      done_late <= 1'b0;
+    end else begin
+      done_late <= arriving_block;
+    end
+  end
 
   // An event that arrives with a clearing write is kept
   always_ff @(posedge cfg_clk) begin
