// ============================================================================
// reset_miter.sv : tile against a mutant copy under the top's drive
// ============================================================================

module reset_miter (
  input logic        core_clk,
  input logic        rst_n,
  input logic        array_en,
  input logic        drain_shift,
  input logic [63:0] a_west_in,
  input logic [1:0]  op_west_in,
  input logic [39:0] b_north_in,
  input logic [63:0] drain_east_in
);

  localparam logic [1:0] OP_IDLE  = 2'b00;
  localparam logic [1:0] OP_START = 2'b01;
  localparam logic [1:0] OP_NEXT  = 2'b11;

  localparam int RESET_CYCLES = 32;

  // --------------------------------------------------------------------------
  // Tile and mutant
  // --------------------------------------------------------------------------
  // One solver step is one core_clk cycle. The proof script makes every
  // register of both copies a core_clk register enabled by its clock gate's
  // enable, and holds scan and test mode at 0.
  logic [63:0] a_east_original,  a_east_mutant;
  logic [1:0]  op_east_original, op_east_mutant;
  logic [63:0] drain_original,   drain_mutant;
  logic [3:0]  scan_original,    scan_mutant;
  logic        mutant_rst_n;

`ifdef MUTANT_RESET_STUCK
  assign mutant_rst_n = 1'b1;
`else
  assign mutant_rst_n = rst_n;
`endif

  lamphun_tile original (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .array_en       (array_en),
    .drain_shift    (drain_shift),
    .a_west_in      (a_west_in),
    .op_west_in     (op_west_in),
    .a_east_out     (a_east_original),
    .op_east_out    (op_east_original),
    .b_north_in     (b_north_in),
    .drain_west_out (drain_original),
    .drain_east_in  (drain_east_in),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_original)
  );

  lamphun_tile_mutant mutant (
    .core_clk       (core_clk),
    .rst_n          (mutant_rst_n),
    .array_en       (array_en),
    .drain_shift    (drain_shift),
    .a_west_in      (a_west_in),
    .op_west_in     (op_west_in),
    .a_east_out     (a_east_mutant),
    .op_east_out    (op_east_mutant),
    .b_north_in     (b_north_in),
    .drain_west_out (drain_mutant),
    .drain_east_in  (drain_east_in),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_mutant)
  );

  // --------------------------------------------------------------------------
  // Drive of the top
  // --------------------------------------------------------------------------
  // Power-up counts as a reset, because the top is always reset first.
  logic [5:0] reset_length = 6'd0;
  logic       awaiting_start = 1'b1;
  logic       drain_held = 1'b1;
  logic [1:0] next_age = 2'd0;
  logic       array_en_before = 1'b0;
  logic [1:0] since_reset = 2'd2;
  logic [1:0] idle_edges = 2'd0;

  always @(posedge core_clk) begin
    array_en_before <= array_en;
    since_reset <= !rst_n ? 2'd0 : (since_reset == 2'd2) ? 2'd2 : since_reset + 2'd1;
    if (rst_n && array_en) idle_edges <= (op_west_in != OP_IDLE) ? 2'd0 : (idle_edges == 2'd2) ? 2'd2 : idle_edges + 2'd1;
    if (!rst_n) begin
      reset_length   <= (reset_length == 6'd63) ? 6'd63 : reset_length + 6'd1;
      awaiting_start <= 1'b1;
      drain_held     <= 1'b1;
      next_age       <= 2'd0;
    end else begin
      reset_length <= 6'd0;
      if (array_en && op_west_in == OP_START) awaiting_start <= 1'b0;
      if (drain_held && array_en && op_west_in == OP_NEXT && next_age == 2'd0) next_age <= 2'd1;
      else if (next_age == 2'd1) next_age <= 2'd2;
      else if (next_age == 2'd2) drain_held <= 1'b0;
    end
  end

  always @* begin
    // A reset lasts at least its specified length
    if (reset_length != 6'd0 && rst_n) assume (reset_length >= 6'(RESET_CYCLES));

    // The strip clears array_en and drain_shift with the tile's reset, and
    // no block can start in the two cycles after it
    if (!rst_n) assume (!array_en && !drain_shift);
    if (since_reset != 2'd2) assume (!array_en);

    // The array's codes stand at IDLE while it is stopped, and it stops
    // only after two edges of IDLE, when its codes have left the tile
    if (rst_n && !array_en) assume (op_west_in == OP_IDLE);
    if (rst_n && array_en_before && !array_en) assume (idle_edges == 2'd2);

    // After a reset the first code is START
`ifndef WITHOUT_START_RULE
    if (awaiting_start) assume (op_west_in == OP_IDLE || op_west_in == OP_START);
`endif

    // No drain shift after a reset until the first NEXT has loaded the emit registers
    if (drain_held) assume (!drain_shift);
  end

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------
  // The multipliers are cut to free values, so equal digits must still give
  // equal products on both sides.
  for (genvar row = 0; row < 8; row++) begin : product_row
    for (genvar column = 0; column < 5; column++) begin : product_column
      always @* begin
        if (mutant.row[row].column[column].mac.a_digit == original.row[row].column[column].mac.a_digit &&
            mutant.row[row].column[column].mac.b_digit == original.row[row].column[column].mac.b_digit) begin
          assume (mutant.row[row].column[column].mac.product_value == original.row[row].column[column].mac.product_value);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Steps of the argument for a row left out of reset
  // --------------------------------------------------------------------------
  // The row's code differs only until the array clock next runs out of
  // reset, its accumulators only until it next loads START, and its emit
  // registers never. Each step is proved with the outputs, and helps the
  // solver to them.
`ifdef MUTANT_ROW
  localparam int ROW = `MUTANT_ROW;

  logic row_loaded  = 1'b1;
  logic row_started = 1'b1;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      row_loaded  <= 1'b0;
      row_started <= 1'b0;
    end else if (array_en) begin
      row_loaded <= 1'b1;
      if (original.op_accumulate_row[ROW] == OP_START) row_started <= 1'b1;
    end
  end

  for (genvar column = 0; column < 5; column++) begin : row_step
    always @* begin
      if (row_started) begin
        assert (mutant.row[ROW].column[column].mac.accumulator == original.row[ROW].column[column].mac.accumulator);
      end
      assert (mutant.row[ROW].column[column].mac.emit == original.row[ROW].column[column].mac.emit);
    end
  end

  always @* begin
    if (row_loaded) assert (mutant.op_accumulate_row[ROW] == original.op_accumulate_row[ROW]);
  end
`endif

  // --------------------------------------------------------------------------
  // Steps of the argument for a changed array clock
  // --------------------------------------------------------------------------
  // Once the array clock has run twice with array_en, both copies have taken
  // the same codes and digits; each row's accumulators agree once it has
  // loaded START, and the emit registers once the first NEXT after the reset
  // has loaded them.
`ifdef CLOCK_MUTANT
  logic [1:0] enabled_edges = 2'd0;
  logic [1:0] edges_since_reset = 2'd2;
  logic [7:0] rows_started = 8'hFF;

  always @(posedge core_clk) begin
    if (!rst_n || !array_en) enabled_edges <= 2'd0;
    else if (enabled_edges != 2'd2) enabled_edges <= enabled_edges + 2'd1;
    if (!rst_n) edges_since_reset <= 2'd0;
    else if (array_en && edges_since_reset != 2'd2) edges_since_reset <= edges_since_reset + 2'd1;
    for (int row = 0; row < 8; row++) begin
      if (!rst_n) rows_started[row] <= 1'b0;
      else if (array_en && original.op_accumulate_row[row] == OP_START) rows_started[row] <= 1'b1;
    end
  end

  always @* begin
    if (enabled_edges != 2'd0) begin
      assert (mutant.op_west == original.op_west);
      assert (mutant.a_west == original.a_west);
      assert (mutant.b_low_rows == original.b_low_rows && mutant.b_high_rows == original.b_high_rows);
    end
    if (enabled_edges == 2'd2) begin
      assert (mutant.op_accumulate == original.op_accumulate && mutant.op_east == original.op_east);
      assert (mutant.a_east == original.a_east);
      for (int row = 0; row < 8; row++) assert (mutant.op_accumulate_row[row] == original.op_accumulate_row[row]);
    end
  end

  // Codes that the original holds, which the induction needs
  always @* begin
    if ((enabled_edges == 2'd0 && since_reset == 2'd2) || idle_edges == 2'd2) begin
      assert (original.op_west == OP_IDLE && original.op_accumulate == OP_IDLE && original.op_east == OP_IDLE);
      for (int row = 0; row < 8; row++) assert (original.op_accumulate_row[row] == OP_IDLE);
    end
    if (next_age == 2'd2) assert (rows_started == 8'hFF);
    assert (next_age != 2'd3);
    if (!drain_held) assert (next_age == 2'd2);
    if (next_age != 2'd0) assert (!awaiting_start);
    if (rows_started != 8'h00) assert (edges_since_reset == 2'd2);
    if (edges_since_reset != 2'd0) assert (mutant.op_west == original.op_west);
    if (edges_since_reset == 2'd2) begin
      assert (mutant.op_west == original.op_west && mutant.op_accumulate == original.op_accumulate);
      assert (mutant.op_east == original.op_east);
      for (int row = 0; row < 8; row++) assert (mutant.op_accumulate_row[row] == original.op_accumulate_row[row]);
    end
  end

  for (genvar row = 0; row < 8; row++) begin : clock_row
    for (genvar column = 0; column < 5; column++) begin : clock_column
      always @* begin
        if (enabled_edges == 2'd2) begin
          assert (mutant.row[row].column[column].mac.product == original.row[row].column[column].mac.product);
        end
        if (rows_started[row]) begin
          assert (mutant.row[row].column[column].mac.accumulator == original.row[row].column[column].mac.accumulator);
        end
        if (!drain_held) begin
          assert (mutant.row[row].column[column].mac.emit == original.row[row].column[column].mac.emit);
        end
      end
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Outputs as the next tile and the readout take them
  // --------------------------------------------------------------------------
  // Tile 7's east outputs drive nothing.
  always @* begin
`ifndef LAST_TILE
    if (array_en) assert (op_east_mutant == op_east_original);
    if (array_en && op_east_original != OP_IDLE) assert (a_east_mutant == a_east_original);
`endif
    if (drain_shift) assert (drain_mutant == drain_original);
    assert (scan_mutant == scan_original);
  end

endmodule
