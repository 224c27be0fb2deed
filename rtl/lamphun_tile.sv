// ============================================================================
// lamphun_tile.sv : 8 x 5 array of digit multiply-accumulate cells
// ============================================================================

module lamphun_tile #(
  parameter int COLUMNS_PER_TILE = 5
) (
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic                          array_en,
  input  logic                          drain_shift,
  input  logic [63:0]                   a_west_in,
  input  logic [1:0]                    op_west_in,
  output logic [63:0]                   a_east_out,
  output logic [1:0]                    op_east_out,
  input  logic [8*COLUMNS_PER_TILE-1:0] b_north_in,
  output logic [63:0]                   drain_west_out,
  input  logic [63:0]                   drain_east_in,
  // Scan chains are stitched in the layout flow, so these pins are left open here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                          scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                    scan_out
);

  localparam int ROWS = 8;

  localparam logic [1:0] OP_IDLE = 2'b00;
  localparam logic [1:0] OP_NEXT = 2'b11;

  if (COLUMNS_PER_TILE < 3 || COLUMNS_PER_TILE > 5) begin : column_check
    $error("COLUMNS_PER_TILE must lie between 3 and 5");
  end

  logic                          array_clock_enable;
  logic                          array_clock;
  logic                          emission_load;
  logic                          drain_clock_enable;
  logic                          drain_clock;
  logic [63:0]                   a_west;
  logic [1:0]                    op_west;
  logic [1:0]                    op_accumulate;
  logic [1:0]                    op_accumulate_row [ROWS];
  logic [63:0]                   a_east;
  logic [1:0]                    op_east;
  logic [8*COLUMNS_PER_TILE-1:0] b_low_rows;
  logic [8*COLUMNS_PER_TILE-1:0] b_high_rows;
  logic [63:0]                   drain_stage [COLUMNS_PER_TILE+1];

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  // The array clock also runs in reset, so the op registers clear while array_en is low.
  assign array_clock_enable = array_en | !rst_n;

  lamphun_clock_gate array_gate (
    .clock       (core_clk),
    .enable      (array_clock_enable),
    .test_enable (test_mode),
    .gated_clock (array_clock)
  );

  assign emission_load = array_en & (op_accumulate == OP_NEXT);
  assign drain_clock_enable = drain_shift | emission_load;

  lamphun_clock_gate drain_gate (
    .clock       (core_clk),
    .enable      (drain_clock_enable),
    .test_enable (test_mode),
    .gated_clock (drain_clock)
  );

  // --------------------------------------------------------------------------
  // Edge registers
  // --------------------------------------------------------------------------

  // West A and north B. The two B copies are equal by design, one for each half
  // column to split the multiplier fanout, so synthesis must keep both.
  always_ff @(posedge array_clock) begin
    a_west <= a_west_in;
    b_low_rows <= b_north_in;
    b_high_rows <= b_north_in;
  end

  // East A
  always_ff @(posedge array_clock) begin
    a_east <= a_west;
  end

  // Op pipeline. op_east equals op_accumulate but sits at the east edge for the
  // hop, so it must not be merged either. The accumulate stage's code is also
  // held once for each row, and each copy drives the addend select and enable
  // of its row's five cells only: one register driving all 40 cells put four
  // stages of fan-out buffers ahead of the 32-bit add (specification, section
  // 15). op_accumulate itself still makes the emission load. Synthesis keeps
  // every register unmerged, so the copies stay.
  always_ff @(posedge array_clock) begin
    if (!rst_n) begin
      op_west <= OP_IDLE;
      op_accumulate <= OP_IDLE;
      op_east <= OP_IDLE;
      for (int r = 0; r < ROWS; r++) op_accumulate_row[r] <= OP_IDLE;
    end else begin
      op_west <= op_west_in;
      op_accumulate <= op_west;
      op_east <= op_west;
      for (int r = 0; r < ROWS; r++) op_accumulate_row[r] <= op_west;
    end
  end

  assign a_east_out = a_east;
  assign op_east_out = op_east;

  // --------------------------------------------------------------------------
  // Cell array
  // --------------------------------------------------------------------------

  for (genvar r = 0; r < ROWS; r++) begin : row
    for (genvar c = 0; c < COLUMNS_PER_TILE; c++) begin : column
      lamphun_tile_cell mac (
        .array_clock   (array_clock),
        .drain_clock   (drain_clock),
        .a_digit       (a_west[8*r +: 8]),
        .b_digit       (r < ROWS / 2 ? b_low_rows[8*c +: 8] : b_high_rows[8*c +: 8]),
        .op_accumulate (op_accumulate_row[r]),
        .emission_load (emission_load),
        .drain_in      (drain_stage[c+1][8*r +: 8]),
        .emit          (drain_stage[c][8*r +: 8])
      );
    end
  end

  // --------------------------------------------------------------------------
  // Drain
  // --------------------------------------------------------------------------

  assign drain_stage[COLUMNS_PER_TILE] = drain_east_in;
  assign drain_west_out = drain_stage[0];

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  assign scan_out = '0;

endmodule
