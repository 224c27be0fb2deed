// ============================================================================
// lamphun_gemm_tb.sv : self-checking top-level testbench of lamphun_gemm
// ============================================================================

`timescale 1ns/1ps

module lamphun_gemm_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int SCAN_CHAINS       = 50;

  localparam int ROWS              = 8;
  localparam int COLUMNS           = 40;
  localparam int COLUMN_BEATS      = 10;
  localparam int FIRST_A_BEAT      = 13;
  localparam int RESULT_BEATS      = 80;

  // An emission reaches tile t 2t cycles after tile 0, so a drain pass
  // loads for 16 cycles and then shifts once for each column.
  localparam int DRAIN_PASS_CYCLES = 16 + COLUMNS;

  localparam int MAX_OP_BEATS      = 16384;
  localparam int MAX_RES_BEATS     = 16384;
  localparam int MAX_PACKETS       = 512;
  localparam int MAX_PACKET_BEATS  = 781;
  localparam int MAX_EVENT_LOG     = 4096;
  localparam int MAX_REPORTS       = 8;
  localparam int MAX_CASES         = 8;
  localparam int HISTORY_EDGES     = 4096;
  localparam int MAX_BUFFERED_LOG  = 64;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int CFG_RESET_CYCLES  = 16;

  localparam int INPUT_BUFFER_BEATS = 2;

  localparam logic [7:0] ADDR_ID             = 8'h00;
  localparam logic [7:0] ADDR_STATUS         = 8'h04;
  localparam logic [7:0] ADDR_EVENTS         = 8'h08;
  localparam logic [7:0] ADDR_BLOCKS         = 8'h0C;
  localparam logic [7:0] ADDR_COMPUTE_CYCLES = 8'h10;
  localparam logic [7:0] ADDR_SCRATCH        = 8'h14;
  localparam logic [7:0] ADDR_IRQ_ENABLE     = 8'h18;

  localparam logic [31:0] ID_VALUE           = 32'h4C474D02;
  localparam logic [63:0] DEFAULT_NAN        = 64'h7FF8000000000000;

  localparam int EVENT_SPECIAL   = 0;
  localparam int EVENT_RANGE     = 1;
  localparam int EVENT_MALFORMED = 2;
  localparam int EVENT_OVERFLOW  = 3;
  localparam int EVENT_UNDERFLOW = 4;
  localparam int EVENT_DONE      = 5;
  localparam int EVENT_BITS      = 6;

  localparam logic [31:0] DONE_BIT   = 32'h1 << EVENT_DONE;
  localparam logic [31:0] EVENT_MASK = 32'h3F;

  localparam int SOURCE_FULL   = 0;
  localparam int SOURCE_RANDOM = 1;
  localparam int SINK_READY    = 0;
  localparam int SINK_RANDOM   = 1;

  localparam longint NEVER      = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam real    NEVER_TIME = 1.0e18;

  localparam int LOAD_RESET_POSITIONS [0:2] = '{5, 60, 400};
  localparam int WAVE_RESET_DELAY     = 46;
  localparam int WAVE_RESET_STEPS     = 8;
  localparam int RANDOM_RESET_ROUNDS  = 8;
  localparam int REGISTER_K_VALUES    [0:4] = '{1, 64, 8, 33, 17};

  // Inputs change this long after their own clock edge, and test steps act
  // half as long after it, so that no input ever moves on an edge.
  localparam real DRIVE_SKEW_NS = 0.1;
  localparam real TEST_SKEW_NS  = 0.05;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                    core_clk;
  logic                    core_rst_n;
  logic [255:0]            s_axis_op_tdata;
  logic                    s_axis_op_tvalid;
  logic                    s_axis_op_tlast;
  wire                     s_axis_op_tready;
  wire  [255:0]            m_axis_res_tdata;
  wire                     m_axis_res_tvalid;
  wire                     m_axis_res_tlast;
  logic                    m_axis_res_tready;
  logic                    cfg_clk;
  logic                    cfg_rst_n;
  logic                    reg_req;
  logic                    reg_we;
  logic [7:0]              reg_addr;
  logic [31:0]             reg_wdata;
  wire                     reg_ack;
  wire  [31:0]             reg_rdata;
  wire                     reg_err;
  wire                     reg_irq;
  logic                    scan_en;
  logic                    test_mode;
  logic [SCAN_CHAINS-1:0]  scan_in;
  wire  [SCAN_CHAINS-1:0]  scan_out;

  lamphun_gemm dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .s_axis_op_tdata   (s_axis_op_tdata),
    .s_axis_op_tvalid  (s_axis_op_tvalid),
    .s_axis_op_tlast   (s_axis_op_tlast),
    .s_axis_op_tready  (s_axis_op_tready),
    .m_axis_res_tdata  (m_axis_res_tdata),
    .m_axis_res_tvalid (m_axis_res_tvalid),
    .m_axis_res_tlast  (m_axis_res_tlast),
    .m_axis_res_tready (m_axis_res_tready),
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_rst_n),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .reg_err           (reg_err),
    .reg_irq           (reg_irq),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // Run options
  string  test_name;
  string  case_folder;
  int     seed;
  real    core_period_ns;
  real    cfg_period_ns;
  real    cfg_phase_ns;
  longint watchdog_cycles;
  longint unsigned random_state;

  // Clock edge counters, updated after each edge
  longint core_cycle;
  longint cfg_cycle;

  // Reset history: the reset input is low after edge FALL and high after edge RISE
  longint core_fall_edge;
  longint core_rise_edge;
  real    core_fall_time;
  real    core_rise_time;
  longint cfg_fall_edge;
  longint cfg_rise_edge;
  real    cfg_fall_time;
  real    cfg_rise_time;

  // Edge after a reset input's change at which its domain takes the change,
  // 3 through the synchronizer and 1 in test mode
  int     core_reset_lag;
  int     cfg_reset_lag;

  // Errors, and the part of a run of several that is going
  int     error_count;
  string  first_error;
  string  part_name;
  string  failed_parts;

  // Operand and result store
  logic [256:0] op_beats  [0:MAX_OP_BEATS-1];
  logic [256:0] res_beats [0:MAX_RES_BEATS-1];
  logic [31:0]  count_words [0:3];
  int           op_count;
  int           res_count;
  int           op_packet   [0:MAX_OP_BEATS-1];
  int           op_position [0:MAX_OP_BEATS-1];
  logic [1:0]   op_event_sure     [0:MAX_OP_BEATS-1];
  logic [1:0]   op_event_possible [0:MAX_OP_BEATS-1];
  logic [4:0]   res_event_sure     [0:MAX_RES_BEATS-1];
  logic [4:0]   res_event_possible [0:MAX_RES_BEATS-1];

  // Packet table
  int packet_count;
  int packet_start  [0:MAX_PACKETS-1];
  int packet_end    [0:MAX_PACKETS-1];
  int packet_k      [0:MAX_PACKETS-1];
  bit packet_good   [0:MAX_PACKETS-1];
  int packet_result [0:MAX_PACKETS-1];
  int packet_fault  [0:MAX_PACKETS-1];

  // Case table
  int     case_count;
  string  case_name          [0:MAX_CASES-1];
  int     case_first_packet  [0:MAX_CASES-1];
  int     case_packets       [0:MAX_CASES-1];
  int     case_good          [0:MAX_CASES-1];
  int     case_max_length    [0:MAX_CASES-1];
  logic [31:0] case_events   [0:MAX_CASES-1];
  logic [31:0] case_cycles   [0:MAX_CASES-1];

  // Operand source
  int  source_queue [$];
  int  source_mode;
  bit  source_pause;
  bit  source_drop;
  bit  source_wait_ready;
  bit  source_presenting;
  int  source_beat;
  int  source_gap_left;
  bit  op_rise_covered [0:MAX_PACKET_BEATS-1];
  bit  op_fall_covered [0:MAX_PACKET_BEATS-1];
  longint operand_beats_accepted;
  int     operand_stalls [0:MAX_PACKETS-1][0:4];
  longint packet_first_edge [0:MAX_PACKETS-1];
  longint packet_third_edge [0:MAX_PACKETS-1];
  longint packet_last_edge  [0:MAX_PACKETS-1];

  // Result sink and scoreboard
  int  sink_mode;
  int  sink_stall_left;
  int  expected_queue [$];
  int  expected_packet_queue [$];
  int  beat_in_packet;
  int  results_transferred;
  int  result_packets_done;
  int  results_abandoned;
  bit  result_held;
  logic [255:0] held_data;
  logic         held_last;
  logic         previous_ready;
  bit  ready_rise_covered [0:RESULT_BEATS-1];
  bit  ready_fall_covered [0:RESULT_BEATS-1];

  // Blocks in flight, for STATUS.BUSY
  int  blocks_in_flight;
  real busy_since;
  real idle_since;
  bit  discarding;
  real discard_end_time;

  // Register port driver
  int     reg_completions;
  int     reg_aborts;
  logic [31:0] reg_last_rdata;
  logic        reg_last_err;
  longint reg_request_edge;
  real    reg_request_time;
  bit     reg_drop_on_reset;
  bit     reg_chain;
  bit     reg_skip_edge;
  bit     previous_ack;
  bit     reg_pending;
  longint reg_last_edge;
  bit     reg_write_done;

  // Register model. An event bit is known to be 1 from EVENT_KNOWN_ONE on,
  // and known to have been 0 at EVENT_KNOWN_ZERO, as the port showed it.
  logic [31:0] scratch_model;
  logic [5:0]  irq_enable_model;
  real    event_sure_time     [0:EVENT_BITS-1][$];
  real    event_possible_time [0:EVENT_BITS-1][$];
  real    event_clear_start   [0:EVENT_BITS-1];
  real    event_clear_done    [0:EVENT_BITS-1];
  real    event_known_one     [0:EVENT_BITS-1];
  real    event_known_zero    [0:EVENT_BITS-1];
  real    completion_time [$];
  bit     completion_sure [$];
  int     completion_cycles [$];
  real    blocks_clear_start;
  real    blocks_clear_done;

  // Operand events of beats that waited in the input buffer behind a
  // computing block, by event bit. The loader took such a beat after its
  // acceptance and by the block's first result beat, which stays NEVER_TIME
  // until it is presented.
  real    buffered_start  [0:EVENT_BITS-1][0:MAX_BUFFERED_LOG-1];
  real    buffered_until  [0:EVENT_BITS-1][0:MAX_BUFFERED_LOG-1];
  bit     buffered_sure   [0:EVENT_BITS-1][0:MAX_BUFFERED_LOG-1];
  longint buffered_block  [0:EVENT_BITS-1][0:MAX_BUFFERED_LOG-1];
  int     buffered_count  [0:EVENT_BITS-1];

  // Blocks are numbered in the order of their last operand beats, which is
  // also the order of their results. The computing block holds the loader
  // from its last operand beat to its first result beat, or to a third beat
  // accepted behind it.
  longint blocks_loaded;
  longint blocks_presented;
  longint computing_block;
  int     beats_behind_block;

  // Interrupt monitor, by cfg_clk edge modulo HISTORY_EDGES
  logic        irq_history  [0:HISTORY_EDGES-1];
  real         edge_time    [0:HISTORY_EDGES-1];
  logic [5:0]  enable_after [0:HISTORY_EDGES-1];
  bit          irq_latched;
  int          reads_checked;
  int          reads_free;
  longint      irq_rise_count;
  longint      irq_fall_count;

  // DONE against BLOCKS by cfg_clk edge. DONE is known after an edge at
  // which IRQ_ENABLE holds DONE alone, from reg_irq one edge later.
  longint      done_set_edge;
  longint      done_clear_edge;
  longint      done_unsure_edge;
  longint      blocks_read_edge;
  logic [31:0] blocks_read_value;
  int          done_sets_seen;
  int          done_reads_before;
  int          done_reads_at;
  int          blocks_polls;

  // Register agent commands
  bit          reg_command_write;
  logic [7:0]  reg_command_address;
  logic [31:0] reg_command_data;
  logic [31:0] reg_result_data;
  bit          reg_result_error;
  int          reg_commands_issued = 0;
  int          reg_commands_done = 0;
  bit          reg_agent_taken = 1'b0;

  // Register poller
  bit poller_run;
  bit poller_active;

  // Builder commands
  int          build_kind;
  int          build_argument;
  string       build_name;
  int          build_result;
  int          builds_issued = 0;
  int          builds_done = 0;

  // Crafted blocks
  int          craft_row_shift    [0:7];
  int          craft_column_shift [0:COLUMNS-1];
  int          craft_limit;
  int          craft_nan_row;
  int          craft_inf_column;
  int          craft_range_row;
  int          craft_range_column;
  bit          craft_subnormals;
  int          craft_a      [0:7][0:63];
  int          craft_b      [0:63][0:COLUMNS-1];
  logic [63:0] craft_a_bits [0:7][0:63];
  logic [63:0] craft_b_bits [0:63][0:COLUMNS-1];

  // Operand digits of one packet, for its zero results
  int          digits_packet = -1;
  logic [55:0] digits_a [0:ROWS-1][0:63];
  logic [55:0] digits_b [0:63][0:COLUMNS-1];

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // A generator of the bench's own keeps each run repeatable from +seed alone.
  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // ==========================================================================
  // Timing helpers
  // ==========================================================================

  function automatic real event_latency_ns();
    return 40.0 * core_period_ns + 8.0 * cfg_period_ns + core_period_ns + cfg_period_ns;
  endfunction

  // DONE is an event and is set at the edge at which BLOCKS counts up, so
  // BLOCKS and COMPUTE_CYCLES keep to the event latency too.
  function automatic real block_latency_ns();
    return event_latency_ns();
  endfunction

  function automatic real ready_latency_ns();
    return 40.0 * cfg_period_ns;
  endfunction

  function automatic real status_latency_ns();
    return 40.0 * cfg_period_ns + 40.0 * core_period_ns;
  endfunction

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #(TEST_SKEW_NS);
  endtask

  task automatic wait_cfg(input int cycles);
    repeat (cycles) @(posedge cfg_clk);
    #(TEST_SKEW_NS);
  endtask

  task automatic settle();
    wait_core(48);
    wait_cfg(48);
  endtask

  // ==========================================================================
  // Errors and verdict
  // ==========================================================================

  function automatic void bench_fail(input string reason);
    $display("BENCH FAIL: %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic void report_error(input string message);
    if (part_name != "") message = {part_name, ": ", message};
    error_count++;
    if (error_count == 1) first_error = message;
    $display("ERROR %0.3f ns, core cycle %0d, cfg cycle %0d: %s", $realtime, core_cycle, cfg_cycle, message);
    if (error_count >= MAX_REPORTS) bench_fail($sformatf("%0d errors, first: %s", error_count, first_error));
  endfunction

  task automatic finish_run();
    if (error_count > 0 && failed_parts != "") bench_fail($sformatf("%0d errors in parts%s, first: %s", error_count, failed_parts, first_error));
    if (error_count > 0) bench_fail($sformatf("%0d errors, first: %s", error_count, first_error));
    $display("test %s: %0d result beats checked, %0d result packets, %0d operand beats, %0d core cycles",
             test_name, results_transferred, result_packets_done, operand_beats_accepted, core_cycle);
    $display("test %s: %0d register reads compared in all 32 bits, %0d of them with bits the specification leaves free; reg_irq rose %0d times",
             test_name, reads_checked, reads_free, irq_rise_count);
    $display("test %s: DONE set at %0d cfg edges known from reg_irq, with a BLOCKS read of the edge before %0d times and of the edge itself %0d times",
             test_name, done_sets_seen, done_reads_before, done_reads_at);
    $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Number helpers
  // ==========================================================================

  // value * 2^shift as FP64, for an integer value below 2^53 in magnitude
  function automatic logic [63:0] fp64_scaled(input longint value, input int shift);
    logic [63:0] magnitude;
    logic [63:0] fraction;
    int          top;
    int          exponent;
    logic        sign;
    if (value == 0) return 64'h0;
    sign = value < 0;
    magnitude = sign ? 64'(-value) : 64'(value);
    top = 63;
    while (!magnitude[top]) top--;
    exponent = top + shift;
    if (exponent > 1023) return {sign, 11'h7FF, 52'h0};
    if (exponent < -1022) return {sign, 63'h0};
    fraction = magnitude << (52 - top);
    return {sign, 11'(exponent + 1023), fraction[51:0]};
  endfunction

  function automatic int packet_beats(input int k);
    return FIRST_A_BEAT + (2 + COLUMN_BEATS) * k;
  endfunction

  // Each weight after the first lasts its products or a whole drain pass,
  // whichever is longer, and the count ends with the last product.
  function automatic int compute_cycles_for(input int k);
    int pair_count [0:6];
    int issue;
    pair_count = '{7, 6, 5, 4, 3, 2, 1};
    issue = pair_count[0] * k;
    for (int weight = 1; weight < 6; weight++) begin
      issue += (pair_count[weight] * k > DRAIN_PASS_CYCLES) ? pair_count[weight] * k : DRAIN_PASS_CYCLES;
    end
    return issue + k;
  endfunction

  function automatic logic [1:0] element_events(input logic [63:0] value, input int exponent);
    int field;
    field = int'(value[62:52]);
    if (field == 2047) return 2'b01;
    if (field != 0 && field - 1023 >= exponent) return 2'b10;
    return 2'b00;
  endfunction

  function automatic logic [4:0] result_events_sure(input logic [255:0] data);
    logic [4:0] events;
    events = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (data[64*lane+:63] == {11'h7FF, 52'h0}) events[EVENT_OVERFLOW] = 1'b1;
      if (data[64*lane+:64] == 64'h8000000000000000) events[EVENT_UNDERFLOW] = 1'b1;
    end
    return events;
  endfunction

  // ==========================================================================
  // Digits and V of a zero result
  // ==========================================================================

  // N = RNE(x * 2^(54 - E)), with zeros and subnormals at 0 (design
  // specification, section 2.1)
  function automatic logic signed [63:0] scaled_operand(input logic [63:0] value, input int exponent);
    logic [63:0] magnitude;
    logic [63:0] quotient;
    logic [63:0] remainder;
    logic [63:0] half;
    int          shift;
    if (value[62:52] == 11'h0) return 64'sh0;
    magnitude = {11'h0, 1'b1, value[51:0]};
    shift = int'(value[62:52]) - 1023 + 2 - exponent;
    if (shift >= 0) begin
      quotient = (shift > 63) ? 64'h0 : magnitude << shift;
    end else if (shift < -60) begin
      quotient = 64'h0;
    end else begin
      remainder = magnitude & ((64'h1 << -shift) - 64'h1);
      half = 64'h1 << (-shift - 1);
      quotient = magnitude >> -shift;
      if (remainder > half || (remainder == half && quotient[0])) quotient = quotient + 64'h1;
    end
    return value[63] ? -$signed(quotient) : $signed(quotient);
  endfunction

  // Seven balanced digits, digit i in bits 8i+7 to 8i
  function automatic logic [55:0] operand_digits(input logic [63:0] value, input int exponent);
    logic signed [63:0] rest;
    logic signed [63:0] digit;
    logic [55:0]        digits;
    rest = scaled_operand(value, exponent);
    for (int index = 0; index < 7; index++) begin
      digit = ((rest + 64'sd128) & 64'sd255) - 64'sd128;
      digits[8*index+:8] = digit[7:0];
      rest = (rest - digit) >>> 8;
    end
    return digits;
  endfunction

  function automatic void load_digits(input int packet);
    int position;
    int k;
    int row_exponent [0:ROWS-1];
    int column_exponent [0:COLUMNS-1];
    position = packet_start[packet];
    k = packet_k[packet];
    for (int lane = 0; lane < 4; lane++) begin
      row_exponent[lane]     = int'($signed(op_beats[position + 1][64*lane+:12]));
      row_exponent[4 + lane] = int'($signed(op_beats[position + 2][64*lane+:12]));
      for (int beat = 0; beat < COLUMN_BEATS; beat++) begin
        column_exponent[4*beat + lane] = int'($signed(op_beats[position + 3 + beat][64*lane+:12]));
      end
    end
    for (int item = 0; item < ROWS * k; item++) begin
      int row;
      int index;
      row = item % ROWS;
      index = item / ROWS;
      digits_a[row][index] = operand_digits(op_beats[position + FIRST_A_BEAT + 2 * index + row / 4][64*(row%4)+:64],
                                            row_exponent[row]);
    end
    for (int item = 0; item < COLUMNS * k; item++) begin
      int column;
      int index;
      column = item % COLUMNS;
      index = item / COLUMNS;
      digits_b[index][column] = operand_digits(op_beats[position + FIRST_A_BEAT + 2 * k + COLUMN_BEATS * index + column / 4][64*(column%4)+:64],
                                               column_exponent[column]);
    end
    digits_packet = packet;
  endfunction

  // A +0 result underflowed exactly when V, the sum of the kept digit pairs,
  // is not 0 (design specification, sections 2.2 to 2.4). The result file
  // alone cannot tell an underflow from V = 0, so V is formed here.
  function automatic bit zero_result_underflows(input int packet, input int row, input int column);
    logic signed [127:0] value;
    longint              sum;
    if (digits_packet != packet) load_digits(packet);
    value = '0;
    for (int weight = 12; weight >= 6; weight--) begin
      sum = 0;
      for (int a_digit = weight - 6; a_digit <= 6; a_digit++) begin
        for (int index = 0; index < packet_k[packet]; index++) begin
          sum += longint'($signed(digits_a[row][index][8*a_digit+:8])) *
                 longint'($signed(digits_b[index][column][8*(weight-a_digit)+:8]));
        end
      end
      value = (value <<< 8) + sum;
    end
    return value != 0;
  endfunction

  // ==========================================================================
  // Packet framing
  // ==========================================================================

  // Splits beats FIRST to LAST of the store into packets by the framing rules
  // and gives the good ones result slots from RESULT_BASE.
  function automatic int index_packets(input int first, input int last, input int result_base);
    int position;
    int good;
    position = first;
    good = 0;
    while (position <= last) begin
      int          packet;
      int          k;
      int          length;
      int          finish;
      bit          malformed;
      logic [255:0] header;
      packet = packet_count;
      if (packet_count >= MAX_PACKETS) begin
        report_error("too many packets for the bench's packet table");
        return good;
      end
      packet_count++;
      header = op_beats[position][255:0];
      k = int'(header[6:0]);
      length = packet_beats(k);
      malformed = (k == 0) || (k > 64) || (header[255:7] != '0);
      finish = -1;
      if (!malformed) begin
        for (int beat = position; beat <= last && beat < position + length; beat++) begin
          if (op_beats[beat][256]) begin
            finish = beat;
            malformed = beat != position + length - 1;
            break;
          end
        end
        if (finish < 0) malformed = 1'b1;
      end
      if (finish < 0) begin
        int search;
        search = (k == 0 || k > 64 || header[255:7] != '0) ? position : position + length;
        finish = last;
        for (int beat = search; beat <= last; beat++) begin
          if (op_beats[beat][256]) begin
            finish = beat;
            break;
          end
        end
      end
      packet_start[packet] = position;
      packet_end[packet] = finish;
      packet_k[packet] = k;
      packet_good[packet] = !malformed;
      packet_result[packet] = malformed ? -1 : result_base + RESULT_BEATS * good;

      // The faulting beat: the header, an early tlast, or the last B beat
      // without its tlast
      if (k == 0 || k > 64 || header[255:7] != '0) packet_fault[packet] = position;
      else if (!malformed) packet_fault[packet] = finish + 1;
      else if (finish < position + length - 1) packet_fault[packet] = finish;
      else packet_fault[packet] = position + length - 1;

      for (int beat = position; beat <= finish; beat++) begin
        op_packet[beat] = packet;
        op_position[beat] = beat - position;
        op_event_sure[beat] = 2'b00;
        op_event_possible[beat] = 2'b00;
      end

      // A and B events up to the faulting beat (interface specification, section 2.2)
      if (packet_fault[packet] > position + FIRST_A_BEAT) begin
        int row_exponent [0:ROWS-1];
        int column_exponent [0:COLUMNS-1];
        for (int lane = 0; lane < 4; lane++) begin
          row_exponent[lane]     = int'($signed(op_beats[position + 1][64*lane+:12]));
          row_exponent[4 + lane] = int'($signed(op_beats[position + 2][64*lane+:12]));
          for (int beat = 0; beat < COLUMN_BEATS; beat++) begin
            column_exponent[4*beat + lane] = int'($signed(op_beats[position + 3 + beat][64*lane+:12]));
          end
        end
        for (int offset = 0; offset < (2 + COLUMN_BEATS) * k && position + FIRST_A_BEAT + offset < packet_fault[packet]; offset++) begin
          logic [1:0] events;
          events = 2'b00;
          for (int lane = 0; lane < 4; lane++) begin
            int exponent;
            if (offset < 2 * k) exponent = row_exponent[4 * (offset % 2) + lane];
            else exponent = column_exponent[4 * ((offset - 2 * k) % COLUMN_BEATS) + lane];
            events |= element_events(op_beats[position + FIRST_A_BEAT + offset][64*lane+:64], exponent);
          end
          op_event_sure[position + FIRST_A_BEAT + offset] = events;
          op_event_possible[position + FIRST_A_BEAT + offset] = events;
        end
      end

      if (!malformed) begin
        for (int beat = packet_result[packet]; beat < packet_result[packet] + RESULT_BEATS; beat++) begin
          res_event_sure[beat] = result_events_sure(res_beats[beat][255:0]);
          for (int lane = 0; lane < 4; lane++) begin
            int offset;
            offset = beat - packet_result[packet];
            if (res_beats[beat][64*lane+:64] == 64'h0 && zero_result_underflows(packet, 4 * (offset % 2) + lane, offset / 2)) begin
              res_event_sure[beat][EVENT_UNDERFLOW] = 1'b1;
            end
          end
          res_event_possible[beat] = res_event_sure[beat];
        end
        good++;
      end
      position = finish + 1;
    end
    return good;
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic int load_case(input string name);
    string stem;
    int    id;
    int    op_beats_in_case;
    int    res_beats_in_case;
    int    good;
    int    last_good;
    logic [31:0] expected_events;
    stem = {case_folder, "/", name};
    id = case_count;
    if (!file_exists({stem, ".cnt.hex"}) || !file_exists({stem, ".op.hex"}) || !file_exists({stem, ".res.hex"})) begin
      bench_fail($sformatf("case %s is missing from %s", name, case_folder));
      return -1;
    end
    $readmemh({stem, ".cnt.hex"}, count_words);
    op_beats_in_case = int'(count_words[0]);
    res_beats_in_case = int'(count_words[1]);
    if (op_count + op_beats_in_case > MAX_OP_BEATS || res_count + res_beats_in_case > MAX_RES_BEATS || res_beats_in_case % RESULT_BEATS != 0) begin
      bench_fail($sformatf("case %s does not fit the bench: %0d operand beats, %0d result beats",
                           name, op_beats_in_case, res_beats_in_case));
      return -1;
    end
    $readmemh({stem, ".op.hex"}, op_beats, op_count, op_count + op_beats_in_case - 1);
    if (res_beats_in_case > 0) $readmemh({stem, ".res.hex"}, res_beats, res_count, res_count + res_beats_in_case - 1);

    case_count++;
    case_name[id] = name;
    case_first_packet[id] = packet_count;
    case_events[id] = count_words[2];
    case_cycles[id] = count_words[3];
    good = index_packets(op_count, op_count + op_beats_in_case - 1, res_count);
    case_packets[id] = packet_count - case_first_packet[id];
    case_good[id] = good;
    case_max_length[id] = 0;
    last_good = -1;
    for (int packet = case_first_packet[id]; packet < packet_count; packet++) begin
      int length;
      length = packet_end[packet] - packet_start[packet] + 1;
      if (length > case_max_length[id]) case_max_length[id] = length;
      if (packet_good[packet]) last_good = packet;
    end
    if (good * RESULT_BEATS != res_beats_in_case) begin
      report_error($sformatf("case %s: the framing rules give %0d good packets, the result file holds %0d beats",
                             name, good, res_beats_in_case));
    end

    // The count files hold release 1.1's EVENTS, without DONE. The bench's
    // own events of the case must give the same bits, and DONE is added
    // wherever a block completes.
    expected_events = '0;
    for (int packet = case_first_packet[id]; packet < packet_count; packet++) begin
      if (!packet_good[packet]) expected_events[EVENT_MALFORMED] = 1'b1;
      for (int beat = packet_start[packet]; beat <= packet_end[packet]; beat++) expected_events[1:0] |= op_event_sure[beat];
      if (packet_good[packet]) begin
        for (int beat = packet_result[packet]; beat < packet_result[packet] + RESULT_BEATS; beat++) begin
          expected_events[4:0] |= res_event_sure[beat];
        end
      end
    end
    if (case_events[id] !== expected_events) begin
      report_error($sformatf("case %s: EVENTS %h in the count file, %h from the operands and results",
                             name, case_events[id], expected_events));
    end
    if (good > 0) case_events[id] |= DONE_BIT;
    if (last_good >= 0 && compute_cycles_for(packet_k[last_good]) != int'(case_cycles[id])) begin
      report_error($sformatf("case %s: COMPUTE_CYCLES %0d in the count file, %0d from the sequencing rule at K = %0d",
                             name, case_cycles[id], compute_cycles_for(packet_k[last_good]), packet_k[last_good]));
    end
    for (int beat = res_count; beat < res_count + res_beats_in_case; beat++) begin
      if (res_beats[beat][256] != ((beat - res_count) % RESULT_BEATS == RESULT_BEATS - 1)) begin
        report_error($sformatf("case %s: result beat %0d has tlast %0d", name, beat - res_count, res_beats[beat][256]));
        break;
      end
    end
    op_count += op_beats_in_case;
    res_count += res_beats_in_case;
    $display("case %s: %0d operand beats, %0d packets (%0d good), %0d result beats, EVENTS 0x%02h, COMPUTE_CYCLES %0d",
             name, op_beats_in_case, case_packets[id], good, res_beats_in_case, case_events[id], case_cycles[id]);
    return id;
  endfunction

  function automatic int case_packet(input int id, input int index);
    if (index >= case_packets[id]) begin
      bench_fail($sformatf("case %s has no packet %0d", case_name[id], index));
    end
    return case_first_packet[id] + index;
  endfunction

  // ==========================================================================
  // Crafted blocks
  // ==========================================================================

  // Elements are small integers times a power of two of their row or column,
  // with E = 8 + shift, so every digit product is kept and C is exact.
  task automatic craft_defaults(input int shift_spread);
    for (int row = 0; row < 8; row++) craft_row_shift[row] = random_range(-shift_spread, shift_spread);
    for (int column = 0; column < COLUMNS; column++) craft_column_shift[column] = random_range(-shift_spread, shift_spread);
    craft_limit = 255;
    craft_nan_row = -1;
    craft_inf_column = -1;
    craft_range_row = -1;
    craft_range_column = -1;
    craft_subnormals = 1'b0;
  endtask

  function automatic logic [63:0] exponent_lane(input int exponent);
    logic [31:0] upper;
    logic [31:0] middle;
    upper = random_word();
    middle = random_word();
    return {upper, middle[19:0], 12'(exponent)};
  endfunction

  function automatic logic [63:0] random_subnormal();
    logic [63:0] value;
    value = {random_word(), random_word()};
    value[62:52] = 11'h000;
    value[0] = 1'b1;
    return value;
  endfunction

  function automatic logic [63:0] random_nan();
    logic [63:0] value;
    value = {random_word(), random_word()};
    value[62:52] = 11'h7FF;
    value[51] = 1'b1;
    return value;
  endfunction

  function automatic int craft_packet(input int k);
    int           first;
    int           result_base;
    int           good;
    bit           row_bad [0:ROWS-1];
    bit           column_bad [0:COLUMNS-1];
    logic [255:0] beat;
    first = op_count;
    result_base = res_count;
    if (op_count + packet_beats(k) > MAX_OP_BEATS || res_count + RESULT_BEATS > MAX_RES_BEATS) begin
      bench_fail("crafted packet does not fit the bench's store");
      return -1;
    end

    for (int row = 0; row < 8; row++) row_bad[row] = 1'b0;
    for (int column = 0; column < COLUMNS; column++) column_bad[column] = 1'b0;
    // Flat loops with bounds that depend on K keep the simulator from unrolling them.
    for (int item = 0; item < 8 * k; item++) begin
      int row;
      int index;
      row = item % 8;
      index = item / 8;
      craft_a[row][index] = random_range(-craft_limit, craft_limit);
      craft_a_bits[row][index] = fp64_scaled(longint'(craft_a[row][index]), craft_row_shift[row]);
      if (craft_subnormals && random_range(0, 7) == 0) begin
        craft_a[row][index] = 0;
        craft_a_bits[row][index] = random_subnormal();
      end
    end
    for (int item = 0; item < COLUMNS * k; item++) begin
      int column;
      int index;
      column = item % COLUMNS;
      index = item / COLUMNS;
      craft_b[index][column] = random_range(-craft_limit, craft_limit);
      craft_b_bits[index][column] = fp64_scaled(longint'(craft_b[index][column]), craft_column_shift[column]);
      if (craft_subnormals && random_range(0, 7) == 0) begin
        craft_b[index][column] = 0;
        craft_b_bits[index][column] = random_subnormal();
      end
    end
    if (craft_nan_row >= 0) begin
      craft_a_bits[craft_nan_row][k - 1] = random_nan();
      row_bad[craft_nan_row] = 1'b1;
    end
    if (craft_inf_column >= 0) begin
      craft_b_bits[0][craft_inf_column] = {craft_inf_column[0], 11'h7FF, 52'h0};
      column_bad[craft_inf_column] = 1'b1;
    end
    if (craft_range_row >= 0) begin
      craft_a_bits[craft_range_row][0] = {1'b0, 11'(8 + craft_row_shift[craft_range_row] + 1023), 52'h0};
      row_bad[craft_range_row] = 1'b1;
    end
    if (craft_range_column >= 0) begin
      craft_b_bits[k - 1][craft_range_column] = {1'b1, 11'(8 + craft_column_shift[craft_range_column] + 1023), 52'h8000000000000};
      column_bad[craft_range_column] = 1'b1;
    end

    // Operand packet
    op_beats[op_count++] = {1'b0, 256'(k)};
    for (int half = 0; half < 2; half++) begin
      for (int lane = 0; lane < 4; lane++) beat[64*lane+:64] = exponent_lane(8 + craft_row_shift[4*half + lane]);
      op_beats[op_count++] = {1'b0, beat};
    end
    for (int group = 0; group < COLUMN_BEATS; group++) begin
      for (int lane = 0; lane < 4; lane++) beat[64*lane+:64] = exponent_lane(8 + craft_column_shift[4*group + lane]);
      op_beats[op_count++] = {1'b0, beat};
    end
    for (int index = 0; index < k; index++) begin
      for (int half = 0; half < 2; half++) begin
        for (int lane = 0; lane < 4; lane++) beat[64*lane+:64] = craft_a_bits[4*half + lane][index];
        op_beats[op_count++] = {1'b0, beat};
      end
    end
    for (int index = 0; index < k; index++) begin
      for (int group = 0; group < COLUMN_BEATS; group++) begin
        for (int lane = 0; lane < 4; lane++) beat[64*lane+:64] = craft_b_bits[index][4*group + lane];
        op_beats[op_count++] = {index == k - 1 && group == COLUMN_BEATS - 1, beat};
      end
    end

    // Expected result packet
    for (int item = 0; item < ROWS * COLUMNS; item++) begin
      int     column;
      int     half;
      int     lane;
      int     row;
      longint sum;
      column = item / 8;
      half = (item / 4) % 2;
      lane = item % 4;
      row = 4 * half + lane;
      sum = 0;
      for (int index = 0; index < k; index++) sum += longint'(craft_a[row][index]) * longint'(craft_b[index][column]);
      if (row_bad[row] || column_bad[column]) beat[64*lane+:64] = DEFAULT_NAN;
      else beat[64*lane+:64] = fp64_scaled(sum, craft_row_shift[row] + craft_column_shift[column]);
      if (lane == 3) begin
        res_beats[res_count] = {2 * column + half == RESULT_BEATS - 1, beat};
        res_count++;
      end
    end

    good = index_packets(first, op_count - 1, result_base);
    if (good != 1 || packet_count == 0 || !packet_good[packet_count - 1]) bench_fail("crafted packet does not frame as one good packet");
    return packet_count - 1;
  endfunction

  // Recomputes the result events of a crafted packet, which index_packets
  // takes from the result data alone.
  function automatic void craft_events_exact(input int packet);
    int base;
    base = packet_result[packet];
    for (int beat = 0; beat < RESULT_BEATS; beat++) begin
      res_event_sure[base + beat] = '0;
      res_event_possible[base + beat] = '0;
    end
    // One flat loop over the 320 results keeps the simulator from unrolling it.
    for (int item = 0; item < ROWS * COLUMNS; item++) begin
      int          beat;
      int          lane;
      int          row;
      int          column;
      longint      sum;
      logic [63:0] value;
      beat = item / 4;
      lane = item % 4;
      row = 4 * (beat % 2) + lane;
      column = beat / 2;
      value = res_beats[base + beat][64*lane+:64];
      if (value[62:0] == {11'h7FF, 52'h0}) begin
        res_event_sure[base + beat][EVENT_OVERFLOW] = 1'b1;
      end
      if (value[62:0] == 63'h0) begin
        sum = 0;
        for (int index = 0; index < packet_k[packet]; index++) sum += longint'(craft_a[row][index]) * longint'(craft_b[index][column]);
        if (sum != 0) res_event_sure[base + beat][EVENT_UNDERFLOW] = 1'b1;
      end
      res_event_possible[base + beat] = res_event_sure[base + beat];
    end
  endfunction

  function automatic int craft_block(input int k);
    int packet;
    packet = craft_packet(k);
    craft_events_exact(packet);
    return packet;
  endfunction

  // A lone header with K = 0 and tlast, discarded as malformed
  function automatic int craft_bad_header();
    int first;
    first = op_count;
    op_beats[op_count++] = {1'b1, 256'h0};
    void'(index_packets(first, first, res_count));
    return packet_count - 1;
  endfunction

  // Case loading and block crafting run in one builder process for the same
  // reason as the register agent.
  localparam int BUILD_CASE       = 0;
  localparam int BUILD_BLOCK      = 1;
  localparam int BUILD_BAD_HEADER = 2;
  localparam int BUILD_DEFAULTS   = 3;

  always begin : builder
    wait (builds_issued != builds_done);
    case (build_kind)
      BUILD_CASE:       build_result = load_case(build_name);
      BUILD_BLOCK:      build_result = craft_block(build_argument);
      BUILD_BAD_HEADER: build_result = craft_bad_header();
      default:          craft_defaults(build_argument);
    endcase
    builds_done++;
  end

  task automatic build(input int kind, input int argument, input string name, output int result);
    build_kind = kind;
    build_argument = argument;
    build_name = name;
    builds_issued++;
    wait (builds_done == builds_issued);
    result = build_result;
  endtask

  task automatic new_case(input string name, output int id);
    build(BUILD_CASE, 0, name, id);
  endtask

  task automatic new_block(input int k, output int packet);
    build(BUILD_BLOCK, k, "", packet);
  endtask

  task automatic new_bad_header(output int packet);
    build(BUILD_BAD_HEADER, 0, "", packet);
  endtask

  task automatic new_defaults(input int shift_spread);
    int unused;
    build(BUILD_DEFAULTS, shift_spread, "", unused);
  endtask

  // ==========================================================================
  // Event, block and status bookkeeping
  // ==========================================================================

  // The sign-off's simulator loses the earlier entries of a queue in an
  // array of queues when a function changes it through a variable index, so
  // every change names its element.
  localparam int LIST_PUSH      = 0;
  localparam int LIST_POP_FRONT = 1;
  localparam int LIST_POP_BACK  = 2;
  localparam int LIST_DELETE    = 3;

`define LAMPHUN_EDIT_LIST(LIST, INDEX) \
    case (operation) \
      LIST_PUSH:      LIST[INDEX].push_back(when); \
      LIST_POP_FRONT: void'(LIST[INDEX].pop_front()); \
      LIST_POP_BACK:  void'(LIST[INDEX].pop_back()); \
      default:        LIST[INDEX].delete(); \
    endcase

  function automatic void edit_event_list(input bit sure, input int which, input int operation, input real when);
    case (which)
      0: if (sure) `LAMPHUN_EDIT_LIST(event_sure_time, 0) else `LAMPHUN_EDIT_LIST(event_possible_time, 0)
      1: if (sure) `LAMPHUN_EDIT_LIST(event_sure_time, 1) else `LAMPHUN_EDIT_LIST(event_possible_time, 1)
      2: if (sure) `LAMPHUN_EDIT_LIST(event_sure_time, 2) else `LAMPHUN_EDIT_LIST(event_possible_time, 2)
      3: if (sure) `LAMPHUN_EDIT_LIST(event_sure_time, 3) else `LAMPHUN_EDIT_LIST(event_possible_time, 3)
      4: if (sure) `LAMPHUN_EDIT_LIST(event_sure_time, 4) else `LAMPHUN_EDIT_LIST(event_possible_time, 4)
      default: if (sure) `LAMPHUN_EDIT_LIST(event_sure_time, 5) else `LAMPHUN_EDIT_LIST(event_possible_time, 5)
    endcase
  endfunction

`undef LAMPHUN_EDIT_LIST

  function automatic void log_event(input int which, input bit sure, input real when);
    edit_event_list(1'b0, which, LIST_PUSH, when);
    if (event_possible_time[which].size() > MAX_EVENT_LOG) edit_event_list(1'b0, which, LIST_POP_FRONT, 0.0);
    if (sure) begin
      edit_event_list(1'b1, which, LIST_PUSH, when);
      if (event_sure_time[which].size() > MAX_EVENT_LOG) edit_event_list(1'b1, which, LIST_POP_FRONT, 0.0);
    end
  endfunction

  // A beat accepted while a block computes waits in the input buffer until
  // the block's last product, so its event is possible from its acceptance
  // and sure only from the block's first result beat (interface
  // specification, section 4.2).
  function automatic void log_operand_event(input int which, input bit sure, input real when, input bit buffered);
    int entry;
    if (!buffered) begin
      log_event(which, sure, when);
      return;
    end
    log_event(which, 1'b0, when);
    entry = buffered_count[which] % MAX_BUFFERED_LOG;
    buffered_start[which][entry]  = when;
    buffered_until[which][entry]  = NEVER_TIME;
    buffered_sure[which][entry]   = sure;
    buffered_block[which][entry]  = computing_block;
    buffered_count[which]++;
  endfunction

  // The first result beat of block BLOCK bounds the taking of the beats that waited for it.
  function automatic void first_result_presented(input longint block, input real when);
    for (int which = 0; which < EVENT_BITS; which++) begin
      for (int count = buffered_count[which] - 1; count >= 0 && count >= buffered_count[which] - MAX_BUFFERED_LOG; count--) begin
        int entry;
        entry = count % MAX_BUFFERED_LOG;
        if (buffered_until[which][entry] != NEVER_TIME) break;
        if (buffered_block[which][entry] == block) buffered_until[which][entry] = when;
      end
    end
    if (computing_block == block) computing_block = -1;
  endfunction

  function automatic void block_started(input real when);
    if (blocks_in_flight == 0) busy_since = when;
    blocks_in_flight++;
  endfunction

  function automatic void block_finished(input real when);
    if (blocks_in_flight > 0) blocks_in_flight--;
    if (blocks_in_flight == 0) idle_since = when;
  endfunction

  function automatic void operand_accepted(input int index, input real when);
    int packet;
    bit buffered;
    packet = op_packet[index];
    operand_beats_accepted++;

    // Only two beats fit behind a computing block, so a third one shows that
    // its products are done.
    buffered = 1'b0;
    if (computing_block >= 0) begin
      if (beats_behind_block < INPUT_BUFFER_BEATS) buffered = 1'b1;
      else computing_block = -1;
      beats_behind_block++;
    end

    if (op_position[index] == 0) packet_first_edge[packet] = core_cycle;
    if (op_position[index] == 2) packet_third_edge[packet] = core_cycle;
    if (index == packet_end[packet]) packet_last_edge[packet] = core_cycle;
    if (op_position[index] == 0) begin
      if (packet_good[packet]) block_started(when);
      else discarding = 1'b1;
    end
    for (int which = 0; which < 2; which++) begin
      if (op_event_possible[index][which]) log_operand_event(which, op_event_sure[index][which], when, buffered);
    end
    if (!packet_good[packet] && index >= packet_fault[packet]) begin
      log_operand_event(EVENT_MALFORMED, index == packet_end[packet], when, buffered);
    end
    if (index == packet_end[packet]) begin
      if (packet_good[packet]) begin
        for (int beat = 0; beat < RESULT_BEATS; beat++) begin
          expected_queue.push_back(packet_result[packet] + beat);
          expected_packet_queue.push_back(packet);
        end
        blocks_loaded++;
        computing_block = blocks_loaded;
        beats_behind_block = 0;
      end else begin
        discarding = 1'b0;
        discard_end_time = when;
      end
    end
  endfunction

  function automatic void result_presented(input real when);
    int index;
    int packet;
    if (expected_queue.size() == 0) return;
    index = expected_queue[0];
    packet = expected_packet_queue[0];
    if (index == packet_result[packet]) begin
      blocks_presented++;
      first_result_presented(blocks_presented, when);
    end
    for (int which = EVENT_OVERFLOW; which <= EVENT_UNDERFLOW; which++) begin
      if (res_event_possible[index][which]) log_event(which, res_event_sure[index][which], when);
    end
  endfunction

  function automatic void result_transfer(input logic [255:0] data, input logic last, input real when);
    int          index;
    int          packet;
    logic [256:0] expected;
    if (expected_queue.size() == 0) begin
      report_error($sformatf("result beat with no result expected (beat %0d of its packet, tlast %0d, data %h)",
                             beat_in_packet, last, data));
      beat_in_packet = last ? 0 : beat_in_packet + 1;
      return;
    end
    index = expected_queue.pop_front();
    packet = expected_packet_queue.pop_front();
    expected = res_beats[index];
    for (int lane = 0; lane < 4; lane++) begin
      if (data[64*lane+:64] !== expected[64*lane+:64]) begin
        report_error($sformatf("result mismatch: packet %0d beat %0d lane %0d (C[%0d][%0d]): got %h, expected %h",
                               packet, beat_in_packet, lane, 4 * (beat_in_packet % 2) + lane, beat_in_packet / 2,
                               data[64*lane+:64], expected[64*lane+:64]));
      end
    end
    if (last !== expected[256]) begin
      report_error($sformatf("result tlast: packet %0d beat %0d: got %0d, expected %0d", packet, beat_in_packet, last, expected[256]));
    end
    results_transferred++;
    beat_in_packet++;
    if (expected[256]) begin
      beat_in_packet = 0;
      result_packets_done++;
      completion_time.push_back(when);
      completion_sure.push_back(1'b1);
      log_event(EVENT_DONE, 1'b1, when);
      completion_cycles.push_back(compute_cycles_for(packet_k[packet]));
      block_finished(when);
    end
  endfunction

  // The core domain has just taken its reset: the blocks in flight are gone,
  // and events or completions too recent to have crossed may be lost.
  function automatic void core_reset_entered(input real when);
    results_abandoned += expected_queue.size();
    expected_queue.delete();
    expected_packet_queue.delete();
    beat_in_packet = 0;
    blocks_in_flight = 0;
    idle_since = when;
    discarding = 1'b0;
    discard_end_time = when;
    for (int which = 0; which < EVENT_BITS; which++) begin
      while (event_sure_time[which].size() > 0 && event_sure_time[which][$] > when - event_latency_ns() - core_period_ns * 4.0) begin
        edit_event_list(1'b1, which, LIST_POP_BACK, 0.0);
      end
    end

    // Beats still in the input buffer are lost, and those taken just before
    // may not have crossed.
    for (int which = 0; which < EVENT_BITS; which++) begin
      for (int count = buffered_count[which] - 1; count >= 0 && count >= buffered_count[which] - MAX_BUFFERED_LOG; count--) begin
        int entry;
        entry = count % MAX_BUFFERED_LOG;
        if (buffered_until[which][entry] == NEVER_TIME) buffered_until[which][entry] = when;
        else if (buffered_until[which][entry] <= when - event_latency_ns() - core_period_ns * 4.0) break;
        buffered_sure[which][entry] = 1'b0;
      end
    end
    computing_block = -1;
    blocks_presented = blocks_loaded;
    for (int index = 0; index < completion_time.size(); index++) begin
      if (completion_time[index] > when - block_latency_ns()) completion_sure[index] = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Clocks and watchdog
  // ==========================================================================

  task automatic run_core_clock();
    real high;
    real low;
    high = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    low = core_period_ns - high;
    forever begin
      #(low) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  endtask

  task automatic run_cfg_clock();
    real high;
    real low;
    high = $floor(cfg_period_ns * 500.0 + 0.5) / 1000.0;
    low = cfg_period_ns - high;
    #(cfg_phase_ns);
    forever begin
      #(low) cfg_clk = 1'b1;
      #(high) cfg_clk = 1'b0;
    end
  endtask

  task automatic run_watchdog();
    forever begin
      @(posedge core_clk);
      if (core_cycle > watchdog_cycles) bench_fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, core_cycle));
    end
  endtask

  // ==========================================================================
  // Core clock domain: result checks, operand source, result sink
  // ==========================================================================

  always @(posedge core_clk) begin : core_domain
    core_cycle <= core_cycle + 1;
    core_edge();
  end

  task automatic core_edge();
    longint       edge_index;
    real          now;
    logic         result_valid;
    logic         result_ready;
    logic         result_last;
    logic [255:0] result_data;
    logic         operand_ready;
    bit           operand_transfer;
    bit           in_reset;
    bit           valid_now;
    bit           next_ready;
    int           transferred_position;

    edge_index = core_cycle;
    now = $realtime;
    result_valid = m_axis_res_tvalid;
    result_ready = m_axis_res_tready;
    result_last = m_axis_res_tlast;
    result_data = m_axis_res_tdata;
    operand_ready = s_axis_op_tready;
    valid_now = s_axis_op_tvalid;
    operand_transfer = valid_now && operand_ready === 1'b1;
    in_reset = edge_index >= core_fall_edge + 1 + core_reset_lag && edge_index <= core_rise_edge + core_reset_lag;

    // Result port rules
    if (edge_index >= 3) begin
      if ($isunknown(result_valid) || $isunknown(operand_ready)) begin
        report_error($sformatf("unknown stream control output: m_axis_res_tvalid %b, s_axis_op_tready %b", result_valid, operand_ready));
      end
      if (result_valid === 1'b1 && $isunknown({result_data, result_last})) begin
        report_error("unknown m_axis_res_tdata or m_axis_res_tlast with m_axis_res_tvalid = 1");
      end
      if (in_reset) begin
        if (result_valid !== 1'b0) report_error("m_axis_res_tvalid is 1 while the core domain is in reset");
        if (operand_ready !== 1'b0) report_error("s_axis_op_tready is 1 while the core domain is in reset");
      end else begin
        if (result_held) begin
          if (result_valid !== 1'b1) report_error($sformatf("m_axis_res_tvalid fell before beat %0d transferred", beat_in_packet));
          else if (result_data !== held_data || result_last !== held_last) begin
            report_error($sformatf("m_axis_res_tdata or tlast changed while beat %0d waited for tready", beat_in_packet));
          end
        end
        if (result_valid === 1'b1 && !result_held) result_presented(now);
        if (result_valid === 1'b1) begin
          if (result_ready === 1'b1 && previous_ready !== 1'b1) ready_rise_covered[beat_in_packet % RESULT_BEATS] = 1'b1;
          if (result_ready !== 1'b1 && previous_ready === 1'b1) ready_fall_covered[beat_in_packet % RESULT_BEATS] = 1'b1;
        end
        if (result_valid === 1'b1 && result_ready === 1'b1) result_transfer(result_data, result_last, now);
      end
    end
    result_held = !in_reset && result_valid === 1'b1 && result_ready !== 1'b1;
    held_data = result_data;
    held_last = result_last;
    previous_ready = result_ready;

    // Operand acceptance
    transferred_position = -1;
    if (operand_transfer) begin
      transferred_position = op_position[source_beat];
      operand_accepted(source_beat, now);
    end
    if (edge_index == core_fall_edge + core_reset_lag) core_reset_entered(now);

    // Next operand beat
    if (source_drop) begin
      source_presenting = 1'b0;
      source_drop = 1'b0;
    end else if (operand_transfer) begin
      source_presenting = 1'b0;
    end
    if (valid_now && operand_ready !== 1'b1 && !in_reset) count_operand_stall(source_beat);
    if (source_wait_ready && operand_ready === 1'b1) source_wait_ready = 1'b0;
    if (!source_presenting && source_queue.size() > 0 && source_wants_beat(operand_transfer, transferred_position)) begin
      source_beat = source_queue.pop_front();
      source_presenting = 1'b1;
    end
    if (operand_transfer && !source_presenting) op_fall_covered[transferred_position] = 1'b1;
    if (!valid_now && source_presenting) op_rise_covered[op_position[source_beat]] = 1'b1;

    // Next result tready
    next_ready = sink_wants_beat(result_ready === 1'b1);

    #(DRIVE_SKEW_NS);
    s_axis_op_tvalid = source_presenting;
    if (source_presenting) begin
      s_axis_op_tdata = op_beats[source_beat][255:0];
      s_axis_op_tlast = op_beats[source_beat][256];
    end
    m_axis_res_tready = next_ready;
  endtask

  // Cycles in which a presented operand beat waited, by packet region: 0 the
  // first three beats, which may wait for the previous block, 1 the other
  // exponent beats, 2 A, 3 B after its first two beats, 4 the first two B
  // beats, which may wait while the input buffer refills after the A beats
  function automatic void count_operand_stall(input int index);
    int packet;
    int position;
    int region;
    packet = op_packet[index];
    position = op_position[index];
    if (position < 3) region = 0;
    else if (position < FIRST_A_BEAT) region = 1;
    else if (position < FIRST_A_BEAT + 2 * packet_k[packet]) region = 2;
    else if (position < FIRST_A_BEAT + 2 + 2 * packet_k[packet]) region = 4;
    else region = 3;
    operand_stalls[packet][region]++;
  endfunction

  function automatic bit source_wants_beat(input bit back_to_back, input int previous_position);
    int position;
    if (source_pause || source_wait_ready) return 1'b0;
    if (source_mode == SOURCE_FULL) return 1'b1;
    position = op_position[source_queue[0]];
    if (source_gap_left > 0) begin
      source_gap_left--;
      return 1'b0;
    end
    if (back_to_back) begin
      // Force one gap wherever a valid edge at this beat position is still missing.
      if (!op_rise_covered[position] || !op_fall_covered[previous_position]) return 1'b0;
      if (random_range(0, 3) != 0) return 1'b1;
      if (random_range(0, 31) == 0) source_gap_left = random_range(8, 64);
      return 1'b0;
    end
    return random_range(0, 1) == 0;
  endfunction

  function automatic bit sink_wants_beat(input bit ready_now);
    int position;
    if (sink_stall_left > 0) begin
      sink_stall_left--;
      return 1'b0;
    end
    if (sink_mode == SINK_READY) return 1'b1;
    position = beat_in_packet % RESULT_BEATS;
    // Toggle mostly, but not always, where an edge is still missing, so that
    // the phase of the toggling drifts against the result stream.
    if (!ready_fall_covered[position] || !ready_rise_covered[position]) return random_range(0, 3) == 0 ? ready_now : !ready_now;
    if (random_range(0, 63) == 0) begin
      sink_stall_left = random_range(10, 200);
      return 1'b0;
    end
    return random_range(0, 1) == 0;
  endfunction

  // ==========================================================================
  // Register clock domain: port rules, register model and interrupt
  // ==========================================================================

  always @(posedge cfg_clk) begin : cfg_domain
    cfg_cycle <= cfg_cycle + 1;
    cfg_edge();
  end

  function automatic int slot(input longint edge_index);
    return int'(((edge_index % HISTORY_EDGES) + HISTORY_EDGES) % HISTORY_EDGES);
  endfunction

  // Each output is sampled at the edge after the one that set it, so the
  // checks at edge E see reg_irq as it stood after edge E - 1, which follows
  // the registers as they stood after edge E - 2 (interface specification,
  // section 4.4).
  function automatic void cfg_edge();
    longint edge_index;
    real    now;
    bit     in_reset;
    bit     entering;
    longint first_sample;
    edge_index = cfg_cycle;
    now = $realtime;
    edge_time[slot(edge_index)] = now;
    irq_history[slot(edge_index)] = reg_irq;
    in_reset = edge_index >= cfg_fall_edge + 1 + cfg_reset_lag && edge_index <= cfg_rise_edge + cfg_reset_lag;

    // The port sees cfg_rst_n through its synchronizer and takes the reset at
    // the third edge (the first in test mode), so an answer up to that edge
    // still counts as given before the reset, even for a request withdrawn
    // when the reset fell.
    entering = edge_index >= cfg_fall_edge + 1 && edge_index <= cfg_fall_edge + cfg_reset_lag;
    reg_write_done = 1'b0;
    if (edge_index >= 3) begin
      if ($isunknown({reg_ack, reg_err, reg_rdata, reg_irq})) begin
        report_error($sformatf("unknown register port output: reg_ack %b, reg_err %b, reg_rdata %h, reg_irq %b",
                               reg_ack, reg_err, reg_rdata, reg_irq));
      end
      if ($isunknown(scan_out)) report_error("unknown scan_out");
      if (in_reset && reg_ack !== 1'b0) report_error("reg_ack is 1 while the register port is in reset");
      if (reg_ack !== 1'b1 && reg_rdata !== 32'h0) report_error($sformatf("reg_rdata is %h while reg_ack is 0", reg_rdata));
      if (reg_ack === 1'b1 && reg_err === 1'b1 && reg_rdata !== 32'h0) report_error($sformatf("reg_rdata is %h with reg_err = 1", reg_rdata));
      if (reg_ack === 1'b1 && previous_ack) report_error("reg_ack is 1 for two cycles");
      if (reg_ack === 1'b1 && !reg_req && !entering) report_error("reg_ack without a request");
      track_done(edge_index - 2, in_reset);
      if (reg_ack === 1'b1 && reg_req && reg_pending) begin
        if (edge_index < reg_request_edge + 2) report_error("reg_ack in the cycle after the request was first sampled");
        reg_last_rdata = reg_rdata;
        reg_last_err = reg_err;
        reg_last_edge = edge_index;
        reg_pending = 1'b0;
        if (reg_we) reg_write_done = 1'b1;
        else check_read(reg_addr, reg_rdata, reg_err, read_first_state(edge_index), edge_index);
        reg_completions++;
      end
      if (reg_pending && reg_req) begin
        first_sample = reg_request_edge;
        if (cfg_rise_edge + cfg_reset_lag > first_sample && cfg_fall_edge + 1 <= edge_index) first_sample = cfg_rise_edge + cfg_reset_lag;
        if (edge_index > first_sample + 9) begin
          report_error($sformatf("no reg_ack within 8 cycles for the %s of 0x%02h", reg_we ? "write" : "read", reg_addr));
          reg_pending = 1'b0;
          reg_aborts++;
        end
      end
      check_irq(edge_index, in_reset);
      if (reg_write_done) apply_write(edge_index);
    end
    enable_after[slot(edge_index - 1)] = irq_enable_model;
    previous_ack = reg_ack === 1'b1;
    if (edge_index == cfg_fall_edge + cfg_reset_lag) cfg_reset_entered(now);
  endfunction

  // The last register state that a read can show is the one after the edge
  // at which reg_ack rises, and the first is the one before the port first
  // samples the request, or after the reset for a request held through one.
  function automatic longint read_first_state(input longint ack_edge);
    longint entry;
    entry = cfg_fall_edge + cfg_reset_lag;
    if (cfg_fall_edge >= 0 && entry >= reg_request_edge - 1 && entry < ack_edge) return cfg_rise_edge + cfg_reset_lag;
    return reg_request_edge - 1;
  endfunction

  // A write takes effect at the edge at which its reg_ack rises.
  function automatic void apply_write(input longint ack_edge);
    real when;
    when = edge_time[slot(ack_edge - 1)];
    if (reg_err === 1'b1) return;
    case (reg_addr)
      ADDR_SCRATCH: scratch_model = reg_wdata;
      ADDR_EVENTS: begin
        for (int which = 0; which < EVENT_BITS; which++) begin
          if (reg_wdata[which]) begin
            event_clear_start[which] = when;
            event_clear_done[which] = when;
            event_known_one[which] = 1.0e18;
            if (irq_enable_model[which]) irq_latched = 1'b0;
          end
        end
      end
      ADDR_IRQ_ENABLE: begin
        if ((irq_enable_model & ~reg_wdata[5:0]) != 6'h0) irq_latched = 1'b0;
        irq_enable_model = reg_wdata[5:0];
      end
      default: ;
    endcase
  endfunction

  function automatic void cfg_reset_entered(input real when);
    blocks_read_edge = -1;
    scratch_model = 32'h0;
    irq_enable_model = 6'h0;
    irq_latched = 1'b0;
    for (int which = 0; which < EVENT_BITS; which++) begin
      event_clear_start[which] = when;
      event_clear_done[which] = 1.0e18;
      event_known_one[which] = 1.0e18;
    end
    blocks_clear_start = when;
    blocks_clear_done = 1.0e18;
  endfunction

  // --------------------------------------------------------------------------
  // Event bits
  // --------------------------------------------------------------------------

  // Bounds on one EVENTS bit in the register state just after an edge at
  // WHEN. The bit must be 1 once a sure event after its last clear has had
  // the event latency to arrive. It must be 0 if every event before WHEN
  // could only have arrived before the last clear, because an event that
  // meets the clear keeps the bit.
  function automatic void event_bounds(input int which, input real when, output bit must_one, output bit must_zero);
    int oldest;
    oldest = buffered_count[which] - MAX_BUFFERED_LOG;
    must_one = event_known_one[which] <= when;
    for (int index = event_sure_time[which].size() - 1; index >= 0 && !must_one; index--) begin
      if (event_sure_time[which][index] <= event_clear_done[which]) break;
      if (event_sure_time[which][index] + event_latency_ns() <= when) must_one = 1'b1;
    end
    for (int count = buffered_count[which] - 1; count >= 0 && count >= oldest && !must_one; count--) begin
      int entry;
      entry = count % MAX_BUFFERED_LOG;
      if (buffered_start[which][entry] <= event_clear_done[which]) break;
      if (buffered_sure[which][entry] && buffered_until[which][entry] + event_latency_ns() <= when) must_one = 1'b1;
    end
    must_zero = 1'b0;
    if (event_clear_start[which] <= when) begin
      must_zero = 1'b1;
      for (int index = event_possible_time[which].size() - 1; index >= 0; index--) begin
        if (event_possible_time[which][index] < when) begin
          must_zero = event_possible_time[which][index] + event_latency_ns() < event_clear_start[which];
          break;
        end
      end

      // A buffered beat accepted before WHEN may have been taken up to its
      // block's first result beat.
      for (int count = buffered_count[which] - 1; count >= 0 && count >= oldest; count--) begin
        int entry;
        entry = count % MAX_BUFFERED_LOG;
        if (buffered_start[which][entry] < when) begin
          if (buffered_until[which][entry] + event_latency_ns() >= event_clear_start[which]) must_zero = 1'b0;
          break;
        end
      end
      if (event_known_zero[which] >= when) must_zero = 1'b1;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Interrupt
  // --------------------------------------------------------------------------

  // reg_irq is exact wherever the enabled bits are known, and free only while
  // an enabled event may still be crossing. Once it is seen at 1 it stays 1
  // until a write clears or disables an enabled bit or the domain resets.
  function automatic void check_irq(input longint edge_index, input bit in_reset);
    longint     state_edge;
    real        state_time;
    logic [5:0] enable;
    bit         must_one;
    bit         may_one;
    int         candidates;
    int         candidate;
    logic       irq;
    irq = reg_irq;
    if (irq !== irq_history[slot(edge_index - 1)]) begin
      if (irq === 1'b1) irq_rise_count++;
      else irq_fall_count++;
    end
    if (in_reset) begin
      if (irq !== 1'b0) report_error("reg_irq is 1 after the register domain entered reset");
      return;
    end

    state_edge = edge_index - 2;
    state_time = edge_time[slot(state_edge)];
    enable = enable_after[slot(state_edge)];
    must_one = irq_latched;
    may_one = 1'b0;
    candidates = 0;
    candidate = 0;
    for (int which = 0; which < EVENT_BITS; which++) begin
      bit one;
      bit zero;
      if (enable[which]) begin
        event_bounds(which, state_time, one, zero);
        must_one |= one;
        if (!zero) begin
          may_one = 1'b1;
          candidates++;
          candidate = which;
        end
      end
    end
    if (must_one && !may_one) begin
      report_error($sformatf("reg_irq %b: the register state after cfg edge %0d has an enabled EVENTS bit both set and clear (IRQ_ENABLE %h)",
                             irq, state_edge, enable));
      return;
    end
    if (must_one && irq !== 1'b1) begin
      report_error($sformatf("reg_irq is 0, but an enabled EVENTS bit was set after cfg edge %0d (IRQ_ENABLE %h)", state_edge, enable));
      return;
    end
    if (!may_one && irq !== 1'b0) begin
      report_error($sformatf("reg_irq is 1, but no enabled EVENTS bit was set after cfg edge %0d (IRQ_ENABLE %h)", state_edge, enable));
      return;
    end

    // What reg_irq shows about the bits
    if (irq === 1'b1) begin
      irq_latched = 1'b1;
      if (candidates == 1 && event_known_one[candidate] > state_time) event_known_one[candidate] = state_time;
    end else begin
      for (int which = 0; which < EVENT_BITS; which++) begin
        if (enable[which] && event_known_zero[which] < state_time) event_known_zero[which] = state_time;
      end
    end
  endfunction

  // A read that shows every enabled bit clear at the start of its span means
  // that reg_irq was 0 one edge later.
  function automatic void recheck_irq(input longint first_state, input string register_name);
    logic [5:0] enable;
    bit         may_one;
    bit         one;
    bit         zero;
    if (irq_history[slot(first_state + 2)] !== 1'b1) return;
    enable = enable_after[slot(first_state)];
    may_one = 1'b0;
    for (int which = 0; which < EVENT_BITS; which++) begin
      if (enable[which]) begin
        event_bounds(which, edge_time[slot(first_state)], one, zero);
        if (!zero) may_one = 1'b1;
      end
    end
    if (!may_one) begin
      report_error($sformatf("reg_irq was 1 at cfg edge %0d, but %s read then shows no enabled EVENTS bit set (IRQ_ENABLE %h)",
                             first_state + 1, register_name, enable));
    end
  endfunction

  // ==========================================================================
  // Register port driver
  // ==========================================================================

  // One transfer. The request is held through a register port reset, or, with
  // reg_drop_on_reset, withdrawn when the reset falls and presented again after.
  task automatic reg_transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error_flag,
                              output real start_time, output real end_time);
    int before_completions;
    int before_aborts;
    bit chained;
    bit hold_after;
    hold_after = reg_chain;
    reg_chain = 1'b0;
    chained = reg_skip_edge;
    reg_skip_edge = 1'b0;
    forever begin
      if (!chained) @(posedge cfg_clk);
      chained = 1'b0;
      #(DRIVE_SKEW_NS);
      before_completions = reg_completions;
      before_aborts = reg_aborts;
      reg_we = write;
      reg_addr = address;
      reg_wdata = data;
      reg_req = 1'b1;
      reg_request_edge = cfg_cycle;
      reg_request_time = $realtime;
      reg_pending = 1'b1;
      start_time = $realtime;
      wait (reg_completions != before_completions || reg_aborts != before_aborts);
      if (reg_completions != before_completions) break;
      if (reg_req) begin
        // No answer in time: give up this transfer.
        read_data = 32'h0;
        error_flag = 1'b1;
        end_time = $realtime;
        #(DRIVE_SKEW_NS);
        reg_req = 1'b0;
        return;
      end
      wait (cfg_rst_n === 1'b1);
    end
    read_data = reg_last_rdata;
    error_flag = reg_last_err;
    end_time = $realtime;
    if (hold_after) begin
      reg_skip_edge = 1'b1;
    end else begin
      #(DRIVE_SKEW_NS);
      reg_req = 1'b0;
    end
  endtask

  // Every transfer goes through one agent process, so that the transfer and
  // its checks are built once rather than at each call. Reads are checked
  // at the edge that answers them.
  always begin : register_agent
    logic [31:0] read_data;
    bit          error_flag;
    real         start_time;
    real         end_time;
    wait (reg_commands_issued != reg_commands_done);
    reg_transfer(reg_command_write, reg_command_address, reg_command_data, read_data, error_flag, start_time, end_time);
    reg_result_data = read_data;
    reg_result_error = error_flag;
    reg_commands_done++;
  end

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] value, output bit error_flag);
    // The poller and a test may share the port, so take it in turn.
    while (reg_agent_taken) wait (!reg_agent_taken);
    reg_agent_taken = 1'b1;
    reg_command_write = write;
    reg_command_address = address;
    reg_command_data = data;
    reg_commands_issued++;
    wait (reg_commands_done == reg_commands_issued);
    value = reg_result_data;
    error_flag = reg_result_error;
    reg_agent_taken = 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] value;
    bit          error_flag;
    reg_access(1'b1, address, data, value, error_flag);
    if (error_flag !== expect_error) begin
      report_error($sformatf("write of %h to 0x%02h: reg_err %0d, expected %0d", data, address, error_flag, expect_error));
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    bit error_flag;
    reg_access(1'b0, address, 32'h0, value, error_flag);
  endtask

  function automatic bit address_mapped(input logic [7:0] address);
    return address[1:0] == 2'b00 && address <= ADDR_IRQ_ENABLE;
  endfunction

  function automatic bit address_writable(input logic [7:0] address);
    return address == ADDR_EVENTS || address == ADDR_SCRATCH || address == ADDR_IRQ_ENABLE;
  endfunction

  // --------------------------------------------------------------------------
  // Read checks
  // --------------------------------------------------------------------------

  // Every read is compared in all 32 bits, against the one value that the
  // register holds over the read's span or against the values that the
  // interface specification leaves free there.
  function automatic void check_read(input logic [7:0] address, input logic [31:0] value, input logic error_flag,
                                     input longint first_state, input longint ack_edge);
    real low_time;
    real high_time;
    low_time = edge_time[slot(first_state)];
    high_time = edge_time[slot(ack_edge - 1)];
    reads_checked++;
    if (!address_mapped(address)) begin
      if (error_flag !== 1'b1 || value !== 32'h0) begin
        report_error($sformatf("read of unmapped address 0x%02h: reg_err %b and data %h, expected 1 and 0", address, error_flag, value));
      end
      return;
    end
    if (error_flag !== 1'b0) begin
      report_error($sformatf("read of 0x%02h: reg_err 1", address));
      return;
    end
    case (address)
      ADDR_ID:             if (value !== ID_VALUE) report_error($sformatf("ID reads %h, expected %h", value, ID_VALUE));
      ADDR_STATUS:         check_status(value, low_time, high_time);
      ADDR_EVENTS:         check_events(value, low_time, high_time, first_state);
      ADDR_BLOCKS: begin
        check_blocks(value, low_time, high_time, first_state);
        check_done_edge(value, ack_edge - 2);
      end
      ADDR_COMPUTE_CYCLES: check_compute_cycles(value, low_time, high_time);
      ADDR_SCRATCH:        if (value !== scratch_model) report_error($sformatf("SCRATCH reads %h, expected %h", value, scratch_model));
      default: begin
        if (value !== {26'h0, irq_enable_model}) report_error($sformatf("IRQ_ENABLE reads %h, expected %h", value, {26'h0, irq_enable_model}));
      end
    endcase
  endfunction

  function automatic bit cfg_settled(input real when);
    return cfg_rise_time > cfg_fall_time && cfg_rise_time + status_latency_ns() < when;
  endfunction

  function automatic void check_status(input logic [31:0] value, input real low_time, input real high_time);
    bit          ready_must_one;
    bit          ready_must_zero;
    bit          busy_must_one;
    bit          busy_must_zero;
    logic [31:0] expected;
    logic [31:0] free;
    ready_must_one = core_rise_time > core_fall_time && core_rise_time + ready_latency_ns() <= low_time && cfg_settled(low_time);
    ready_must_zero = core_fall_time > core_rise_time && core_fall_time + ready_latency_ns() <= low_time;
    busy_must_one = ready_must_one && blocks_in_flight > 0 && busy_since + status_latency_ns() < low_time;
    busy_must_zero = ready_must_zero || (ready_must_one && blocks_in_flight == 0 && !discarding &&
                     idle_since + status_latency_ns() < low_time && discard_end_time + status_latency_ns() < low_time);
    expected = {30'h0, busy_must_one, ready_must_one};
    free = {30'h0, !busy_must_one && !busy_must_zero, !ready_must_one && !ready_must_zero};
    if (free != 32'h0) reads_free++;
    if (((value ^ expected) & ~free) != 32'h0) begin
      report_error($sformatf("STATUS reads %h, expected %h with bits %b free (%0d blocks in flight)", value, expected, free[1:0], blocks_in_flight));
    end
  endfunction

  function automatic void check_events(input logic [31:0] value, input real low_time, input real high_time, input longint first_state);
    logic [31:0] expected;
    logic [31:0] free;
    expected = '0;
    free = '0;
    for (int which = 0; which < EVENT_BITS; which++) begin
      bit one;
      bit zero;
      bit unused;
      event_bounds(which, low_time, one, unused);
      event_bounds(which, high_time, unused, zero);
      if (one && zero) begin
        report_error($sformatf("EVENTS reads %h: bit %0d must be both set and clear over the read", value, which));
        return;
      end
      if (one) expected[which] = 1'b1;
      else if (!zero) free[which] = 1'b1;
    end
    if (free != 32'h0) reads_free++;
    if (((value ^ expected) & ~free) != 32'h0) begin
      report_error($sformatf("EVENTS reads %h, expected %h with bits %b free", value, expected, free[5:0]));
      return;
    end

    // What the read shows for later reads and for reg_irq
    for (int which = 0; which < EVENT_BITS; which++) begin
      if (value[which] && event_known_one[which] > high_time) event_known_one[which] = high_time;
      if (!value[which] && event_known_zero[which] < low_time) event_known_zero[which] = low_time;
    end
    recheck_irq(first_state, "an EVENTS");
  endfunction

  function automatic void check_blocks(input logic [31:0] value, input real low_time, input real high_time, input longint first_state);
    int low;
    int high;
    int counted [$];
    bit mapped;
    low = 0;
    high = 0;
    mapped = 1'b1;
    counted.delete();
    for (int index = 0; index < completion_time.size(); index++) begin
      if (completion_sure[index] && completion_time[index] > blocks_clear_done &&
          completion_time[index] + block_latency_ns() <= low_time) low++;
      if (completion_time[index] > blocks_clear_start - block_latency_ns() && completion_time[index] < high_time) high++;
      if (completion_time[index] > blocks_clear_start - block_latency_ns()) begin
        counted.push_back(index);
        if (!completion_sure[index] || completion_time[index] <= blocks_clear_done) mapped = 1'b0;
      end
    end
    if (low != high) reads_free++;
    if (longint'(value) < low || longint'(value) > high) begin
      report_error($sformatf("BLOCKS reads %0d, expected %0d to %0d", value, low, high));
      return;
    end

    // DONE is set at the edge at which BLOCKS counts up, so a count that
    // includes a completion after DONE's last clear shows DONE set, and a
    // count whose completions all came before that clear shows it clear.
    if (mapped && longint'(value) <= counted.size()) begin
      if (value > 0 && completion_time[counted[value - 1]] > event_clear_done[EVENT_DONE] &&
          event_known_one[EVENT_DONE] > high_time) begin
        event_known_one[EVENT_DONE] = high_time;
      end
      if (longint'(value) < counted.size() && event_clear_start[EVENT_DONE] <= low_time &&
          (value == 0 || completion_time[counted[value - 1]] + event_latency_ns() < event_clear_start[EVENT_DONE]) &&
          event_known_zero[EVENT_DONE] < low_time) begin
        event_known_zero[EVENT_DONE] = low_time;
        recheck_irq(first_state, "a BLOCKS");
      end
    end
  endfunction

  // The edge that checks reg_irq or a read sees the register state after
  // the edge two before it. With IRQ_ENABLE at DONE alone, reg_irq then
  // shows DONE after STATE_EDGE.
  function automatic void track_done(input longint state_edge, input bit in_reset);
    bit known;
    known = !in_reset && 32'(enable_after[slot(state_edge)]) == DONE_BIT && !$isunknown(reg_irq);
    if (known && reg_irq === 1'b1 && done_clear_edge == state_edge - 1) begin
      done_set_edge = state_edge;
      done_sets_seen++;
      if (blocks_read_edge == state_edge - 1) done_reads_before++;
    end
    if (known && reg_irq === 1'b0) done_clear_edge = state_edge;
    else done_unsure_edge = state_edge;
  endfunction

  // DONE is set at the edge at which BLOCKS counts up, so between two BLOCKS
  // reads a set of DONE means a count, and a count means that DONE was not
  // clear after every edge. A DONE one edge late or early fails here when a
  // read lands on the edge before its set, or on the set itself.
  function automatic void check_done_edge(input logic [31:0] value, input longint state_edge);
    if (blocks_read_edge >= 0) begin
      if (done_set_edge > blocks_read_edge && value == blocks_read_value) begin
        report_error($sformatf("DONE set at cfg edge %0d, but BLOCKS reads %0d both after edge %0d and after edge %0d",
                               done_set_edge, value, blocks_read_edge, state_edge));
      end
      if (value != blocks_read_value && done_unsure_edge <= blocks_read_edge) begin
        report_error($sformatf("BLOCKS counts up from %0d after cfg edge %0d to %0d after edge %0d, with DONE clear after every edge between",
                               blocks_read_value, blocks_read_edge, value, state_edge));
      end
    end
    if (done_set_edge == state_edge) done_reads_at++;
    blocks_read_edge = state_edge;
    blocks_read_value = value;
  endfunction

  function automatic void check_compute_cycles(input logic [31:0] value, input real low_time, input real high_time);
    int allowed [$];
    int visible;
    allowed.delete();
    visible = -1;
    for (int index = 0; index < completion_time.size(); index++) begin
      if (completion_sure[index] && completion_time[index] > blocks_clear_done &&
          completion_time[index] + block_latency_ns() <= low_time) visible = index;
    end
    if (visible < 0) allowed.push_back(0);
    else allowed.push_back(completion_cycles[visible]);
    for (int index = visible + 1; index < completion_time.size(); index++) begin
      if (completion_time[index] > blocks_clear_start - block_latency_ns() && completion_time[index] < high_time) begin
        allowed.push_back(completion_cycles[index]);
      end
    end
    if (allowed.size() > 1) reads_free++;
    foreach (allowed[index]) if (value === 32'(allowed[index])) return;
    report_error($sformatf("COMPUTE_CYCLES reads %0d, expected %0d%s", value, allowed[0],
                           allowed.size() > 1 ? " or the count of a block that just completed" : ""));
  endfunction

  // ==========================================================================
  // Register poller
  // ==========================================================================

  task automatic register_poller();
    logic [31:0] value;
    poller_active = 1'b1;
    while (poller_run) begin
      reg_read(ADDR_BLOCKS, value);
      reg_read(ADDR_COMPUTE_CYCLES, value);
      reg_read(ADDR_EVENTS, value);
      reg_read(ADDR_STATUS, value);
      if (random_range(0, 3) == 0) reg_read(ADDR_SCRATCH, value);
      wait_cfg(random_range(0, 3));
    end
    poller_active = 1'b0;
  endtask

  task automatic start_poller();
    poller_run = 1'b1;
    fork
      register_poller();
    join_none
    #0;
  endtask

  task automatic stop_poller();
    poller_run = 1'b0;
    wait (!poller_active);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_assert();
    @(posedge core_clk);
    #(TEST_SKEW_NS);
    core_fall_edge = core_cycle - 1;
    core_rise_edge = NEVER;
    core_fall_time = $realtime;
    core_rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(posedge core_clk);
    #(TEST_SKEW_NS);
    core_rise_edge = core_cycle - 1;
    core_rise_time = $realtime;
    core_rst_n = 1'b1;
  endtask

  task automatic cfg_reset_assert();
    @(posedge cfg_clk);
    #(TEST_SKEW_NS);
    cfg_fall_edge = cfg_cycle - 1;
    cfg_rise_edge = NEVER;
    cfg_fall_time = $realtime;
    cfg_rst_n = 1'b0;
    if (reg_drop_on_reset && reg_req && reg_pending) begin
      reg_req = 1'b0;
      reg_pending = 1'b0;
      reg_aborts++;
    end
  endtask

  task automatic cfg_reset_release();
    @(posedge cfg_clk);
    #(TEST_SKEW_NS);
    cfg_rise_edge = cfg_cycle - 1;
    cfg_rise_time = $realtime;
    cfg_rst_n = 1'b1;
    // Events and completions up to 16 cycles after the reset ends may be dropped.
    for (int which = 0; which < EVENT_BITS; which++) event_clear_done[which] = $realtime + 19.0 * cfg_period_ns;
    blocks_clear_done = $realtime + 19.0 * cfg_period_ns;
  endtask

  task automatic core_reset_pulse(input int cycles);
    core_reset_assert();
    wait_core(cycles - 1);
    core_reset_release();
  endtask

  task automatic cfg_reset_pulse(input int cycles);
    cfg_reset_assert();
    wait_cfg(cycles - 1);
    cfg_reset_release();
  endtask

  task automatic power_on_reset();
    wait_core(40);
    core_reset_release();
    wait_cfg(4);
    cfg_reset_release();
    wait_cfg(48);
    wait_core(8);
  endtask

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  function automatic void send_packet(input int packet);
    for (int beat = packet_start[packet]; beat <= packet_end[packet]; beat++) source_queue.push_back(beat);
  endfunction

  function automatic void send_case(input int id);
    for (int packet = case_first_packet[id]; packet < case_first_packet[id] + case_packets[id]; packet++) send_packet(packet);
  endfunction

  // The source gives up its current packet and starts PACKET at once.
  task automatic source_restart(input int packet);
    source_queue.delete();
    source_drop = 1'b1;
    send_packet(packet);
  endtask

  function automatic bit traffic_idle();
    return source_queue.size() == 0 && !source_presenting && expected_queue.size() == 0;
  endfunction

  task automatic wait_results(input int limit_cycles);
    int waited;
    waited = 0;
    while (!traffic_idle() && waited < limit_cycles) begin
      wait_core(16);
      waited += 16;
    end
    if (!traffic_idle()) begin
      report_error($sformatf("traffic stalled: %0d operand beats unsent, %0d result beats missing after %0d cycles",
                             source_queue.size() + (source_presenting ? 1 : 0), expected_queue.size(), waited));
      source_queue.delete();
      source_drop = 1'b1;
    end
    wait_core(64);
  endtask

  task automatic wait_result_beats(input int packets_done, input int beats, input int limit_cycles);
    int waited;
    waited = 0;
    while (!(result_packets_done > packets_done || (result_packets_done == packets_done && beat_in_packet >= beats)) &&
           waited < limit_cycles) begin
      wait_core(1);
      waited++;
    end
    if (waited >= limit_cycles) report_error($sformatf("result beat %0d of packet %0d never came", beats, packets_done));
  endtask

  task automatic wait_operand_beats(input longint count, input int limit_cycles);
    int waited;
    waited = 0;
    while (operand_beats_accepted < count && waited < limit_cycles) begin
      wait_core(1);
      waited++;
    end
    if (waited >= limit_cycles) report_error($sformatf("operand beat %0d never accepted", count));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) report_error($sformatf("register 0x%02h reads %h, expected %h", address, value, expected));
  endtask

  // EVENTS once every event has crossed, as the register model gives it
  task automatic expect_events_settled();
    logic [31:0] expected;
    logic [31:0] value;
    bit          one;
    bit          zero;
    bit          known;
    expected = '0;
    known = 1'b1;
    for (int which = 0; which < EVENT_BITS; which++) begin
      event_bounds(which, $realtime, one, zero);
      expected[which] = one;
      if (!one && !zero) known = 1'b0;
    end
    if (known) begin
      expect_register(ADDR_EVENTS, expected);
    end else begin
      $display("EVENTS has a bit left free by a register port reset, so only the model checks its read");
      reg_read(ADDR_EVENTS, value);
    end
  endtask

  // Registers once every effect has crossed, against the whole run of one case.
  task automatic check_case_end(input int id, input int blocks_total, input int cycles);
    logic [31:0] value;
    settle();
    reg_read(ADDR_EVENTS, value);
    if (value !== case_events[id]) report_error($sformatf("case %s: EVENTS reads %h, expected %h", case_name[id], value, case_events[id]));
    reg_read(ADDR_COMPUTE_CYCLES, value);
    if (case_good[id] > 0 && value !== 32'(cycles)) begin
      report_error($sformatf("case %s: COMPUTE_CYCLES reads %0d, expected %0d", case_name[id], value, cycles));
    end
    expect_register(ADDR_BLOCKS, 32'(blocks_total));
    expect_register(ADDR_STATUS, 32'h1);
  endtask

  function automatic int missing_op_coverage(input int length);
    int missing;
    missing = 0;
    for (int position = 0; position < length; position++) begin
      missing += !op_rise_covered[position];
      missing += !op_fall_covered[position];
    end
    return missing;
  endfunction

  function automatic int missing_ready_coverage(input bit show);
    int missing;
    missing = 0;
    for (int position = 0; position < RESULT_BEATS; position++) begin
      if (show && !ready_rise_covered[position]) $display("no tready rise at result beat %0d", position);
      if (show && !ready_fall_covered[position]) $display("no tready fall at result beat %0d", position);
      missing += !ready_rise_covered[position];
      missing += !ready_fall_covered[position];
    end
    return missing;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // workload: four K = 64 blocks back to back at full rate
  // --------------------------------------------------------------------------
  task automatic test_workload();
    int          id;
    logic [31:0] cycles;
    watchdog_cycles = 40000;
    new_case("workload", id);
    send_case(id);
    wait_results(30000);
    check_case_end(id, case_good[id], int'(case_cycles[id]));
    reg_read(ADDR_COMPUTE_CYCLES, cycles);
    show_operand_stalls(id);
    $display("FIGURE compute_cycles %0d", cycles);
    if (packet_k[case_first_packet[id] + case_packets[id] - 1] == 64 && cycles != 1792) begin
      report_error($sformatf("COMPUTE_CYCLES %0d after a K = 64 block, expected 1792", cycles));
    end
  endtask

  function automatic void show_operand_stalls(input int id);
    for (int packet = case_first_packet[id]; packet < case_first_packet[id] + case_packets[id]; packet++) begin
      $display("packet %0d (K = %0d): cycles an operand beat waited: first three %0d, exponents %0d, A %0d, first two B %0d, B %0d",
               packet - case_first_packet[id], packet_k[packet], operand_stalls[packet][0], operand_stalls[packet][1],
               operand_stalls[packet][2], operand_stalls[packet][4], operand_stalls[packet][3]);
    end
  endfunction

  // Rate rules for packets sent back to back at full rate (interface 2.4).
  // At most two beats of a packet enter the input buffer before the previous
  // block can have issued its last product. After the third beat, exponent
  // and B beats are never held, except the first two B beats for at most two
  // cycles while the input buffer refills after the half-rate A beats.
  function automatic void check_operand_rate(input int id);
    int exponent_stalls;
    int b_stalls;
    int early_headers;
    exponent_stalls = 0;
    b_stalls = 0;
    early_headers = 0;
    for (int packet = case_first_packet[id]; packet < case_first_packet[id] + case_packets[id]; packet++) begin
      exponent_stalls += operand_stalls[packet][1];
      b_stalls += operand_stalls[packet][3];
      if (operand_stalls[packet][4] > 2) b_stalls += operand_stalls[packet][4];
      if (packet > case_first_packet[id] && packet_good[packet - 1] && packet_third_edge[packet] >= 0 &&
          packet_third_edge[packet] < packet_last_edge[packet - 1] + compute_cycles_for(packet_k[packet - 1])) begin
        if (early_headers == 0) begin
          report_error($sformatf("third beat of packet %0d taken %0d cycles after the last beat of a K = %0d block, before its last product (%0d product cycles)",
                                 packet - case_first_packet[id], packet_third_edge[packet] - packet_last_edge[packet - 1],
                                 packet_k[packet - 1], compute_cycles_for(packet_k[packet - 1])));
        end
        early_headers++;
      end
    end
    if (exponent_stalls > 0) report_error($sformatf("exponent beats held for %0d cycles in all, not taken at full rate", exponent_stalls));
    if (b_stalls > 0) report_error($sformatf("B beats held for %0d cycles in all, not taken at full rate", b_stalls));
    if (early_headers > 1) $display("%0d packets in all had a third beat taken before the previous block's last product", early_headers);
  endfunction

  // --------------------------------------------------------------------------
  // Plain case runs
  // --------------------------------------------------------------------------
  task automatic test_case(input string name, input int source_kind, input int sink_kind, input bit poll, input int repeats);
    int id;
    new_case(name, id);
    source_mode = source_kind;
    sink_mode = sink_kind;
    if (poll) start_poller();
    for (int pass = 0; pass < repeats; pass++) send_case(id);
    wait_results(int'(watchdog_cycles) - 2000);
    if (poll) stop_poller();
    source_mode = SOURCE_FULL;
    sink_mode = SINK_READY;
    check_case_end(id, repeats * case_good[id], int'(case_cycles[id]));
  endtask

  // --------------------------------------------------------------------------
  // kvals: K = 1 to 64 back to back, with the port's rate rules
  // --------------------------------------------------------------------------
  task automatic test_kvals();
    watchdog_cycles = 40000;
    test_case("kvals", SOURCE_FULL, SINK_READY, 1'b1, 1);
    show_operand_stalls(case_count - 1);
    check_operand_rate(case_count - 1);
  endtask

  // --------------------------------------------------------------------------
  // traffic: random tvalid and tready with every edge at every beat position
  // --------------------------------------------------------------------------
  task automatic test_traffic();
    int id;
    int missing;
    int shortest;
    int extra;
    watchdog_cycles = 80000;
    new_case("traffic", id);
    source_mode = SOURCE_RANDOM;
    sink_mode = SINK_RANDOM;
    start_poller();
    send_case(id);
    send_case(id);
    wait_results(50000);

    // A tready fall in the first cycle of a packet's first beat is hit by
    // chance only, so short blocks are added until every edge has been seen.
    shortest = case_first_packet[id];
    for (int packet = case_first_packet[id]; packet < case_first_packet[id] + case_packets[id]; packet++) begin
      if (packet_good[packet] && packet_k[packet] < packet_k[shortest]) shortest = packet;
    end
    extra = 0;
    while (missing_ready_coverage(1'b0) > 0 && extra < 24) begin
      send_packet(shortest);
      wait_results(8000);
      extra++;
    end
    stop_poller();
    source_mode = SOURCE_FULL;
    sink_mode = SINK_READY;
    check_case_end(id, 2 * case_good[id] + extra, extra > 0 ? compute_cycles_for(packet_k[shortest]) : int'(case_cycles[id]));

    missing = missing_op_coverage(case_max_length[id]);
    if (missing > 0) report_error($sformatf("operand tvalid edges: %0d of %0d beat positions and directions not covered",
                                            missing, 2 * case_max_length[id]));
    missing = missing_ready_coverage(1'b1);
    if (missing > 0) report_error($sformatf("result tready edges: %0d of %0d beat positions and directions not covered",
                                            missing, 2 * RESULT_BEATS));
    $display("traffic coverage: tvalid edges at %0d beat positions, tready edges at %0d beat positions, %0d blocks added",
             case_max_length[id], RESULT_BEATS, extra);
  endtask

  // --------------------------------------------------------------------------
  // stall: a readout held off 1,000 cycles, then K = 8 blocks back to back
  // --------------------------------------------------------------------------
  task automatic test_stall();
    int id;
    int packets [0:5];
    watchdog_cycles = 40000;
    new_case("workload", id);

    // K = 64 with the second block loaded behind a stalled readout
    start_poller();
    send_case(id);
    wait_result_beats(0, 20, 8000);
    sink_stall_left = 1000;
    wait_core(1000);
    wait_results(20000);
    stop_poller();
    check_case_end(id, case_good[id], int'(case_cycles[id]));

    // K = 8 back to back, exponents changing from block to block
    for (int index = 0; index < 6; index++) begin
      new_defaults(40);
      craft_subnormals = index % 2 == 1;
      new_block(8, packets[index]);
      send_packet(packets[index]);
    end
    start_poller();
    wait_result_beats(case_good[id] + 1, 40, 4000);
    sink_stall_left = 300;
    wait_results(10000);
    stop_poller();
    settle();
    expect_register(ADDR_BLOCKS, 32'(case_good[id] + 6));
    expect_register(ADDR_COMPUTE_CYCLES, 32'(compute_cycles_for(8)));
    expect_register(ADDR_EVENTS, DONE_BIT);
  endtask

  // --------------------------------------------------------------------------
  // core_reset: core_rst_n alone in mid-load, mid-compute, mid-emission and
  // mid-readout
  // --------------------------------------------------------------------------

  // Resets the core for CYCLES while a poller keeps reading registers. The
  // source restarts with PACKET, held valid through the reset, or presented
  // only once tready is seen high.
  task automatic core_reset_with_restart(input int cycles, input int packet, input bit wait_for_ready);
    int abandoned_before;
    abandoned_before = results_abandoned;
    start_poller();
    core_reset_assert();
    $display("core reset at cycle %0d: operand beat %0d of its packet presented, %0d result beats of the packet sent, %0d blocks in flight",
             core_cycle, source_presenting ? op_position[source_beat] : -1, beat_in_packet, blocks_in_flight);
    wait_core(4);
    $display("  %0d expected result beats abandoned", results_abandoned - abandoned_before);
    source_wait_ready = wait_for_ready;
    source_restart(packet);
    wait_core(cycles - 5);
    core_reset_release();
    wait_results(8000);
    stop_poller();
  endtask

  task automatic test_core_reset();
    int workload;
    int short_case;
    int bad;
    int position;
    logic [31:0] value;
    watchdog_cycles = 60000;
    new_case("workload", workload);
    new_case("short", short_case);
    new_bad_header(bad);

    // Registers that must keep their values through core resets
    reg_write(ADDR_SCRATCH, 32'h5CA1AB1E, 1'b0);
    send_packet(bad);
    send_packet(case_packet(workload, 0));
    wait_results(8000);
    settle();
    expect_register(ADDR_EVENTS, 32'h4 | DONE_BIT);
    expect_register(ADDR_BLOCKS, 32'h1);

    // Mid-load: in the exponents, in the A beats and in the B beats
    for (int index = 0; index < 3; index++) begin
      position = LOAD_RESET_POSITIONS[index];
      send_packet(case_packet(workload, 1));
      wait_operand_beats(operand_beats_accepted + position, 4000);
      core_reset_with_restart(CORE_RESET_CYCLES, case_packet(short_case, index % 3), index == 1);
    end

    // Mid-compute: early and late in the product sequence
    for (int index = 0; index < 2; index++) begin
      send_packet(case_packet(workload, 2));
      wait_results_loaded(4000);
      wait_core(index == 0 ? 100 : 1700);
      core_reset_with_restart(CORE_RESET_CYCLES, case_packet(short_case, index), index == 0);
    end

    // Mid-emission: the reset falls while a K = 4 block's first emission
    // wave passes tile 7, so that operation codes, a NEXT among them, are in
    // flight there, and the next block must come out bit for bit. The eight
    // delays after the last beat span the two cycles in which tile 7 holds
    // the NEXT.
    for (int step = 0; step < WAVE_RESET_STEPS; step++) begin
      send_packet(case_packet(short_case, step % 3));
      wait_results_loaded(2000);
      wait_core(WAVE_RESET_DELAY + step);
      core_reset_with_restart(CORE_RESET_CYCLES, case_packet(short_case, (step + 1) % 3), 1'b0);
    end

    // Mid-compute at random points: a block of random K is reset at a
    // random cycle of its products or drain passes, for the minimum length
    // or up to 8 cycles more, and the next block, of another random K, must
    // come out bit for bit. Every register of the operation-code pipeline
    // and every clock gate of the array is then in some state of a block
    // when the reset falls.
    for (int round = 0; round < RANDOM_RESET_ROUNDS; round++) begin
      int k;
      int next_k;
      int packet;
      int next_packet;
      int delay;
      int length;
      k = random_range(1, 40);
      next_k = random_range(1, 12);
      delay = random_range(0, compute_cycles_for(k) + DRAIN_PASS_CYCLES);
      length = CORE_RESET_CYCLES + random_range(0, 8);
      new_defaults(20);
      new_block(k, packet);
      new_defaults(20);
      new_block(next_k, next_packet);
      $display("random reset %0d: K = %0d, reset %0d cycles after the packet, %0d cycles long, then K = %0d",
               round, k, delay, length, next_k);
      send_packet(packet);
      wait_results_loaded(4000);
      wait_core(delay);
      core_reset_with_restart(length, next_packet, round % 2);
    end

    // Mid-readout, with the next block loaded behind it
    send_packet(case_packet(workload, 3));
    send_packet(case_packet(workload, 1));
    wait_result_beats(result_packets_done, 21, 8000);
    core_reset_with_restart(CORE_RESET_CYCLES, case_packet(short_case, 2), 1'b0);

    // Mid-readout with the result stream stalled
    send_packet(case_packet(workload, 2));
    wait_result_beats(result_packets_done, 7, 8000);
    sink_stall_left = 400;
    wait_core(100);
    core_reset_with_restart(CORE_RESET_CYCLES, case_packet(workload, 0), 1'b1);
    sink_stall_left = 0;

    // A long reset, so that STATUS is read with the core in reset
    send_packet(case_packet(workload, 1));
    wait_operand_beats(operand_beats_accepted + 300, 4000);
    core_reset_assert();
    wait_core(4);
    source_restart(case_packet(short_case, 0));
    wait_core(180);
    reg_read(ADDR_STATUS, value);
    if (value !== 32'h0) report_error($sformatf("STATUS reads %h in a long core reset, expected 0", value));
    expect_register(ADDR_SCRATCH, 32'h5CA1AB1E);
    expect_register(ADDR_EVENTS, 32'h4 | DONE_BIT);
    core_reset_release();
    wait_results(8000);

    settle();
    expect_register(ADDR_SCRATCH, 32'h5CA1AB1E);
    expect_register(ADDR_EVENTS, 32'h4 | DONE_BIT);
    expect_register(ADDR_BLOCKS, 32'(result_packets_done));
    expect_register(ADDR_COMPUTE_CYCLES, 32'(completion_cycles[$]));
    expect_register(ADDR_STATUS, 32'h1);
    if (results_abandoned == 0) report_error("no block was abandoned by the core resets");
  endtask

  task automatic wait_results_loaded(input int limit_cycles);
    int waited;
    waited = 0;
    while ((source_queue.size() > 0 || source_presenting) && waited < limit_cycles) begin
      wait_core(1);
      waited++;
    end
    if (waited >= limit_cycles) report_error("operand packet not taken");
  endtask

  // --------------------------------------------------------------------------
  // cfg_reset: cfg_rst_n alone, in traffic and in each cycle of a transfer
  // --------------------------------------------------------------------------
  task automatic test_cfg_reset();
    int          workload;
    int          short_case;
    int          bad;
    longint      first_beat;
    longint      fall_edge;
    longint      request_edge;
    logic [31:0] value;
    bit          error_flag;
    watchdog_cycles = 60000;
    new_case("workload", workload);
    new_case("short", short_case);
    new_bad_header(bad);

    // A reset falling from 3 cycles before a request to 5 cycles after it,
    // with the core idle and the request held or withdrawn
    for (int step = 0; step < 18; step++) begin
      int offset;
      offset = step / 2 - 3;
      if (step % 6 == 0) begin
        send_packet(case_packet(short_case, step / 6));
        wait_results(4000);
      end
      send_packet(bad);
      wait_core(8);
      reg_write(ADDR_SCRATCH, 32'hC0DE0000 | step, 1'b0);
      settle();
      expect_register(ADDR_EVENTS, step % 6 == 0 ? 32'h4 | DONE_BIT : 32'h4);

      reg_drop_on_reset = step % 2 == 1;
      fork
        begin
          if (offset < 0) wait_cfg(-offset);
          if (step % 4 == 2) reg_access(1'b0, ADDR_ID, 32'h0, value, error_flag);
          else reg_access(1'b1, ADDR_SCRATCH, 32'hA5000000 | step, value, error_flag);
          request_edge = reg_request_edge;
          if (error_flag) report_error($sformatf("transfer across a register port reset: reg_err 1 (offset %0d)", offset));
        end
        begin
          if (offset > 0) wait_cfg(offset);
          cfg_reset_pulse(CFG_RESET_CYCLES);
          fall_edge = cfg_fall_edge;
        end
      join
      $display("register port reset low after cfg edge %0d, %s request first sampled at edge %0d (%s), answered at edge %0d",
               fall_edge, step % 4 == 2 ? "read" : "write", request_edge,
               reg_drop_on_reset ? "withdrawn in reset" : "held", reg_last_edge);
      reg_drop_on_reset = 1'b0;

      // The registers are back at their reset values, apart from a write answered after the reset.
      wait_cfg(step % 3 == 0 ? 0 : 20);
      expect_register(ADDR_ID, ID_VALUE);
      reg_read(ADDR_SCRATCH, value);
      reg_read(ADDR_EVENTS, value);
      if (value !== 32'h0) report_error($sformatf("EVENTS reads %h after a register port reset", value));
      expect_register(ADDR_BLOCKS, 32'h0);
      expect_register(ADDR_COMPUTE_CYCLES, 32'h0);
      settle();
      expect_register(ADDR_STATUS, 32'h1);
    end

    // A request in the first cycle after the reset input rises
    cfg_reset_pulse(CFG_RESET_CYCLES);
    reg_skip_edge = 1'b1;
    reg_read(ADDR_ID, value);
    cfg_reset_pulse(CFG_RESET_CYCLES);
    wait_cfg(2);
    reg_write(ADDR_SCRATCH, 32'h600DF00D, 1'b0);
    expect_register(ADDR_SCRATCH, 32'h600DF00D);

    // Resets in traffic: the blocks go on and their results are sent.
    sink_mode = SINK_RANDOM;
    start_poller();
    send_case(workload);
    send_case(short_case);
    first_beat = operand_beats_accepted;
    wait_operand_beats(first_beat + 200, 4000);
    cfg_reset_pulse(CFG_RESET_CYCLES);
    wait_operand_beats(first_beat + packet_beats(64) + 100, 8000);
    cfg_reset_pulse(CFG_RESET_CYCLES);
    wait_result_beats(result_packets_done, 30, 8000);
    cfg_reset_pulse(CFG_RESET_CYCLES);
    wait_core(2500);
    cfg_reset_pulse(CFG_RESET_CYCLES);
    wait_results(20000);
    stop_poller();
    sink_mode = SINK_READY;
    settle();
    reg_read(ADDR_BLOCKS, value);
    reg_read(ADDR_COMPUTE_CYCLES, value);
    expect_events_settled();
    expect_register(ADDR_STATUS, 32'h1);
  endtask

  // --------------------------------------------------------------------------
  // resets: both resets together and overlapped, then in test mode
  // --------------------------------------------------------------------------
  task automatic both_resets(input int order);
    case (order)
      // Together
      0: fork
           core_reset_pulse(CORE_RESET_CYCLES);
           cfg_reset_pulse(CFG_RESET_CYCLES);
         join
      // Core first, cfg overlapping, core ends first
      1: fork
           core_reset_pulse(CORE_RESET_CYCLES);
           begin wait_core(20); cfg_reset_pulse(CFG_RESET_CYCLES); end
         join
      // Cfg first, core overlapping, cfg ends first
      2: fork
           cfg_reset_pulse(CFG_RESET_CYCLES);
           begin wait_cfg(10); core_reset_pulse(CORE_RESET_CYCLES); end
         join
      // Core inside cfg
      default: fork
           cfg_reset_pulse(CFG_RESET_CYCLES);
           begin wait_cfg(2); core_reset_pulse(CORE_RESET_CYCLES); end
         join
    endcase
  endtask

  // Test mode opens every clock gate and takes both resets straight from the
  // ports, so each domain enters and leaves reset at the first edge. It is
  // not a functional mode, so no block is sent.
  task automatic test_mode_resets();
    logic [31:0] value;
    int          not_ready;
    settle();
    reg_write(ADDR_SCRATCH, 32'h7E57C0DE, 1'b0);
    @(posedge core_clk);
    #(DRIVE_SKEW_NS);
    test_mode = 1'b1;
    core_reset_lag = 1;
    cfg_reset_lag = 1;

    // Both domains out of reset: the core stays ready and the port answers
    not_ready = 0;
    for (int cycle = 0; cycle < 64; cycle++) begin
      wait_core(1);
      if (s_axis_op_tready !== 1'b1) not_ready++;
    end
    if (not_ready > 0) report_error($sformatf("s_axis_op_tready is 0 for %0d of 64 cycles in test mode with core_rst_n high", not_ready));
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_SCRATCH, 32'h7E57C0DE);
    settle();
    expect_register(ADDR_STATUS, 32'h1);

    // Core reset, taken and left at the first edge
    core_reset_assert();
    wait_core(1);
    if (s_axis_op_tready !== 1'b0) report_error("s_axis_op_tready is 1 one edge into a core reset in test mode");
    wait_core(200);
    reg_read(ADDR_STATUS, value);
    if (value !== 32'h0) report_error($sformatf("STATUS reads %h in a core reset in test mode, expected 0", value));
    core_reset_release();
    wait_core(1);
    if (s_axis_op_tready !== 1'b1) report_error("s_axis_op_tready is 0 one edge after a core reset in test mode");
    settle();
    expect_register(ADDR_STATUS, 32'h1);
    expect_register(ADDR_SCRATCH, 32'h7E57C0DE);

    // Register port reset
    cfg_reset_pulse(CFG_RESET_CYCLES);
    wait_cfg(2);
    expect_register(ADDR_SCRATCH, 32'h0);
    expect_register(ADDR_ID, ID_VALUE);
    reg_write(ADDR_SCRATCH, 32'h0BADCAFE, 1'b0);
    expect_register(ADDR_SCRATCH, 32'h0BADCAFE);

    @(posedge core_clk);
    #(DRIVE_SKEW_NS);
    test_mode = 1'b0;
    core_reset_lag = 3;
    cfg_reset_lag = 3;
    settle();
  endtask

  task automatic test_resets();
    int          workload;
    int          short_case;
    int          bad;
    logic [31:0] read_data;
    bit          error_flag;
    watchdog_cycles = 60000;
    new_case("workload", workload);
    new_case("short", short_case);
    new_bad_header(bad);

    for (int round = 0; round < 8; round++) begin
      int order;
      int stage;
      order = round % 4;
      stage = round / 2;

      // State to be cleared
      reg_write(ADDR_SCRATCH, 32'h12340000 | round, 1'b0);
      send_packet(bad);

      // A block at some stage, and a register transfer in flight
      send_packet(case_packet(workload, round % 4));
      case (stage)
        0: wait_operand_beats(operand_beats_accepted + 40 + 97 * round, 4000);
        1: begin wait_results_loaded(4000); wait_core(300 * round); end
        2: wait_result_beats(result_packets_done, 3 + 7 * round, 8000);
        default: begin wait_results(8000); wait_core(round); end
      endcase
      fork
        begin
          wait_cfg(round % 5);
          if (round % 2) reg_access(1'b1, ADDR_SCRATCH, 32'hFFFF0000 | round, read_data, error_flag);
          else reg_access(1'b0, ADDR_BLOCKS, 32'h0, read_data, error_flag);
        end
        begin
          wait_cfg(1);
          fork
            both_resets(order);
            begin wait_core(4); source_restart(case_packet(short_case, round % 3)); source_pause = 1'b1; end
          join
        end
      join

      // Power-up state, then a full block
      settle();
      expect_register(ADDR_EVENTS, 32'h0);
      expect_register(ADDR_BLOCKS, 32'h0);
      expect_register(ADDR_COMPUTE_CYCLES, 32'h0);
      reg_read(ADDR_SCRATCH, read_data);
      expect_register(ADDR_STATUS, 32'h1);
      source_pause = 1'b0;
      wait_results(8000);
      settle();
      expect_register(ADDR_BLOCKS, 32'h1);
      expect_register(ADDR_COMPUTE_CYCLES, 32'(compute_cycles_for(4)));
    end

    test_mode_resets();

    // Last, a K = 64 block after both resets
    both_resets(0);
    settle();
    send_packet(case_packet(workload, 0));
    wait_results(8000);
    settle();
    expect_register(ADDR_BLOCKS, 32'h1);
    expect_register(ADDR_COMPUTE_CYCLES, 32'd1792);
    expect_register(ADDR_EVENTS, DONE_BIT);
  endtask

  // --------------------------------------------------------------------------
  // registers: map, access errors, RW1C and counters
  // --------------------------------------------------------------------------
  task automatic event_block(input int which);
    int packet;
    new_defaults(20);
    case (which)
      EVENT_SPECIAL:   craft_nan_row = 3;
      EVENT_RANGE:     craft_range_column = 17;
      EVENT_OVERFLOW:  begin
                         for (int row = 0; row < 8; row++) craft_row_shift[row] = 600;
                         for (int column = 0; column < COLUMNS; column++) craft_column_shift[column] = 600;
                       end
      EVENT_UNDERFLOW: begin
                         for (int row = 0; row < 8; row++) craft_row_shift[row] = -600;
                         for (int column = 0; column < COLUMNS; column++) craft_column_shift[column] = -600;
                       end
      default: ;
    endcase
    if (which == EVENT_MALFORMED) new_bad_header(packet);
    else new_block(2, packet);
    send_packet(packet);
  endtask

  task automatic test_registers();
    int          short_case;
    int          packet;
    logic [31:0] value;
    logic [31:0] pattern;
    logic [7:0]  address;
    watchdog_cycles = 100000;
    new_case("short", short_case);

    // Reset values
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_STATUS, 32'h1);
    expect_register(ADDR_EVENTS, 32'h0);
    expect_register(ADDR_BLOCKS, 32'h0);
    expect_register(ADDR_COMPUTE_CYCLES, 32'h0);
    expect_register(ADDR_SCRATCH, 32'h0);
    expect_register(ADDR_IRQ_ENABLE, 32'h0);
    if (reg_irq !== 1'b0) report_error($sformatf("reg_irq is %b after reset", reg_irq));

    // SCRATCH, with back-to-back requests
    for (int index = 0; index < 40; index++) begin
      case (index)
        0: pattern = 32'hFFFFFFFF;
        1: pattern = 32'h00000000;
        2: pattern = 32'hA5A5A5A5;
        3: pattern = 32'h5A5A5A5A;
        default: pattern = (index < 36) ? 32'h1 << (index - 4) : random_word();
      endcase
      reg_chain = index % 2;
      reg_write(ADDR_SCRATCH, pattern, 1'b0);
      reg_chain = index % 3 == 0;
      expect_register(ADDR_SCRATCH, pattern);
    end
    reg_write(ADDR_SCRATCH, 32'h3C3C3C3C, 1'b0);

    // IRQ_ENABLE keeps bits 5:0 alone
    for (int index = 0; index < 40; index++) begin
      case (index)
        0: pattern = 32'hFFFFFFFF;
        1: pattern = 32'h00000000;
        2: pattern = 32'hA5A5A5A5;
        3: pattern = 32'h5A5A5A5A;
        default: pattern = (index < 36) ? 32'h1 << (index - 4) : random_word();
      endcase
      reg_chain = index % 2;
      reg_write(ADDR_IRQ_ENABLE, pattern, 1'b0);
      reg_chain = index % 3 == 0;
      expect_register(ADDR_IRQ_ENABLE, pattern & EVENT_MASK);
    end
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFFFFC0, 1'b0);
    expect_register(ADDR_IRQ_ENABLE, 32'h0);

    // Each event bit alone, DONE with every block, then RW1C on the bit
    for (int which = 0; which < EVENT_BITS; which++) begin
      logic [31:0] set_bits;
      set_bits = (32'h1 << which) | (which == EVENT_MALFORMED ? 32'h0 : DONE_BIT);
      event_block(which);
      wait_results(4000);
      settle();
      expect_register(ADDR_EVENTS, set_bits);
      reg_write(ADDR_EVENTS, 32'h0, 1'b0);
      expect_register(ADDR_EVENTS, set_bits);
      reg_write(ADDR_EVENTS, ~(32'h1 << which), 1'b0);
      expect_register(ADDR_EVENTS, 32'h1 << which);
      reg_write(ADDR_EVENTS, 32'h1 << which, 1'b0);
      expect_register(ADDR_EVENTS, 32'h0);
    end

    // All bits set, cleared one at a time
    for (int which = 0; which < 5; which++) event_block(which);
    wait_results(8000);
    settle();
    expect_register(ADDR_EVENTS, EVENT_MASK);
    reg_write(ADDR_EVENTS, ~EVENT_MASK, 1'b0);
    expect_register(ADDR_EVENTS, EVENT_MASK);
    pattern = EVENT_MASK;
    for (int which = EVENT_BITS - 1; which >= 0; which--) begin
      reg_write(ADDR_EVENTS, 32'h1 << ((which * 5) % EVENT_BITS), 1'b0);
      pattern &= ~(32'h1 << ((which * 5) % EVENT_BITS));
      expect_register(ADDR_EVENTS, pattern);
    end

    // Access errors leave every register as it was
    for (int which = 0; which < 5; which++) event_block(which);
    wait_results(8000);
    settle();
    for (int index = 7; index < 64; index++) begin
      reg_read(8'(4 * index), value);
      reg_write(8'(4 * index), 32'hFFFFFFFF, 1'b1);
    end
    for (int index = 0; index < 28; index++) begin
      if (index % 4 != 0) begin
        reg_read(8'(index), value);
        reg_write(8'(index), 32'hFFFFFFFF, 1'b1);
      end
    end
    for (int index = 0; index < 16; index++) begin
      address = 8'(random_range(0, 255));
      reg_read(address, value);
      reg_write(address, 32'hFFFFFFFF, !address_mapped(address) || !address_writable(address));
      if (address == ADDR_SCRATCH) reg_write(ADDR_SCRATCH, 32'h3C3C3C3C, 1'b0);
      if (address == ADDR_IRQ_ENABLE) reg_write(ADDR_IRQ_ENABLE, 32'h0, 1'b0);
      if (address == ADDR_EVENTS) for (int which = 0; which < 5; which++) event_block(which);
      wait_results(8000);
    end
    reg_write(ADDR_ID, 32'hFFFFFFFF, 1'b1);
    reg_write(ADDR_STATUS, 32'hFFFFFFFF, 1'b1);
    reg_write(ADDR_BLOCKS, 32'hFFFFFFFF, 1'b1);
    reg_write(ADDR_COMPUTE_CYCLES, 32'hFFFFFFFF, 1'b1);
    settle();
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_SCRATCH, 32'h3C3C3C3C);
    expect_register(ADDR_EVENTS, EVENT_MASK);
    expect_register(ADDR_IRQ_ENABLE, 32'h0);
    expect_register(ADDR_BLOCKS, 32'(result_packets_done));
    expect_register(ADDR_COMPUTE_CYCLES, 32'(compute_cycles_for(2)));
    expect_register(ADDR_STATUS, 32'h1);
    reg_write(ADDR_EVENTS, EVENT_MASK, 1'b0);

    // A clear that meets an event: the event is never lost
    for (int offset = 0; offset < 24; offset++) begin
      longint accepted;
      event_block(EVENT_SPECIAL);
      accepted = operand_beats_accepted;
      wait_operand_beats(accepted + FIRST_A_BEAT + 2 * 2, 2000);
      wait_core(offset * 3);
      reg_write(ADDR_EVENTS, EVENT_MASK, 1'b0);
      reg_read(ADDR_EVENTS, value);
      wait_results(4000);
      settle();
      reg_read(ADDR_EVENTS, value);
      reg_write(ADDR_EVENTS, EVENT_MASK, 1'b0);
    end
    start_poller();
    for (int index = 0; index < 6; index++) event_block(EVENT_SPECIAL);
    for (int index = 0; index < 40; index++) begin
      wait_cfg(random_range(0, 6));
      reg_write(ADDR_EVENTS, 32'h1, 1'b0);
    end
    wait_results(8000);
    stop_poller();
    settle();
    reg_read(ADDR_EVENTS, value);

    // BLOCKS and COMPUTE_CYCLES after blocks of several K
    reg_read(ADDR_BLOCKS, value);
    send_case(short_case);
    wait_results(4000);
    settle();
    expect_register(ADDR_BLOCKS, value + 3);
    expect_register(ADDR_COMPUTE_CYCLES, 32'(compute_cycles_for(4)));
    for (int index = 0; index < 5; index++) begin
      new_defaults(30);
      new_block(REGISTER_K_VALUES[index], packet);
      send_packet(packet);
      wait_results(8000);
      settle();
      expect_register(ADDR_COMPUTE_CYCLES, 32'(compute_cycles_for(REGISTER_K_VALUES[index])));
    end
    expect_register(ADDR_BLOCKS, 32'(result_packets_done));

    // STATUS.BUSY through load, compute and a stalled readout
    new_defaults(30);
    new_block(64, packet);
    send_packet(packet);
    wait_core(400);
    reg_read(ADDR_STATUS, value);
    if (value !== 32'h3) report_error($sformatf("STATUS reads %h while a block loads, expected 3", value));
    wait_results_loaded(4000);
    wait_core(600);
    reg_read(ADDR_STATUS, value);
    if (value !== 32'h3) report_error($sformatf("STATUS reads %h while a block computes, expected 3", value));
    wait_result_beats(result_packets_done, 10, 8000);
    sink_stall_left = 600;
    wait_core(300);
    reg_read(ADDR_STATUS, value);
    if (value !== 32'h3) report_error($sformatf("STATUS reads %h while a readout is held, expected 3", value));
    wait_results(8000);
    settle();
    expect_register(ADDR_STATUS, 32'h1);

    // STATUS.CORE_READY through a long core reset
    core_reset_assert();
    wait_core(200);
    reg_read(ADDR_STATUS, value);
    if (value !== 32'h0) report_error($sformatf("STATUS reads %h in a core reset, expected 0", value));
    core_reset_release();
    settle();
    expect_register(ADDR_STATUS, 32'h1);
    expect_register(ADDR_ID, ID_VALUE);
  endtask

  // ==========================================================================
  // Interrupt checks
  // ==========================================================================

  // reg_irq as it stood just after cfg edge EDGE_INDEX
  function automatic logic irq_after(input longint edge_index);
    if (edge_index + 1 >= cfg_cycle || edge_index + HISTORY_EDGES < cfg_cycle) begin
      bench_fail($sformatf("reg_irq after cfg edge %0d is not in the bench's history", edge_index));
    end
    return irq_history[slot(edge_index + 1)];
  endfunction

  // Returns once the edge after EDGE_INDEX has been sampled.
  task automatic wait_cfg_edge(input longint edge_index);
    while (cfg_cycle <= edge_index + 1) begin
      @(posedge cfg_clk);
      #(TEST_SKEW_NS);
    end
  endtask

  // A write, then reg_irq around the edge at which it takes effect: OLD_LEVEL
  // after that edge and NEW_LEVEL for four edges from the next one
  task automatic irq_write(input logic [7:0] address, input logic [31:0] data, input bit expect_error,
                           input logic old_level, input logic new_level, input string what);
    longint effect;
    reg_write(address, data, expect_error);
    effect = reg_last_edge - 1;
    wait_cfg_edge(effect + 4);
    if (irq_after(effect) !== old_level) begin
      report_error($sformatf("%s: reg_irq is %b after cfg edge %0d, at which the write took effect, expected %b",
                             what, irq_after(effect), effect, old_level));
    end
    for (longint edge_index = effect + 1; edge_index <= effect + 4; edge_index++) begin
      if (irq_after(edge_index) !== new_level) begin
        report_error($sformatf("%s: reg_irq is %b after cfg edge %0d, expected %b from edge %0d, one edge after the write took effect",
                               what, irq_after(edge_index), edge_index, new_level, effect + 1));
        break;
      end
    end
  endtask

  // Reads back to back come five cfg edges apart, and a block sent before a
  // poll completes at the same phase of it each time. Each poll of BLOCKS
  // therefore starts one edge later than the one before, modulo five, so
  // that over a run the reads land on every edge around a count of BLOCKS.
  localparam int POLL_PHASES = 5;

  // Reads ADDRESS back to back until reg_irq reaches LEVEL.
  task automatic poll_irq(input logic level, input logic [7:0] address, input int limit_reads, input bit required, input string what);
    logic [31:0] value;
    int          reads;
    reads = 0;
    if (address == ADDR_BLOCKS && reg_irq !== level) begin
      if (blocks_polls % POLL_PHASES != 0) wait_cfg(blocks_polls % POLL_PHASES);
      blocks_polls++;
    end
    while (reg_irq !== level && reads < limit_reads) begin
      reg_read(address, value);
      reads++;
    end
    if (required && reg_irq !== level) report_error($sformatf("%s: reg_irq still %b after %0d reads", what, reg_irq, reads));
  endtask

  // Brings reg_irq to 1 through DONE, with a block if DONE is clear.
  task automatic raise_irq(input int packet);
    reg_write(ADDR_IRQ_ENABLE, DONE_BIT, 1'b0);
    wait_cfg(3);
    if (reg_irq !== 1'b1) begin
      send_packet(packet);
      poll_irq(1'b1, ADDR_BLOCKS, 3000, 1'b1, "DONE enabled for a reset");
    end
  endtask

  // reg_irq after a register port reset asserted with reg_irq at 1: it keeps
  // its level until the edge at which the domain enters reset and is 0 from
  // there (interface specification, sections 5.2 and 5.3).
  task automatic check_irq_reset_fall(input string what);
    longint fall_edge;
    longint entry;
    fall_edge = cfg_fall_edge;
    entry = cfg_fall_edge + cfg_reset_lag;
    wait_cfg_edge(entry + 8);
    if (irq_after(fall_edge) !== 1'b1) begin
      report_error($sformatf("%s: reg_irq is %b as cfg_rst_n falls, the run needs it at 1", what, irq_after(fall_edge)));
      return;
    end
    for (longint edge_index = fall_edge + 1; edge_index < entry; edge_index++) begin
      if (irq_after(edge_index) !== 1'b1) begin
        report_error($sformatf("%s: reg_irq fell after cfg edge %0d, before the domain enters reset at edge %0d (cfg_rst_n low after edge %0d)",
                               what, edge_index, entry, fall_edge));
        return;
      end
    end
    for (longint edge_index = entry; edge_index <= entry + 8; edge_index++) begin
      if (irq_after(edge_index) !== 1'b0) begin
        report_error($sformatf("%s: reg_irq is 1 after cfg edge %0d, the domain entered reset at edge %0d (cfg_rst_n low after edge %0d)",
                               what, edge_index, entry, fall_edge));
        return;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // interrupt: IRQ_ENABLE, DONE and reg_irq for each event bit
  // --------------------------------------------------------------------------
  task automatic irq_bit_alone(input int which);
    logic [31:0] bit_mask;
    logic [31:0] block_bits;
    logic [31:0] others;
    string       name;
    bit_mask = 32'h1 << which;
    block_bits = bit_mask | (which == EVENT_MALFORMED ? 32'h0 : DONE_BIT);
    others = EVENT_MASK & ~block_bits;
    name = $sformatf("EVENTS bit %0d", which);

    // Set while disabled, with every bit that the block leaves clear enabled
    irq_write(ADDR_IRQ_ENABLE, others, 1'b0, 1'b0, 1'b0, {name, ", other bits enabled"});
    event_block(which);
    wait_results(4000);
    settle();
    expect_register(ADDR_EVENTS, block_bits);
    if (reg_irq !== 1'b0) report_error($sformatf("%s: reg_irq is 1 with the bit disabled", name));

    // Enabled while set, with bits 31:6 written as 1
    irq_write(ADDR_IRQ_ENABLE, ~EVENT_MASK | bit_mask, 1'b0, 1'b0, 1'b1, {name, " enabled while set"});
    expect_register(ADDR_IRQ_ENABLE, bit_mask);

    // Zero written to it, then cleared
    irq_write(ADDR_EVENTS, ~bit_mask, 1'b0, 1'b1, 1'b1, {name, " written with 0"});
    expect_register(ADDR_EVENTS, bit_mask);
    irq_write(ADDR_EVENTS, bit_mask, 1'b0, 1'b1, 1'b0, {name, " cleared"});
    expect_register(ADDR_EVENTS, 32'h0);

    // Set by the core while enabled
    event_block(which);
    if (which == EVENT_DONE) poll_irq(1'b1, ADDR_BLOCKS, 3000, 1'b1, {name, " set by a completion"});
    else poll_irq(1'b1, ADDR_EVENTS, 3000, 1'b1, {name, " set by the core"});
    wait_results(4000);
    settle();
    expect_register(ADDR_EVENTS, block_bits);

    // Disabled, clear bits enabled, enabled again
    irq_write(ADDR_IRQ_ENABLE, 32'h0, 1'b0, 1'b1, 1'b0, {name, " disabled while set"});
    if (others != 0) irq_write(ADDR_IRQ_ENABLE, others, 1'b0, 1'b0, 1'b0, {name, ": only clear bits enabled"});
    irq_write(ADDR_IRQ_ENABLE, others | bit_mask, 1'b0, 1'b0, 1'b1, {name, " enabled again"});
    irq_write(ADDR_EVENTS, EVENT_MASK, 1'b0, 1'b1, 1'b0, {name, " cleared with every bit"});
    irq_write(ADDR_IRQ_ENABLE, 32'h0, 1'b0, 1'b0, 1'b0, {name, ": all disabled"});
  endtask

  task automatic test_interrupt();
    int          packet;
    logic [31:0] value;
    logic [31:0] pattern;
    bit          error_flag;
    logic [7:0]  bad_addresses [0:7];
    int          blocks_before;
    watchdog_cycles = core_cycle + 150000;
    blocks_before = result_packets_done;
    bad_addresses = '{8'h19, 8'h1C, 8'h1A, 8'h1B, 8'h1D, 8'h20, 8'h7C, 8'hFC};

    // Reset values, reg_irq among them
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_STATUS, 32'h1);
    expect_register(ADDR_EVENTS, 32'h0);
    expect_register(ADDR_BLOCKS, 32'h0);
    expect_register(ADDR_COMPUTE_CYCLES, 32'h0);
    expect_register(ADDR_SCRATCH, 32'h0);
    expect_register(ADDR_IRQ_ENABLE, 32'h0);
    if (irq_rise_count != 0 || reg_irq !== 1'b0) report_error($sformatf("reg_irq is %b after reset, %0d rises", reg_irq, irq_rise_count));

    // IRQ_ENABLE reads and writes, with no event set
    for (int index = 0; index < 12; index++) begin
      case (index)
        0: pattern = 32'hFFFFFFFF;
        1: pattern = 32'hFFFFFFC0;
        2: pattern = 32'h0000003F;
        3: pattern = 32'h00000040;
        default: pattern = random_word();
      endcase
      irq_write(ADDR_IRQ_ENABLE, pattern, 1'b0, 1'b0, 1'b0, "IRQ_ENABLE written with no event set");
      expect_register(ADDR_IRQ_ENABLE, pattern & EVENT_MASK);
    end
    reg_write(ADDR_IRQ_ENABLE, 32'h0, 1'b0);

    // Access errors beside IRQ_ENABLE, with reg_irq at 1
    reg_write(ADDR_SCRATCH, 32'h600DCAFE, 1'b0);
    event_block(EVENT_SPECIAL);
    wait_results(4000);
    settle();
    irq_write(ADDR_IRQ_ENABLE, 32'h1 << EVENT_SPECIAL, 1'b0, 1'b0, 1'b1, "SPECIAL enabled");
    foreach (bad_addresses[index]) begin
      reg_access(1'b0, bad_addresses[index], 32'h0, value, error_flag);
      if (error_flag !== 1'b1 || value !== 32'h0) begin
        report_error($sformatf("read of 0x%02h: reg_err %b, data %h, expected 1 and 0", bad_addresses[index], error_flag, value));
      end
      irq_write(bad_addresses[index], 32'h0, 1'b1, 1'b1, 1'b1, $sformatf("write of 0 to 0x%02h", bad_addresses[index]));
      irq_write(bad_addresses[index], 32'hFFFFFFFF, 1'b1, 1'b1, 1'b1, $sformatf("write of FFFFFFFF to 0x%02h", bad_addresses[index]));
    end
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_STATUS, 32'h1);
    expect_register(ADDR_EVENTS, (32'h1 << EVENT_SPECIAL) | DONE_BIT);
    expect_register(ADDR_BLOCKS, 32'(result_packets_done - blocks_before));
    expect_register(ADDR_COMPUTE_CYCLES, 32'(compute_cycles_for(2)));
    expect_register(ADDR_SCRATCH, 32'h600DCAFE);
    expect_register(ADDR_IRQ_ENABLE, 32'h1 << EVENT_SPECIAL);
    irq_write(ADDR_IRQ_ENABLE, 32'h0, 1'b0, 1'b1, 1'b0, "SPECIAL disabled");
    reg_write(ADDR_EVENTS, EVENT_MASK, 1'b0);

    // DONE at every completion, cleared in between
    new_defaults(20);
    new_block(2, packet);
    for (int round = 0; round < 4; round++) begin
      send_packet(packet);
      if (round == 3) send_packet(packet);
      wait_results(4000);
      settle();
      expect_register(ADDR_EVENTS, DONE_BIT);
      expect_register(ADDR_BLOCKS, 32'(result_packets_done - blocks_before));
      reg_write(ADDR_EVENTS, ~DONE_BIT, 1'b0);
      expect_register(ADDR_EVENTS, DONE_BIT);
      reg_write(ADDR_EVENTS, DONE_BIT, 1'b0);
      expect_register(ADDR_EVENTS, 32'h0);
    end

    // Each bit alone on reg_irq
    for (int which = 0; which < EVENT_BITS; which++) irq_bit_alone(which);

    // Two enabled bits set, one cleared or disabled
    irq_write(ADDR_IRQ_ENABLE, (32'h1 << EVENT_SPECIAL) | DONE_BIT, 1'b0, 1'b0, 1'b0, "SPECIAL and DONE enabled");
    event_block(EVENT_SPECIAL);
    poll_irq(1'b1, ADDR_EVENTS, 3000, 1'b1, "SPECIAL and DONE set by the core");
    wait_results(4000);
    settle();
    expect_register(ADDR_EVENTS, (32'h1 << EVENT_SPECIAL) | DONE_BIT);
    irq_write(ADDR_EVENTS, 32'h1 << EVENT_SPECIAL, 1'b0, 1'b1, 1'b1, "SPECIAL cleared with DONE set");
    irq_write(ADDR_EVENTS, DONE_BIT, 1'b0, 1'b1, 1'b0, "DONE cleared, the last enabled bit set");
    event_block(EVENT_SPECIAL);
    wait_results(4000);
    settle();
    irq_write(ADDR_IRQ_ENABLE, DONE_BIT, 1'b0, 1'b1, 1'b1, "SPECIAL disabled with DONE enabled and set");
    irq_write(ADDR_IRQ_ENABLE, (32'h1 << EVENT_SPECIAL) | DONE_BIT, 1'b0, 1'b1, 1'b1, "SPECIAL enabled again, already set");
    irq_write(ADDR_EVENTS, DONE_BIT, 1'b0, 1'b1, 1'b1, "DONE cleared with SPECIAL set");
    irq_write(ADDR_IRQ_ENABLE, DONE_BIT, 1'b0, 1'b1, 1'b0, "SPECIAL disabled, DONE clear");
    irq_write(ADDR_EVENTS, EVENT_MASK, 1'b0, 1'b0, 1'b0, "every bit cleared");
    irq_write(ADDR_IRQ_ENABLE, 32'h0, 1'b0, 1'b0, 1'b0, "every bit disabled");
    expect_register(ADDR_EVENTS, 32'h0);

    // Operand event behind a computing block
    irq_behind_block();
    $display("interrupt: reg_irq rose %0d times and fell %0d times", irq_rise_count, irq_fall_count);
  endtask

  // A malformed header accepted while a K = 64 block computes. Its event is
  // due one event latency after the block's first result beat, not after
  // the header's acceptance.
  task automatic irq_behind_block();
    int          packet;
    int          bad;
    int          done_before;
    int          buffered_before;
    longint      accepted_before;
    longint      header_edge;
    longint      result_edge;
    longint      rise_edge;
    logic [31:0] value;
    new_defaults(20);
    new_block(64, packet);
    new_bad_header(bad);
    irq_write(ADDR_IRQ_ENABLE, 32'h1 << EVENT_MALFORMED, 1'b0, 1'b0, 1'b0, "MALFORMED enabled");
    done_before = result_packets_done;
    buffered_before = buffered_count[EVENT_MALFORMED];
    accepted_before = operand_beats_accepted;
    send_packet(packet);
    send_packet(bad);
    wait_operand_beats(accepted_before + packet_beats(64) + 1, 4000);
    header_edge = cfg_cycle;

    wait_result_beats(done_before, 1, 8000);
    result_edge = cfg_cycle;
    if (buffered_count[EVENT_MALFORMED] == buffered_before) begin
      report_error("the malformed header was not accepted while the K = 64 block computed, so its bound went unchecked");
    end
    wait_core(41);
    wait_cfg(9);
    if (reg_irq !== 1'b1) report_error("reg_irq is 0 one event latency after the first result beat of the block that held the malformed header");
    reg_read(ADDR_EVENTS, value);
    if (!value[EVENT_MALFORMED]) report_error($sformatf("EVENTS reads %h one event latency after the first result beat of the block that held the malformed header", value));
    wait_results(8000);
    settle();

    rise_edge = -1;
    for (longint edge_index = header_edge; edge_index < cfg_cycle - 1 && rise_edge < 0; edge_index++) begin
      if (irq_after(edge_index) === 1'b1) rise_edge = edge_index;
    end
    $display("interrupt: a malformed header accepted while a K = 64 block computed raised reg_irq %0d cfg cycles later, and the block's first result beat came after %0d",
             rise_edge - header_edge, result_edge - header_edge);
    expect_register(ADDR_EVENTS, (32'h1 << EVENT_MALFORMED) | DONE_BIT);
    irq_write(ADDR_EVENTS, EVENT_MASK, 1'b0, 1'b1, 1'b0, "MALFORMED cleared");
    irq_write(ADDR_IRQ_ENABLE, 32'h0, 1'b0, 1'b0, 1'b0, "MALFORMED disabled");
  endtask

  // --------------------------------------------------------------------------
  // irq_meeting: a clear of DONE at the edge at which BLOCKS counts up
  // --------------------------------------------------------------------------

  // The clearing write starts at a sweep of delays after a result beat near
  // the end of a K = 1 block, with DONE set or clear before it. Its reg_ack
  // rises at edge A, and the completion sets DONE at edge N, where reg_irq
  // shows it at N + 1. With DONE set before, reg_irq stays 1 exactly when
  // N = A. With DONE clear, it rises at A + 1 exactly when N = A.
  localparam int MEETING_OFFSETS = 20;
  localparam int MEETING_LEAD    = 4;

  task automatic test_irq_meeting();
    int          packet;
    logic [31:0] value;
    int          hits [0:1];
    int          trials [0:1];
    int          earliest;
    int          latest;
    int          blocks_before;
    watchdog_cycles = core_cycle + 200000;
    blocks_before = result_packets_done;
    hits = '{0, 0};
    trials = '{0, 0};
    earliest = 1 << 30;
    latest = -(1 << 30);
    new_defaults(20);
    new_block(1, packet);
    irq_write(ADDR_IRQ_ENABLE, DONE_BIT, 1'b0, 1'b0, 1'b0, "DONE enabled");

    for (int trial = 0; trial < 4 * MEETING_OFFSETS; trial++) begin
      bit     preset;
      int     offset;
      int     done_before;
      longint trigger;
      longint effect;
      longint rise;
      longint fall;
      longint done_edge;
      longint last_edge;
      logic   final_irq;
      preset = trial % 2;
      offset = (trial / 2) % MEETING_OFFSETS;

      // DONE set or clear to start with
      reg_read(ADDR_EVENTS, value);
      if (preset && !value[EVENT_DONE]) begin
        send_packet(packet);
        wait_results(4000);
        settle();
      end
      if (!preset && value[EVENT_DONE]) irq_write(ADDR_EVENTS, DONE_BIT, 1'b0, 1'b1, 1'b0, "DONE cleared");

      // The block, and the clear of DONE near its completion
      done_before = result_packets_done;
      send_packet(packet);
      wait_result_beats(done_before, RESULT_BEATS - MEETING_LEAD, 4000);
      trigger = cfg_cycle;
      wait_cfg(offset);
      reg_write(ADDR_EVENTS, DONE_BIT, 1'b0);
      effect = reg_last_edge - 1;
      wait_results(4000);
      settle();

      // First rise and fall of reg_irq from the trigger on
      rise = -1;
      fall = -1;
      last_edge = cfg_cycle - 2;
      for (longint edge_index = trigger; edge_index <= last_edge; edge_index++) begin
        if (rise < 0 && irq_after(edge_index) === 1'b1 && irq_after(edge_index - 1) === 1'b0) rise = edge_index;
        if (fall < 0 && irq_after(edge_index) === 1'b0 && irq_after(edge_index - 1) === 1'b1) fall = edge_index;
      end
      final_irq = irq_after(last_edge);
      done_edge = -1;

      if (preset) begin
        if (irq_after(trigger - 1) !== 1'b1) report_error($sformatf("meeting trial %0d: reg_irq is 0 with DONE set", trial));
        if (fall < 0) begin
          done_edge = effect;
        end else if (fall != effect + 1) begin
          report_error($sformatf("meeting trial %0d: reg_irq fell after cfg edge %0d, the clear of DONE took effect at edge %0d",
                                 trial, fall, effect));
        end else if (rise > fall) begin
          done_edge = rise - 1;
        end
      end else begin
        if (irq_after(trigger - 1) !== 1'b0) report_error($sformatf("meeting trial %0d: reg_irq is 1 with DONE clear", trial));
        if (rise < 0) begin
          report_error($sformatf("meeting trial %0d: DONE never set, BLOCKS counted up (clear took effect at cfg edge %0d)", trial, effect));
        end else begin
          done_edge = rise - 1;
          if (done_edge < effect && fall != effect + 1) begin
            report_error($sformatf("meeting trial %0d: DONE set at cfg edge %0d and cleared at edge %0d, but reg_irq fell after edge %0d",
                                   trial, done_edge, effect, fall));
          end
          if (done_edge >= effect && fall >= 0) begin
            report_error($sformatf("meeting trial %0d: DONE set at cfg edge %0d, not before its clear at edge %0d, but reg_irq fell after edge %0d",
                                   trial, done_edge, effect, fall));
          end
        end
      end
      if (done_edge == effect) hits[preset]++;
      trials[preset]++;
      if (done_edge >= 0 && int'(done_edge - trigger) < earliest) earliest = int'(done_edge - trigger);
      if (done_edge >= 0 && int'(done_edge - trigger) > latest) latest = int'(done_edge - trigger);

      expect_register(ADDR_EVENTS, final_irq === 1'b1 ? DONE_BIT : 32'h0);
      expect_register(ADDR_BLOCKS, 32'(result_packets_done - blocks_before));
    end

    $display("irq_meeting: DONE set %0d to %0d cfg edges after the trigger; clear met it in %0d of %0d trials with DONE set, %0d of %0d with DONE clear",
             earliest, latest, hits[1], trials[1], hits[0], trials[0]);
    if (hits[1] == 0) report_error("no clear of DONE met a completion at the same edge with DONE set before");
    if (hits[0] == 0) report_error("no clear of DONE met a completion at the same edge with DONE clear before");
  endtask

  // --------------------------------------------------------------------------
  // irq_resets: reg_irq through each reset and both, from random states
  // --------------------------------------------------------------------------

  // A register request in the first cycles after a register port reset:
  // held from the rise of cfg_rst_n (DELAY -1), or first sampled DELAY + 2
  // edges after it, which is the first cycle after the domain leaves reset
  // for DELAY = lag - 1.
  task automatic access_after_cfg_reset(input int delay, input int round);
    logic [31:0] value;
    logic [7:0]  address;
    bit          error_flag;
    address = 8'(4 * (round % 7));
    if (delay < 0) reg_skip_edge = 1'b1;
    else wait_cfg(delay);
    if (round % 2) begin
      reg_access(1'b1, ADDR_IRQ_ENABLE, 32'hFFFFFFE0 | round, value, error_flag);
      if (error_flag) report_error("IRQ_ENABLE write in the first cycles after a register port reset: reg_err 1");
      expect_register(ADDR_IRQ_ENABLE, 32'h20 | round);
    end else begin
      reg_read(address, value);
      case (address)
        ADDR_ID:         if (value !== ID_VALUE) report_error($sformatf("ID reads %h after a register port reset", value));
        ADDR_SCRATCH,
        ADDR_IRQ_ENABLE,
        ADDR_BLOCKS,
        ADDR_COMPUTE_CYCLES: if (value !== 32'h0) report_error($sformatf("register 0x%02h reads %h in the first cycles after a register port reset", address, value));
        default: ;
      endcase
    end
    reg_write(ADDR_IRQ_ENABLE, 32'h0, 1'b0);
  endtask

  // Random traffic, events and enables, then reg_irq at 1
  task automatic random_irq_state(input int bad, input int blocks [0:3]);
    int count;
    source_mode = random_range(0, 1);
    sink_mode = random_range(0, 1);
    count = random_range(1, 4);
    for (int index = 0; index < count; index++) begin
      if (random_range(0, 3) == 0) send_packet(bad);
      else send_packet(blocks[random_range(0, 3)]);
    end
    if (random_range(0, 1)) reg_write(ADDR_EVENTS, random_word(), 1'b0);
    reg_write(ADDR_IRQ_ENABLE, random_word(), 1'b0);
    wait_core(random_range(0, 400));
    if (random_range(0, 1)) reg_write(ADDR_EVENTS, random_word() & ~DONE_BIT, 1'b0);
    poll_irq(1'b1, ADDR_EVENTS, 150, 1'b0, "random enables");
    if (reg_irq !== 1'b1) begin
      // Nothing enabled came: every bit enabled, and DONE will.
      reg_write(ADDR_IRQ_ENABLE, EVENT_MASK, 1'b0);
      send_packet(blocks[0]);
      poll_irq(1'b1, ADDR_EVENTS, 3000, 1'b1, "every bit enabled");
    end
  endtask

  task automatic test_irq_resets();
    int          workload;
    int          short_case;
    int          bad;
    int          packet;
    int          blocks [0:3];
    logic [31:0] value;
    logic [31:0] events_value;
    int          ready_reads;
    longint      rises_before;
    longint      falls_before;
    rises_before = irq_rise_count;
    falls_before = irq_fall_count;
    watchdog_cycles = core_cycle + 250000;
    new_case("workload", workload);
    new_case("short", short_case);
    new_bad_header(bad);
    new_defaults(20);
    new_block(1, packet);
    for (int index = 0; index < 4; index++) begin
      new_defaults(20);
      if (index == 1) craft_nan_row = 5;
      if (index == 2) craft_range_column = 9;
      new_block(1 + 3 * index, blocks[index]);
    end

    // Register port reset alone, at its minimum length and several phases
    for (int round = 0; round < 4; round++) begin
      raise_irq(packet);
      wait_cfg(round);
      cfg_reset_pulse(CFG_RESET_CYCLES);
      check_irq_reset_fall("register port reset alone");
      settle();
      if (reg_irq !== 1'b0) report_error("reg_irq is 1 after a register port reset");
      expect_register(ADDR_IRQ_ENABLE, 32'h0);
      expect_register(ADDR_EVENTS, 32'h0);
      expect_register(ADDR_BLOCKS, 32'h0);
    end

    // A request in each of the first cycles after the register port reset
    for (int round = 0; round < 2 * (cfg_reset_lag + 2); round++) begin
      raise_irq(packet);
      cfg_reset_pulse(CFG_RESET_CYCLES);
      access_after_cfg_reset(round / 2 - 1, round);
      check_irq_reset_fall("register port reset before a request");
    end

    // Core reset alone with reg_irq at 1: level, EVENTS and IRQ_ENABLE kept
    for (int round = 0; round < 4; round++) begin
      longint first_edge;
      raise_irq(packet);
      reg_read(ADDR_EVENTS, events_value);
      send_packet(case_packet(workload, round));
      wait_operand_beats(operand_beats_accepted + 100 + 200 * round, 4000);
      first_edge = cfg_cycle;
      core_reset_assert();
      wait_core(4);
      source_restart(case_packet(short_case, round % 3));
      wait_core(round == 3 ? 195 : CORE_RESET_CYCLES - 5);
      if (round == 3) begin
        expect_register(ADDR_STATUS, 32'h0);
        expect_register(ADDR_IRQ_ENABLE, DONE_BIT);
      end
      core_reset_release();

      // Requests in the first cycle after the core domain leaves reset
      wait_core(3);
      reg_read(8'(4 * (round % 7)), value);
      ready_reads = 0;
      do begin
        reg_read(ADDR_STATUS, value);
        ready_reads++;
      end while (value[0] !== 1'b1 && ready_reads < 40);
      $display("core reset %0d: CORE_READY read 1 at read %0d after the reset", round, ready_reads);
      expect_register(ADDR_IRQ_ENABLE, DONE_BIT);
      wait_results(8000);
      settle();
      for (longint edge_index = first_edge; edge_index < cfg_cycle - 1; edge_index++) begin
        if (irq_after(edge_index) !== 1'b1) begin
          report_error($sformatf("reg_irq fell after cfg edge %0d in a core reset alone", edge_index));
          break;
        end
      end
      expect_register(ADDR_EVENTS, events_value | DONE_BIT);
      reg_write(ADDR_EVENTS, EVENT_MASK, 1'b0);
    end

    // Both resets in each order, with reg_irq at 1
    for (int order = 0; order < 4; order++) begin
      raise_irq(packet);
      both_resets(order);
      check_irq_reset_fall($sformatf("both resets, order %0d", order));
      settle();
      expect_register(ADDR_IRQ_ENABLE, 32'h0);
      expect_register(ADDR_EVENTS, 32'h0);
    end

    // Test mode: each domain takes its reset at the first edge.
    raise_irq(packet);
    @(posedge core_clk);
    #(DRIVE_SKEW_NS);
    test_mode = 1'b1;
    core_reset_lag = 1;
    cfg_reset_lag = 1;
    core_reset_pulse(CORE_RESET_CYCLES);
    settle();
    if (reg_irq !== 1'b1) report_error("reg_irq fell in a core reset in test mode");
    cfg_reset_pulse(CFG_RESET_CYCLES);
    check_irq_reset_fall("register port reset in test mode");
    @(posedge core_clk);
    #(DRIVE_SKEW_NS);
    test_mode = 1'b0;
    core_reset_lag = 3;
    cfg_reset_lag = 3;
    both_resets(0);
    settle();
    expect_register(ADDR_IRQ_ENABLE, 32'h0);
    expect_register(ADDR_EVENTS, 32'h0);
    send_packet(packet);
    wait_results(4000);
    settle();
    expect_register(ADDR_EVENTS, DONE_BIT);
    if (reg_irq !== 1'b0) report_error("reg_irq is 1 with IRQ_ENABLE at 0");

    // From random states: traffic, events, enables, and a reset of each kind
    for (int round = 0; round < 16; round++) begin
      int kind;
      random_irq_state(bad, blocks);
      wait_cfg(random_range(0, 12));
      kind = random_range(0, 4);
      if (kind == 0) begin
        cfg_reset_pulse(CFG_RESET_CYCLES);
      end else begin
        fork
          both_resets(kind - 1);
          begin
            wait (core_rst_n === 1'b0);
            wait_core(4);
            source_restart(case_packet(short_case, round % 3));
          end
        join
      end
      check_irq_reset_fall($sformatf("random state %0d, reset kind %0d", round, kind));
      wait_results(20000);
      source_mode = SOURCE_FULL;
      sink_mode = SINK_READY;
      settle();
      expect_register(ADDR_IRQ_ENABLE, 32'h0);
      expect_register(ADDR_SCRATCH, 32'h0);
      expect_events_settled();
      reg_write(ADDR_EVENTS, EVENT_MASK, 1'b0);
    end
    $display("irq_resets: reg_irq rose %0d times and fell %0d times", irq_rise_count - rises_before, irq_fall_count - falls_before);
  endtask

  // --------------------------------------------------------------------------
  // interrupt run: the three interrupt parts in turn, each from power-up
  // --------------------------------------------------------------------------

  // Both domains back to their power-up state, with the streams idle
  task automatic restart_for_part();
    source_queue.delete();
    source_drop = 1'b1;
    source_mode = SOURCE_FULL;
    source_pause = 1'b0;
    source_wait_ready = 1'b0;
    sink_mode = SINK_READY;
    sink_stall_left = 0;
    both_resets(0);
    settle();
  endtask

  task automatic test_interrupt_parts();
    string names [0:2];
    names = '{"interrupt", "irq_meeting", "irq_resets"};
    foreach (names[part]) begin
      int errors_before;
      if (part > 0) restart_for_part();
      part_name = names[part];
      errors_before = error_count;
      $display("part %s: from core cycle %0d, cfg cycle %0d", part_name, core_cycle, cfg_cycle);
      case (part)
        0:       test_interrupt();
        1:       test_irq_meeting();
        default: test_irq_resets();
      endcase
      if (error_count == errors_before) begin
        $display("part %s: pass", part_name);
      end else begin
        $display("part %s: %0d errors", part_name, error_count - errors_before);
        failed_parts = {failed_parts, " ", part_name};
      end
      part_name = "";
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic initialize_bench();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.937;
    if (!$value$plusargs("cfg_period_ns=%f", cfg_period_ns)) cfg_period_ns = 2.5;
    if (!$value$plusargs("cfg_phase_ns=%f", cfg_phase_ns)) cfg_phase_ns = 0.31;
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
    if (random_state == 0) random_state = 1;
    watchdog_cycles = 100000;

    core_clk = 1'b0;
    cfg_clk = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    s_axis_op_tdata = '0;
    s_axis_op_tvalid = 1'b0;
    s_axis_op_tlast = 1'b0;
    m_axis_res_tready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'h0;
    reg_wdata = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    core_cycle = 0;
    cfg_cycle = 0;
    core_fall_edge = -1;
    core_rise_edge = NEVER;
    core_fall_time = 0.0;
    core_rise_time = -1.0;
    cfg_fall_edge = -1;
    cfg_rise_edge = NEVER;
    cfg_fall_time = 0.0;
    cfg_rise_time = -1.0;
    core_reset_lag = 3;
    cfg_reset_lag = 3;
    error_count = 0;
    first_error = "";
    part_name = "";
    failed_parts = "";
    op_count = 0;
    res_count = 0;
    packet_count = 0;
    case_count = 0;

    source_queue.delete();
    source_mode = SOURCE_FULL;
    source_pause = 1'b0;
    source_drop = 1'b0;
    source_wait_ready = 1'b0;
    source_presenting = 1'b0;
    source_beat = 0;
    source_gap_left = 0;
    for (int position = 0; position < MAX_PACKET_BEATS; position++) begin
      op_rise_covered[position] = 1'b0;
      op_fall_covered[position] = 1'b0;
    end
    operand_beats_accepted = 0;
    for (int packet = 0; packet < MAX_PACKETS; packet++) begin
      for (int region = 0; region < 5; region++) operand_stalls[packet][region] = 0;
      packet_first_edge[packet] = -1;
      packet_third_edge[packet] = -1;
      packet_last_edge[packet] = -1;
    end

    sink_mode = SINK_READY;
    sink_stall_left = 0;
    expected_queue.delete();
    expected_packet_queue.delete();
    beat_in_packet = 0;
    results_transferred = 0;
    result_packets_done = 0;
    results_abandoned = 0;
    result_held = 1'b0;
    held_data = '0;
    held_last = 1'b0;
    previous_ready = 1'b0;
    for (int position = 0; position < RESULT_BEATS; position++) begin
      ready_rise_covered[position] = 1'b0;
      ready_fall_covered[position] = 1'b0;
    end

    blocks_in_flight = 0;
    busy_since = 0.0;
    idle_since = 0.0;
    discarding = 1'b0;
    discard_end_time = 0.0;

    reg_completions = 0;
    reg_aborts = 0;
    reg_last_rdata = 32'h0;
    reg_last_err = 1'b0;
    reg_request_edge = 0;
    reg_request_time = 0.0;
    reg_drop_on_reset = 1'b0;
    reg_chain = 1'b0;
    reg_skip_edge = 1'b0;
    previous_ack = 1'b0;
    reg_write_done = 1'b0;
    reg_last_edge = 0;
    reg_pending = 1'b0;

    scratch_model = 32'h0;
    irq_enable_model = 6'h0;
    for (int which = 0; which < EVENT_BITS; which++) begin
      edit_event_list(1'b1, which, LIST_DELETE, 0.0);
      edit_event_list(1'b0, which, LIST_DELETE, 0.0);
      event_clear_start[which] = 0.0;
      event_clear_done[which] = 1.0e18;
      event_known_one[which] = 1.0e18;
      event_known_zero[which] = -1.0e18;
    end
    for (int which = 0; which < EVENT_BITS; which++) begin
      buffered_count[which] = 0;
      for (int entry = 0; entry < MAX_BUFFERED_LOG; entry++) begin
        buffered_start[which][entry] = 0.0;
        buffered_until[which][entry] = 0.0;
        buffered_sure[which][entry] = 1'b0;
        buffered_block[which][entry] = -1;
      end
    end
    blocks_loaded = 0;
    blocks_presented = 0;
    computing_block = -1;
    beats_behind_block = 0;
    completion_time.delete();
    completion_sure.delete();
    completion_cycles.delete();
    blocks_clear_start = 0.0;
    blocks_clear_done = 1.0e18;
    poller_run = 1'b0;
    poller_active = 1'b0;

    for (int index = 0; index < HISTORY_EDGES; index++) begin
      irq_history[index] = 1'bx;
      edge_time[index] = 0.0;
      enable_after[index] = 6'h0;
    end
    irq_latched = 1'b0;
    reads_checked = 0;
    reads_free = 0;
    irq_rise_count = 0;
    irq_fall_count = 0;
    done_set_edge = -1;
    done_clear_edge = -1;
    done_unsure_edge = 0;
    blocks_read_edge = -1;
    blocks_read_value = 32'h0;
    done_sets_seen = 0;
    done_reads_before = 0;
    done_reads_at = 0;
    blocks_polls = 0;
  endtask

  initial begin : main
    initialize_bench();
    $display("test %s, seed %0d, core_clk %0.3f ns, cfg_clk %0.3f ns", test_name, seed, core_period_ns, cfg_period_ns);
    fork
      run_core_clock();
      run_cfg_clock();
      run_watchdog();
    join_none
    power_on_reset();
    case (test_name)
      "workload":    test_workload();
      "kvals":       test_kvals();
      "traffic":     test_traffic();
      "stall":       test_stall();
      "clearbits":   begin watchdog_cycles = 20000; test_case("clearbits", SOURCE_FULL, SINK_READY, 1'b0, 1); end
      "specials":    begin watchdog_cycles = 20000; test_case("specials", SOURCE_FULL, SINK_READY, 1'b1, 1); end
      "malformed":   begin watchdog_cycles = 30000; test_case("malformed", SOURCE_FULL, SINK_READY, 1'b1, 1); end
      "core_reset":  test_core_reset();
      "cfg_reset":   test_cfg_reset();
      "resets":      test_resets();
      "registers":   test_registers();
      "interrupt":   test_interrupt_parts();
      "irq_meeting": test_irq_meeting();
      "irq_resets":  test_irq_resets();
      default:       bench_fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
