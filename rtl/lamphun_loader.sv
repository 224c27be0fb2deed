// ============================================================================
// lamphun_loader.sv : operand packet framing, conversion and staging
// ============================================================================

module lamphun_loader (
  input  logic               clock,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic [255:0]       s_axis_op_tdata,
  input  logic               s_axis_op_tvalid,
  input  logic               s_axis_op_tlast,
  output logic               s_axis_op_tready,
  output logic [1:0]         a_write_enable,
  output logic [7:0]         a_write_address,
  output logic [2*64-1:0]    a_write_data,
  output logic               b_write_enable,
  output logic [5:0]         b_write_address,
  output logic [9*256-1:0]   b_write_data,
  output logic               block_ready,
  output logic [6:0]         block_k,
  output logic [8*12-1:0]    row_exponent,
  output logic [40*12-1:0]   column_exponent,
  output logic [7:0]         row_special,
  output logic [39:0]        column_special,
  input  logic               block_taken,
  input  logic               load_allowed,
  output logic               special_event,
  output logic               range_event,
  output logic               malformed_event
);

  localparam int LANES          = 4;
  localparam int PLANES         = 7;
  localparam int EXPONENT_BEATS = 12;
  localparam int COLUMN_GROUPS  = 10;
  localparam int B_MACROS       = 9;
  localparam int MACRO_CHUNKS   = 8;

  localparam logic [3:0] LAST_GROUP = 4'(COLUMN_GROUPS - 1);

  typedef enum logic [2:0] {
    STATE_HEADER,
    STATE_EXPONENT,
    STATE_A,
    STATE_B,
    STATE_FINISH,
    STATE_DISCARD
  } state_t;

  // --------------------------------------------------------------------------
  // Operand port
  // --------------------------------------------------------------------------

  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_last;
  logic         beat_header_bad;
  logic         beat_ready;

  lamphun_operand_port operand_port (
    .clock           (clock),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .s_axis_tdata    (s_axis_op_tdata),
    .s_axis_tvalid   (s_axis_op_tvalid),
    .s_axis_tlast    (s_axis_op_tlast),
    .s_axis_tready   (s_axis_op_tready),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .beat_header_bad (beat_header_bad),
    .beat_ready      (beat_ready)
  );

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------

  state_t     state;
  logic [3:0] exponent_beat;
  logic [5:0] k_index;
  logic [5:0] k_final;
  logic [3:0] beat_index;
  logic [1:0] a_spacing;
  logic       block_complete;

  logic       take;
  logic [6:0] header_k;
  logic       k_last;
  logic       last_a;
  logic       last_b;
  logic       fault;
  logic       abort;
  logic       convert;
  logic       header_open;

  // A header is taken only when the memories were free in the previous
  // cycle and no block was handed over then. The register keeps the
  // sequencer's timing off the ready path, and the block_taken term covers a
  // load_allowed that falls one cycle after block_taken.
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      header_open <= 1'b0;
    end else begin
      header_open <= load_allowed & ~block_taken;
    end
  end

  // Beat kind comes from the counters alone, so ready never waits on data
  always_comb begin
    unique case (state)
      STATE_HEADER:   beat_ready = header_open & ~block_ready;
      STATE_EXPONENT: beat_ready = 1'b1;
      STATE_A:        beat_ready = ~beat_index[0] | (a_spacing == 2'd0);
      STATE_B:        beat_ready = 1'b1;
      STATE_DISCARD:  beat_ready = 1'b1;
      default:        beat_ready = 1'b0;
    endcase
  end

  assign take = beat_valid & beat_ready;

  assign header_k = beat_data[6:0];

  assign k_last = k_index == k_final;
  assign last_a = k_last & beat_index[0];
  assign last_b = k_last & (beat_index == LAST_GROUP);

  always_comb begin
    unique case (state)
      STATE_HEADER:   fault = beat_header_bad | beat_last;
      STATE_EXPONENT: fault = beat_last;
      STATE_A:        fault = beat_last;
      STATE_B:        fault = beat_last ^ last_b;
      default:        fault = 1'b0;
    endcase
  end

  assign abort   = take & fault;
  assign convert = take & ~fault & ((state == STATE_A) | (state == STATE_B));

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      state         <= STATE_HEADER;
      exponent_beat <= 4'd0;
      k_index       <= 6'd0;
      beat_index    <= 4'd0;
    end else if (abort) begin
      state <= beat_last ? STATE_HEADER : STATE_DISCARD;
    end else if (take) begin
      unique case (state)
        STATE_HEADER: begin
          state         <= STATE_EXPONENT;
          exponent_beat <= 4'd0;
        end

        STATE_EXPONENT: begin
          exponent_beat <= exponent_beat + 4'd1;
          k_index       <= 6'd0;
          beat_index    <= 4'd0;
          if (exponent_beat == 4'(EXPONENT_BEATS - 1)) begin
            state <= STATE_A;
          end
        end

        STATE_A: begin
          if (last_a) begin
            state      <= STATE_B;
            k_index    <= 6'd0;
            beat_index <= 4'd0;
          end else begin
            beat_index[0] <= ~beat_index[0];
            if (beat_index[0]) begin
              k_index <= k_index + 6'd1;
            end
          end
        end

        STATE_B: begin
          if (beat_index == LAST_GROUP) begin
            beat_index <= 4'd0;
            k_index    <= k_index + 6'd1;
          end else begin
            beat_index <= beat_index + 4'd1;
          end
          if (last_b) begin
            state <= STATE_FINISH;
          end
        end

        STATE_DISCARD: begin
          if (beat_last) begin
            state <= STATE_HEADER;
          end
        end

        default: begin
        end
      endcase
    end else if (state == STATE_FINISH && block_complete) begin
      state <= STATE_HEADER;
    end
  end

  // Block size, held from the header until the next header
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      block_k <= 7'd0;
      k_final <= 6'd0;
    end else if (take && state == STATE_HEADER) begin
      block_k <= header_k;
      k_final <= 6'(header_k - 7'd1);
    end
  end

  // Rows 4-7 of k + 1 may start their four write cycles only after the last
  // write cycle of k, so second A beats are at least four cycles apart.
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      a_spacing <= 2'd0;
    end else if (convert && state == STATE_A && beat_index[0]) begin
      a_spacing <= 2'd3;
    end else if (a_spacing != 2'd0) begin
      a_spacing <= a_spacing - 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Exponent registers
  // --------------------------------------------------------------------------

  logic [11:0] exponent_register [EXPONENT_BEATS][LANES];

  for (genvar group = 0; group < EXPONENT_BEATS; group++) begin : exponent_group
    logic        write;
    logic        group_clock;
    logic [11:0] field [LANES];

    assign write = take && state == STATE_EXPONENT && exponent_beat == 4'(group);

    lamphun_clock_gate gate (
      .clock       (clock),
      .enable      (write),
      .test_enable (test_mode),
      .gated_clock (group_clock)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : lane_field
      always_ff @(posedge group_clock) begin
        field[lane] <= beat_data[64*lane +: 12];
      end

      assign exponent_register[group][lane] = field[lane];
    end
  end

  for (genvar row = 0; row < 8; row++) begin : row_output
    assign row_exponent[12*row +: 12] = exponent_register[row / LANES][row % LANES];
  end

  for (genvar column = 0; column < 40; column++) begin : column_output
    assign column_exponent[12*column +: 12] = exponent_register[2 + column / LANES][column % LANES];
  end

  // --------------------------------------------------------------------------
  // Beat tags
  // --------------------------------------------------------------------------

  // One input register and the three converter stages
  localparam int TAG_STAGES = 4;

  logic [TAG_STAGES-1:0] tag_valid;
  logic                  tag_b    [TAG_STAGES];
  logic [3:0]            tag_beat [TAG_STAGES];
  logic [5:0]            tag_k    [TAG_STAGES];
  logic                  tag_last [TAG_STAGES];

  // A discarded packet drops the beats still in the converter, so that none
  // of them reaches the staging registers or the special flags.
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[TAG_STAGES-2:0] & {(TAG_STAGES-1){~abort}}, convert};
    end
  end

  always_ff @(posedge clock) begin
    tag_b[0]    <= state == STATE_B;
    tag_beat[0] <= beat_index;
    tag_k[0]    <= k_index;
    tag_last[0] <= last_b;
    for (int stage = 1; stage < TAG_STAGES; stage++) begin
      tag_b[stage]    <= tag_b[stage-1];
      tag_beat[stage] <= tag_beat[stage-1];
      tag_k[stage]    <= tag_k[stage-1];
      tag_last[stage] <= tag_last[stage-1];
    end
  end

  // --------------------------------------------------------------------------
  // Converter
  // --------------------------------------------------------------------------

  logic        lane_input_clock;
  logic [63:0] lane_value    [LANES];
  logic [11:0] lane_exponent [LANES];
  logic [55:0] lane_digits   [LANES];
  logic [3:0]  lane_special;
  logic [3:0]  lane_range;
  // The beat tags carry validity and also drop beats of a discarded packet,
  // so the lanes' own valid outputs are not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  lane_valid;
  /* verilator lint_on UNUSEDSIGNAL */


  lamphun_clock_gate lane_input_gate (
    .clock       (clock),
    .enable      (convert),
    .test_enable (test_mode),
    .gated_clock (lane_input_clock)
  );

  // The lanes start with arithmetic on their inputs, so the skid buffer's
  // output select and the exponent select are kept out of that stage.
  // A beats take the exponents of rows 4h to 4h+3, B beats those of
  // columns 4m to 4m+3.
  always_ff @(posedge lane_input_clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_value[lane] <= beat_data[64*lane +: 64];
      if (state == STATE_B) begin
        lane_exponent[lane] <= exponent_register[2 + 32'(beat_index)][lane];
      end else begin
        lane_exponent[lane] <= exponent_register[32'(beat_index[0])][lane];
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : converter
    lamphun_converter_lane lane_converter (
      .clock       (clock),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .in_valid    (tag_valid[0]),
      .value       (lane_value[lane]),
      .exponent    (lane_exponent[lane]),
      .out_valid   (lane_valid[lane]),
      .digits      (lane_digits[lane]),
      .special     (lane_special[lane]),
      .range_error (lane_range[lane])
    );
  end

  // Digit plane j of the four lanes, lane l at bits 8l+7:8l
  logic [31:0] plane_digits [PLANES];

  for (genvar plane = 0; plane < PLANES; plane++) begin : plane_gather
    for (genvar lane = 0; lane < LANES; lane++) begin : lane_gather
      assign plane_digits[plane][8*lane +: 8] = lane_digits[lane][8*plane +: 8];
    end
  end

  // --------------------------------------------------------------------------
  // Converted beats
  // --------------------------------------------------------------------------

  logic       stored;
  logic       stored_b;
  logic [3:0] stored_beat;
  logic [5:0] stored_k;
  logic       a_first;
  logic       a_second;
  logic       b_beat;

  assign stored      = tag_valid[TAG_STAGES-1];
  assign stored_b    = tag_b[TAG_STAGES-1];
  assign stored_beat = tag_beat[TAG_STAGES-1];
  assign stored_k    = tag_k[TAG_STAGES-1];

  assign a_first  = stored & ~stored_b & ~stored_beat[0];
  assign a_second = stored & ~stored_b & stored_beat[0];
  assign b_beat   = stored & stored_b;

  // --------------------------------------------------------------------------
  // Special flags and events
  // --------------------------------------------------------------------------

  logic [3:0] lane_flag;

  assign lane_flag = lane_special | lane_range;

  // One enable per group of four flags, so that every index is a constant
  logic        special_clear;
  logic [1:0]  row_group_load;
  logic [9:0]  column_group_load;

  assign special_clear = !rst_n || (take && state == STATE_HEADER);
  assign row_group_load = {a_second, a_first};

  for (genvar group = 0; group < COLUMN_GROUPS; group++) begin : column_group
    assign column_group_load[group] = b_beat && stored_beat == 4'(group);
  end

  for (genvar group = 0; group < 2; group++) begin : row_flags
    always_ff @(posedge clock) begin
      if (special_clear) begin
        row_special[4*group +: 4] <= 4'd0;
      end else if (row_group_load[group]) begin
        row_special[4*group +: 4] <= row_special[4*group +: 4] | lane_flag;
      end
    end
  end

  for (genvar group = 0; group < COLUMN_GROUPS; group++) begin : column_flags
    always_ff @(posedge clock) begin
      if (special_clear) begin
        column_special[4*group +: 4] <= 4'd0;
      end else if (column_group_load[group]) begin
        column_special[4*group +: 4] <= column_special[4*group +: 4] | lane_flag;
      end
    end
  end

  // Operand events count every converted beat, including those of a packet
  // that is discarded later.
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      special_event   <= 1'b0;
      range_event     <= 1'b0;
      malformed_event <= 1'b0;
    end else begin
      special_event   <= |lane_special;
      range_event     <= |lane_range;
      malformed_event <= abort;
    end
  end

  // --------------------------------------------------------------------------
  // A staging
  // --------------------------------------------------------------------------

  logic [31:0] a_low  [PLANES];
  logic [31:0] a_high [PLANES];
  logic [31:0] a_hold [PLANES];
  logic        a_write_active;
  logic [1:0]  a_write_phase;
  logic [5:0]  a_write_k;
  logic        a_hold_full;
  logic        a_busy;
  logic        a_hold_load;
  logic        a_hold_release;
  logic        a_low_load;
  logic        a_low_clock;
  logic        a_high_clock;
  logic        a_hold_clock;

  // Rows 0-3 of k are read until the last write cycle, so the next first
  // beat waits in the holding register when it arrives earlier.
  assign a_busy         = a_write_active & (a_write_phase != 2'd3);
  assign a_hold_load    = a_first & a_busy;
  assign a_hold_release = a_write_active & (a_write_phase == 2'd3) & a_hold_full;
  assign a_low_load     = (a_first & ~a_busy) | a_hold_release;

  lamphun_clock_gate a_low_gate (
    .clock       (clock),
    .enable      (a_low_load),
    .test_enable (test_mode),
    .gated_clock (a_low_clock)
  );

  lamphun_clock_gate a_high_gate (
    .clock       (clock),
    .enable      (a_second),
    .test_enable (test_mode),
    .gated_clock (a_high_clock)
  );

  lamphun_clock_gate a_hold_gate (
    .clock       (clock),
    .enable      (a_hold_load),
    .test_enable (test_mode),
    .gated_clock (a_hold_clock)
  );

  always_ff @(posedge a_low_clock) begin
    for (int plane = 0; plane < PLANES; plane++) begin
      a_low[plane] <= a_first ? plane_digits[plane] : a_hold[plane];
    end
  end

  always_ff @(posedge a_high_clock) begin
    a_high <= plane_digits;
  end

  always_ff @(posedge a_hold_clock) begin
    a_hold <= plane_digits;
  end

  // Write cycle c stores plane c in macro 0 and plane 4 + c in macro 1, both
  // at address 64 c + k.
  always_ff @(posedge clock) begin
    if (!rst_n || abort) begin
      a_write_active <= 1'b0;
      a_write_phase  <= 2'd0;
      a_hold_full    <= 1'b0;
    end else begin
      if (a_second) begin
        a_write_active <= 1'b1;
        a_write_phase  <= 2'd0;
      end else if (a_write_active) begin
        a_write_phase <= a_write_phase + 2'd1;
        if (a_write_phase == 2'd3) begin
          a_write_active <= 1'b0;
        end
      end

      if (a_hold_load) begin
        a_hold_full <= 1'b1;
      end else if (a_hold_release) begin
        a_hold_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (a_second) begin
      a_write_k <= stored_k;
    end
  end

  logic [2:0] a_upper_plane;

  always_comb begin
    unique case (a_write_phase)
      2'd0:    a_upper_plane = 3'd4;
      2'd1:    a_upper_plane = 3'd5;
      default: a_upper_plane = 3'd6;
    endcase
  end

  assign a_write_enable  = {a_busy, a_write_active};
  assign a_write_address = {a_write_phase, a_write_k};
  assign a_write_data    = {a_high[a_upper_plane], a_low[a_upper_plane],
                            a_high[{1'b0, a_write_phase}], a_low[{1'b0, a_write_phase}]};

  // --------------------------------------------------------------------------
  // B staging
  // --------------------------------------------------------------------------
  // Row k forms one word of 2,240 bits, plane j at bits 320j+319:320j, and
  // macro m holds bits 256m+255:256m. Plane j of column group g is then the
  // 32-bit chunk 10j + g of that word, which lies whole in macro (10j + g) / 8.

  logic        b_row_done;
  logic        b_write_last;

  for (genvar macro = 0; macro < B_MACROS; macro++) begin : b_macro
    for (genvar chunk = 0; chunk < MACRO_CHUNKS; chunk++) begin : b_chunk
      localparam int INDEX = MACRO_CHUNKS * macro + chunk;
      localparam int PLANE = INDEX / COLUMN_GROUPS;
      localparam int GROUP = INDEX % COLUMN_GROUPS;

      if (INDEX < PLANES * COLUMN_GROUPS) begin : g_used
        logic        load;
        logic        chunk_clock;
        logic [31:0] stage;

        assign load = b_beat && stored_beat == 4'(GROUP);

        lamphun_clock_gate gate (
          .clock       (clock),
          .enable      (load),
          .test_enable (test_mode),
          .gated_clock (chunk_clock)
        );

        always_ff @(posedge chunk_clock) begin
          stage <= plane_digits[PLANE];
        end

        assign b_write_data[256*macro + 32*chunk +: 32] = stage;
      end else begin : g_unused
        assign b_write_data[256*macro + 32*chunk +: 32] = 32'd0;
      end
    end
  end

  // The nine macros of row k are written together from the staging
  // registers in the cycle after its last beat. The first beat of k + 1
  // replaces columns 0-3 only at the end of that cycle.
  assign b_row_done = b_beat & (stored_beat == LAST_GROUP);

  always_ff @(posedge clock) begin
    if (!rst_n || abort) begin
      b_write_enable <= 1'b0;
      b_write_last   <= 1'b0;
    end else begin
      b_write_enable <= b_row_done;
      b_write_last   <= b_row_done & tag_last[TAG_STAGES-1];
    end
  end

  always_ff @(posedge clock) begin
    if (b_row_done) begin
      b_write_address <= stored_k;
    end
  end

  // --------------------------------------------------------------------------
  // Block hand-over
  // --------------------------------------------------------------------------

  assign block_complete = b_write_enable & b_write_last;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      block_ready <= 1'b0;
    end else if (block_complete) begin
      block_ready <= 1'b1;
    end else if (block_taken) begin
      block_ready <= 1'b0;
    end
  end

endmodule
