// ============================================================================
// lamphun_readout.sv : drain receiver, exponent memory and result readout
// ============================================================================

module lamphun_readout #(
  parameter int BUFFER_DEPTH = 4
) (
  input  logic              clock,
  input  logic              reset_n,
  input  logic              test_mode,

  input  logic              block_taken,
  input  logic              results_ready,
  output logic              reading,
  output logic              drain_request,

  input  logic              drain_shift,
  input  logic [63:0]       drain_word,

  input  logic [8*12-1:0]   row_exponent,
  input  logic [40*12-1:0]  column_exponent,
  input  logic [7:0]        row_special,
  input  logic [39:0]       column_special,

  output logic              result_chip_enable,
  output logic              result_write_enable,
  output logic [7:0]        result_address,
  output logic [127:0]      result_write_data,
  input  logic [127:0]      result_read_data,

  output logic              exponent_chip_enable,
  output logic              exponent_write_enable,
  output logic [5:0]        exponent_address,
  output logic [20:0]       exponent_write_data,
  input  logic [20:0]       exponent_read_data,

  output logic              beat_valid,
  output logic [255:0]      beat_data,
  output logic              beat_last,
  output logic              beat_overflow,
  output logic              beat_underflow,
  input  logic              beat_ready
);

  localparam int CREDIT_BITS = $clog2(BUFFER_DEPTH + 1);
  localparam int COLUMNS     = 40;
  localparam int EXPONENTS   = 8 + COLUMNS;

  localparam logic [5:0] LAST_COLUMN = 6'(COLUMNS - 1);

  // --------------------------------------------------------------------------
  // Drain receiver
  // --------------------------------------------------------------------------
  // Outside the readout every drain shift belongs to a pass of bytes 6 to
  // 13, and each pass brings columns 0 to 39 in order. The even column of a
  // pair waits in its own register, and the pair is written as one word at
  // 20p + c / 2, which is the shift count halved.
  logic        drain_capture;
  logic        drain_write;
  logic [8:0]  drain_count;
  logic [7:0]  drain_address;
  logic [63:0] drain_even;
  logic [63:0] drain_odd;

  assign drain_capture = drain_shift && !reading;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      drain_write <= 1'b0;
      drain_count <= 9'd0;
    end else begin
      drain_write <= drain_capture && drain_count[0];
      if (block_taken) begin
        drain_count <= 9'd0;
      end else if (drain_capture) begin
        drain_count <= drain_count + 9'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (drain_capture && !drain_count[0]) begin
      drain_even <= drain_word;
    end
    if (drain_capture && drain_count[0]) begin
      drain_odd     <= drain_word;
      drain_address <= drain_count[8:1];
    end
  end

  // --------------------------------------------------------------------------
  // Exponent memory writes
  // --------------------------------------------------------------------------
  // Words 0 to 7 hold the rows and words 8 to 47 the columns. The loader
  // keeps its working registers until load_allowed rises after the last
  // product, long after these 48 writes, although block_ready has fallen.
  logic [12:0] exponent_entry [EXPONENTS];
  logic        exponent_writing;
  logic [5:0]  exponent_write_count;
  logic        exponent_write;
  logic [5:0]  exponent_write_address;
  logic [12:0] exponent_write_value;

  for (genvar index = 0; index < 8; index++) begin : g_row_entry
    assign exponent_entry[index] = {row_special[index], row_exponent[12*index +: 12]};
  end

  for (genvar index = 0; index < COLUMNS; index++) begin : g_column_entry
    assign exponent_entry[8+index] = {column_special[index], column_exponent[12*index +: 12]};
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      exponent_writing     <= 1'b0;
      exponent_write_count <= 6'd0;
      exponent_write       <= 1'b0;
    end else begin
      exponent_write <= exponent_writing;
      if (block_taken) begin
        exponent_writing     <= 1'b1;
        exponent_write_count <= 6'd0;
      end else if (exponent_writing) begin
        exponent_write_count <= exponent_write_count + 6'd1;
        if (exponent_write_count == 6'(EXPONENTS - 1)) begin
          exponent_writing <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (exponent_writing) begin
      exponent_write_address <= exponent_write_count;
      exponent_write_value   <= exponent_entry[exponent_write_count];
    end
  end

  // --------------------------------------------------------------------------
  // Read control
  // --------------------------------------------------------------------------
  // Each column takes a slot of 8 result-memory reads (bytes 6 to 13), one
  // exponent read and one drain shift for byte 14. A slot starts only with
  // two buffer credits in hand, so the normalizer never meets a full buffer.
  typedef enum logic [1:0] {
    READ_IDLE,
    READ_ROWS,
    READ_COLUMNS
  } read_state_t;

  read_state_t            read_state;
  logic [2:0]             read_count;
  logic [5:0]             column;
  logic [CREDIT_BITS-1:0] credits;
  logic                   slot_start;
  logic                   issue_word;
  logic                   beat_pop;

  assign slot_start = (read_state == READ_COLUMNS) && (read_count == 3'd0) && (credits >= CREDIT_BITS'(2));
  assign issue_word = (read_state == READ_COLUMNS) && ((read_count != 3'd0) || slot_start);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_state <= READ_IDLE;
      read_count <= 3'd0;
      column     <= 6'd0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          read_count <= 3'd0;
          column     <= 6'd0;
          if (results_ready) begin
            read_state <= READ_ROWS;
          end
        end

        READ_ROWS: begin
          read_count <= read_count + 3'd1;
          if (read_count == 3'd7) begin
            read_state <= READ_COLUMNS;
          end
        end

        READ_COLUMNS: begin
          if (issue_word) begin
            read_count <= read_count + 3'd1;
            if (read_count == 3'd7) begin
              column <= column + 6'd1;
              if (column == LAST_COLUMN) begin
                read_state <= READ_IDLE;
              end
            end
          end
        end

        default: read_state <= READ_IDLE;
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      credits <= CREDIT_BITS'(BUFFER_DEPTH);
    end else begin
      credits <= credits - (slot_start ? CREDIT_BITS'(2) : '0) + CREDIT_BITS'(beat_pop);
    end
  end

  // --------------------------------------------------------------------------
  // Read requests and their tags
  // --------------------------------------------------------------------------
  logic       result_read;
  logic [7:0] result_read_address;
  logic       exponent_read;
  logic [5:0] exponent_read_address;

  logic       word_valid   [2];
  logic       row_valid    [2];
  logic       column_valid [2];
  logic [2:0] read_index   [2];
  logic       column_odd   [2];
  logic       column_last  [2];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      result_read     <= 1'b0;
      exponent_read   <= 1'b0;
      drain_request   <= 1'b0;
      word_valid[0]   <= 1'b0;
      word_valid[1]   <= 1'b0;
      row_valid[0]    <= 1'b0;
      row_valid[1]    <= 1'b0;
      column_valid[0] <= 1'b0;
      column_valid[1] <= 1'b0;
    end else begin
      result_read     <= issue_word;
      exponent_read   <= (read_state == READ_ROWS) || (issue_word && (read_count == 3'd7));
      drain_request   <= issue_word && (read_count == 3'd7);
      word_valid[0]   <= issue_word;
      row_valid[0]    <= (read_state == READ_ROWS);
      column_valid[0] <= issue_word && (read_count == 3'd7);
      word_valid[1]   <= word_valid[0];
      row_valid[1]    <= row_valid[0];
      column_valid[1] <= column_valid[0];
    end
  end

  // Word p of column c is at 20p + c / 2, in the half that c[0] names.
  always_ff @(posedge clock) begin
    result_read_address   <= {read_count, 4'd0} + {2'd0, read_count, 2'd0} + {3'd0, column[5:1]};
    exponent_read_address <= (read_state == READ_ROWS) ? {3'd0, read_count} : 6'd8 + column;
    read_index[0]         <= read_count;
    column_odd[0]         <= column[0];
    column_last[0]        <= (column == LAST_COLUMN);
    read_index[1]         <= read_index[0];
    column_odd[1]         <= column_odd[0];
    column_last[1]        <= column_last[0];
  end

  assign reading = (read_state != READ_IDLE) || word_valid[0] || word_valid[1] || row_valid[0] || row_valid[1];

  // --------------------------------------------------------------------------
  // Memory ports
  // --------------------------------------------------------------------------
  assign result_chip_enable  = drain_write || result_read;
  assign result_write_enable = drain_write;
  assign result_address      = drain_write ? drain_address : result_read_address;
  assign result_write_data   = {drain_odd, drain_even};

  assign exponent_chip_enable  = exponent_write || exponent_read;
  assign exponent_write_enable = exponent_write;
  assign exponent_address      = exponent_write ? exponent_write_address : exponent_read_address;
  assign exponent_write_data   = {8'd0, exponent_write_value};

  // --------------------------------------------------------------------------
  // Column assembly
  // --------------------------------------------------------------------------
  // Assembly word p holds byte 6 + p of rows 0 to 7 of the column.
  logic [63:0] assembly [8];
  logic [31:0] byte6_high;
  logic [63:0] byte14;
  logic [12:0] row_exponent_value [8];
  logic [12:0] column_exponent_value;
  logic        column_complete;
  logic        exponent_unused;

  assign column_complete = word_valid[1] && (read_index[1] == 3'd7);
  assign exponent_unused = ^exponent_read_data[20:13];

  for (genvar index = 0; index < 8; index++) begin : g_assembly
    logic        assembly_clock;
    logic [63:0] word;

    lamphun_clock_gate u_gate (
      .clock       (clock),
      .enable      (word_valid[1] && (read_index[1] == 3'(index))),
      .test_enable (test_mode),
      .gated_clock (assembly_clock)
    );

    always_ff @(posedge assembly_clock) begin
      word <= column_odd[1] ? result_read_data[127:64] : result_read_data[63:0];
    end

    assign assembly[index] = word;
  end

  // The next column's byte 6 lands while rows 4 to 7 of this column are
  // still being presented, so their byte 6 is kept aside.
  always_ff @(posedge clock) begin
    if (column_complete) begin
      byte6_high <= assembly[0][63:32];
    end
    if (drain_shift && reading) begin
      byte14 <= drain_word;
    end
    if (row_valid[1]) begin
      row_exponent_value[read_index[1]] <= exponent_read_data[12:0];
    end
    if (column_valid[1]) begin
      column_exponent_value <= exponent_read_data[12:0];
    end
  end

  // --------------------------------------------------------------------------
  // Normalizer
  // --------------------------------------------------------------------------
  logic       present_low;
  logic       present_high;
  logic       present_last;
  logic [2:0] last_delay;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      present_low  <= 1'b0;
      present_high <= 1'b0;
      last_delay   <= 3'd0;
    end else begin
      present_low  <= column_complete;
      present_high <= present_low;
      last_delay   <= {last_delay[1:0], present_high && present_last};
    end
  end

  always_ff @(posedge clock) begin
    if (column_complete) begin
      present_last <= column_last[1];
    end
  end

  logic [3:0]  lane_valid;
  logic [63:0] lane_result [4];
  logic [3:0]  lane_overflow;
  logic [3:0]  lane_underflow;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [2:0]  row_select;
    logic [7:0]  byte6_value;
    logic [71:0] value;
    logic [12:0] row_exponent_selected;
    logic [12:0] exponent_sum;
    logic        special;

    assign row_select            = {present_high, 2'(lane)};
    assign byte6_value           = present_high ? byte6_high[8*lane +: 8] : assembly[0][8*lane +: 8];
    assign row_exponent_selected = row_exponent_value[row_select];
    assign exponent_sum          = {row_exponent_selected[11], row_exponent_selected[11:0]}
                                 + {column_exponent_value[11], column_exponent_value[11:0]};
    assign special               = row_exponent_selected[12] || column_exponent_value[12];

    always_comb begin
      value[7:0] = byte6_value;
      for (int word = 1; word < 8; word++) begin
        value[8*word +: 8] = assembly[word][8*row_select +: 8];
      end
      value[71:64] = byte14[8*row_select +: 8];
    end

    lamphun_normalizer_lane u_lane (
      .clock        (clock),
      .rst_n        (reset_n),
      .test_mode    (test_mode),
      .in_valid     (present_low || present_high),
      .value        (value),
      .exponent_sum (exponent_sum),
      .special      (special),
      .out_valid    (lane_valid[lane]),
      .result       (lane_result[lane]),
      .overflow     (lane_overflow[lane]),
      .underflow    (lane_underflow[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Result buffer
  // --------------------------------------------------------------------------
  logic         push;
  logic [258:0] push_data;
  logic [258:0] head;

  assign push      = &lane_valid;
  assign push_data = {last_delay[2], |lane_overflow, |lane_underflow,
                      lane_result[3], lane_result[2], lane_result[1], lane_result[0]};

  lamphun_result_buffer #(
    .DEPTH (BUFFER_DEPTH),
    .WIDTH (259)
  ) u_buffer (
    .clock     (clock),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .push      (push),
    .push_data (push_data),
    .out_valid (beat_valid),
    .out_data  (head),
    .out_ready (beat_ready)
  );

  assign beat_pop       = beat_valid && beat_ready;
  assign beat_last      = head[258];
  assign beat_overflow  = head[257];
  assign beat_underflow = head[256];
  assign beat_data      = head[255:0];

endmodule
