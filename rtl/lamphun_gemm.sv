// ============================================================================
// lamphun_gemm.sv : Lamphun-GEMM top level
// ============================================================================

module lamphun_gemm (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic [255:0] s_axis_op_tdata,
  input  logic         s_axis_op_tvalid,
  input  logic         s_axis_op_tlast,
  output logic         s_axis_op_tready,

  output logic [255:0] m_axis_res_tdata,
  output logic         m_axis_res_tvalid,
  output logic         m_axis_res_tlast,
  input  logic         m_axis_res_tready,

  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_err,
  output logic         reg_irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [49:0]  scan_in,
  output logic [49:0]  scan_out
);

  localparam int TILES            = 8;
  localparam int COLUMNS_PER_TILE = 5;
  localparam int COLUMNS          = TILES * COLUMNS_PER_TILE;
  localparam int PLANES           = 7;
  localparam int SLICE_BITS       = 8 * COLUMNS_PER_TILE;
  localparam int PLANE_BITS       = TILES * SLICE_BITS;
  localparam int ROW_BITS         = PLANES * PLANE_BITS;
  localparam int B_MACROS         = 9;

  localparam logic [1:0] OP_IDLE = 2'b00;

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------
  logic core_reset_n;

  lamphun_reset_sync u_core_reset (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  // --------------------------------------------------------------------------
  // Loader
  // --------------------------------------------------------------------------
  logic [1:0]                   a_write_enable;
  logic [7:0]                   a_write_address;
  logic [2*64-1:0]              a_write_data;
  logic                         b_write_enable;
  logic [5:0]                   b_write_address;
  logic [B_MACROS*256-1:0]      b_write_data;
  logic                         block_ready;
  logic [6:0]                   block_k;
  logic [8*12-1:0]              row_exponent;
  logic [COLUMNS*12-1:0]        column_exponent;
  logic [7:0]                   row_special;
  logic [COLUMNS-1:0]           column_special;
  logic                         block_taken;
  logic                         load_allowed;
  logic                         special_event;
  logic                         range_event;
  logic                         malformed_event;

  lamphun_loader u_loader (
    .clock            (core_clk),
    .rst_n            (core_reset_n),
    .test_mode        (test_mode),
    .s_axis_op_tdata  (s_axis_op_tdata),
    .s_axis_op_tvalid (s_axis_op_tvalid),
    .s_axis_op_tlast  (s_axis_op_tlast),
    .s_axis_op_tready (s_axis_op_tready),
    .a_write_enable   (a_write_enable),
    .a_write_address  (a_write_address),
    .a_write_data     (a_write_data),
    .b_write_enable   (b_write_enable),
    .b_write_address  (b_write_address),
    .b_write_data     (b_write_data),
    .block_ready      (block_ready),
    .block_k          (block_k),
    .row_exponent     (row_exponent),
    .column_exponent  (column_exponent),
    .row_special      (row_special),
    .column_special   (column_special),
    .block_taken      (block_taken),
    .load_allowed     (load_allowed),
    .special_event    (special_event),
    .range_event      (range_event),
    .malformed_event  (malformed_event)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  logic [1:0]  a_read;
  logic [7:0]  a_read_address;
  logic [8:0]  b_read;
  logic [6:0]  b_select;
  logic [5:0]  b_read_address;
  logic [1:0]  operation;
  logic        array_enable_request;
  logic        sequencer_drain_request;
  logic        computing;
  logic [10:0] compute_cycles;
  logic        readout_reading;
  logic        results_ready;

  lamphun_sequencer u_sequencer (
    .clock           (core_clk),
    .reset_n         (core_reset_n),
    .block_ready     (block_ready),
    .block_k         (block_k),
    .block_taken     (block_taken),
    .load_allowed    (load_allowed),
    .readout_reading (readout_reading),
    .results_ready   (results_ready),
    .a_read          (a_read),
    .a_address       (a_read_address),
    .b_read          (b_read),
    .b_select        (b_select),
    .b_address       (b_read_address),
    .operation       (operation),
    .array_enable    (array_enable_request),
    .drain_request   (sequencer_drain_request),
    .computing       (computing),
    .compute_cycles  (compute_cycles)
  );

  // --------------------------------------------------------------------------
  // A memories
  // --------------------------------------------------------------------------
  // Loader writes and sequencer reads never meet, because a block is read
  // only once it is fully written and the next header waits for its last
  // product.
  logic [63:0] a_read_data [2];

  for (genvar index = 0; index < 2; index++) begin : g_a_memory
    lamphun_sram_256x64 u_memory (
      .clock        (core_clk),
      .chip_enable  (a_write_enable[index] || a_read[index]),
      .write_enable (a_write_enable[index]),
      .address      (a_write_enable[index] ? a_write_address : a_read_address),
      .write_data   (a_write_data[index*64 +: 64]),
      .read_data    (a_read_data[index])
    );
  end

  // --------------------------------------------------------------------------
  // B memories
  // --------------------------------------------------------------------------
  // The nine macros hold the 2,240-bit row word of each k. The top 64 bits
  // of the last macro are written as zero and never read.
  logic [5:0]              b_address;
  logic [B_MACROS*256-1:0] b_read_data;
  logic                    b_spare_unused;

  assign b_address      = b_write_enable ? b_write_address : b_read_address;
  assign b_spare_unused = ^b_read_data[B_MACROS*256-1:ROW_BITS];

  for (genvar index = 0; index < B_MACROS; index++) begin : g_b_memory
    lamphun_sram_64x256 u_memory (
      .clock        (core_clk),
      .chip_enable  (b_write_enable || b_read[index]),
      .write_enable (b_write_enable),
      .address      (b_address),
      .write_data   (b_write_data[index*256 +: 256]),
      .read_data    (b_read_data[index*256 +: 256])
    );
  end

  // --------------------------------------------------------------------------
  // Feed strip
  // --------------------------------------------------------------------------
  logic             drain_request;
  logic [TILES-1:0] array_enable;
  logic [TILES-1:0] drain_shift;
  logic [TILES-1:0] tile_reset_n;
  logic             readout_drain_request;

  assign drain_request = sequencer_drain_request || readout_drain_request;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_strip
    lamphun_feed_strip u_strip (
      .clock           (core_clk),
      .reset_n         (core_reset_n),
      .array_enable_in (array_enable_request),
      .drain_shift_in  (drain_request),
      .array_enable    (array_enable[tile]),
      .drain_shift     (drain_shift[tile]),
      .tile_reset_n    (tile_reset_n[tile])
    );
  end

  // --------------------------------------------------------------------------
  // West feed
  // --------------------------------------------------------------------------
  // The macros' outputs are valid one cycle after the read, so the operation
  // code and the macro select wait one cycle before the west register.
  logic [1:0]  operation_delayed;
  logic [1:0]  a_select;
  logic        west_clock;
  logic [63:0] west_digits;
  logic [1:0]  west_operation;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      operation_delayed <= OP_IDLE;
      a_select          <= 2'b00;
    end else begin
      operation_delayed <= operation;
      a_select          <= a_read;
    end
  end

  lamphun_clock_gate u_west_gate (
    .clock       (core_clk),
    .enable      (array_enable[0] || !core_reset_n),
    .test_enable (test_mode),
    .gated_clock (west_clock)
  );

  always_ff @(posedge west_clock) begin
    if (!core_reset_n) begin
      west_operation <= OP_IDLE;
    end else begin
      west_operation <= operation_delayed;
    end
  end

  always_ff @(posedge west_clock) begin
    west_digits <= (a_read_data[0] & {64{a_select[0]}}) | (a_read_data[1] & {64{a_select[1]}});
  end

  // --------------------------------------------------------------------------
  // B feed
  // --------------------------------------------------------------------------
  logic [TILES*SLICE_BITS-1:0] b_north;

  lamphun_b_feed #(
    .TILES            (TILES),
    .PLANES           (PLANES),
    .COLUMNS_PER_TILE (COLUMNS_PER_TILE)
  ) u_b_feed (
    .clock        (core_clk),
    .test_mode    (test_mode),
    .array_enable (array_enable),
    .plane_select (b_select),
    .row_word     (b_read_data[ROW_BITS-1:0]),
    .b_north      (b_north)
  );

  // --------------------------------------------------------------------------
  // Tiles
  // --------------------------------------------------------------------------
  logic [63:0] a_chain     [TILES+1];
  logic [1:0]  op_chain    [TILES+1];
  logic [63:0] drain_chain [TILES+1];

  assign a_chain[0]         = west_digits;
  assign op_chain[0]        = west_operation;
  assign drain_chain[TILES] = 64'd0;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    lamphun_tile u_tile (
      .core_clk       (core_clk),
      .rst_n          (tile_reset_n[tile]),
      .array_en       (array_enable[tile]),
      .drain_shift    (drain_shift[tile]),
      .a_west_in      (a_chain[tile]),
      .op_west_in     (op_chain[tile]),
      .a_east_out     (a_chain[tile+1]),
      .op_east_out    (op_chain[tile+1]),
      .b_north_in     (b_north[tile*SLICE_BITS +: SLICE_BITS]),
      .drain_west_out (drain_chain[tile]),
      .drain_east_in  (drain_chain[tile+1]),
      .scan_en        (scan_en),
      .test_mode      (test_mode),
      .scan_in        (scan_in[4*tile +: 4]),
      .scan_out       (scan_out[4*tile +: 4])
    );
  end

  // --------------------------------------------------------------------------
  // Readout
  // --------------------------------------------------------------------------
  logic         result_chip_enable;
  logic         result_write_enable;
  logic [7:0]   result_address;
  logic [127:0] result_write_data;
  logic [127:0] result_read_data;
  logic         exponent_chip_enable;
  logic         exponent_write_enable;
  logic [5:0]   exponent_address;
  logic [20:0]  exponent_write_data;
  logic [20:0]  exponent_read_data;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_last;
  logic         beat_overflow;
  logic         beat_underflow;
  logic         beat_ready;

  lamphun_readout u_readout (
    .clock                 (core_clk),
    .reset_n               (core_reset_n),
    .test_mode             (test_mode),
    .block_taken           (block_taken),
    .results_ready         (results_ready),
    .reading               (readout_reading),
    .drain_request         (readout_drain_request),
    .drain_shift           (drain_shift[0]),
    .drain_word            (drain_chain[0]),
    .row_exponent          (row_exponent),
    .column_exponent       (column_exponent),
    .row_special           (row_special),
    .column_special        (column_special),
    .result_chip_enable    (result_chip_enable),
    .result_write_enable   (result_write_enable),
    .result_address        (result_address),
    .result_write_data     (result_write_data),
    .result_read_data      (result_read_data),
    .exponent_chip_enable  (exponent_chip_enable),
    .exponent_write_enable (exponent_write_enable),
    .exponent_address      (exponent_address),
    .exponent_write_data   (exponent_write_data),
    .exponent_read_data    (exponent_read_data),
    .beat_valid            (beat_valid),
    .beat_data             (beat_data),
    .beat_last             (beat_last),
    .beat_overflow         (beat_overflow),
    .beat_underflow        (beat_underflow),
    .beat_ready            (beat_ready)
  );

  lamphun_sram_256x128 u_result_memory (
    .clock        (core_clk),
    .chip_enable  (result_chip_enable),
    .write_enable (result_write_enable),
    .address      (result_address),
    .write_data   (result_write_data),
    .read_data    (result_read_data)
  );

  lamphun_sram_64x21 u_exponent_memory (
    .clock        (core_clk),
    .chip_enable  (exponent_chip_enable),
    .write_enable (exponent_write_enable),
    .address      (exponent_address),
    .write_data   (exponent_write_data),
    .read_data    (exponent_read_data)
  );

  // --------------------------------------------------------------------------
  // Result port
  // --------------------------------------------------------------------------
  logic        overflow_event;
  logic        underflow_event;
  logic        block_done;
  logic [31:0] block_cycles;

  lamphun_result_port u_result_port (
    .clock             (core_clk),
    .reset_n           (core_reset_n),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_last         (beat_last),
    .beat_overflow     (beat_overflow),
    .beat_underflow    (beat_underflow),
    .beat_ready        (beat_ready),
    .compute_cycles    (compute_cycles),
    .m_axis_res_tdata  (m_axis_res_tdata),
    .m_axis_res_tvalid (m_axis_res_tvalid),
    .m_axis_res_tlast  (m_axis_res_tlast),
    .m_axis_res_tready (m_axis_res_tready),
    .overflow_event    (overflow_event),
    .underflow_event   (underflow_event),
    .block_done        (block_done),
    .block_cycles      (block_cycles)
  );

  // --------------------------------------------------------------------------
  // Busy
  // --------------------------------------------------------------------------
  // The loader shows no state until block_ready, so a packet counts as
  // loading from its first accepted beat until 31 cycles after its last,
  // which covers the loader's pipeline up to block_ready.
  localparam logic [4:0] LOAD_HOLD_CYCLES = 5'd31;

  logic       operand_valid_seen;
  logic       operand_ready_seen;
  logic       operand_last_seen;
  logic       packet_open;
  logic [4:0] load_hold;
  logic [1:0] blocks_in_readout;
  logic       busy;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      operand_valid_seen <= 1'b0;
      operand_ready_seen <= 1'b0;
      operand_last_seen  <= 1'b0;
      packet_open        <= 1'b0;
      load_hold          <= 5'd0;
      blocks_in_readout  <= 2'd0;
      busy               <= 1'b0;
    end else begin
      operand_valid_seen <= s_axis_op_tvalid;
      operand_ready_seen <= s_axis_op_tready;
      operand_last_seen  <= s_axis_op_tlast;

      if (operand_valid_seen && operand_ready_seen) begin
        packet_open <= !operand_last_seen;
      end

      if (operand_valid_seen && operand_ready_seen && operand_last_seen) begin
        load_hold <= LOAD_HOLD_CYCLES;
      end else if (load_hold != 5'd0) begin
        load_hold <= load_hold - 5'd1;
      end

      blocks_in_readout <= blocks_in_readout + 2'(results_ready) - 2'(block_done);

      busy <= packet_open || (load_hold != 5'd0) || block_ready || computing || results_ready
           || (blocks_in_readout != 2'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------
  lamphun_register_port u_register_port (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .test_mode      (test_mode),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_err        (reg_err),
    .reg_irq        (reg_irq),
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .event_pulse    ({underflow_event, overflow_event, malformed_event, range_event, special_event}),
    .block_done     (block_done),
    .compute_cycles (block_cycles),
    .busy           (busy)
  );

  // --------------------------------------------------------------------------
  // Top-level scan chains
  // --------------------------------------------------------------------------
  // Chains 32 to 49 are stitched in the layout flow.
  logic scan_unused;

  assign scan_unused     = ^scan_in[49:32];
  assign scan_out[49:32] = 18'd0;

endmodule
