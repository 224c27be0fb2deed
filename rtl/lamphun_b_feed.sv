// ============================================================================
// lamphun_b_feed.sv : B plane select and delay above each tile
// ============================================================================

module lamphun_b_feed #(
  parameter int TILES            = 8,
  parameter int PLANES           = 7,
  parameter int COLUMNS_PER_TILE = 5,
  parameter int WEST_PLANES      = 4,
  parameter int MACRO_BITS       = 256
) (
  input  logic                                       clock,
  input  logic                                       test_mode,
  input  logic [TILES-1:0]                           array_enable,
  input  logic [PLANES-1:0]                          plane_select,
  input  logic [PLANES*TILES*8*COLUMNS_PER_TILE-1:0] row_word,
  output logic [TILES*8*COLUMNS_PER_TILE-1:0]        b_north
);

  localparam int SLICE_BITS    = 8 * COLUMNS_PER_TILE;
  localparam int PLANE_BITS    = TILES * SLICE_BITS;
  localparam int WEST_MACROS   = (WEST_PLANES * PLANE_BITS + MACRO_BITS - 1) / MACRO_BITS;
  localparam int WEST_CHANNELS = (WEST_MACROS + 1) / 2;
  localparam int CHANNELS      = WEST_CHANNELS + ((PLANES * PLANE_BITS + MACRO_BITS - 1) / MACRO_BITS - WEST_MACROS + 1) / 2;

  // --------------------------------------------------------------------------
  // Staging channels
  // --------------------------------------------------------------------------
  // The B macros stand in pairs whose pin edges face one channel, counted
  // from the west in each group: macros 0 and 1, 2 and 3, then 4 alone west
  // of the keep-out, and 5 and 6, 7 and 8 east of it.
  function automatic int macro_channel(int macro);
    return macro < WEST_MACROS ? macro / 2 : WEST_CHANNELS + (macro - WEST_MACROS) / 2;
  endfunction

  function automatic int bit_channel(int plane, int tile, int index);
    return macro_channel((plane * PLANE_BITS + tile * SLICE_BITS + index) / MACRO_BITS);
  endfunction

  function automatic bit plane_in_channel(int plane, int tile, int channel);
    for (int index = 0; index < SLICE_BITS; index++) begin
      if (bit_channel(plane, tile, index) == channel) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile

    // ------------------------------------------------------------------------
    // Plane select
    // ------------------------------------------------------------------------
    // Each bit picks one of seven planes, and its sources lie in up to four
    // macros. The select is built where the sources are: one partial for
    // each staging channel, with its own copy of the select, then one for
    // the planes west of the keep-out and one for those east of it, so only
    // the far part's result crosses the keep-out. The select is one-hot, or
    // zero for idle and flush steps, which then feed zero digits.
    (* keep *) logic [SLICE_BITS-1:0] channel_partial [CHANNELS];
    (* keep *) logic [SLICE_BITS-1:0] west_partial;
    (* keep *) logic [SLICE_BITS-1:0] east_partial;
    logic [SLICE_BITS-1:0]            selected;

    for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
      logic [PLANES-1:0] select;

      for (genvar plane = 0; plane < PLANES; plane++) begin : g_plane
        if (plane_in_channel(plane, tile, channel)) begin : g_used
          always_ff @(posedge clock) begin
            select[plane] <= plane_select[plane];
          end
        end else begin : g_unused
          assign select[plane] = 1'b0;
        end
      end

      always_comb begin
        channel_partial[channel] = '0;
        for (int plane = 0; plane < PLANES; plane++) begin
          for (int index = 0; index < SLICE_BITS; index++) begin
            if (bit_channel(plane, tile, index) == channel) begin
              channel_partial[channel][index] |= row_word[plane*PLANE_BITS + tile*SLICE_BITS + index] & select[plane];
            end
          end
        end
      end
    end

    always_comb begin
      west_partial = '0;
      east_partial = '0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (channel < WEST_CHANNELS) begin
          west_partial |= channel_partial[channel];
        end else begin
          east_partial |= channel_partial[channel];
        end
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
