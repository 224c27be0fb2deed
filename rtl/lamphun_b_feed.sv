// ============================================================================
// lamphun_b_feed.sv : B plane select and delay above each tile
// ============================================================================

module lamphun_b_feed #(
  parameter int TILES            = 8,
  parameter int PLANES           = 7,
  parameter int COLUMNS_PER_TILE = 5,
  parameter int WEST_PLANES      = 4
) (
  input  logic                                       clock,
  input  logic                                       test_mode,
  input  logic [TILES-1:0]                           array_enable,
  input  logic [PLANES-1:0]                          plane_select,
  input  logic [PLANES*TILES*8*COLUMNS_PER_TILE-1:0] row_word,
  output logic [TILES*8*COLUMNS_PER_TILE-1:0]        b_north
);

  localparam int SLICE_BITS  = 8 * COLUMNS_PER_TILE;
  localparam int PLANE_BITS  = TILES * SLICE_BITS;
  localparam int EAST_PLANES = PLANES - WEST_PLANES;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile

    // ------------------------------------------------------------------------
    // Plane select
    // ------------------------------------------------------------------------
    // Planes 0-3 lie west of the keep-out and planes 4-6 east of it. Each
    // part is chosen beside its macros with its own copy of the select, so
    // only the far part's result crosses the keep-out. The select is one-hot,
    // or zero for idle and flush steps, which then feed zero digits.
    logic [WEST_PLANES-1:0] west_select;
    logic [EAST_PLANES-1:0] east_select;
    (* keep *) logic [SLICE_BITS-1:0] west_partial;
    (* keep *) logic [SLICE_BITS-1:0] east_partial;
    logic [SLICE_BITS-1:0]  selected;

    always_ff @(posedge clock) begin
      west_select <= plane_select[WEST_PLANES-1:0];
      east_select <= plane_select[PLANES-1:WEST_PLANES];
    end

    always_comb begin
      west_partial = '0;
      for (int plane = 0; plane < WEST_PLANES; plane++) begin
        west_partial |= row_word[plane*PLANE_BITS + tile*SLICE_BITS +: SLICE_BITS] & {SLICE_BITS{west_select[plane]}};
      end
    end

    always_comb begin
      east_partial = '0;
      for (int plane = 0; plane < EAST_PLANES; plane++) begin
        east_partial |= row_word[(WEST_PLANES+plane)*PLANE_BITS + tile*SLICE_BITS +: SLICE_BITS]
                      & {SLICE_BITS{east_select[plane]}};
      end
    end

    assign selected = west_partial | east_partial;

    // ------------------------------------------------------------------------
    // Slice and delay registers
    // ------------------------------------------------------------------------
    logic                  feed_clock;
    logic [SLICE_BITS-1:0] slice;

    lamphun_clock_gate u_gate (
      .clock       (clock),
      .enable      (array_enable[tile]),
      .test_enable (test_mode),
      .gated_clock (feed_clock)
    );

    always_ff @(posedge feed_clock) begin
      slice <= selected;
    end

    if (tile == 0) begin : g_direct
      assign b_north[0 +: SLICE_BITS] = slice;
    end else begin : g_delay
      logic [SLICE_BITS-1:0] delay [2*tile];

      always_ff @(posedge feed_clock) begin
        delay[0] <= slice;
        for (int stage = 1; stage < 2 * tile; stage++) begin
          delay[stage] <= delay[stage-1];
        end
      end

      assign b_north[tile*SLICE_BITS +: SLICE_BITS] = delay[2*tile-1];
    end
  end

endmodule
