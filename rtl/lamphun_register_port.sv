// ============================================================================
// lamphun_register_port.sv : register port and its clock-domain crossings
// ============================================================================

module lamphun_register_port (
  // register port, cfg_clk domain
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_err,
  output logic        reg_irq,

  // status from the core, core_clk domain
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic [4:0]  event_pulse,
  input  logic        block_done,
  input  logic [31:0] compute_cycles,
  input  logic        busy
);

  localparam logic [31:0] IDENTIFIER = 32'h4C47_4D02;

  localparam logic [5:0] INDEX_ID             = 6'd0;
  localparam logic [5:0] INDEX_STATUS         = 6'd1;
  localparam logic [5:0] INDEX_EVENTS         = 6'd2;
  localparam logic [5:0] INDEX_BLOCKS         = 6'd3;
  localparam logic [5:0] INDEX_COMPUTE_CYCLES = 6'd4;
  localparam logic [5:0] INDEX_SCRATCH        = 6'd5;
  localparam logic [5:0] INDEX_IRQ_ENABLE     = 6'd6;

  // ==========================================================================
  // Core side of the status handshake
  // ==========================================================================

  logic        core_request;
  logic        core_acknowledge;
  logic        launch;
  logic [4:0]  pending_events;
  logic        pending_done;
  logic [31:0] pending_cycles;
  logic [4:0]  sent_events;
  logic        sent_done;
  logic [31:0] sent_cycles;
  logic        acknowledge;

  lamphun_sync acknowledge_sync (
    .clock    (core_clk),
    .data_in  (acknowledge),
    .data_out (core_acknowledge)
  );

  // A new request waits until the previous acknowledge has fallen, which
  // also covers an acknowledge still on its way after a core reset.
  assign launch = core_reset_n & ~core_request & ~core_acknowledge
                & ((|pending_events) | pending_done | (|event_pulse) | block_done);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_request   <= 1'b0;
      pending_events <= 5'd0;
      pending_done   <= 1'b0;
    end else if (launch) begin
      core_request   <= 1'b1;
      pending_events <= 5'd0;
      pending_done   <= 1'b0;
    end else begin
      if (core_acknowledge) begin
        core_request <= 1'b0;
      end
      pending_events <= pending_events | event_pulse;
      pending_done   <= pending_done | block_done;
    end
  end

  // Sent words have no reset. They change only at a launch, so they stay
  // still from the rise of the request until its acknowledge has fallen,
  // through a core reset as well.
  always_ff @(posedge core_clk) begin
    if (block_done) begin
      pending_cycles <= compute_cycles;
    end
    if (launch) begin
      sent_events <= pending_events | event_pulse;
      sent_done   <= pending_done | block_done;
      if (block_done) begin
        sent_cycles <= compute_cycles;
      end else begin
        sent_cycles <= pending_cycles;
      end
    end
  end

  // ==========================================================================
  // Register side reset and synchronizers
  // ==========================================================================

  logic cfg_reset_n;
  logic request_seen;
  logic core_ready_seen;
  logic busy_seen;

  lamphun_reset_sync cfg_reset_sync (
    .clock       (cfg_clk),
    .reset_in_n  (cfg_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (cfg_reset_n)
  );

  lamphun_sync request_sync (
    .clock    (cfg_clk),
    .data_in  (core_request),
    .data_out (request_seen)
  );

  lamphun_sync #(.WIDTH(2)) status_sync (
    .clock    (cfg_clk),
    .data_in  ({busy, core_reset_n}),
    .data_out ({busy_seen, core_ready_seen})
  );

  // ==========================================================================
  // Register side of the status handshake
  // ==========================================================================

  // A request that is already up when the register domain leaves reset is
  // acknowledged without capture, so no status from before the reset is
  // recorded after it.
  logic discard;
  logic capture;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      acknowledge <= 1'b0;
      discard     <= 1'b1;
    end else begin
      acknowledge <= request_seen;
      if (!request_seen) begin
        discard <= 1'b0;
      end
    end
  end

  assign capture = request_seen & ~acknowledge & ~discard;

  logic        captured;
  logic [4:0]  captured_events;
  logic        captured_done;
  logic [31:0] captured_cycles;

  always_ff @(posedge cfg_clk) begin
    if (capture) begin
      captured_events <= sent_events;
      captured_done   <= sent_done;
      captured_cycles <= sent_cycles;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      captured <= 1'b0;
    end else begin
      captured <= capture;
    end
  end

  // ==========================================================================
  // Request sampling and decode
  // ==========================================================================

  logic        request_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [31:0] write_data_q;
  logic        waiting;
  logic        acknowledge_previous;

  always_ff @(posedge cfg_clk) begin
    write_q      <= reg_we;
    address_q    <= reg_addr;
    write_data_q <= reg_wdata;
  end

  // The requester holds reg_req until the completing edge, so every sample
  // taken from acceptance to completion belongs to the same request.
  logic       accept;
  logic       respond;
  logic [5:0] index;
  logic       mapped;
  logic       read_only;
  logic       refused;

  assign accept  = request_q & ~waiting & ~reg_ack & ~acknowledge_previous;
  assign respond = waiting;
  assign index   = address_q[7:2];

  // The answer comes two cycles after the first sample, so a request that
  // is presented after cfg_rst_n falls always meets the synchronized reset
  // and is never acknowledged.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      request_q            <= 1'b0;
      waiting              <= 1'b0;
      acknowledge_previous <= 1'b0;
    end else begin
      request_q            <= reg_req;
      waiting              <= accept;
      acknowledge_previous <= reg_ack;
    end
  end

  always_comb begin
    mapped    = 1'b1;
    read_only = 1'b0;
    case (index)
      INDEX_ID:             read_only = 1'b1;
      INDEX_STATUS:         read_only = 1'b1;
      INDEX_EVENTS:         read_only = 1'b0;
      INDEX_BLOCKS:         read_only = 1'b1;
      INDEX_COMPUTE_CYCLES: read_only = 1'b1;
      INDEX_SCRATCH:        read_only = 1'b0;
      INDEX_IRQ_ENABLE:     read_only = 1'b0;
      default:              mapped    = 1'b0;
    endcase
  end

  assign refused = (address_q[1:0] != 2'b00) | ~mapped | (write_q & read_only);

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [5:0]  events;
  logic [31:0] blocks;
  logic [31:0] cycles;
  logic [31:0] scratch;
  logic [5:0]  irq_enable;
  logic        write_events;
  logic        write_scratch;
  logic        write_irq_enable;
  logic [5:0]  cleared_events;
  logic [5:0]  arriving_events;
  logic        arriving_block;

  assign write_events     = respond & write_q & ~refused & (index == INDEX_EVENTS);
  assign write_scratch    = respond & write_q & ~refused & (index == INDEX_SCRATCH);
  assign write_irq_enable = respond & write_q & ~refused & (index == INDEX_IRQ_ENABLE);
  assign cleared_events   = write_events ? write_data_q[5:0] : 6'd0;
  assign arriving_block   = captured & captured_done;
  assign arriving_events  = captured ? {captured_done, captured_events} : 6'd0;

  // An event that arrives with a clearing write is kept
  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      events     <= 6'd0;
      blocks     <= 32'd0;
      cycles     <= 32'd0;
      scratch    <= 32'd0;
      irq_enable <= 6'd0;
    end else begin
      events <= (events & ~cleared_events) | arriving_events;
      if (arriving_block) begin
        blocks <= blocks + 32'd1;
        cycles <= captured_cycles;
      end
      if (write_scratch) begin
        scratch <= write_data_q;
      end
      if (write_irq_enable) begin
        irq_enable <= write_data_q[5:0];
      end
    end
  end

  // Interrupt
  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      reg_irq <= 1'b0;
    end else begin
      reg_irq <= |(events & irq_enable);
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  // BUSY is masked with CORE_READY because the core clears busy one edge
  // after its synchronized reset falls, and both cross separately.
  logic [31:0] status;
  logic [31:0] read_value;

  assign status = {30'd0, busy_seen & core_ready_seen, core_ready_seen};

  always_comb begin
    case (index)
      INDEX_ID:             read_value = IDENTIFIER;
      INDEX_STATUS:         read_value = status;
      INDEX_EVENTS:         read_value = {26'd0, events};
      INDEX_BLOCKS:         read_value = blocks;
      INDEX_COMPUTE_CYCLES: read_value = cycles;
      INDEX_SCRATCH:        read_value = scratch;
      INDEX_IRQ_ENABLE:     read_value = {26'd0, irq_enable};
      default:              read_value = 32'd0;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      reg_ack   <= 1'b0;
      reg_err   <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= respond;
      reg_err <= respond & refused;
      if (respond & ~write_q & ~refused) begin
        reg_rdata <= read_value;
      end else begin
        reg_rdata <= 32'd0;
      end
    end
  end

endmodule
