--- a/tb/lamphun_gemm_tb.sv
+++ b/tb/lamphun_gemm_tb.sv
@@ -45,7 +45,7 @@
   localparam logic [7:0] ADDR_SCRATCH        = 8'h14;
   localparam logic [7:0] ADDR_IRQ_ENABLE     = 8'h18;
 
-  localparam logic [31:0] ID_VALUE           = 32'h4C474D01;
+  localparam logic [31:0] ID_VALUE           = 32'h4C474D02;
   localparam logic [63:0] DEFAULT_NAN        = 64'h7FF8000000000000;
 
   localparam int EVENT_SPECIAL   = 0;
@@ -304,6 +304,18 @@
   longint      irq_rise_count;
   longint      irq_fall_count;
 
+  // DONE against BLOCKS by cfg_clk edge. DONE is known after an edge at
+  // which IRQ_ENABLE holds DONE alone, from reg_irq one edge later.
+  longint      done_set_edge;
+  longint      done_clear_edge;
+  longint      done_unsure_edge;
+  longint      blocks_read_edge;
+  logic [31:0] blocks_read_value;
+  int          done_sets_seen;
+  int          done_reads_before;
+  int          done_reads_at;
+  int          blocks_polls;
+
   // Register agent commands
   bit          reg_command_write;
   logic [7:0]  reg_command_address;
@@ -423,6 +435,8 @@
              test_name, results_transferred, result_packets_done, operand_beats_accepted, core_cycle);
     $display("test %s: %0d register reads compared in all 32 bits, %0d of them with bits the specification leaves free; reg_irq rose %0d times",
              test_name, reads_checked, reads_free, irq_rise_count);
+    $display("test %s: DONE set at %0d cfg edges known from reg_irq, with a BLOCKS read of the edge before %0d times and of the edge itself %0d times",
+             test_name, done_sets_seen, done_reads_before, done_reads_at);
     $display("BENCH PASS");
     $finish;
   endtask
@@ -1487,6 +1501,7 @@
       if (reg_ack === 1'b1 && reg_err === 1'b1 && reg_rdata !== 32'h0) report_error($sformatf("reg_rdata is %h with reg_err = 1", reg_rdata));
       if (reg_ack === 1'b1 && previous_ack) report_error("reg_ack is 1 for two cycles");
       if (reg_ack === 1'b1 && !reg_req && !entering) report_error("reg_ack without a request");
+      track_done(edge_index - 2, in_reset);
       if (reg_ack === 1'b1 && reg_req && reg_pending) begin
         if (edge_index < reg_request_edge + 2) report_error("reg_ack in the cycle after the request was first sampled");
         reg_last_rdata = reg_rdata;
@@ -1550,6 +1565,7 @@
   endfunction
 
   function automatic void cfg_reset_entered(input real when);
+    blocks_read_edge = -1;
     scratch_model = 32'h0;
     irq_enable_model = 6'h0;
     irq_latched = 1'b0;
@@ -1837,7 +1853,10 @@
       ADDR_ID:             if (value !== ID_VALUE) report_error($sformatf("ID reads %h, expected %h", value, ID_VALUE));
       ADDR_STATUS:         check_status(value, low_time, high_time);
       ADDR_EVENTS:         check_events(value, low_time, high_time, first_state);
-      ADDR_BLOCKS:         check_blocks(value, low_time, high_time, first_state);
+      ADDR_BLOCKS: begin
+        check_blocks(value, low_time, high_time, first_state);
+        check_done_edge(value, ack_edge - 2);
+      end
       ADDR_COMPUTE_CYCLES: check_compute_cycles(value, low_time, high_time);
       ADDR_SCRATCH:        if (value !== scratch_model) report_error($sformatf("SCRATCH reads %h, expected %h", value, scratch_model));
       default: begin
@@ -1943,6 +1962,41 @@
     end
   endfunction
 
+  // The edge that checks reg_irq or a read sees the register state after
+  // the edge two before it. With IRQ_ENABLE at DONE alone, reg_irq then
+  // shows DONE after STATE_EDGE.
+  function automatic void track_done(input longint state_edge, input bit in_reset);
+    bit known;
+    known = !in_reset && 32'(enable_after[slot(state_edge)]) == DONE_BIT && !$isunknown(reg_irq);
+    if (known && reg_irq === 1'b1 && done_clear_edge == state_edge - 1) begin
+      done_set_edge = state_edge;
+      done_sets_seen++;
+      if (blocks_read_edge == state_edge - 1) done_reads_before++;
+    end
+    if (known && reg_irq === 1'b0) done_clear_edge = state_edge;
+    else done_unsure_edge = state_edge;
+  endfunction
+
+  // DONE is set at the edge at which BLOCKS counts up, so between two BLOCKS
+  // reads a set of DONE means a count, and a count means that DONE was not
+  // clear after every edge. A DONE one edge late or early fails here when a
+  // read lands on the edge before its set, or on the set itself.
+  function automatic void check_done_edge(input logic [31:0] value, input longint state_edge);
+    if (blocks_read_edge >= 0) begin
+      if (done_set_edge > blocks_read_edge && value == blocks_read_value) begin
+        report_error($sformatf("DONE set at cfg edge %0d, but BLOCKS reads %0d both after edge %0d and after edge %0d",
+                               done_set_edge, value, blocks_read_edge, state_edge));
+      end
+      if (value != blocks_read_value && done_unsure_edge <= blocks_read_edge) begin
+        report_error($sformatf("BLOCKS counts up from %0d after cfg edge %0d to %0d after edge %0d, with DONE clear after every edge between",
+                               blocks_read_value, blocks_read_edge, value, state_edge));
+      end
+    end
+    if (done_set_edge == state_edge) done_reads_at++;
+    blocks_read_edge = state_edge;
+    blocks_read_value = value;
+  endfunction
+
   function automatic void check_compute_cycles(input logic [31:0] value, input real low_time, input real high_time);
     int allowed [$];
     int visible;
@@ -2986,11 +3040,21 @@
     end
   endtask
 
+  // Reads back to back come five cfg edges apart, and a block sent before a
+  // poll completes at the same phase of it each time. Each poll of BLOCKS
+  // therefore starts one edge later than the one before, modulo five, so
+  // that over a run the reads land on every edge around a count of BLOCKS.
+  localparam int POLL_PHASES = 5;
+
   // Reads ADDRESS back to back until reg_irq reaches LEVEL.
   task automatic poll_irq(input logic level, input logic [7:0] address, input int limit_reads, input bit required, input string what);
     logic [31:0] value;
     int          reads;
     reads = 0;
+    if (address == ADDR_BLOCKS && reg_irq !== level) begin
+      if (blocks_polls % POLL_PHASES != 0) wait_cfg(blocks_polls % POLL_PHASES);
+      blocks_polls++;
+    end
     while (reg_irq !== level && reads < limit_reads) begin
       reg_read(address, value);
       reads++;
@@ -3754,6 +3818,15 @@
     reads_free = 0;
     irq_rise_count = 0;
     irq_fall_count = 0;
+    done_set_edge = -1;
+    done_clear_edge = -1;
+    done_unsure_edge = 0;
+    blocks_read_edge = -1;
+    blocks_read_value = 32'h0;
+    done_sets_seen = 0;
+    done_reads_before = 0;
+    done_reads_at = 0;
+    blocks_polls = 0;
   endtask
 
   initial begin : main
