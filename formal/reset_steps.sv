// ============================================================================
// reset_steps.sv : steps of the array clock argument, one at a time
// ============================================================================

module reset_steps (
  input logic        core_clk,
  input logic        rst_n,
  input logic        array_en,
  input logic        drain_shift,
  input logic [63:0] a_west_in,
  input logic [1:0]  op_west_in,
  input logic [39:0] b_north_in,
  input logic [63:0] drain_east_in,
  input logic [63:0] a_west_changed,
  input logic [1:0]  op_west_changed,
  input logic [63:0] drain_east_changed
);

  localparam logic [1:0] OP_IDLE  = 2'b00;
  localparam logic [1:0] OP_START = 2'b01;
  localparam logic [1:0] OP_NEXT  = 2'b11;

  localparam int RESET_CYCLES = 32;

  // --------------------------------------------------------------------------
  // Tile and changed copy
  // --------------------------------------------------------------------------
  // The changed copy is the mutant. In the downstream mode it is the tile
  // itself, fed the codes and digits that a mutant further west may send.
  logic [63:0] a_east_original,  a_east_changed;
  logic [1:0]  op_east_original, op_east_changed;
  logic [63:0] drain_original,   drain_changed;
  logic [3:0]  scan_original,    scan_changed;
  logic        changed_rst_n;
  logic [63:0] a_west_in_changed;
  logic [1:0]  op_west_in_changed;

`ifdef MUTANT_RESET_STUCK
  assign changed_rst_n = 1'b1;
`else
  assign changed_rst_n = rst_n;
`endif

`ifdef DOWNSTREAM
  assign a_west_in_changed  = a_west_changed;
  assign op_west_in_changed = op_west_changed;
`else
  assign a_west_in_changed  = a_west_in;
  assign op_west_in_changed = op_west_in;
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

  lamphun_tile_mutant changed (
    .core_clk       (core_clk),
    .rst_n          (changed_rst_n),
    .array_en       (array_en),
    .drain_shift    (drain_shift),
    .a_west_in      (a_west_in_changed),
    .op_west_in     (op_west_in_changed),
    .a_east_out     (a_east_changed),
    .op_east_out    (op_east_changed),
    .b_north_in     (b_north_in),
    .drain_west_out (drain_changed),
    .drain_east_in  (drain_east_changed),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_changed)
  );

  // --------------------------------------------------------------------------
  // Drive of the top
  // --------------------------------------------------------------------------
  // The rules of the bounded proofs, unchanged. Power-up counts as a reset.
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
    if (reset_length != 6'd0 && rst_n) assume (reset_length >= 6'(RESET_CYCLES));
    if (!rst_n) assume (!array_en && !drain_shift);
    if (since_reset != 2'd2) assume (!array_en);
    if (rst_n && !array_en) assume (op_west_in == OP_IDLE);
    if (rst_n && array_en_before && !array_en) assume (idle_edges == 2'd2);
`ifndef WITHOUT_START_RULE
    if (awaiting_start) assume (op_west_in == OP_IDLE || op_west_in == OP_START);
`endif
    if (drain_held) assume (!drain_shift);
  end

  // --------------------------------------------------------------------------
  // Neighbours
  // --------------------------------------------------------------------------
  // The east neighbour's drain word is read only while it shifts. In the
  // downstream mode the codes from the west may differ only while the tile
  // still awaits its START and the original's code is IDLE, and the digits
  // only beside an IDLE code, which is what the mutant's own proof asserts
  // of its east outputs.
  always @* begin
    if (drain_shift) assume (drain_east_changed == drain_east_in);
`ifdef DOWNSTREAM
    if (array_en && op_west_changed != op_west_in) assume (op_west_in == OP_IDLE && awaiting_start);
    if (array_en && op_west_in != OP_IDLE) assume (a_west_changed == a_west_in);
`endif
  end

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------
  for (genvar row = 0; row < 8; row++) begin : product_row
    for (genvar column = 0; column < 5; column++) begin : product_column
      always @* begin
        if (changed.row[row].column[column].mac.a_digit == original.row[row].column[column].mac.a_digit &&
            changed.row[row].column[column].mac.b_digit == original.row[row].column[column].mac.b_digit) begin
          assume (changed.row[row].column[column].mac.product_value == original.row[row].column[column].mac.product_value);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Progress after a reset
  // --------------------------------------------------------------------------
  // second_started is set once the original has moved START into its
  // accumulate stage, and east_started once it has applied it there, which
  // is also when the next tile takes it.
  logic       enabled_edge;
  logic [1:0] enabled_edges = 2'd0;
  logic [1:0] edges_since_reset = 2'd0;
  logic       second_started = 1'b0;
  logic       east_started = 1'b0;

  assign enabled_edge = rst_n && array_en;

  always @(posedge core_clk) begin
    if (!enabled_edge) enabled_edges <= 2'd0;
    else if (enabled_edges != 2'd2) enabled_edges <= enabled_edges + 2'd1;
    if (!rst_n) begin
      edges_since_reset <= 2'd0;
      second_started    <= 1'b0;
      east_started      <= 1'b0;
    end else if (array_en) begin
      if (edges_since_reset != 2'd2) edges_since_reset <= edges_since_reset + 2'd1;
      if (original.op_west == OP_START) second_started <= 1'b1;
      if (original.op_east == OP_START) east_started <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Step 1: the original's codes under the drive
  // --------------------------------------------------------------------------
  // Each property's label starts with its step. The proof of a step asserts
  // its own properties and assumes those of the steps before it.
  logic west_idle;
  logic second_idle;

  assign west_idle   = original.op_west == OP_IDLE;
  assign second_idle = original.op_accumulate == OP_IDLE;

  for (genvar row = 0; row < 8; row++) begin : original_row
    always @* drive_row_code: assert (original.op_accumulate_row[row] == original.op_accumulate);
  end

  always @* begin
    drive_east_code: assert (original.op_east == original.op_accumulate);

    if (awaiting_start) drive_west_awaiting: assert (west_idle && !second_started);
    if (!second_started) begin
      drive_second_awaiting: assert (second_idle && (awaiting_start || original.op_west == OP_START));
    end
    if (!east_started) drive_east_awaiting: assert (second_idle || original.op_accumulate == OP_START);
    if (east_started) drive_east_after_second: assert (second_started);
    if (second_started && !east_started) drive_start_at_second: assert (original.op_accumulate == OP_START);

    if (edges_since_reset == 2'd0) drive_no_edge: assert (west_idle && second_idle && awaiting_start);
    if (edges_since_reset == 2'd1) drive_one_edge: assert (second_idle);
    if (edges_since_reset != 2'd0) drive_edges_out_of_reset: assert (since_reset == 2'd2);
    if (second_started) drive_second_after_edges: assert (edges_since_reset == 2'd2);

    if (idle_edges != 2'd0) drive_idle_west: assert (west_idle);
    if (idle_edges == 2'd2) drive_idle_second: assert (second_idle);
    if (enabled_edges == 2'd0) drive_stopped: assert (west_idle && second_idle);
    if (enabled_edges == 2'd1) drive_one_enabled: assert (second_idle);
    if (enabled_edges != 2'd0) drive_enabled_before: assert (array_en_before && since_reset == 2'd2);

    drive_counters: assert (next_age != 2'd3 && edges_since_reset != 2'd3 && enabled_edges != 2'd3 &&
                            since_reset != 2'd3 && idle_edges != 2'd3);
    if (next_age == 2'd1) begin
      drive_next_at_west: assert (original.op_west == OP_NEXT && idle_edges == 2'd0 && array_en_before && drain_held);
    end
    if (next_age == 2'd2 && drain_held) begin
      drive_next_at_second: assert (original.op_accumulate == OP_NEXT && idle_edges != 2'd2 && array_en_before);
    end
    if (next_age != 2'd0) drive_next_after_start: assert (!awaiting_start);
    if (!drain_held) drive_drain_after_next: assert (next_age == 2'd2 && east_started);
  end

  // --------------------------------------------------------------------------
  // Step 2: codes and digits of both copies
  // --------------------------------------------------------------------------
  logic west_equal;
  logic digits_equal;
  logic b_equal;
  logic second_equal;
  logic east_digits_equal;

  assign west_equal        = changed.op_west == original.op_west;
  assign b_equal           = changed.b_low_rows == original.b_low_rows && changed.b_high_rows == original.b_high_rows;
  assign digits_equal      = changed.a_west == original.a_west && b_equal;
  assign east_digits_equal = changed.a_east == original.a_east;

  always @* begin
    second_equal = changed.op_accumulate == original.op_accumulate && changed.op_east == original.op_east;
    for (int row = 0; row < 8; row++) begin
      second_equal = second_equal && changed.op_accumulate_row[row] == original.op_accumulate_row[row];
    end
  end

  always @* begin
`ifdef CLOCK_STOPPED
    // The mutant's array clock stops in reset, so its registers keep what
    // they held until the first edges after the reset refill them.
    if (edges_since_reset != 2'd0) codes_west: assert (west_equal && digits_equal);
    if (edges_since_reset == 2'd2) codes_second: assert (second_equal && east_digits_equal);
`endif
`ifdef CLOCK_FREE
    // The mutant's array clock runs whenever the tile is out of reset, and
    // loads the IDLE codes that stand at its input while the array is stopped.
    if (since_reset != 2'd0) codes_west: assert (west_equal);
    if (since_reset == 2'd2) codes_second: assert (second_equal);
    if (enabled_edges != 2'd0) codes_digits: assert (digits_equal);
    if (enabled_edges == 2'd2) codes_east_digits: assert (east_digits_equal);
`endif
`ifdef DOWNSTREAM
    // Differences sit only in the slots ahead of START, where the original
    // holds IDLE.
    if (!west_equal) codes_west: assert (west_idle && awaiting_start);
    if (!second_equal) codes_second: assert (second_idle && !second_started);
    codes_b: assert (b_equal);
    if (changed.a_west != original.a_west) codes_digits: assert (west_idle);
    if (!east_digits_equal) codes_east_digits: assert (original.op_east == OP_IDLE);
`endif
  end

  // --------------------------------------------------------------------------
  // Step 3: products and accumulators
  // --------------------------------------------------------------------------
  // Each row's accumulators agree once START has been applied, since START
  // loads the product alone.
  for (genvar row = 0; row < 8; row++) begin : cell_row
    for (genvar column = 0; column < 5; column++) begin : cell_column
      logic product_equal;
      logic accumulator_equal;

      assign product_equal     = changed.row[row].column[column].mac.product ==
                                 original.row[row].column[column].mac.product;
      assign accumulator_equal = changed.row[row].column[column].mac.accumulator ==
                                 original.row[row].column[column].mac.accumulator;

      always @* begin
`ifdef CLOCK_STOPPED
        if (edges_since_reset == 2'd2) products_product: assert (product_equal);
`endif
`ifdef CLOCK_FREE
        if (enabled_edges == 2'd2) products_product: assert (product_equal);
`endif
`ifdef DOWNSTREAM
        if (!product_equal) products_product: assert (original.op_accumulate_row[row] == OP_IDLE);
`endif
        if (east_started) products_accumulator: assert (accumulator_equal);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Step 4: emit registers
  // --------------------------------------------------------------------------
  // The first NEXT after a reset loads every emit register from accumulators
  // that agree, ahead of any drain shift.
  for (genvar row = 0; row < 8; row++) begin : emit_row
    for (genvar column = 0; column < 5; column++) begin : emit_column
      always @* begin
        if (!drain_held) emit_register: assert (changed.row[row].column[column].mac.emit ==
                                                original.row[row].column[column].mac.emit);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Step 5: outputs as the next tile and the readout take them
  // --------------------------------------------------------------------------
  // For a mutant whose clock stops in reset, and for a tile east of it, the
  // east code may differ in the slots ahead of START, where the original's
  // is IDLE. Tile 7's east outputs drive nothing.
  always @* begin
`ifndef LAST_TILE
`ifdef EAST_EQUAL
    if (array_en) outputs_east_code: assert (op_east_changed == op_east_original);
`else
    if (array_en && op_east_changed != op_east_original) begin
      outputs_east_code: assert (op_east_original == OP_IDLE && !east_started);
    end
`endif
    if (array_en && op_east_original != OP_IDLE) outputs_east_digits: assert (a_east_changed == a_east_original);
`endif
    if (drain_shift) outputs_drain: assert (drain_changed == drain_original);
    outputs_scan: assert (scan_changed == scan_original);
  end

  // --------------------------------------------------------------------------
  // Reach
  // --------------------------------------------------------------------------
  // With every step assumed, a reset of the specified length must still be
  // able to leave the copies apart and a later block drain a result, so
  // that the steps are not met by an empty set of runs.
  logic reset_done = 1'b0;
  logic copies_apart = 1'b0;

  always @(posedge core_clk) begin
    if (rst_n && reset_length >= 6'(RESET_CYCLES)) reset_done <= 1'b1;
    if (reset_done && changed.row[0].column[0].mac.accumulator != original.row[0].column[0].mac.accumulator) begin
      copies_apart <= 1'b1;
    end
  end

  always @* begin
    reach_drain: cover (copies_apart && drain_shift && drain_original[7:0] != 8'd0);
  end

endmodule
