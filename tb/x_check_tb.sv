// ============================================================================
// x_check_tb.sv : no unknown control output after reset
// ============================================================================

`timescale 1ns/1ps

module x_check_tb;

  localparam int  SCAN_CHAINS       = 50;
  localparam real CORE_PERIOD       = 0.937;
  localparam real CFG_PERIOD        = 2.5;
  localparam real CFG_PHASE         = 0.31;
  localparam int  CORE_RESET_CYCLES = 32;
  localparam int  CFG_RESET_CYCLES  = 16;
  localparam int  CORE_CHECK_CYCLES = 600;
  localparam int  CFG_CHECK_CYCLES  = 240;
  localparam real DRIVE_SKEW        = 0.1;
  localparam int  REPORT_LIMIT      = 10;

  logic         core_clk = 1'b0;
  logic         cfg_clk  = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n  = 1'b0;

  wire                     s_axis_op_tready;
  wire  [255:0]            m_axis_res_tdata;
  wire                     m_axis_res_tvalid;
  wire                     m_axis_res_tlast;
  wire                     reg_ack;
  wire  [31:0]             reg_rdata;
  wire                     reg_err;
  wire                     reg_irq;
  wire  [SCAN_CHAINS-1:0]  scan_out;

  // Design under test, every input but the clocks and resets held low
  lamphun_gemm dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .s_axis_op_tdata   (256'd0),
    .s_axis_op_tvalid  (1'b0),
    .s_axis_op_tlast   (1'b0),
    .s_axis_op_tready  (s_axis_op_tready),
    .m_axis_res_tdata  (m_axis_res_tdata),
    .m_axis_res_tvalid (m_axis_res_tvalid),
    .m_axis_res_tlast  (m_axis_res_tlast),
    .m_axis_res_tready (1'b0),
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_rst_n),
    .reg_req           (1'b0),
    .reg_we            (1'b0),
    .reg_addr          (8'd0),
    .reg_wdata         (32'd0),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .reg_err           (reg_err),
    .reg_irq           (reg_irq),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           ({SCAN_CHAINS{1'b0}}),
    .scan_out          (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  initial begin
    #(CFG_PHASE);
    forever #(CFG_PERIOD / 2) cfg_clk = !cfg_clk;
  end

  // --------------------------------------------------------------------------
  // Resets at their minimum lengths
  // --------------------------------------------------------------------------
  bit core_checking = 1'b0;
  bit cfg_checking  = 1'b0;
  int core_cycle    = 0;
  int cfg_cycle     = 0;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(DRIVE_SKEW) core_rst_n = 1'b1;
    core_checking = 1'b1;
  end

  initial begin
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    #(DRIVE_SKEW) cfg_rst_n = 1'b1;
    cfg_checking = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Checks, half a period after each rising edge
  // --------------------------------------------------------------------------
  int unknown_samples = 0;
  int unknown_by_output [string];

  function automatic void check(string domain, int cycle, string name, logic [255:0] value);
    if ($isunknown(value)) begin
      unknown_samples++;
      if (unknown_by_output.exists(name)) unknown_by_output[name]++;
      else unknown_by_output[name] = 1;
      if (unknown_samples <= REPORT_LIMIT) begin
        $display("%s cycle %0d after reset: %s is %0h", domain, cycle, name, value);
      end
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_checking && core_cycle < CORE_CHECK_CYCLES) begin
      check("core_clk", core_cycle, "s_axis_op_tready", s_axis_op_tready);
      check("core_clk", core_cycle, "m_axis_res_tvalid", m_axis_res_tvalid);
      check("core_clk", core_cycle, "m_axis_res_tlast", m_axis_res_tlast);
      check("core_clk", core_cycle, "scan_out", scan_out);
      if (m_axis_res_tvalid === 1'b1) check("core_clk", core_cycle, "m_axis_res_tdata", m_axis_res_tdata);
      core_cycle++;
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_checking && cfg_cycle < CFG_CHECK_CYCLES) begin
      check("cfg_clk", cfg_cycle, "reg_ack", reg_ack);
      check("cfg_clk", cfg_cycle, "reg_err", reg_err);
      check("cfg_clk", cfg_cycle, "reg_irq", reg_irq);
      if (reg_ack === 1'b1) check("cfg_clk", cfg_cycle, "reg_rdata", reg_rdata);
      cfg_cycle++;
    end
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  initial begin
    wait (core_cycle == CORE_CHECK_CYCLES && cfg_cycle == CFG_CHECK_CYCLES);
    foreach (unknown_by_output[name]) begin
      $display("x check: %s unknown in %0d samples", name, unknown_by_output[name]);
    end
    if (unknown_samples > 0) begin
      $error("x check: %0d unknown output samples in %0d core_clk and %0d cfg_clk cycles after reset",
             unknown_samples, CORE_CHECK_CYCLES, CFG_CHECK_CYCLES);
    end else begin
      $display("x check: every control output known for %0d core_clk and %0d cfg_clk cycles after reset",
               CORE_CHECK_CYCLES, CFG_CHECK_CYCLES);
    end
    $finish;
  end

endmodule
