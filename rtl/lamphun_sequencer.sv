// ============================================================================
// lamphun_sequencer.sv : digit pair schedule and array control
// ============================================================================

module lamphun_sequencer (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        block_ready,
  input  logic [6:0]  block_k,
  output logic        block_taken,
  output logic        load_allowed,

  input  logic        readout_reading,
  output logic        results_ready,

  output logic [1:0]  a_read,
  output logic [7:0]  a_address,
  output logic [8:0]  b_read,
  output logic [6:0]  b_select,
  output logic [5:0]  b_address,
  output logic [1:0]  operation,

  output logic        array_enable,
  output logic        drain_request,
  output logic        computing,
  output logic [10:0] compute_cycles
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam logic [1:0] OP_IDLE       = 2'b00;
  localparam logic [1:0] OP_START      = 2'b01;
  localparam logic [1:0] OP_ACCUMULATE = 2'b10;
  localparam logic [1:0] OP_NEXT       = 2'b11;

  localparam logic [5:0] EMISSION_SPACING = 6'd56;

  // An emission issued at edge X loads tile 7's emit registers at X + 19.
  // The drain request leaves this block at X + 18, so the strip register
  // makes the first shift at X + 20 and the 40th at X + 59.
  localparam logic [4:0] WAVE_CYCLES     = 5'd18;
  localparam logic [5:0] SHIFTS_PER_PASS = 6'd40;

  // array_enable falls 20 edges after the third flush step, so the array
  // is clocked up to X + 21 and the byte 14 wave is complete in tile 7.
  localparam logic [4:0] TAIL_CYCLES = 5'd20;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_PRODUCTS,
    PHASE_FLUSH,
    PHASE_TAIL
  } phase_t;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  phase_t      phase;
  logic [3:0]  weight;
  logic [2:0]  plane;
  logic [5:0]  k;
  logic [5:0]  last_k;
  logic        start_pending;
  logic        next_pending;
  logic [5:0]  gap;
  logic [1:0]  flush_count;
  logic [4:0]  tail_count;
  logic [10:0] step_count;
  logic [4:0]  wave_count;
  logic [5:0]  shift_count;

  // --------------------------------------------------------------------------
  // Step decision
  // --------------------------------------------------------------------------
  logic       start_block;
  logic       gap_open;
  logic       issue_product;
  logic       issue_flush;
  logic       last_of_pair;
  logic       last_product;
  logic [2:0] b_plane;
  logic [3:0] b_macro;
  logic       tail_done;
  logic       memories_owned;

  // results_ready reaches the readout one cycle late, so it holds off the
  // next start for that cycle.
  assign start_block    = (phase == PHASE_IDLE) && block_ready && !readout_reading && !results_ready;
  assign gap_open       = (gap >= EMISSION_SPACING);
  assign issue_product  = (phase == PHASE_PRODUCTS) && (!next_pending || gap_open);
  assign issue_flush    = (phase == PHASE_FLUSH) && gap_open;
  assign last_of_pair   = (k == last_k);
  assign last_product   = issue_product && last_of_pair && (plane == 3'd6) && (weight == 4'd12);
  assign b_plane        = 3'(weight - {1'b0, plane});
  assign b_macro        = {1'b0, b_plane} + {3'd0, b_plane[2]};
  assign tail_done      = (phase == PHASE_TAIL) && (tail_count == TAIL_CYCLES - 5'd1);
  assign memories_owned = start_block || ((phase == PHASE_PRODUCTS) && !last_product);

  // --------------------------------------------------------------------------
  // Walk of weights, pairs and rows
  // --------------------------------------------------------------------------
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      phase         <= PHASE_IDLE;
      weight        <= 4'd6;
      plane         <= 3'd0;
      k             <= 6'd0;
      last_k        <= 6'd0;
      start_pending <= 1'b0;
      next_pending  <= 1'b0;
      gap           <= 6'd0;
      flush_count   <= 2'd0;
      tail_count    <= 5'd0;
      step_count    <= 11'd0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (start_block) begin
            phase         <= PHASE_PRODUCTS;
            weight        <= 4'd6;
            plane         <= 3'd0;
            k             <= 6'd0;
            last_k        <= 6'(block_k - 7'd1);
            start_pending <= 1'b1;
            next_pending  <= 1'b0;
            step_count    <= 11'd0;
          end
        end

        PHASE_PRODUCTS: begin
          step_count <= step_count + 11'd1;
          if (issue_product) begin
            start_pending <= 1'b0;
            next_pending  <= 1'b0;
            if (start_pending) begin
              gap <= EMISSION_SPACING;
            end else if (next_pending) begin
              gap <= 6'd1;
            end else if (!gap_open) begin
              gap <= gap + 6'd1;
            end
            if (last_of_pair) begin
              k <= 6'd0;
              if (plane == 3'd6) begin
                if (weight == 4'd12) begin
                  phase       <= PHASE_FLUSH;
                  flush_count <= 2'd0;
                end else begin
                  weight       <= weight + 4'd1;
                  plane        <= 3'(weight - 4'd5);
                  next_pending <= 1'b1;
                end
              end else begin
                plane <= plane + 3'd1;
              end
            end else begin
              k <= k + 6'd1;
            end
          end else begin
            gap <= gap + 6'd1;
          end
        end

        PHASE_FLUSH: begin
          if (issue_flush) begin
            gap         <= 6'd1;
            flush_count <= flush_count + 2'd1;
            if (flush_count == 2'd2) begin
              phase      <= PHASE_TAIL;
              tail_count <= 5'd0;
            end
          end else begin
            gap <= gap + 6'd1;
          end
        end

        PHASE_TAIL: begin
          tail_count <= tail_count + 5'd1;
          if (tail_done) begin
            phase <= PHASE_IDLE;
          end
        end

        default: phase <= PHASE_IDLE;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Step register: operation code and memory reads
  // --------------------------------------------------------------------------
  // Plane j of B lies in macros j and j + 1 for j < 4, and in macros j + 1
  // and j + 2 above, so a product reads those two alone. b_select names the
  // plane for the B feed.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      operation <= OP_IDLE;
      a_read    <= 2'b00;
      b_read    <= 9'd0;
      b_select  <= 7'd0;
    end else begin
      operation <= OP_IDLE;
      a_read    <= 2'b00;
      b_read    <= 9'd0;
      b_select  <= 7'd0;
      if (issue_product) begin
        if (start_pending) begin
          operation <= OP_START;
        end else if (next_pending) begin
          operation <= OP_NEXT;
        end else begin
          operation <= OP_ACCUMULATE;
        end
        a_read[plane[2]]    <= 1'b1;
        b_read[b_macro]     <= 1'b1;
        b_read[b_macro + 1] <= 1'b1;
        b_select[b_plane]   <= 1'b1;
      end else if (issue_flush) begin
        operation <= OP_NEXT;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (issue_product) begin
      a_address <= {plane[1:0], k};
      b_address <= k;
    end
  end

  // --------------------------------------------------------------------------
  // Drain passes of bytes 6 to 13
  // --------------------------------------------------------------------------
  logic drained_emission;

  assign drained_emission = (issue_product && next_pending) || (issue_flush && (flush_count != 2'd2));

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      wave_count  <= 5'd0;
      shift_count <= 6'd0;
    end else begin
      if (drained_emission) begin
        wave_count <= 5'd1;
      end else if (wave_count == WAVE_CYCLES) begin
        wave_count <= 5'd0;
      end else if (wave_count != 5'd0) begin
        wave_count <= wave_count + 5'd1;
      end

      if (wave_count == WAVE_CYCLES) begin
        shift_count <= SHIFTS_PER_PASS;
      end else if (shift_count != 6'd0) begin
        shift_count <= shift_count - 6'd1;
      end
    end
  end

  assign drain_request = (shift_count != 6'd0);

  // --------------------------------------------------------------------------
  // Handshakes, array enable and product cycle count
  // --------------------------------------------------------------------------
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      block_taken    <= 1'b0;
      load_allowed   <= 1'b0;
      results_ready  <= 1'b0;
      array_enable   <= 1'b0;
      computing      <= 1'b0;
      compute_cycles <= 11'd0;
    end else begin
      block_taken   <= start_block;
      results_ready <= tail_done;

      // The A and B memories belong to the sequencer from the start decision
      // to the last product, and to a loaded block until it is taken.
      load_allowed <= !block_ready && !memories_owned;

      if (start_block) begin
        array_enable <= 1'b1;
        computing    <= 1'b1;
      end else if (tail_done) begin
        array_enable <= 1'b0;
        computing    <= 1'b0;
      end

      if (last_product) begin
        compute_cycles <= step_count + 11'd1;
      end
    end
  end

endmodule
