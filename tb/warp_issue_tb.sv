`timescale 1ns/1ps

module warp_issue_tb;

  localparam int WARPS = 12;
  localparam int REGISTERS = 40;
  localparam int SLOTS = 65536;
  localparam int ALU = 0;
  localparam int LSU = 1;

  // ring register addresses
  localparam logic [5:0] CONTROL = 6'h00;
  localparam logic [5:0] BANK_PRIORITY = 6'h01;
  localparam logic [5:0] ISSUED = 6'h08;
  localparam logic [5:0] DUAL_ISSUED = 6'h09;
  localparam logic [5:0] ARITHMETIC_OUT = 6'h0a;
  localparam logic [5:0] LOAD_STORE_OUT = 6'h0b;
  localparam logic [5:0] ISSUE_STALLS = 6'h0c;
  localparam logic [5:0] BANK_CONFLICTS = 6'h0d;
  localparam logic [5:0] LOAD_WAITS = 6'h0e;
  localparam logic [5:0] DISCARDED = 6'h0f;

  // instruction streams
  localparam int STREAM_OFF = 0;
  localparam int STREAM_WORKLOAD = 1;
  localparam int STREAM_LATENCY = 2;
  localparam int STREAM_STARVE_ARITHMETIC = 3;
  localparam int STREAM_STARVE_LOADS = 4;
  localparam int STREAM_STARVE_MIXED = 5;
  localparam int STREAM_CONFLICT = 6;
  localparam int STREAM_WAR = 7;
  localparam int STREAM_RANDOM = 8;
  localparam int STREAM_REFUSAL_ARITHMETIC = 9;
  localparam int STREAM_REFUSAL_MEMORY = 10;
  localparam int STREAM_REFUSAL_PAIRS = 11;
  localparam int STREAM_DRAWN_ARITHMETIC = 12;
  localparam int STREAM_DRAWN_STORES = 13;
  localparam int STREAM_REFUSAL_STORES = 14;
  localparam int STREAM_DRAWN_WAR = 15;

  // what the front end offered in a cycle
  localparam int OFFER_NONE = 0;
  localparam int OFFER_PROGRAM = 1;
  localparam int OFFER_SCRIPT = 2;
  localparam int OFFER_OTHER = 3;

  // checks on an inferred select cycle
  localparam int INFER_OFF = 0;
  localparam int INFER_LATENCY = 1;
  localparam int INFER_STARVATION = 2;

  logic clk = 0;
  logic rst_n = 0;
  logic ring_clk = 0;
  logic ring_rst_n = 0;
  logic inst_valid = 0;
  logic [3:0] inst_warp = 0;
  logic [63:0] inst_word = 0;
  logic [11:0] inst_ready;
  logic alu_wb_valid = 0;
  logic [3:0] alu_wb_warp = 0;
  logic [5:0] alu_wb_reg = 0;
  logic alu_wb_half = 0;
  logic [511:0] alu_wb_data = 0;
  logic ld_ret_valid = 0;
  logic [3:0] ld_ret_warp = 0;
  logic [5:0] ld_ret_reg = 0;
  logic ld_ret_half = 0;
  logic [511:0] ld_ret_data = 0;
  logic ld_ret_ready;
  logic alu_disp_valid;
  logic [3:0] alu_disp_warp;
  logic alu_disp_half;
  logic [63:0] alu_disp_inst;
  logic [511:0] alu_disp_src0;
  logic [511:0] alu_disp_src1;
  logic [511:0] alu_disp_src2;
  logic lsu_disp_valid;
  logic [3:0] lsu_disp_warp;
  logic lsu_disp_half;
  logic [63:0] lsu_disp_inst;
  logic [511:0] lsu_disp_src0;
  logic [511:0] lsu_disp_src1;
  logic lsu_disp_ready = 0;
  logic ring_in_valid = 0;
  logic [47:0] ring_in_frame = 0;
  logic ring_out_valid;
  logic [47:0] ring_out_frame;
  logic scan_en = 0;
  logic [8:0] scan_in = 0;
  logic [8:0] scan_out;

  warp_issue dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .inst_valid(inst_valid),
    .inst_warp(inst_warp),
    .inst_word(inst_word),
    .inst_ready(inst_ready),
    .alu_wb_valid(alu_wb_valid),
    .alu_wb_warp(alu_wb_warp),
    .alu_wb_reg(alu_wb_reg),
    .alu_wb_half(alu_wb_half),
    .alu_wb_data(alu_wb_data),
    .ld_ret_valid(ld_ret_valid),
    .ld_ret_warp(ld_ret_warp),
    .ld_ret_reg(ld_ret_reg),
    .ld_ret_half(ld_ret_half),
    .ld_ret_data(ld_ret_data),
    .ld_ret_ready(ld_ret_ready),
    .alu_disp_valid(alu_disp_valid),
    .alu_disp_warp(alu_disp_warp),
    .alu_disp_half(alu_disp_half),
    .alu_disp_inst(alu_disp_inst),
    .alu_disp_src0(alu_disp_src0),
    .alu_disp_src1(alu_disp_src1),
    .alu_disp_src2(alu_disp_src2),
    .lsu_disp_valid(lsu_disp_valid),
    .lsu_disp_warp(lsu_disp_warp),
    .lsu_disp_half(lsu_disp_half),
    .lsu_disp_inst(lsu_disp_inst),
    .lsu_disp_src0(lsu_disp_src0),
    .lsu_disp_src1(lsu_disp_src1),
    .lsu_disp_ready(lsu_disp_ready),
    .ring_in_valid(ring_in_valid),
    .ring_in_frame(ring_in_frame),
    .ring_out_valid(ring_out_valid),
    .ring_out_frame(ring_out_frame),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real period_ns = 1.25;
  real ring_period_ns = 10.0;
  real ring_phase_ns = 3.37;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the ring clock starts at an offset that is not a multiple of the core period
  initial begin
    #(ring_phase_ns);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // random numbers and data
  logic [63:0] random_state = 64'h2545f4914f6cdd1d;

  function automatic logic [63:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    logic [63:0] value = next_random();
    return int'(value[62:32] % 31'(limit));
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [63:0] mix(input logic [63:0] value);
    logic [63:0] x = value;
    x = x ^ (x >> 33);
    x = x * 64'hff51afd7ed558ccd;
    x = x ^ (x >> 33);
    x = x * 64'hc4ceb9fe1a85ec53;
    x = x ^ (x >> 33);
    return x;
  endfunction

  // a register value is stored as a 64-bit seed and expanded into 16 lanes
  function automatic logic [511:0] lanes_of(input logic [63:0] seed);
    logic [511:0] data;
    for (int lane = 0; lane < 16; lane++) begin
      logic [63:0] value = mix(seed + 64'(lane) * 64'h9e3779b97f4a7c15);
      data[32 * lane +: 32] = value[31:0];
    end
    return data;
  endfunction

  function automatic logic [63:0] fold(input logic [511:0] data);
    logic [63:0] value = 0;
    for (int part = 0; part < 8; part++)
      value = mix(value ^ data[64 * part +: 64]);
    return value;
  endfunction

  // instruction words
  int serial = 0;

  function automatic logic [63:0] encode(input bit pipe, input bit [2:0] source_enable,
                                         input bit destination_enable, input int source0,
                                         input int source1, input int source2,
                                         input int destination);
    logic [63:0] word;
    logic [63:0] noise = next_random();
    serial = serial + 1;
    word[63:48] = 16'(serial);
    word[47:29] = noise[18:0];
    word[28] = pipe;
    word[27:25] = source_enable;
    word[24] = destination_enable;
    word[23:18] = 6'(source2);
    word[17:12] = 6'(source1);
    word[11:6] = 6'(source0);
    word[5:0] = 6'(destination);
    return word;
  endfunction

  function automatic int spare_number();
    return random_below(64);
  endfunction

  function automatic logic [63:0] arithmetic(input int destination, input int source0,
                                             input int source1);
    return encode(ALU, 3'b011, 1, source0, source1, spare_number(), destination);
  endfunction

  function automatic logic [63:0] arithmetic1(input int destination, input int source0);
    return encode(ALU, 3'b001, 1, source0, spare_number(), spare_number(), destination);
  endfunction

  function automatic logic [63:0] arithmetic3(input int destination, input int source0,
                                              input int source1, input int source2);
    return encode(ALU, 3'b111, 1, source0, source1, source2, destination);
  endfunction

  function automatic logic [63:0] load(input int destination, input int source0,
                                       input int source1);
    return encode(LSU, 3'b011, 1, source0, source1, spare_number(), destination);
  endfunction

  function automatic logic [63:0] load1(input int destination, input int source0);
    return encode(LSU, 3'b001, 1, source0, spare_number(), spare_number(), destination);
  endfunction

  function automatic logic [63:0] store(input int source0, input int source1);
    return encode(LSU, 3'b011, 0, source0, source1, spare_number(), spare_number());
  endfunction

  function automatic logic [63:0] store1(input int source0);
    return encode(LSU, 3'b001, 0, source0, spare_number(), spare_number(), spare_number());
  endfunction

  function automatic bit source_counts(input logic [63:0] word, input int index);
    if (index == 2 && word[28]) return 0;
    return word[25 + index] && word[6 + 6 * index +: 6] < 6'd40;
  endfunction

  function automatic int source_number(input logic [63:0] word, input int index);
    return int'(word[6 + 6 * index +: 6]);
  endfunction

  function automatic bit destination_counts(input logic [63:0] word);
    return word[24] && word[5:0] < 6'd40;
  endfunction

  function automatic int serial_of(input logic [63:0] word);
    return int'(word[63:48]);
  endfunction

  // register r of warp w lives in bank (w + r) mod 4
  function automatic int bank_register(input int warp, input int bank, input int index);
    return ((bank - warp) % 4 + 4) % 4 + 4 * index;
  endfunction

  // run settings
  string test_name = "workload";
  int seed = 1;
  int collectors = 4;
  int skid_halves = 1;
  int alu_latency = 6;
  int load_latency = 20;
  int load_latency_spread = 0;
  int load_half_spread = 0;
  int lsu_ready_mode = 0;
  int lsu_ready_percent = 100;
  int lsu_stretch = 0;
  bit lsu_stretch_high = 1;
  int lsu_drop = 0;
  int lsu_delay = 0;
  logic [63:0] lsu_stop_word = 0;
  int bad_tag_percent = 0;
  int unready_offer_percent = 0;
  int out_of_range_percent = 0;
  bit return_uncounted = 0;
  bit reset_garbage = 0;
  bit script_ignores_ready = 0;
  bit exact_dependent = 0;
  bit expect_all_ready = 0;
  int infer_mode = INFER_OFF;
  int read_margin = 8;
  bit infer_warp [WARPS];
  int cycle_limit = 60000;
  bit trace = 0;
  int hold_watch_warp = -1;
  bit hold_watch_all = 0;
  int hold_watch_rise = -1;
  string source_rule = "";

  // arithmetic halves and takes of warps below refusal_warps while lsu_disp_ready is low
  bit refusal_watch = 0;
  int refusal_warps = WARPS;
  int refusal_gap = 0;
  int refusal_start = -1;
  int refusal_cycles = 0;
  int refusal_last_alu = -1;
  int refusal_alu_halves = 0;
  int refusal_longest = 0;
  int refusal_last_take = -1;
  int refusal_takes = 0;
  int refusal_take_longest = 0;

  // reset edges as driven, and the ring edge of the last answer
  realtime core_edge_a_time = 0;
  realtime core_edge_b_time = 0;
  realtime ring_edge_a_time = 0;
  realtime ring_edge_b_time = 0;
  realtime ring_answer_time = 0;
  int watched_tag = -1;
  int watched_taken = -1;
  int bank_writes_pending = 0;
  int bank_write_last = -1;

  // configuration as programmed through the ring
  logic [1:0] control_value = 2'b10;
  logic [7:0] bank_limit = 8'd16;
  int bank_limit_bound = 16;

  // core-side state
  int cycle = 0;
  bit finished = 0;
  bit core_reset_history [8];
  int core_reset_request = 0;
  realtime reset_end_time = 0;
  realtime edge_time [8];
  bit configuration_taken = 0;
  bit awaiting_configuration = 0;
  int take_up_cycle = -1;
  int reset_count = 0;
  int flush_count = 0;
  int taken_history [8][WARPS];
  logic [11:0] ready_history [8];
  int flush_history [8];
  int last_progress = 0;

  // what the partition showed in the cycle that ended at the last edge
  logic seen_inst_valid;
  logic [3:0] seen_inst_warp;
  logic [63:0] seen_inst_word;
  logic [11:0] seen_inst_ready;
  logic [11:0] previous_inst_ready = 0;
  bit previous_ready_judged = 0;
  logic seen_alu_wb_valid;
  logic [3:0] seen_alu_wb_warp;
  logic [5:0] seen_alu_wb_reg;
  logic seen_alu_wb_half;
  logic seen_ld_ret_valid;
  logic [3:0] seen_ld_ret_warp;
  logic [5:0] seen_ld_ret_reg;
  logic seen_ld_ret_half;
  logic seen_ld_ret_ready;
  logic seen_alu_disp_valid;
  logic [3:0] seen_alu_disp_warp;
  logic seen_alu_disp_half;
  logic [63:0] seen_alu_disp_inst;
  logic [511:0] seen_alu_disp_src0;
  logic [511:0] seen_alu_disp_src1;
  logic [511:0] seen_alu_disp_src2;
  logic seen_lsu_disp_valid;
  logic [3:0] seen_lsu_disp_warp;
  logic seen_lsu_disp_half;
  logic [63:0] seen_lsu_disp_inst;
  logic [511:0] seen_lsu_disp_src0;
  logic [511:0] seen_lsu_disp_src1;
  logic seen_lsu_disp_ready;
  logic [3:0] stalled_lsu_warp;
  logic stalled_lsu_half;
  logic [63:0] stalled_lsu_inst;
  logic [511:0] stalled_lsu_src0;
  logic [511:0] stalled_lsu_src1;
  bit lsu_stalled = 0;

  // register file as the environment wrote it
  logic [63:0] register_value [WARPS][REGISTERS][2];
  bit register_known [WARPS][REGISTERS][2];
  int last_writer [WARPS][REGISTERS];

  // every instruction taken in a run, by id
  logic [63:0] table_word [SLOTS];
  int table_warp [SLOTS];
  int table_line [SLOTS];
  int table_writer [SLOTS][3];
  logic [63:0] table_value [SLOTS][3][2];
  logic [63:0] table_result [SLOTS][2];
  bit table_sent [SLOTS][2];
  int table_sent_cycle [SLOTS];
  int table_waits_on [SLOTS];
  int table_select [SLOTS];
  int table_select_by [SLOTS];
  int table_select_after [SLOTS];
  int table_h0 [SLOTS];
  int table_h1 [SLOTS];
  int table_expect_h0 [SLOTS];
  int table_forbid_h0 [SLOTS];
  bit table_hold [SLOTS];
  int next_id = 0;
  int id_by_serial [int];
  bit hold_by_serial [int];

  // instructions in flight, per warp
  // arrays of queues have 16 entries and take a 4-bit index, because Verilator loses
  // pushes to a queue element whose index it has to range-check
  int pipe_queue [16][2][$];
  int warp_history [16][$];
  int warp_h0 [WARPS];
  int select_bounded [WARPS];
  int port_current [2];
  int lsu_waiting [16][$];
  int lsu_open = -1;
  int lsu_recent [$];
  int outstanding = 0;

  // front end
  logic [63:0] warp_program [16][$];
  int stream_kind [WARPS];
  int latency_next [WARPS];
  int front_end_next = 0;
  logic [63:0] script_word [$];
  int script_warp [$];
  int script_line [$];
  int offer_kind [8];
  int offer_warp [8];

  // arithmetic pipe, one writeback slot per cycle
  bit alu_slot_valid [64];
  int alu_slot_id [64];
  int alu_slot_warp [64];
  int alu_slot_register [64];
  int alu_slot_half [64];
  logic [63:0] alu_slot_seed [64];
  int alu_returns_pending = 0;
  int alu_driven_id [8];
  logic [63:0] alu_driven_seed [8];

  // initialisation writes
  typedef struct packed {
    logic [3:0] warp;
    logic [5:0] register;
    logic half;
    logic [63:0] seed;
  } initial_write_t;

  initial_write_t initial_writes [$];

  // load/store pipe
  typedef struct packed {
    logic [31:0] tag;
    logic [31:0] id;
    logic [31:0] due;
    logic held;
    logic collide;
    logic [3:0] warp;
    logic [5:0] register;
    logic half;
    logic [63:0] seed;
  } load_return_t;

  load_return_t load_returns [$];
  int load_tag = 0;
  int load_driven_tag [8];
  int last_load_take = 0;
  int load_low_run = 0;
  int load_low_longest = 0;

  // writes in the last cycles, to forget those that a reset may drop
  bit alu_write_seen [8];
  int alu_write_warp [8];
  int alu_write_register [8];
  int alu_write_half [8];
  bit load_write_seen [8];
  int load_write_warp [8];
  int load_write_register [8];
  int load_write_half [8];

  // counts since the last core reset
  int count_taken = 0;
  int count_issued = 0;
  int count_alu_out = 0;
  int count_lsu_out = 0;
  int count_discarded = 0;
  int count_load_waits = 0;
  int count_live = 0;

  // workload measurement
  int first_take = -1;
  int window_start = 2000;
  int window_end = 10000;
  int window_count = 0;

  // select order case
  bit order_check = 0;
  int order_index = 0;
  int order_expected = 0;
  logic [31:0] expect_lines [4096];
  int inferred_checks = 0;
  int final_dual = -1;
  int final_conflicts = -1;
  int inferred_worst = 0;

  // ring master
  typedef struct packed {
    logic reset_n;
    logic valid;
    logic [47:0] frame;
  } ring_command_t;

  ring_command_t ring_commands [$];
  int ring_cycle = 0;
  bit ring_reset_history [8];
  bit ring_expect_return = 0;
  logic [47:0] ring_sent_frame = 0;
  logic [47:0] ring_last_answer = 0;
  int ring_answer_count = 0;
  int issued_history [32];
  int alu_out_history [32];
  int lsu_out_history [32];

  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL cycle %0d (%s): %s", cycle, test_name, reason);
      $finish;
    end
  endtask

  function automatic bit core_reset_at(input int at);
    if (at < 0) return 0;
    return core_reset_history[at & 7];
  endfunction

  function automatic bit ring_reset_at(input int at);
    if (at < 0) return 0;
    return ring_reset_history[at & 7];
  endfunction

  function automatic bit sources_known(input int warp, input logic [63:0] word);
    for (int index = 0; index < 3; index++) begin
      if (source_counts(word, index)) begin
        int number = source_number(word, index);
        if (last_writer[warp][number] < 0 &&
            !(register_known[warp][number][0] && register_known[warp][number][1]))
          return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit programs_empty();
    for (int warp = 0; warp < WARPS; warp++)
      if (warp_program[4'(warp)].size() > 0 || stream_kind[warp] != STREAM_OFF) return 0;
    return script_word.size() == 0;
  endfunction

  function automatic bit quiet();
    return outstanding == 0 && alu_returns_pending == 0 && load_returns.size() == 0 &&
           initial_writes.size() == 0 && programs_empty() && port_current[ALU] < 0 &&
           port_current[LSU] < 0;
  endfunction

  // bench state on a core reset: the partition drops all it holds
  task automatic flush_for_reset();
    /* verilator unroll_disable */ for (int warp = 0; warp < WARPS; warp++) begin
      pipe_queue[4'(warp)][ALU].delete();
      pipe_queue[4'(warp)][LSU].delete();
      warp_history[4'(warp)].delete();
      warp_program[4'(warp)].delete();
      lsu_waiting[4'(warp)].delete();
      stream_kind[warp] = STREAM_OFF;
      warp_h0[warp] = 0;
      select_bounded[warp] = 0;
      for (int number = 0; number < REGISTERS; number++)
        last_writer[warp][number] = -1;
    end
    script_word.delete();
    script_warp.delete();
    script_line.delete();
    for (int slot = 0; slot < 64; slot++)
      alu_slot_valid[slot] = 0;
    alu_returns_pending = 0;
    load_returns.delete();
    initial_writes.delete();
    port_current[ALU] = -1;
    port_current[LSU] = -1;
    lsu_open = -1;
    lsu_recent.delete();
    outstanding = 0;
    lsu_stalled = 0;
    configuration_taken = 0;
    flush_count++;
    count_taken = 0;
    count_issued = 0;
    count_alu_out = 0;
    count_lsu_out = 0;
    count_discarded = 0;
    count_load_waits = 0;
    count_live = 0;
  endtask

  task automatic forget_write(input int warp, input int number, input int half);
    if (warp < WARPS && number < REGISTERS)
      register_known[warp][number][half] = 0;
  endtask

  task automatic write_register(input int at, input int warp, input int number, input int half,
                                input logic [63:0] value, input int id);
    register_value[warp][number][half] = value;
    register_known[warp][number][half] = 1;
    if (id < 0) return;
    table_sent[id][half] = 1;
    if (!table_sent[id][1 - half]) return;
    table_sent_cycle[id] = at;
    if (last_writer[warp][number] == id) last_writer[warp][number] = -1;

    // a head waiting only on this register is selected in the next cycle
    if (exact_dependent) begin
      for (int pipe = 0; pipe < 2; pipe++)
        for (int position = 0; position < pipe_queue[4'(warp)][1'(pipe)].size(); position++) begin
          int waiting = pipe_queue[4'(warp)][1'(pipe)][position];
          if (table_waits_on[waiting] == id) table_expect_h0[waiting] = at + 6;
        end
    end
  endtask

  task automatic take_instruction(input int at, input int warp, input logic [63:0] word,
                                  input int line);
    int id = next_id;
    if (id >= SLOTS) begin
      fail("instruction table full");
      return;
    end
    next_id++;
    table_word[id] = word;
    table_warp[id] = warp;
    table_line[id] = line;
    table_sent[id][0] = 0;
    table_sent[id][1] = 0;
    table_sent_cycle[id] = -1;
    table_waits_on[id] = -1;
    table_select[id] = -1;
    table_select_by[id] = -1;
    table_select_after[id] = at + 2;
    table_h0[id] = -1;
    table_h1[id] = -1;
    table_expect_h0[id] = -1;
    table_forbid_h0[id] = -1;
    table_hold[id] = hold_by_serial.exists(serial_of(word));

    // each source is fixed now: the youngest older writer, or the register as written
    for (int index = 0; index < 3; index++) begin
      table_writer[id][index] = -1;
      if (source_counts(word, index)) begin
        int number = source_number(word, index);
        int writer = last_writer[warp][number];
        table_writer[id][index] = writer;
        if (writer >= 0) begin
          table_waits_on[id] = (table_waits_on[id] < 0 || table_waits_on[id] == writer) ?
                               writer : -2;
        end else begin
          for (int half = 0; half < 2; half++) begin
            if (!register_known[warp][number][half])
              fail($sformatf("bench error: warp %0d r%0d read before it was initialised",
                             warp, number));
            table_value[id][index][half] = register_value[warp][number][half];
          end
        end
      end
    end
    if (destination_counts(word)) last_writer[warp][word[5:0]] = id;

    pipe_queue[4'(warp)][word[28]].push_back(id);
    if (word[28]) lsu_waiting[4'(warp)].push_back(id);
    warp_history[4'(warp)].push_back(id);
    id_by_serial[serial_of(word)] = id;
    outstanding++;
    count_taken++;
    last_progress = at;
    if (first_take < 0) first_take = at;
  endtask

  task automatic check_sources(input int pipe, input int id, input int half,
                               input logic [511:0] source0, input logic [511:0] source1,
                               input logic [511:0] source2);
    logic [63:0] word = table_word[id];
    for (int index = 0; index < 3; index++) begin
      logic [63:0] expected;
      logic [511:0] seen;
      int writer = table_writer[id][index];
      if (!source_counts(word, index)) continue;
      seen = index == 0 ? source0 : (index == 1 ? source1 : source2);
      if (writer >= 0) begin
        if (!table_sent[writer][half]) begin
          fail($sformatf("%s port: warp %0d r%0d (source %0d) of %h half %0d left before its producer %h wrote it",
                         pipe == ALU ? "arithmetic" : "load/store", table_warp[id],
                         source_number(word, index), index, word, half, table_word[writer]));
          return;
        end
        expected = table_result[writer][half];
      end else begin
        expected = table_value[id][index][half];
      end
      if (seen != lanes_of(expected)) begin
        logic [511:0] wanted = lanes_of(expected);
        fail($sformatf("%s%s port: warp %0d r%0d (source %0d) of %h half %0d carries the wrong data (lane 0 %h, expected %h)",
                       source_rule, pipe == ALU ? "arithmetic" : "load/store", table_warp[id],
                       source_number(word, index), index, word, half, seen[31:0],
                       wanted[31:0]));
        return;
      end
    end
  endtask

  task automatic dispatch_half(input int at, input int pipe, input int warp, input int half,
                               input logic [63:0] word, input logic [511:0] source0,
                               input logic [511:0] source1, input logic [511:0] source2);
    string port = pipe == ALU ? "arithmetic" : "load/store";
    logic [63:0] result;
    int id;

    // half 0 comes from the oldest waiting instruction of the warp, half 1 follows it
    if (port_current[pipe] >= 0) begin
      id = port_current[pipe];
      if (half != 1 || warp != table_warp[id] || word != table_word[id]) begin
        fail($sformatf("%s port: expected half 1 of warp %0d %h, saw half %0d of warp %0d %h",
                       port, table_warp[id], table_word[id], half, warp, word));
        return;
      end
    end else begin
      if (half != 0) begin
        fail($sformatf("%s port: half 1 of warp %0d %h without its half 0", port, warp, word));
        return;
      end
      if (warp >= WARPS || pipe_queue[4'(warp)][1'(pipe)].size() == 0) begin
        fail($sformatf("%s port: warp %0d %h was never taken or already left", port, warp,
                       word));
        return;
      end
      id = pipe_queue[4'(warp)][1'(pipe)][0];
      if (word != table_word[id]) begin
        fail($sformatf("%s port: warp %0d sent %h, but the oldest waiting instruction for this pipe is %h",
                       port, warp, word, table_word[id]));
        return;
      end
      void'(pipe_queue[4'(warp)][1'(pipe)].pop_front());
      port_current[pipe] = id;
    end

    check_sources(pipe, id, half, source0, source1, source2);

    // results depend on the operands as they left, so a wrong operand propagates
    result = mix(word ^ (64'(half) << 1) ^ 64'(id) * 64'hd6e8feb86659fd93);
    for (int index = 0; index < 3; index++)
      if (source_counts(word, index))
        result = mix(result ^ fold(index == 0 ? source0 : (index == 1 ? source1 : source2)));
    table_result[id][half] = result;

    if (half == 0) begin
      table_h0[id] = at;
      count_issued++;

      // nothing is selected before the take-up, and inst_ready shows it one cycle late at most
      if (!configuration_taken || at < take_up_cycle + 4)
        fail($sformatf("R9: %s port: warp %0d %h left as half 0 in cycle %0d, before the configuration was taken (inst_ready rose in cycle %0d)",
                       port, warp, word, at, configuration_taken ? take_up_cycle : -1));
      if (pipe == ALU) warp_h0[warp]++;
      if (table_expect_h0[id] >= 0 && at != table_expect_h0[id])
        fail($sformatf("%s port: warp %0d %h half 0 left in cycle %0d, expected in cycle %0d",
                       port, warp, word, at, table_expect_h0[id]));
      if (table_forbid_h0[id] >= 0 && at == table_forbid_h0[id])
        fail($sformatf("%s port: warp %0d %h issued as a pair (half 0 in cycle %0d) where pairing is not allowed",
                       port, warp, word, at));
      if (table_select[id] >= 0) check_inferred(id, 0, at);
      if (order_check) begin
        logic [31:0] observed = {4'(pipe), 4'h0, 24'(table_line[id])};
        if (order_index >= order_expected)
          fail($sformatf("select order: more dispatches than expected, line %0d on pipe %0d",
                         table_line[id], pipe));
        else if (observed != expect_lines[order_index])
          fail($sformatf("select order: dispatch %0d is line %0d on pipe %0d, expected %h",
                         order_index, table_line[id], pipe, expect_lines[order_index]));
        order_index++;
      end
    end else begin
      table_h1[id] = at;
      port_current[pipe] = -1;
      outstanding--;
      if (pipe == ALU) count_alu_out++;
      else count_lsu_out++;
      if (table_select[id] >= 0) check_inferred(id, 1, at);
      if (first_take >= 0 && at >= first_take + window_start && at < first_take + window_end)
        window_count++;
    end

    // the pipes answer
    if (pipe == ALU && word[24] && (word[5:0] < 6'd40 || return_uncounted)) begin
      int slot = (at + alu_latency) & 63;
      if (alu_slot_valid[slot]) fail("bench error: arithmetic writeback slot in use");
      alu_slot_valid[slot] = 1;
      alu_slot_id[slot] = word[5:0] < 6'd40 ? id : -2;
      alu_slot_warp[slot] = warp;
      alu_slot_register[slot] = int'(word[5:0]);
      alu_slot_half[slot] = half;
      alu_slot_seed[slot] = result;
      alu_returns_pending++;
    end
    if (pipe == LSU && word[24] && (word[5:0] < 6'd40 || return_uncounted)) begin
      load_return_t entry;
      entry.tag = load_tag++;
      entry.id = word[5:0] < 6'd40 ? id : -2;
      entry.due = at + load_latency;
      if (load_latency_spread > 0) begin
        logic [63:0] extra = mix(64'(id));
        entry.due = entry.due + 32'(extra[15:0] % 16'(load_latency_spread));
      end
      // each half gets its own delay on top, so half 1 often returns first
      if (load_half_spread > 0) begin
        logic [63:0] extra = mix(64'(2 * id + half) ^ 64'h3c6ef372fe94f82b);
        entry.due = entry.due + 32'(extra[15:0] % 16'(load_half_spread));
      end
      entry.held = table_hold[id];
      entry.collide = 0;
      entry.warp = 4'(warp);
      entry.register = word[5:0];
      entry.half = 1'(half);
      entry.seed = result;
      load_returns.push_back(entry);
    end
    last_progress = at;
  endtask

  // load/store port order, on every transfer and kept apart from the operand checks. Half 1
  // follows half 0 of the same instruction, a warp's instructions leave in program order, and
  // no instruction leaves ahead of another that was surely selected before it. An instruction
  // is selected at least five cycles before its half 0 leaves.
  task automatic check_lsu_order(input int at);
    int warp = int'(seen_lsu_disp_warp);
    int id;
    int latest;
    if (seen_lsu_disp_half) begin
      if (lsu_open < 0 || table_warp[lsu_open] != warp || table_word[lsu_open] != seen_lsu_disp_inst)
        fail($sformatf("load/store order: half 1 of warp %0d %h does not follow its own half 0",
                       warp, seen_lsu_disp_inst));
      lsu_open = -1;
      return;
    end
    if (lsu_open >= 0) begin
      fail($sformatf("load/store order: half 0 of warp %0d %h left before half 1 of %h",
                     warp, seen_lsu_disp_inst, table_word[lsu_open]));
      return;
    end
    if (warp >= WARPS || lsu_waiting[4'(warp)].size() == 0) begin
      fail($sformatf("load/store order: warp %0d %h has no load or store waiting", warp,
                     seen_lsu_disp_inst));
      return;
    end
    id = lsu_waiting[4'(warp)].pop_front();
    if (table_word[id] != seen_lsu_disp_inst) begin
      fail($sformatf("load/store order: warp %0d sent %h ahead of the older %h", warp,
                     seen_lsu_disp_inst, table_word[id]));
      return;
    end
    lsu_open = id;

    // across warps, against the bounds on select cycles that inst_ready gives
    latest = at - 5;
    if (table_select_by[id] >= 0 && table_select_by[id] < latest) latest = table_select_by[id];
    foreach (lsu_recent[index])
      if (table_select_after[lsu_recent[index]] > latest)
        fail($sformatf("load/store order: warp %0d %h left after %h of warp %0d, which was selected later",
                       warp, table_word[id], table_word[lsu_recent[index]],
                       table_warp[lsu_recent[index]]));
    for (int other = 0; other < WARPS; other++)
      if (lsu_waiting[4'(other)].size() > 0) begin
        int older = lsu_waiting[4'(other)][0];
        if (table_select_by[older] >= 0 && table_select_by[older] < table_select_after[id])
          fail($sformatf("load/store order: warp %0d %h left ahead of %h of warp %0d, which was selected earlier",
                         warp, table_word[id], table_word[older], other));
      end
    lsu_recent.push_back(id);
    if (lsu_recent.size() > 32) void'(lsu_recent.pop_front());
  endtask

  task automatic check_inferred(input int id, input int half, input int at);
    int selected = table_select[id];
    int bound = bank_limit_bound + alu_latency + 2 * collectors + read_margin;
    if (half == 0) begin
      inferred_checks++;
      if (at - selected > inferred_worst) inferred_worst = at - selected;
    end
    if (infer_mode == INFER_LATENCY) begin
      if (half == 0 && at - selected > 6)
        fail($sformatf("R3: warp %0d %h selected in cycle %0d reached the pipe %0d cycles after",
                       table_warp[id], table_word[id], selected, at - selected));
      else if (at != selected + 5 + half)
        fail($sformatf("warp %0d %h selected in cycle %0d without a bank conflict: half %0d left in cycle %0d, expected %0d",
                       table_warp[id], table_word[id], selected, half, at, selected + 5 + half));
    end
    if (infer_mode == INFER_STARVATION) begin
      if (at > selected + 5 + half + (half + 1) * bound)
        fail($sformatf("R6: warp %0d %h selected in cycle %0d, half %0d left in cycle %0d, beyond the read bound of %0d cycles",
                       table_warp[id], table_word[id], selected, half, at, bound));
    end
  endtask

  always @(posedge clk) begin
    seen_inst_valid = inst_valid;
    seen_inst_warp = inst_warp;
    seen_inst_word = inst_word;
    seen_inst_ready = inst_ready;
    seen_alu_wb_valid = alu_wb_valid;
    seen_alu_wb_warp = alu_wb_warp;
    seen_alu_wb_reg = alu_wb_reg;
    seen_alu_wb_half = alu_wb_half;
    seen_ld_ret_valid = ld_ret_valid;
    seen_ld_ret_warp = ld_ret_warp;
    seen_ld_ret_reg = ld_ret_reg;
    seen_ld_ret_half = ld_ret_half;
    seen_ld_ret_ready = ld_ret_ready;
    seen_alu_disp_valid = alu_disp_valid;
    seen_alu_disp_warp = alu_disp_warp;
    seen_alu_disp_half = alu_disp_half;
    seen_alu_disp_inst = alu_disp_inst;
    seen_alu_disp_src0 = alu_disp_src0;
    seen_alu_disp_src1 = alu_disp_src1;
    seen_alu_disp_src2 = alu_disp_src2;
    seen_lsu_disp_valid = lsu_disp_valid;
    seen_lsu_disp_warp = lsu_disp_warp;
    seen_lsu_disp_half = lsu_disp_half;
    seen_lsu_disp_inst = lsu_disp_inst;
    seen_lsu_disp_src0 = lsu_disp_src0;
    seen_lsu_disp_src1 = lsu_disp_src1;
    seen_lsu_disp_ready = lsu_disp_ready;
    cycle = cycle + 1;
    edge_time[cycle & 7] = $realtime;
  end

  // one line a cycle with +trace
  task automatic show_cycle(input int at);
    string line = $sformatf("%0d rst %0d ready %h", at, core_reset_at(at), seen_inst_ready);
    if (seen_inst_valid)
      line = {line, $sformatf(" | offer w%0d %h", seen_inst_warp, seen_inst_word[63:48])};
    if (seen_alu_wb_valid)
      line = {line, $sformatf(" | alu_wb w%0d r%0d h%0d", seen_alu_wb_warp, seen_alu_wb_reg,
                              seen_alu_wb_half)};
    if (seen_ld_ret_valid || !seen_ld_ret_ready)
      line = {line, $sformatf(" | ld_ret %0d/%0d w%0d r%0d h%0d", seen_ld_ret_valid,
                              seen_ld_ret_ready, seen_ld_ret_warp, seen_ld_ret_reg,
                              seen_ld_ret_half)};
    if (seen_alu_disp_valid)
      line = {line, $sformatf(" | alu w%0d h%0d %h", seen_alu_disp_warp, seen_alu_disp_half,
                              seen_alu_disp_inst[63:48])};
    if (seen_lsu_disp_valid)
      line = {line, $sformatf(" | lsu %0d w%0d h%0d %h", seen_lsu_disp_ready, seen_lsu_disp_warp,
                              seen_lsu_disp_half, seen_lsu_disp_inst[63:48])};
    $display("%s", line);
  endtask

  // cycle numbers follow the interface: cycle c starts at edge c
  task automatic observe(input int at);
    bit dropping = !core_reset_at(at - 1);
    bit in_reset = !core_reset_at(at - 2);
    bit judged = at >= 2;
    bit live = judged && !in_reset;
    int bound = bank_limit_bound + alu_latency + 2 * collectors + 10;

    if (trace) show_cycle(at);

    // readies in a core reset
    if (judged && in_reset) begin
      if (seen_inst_ready != 0)
        fail($sformatf("R7: inst_ready %h high in core reset cycle %0d", seen_inst_ready, at));
      if (seen_ld_ret_ready)
        fail($sformatf("R7: ld_ret_ready high in core reset cycle %0d", at));
    end

    // end of a core reset and take-up of the configuration
    if (live && !core_reset_at(at - 3)) begin
      reset_end_time = edge_time[(at - 1) & 7];
      reset_count++;
      last_load_take = at;
      awaiting_configuration = 1;
    end

    // the configuration is taken in B+1 at the earliest and inst_ready is registered, so its
    // first rise after a core reset comes in B+2 or later
    if (live && awaiting_configuration) begin
      string ring_state = "";
      if (!ring_rst_n)
        ring_state = $sformatf(", with the ring in reset since %0.1f ns before edge B",
                               reset_end_time - ring_edge_a_time);
      if (seen_inst_ready != 0) begin
        if (!core_reset_at(at - 3))
          fail($sformatf("R9: inst_ready %h high in cycle %0d, the first live cycle after a core reset, before the configuration can have been taken",
                         seen_inst_ready, at));
        configuration_taken = 1;
        take_up_cycle = at;
        awaiting_configuration = 0;
        if (edge_time[at & 7] - reset_end_time > 8.0 * ring_period_ns)
          fail($sformatf("Core reset: inst_ready rose %0.1f ns after edge B%s, later than 8 ring cycles",
                         edge_time[at & 7] - reset_end_time, ring_state));
      end else if (edge_time[at & 7] - reset_end_time > 8.0 * ring_period_ns) begin
        fail($sformatf("Core reset: inst_ready did not rise within 8 ring cycles after edge B%s",
                       ring_state));
      end
    end
    if (live) count_live++;

    // select cycles inferred from inst_ready
    if (infer_mode != INFER_OFF && live && previous_ready_judged) begin
      for (int warp = 0; warp < WARPS; warp++) begin
        if (infer_warp[warp] && seen_inst_ready[warp] && !previous_inst_ready[warp] &&
            warp_history[4'(warp)].size() >= 2) begin
          int id = warp_history[4'(warp)][warp_history[4'(warp)].size() - 2];
          if (table_h0[id] >= 0)
            fail($sformatf("warp %0d %h left before the select that inst_ready shows",
                           warp, table_word[id]));
          table_select[id] = at - 1;
        end
      end
    end
    previous_inst_ready = seen_inst_ready;
    previous_ready_judged = live && configuration_taken;

    // inst_ready high means every instruction of the warp but the youngest was selected by
    // the previous cycle, and low means that the two youngest were not
    if (live && configuration_taken) begin
      for (int warp = 0; warp < WARPS; warp++) begin
        int size = warp_history[4'(warp)].size();
        if (seen_inst_ready[warp]) begin
          for (int index = select_bounded[warp]; index < size - 1; index++)
            table_select_by[warp_history[4'(warp)][index]] = at - 1;
          if (size - 1 > select_bounded[warp]) select_bounded[warp] = size - 1;
        end else begin
          for (int index = size - 2; index < size; index++)
            if (index >= 0) table_select_after[warp_history[4'(warp)][index]] = at;
        end
      end
    end

    // instruction transfer
    if (seen_inst_valid) begin
      if (seen_inst_warp >= 4'(WARPS)) begin
        if (live && seen_inst_ready != 0) count_discarded++;
        if (offer_kind[at & 7] == OFFER_SCRIPT) begin
          void'(script_word.pop_front());
          void'(script_warp.pop_front());
          void'(script_line.pop_front());
        end
      end else if (seen_inst_ready[seen_inst_warp]) begin
        if (offer_kind[at & 7] == OFFER_PROGRAM)
          void'(warp_program[4'(offer_warp[at & 7])].pop_front());
        if (offer_kind[at & 7] == OFFER_SCRIPT) begin
          if (!dropping) take_instruction(at, seen_inst_warp, seen_inst_word, script_line[0]);
          void'(script_word.pop_front());
          void'(script_warp.pop_front());
          void'(script_line.pop_front());
        end else if (!dropping) begin
          take_instruction(at, seen_inst_warp, seen_inst_word, -1);
        end
      end
    end

    // writebacks, the arithmetic one first so that a load return to the same half stands
    alu_write_seen[at & 7] = 0;
    if (seen_alu_wb_valid && judged) begin
      if (dropping || in_reset) begin
        forget_write(seen_alu_wb_warp, seen_alu_wb_reg, seen_alu_wb_half);
      end else if (seen_alu_wb_warp >= 4'(WARPS) || seen_alu_wb_reg >= 6'd40) begin
        count_discarded++;
      end else begin
        write_register(at, seen_alu_wb_warp, seen_alu_wb_reg, seen_alu_wb_half,
                       alu_driven_seed[at & 7], alu_driven_id[at & 7]);
        alu_write_seen[at & 7] = 1;
        alu_write_warp[at & 7] = seen_alu_wb_warp;
        alu_write_register[at & 7] = seen_alu_wb_reg;
        alu_write_half[at & 7] = seen_alu_wb_half;
      end
      last_progress = at;
    end
    load_write_seen[at & 7] = 0;
    if (seen_ld_ret_valid && seen_ld_ret_ready && judged) begin
      int position = -1;
      foreach (load_returns[index])
        if (load_returns[index].tag == load_driven_tag[at & 7]) position = index;
      if (dropping || in_reset) begin
        forget_write(seen_ld_ret_warp, seen_ld_ret_reg, seen_ld_ret_half);
      end else begin
        if (position >= 0) begin
          load_return_t entry = load_returns[position];
          load_returns.delete(position);
          if (int'(entry.tag) == watched_tag) watched_taken = at;
          if (entry.warp >= 4'(WARPS) || entry.register >= 6'd40) begin
            count_discarded++;
          end else begin
            write_register(at, entry.warp, entry.register, entry.half, entry.seed,
                           int'(entry.id));
            load_write_seen[at & 7] = 1;
            load_write_warp[at & 7] = entry.warp;
            load_write_register[at & 7] = entry.register;
            load_write_half[at & 7] = entry.half;
          end
        end
      end
      last_load_take = at;
      last_progress = at;
    end

    // dispatch ports
    if (judged && !dropping) begin
      if (seen_alu_disp_valid)
        dispatch_half(at, ALU, seen_alu_disp_warp, seen_alu_disp_half, seen_alu_disp_inst,
                      seen_alu_disp_src0, seen_alu_disp_src1, seen_alu_disp_src2);
      if (lsu_stalled &&
          !(seen_lsu_disp_valid && seen_lsu_disp_warp == stalled_lsu_warp &&
            seen_lsu_disp_half == stalled_lsu_half && seen_lsu_disp_inst == stalled_lsu_inst &&
            seen_lsu_disp_src0 == stalled_lsu_src0 && seen_lsu_disp_src1 == stalled_lsu_src1))
        fail("load/store port: the bus changed or valid fell before lsu_disp_ready");
      if (seen_lsu_disp_valid && !seen_lsu_disp_half && !lsu_stalled && seen_lsu_disp_warp < 4'(WARPS))
        warp_h0[seen_lsu_disp_warp]++;
      if (seen_lsu_disp_valid && seen_lsu_disp_ready) begin
        check_lsu_order(at);
        dispatch_half(at, LSU, seen_lsu_disp_warp, seen_lsu_disp_half, seen_lsu_disp_inst,
                      seen_lsu_disp_src0, seen_lsu_disp_src1, 512'h0);
      end
      lsu_stalled = seen_lsu_disp_valid && !seen_lsu_disp_ready;
      stalled_lsu_warp = seen_lsu_disp_warp;
      stalled_lsu_half = seen_lsu_disp_half;
      stalled_lsu_inst = seen_lsu_disp_inst;
      stalled_lsu_src0 = seen_lsu_disp_src0;
      stalled_lsu_src1 = seen_lsu_disp_src1;
    end else begin
      lsu_stalled = 0;
    end

    // start of a core reset: writes from two cycles before edge A on may be lost
    if (judged && !core_reset_at(at) && core_reset_at(at - 1)) begin
      for (int back = 0; back < 2; back++) begin
        int slot = (at - back) & 7;
        if (alu_write_seen[slot])
          forget_write(alu_write_warp[slot], alu_write_register[slot], alu_write_half[slot]);
        if (load_write_seen[slot])
          forget_write(load_write_warp[slot], load_write_register[slot], load_write_half[slot]);
      end
      flush_for_reset();
    end

    // load returns wait a bounded time
    if (live && !seen_ld_ret_ready) begin
      load_low_run++;
      count_load_waits++;
      if (load_low_run > load_low_longest) load_low_longest = load_low_run;
      if (load_low_run > bound)
        fail($sformatf("R6: ld_ret_ready low for %0d cycles, bound %0d", load_low_run, bound));
      if (at - last_load_take > bound)
        fail("ld_ret_ready low with no load return waiting");
    end else begin
      load_low_run = 0;
    end

    // arithmetic halves keep leaving while the load/store port is refused, and with every
    // watched warp offering whenever inst_ready allows, a take beyond a warp's two entries
    // shows a select of that warp
    if (refusal_watch && live) begin
      bit watched_half = seen_alu_disp_valid && int'(seen_alu_disp_warp) < refusal_warps;
      bit watched_take = seen_inst_valid && int'(seen_inst_warp) < refusal_warps &&
                         seen_inst_ready[seen_inst_warp];
      if (watched_half) refusal_last_alu = at;
      if (watched_take) refusal_last_take = at;
      if (!seen_lsu_disp_ready) begin
        int since;
        if (refusal_start < 0) refusal_start = at;
        refusal_cycles++;
        if (watched_half) refusal_alu_halves++;
        if (watched_take) refusal_takes++;
        since = refusal_last_alu > refusal_start ? refusal_last_alu : refusal_start;
        if (at - since > refusal_longest) refusal_longest = at - since;
        if (at - since > refusal_gap)
          fail($sformatf("Dispatch: other instructions are still selected and leave while the load/store port is refused, but with lsu_disp_ready low since cycle %0d no arithmetic half of warps 0 to %0d has left since cycle %0d (%0d cycles, bound %0d)",
                         refusal_start, refusal_warps - 1, since, at - since, refusal_gap));
        since = refusal_last_take > refusal_start ? refusal_last_take : refusal_start;
        if (at - since > refusal_take_longest) refusal_take_longest = at - since;
        if (refusal_warps < WARPS && at - since > refusal_gap)
          fail($sformatf("Dispatch: other instructions are still selected while the load/store port is refused, but with lsu_disp_ready low since cycle %0d no instruction of warps 0 to %0d has been taken since cycle %0d, so none was selected (%0d cycles, bound %0d)",
                         refusal_start, refusal_warps - 1, since, at - since, refusal_gap));
      end
    end

    // a full warp shows its select on inst_ready
    if (live && hold_watch_warp >= 0 && seen_inst_ready[hold_watch_warp]) begin
      if (hold_watch_rise < 0) hold_watch_rise = at;
      if (hold_watch_all && at <= bank_write_last + 1)
        fail($sformatf("hold all: warp %0d selected in cycle %0d while a read starved behind a load return waited for bank 0",
                       hold_watch_warp, at - 1));
    end

    if (live && expect_all_ready && seen_inst_ready != 12'hfff)
      fail($sformatf("inst_ready %h changed while only out-of-range tags were offered",
                     seen_inst_ready));

    // inst_ready low means the warp holds two, and nothing selected by then leaves before c+5
    for (int warp = 0; warp < WARPS; warp++)
      taken_history[at & 7][warp] = warp_history[4'(warp)].size();
    ready_history[at & 7] = live && configuration_taken ? seen_inst_ready : 12'hfff;
    if (at >= 8 && flush_count == flush_history[(at - 5) & 7])
      for (int warp = 0; warp < WARPS; warp++)
        if (!ready_history[(at - 4) & 7][warp] &&
            taken_history[(at - 5) & 7][warp] - warp_h0[warp] < 2)
          fail($sformatf("inst_ready[%0d] low in cycle %0d while the warp held at most one instruction",
                         warp, at - 4));
    flush_history[at & 7] = flush_count;

    // a warp holds at most two instructions, C more are in collectors, and the skid buffer
    // holds whole instructions whose half 0 has not reached the output register
    for (int warp = 0; warp < WARPS; warp++)
      if (warp_history[4'(warp)].size() - warp_h0[warp] > 2 + collectors + skid_halves / 2)
        fail($sformatf("warp %0d has %0d instructions taken and not dispatched, bound %0d", warp,
                       warp_history[4'(warp)].size() - warp_h0[warp],
                       2 + collectors + skid_halves / 2));

    if (quiet())
      last_progress = at;
    else if (at - last_progress > 3000)
      fail("no progress for 3000 cycles");
    if (at > cycle_limit)
      fail("run exceeded its cycle limit");
  endtask

  task automatic drive_front_end(input int at, input bit window, input bit live);
    int chosen = -1;
    offer_kind[at & 7] = OFFER_NONE;
    inst_valid = 0;

    if (window && reset_garbage) begin
      inst_valid = 1;
      inst_warp = 4'(2 + random_below(WARPS - 2));
      inst_word = next_random();
      offer_kind[at & 7] = OFFER_OTHER;
      return;
    end

    // a script is offered strictly in order
    if (script_word.size() > 0) begin
      int warp = script_warp[0];
      if (warp >= WARPS ? (live && inst_ready != 0) :
          ((inst_ready[warp] || script_ignores_ready) && sources_known(warp, script_word[0]))) begin
        inst_valid = 1;
        inst_warp = 4'(warp);
        inst_word = script_word[0];
        offer_kind[at & 7] = OFFER_SCRIPT;
      end
      return;
    end

    if (bad_tag_percent > 0 && live && inst_ready != 0 && chance(bad_tag_percent)) begin
      inst_valid = 1;
      inst_warp = 4'(WARPS + random_below(4));
      inst_word = next_random();
      offer_kind[at & 7] = OFFER_OTHER;
      return;
    end

    for (int step = 0; step < WARPS && chosen < 0; step++) begin
      int warp = (front_end_next + step) % WARPS;
      if (inst_ready[warp] && warp_program[4'(warp)].size() > 0 && sources_known(warp, warp_program[4'(warp)][0]))
        chosen = warp;
    end
    for (int step = 0; step < WARPS && chosen < 0; step++) begin
      int warp = (front_end_next + step) % WARPS;
      if (inst_ready[warp] && warp_program[4'(warp)].size() == 0 && stream_kind[warp] != STREAM_OFF) begin
        refill_program(warp);
        if (sources_known(warp, warp_program[4'(warp)][0])) chosen = warp;
      end
    end

    if (chosen >= 0) begin
      inst_valid = 1;
      inst_warp = 4'(chosen);
      inst_word = warp_program[4'(chosen)][0];
      offer_kind[at & 7] = OFFER_PROGRAM;
      offer_warp[at & 7] = chosen;
      front_end_next = (chosen + 1) % WARPS;
    end else if (unready_offer_percent > 0 && inst_ready != 12'hfff &&
                 chance(unready_offer_percent)) begin
      int warp = random_below(WARPS);
      while (inst_ready[warp]) warp = (warp + 1) % WARPS;
      inst_valid = 1;
      inst_warp = 4'(warp);
      inst_word = next_random();
      offer_kind[at & 7] = OFFER_OTHER;
    end
  endtask

  task automatic drive_writebacks(input int at, input bit window, input bit live);
    int slot = at & 63;
    int chosen = -1;
    bit collide = 0;

    // load return: the oldest entry that is due and released
    ld_ret_valid = 0;
    load_driven_tag[at & 7] = -1;
    if (window && reset_garbage) begin
      ld_ret_valid = 1;
      ld_ret_warp = 4'(2 + random_below(WARPS - 2));
      ld_ret_reg = 6'(random_below(REGISTERS));
      ld_ret_half = 1'(random_below(2));
      ld_ret_data = lanes_of(next_random());
    end else begin
      foreach (load_returns[index])
        if (chosen < 0 && !load_returns[index].held && int'(load_returns[index].due) <= at)
          chosen = index;
      if (chosen >= 0) begin
        load_return_t entry = load_returns[chosen];
        ld_ret_valid = 1;
        ld_ret_warp = entry.warp;
        ld_ret_reg = entry.register;
        ld_ret_half = entry.half;
        ld_ret_data = lanes_of(entry.seed);
        load_driven_tag[at & 7] = int'(entry.tag);
        collide = entry.collide;
      end
    end

    // arithmetic writeback: the pipe, then a colliding write, then initialisation
    alu_wb_valid = 0;
    alu_driven_id[at & 7] = -2;
    if (alu_slot_valid[slot]) begin
      alu_wb_valid = 1;
      alu_wb_warp = 4'(alu_slot_warp[slot]);
      alu_wb_reg = 6'(alu_slot_register[slot]);
      alu_wb_half = 1'(alu_slot_half[slot]);
      alu_wb_data = lanes_of(alu_slot_seed[slot]);
      alu_driven_id[at & 7] = alu_slot_id[slot];
      alu_driven_seed[at & 7] = alu_slot_seed[slot];
      alu_slot_valid[slot] = 0;
      alu_returns_pending--;
    end else if (collide) begin
      alu_wb_valid = 1;
      alu_wb_warp = ld_ret_warp;
      alu_wb_reg = ld_ret_reg;
      alu_wb_half = ld_ret_half;
      alu_driven_seed[at & 7] = next_random();
      alu_wb_data = lanes_of(alu_driven_seed[at & 7]);
      alu_driven_id[at & 7] = -3;
    end else if (window && reset_garbage) begin
      alu_wb_valid = 1;
      alu_wb_warp = 4'(2 + random_below(WARPS - 2));
      alu_wb_reg = 6'(random_below(REGISTERS));
      alu_wb_half = 1'(random_below(2));
      alu_wb_data = lanes_of(next_random());
    end else if (live && initial_writes.size() > 0) begin
      initial_write_t write = initial_writes.pop_front();
      if (bank_writes_pending > 0) begin
        bank_writes_pending--;
        bank_write_last = at;
      end
      alu_wb_valid = 1;
      alu_wb_warp = write.warp;
      alu_wb_reg = write.register;
      alu_wb_half = write.half;
      alu_wb_data = lanes_of(write.seed);
      alu_driven_id[at & 7] = -1;
      alu_driven_seed[at & 7] = write.seed;
      last_progress = at;
    end
  endtask

  task automatic drive_lsu_ready();
    case (lsu_ready_mode)
      0: lsu_disp_ready = 1;
      1: lsu_disp_ready = chance(lsu_ready_percent);
      3: lsu_disp_ready = 0;
      4: begin
        // high until half 0 of the stop word sits in the output register
        if (lsu_disp_valid && !lsu_disp_half && lsu_disp_inst == lsu_stop_word) lsu_ready_mode = 3;
        lsu_disp_ready = lsu_ready_mode == 4;
      end
      5: begin
        // high until half 0 of the stop word is taken, then low for lsu_drop cycles
        if (lsu_disp_valid && !lsu_disp_half && lsu_disp_inst == lsu_stop_word) lsu_ready_mode = 6;
        lsu_disp_ready = 1;
      end
      6: begin
        lsu_disp_ready = 0;
        lsu_drop--;
        if (lsu_drop <= 0) lsu_ready_mode = 0;
      end
      7: begin
        // high until a half 0 is taken, then high for lsu_delay more cycles and low after them
        if (lsu_disp_valid && !lsu_disp_half) lsu_ready_mode = 8;
        lsu_disp_ready = 1;
      end
      8: begin
        if (lsu_delay <= 0) lsu_ready_mode = 3;
        lsu_delay--;
        lsu_disp_ready = lsu_ready_mode == 8;
      end
      default: begin
        if (lsu_stretch <= 0) begin
          lsu_stretch_high = !lsu_stretch_high;
          lsu_stretch = lsu_stretch_high ? 3 + random_below(30) : 150 + random_below(350);
        end
        lsu_stretch--;
        lsu_disp_ready = lsu_stretch_high;
      end
    endcase
  endtask

  always @(negedge clk) begin
    int at;
    bit window;
    bit live;
    at = cycle;
    if (!finished) begin
      if (at >= 1) observe(at - 1);

      if (rst_n && core_reset_request > 0) core_edge_a_time = $realtime + period_ns / 2.0;
      if (!rst_n && core_reset_request == 0) core_edge_b_time = $realtime + period_ns / 2.0;
      rst_n = core_reset_request > 0 ? 1'b0 : 1'b1;
      if (core_reset_request > 0) core_reset_request--;
      core_reset_history[at & 7] = rst_n;
      window = !core_reset_at(at - 1) || !core_reset_at(at - 2);
      live = at >= 2 && core_reset_at(at - 2);

      drive_front_end(at, window, live);
      drive_writebacks(at, window, live);
      drive_lsu_ready();
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    issued_history[ring_cycle & 31] = count_issued;
    alu_out_history[ring_cycle & 31] = count_alu_out;
    lsu_out_history[ring_cycle & 31] = count_lsu_out;
  end

  // a single stop: a frame presented in ring cycle n leaves in n+1
  task automatic check_ring_answer(input logic [47:0] sent, input logic [47:0] answer);
    logic [8:0] hops = sent[46:38];
    if (hops == 0) begin
      if (answer[46:38] != 9'h1ff || answer[47] != sent[47] || answer[37:32] != sent[37:32] ||
          (sent[47] && answer[31:0] != sent[31:0]))
        fail($sformatf("ring: frame %h answered as %h", sent, answer));
    end else begin
      if (answer != {sent[47], hops - 9'd1, sent[37:0]})
        fail($sformatf("R1: frame %h passing through left as %h", sent, answer));
    end
  endtask

  always @(negedge ring_clk) begin
    ring_command_t command;
    if (!finished) begin
      if (ring_cycle >= 3) begin
        if (ring_expect_return) begin
          if (!ring_out_valid) begin
            fail($sformatf("ring: frame %h was not forwarded", ring_sent_frame));
          end else begin
            check_ring_answer(ring_sent_frame, ring_out_frame);
            ring_last_answer = ring_out_frame;
            ring_answer_time = $realtime - ring_period_ns / 2.0;
            ring_answer_count++;
          end
        end else if (ring_out_valid) begin
          fail($sformatf("R8: ring frame %h left in ring cycle %0d with no live frame behind it",
                         ring_out_frame, ring_cycle));
        end
      end
      command = '{reset_n: 1'b1, valid: 1'b0, frame: 48'h0};
      if (ring_commands.size() > 0) command = ring_commands.pop_front();
      if (ring_rst_n && !command.reset_n) ring_edge_a_time = $realtime + ring_period_ns / 2.0;
      if (!ring_rst_n && command.reset_n) ring_edge_b_time = $realtime + ring_period_ns / 2.0;
      ring_rst_n = command.reset_n;
      ring_in_valid = command.valid;
      ring_in_frame = command.frame;
      ring_reset_history[ring_cycle & 7] = command.reset_n;
      ring_expect_return = command.valid && ring_reset_at(ring_cycle - 2);
      ring_sent_frame = command.frame;
    end
  end

  // scenario tasks
  // loops in scenario code carry unroll_disable. Verilator inlines every task call, and
  // unrolled loops around those calls take the build from under a minute to half an hour.
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_quiet();
    int start = cycle;
    while (!quiet()) begin
      @(posedge clk);
      if (cycle - start > 30000) fail("timed out waiting for the partition to drain");
    end
    wait_cycles(4);
  endtask

  task automatic wait_taken(input logic [63:0] word);
    int start = cycle;
    while (!id_by_serial.exists(serial_of(word))) begin
      @(posedge clk);
      if (cycle - start > 5000) fail($sformatf("%h was never taken", word));
    end
  endtask

  task automatic wait_left(input logic [63:0] word);
    int start = cycle;
    wait_taken(word);
    while (table_h1[id_by_serial[serial_of(word)]] < 0) begin
      @(posedge clk);
      if (cycle - start > 5000) fail($sformatf("%h never left", word));
    end
  endtask

  task automatic wait_written(input logic [63:0] word);
    int start = cycle;
    wait_taken(word);
    while (table_sent_cycle[id_by_serial[serial_of(word)]] < 0) begin
      @(posedge clk);
      if (cycle - start > 5000) fail($sformatf("the result of %h was never written", word));
    end
  endtask

  function automatic int id_of(input logic [63:0] word);
    return id_by_serial[serial_of(word)];
  endfunction

  // releases the held return of a load, half by half or both
  task automatic release_load(input logic [63:0] word, input int half);
    int id = id_of(word);
    foreach (load_returns[index])
      if (int'(load_returns[index].id) == id && (half < 0 || int'(load_returns[index].half) == half))
        load_returns[index].held = 0;
  endtask

  task automatic initialise_registers(input bit every);
    /* verilator unroll_disable */ for (int warp = 0; warp < WARPS; warp++)
      for (int number = 0; number < REGISTERS; number++)
        if (every || !register_known[warp][number][0] || !register_known[warp][number][1])
          initialise_register(warp, number);
  endtask

  // the register counts as unknown until both writes are out, so nothing reads it early
  task automatic initialise_register(input int warp, input int number);
    register_known[warp][number][0] = 0;
    register_known[warp][number][1] = 0;
    for (int half = 0; half < 2; half++) begin
      initial_write_t write;
      write.warp = 4'(warp);
      write.register = 6'(number);
      write.half = 1'(half);
      write.seed = next_random();
      initial_writes.push_back(write);
    end
  endtask

  task automatic wait_initialised();
    int start = cycle;
    while (initial_writes.size() > 0) begin
      @(posedge clk);
      if (cycle - start > 5000) fail("initialisation writes were not taken");
    end
    wait_cycles(3);
  endtask

  task automatic ring_command(input bit reset_n, input bit valid, input logic [47:0] frame);
    ring_command_t command;
    command.reset_n = reset_n;
    command.valid = valid;
    command.frame = frame;
    ring_commands.push_back(command);
  endtask

  task automatic ring_access(input logic [47:0] frame, output logic [47:0] answer);
    int expected = ring_answer_count + 1;
    int start = ring_cycle;
    ring_command(1, 1, frame);
    while (ring_answer_count < expected) begin
      @(posedge ring_clk);
      if (ring_cycle - start > 100) fail("ring: no answer");
    end
    answer = ring_last_answer;
  endtask

  task automatic ring_read(input logic [5:0] address, output logic [31:0] data);
    logic [47:0] answer;
    ring_access({1'b0, 9'd0, address, 32'h0}, answer);
    data = answer[31:0];
  endtask

  // a configuration write is in force within 8 ring cycles
  task automatic ring_write(input logic [5:0] address, input logic [31:0] data);
    logic [47:0] answer;
    if (address == BANK_PRIORITY && int'(data[7:0]) > bank_limit_bound)
      bank_limit_bound = int'(data[7:0]);
    ring_access({1'b1, 9'd0, address, data}, answer);
    if (address == CONTROL) control_value = data[1:0];
    if (address == BANK_PRIORITY) bank_limit = data[7:0];
    wait_ring_cycles(9);
    if (address == BANK_PRIORITY) begin
      wait_ring_cycles(6);
      bank_limit_bound = int'(bank_limit);
    end
  endtask

  function automatic logic [31:0] register_expected(input logic [5:0] address);
    if (address == CONTROL) return {30'h0, control_value};
    if (address == BANK_PRIORITY) return {24'h0, bank_limit};
    return 0;
  endfunction

  task automatic check_configuration();
    logic [31:0] data;
    /* verilator unroll_disable */ for (int address = 0; address < 2; address++) begin
      ring_read(6'(address), data);
      if (data != register_expected(6'(address)))
        fail($sformatf("ring: register %h reads %h, expected %h", address, data,
                       register_expected(6'(address))));
    end
  endtask

  // counters are read once the partition is quiet and the copy is fresh
  task automatic check_counters(input int dual_expected, input int conflicts_expected);
    logic [31:0] data;
    int expected;
    wait_quiet();
    wait_ring_cycles(12);
    /* verilator unroll_disable */ for (int address = ISSUED; address <= DISCARDED; address++) begin
      ring_read(6'(address), data);
      case (6'(address))
        ISSUED: expected = count_issued;
        DUAL_ISSUED: expected = dual_expected;
        ARITHMETIC_OUT: expected = count_alu_out;
        LOAD_STORE_OUT: expected = count_lsu_out;
        ISSUE_STALLS: expected = -1;
        BANK_CONFLICTS: expected = conflicts_expected == 0 ? 0 : -1;
        LOAD_WAITS: expected = count_load_waits;
        DISCARDED: expected = count_discarded;
        default: expected = -1;
      endcase
      if (expected >= 0 && data != 32'(expected))
        fail($sformatf("counter %h reads %0d, expected %0d", address, data, expected));
      if (data > 32'(count_live))
        fail($sformatf("counter %h reads %0d after %0d live cycles", address, data, count_live));
      if (6'(address) == DUAL_ISSUED && (data > 32'(count_alu_out) || data > 32'(count_lsu_out)))
        fail($sformatf("counter dual issued reads %0d with %0d arithmetic and %0d load/store instructions",
                       data, count_alu_out, count_lsu_out));
      if (6'(address) == BANK_CONFLICTS && conflicts_expected > 0 && data == 0)
        fail("counter bank conflicts reads 0 in a stream with conflicts");
    end
    $display("counters: issued %0d, arithmetic out %0d, load/store out %0d, load waits %0d, discarded %0d",
             count_issued, count_alu_out, count_lsu_out, count_load_waits, count_discarded);
  endtask

  // a counter read in traffic lies between the counts of 12 ring cycles ago and now
  task automatic check_counter_in_traffic(input logic [5:0] address);
    logic [31:0] data;
    int low;
    int high;
    ring_read(address, data);
    case (address)
      ISSUED: begin
        low = issued_history[(ring_cycle - 12) & 31];
        high = count_taken;
      end
      ARITHMETIC_OUT: begin
        low = alu_out_history[(ring_cycle - 12) & 31];
        high = count_alu_out;
      end
      default: begin
        low = lsu_out_history[(ring_cycle - 12) & 31];
        high = count_lsu_out;
      end
    endcase
    if (int'(data) < low || int'(data) > high)
      fail($sformatf("counter %h reads %0d in traffic, expected %0d to %0d", address, data, low,
                     high));
  endtask

  task automatic read_dual(output int value);
    logic [31:0] data;
    wait_ring_cycles(12);
    ring_read(DUAL_ISSUED, data);
    value = int'(data);
  endtask

  // reads every known register of every warp through stores, so a lost write shows
  task automatic sweep_registers();
    /* verilator unroll_disable */ for (int warp = 0; warp < WARPS; warp++)
      for (int number = 0; number < REGISTERS; number += 2)
        warp_program[4'(warp)].push_back(store(number, number + 1));
    wait_quiet();
  endtask

  task automatic start_streams(input int kind);
    for (int warp = 0; warp < WARPS; warp++) stream_kind[warp] = kind;
  endtask

  task automatic stop_streams();
    for (int warp = 0; warp < WARPS; warp++) stream_kind[warp] = STREAM_OFF;
  endtask

  task automatic start_up();
    // the core reset outlasts the ring reset, so the configuration is there to take
    for (int count = 0; count < 6; count++) ring_command(0, 0, 48'h0);
    core_reset_request = 80;
    wait_cycles(85);
    while (!configuration_taken) @(posedge clk);
    check_configuration();
    initialise_registers(1);
    wait_initialised();
  endtask

  function automatic void refill_program(input int warp);
    int roll = random_below(100);

    // a store reads a register that the next instruction overwrites
    if (stream_kind[warp] == STREAM_WAR && roll < 20) begin
      int number = random_below(REGISTERS);
      warp_program[4'(warp)].push_back(store(number, random_below(REGISTERS)));
      warp_program[4'(warp)].push_back(arithmetic(number, random_below(REGISTERS), random_below(REGISTERS)));
      return;
    end
    // a store reads r and the next instruction of its warp writes r
    if (stream_kind[warp] == STREAM_DRAWN_WAR) begin
      int number = random_below(REGISTERS);
      warp_program[4'(warp)].push_back(store1(number));
      warp_program[4'(warp)].push_back(arithmetic1(number, (number + 1 + random_below(REGISTERS - 1)) % REGISTERS));
      return;
    end
    // each store is the second entry behind an arithmetic head of its warp
    if (stream_kind[warp] == STREAM_REFUSAL_PAIRS) begin
      warp_program[4'(warp)].push_back(refusal_arithmetic(warp));
      warp_program[4'(warp)].push_back(store1(bank_register(warp, 3, random_below(10))));
      return;
    end
    warp_program[4'(warp)].push_back(generate_instruction(warp, roll));
  endfunction

  // one source in bank 0 or 1, destinations in bank 2 in turn
  function automatic logic [63:0] refusal_arithmetic(input int warp);
    latency_next[warp] = (latency_next[warp] + 1) % 10;
    return arithmetic1(bank_register(warp, 2, latency_next[warp]),
                       bank_register(warp, random_below(2), random_below(10)));
  endfunction

  function automatic logic [63:0] generate_instruction(input int warp, input int roll);
    case (stream_kind[warp])
      STREAM_LATENCY: begin
        latency_next[warp] = (latency_next[warp] + 1) % 10;
        return arithmetic(bank_register(warp, 2, latency_next[warp]),
                          bank_register(warp, 0, random_below(10)),
                          bank_register(warp, 1, random_below(10)));
      end
      STREAM_STARVE_ARITHMETIC:
        return arithmetic(bank_register(warp, 0, random_below(10)),
                          bank_register(warp, 2, random_below(10)),
                          bank_register(warp, 3, random_below(10)));
      STREAM_STARVE_LOADS:
        return load(bank_register(warp, 0, random_below(10)),
                    bank_register(warp, 1, random_below(5)),
                    bank_register(warp, 1, 5 + random_below(5)));
      STREAM_STARVE_MIXED:
        if (roll < 50)
          return load(bank_register(warp, 0, random_below(10)),
                      bank_register(warp, 1, random_below(10)),
                      bank_register(warp, 0, random_below(10)));
        else
          return store(bank_register(warp, 0, random_below(10)),
                       bank_register(warp, 0, random_below(10)));
      STREAM_CONFLICT: begin
        int bank = random_below(2);
        int other = roll < 70 ? bank : 1 - bank;
        int destination = bank_register(warp, random_below(2), random_below(10));
        if (roll % 3 == 0)
          return load(destination, bank_register(warp, bank, random_below(10)),
                      bank_register(warp, other, random_below(10)));
        if (roll % 3 == 1)
          return store(bank_register(warp, bank, random_below(10)),
                       bank_register(warp, other, random_below(10)));
        return arithmetic(destination, bank_register(warp, bank, random_below(10)),
                          bank_register(warp, other, random_below(10)));
      end
      STREAM_RANDOM: return random_instruction();
      STREAM_REFUSAL_ARITHMETIC: return refusal_arithmetic(warp);
      STREAM_DRAWN_ARITHMETIC: return arithmetic1(random_below(REGISTERS), random_below(REGISTERS));
      STREAM_DRAWN_STORES: return store1(random_below(REGISTERS));
      STREAM_REFUSAL_STORES: return store1(bank_register(warp, 3, random_below(10)));
      STREAM_REFUSAL_MEMORY:
        if (roll < 50)
          return load1(bank_register(warp, 3, 5 + random_below(5)),
                       bank_register(warp, 3, random_below(5)));
        else
          return store1(bank_register(warp, 3, random_below(5)));
      default: return random_two_source();
    endcase
  endfunction

  // the sustained two-source mix
  function automatic logic [63:0] random_two_source();
    int roll = random_below(100);
    int first = random_below(REGISTERS);
    int second = random_below(REGISTERS);
    int destination = random_below(REGISTERS);
    if (roll < 50) return arithmetic(destination, first, second);
    if (roll < 75) return load(destination, first, second);
    return store(first, second);
  endfunction

  function automatic int random_number();
    if (out_of_range_percent > 0 && chance(out_of_range_percent))
      return REGISTERS + random_below(64 - REGISTERS);
    return random_below(REGISTERS);
  endfunction

  function automatic logic [63:0] random_instruction();
    bit pipe = chance(50);
    bit [2:0] enables;
    enables[0] = chance(85);
    enables[1] = chance(70);
    enables[2] = chance(pipe ? 20 : 35);
    return encode(pipe, enables, chance(80), random_number(), random_number(), random_number(),
                  random_number());
  endfunction

  // R2 and the other pairing cases: a held load keeps the head waiting until both
  // entries are in the buffer, then its release makes the head ready in cycle n+1
  task automatic pair_case(input string name, input int warp, input logic [63:0] gate,
                           input logic [63:0] head, input logic [63:0] second,
                           input bit pair_expected, inout int dual_count);
    int released;
    int value;
    hold_by_serial[serial_of(gate)] = 1;
    warp_program[4'(warp)].push_back(gate);
    warp_program[4'(warp)].push_back(head);
    warp_program[4'(warp)].push_back(second);
    wait_taken(second);
    wait_left(gate);
    wait_cycles(8);
    release_load(gate, -1);
    wait_written(gate);
    released = table_sent_cycle[id_of(gate)];
    table_expect_h0[id_of(head)] = released + 6;
    if (pair_expected) table_expect_h0[id_of(second)] = released + 6;
    else table_forbid_h0[id_of(second)] = released + 6;
    wait_quiet();
    read_dual(value);
    if (value != dual_count + (pair_expected ? 1 : 0))
      fail($sformatf("%s: dual issued went from %0d to %0d", name, dual_count, value));
    dual_count = value;
    if (pair_expected) $display("pairing case %s: paired", name);
    else $display("pairing case %s: issued singly", name);
  endtask

  // each half of a load returns 14 to 26 cycles after it left, on its own, so either half
  // can come first
  task automatic scatter_load_halves(input bit on);
    load_latency = on ? 14 : 20;
    load_half_spread = on ? 13 : 0;
  endtask

  // tests
  task automatic test_workload();
    first_take = -1;
    scatter_load_halves(1);
    start_streams(STREAM_WORKLOAD);
    while (first_take < 0 || cycle < first_take + window_end) @(posedge clk);
    stop_streams();
    wait_quiet();
    $display("workload: %0d warp instructions left in cycles %0d to %0d after the first take",
             window_count, window_start, window_end);
    $display("FIGURE warp_instructions_per_kilocycle %0d",
             window_count * 1000 / (window_end - window_start));
  endtask

  task automatic test_dependent();
    int warp = 1;
    exact_dependent = 1;

    // arithmetic chains through each source slot, the other sources in other banks
    /* verilator unroll_disable */ for (int step = 0; step < 12; step++) begin
      int previous = step == 0 ? 1 : 10 + (step - 1) % 8;
      int next = 10 + step % 8;
      int bank = (warp + previous) % 4;
      int other1 = bank_register(warp, (bank + 1) % 4, 7 + step % 3);
      int other2 = bank_register(warp, (bank + 2) % 4, 7 + step % 3);
      case (step % 3)
        0: warp_program[4'(warp)].push_back(arithmetic(next, previous, other1));
        1: warp_program[4'(warp)].push_back(arithmetic(next, other1, previous));
        default: warp_program[4'(warp)].push_back(arithmetic3(next, other1, other2, previous));
      endcase
    end
    wait_quiet();

    // loads feeding arithmetic and stores, and arithmetic feeding loads
    /* verilator unroll_disable */ for (int step = 0; step < 6; step++) begin
      warp_program[4'(warp)].push_back(load(20, 21, 22));
      warp_program[4'(warp)].push_back(arithmetic(23, 20, 27));
      warp_program[4'(warp)].push_back(load1(25, 23));
      warp_program[4'(warp)].push_back(store(25, 26));
    end
    wait_quiet();

    // the same across warps one at a time
    /* verilator unroll_disable */ for (int other = 0; other < WARPS; other++) begin
      warp_program[4'(other)].push_back(load(2, 3, 4));
      warp_program[4'(other)].push_back(arithmetic3(5, 8, 7, 2));
      warp_program[4'(other)].push_back(store1(5));
      wait_quiet();
    end

    // every warp has a load pending on the same register, and each return must release the
    // reader of its own warp alone. The first warp released moves round with the register.
    /* verilator unroll_disable */ for (int number = 0; number < REGISTERS; number++) begin
      logic [63:0] gates [WARPS];
      logic [63:0] readers [WARPS];
      for (int other = 0; other < WARPS; other++) begin
        gates[other] = load1(number, (number + 1) % REGISTERS);
        readers[other] = store1(number);
        hold_by_serial[serial_of(gates[other])] = 1;
        warp_program[4'(other)].push_back(gates[other]);
        warp_program[4'(other)].push_back(readers[other]);
      end
      for (int other = 0; other < WARPS; other++) wait_left(gates[other]);
      for (int step = 0; step < WARPS; step++) begin
        int other = (number + step) % WARPS;
        release_load(gates[other], -1);
        wait_left(readers[other]);
      end
    end

    // halves of a load returned apart and in either order
    split_return_case(0, 5, 1, 60, 0, 0);
    split_return_case(0, 5, 1, 1, 0, 0);
    split_return_case(4, 17, 0, 40, 0, 0);
    split_return_case(7, 30, 1, 25, 1, 0);
    split_return_case(9, 38, 1, 0, 0, 0);
    split_return_case(3, 22, 1, 30, 0, 1);
    split_return_case(5, 13, 0, 10, 0, 1);
    interleaved_return_case(2);
    exact_dependent = 0;

    final_dual = -1;
    final_conflicts = -1;
  endtask

  task automatic wait_half_written(input logic [63:0] word, input int half);
    int start = cycle;
    while (!table_sent[id_of(word)][half]) begin
      @(posedge clk);
      if (cycle - start > 5000) fail($sformatf("half %0d of %h was never written", half, word));
    end
  endtask

  // another warp writes and loads while a half is outstanding, and is done before it returns
  task automatic background_traffic(input int warp);
    int other = (warp + 6) % WARPS;
    logic [63:0] words [3];
    words[0] = load(11, 12, 13);
    words[1] = arithmetic(14, 15, 16);
    words[2] = load1(17, 18);
    foreach (words[index]) warp_program[4'(other)].push_back(words[index]);
    foreach (words[index]) wait_written(words[index]);
  endtask

  // moves one half of a held load return to the arithmetic writeback port
  task automatic return_on_arithmetic(input logic [63:0] word, input int half);
    int id = id_of(word);
    int slot = cycle + 2;
    int position = -1;
    foreach (load_returns[index])
      if (int'(load_returns[index].id) == id && int'(load_returns[index].half) == half)
        position = index;
    if (position < 0) begin
      fail("bench error: no held return to move");
      return;
    end
    while (alu_slot_valid[slot & 63]) slot++;
    alu_slot_valid[slot & 63] = 1;
    alu_slot_id[slot & 63] = id;
    alu_slot_warp[slot & 63] = int'(load_returns[position].warp);
    alu_slot_register[slot & 63] = int'(load_returns[position].register);
    alu_slot_half[slot & 63] = half;
    alu_slot_seed[slot & 63] = load_returns[position].seed;
    alu_returns_pending++;
    load_returns.delete(position);
  endtask

  // A load's half first_half is written, and the other half gap cycles later. The reader
  // depends on the load alone, so it must leave exactly six cycles after the second write
  // and never before. With writes_too the reader also overwrites the load's register, and
  // a store reads the reader's result. With on_arithmetic the first half comes on the
  // arithmetic writeback port.
  task automatic split_return_case(input int warp, input int number, input int first_half,
                                   input int gap, input bit writes_too, input bit on_arithmetic);
    logic [63:0] gate = load1(number, (number + 1) % REGISTERS);
    int result = writes_too ? number : (number + 3) % REGISTERS;
    logic [63:0] reader = writes_too ? arithmetic(result, (number + 2) % REGISTERS, number) :
                                       arithmetic(result, number, (number + 2) % REGISTERS);
    logic [63:0] after = store1(result);
    hold_by_serial[serial_of(gate)] = 1;
    warp_program[4'(warp)].push_back(gate);
    warp_program[4'(warp)].push_back(reader);
    warp_program[4'(warp)].push_back(after);
    wait_taken(reader);
    wait_left(gate);
    wait_cycles(load_latency + 4);

    if (on_arithmetic) return_on_arithmetic(gate, first_half);
    else release_load(gate, first_half);
    wait_half_written(gate, first_half);
    if (gap > 0) begin
      background_traffic(warp);
      wait_cycles(gap);
    end

    if (table_h0[id_of(reader)] >= 0)
      fail($sformatf("split return: warp %0d r%0d reader left before half %0d of the load was written",
                     warp, number, 1 - first_half));
    release_load(gate, 1 - first_half);
    wait_left(after);
    wait_quiet();
    if (on_arithmetic)
      $display("split return: warp %0d r%0d, half %0d first on the arithmetic port, the other %0d cycles later",
               warp, number, first_half, gap);
    else
      $display("split return: warp %0d r%0d, half %0d first, the other %0d cycles later",
               warp, number, first_half, gap);
  endtask

  // two loads of one warp with their halves returned as A1, B1, B0, A0
  task automatic interleaved_return_case(input int warp);
    logic [63:0] first = load1(8, 20);
    logic [63:0] second = load1(9, 21);
    logic [63:0] second_reader = store1(9);
    logic [63:0] first_reader = arithmetic(22, 8, 9);
    hold_by_serial[serial_of(first)] = 1;
    hold_by_serial[serial_of(second)] = 1;
    warp_program[4'(warp)].push_back(first);
    warp_program[4'(warp)].push_back(second);
    warp_program[4'(warp)].push_back(second_reader);
    warp_program[4'(warp)].push_back(first_reader);
    wait_taken(first_reader);
    wait_left(second);
    wait_cycles(load_latency + 4);
    release_load(first, 1);
    wait_half_written(first, 1);
    release_load(second, 1);
    wait_half_written(second, 1);
    wait_cycles(12);
    release_load(second, 0);
    wait_left(second_reader);
    wait_cycles(20);
    if (table_h0[id_of(first_reader)] >= 0)
      fail("split return: reader of the first load left before its half 0 was written");
    release_load(first, 0);
    wait_quiet();
    $display("split return: two loads of warp %0d returned as A1 B1 B0 A0", warp);
  endtask

  task automatic test_dual();
    int dual_count = 0;
    int warp = 2;
    int g = bank_register(warp, 0, 0);
    int b1 = bank_register(warp, 1, 1);
    int b2 = bank_register(warp, 2, 2);
    int b3 = bank_register(warp, 3, 2);
    string name [8];
    logic [63:0] head_of [8];
    logic [63:0] second_of [8];
    bit paired [8];
    logic [63:0] gate;
    logic [63:0] gate_b;
    logic [63:0] head;
    logic [63:0] second;
    logic [63:0] first;
    int released;

    // the head reads g, so it waits for the held load that writes g
    name[0] = "arithmetic head, load second";
    head_of[0] = arithmetic(bank_register(warp, 2, 5), g, b1);
    second_of[0] = load(bank_register(warp, 3, 6), b2, b3);
    paired[0] = 1;
    name[1] = "store head, arithmetic second";
    head_of[1] = store(g, b1);
    second_of[1] = arithmetic(bank_register(warp, 3, 7), b2, b3);
    paired[1] = 1;
    name[2] = "load head, arithmetic second";
    head_of[2] = load(bank_register(warp, 2, 7), g, b1);
    second_of[2] = arithmetic(bank_register(warp, 3, 8), b2, b3);
    paired[2] = 1;
    name[3] = "second reads what the head writes";
    head_of[3] = arithmetic(bank_register(warp, 2, 5), g, b1);
    second_of[3] = store(bank_register(warp, 2, 5), b3);
    paired[3] = 0;
    name[4] = "second writes what the head reads";
    head_of[4] = store(g, b1);
    second_of[4] = arithmetic(b1, b2, b3);
    paired[4] = 0;
    name[5] = "same pipe";
    head_of[5] = arithmetic(bank_register(warp, 2, 5), g, b1);
    second_of[5] = arithmetic(bank_register(warp, 3, 6), b2, b3);
    paired[5] = 0;
    name[6] = "dual issue disabled";
    head_of[6] = arithmetic(bank_register(warp, 2, 5), g, b1);
    second_of[6] = load(bank_register(warp, 3, 6), b2, b3);
    paired[6] = 0;

    // R2: LD r8,[r4] then IADD r8,r5,r6, then a reader of r8
    name[7] = "R2 same destination";
    head_of[7] = load1(8, 4);
    second_of[7] = arithmetic(8, 5, 6);
    paired[7] = 0;

    /* verilator unroll_disable */ for (int index = 0; index < 8; index++) begin
      if (index == 6) ring_write(CONTROL, 32'h0);
      pair_case(name[index], warp, index == 7 ? load1(4, 9) : load1(g, bank_register(warp, 1, 9)),
                head_of[index], second_of[index], paired[index], dual_count);
      if (index == 6) ring_write(CONTROL, 32'h2);
    end
    warp_program[4'(warp)].push_back(store(8, 5));
    wait_quiet();

    // second entry waits on another held load
    gate_b = load1(bank_register(warp, 3, 9), bank_register(warp, 1, 8));
    hold_by_serial[serial_of(gate_b)] = 1;
    warp_program[4'(warp)].push_back(gate_b);
    pair_case_pending(warp, gate_b, g, b1, b2, dual_count);

    // the second's pipe was selected in the previous cycle by another warp
    begin
      int other = 5;
      int other_gate_register = bank_register(other, 2, 0);
      logic [63:0] other_gate = load1(other_gate_register, bank_register(other, 1, 9));
      logic [63:0] other_head = store1(other_gate_register);
      gate = load1(g, bank_register(warp, 1, 9));
      head = arithmetic(bank_register(warp, 2, 5), g, b1);
      second = load(bank_register(warp, 3, 6), b2, b3);
      hold_by_serial[serial_of(gate)] = 1;
      hold_by_serial[serial_of(other_gate)] = 1;
      warp_program[4'(other)].push_back(other_gate);
      warp_program[4'(other)].push_back(other_head);
      warp_program[4'(warp)].push_back(gate);
      warp_program[4'(warp)].push_back(head);
      warp_program[4'(warp)].push_back(second);
      wait_taken(second);
      wait_taken(other_head);
      wait_left(gate);
      wait_left(other_gate);
      wait_cycles(load_latency + 8);
      release_load(gate, 0);
      @(posedge clk);
      release_load(other_gate, 0);
      @(posedge clk);
      release_load(other_gate, 1);
      @(posedge clk);
      release_load(gate, 1);
      wait_written(gate);
      released = table_sent_cycle[id_of(gate)];
      if (table_sent_cycle[id_of(other_gate)] != released - 1)
        fail("bench error: held returns were not taken in consecutive cycles");
      table_expect_h0[id_of(other_head)] = released + 5;
      table_expect_h0[id_of(head)] = released + 6;
      table_forbid_h0[id_of(second)] = released + 6;
      wait_quiet();
      read_dual(released);
      if (released != dual_count)
        fail("pair issued although its load/store pipe was selected in the previous cycle");
      $display("pairing case pipe selected in the previous cycle: issued singly");
    end

    // three instructions offered back to back into empty buffers pair the last two
    first = arithmetic(bank_register(1, 2, 0), bank_register(1, 0, 0), bank_register(1, 1, 0));
    head = arithmetic(bank_register(0, 2, 1), bank_register(0, 0, 1), bank_register(0, 1, 1));
    second = load(bank_register(0, 3, 1), bank_register(0, 2, 2), bank_register(0, 3, 2));
    script_pair(first, head, second);
    wait_quiet();
    wait_cycles(1);
    if (table_h0[id_of(head)] != table_h0[id_of(second)])
      fail("back-to-back pair into empty buffers did not issue together");
    read_dual(released);
    if (released != dual_count + 1) fail("back-to-back pair not counted as dual issue");
    dual_count = released;
    wait_quiet();

    // a pair in every warp, three kinds in turn
    /* verilator unroll_disable */ for (int other = 0; other < WARPS; other++) begin
      int source = bank_register(other, 0, 0);
      int read1 = bank_register(other, 1, 1);
      int read2 = bank_register(other, 2, 2);
      int read3 = bank_register(other, 3, 2);
      logic [63:0] pair_gate = load1(source, bank_register(other, 1, 9));
      case (other % 3)
        0: begin
          head = arithmetic(bank_register(other, 2, 5), source, read1);
          second = load(bank_register(other, 3, 6), read2, read3);
        end
        1: begin
          head = store(source, read1);
          second = arithmetic(bank_register(other, 3, 7), read2, read3);
        end
        default: begin
          head = load(bank_register(other, 2, 7), source, read1);
          second = arithmetic(bank_register(other, 3, 8), read2, read3);
        end
      endcase
      pair_case($sformatf("warp %0d", other), other, pair_gate, head, second, 1, dual_count);
    end

    overlap_sweep(dual_count);

    final_dual = dual_count;
    final_conflicts = -1;
  endtask

  task automatic pair_case_pending(input int warp, input logic [63:0] gate_b, input int g,
                                   input int b1, input int b2, inout int dual_count);
    logic [63:0] gate = load1(g, bank_register(warp, 1, 9));
    logic [63:0] head = arithmetic(bank_register(warp, 2, 5), g, b1);
    logic [63:0] second = load(bank_register(warp, 1, 6), b2, bank_register(warp, 3, 9));
    int released;
    int value;
    hold_by_serial[serial_of(gate)] = 1;
    warp_program[4'(warp)].push_back(gate);
    warp_program[4'(warp)].push_back(head);
    warp_program[4'(warp)].push_back(second);
    wait_taken(second);
    wait_left(gate);
    wait_cycles(8);
    release_load(gate, -1);
    wait_written(gate);
    released = table_sent_cycle[id_of(gate)];
    table_expect_h0[id_of(head)] = released + 6;
    table_forbid_h0[id_of(second)] = released + 6;
    wait_left(head);
    wait_cycles(20);
    if (table_h0[id_of(second)] >= 0) fail("second entry left while its source was pending");
    release_load(gate_b, -1);
    wait_quiet();
    read_dual(value);
    if (value != dual_count) fail("pair issued while the second's source was pending");
    $display("pairing case second source pending: issued singly");
  endtask

  // head and second entry of one warp, offered right behind an instruction of the next warp on
  // the head's pipe. That pipe is busy in the cycle after, so the head is first ready together
  // with its second entry. The three read different banks, so a pair leaves in one cycle.
  task automatic overlap_case(input string name, input int warp, input logic [63:0] first,
                              input logic [63:0] head, input logic [63:0] second,
                              input bit pair_expected);
    script_word.push_back(first);
    script_warp.push_back((warp + 1) % WARPS);
    script_line.push_back(-1);
    script_word.push_back(head);
    script_warp.push_back(warp);
    script_line.push_back(-1);
    script_word.push_back(second);
    script_warp.push_back(warp);
    script_line.push_back(-1);
    wait_quiet();
    if (pair_expected && table_h0[id_of(head)] != table_h0[id_of(second)])
      fail($sformatf("warp %0d %s: the pair did not issue together", warp, name));
    if (!pair_expected && table_h0[id_of(head)] == table_h0[id_of(second)])
      fail($sformatf("warp %0d %s: the second entry issued with the head (half 0 of both in cycle %0d)",
                     warp, name, table_h0[id_of(head)]));
  endtask

  // every warp and register: a second entry that writes the head's source or reads its
  // destination issues alone, and a pair without overlap still pairs. A same destination trips
  // both terms of the check, so it is tried for each register in one warp only, to save the
  // load latency that it waits on.
  task automatic overlap_sweep(inout int dual_count);
    int start = cycle;
    /* verilator unroll_disable */ for (int warp = 0; warp < WARPS; warp++) begin
      int other = (warp + 1) % WARPS;
      int value;
      overlap_case("pair without overlap", warp, store1(bank_register(other, 1, 0)),
                   store1(bank_register(warp, 0, 0)),
                   arithmetic1(bank_register(warp, 3, 0), bank_register(warp, 2, 0)), 1);
      /* verilator unroll_disable */ for (int number = 0; number < REGISTERS; number++) begin
        int bank = (warp + number) % 4;
        int index = number % 10;
        int read = bank_register(warp, (bank + 2) % 4, index);
        int address = bank_register(warp, (bank + 3) % 4, index);
        int first_read = bank_register(other, (bank + 1) % 4, index);
        int first_write = bank_register(other, (bank + 3) % 4, index);
        overlap_case($sformatf("r%0d, second writes the head's source", number), warp,
                     store1(first_read), store1(number), arithmetic1(number, read), 0);
        overlap_case($sformatf("r%0d, second reads the head's destination", number), warp,
                     arithmetic1(first_write, first_read), arithmetic1(number, read),
                     store1(number), 0);
        if (number % WARPS == warp)
          overlap_case($sformatf("r%0d, same destination", number), warp,
                       arithmetic1(first_write, first_read), arithmetic1(number, read),
                       load1(number, address), 0);
      end
      read_dual(value);
      if (value != dual_count + 1)
        fail($sformatf("overlap sweep of warp %0d: dual issued went from %0d to %0d, expected one pair",
                       warp, dual_count, value));
      dual_count = value;
    end
    $display("overlap sweep: %0d warps by %0d registers issued singly in %0d cycles", WARPS,
             REGISTERS, cycle - start);
  endtask

  task automatic script_pair(input logic [63:0] first, input logic [63:0] head,
                             input logic [63:0] second);
    script_word.push_back(first);
    script_warp.push_back(1);
    script_line.push_back(-1);
    script_word.push_back(head);
    script_warp.push_back(0);
    script_line.push_back(-1);
    script_word.push_back(second);
    script_warp.push_back(0);
    script_line.push_back(-1);
  endtask

  task automatic test_conflicts();
    lsu_ready_mode = 1;
    lsu_ready_percent = 80;
    scatter_load_halves(1);
    start_streams(STREAM_CONFLICT);
    wait_cycles(3000);
    stop_streams();
    wait_quiet();
    scatter_load_halves(0);
    lsu_ready_mode = 0;

    // arithmetic writeback and load return to the same register and half in one cycle. Both
    // are initialisation writes, because neither may meet a pending write, and a store then
    // reads the register back.
    /* verilator unroll_disable */ for (int count = 0; count < 4; count++) begin
      int warp = 3 * count;
      int target = bank_register(warp, count, 4);
      register_known[warp][target][0] = 0;
      register_known[warp][target][1] = 0;
      for (int half = 0; half < 2; half++) begin
        load_return_t entry;
        entry.tag = load_tag++;
        entry.id = -1;
        entry.due = 0;
        entry.held = 0;
        entry.collide = 1;
        entry.warp = 4'(warp);
        entry.register = 6'(target);
        entry.half = 1'(half);
        entry.seed = next_random();
        load_returns.push_back(entry);
      end
      warp_program[4'(warp)].push_back(store1(target));
      wait_quiet();
    end

    // initialisation writes through the load-return port, still queued when a reader is taken
    /* verilator unroll_disable */ for (int entry = 1; entry >= 0; entry--)
      for (int half = 1; half >= 0; half--)
        for (int pipe = LSU; pipe >= ALU; pipe--)
          queued_return_case(entry, half, pipe);

    final_dual = -1;
    final_conflicts = 1;
  endtask

  task automatic push_initial_return(input int due, input int warp, input int number,
                                     input int half, output int tag);
    load_return_t entry;
    entry.tag = load_tag++;
    entry.id = -1;
    entry.due = due;
    entry.held = 0;
    entry.collide = 0;
    entry.warp = 4'(warp);
    entry.register = 6'(number);
    entry.half = 1'(half);
    entry.seed = next_random();
    load_returns.push_back(entry);
    tag = int'(entry.tag);
  endtask

  // Arithmetic writebacks of warp 8 reach the pins in cycles n to n+29, all aimed at bank 3 and
  // all initialisation writes. Load return A, warp 5 r30 (bank 3), is offered in n+1 and waits
  // for the bank in the queue's head entry. For entry 1, load return B, warp 4 r25 (bank 1), is
  // offered in n+2 and waits behind A while its own bank is free. Both are initialisation
  // writes, and the reader, a store or a one-source arithmetic instruction, reads the register
  // of the return in the given entry. It is offered only once that return has been taken, with
  // nothing of its warp in the partition, so it must see the return's data.
  task automatic queued_return_case(input int entry, input int half, input int pipe);
    int length = 30;
    int warp = entry == 1 ? 4 : 5;
    int number = entry == 1 ? 25 : 30;
    int first_tag;
    int second_tag;
    int start;
    logic [63:0] reader;
    wait_quiet();

    start = cycle + 4;
    /* verilator unroll_disable */ for (int index = 0; index < length; index++) begin
      int slot = (start + index) & 63;
      alu_slot_valid[slot] = 1;
      alu_slot_id[slot] = -1;
      alu_slot_warp[slot] = 8;
      alu_slot_register[slot] = bank_register(8, 3, index % 10);
      alu_slot_half[slot] = index % 2;
      alu_slot_seed[slot] = next_random();
      alu_returns_pending++;
    end
    push_initial_return(start + 1, 5, 30, entry == 1 ? 0 : half, first_tag);
    if (entry == 1) push_initial_return(start + 2, 4, 25, half, second_tag);
    watched_tag = entry == 1 ? second_tag : first_tag;
    watched_taken = -1;
    while (watched_taken < 0) begin
      @(posedge clk);
      if (cycle > start + length) fail("bench error: the load return was not taken");
    end
    watched_tag = -1;
    if (watched_taken > start + length - 4)
      fail($sformatf("bench error: the load return was taken in cycle %0d, too late to wait behind the writebacks",
                     watched_taken));

    // the arithmetic reader writes nothing, because the pipe's writeback slots are taken
    reader = pipe == LSU ? store1(number) :
                           encode(ALU, 3'b001, 0, number, spare_number(), spare_number(),
                                  spare_number());
    source_rule = $sformatf("Dispatch, counted source: warp %0d r%0d half %0d was written by a load return taken in cycle %0d and waiting in queue entry %0d when the reader was taken, so the reader must carry that write: ",
                            warp, number, half, watched_taken, entry);
    warp_program[4'(warp)].push_back(reader);
    wait_taken(reader);
    if (cycle >= start + length)
      fail("bench error: the reader was taken after the writebacks to bank 3 ended");
    wait_left(reader);
    source_rule = "";
    wait_quiet();
    if (pipe == LSU)
      $display("queued return: warp %0d r%0d half %0d in queue entry %0d, read by the store %h",
               warp, number, half, entry, reader);
    else
      $display("queued return: warp %0d r%0d half %0d in queue entry %0d, read by the arithmetic instruction %h",
               warp, number, half, entry, reader);
  endtask

  task automatic test_latency();
    infer_mode = INFER_LATENCY;
    for (int warp = 0; warp < 4; warp++) begin
      infer_warp[warp] = 1;
      stream_kind[warp] = STREAM_LATENCY;
    end
    wait_cycles(1500);
    ring_write(CONTROL, 32'h1);
    wait_cycles(1500);
    stop_streams();
    wait_quiet();
    infer_mode = INFER_OFF;
    $display("latency: %0d selects inferred, %0d instructions, longest select to half 0 %0d cycles",
             inferred_checks, count_alu_out, inferred_worst);
    if (inferred_checks < count_alu_out * 3 / 4)
      fail($sformatf("latency: only %0d of %0d selects could be inferred", inferred_checks,
                     count_alu_out));
    final_dual = 0;
    final_conflicts = 0;
  endtask

  task automatic test_backpressure();
    int round = 0;
    int waited = 0;
    bit at_select;

    // arithmetic goes on while load/store instructions wait for a refused port, with the
    // refusal started at every offset in a store stream, and with the drawn registers repeated
    // because whether reads collide depends on the draw
    refusal_offsets(16);
    refusal_case(0);
    refusal_case(1);
    /* verilator unroll_disable */ for (int draw = 0; draw < 8; draw++) refusal_case(2);
    /* verilator unroll_disable */ for (int draw = 0; draw < 6; draw++) refusal_case(3);

    lsu_ready_mode = 2;
    scatter_load_halves(1);
    start_streams(STREAM_WAR);
    wait_cycles(5000);
    stop_streams();
    wait_quiet();
    scatter_load_halves(0);
    lsu_ready_mode = 0;

    // write-after-read with the reader and the writer in every ordered pair of collectors
    /* verilator unroll_disable */ for (int older = 0; older < collectors; older++)
      for (int younger = 0; younger < collectors; younger++)
        if (older != younger) begin
          war_round(older, younger, round, at_select);
          waited += at_select;
          round++;
        end
    $display("write-after-read: %0d collector pairs passed, the writer waited at select in %0d of them and in a collector in the others",
             round, waited);

    // a writer passes an older load or store that does not read its destination
    war_pass_round(2, 0);
    war_pass_round(9, 1);

    // a load that writes a source of an older arithmetic instruction whose reads wait behind
    // writebacks, with the reader in collector 0 and the load in collector 1
    war_delayed_reader_round();

    // stores that wait for the refused port with reads of bank 0 hold neither arithmetic nor
    // all issue, with the younger read of bank 0 in every collector and source slot
    /* verilator unroll_disable */ for (int collector = 0; collector < collectors; collector++)
      for (int slot = 0; slot < 3; slot++)
        refused_port_round(collector, slot);

    // a writer of a source of a refused store waits at select, and a younger read of the same
    // bank raises no hold, with the read in every collector and source slot
    /* verilator unroll_disable */ for (int collector = 0; collector < collectors; collector++)
      for (int slot = 0; slot < 3; slot++)
        // with two collectors the room rule keeps a store Y at select behind R and the fillers
        if (collectors > 2 || slot == 2) lost_read_round(collector, slot, 2);
    lost_read_round(collectors > 2 ? 2 : 1, 2, 16);

    // a read in collector 2 that loses its bank only to older collectors' reads raises no hold,
    // which needs a fourth collector for the probe
    if (collectors == 4) begin
      /* verilator unroll_disable */ for (int slot = 0; slot < 3; slot++) read_loss_round(slot);
    end

    // store then load to the same addresses, with the port refused after the store's half 0
    order_round(5, 1, 0);
    order_round(6, 2, 0);
    order_round(7, 5, 1);
    order_round(8, 30, 2);
    order_round(9, 3, 3);
    final_dual = -1;
    final_conflicts = -1;
  endtask

  // Warps 0 to 5 offer one-source arithmetic instructions that read banks 0 and 1 and write bank 2,
  // and warps 6 to 11 one-source loads and stores that use bank 3 alone (shape 0). With pairs
  // (shape 1), warps 6 to 11 offer arithmetic instructions and stores in turn, so that each store
  // can issue as the second entry behind an arithmetic head. Oldest-first with dual issue, L = 4.
  // After 300 cycles of traffic lsu_disp_ready is low for 300 cycles. No arithmetic read meets
  // another pipe's read or any write, so the longest gap allowed between arithmetic halves is
  // generous: the read bound T + L + 2C + 10 of a delayed collector read, a select to half 0 of
  // six cycles and a collector held six cycles. A stop for the rest of the refusal is far beyond
  // it.
  //
  // With drawn registers (shape 2), warps 0 to 5 offer one-source arithmetic instructions and
  // warps 6 to 11 one-source stores on registers drawn uniformly, and loads return after 10
  // cycles. Arithmetic reads then meet arithmetic writebacks and the reads of stores. The gap
  // allowed is two reads that each wait T + L + 2C + 8 cycles, the bound for a read that only
  // arithmetic writebacks delay, plus the same twelve cycles of select and hold.
  //
  // With stores and writers of their sources (shape 3), warps 6 to 11 instead offer in turn a
  // store that reads a drawn register r and a one-source arithmetic instruction that writes r.
  // A writer whose store waits for the refused port waits at select with the younger
  // instructions of its warp, so only halves and takes of warps 0 to 5 count, and both keep
  // within the gap of shape 2. A warp holds at most two instructions, so once it is full each
  // take follows a select of it, and since the stalled warps are full and offer nothing, that
  // take comes within a few cycles. A writer that left too early shows as a wrong source of its
  // store once the port opens.
  task automatic refusal_case(input int shape);
    string name = shape == 0 ? "single issue" :
                  (shape == 1 ? "stores behind arithmetic heads" :
                  (shape == 2 ? "drawn registers" : "stores and writers of their sources"));
    wait_quiet();
    alu_latency = 4;
    if (shape >= 2) load_latency = 10;
    ring_write(CONTROL, 32'h3);
    for (int warp = 0; warp < WARPS; warp++)
      if (shape >= 2)
        stream_kind[warp] = warp < 6 ? STREAM_DRAWN_ARITHMETIC :
                            (shape == 2 ? STREAM_DRAWN_STORES : STREAM_DRAWN_WAR);
      else
        stream_kind[warp] = warp < 6 ? STREAM_REFUSAL_ARITHMETIC :
                            (shape == 1 ? STREAM_REFUSAL_PAIRS : STREAM_REFUSAL_MEMORY);
    wait_cycles(300);

    if (shape >= 2)
      refusal_gap = 2 * (bank_limit_bound + alu_latency + 2 * collectors + 8) + 12;
    else
      refusal_gap = bank_limit_bound + alu_latency + 2 * collectors + 10 + 12;
    refusal_warps = shape == 3 ? 6 : WARPS;
    refusal_start = -1;
    refusal_cycles = 0;
    refusal_last_alu = -1;
    refusal_alu_halves = 0;
    refusal_longest = 0;
    refusal_last_take = -1;
    refusal_takes = 0;
    refusal_take_longest = 0;
    refusal_watch = 1;
    lsu_ready_mode = 3;
    wait_cycles(300);
    lsu_ready_mode = 0;
    wait_cycles(2);
    refusal_watch = 0;
    if (refusal_cycles < 295)
      fail($sformatf("bench error: lsu_disp_ready was low for %0d cycles only", refusal_cycles));
    stop_streams();
    wait_quiet();
    ring_write(CONTROL, 32'h2);
    alu_latency = 6;
    load_latency = 20;
    if (shape == 3)
      $display("refused port, %s: %0d arithmetic halves of warps 0 to 5 left and %0d of their instructions were taken in the %0d cycles from cycle %0d with lsu_disp_ready low, longest gaps %0d and %0d cycles (bound %0d)",
               name, refusal_alu_halves, refusal_takes, refusal_cycles, refusal_start,
               refusal_longest, refusal_take_longest, refusal_gap);
    else
      $display("refused port, %s: %0d arithmetic halves left in the %0d cycles from cycle %0d with lsu_disp_ready low, longest gap %0d cycles (bound %0d)",
               name, refusal_alu_halves, refusal_cycles, refusal_start, refusal_longest,
               refusal_gap);
    refusal_warps = WARPS;
  endtask

  // Warps 0 to 5 offer arithmetic instructions as in shape 0 above and warps 6 to 11 one-source
  // stores that read bank 3, so stores wait behind each other at the port. For each offset k,
  // lsu_disp_ready goes low k cycles after the cycle in which a half 0 is taken, and stays low for
  // 120 cycles. Which collectors the refusal finds holding stores depends on k.
  task automatic refusal_offsets(input int offsets);
    int longest = 0;
    int start;
    wait_quiet();
    alu_latency = 4;
    ring_write(CONTROL, 32'h3);
    for (int warp = 0; warp < WARPS; warp++)
      stream_kind[warp] = warp < 6 ? STREAM_REFUSAL_ARITHMETIC : STREAM_REFUSAL_STORES;
    wait_cycles(200);

    refusal_gap = bank_limit_bound + alu_latency + 2 * collectors + 10 + 12;
    /* verilator unroll_disable */ for (int offset = 0; offset < offsets; offset++) begin
      refusal_start = -1;
      refusal_cycles = 0;
      refusal_last_alu = -1;
      refusal_alu_halves = 0;
      refusal_longest = 0;
      start = cycle;
      refusal_watch = 1;
      lsu_delay = offset;
      lsu_ready_mode = 7;
      while (lsu_ready_mode != 3) begin
        @(posedge clk);
        if (cycle - start > 200) fail("refusal offsets: no half 0 reached the load/store port");
      end
      wait_cycles(119);
      lsu_ready_mode = 0;
      wait_cycles(2);
      refusal_watch = 0;
      if (refusal_cycles < 119)
        fail($sformatf("bench error: lsu_disp_ready was low for %0d cycles only", refusal_cycles));
      if (refusal_longest > longest) longest = refusal_longest;
      wait_cycles(60);
    end

    stop_streams();
    wait_quiet();
    ring_write(CONTROL, 32'h2);
    alu_latency = 6;
    $display("refused port, offsets 0 to %0d after a half 0 is taken: longest gap %0d cycles (bound %0d)",
             offsets - 1, longest, refusal_gap);
  endtask

  // Store A then load B of one warp read the same address registers. lsu_disp_ready drops for
  // drop cycles once A's half 0 is taken, with B right behind (shape 0), behind an arithmetic
  // instruction (1), offered during the drop (2), or with a store of another warp selected
  // between them (3). The halves must leave as A0, A1, B0, B1.
  task automatic order_round(input int warp, input int drop, input int shape);
    int address = bank_register(warp, 1, 6);
    int data = bank_register(warp, 2, 6);
    int other = (warp + 1) % WARPS;
    logic [63:0] first = store(address, data);
    logic [63:0] second = load1(bank_register(warp, 3, 6), address);
    logic [63:0] between;
    int start;
    wait_quiet();
    lsu_stop_word = first;
    lsu_drop = drop;
    lsu_ready_mode = 5;
    warp_program[4'(warp)].push_back(first);
    if (shape == 1)
      warp_program[4'(warp)].push_back(arithmetic(bank_register(warp, 0, 6), address, data));
    if (shape == 3) begin
      between = store1(bank_register(other, 1, 7));
      wait_taken(first);
      warp_program[4'(other)].push_back(between);
      wait_taken(between);
    end
    if (shape == 2) begin
      start = cycle;
      while (lsu_ready_mode != 6) begin
        @(posedge clk);
        if (cycle - start > 200) fail("load/store order: the store never reached the port");
      end
    end
    warp_program[4'(warp)].push_back(second);
    wait_left(second);
    if (table_h1[id_of(first)] != table_h0[id_of(first)] + drop + 1)
      fail($sformatf("load/store order: half 1 of the store left %0d cycles after half 0 with the port refused for %0d",
                     table_h1[id_of(first)] - table_h0[id_of(first)], drop));
    if (shape == 3 && !(table_h1[id_of(first)] < table_h0[id_of(between)] &&
                        table_h1[id_of(between)] < table_h0[id_of(second)]))
      fail("load/store order: the store of the other warp did not leave between A and B");
    if (!(table_h1[id_of(first)] < table_h0[id_of(second)]))
      fail("load/store order: the load left before the store");
    lsu_ready_mode = 0;
    wait_quiet();
    $display("load/store order: store and load of warp %0d, port refused for %0d cycles, shape %0d",
             warp, drop, shape);
  endtask

  // a store of another warp with no counted source, offered alone, takes the lowest free collector
  task automatic place_store(input int warp, output logic [63:0] word);
    word = encode(LSU, 3'b000, 0, spare_number(), spare_number(), spare_number(), spare_number());
    warp_program[4'(warp)].push_back(word);
    wait_taken(word);
    wait_cycles(6);
  endtask

  // An older load or store of the warp reads r from collector older and is refused at the port
  // before its half-1 reads land. A younger arithmetic instruction writes r, and if it left
  // early its writeback would reach r before the reader's half 1 is read. The steering stores
  // read nothing and the pair reads four different banks, because a refused instruction keeps
  // reading half 1 again. A writer whose reads waited behind those repeats would be held back
  // by the bank and not by the write-after-read rule.
  //
  // While the reader's half 0 stays in its collector the writer waits at select and takes no
  // collector, so younger only steers the stores. That holds whenever the halves ahead of the
  // reader fill the output and skid registers, and a filler behind the writer keeps its warp
  // full, so its select shows on inst_ready. Otherwise (two collectors) the writer is selected
  // into a collector during the refusal, and only the read-before-write rule of dispatch keeps
  // it behind the reader's half-1 reads.
  task automatic war_round(input int older, input int younger, input int round,
                           output bit at_select);
    int warp = round % WARPS;
    int number = 20 + round;
    int reader_bank = (warp + number) % 4;
    int other = bank_register(warp, (reader_bank + 3) % 4, 2);
    int filler = 1;
    int start;
    logic [63:0] occupant [4];
    logic [63:0] reader;
    logic [63:0] writer;
    logic [63:0] trailer = encode(ALU, 3'b000, 0, spare_number(), spare_number(), spare_number(),
                                  spare_number());
    logic [63:0] unused;
    int ahead;
    int refused;
    wait_quiet();
    lsu_ready_mode = 3;
    refused = cycle;

    // the first store fills the output and skid registers and frees its collector
    place_store((warp + filler) % WARPS, unused);
    filler++;
    wait_cycles(8);

    // stores of other warps below the reader
    /* verilator unroll_disable */ for (int index = 0; index < older; index++) begin
      place_store((warp + filler) % WARPS, occupant[index]);
      filler++;
    end
    // loads and stores in turn, r in either source slot
    if (round % 2 == 0)
      reader = (round / 2) % 2 == 0 ? store(number, other) : store(other, number);
    else
      reader = (round / 2) % 2 == 0 ? load(13, number, other) : load(13, other, number);
    warp_program[4'(warp)].push_back(reader);
    wait_taken(reader);
    wait_cycles(6);

    // the writer needs collector younger to be the lowest free one
    if (younger > older) begin
      /* verilator unroll_disable */ for (int index = older + 1; index < younger; index++) begin
        place_store((warp + filler) % WARPS, unused);
        filler++;
      end
    end else begin
      // the port takes every store up to the one in collector younger, then the
      // collectors below it are filled again
      start = cycle;
      lsu_stop_word = occupant[younger];
      lsu_ready_mode = 4;
      while (lsu_ready_mode != 3) begin
        @(posedge clk);
        if (cycle - start > 200) fail("write-after-read: the port did not reach the stop word");
      end
      wait_cycles(12);
      /* verilator unroll_disable */ for (int index = 0; index < younger; index++) begin
        place_store((warp + filler) % WARPS, unused);
        filler++;
      end
    end

    writer = arithmetic(number, bank_register(warp, (reader_bank + 1) % 4, 1),
                        bank_register(warp, (reader_bank + 2) % 4, 1));
    warp_program[4'(warp)].push_back(writer);
    warp_program[4'(warp)].push_back(trailer);
    wait_taken(trailer);
    wait_cycles(40);

    // load/store halves ahead of the reader against the output register and the skid buffer
    ahead = younger > older ? 2 * (older + 1) : 2 * (older - younger);
    at_select = ahead >= (collectors == 2 ? 4 : 2);
    if (at_select && table_select_by[id_of(writer)] >= 0)
      fail($sformatf("Issue: warp %0d %h writes r%0d, a source of the older %h whose half 0 waits in its collector behind the port refused since cycle %0d, and was selected by cycle %0d",
                     warp, writer, number, reader, refused, table_select_by[id_of(writer)]));
    if (!at_select && table_select_by[id_of(writer)] < 0)
      fail($sformatf("write-after-read: warp %0d %h was not selected in cycle %0d with the half 0 of the older %h out of its collector",
                     warp, writer, cycle, reader));
    lsu_ready_mode = 0;
    wait_quiet();
  endtask

  // The older load or store of the warp reads banks 0 and 1 and not r, and waits in its
  // collector behind a filler store that holds the output and skid registers. The writer of r
  // reads banks 2 and 3 and waits only on a held load, so it is selected in n+1 after the
  // load's last half at the pins in n and must leave as half 0 in n+6 with the port refused.
  task automatic war_pass_round(input int warp, input bit older_loads);
    int destination = bank_register(warp, 0, 9);
    int gated = bank_register(warp, 2, 8);
    logic [63:0] gate = load1(gated, bank_register(warp, 3, 8));
    logic [63:0] older = older_loads ?
        load(bank_register(warp, 1, 9), bank_register(warp, 0, 8), bank_register(warp, 1, 8)) :
        store(bank_register(warp, 0, 8), bank_register(warp, 1, 8));
    logic [63:0] writer = arithmetic(destination, gated, bank_register(warp, 3, 9));
    logic [63:0] unused;
    int written;
    int writer_h0;
    wait_quiet();
    hold_by_serial[serial_of(gate)] = 1;
    warp_program[4'(warp)].push_back(gate);
    wait_left(gate);

    lsu_ready_mode = 3;
    place_store((warp + 1) % WARPS, unused);
    wait_cycles(8);
    warp_program[4'(warp)].push_back(older);
    warp_program[4'(warp)].push_back(writer);
    wait_taken(writer);
    wait_cycles(12);

    release_load(gate, -1);
    wait_written(gate);
    written = table_sent_cycle[id_of(gate)];
    table_expect_h0[id_of(writer)] = written + 6;
    wait_cycles(10);
    writer_h0 = table_h0[id_of(writer)];
    if (table_h0[id_of(older)] >= 0)
      fail("bench error: the older load or store left while the port was refused");
    if (writer_h0 != written + 6)
      fail($sformatf("R18: warp %0d %h writes r%0d and waited for the older %h refused at the port, which does not read r%0d: half 0 %s, expected in cycle %0d",
                     warp, writer, destination, older, destination,
                     writer_h0 < 0 ? $sformatf("still waiting in cycle %0d", cycle) :
                                     $sformatf("left in cycle %0d", writer_h0),
                     written + 6));
    lsu_ready_mode = 0;
    wait_quiet();
    if (older_loads)
      $display("write-after-read pass: warp %0d writer left in cycle %0d past an older load held at the port",
               warp, writer_h0);
    else
      $display("write-after-read pass: warp %0d writer left in cycle %0d past an older store held at the port",
               warp, writer_h0);
  endtask

  // Arithmetic R of warp 2 reads r from bank 0 while writebacks of warp 8 take bank 0 in
  // every cycle, so its reads wait for the end of the stream in cycle n. The younger load W
  // writes r, reads bank 2 and is selected into collector 1 right behind R. It must not leave
  // before R has read r, which is in n+2 at the earliest. A load return of W that came early
  // would also be written ahead of R's read and show as a wrong source of R.
  task automatic war_delayed_reader_round();
    int warp = 2;
    int number = bank_register(warp, 0, 5);
    logic [63:0] reader = arithmetic1(bank_register(warp, 3, 5), number);
    logic [63:0] writer = load1(number, bank_register(warp, 2, 5));
    logic [63:0] trailer = encode(ALU, 3'b000, 0, spare_number(), spare_number(), spare_number(),
                                  spare_number());
    int stream_end;
    int writer_h0;
    wait_quiet();
    load_latency = 1;

    occupy_bank(24, -1);
    warp_program[4'(warp)].push_back(reader);
    warp_program[4'(warp)].push_back(writer);
    warp_program[4'(warp)].push_back(trailer);
    while (bank_writes_pending > 0) @(posedge clk);
    stream_end = bank_write_last;
    wait_cycles(3);
    writer_h0 = table_h0[id_of(writer)];
    if (table_select_by[id_of(writer)] < 0 || table_select_by[id_of(writer)] > stream_end)
      fail($sformatf("bench error: the load %h was not selected while its reader waited for bank 0",
                     writer));
    if (writer_h0 >= 0 && writer_h0 <= stream_end + 1)
      fail($sformatf("Dispatch: warp %0d load %h writes r%0d and left as half 0 in cycle %0d, before the older %h could read r%0d from bank 0, which writebacks took up to cycle %0d",
                     warp, writer, number, writer_h0, reader, number, stream_end + 1));
    wait_quiet();
    if (table_h0[id_of(reader)] <= stream_end + 1)
      fail($sformatf("bench error: %h left in cycle %0d, before the writebacks to bank 0 ended",
                     reader, table_h0[id_of(reader)]));
    load_latency = 20;
    $display("write-after-read, delayed reader: writebacks took bank 0 up to cycle %0d, the reader left in cycle %0d and the load in cycle %0d",
             stream_end + 1, table_h0[id_of(reader)], table_h0[id_of(writer)]);
  endtask

  task automatic push_and_wait(input int warp, input logic [63:0] word, input int pause);
    warp_program[4'(warp)].push_back(word);
    wait_taken(word);
    wait_cycles(pause);
  endtask

  // Three stores read bank 0 while the port is refused. The first fills the output and skid
  // registers, and the other two would take bank 0 in turn with repeated half-1 reads, so a
  // younger read of bank 0 in the given collector and source slot could lose the bank in every
  // cycle. Load returns to bank 0 beat it too, six times against T = 16. The arithmetic head of
  // warp 7 reads banks 1 and 2 and waits only on a held load, with a second entry behind it, so
  // it is selected in n+1 after the load's last half at the pins in n, inst_ready[7] rises in
  // n+2, and the head leaves as half 0 in n+6, long before the port opens. In source slot 2 the
  // read belongs to an arithmetic instruction, which must leave while the port is refused,
  // ahead of the head on the arithmetic port.
  task automatic refused_port_round(input int collector, input int slot);
    int refused_for = 200;
    int return_warps [3] = '{6, 10, 11};
    int second_warp = collector == 0 ? 3 : 5;
    int waiting_warp = collector == 3 ? 5 : 4;
    int gated = bank_register(7, 1, 8);
    logic [63:0] gate = load1(gated, bank_register(7, 3, 8));
    logic [63:0] probe = arithmetic(bank_register(7, 3, 9), gated, bank_register(7, 2, 9));
    logic [63:0] follower = arithmetic(bank_register(7, 3, 7), bank_register(7, 1, 7),
                                       bank_register(7, 2, 7));
    logic [63:0] filler = encode(ALU, 3'b000, 0, spare_number(), spare_number(), spare_number(),
                                 spare_number());
    logic [63:0] returns [3];
    logic [63:0] stalled [4];
    int refused;
    int written;
    int probe_h0;
    int rise;
    wait_quiet();

    stalled[0] = store1(bank_register(2, 0, 5));
    stalled[1] = store1(bank_register(3, 0, 5));
    stalled[2] = store1(bank_register(second_warp, 0, 6));
    if (slot == 0)
      stalled[3] = store1(bank_register(waiting_warp, 0, 7));
    else if (slot == 1)
      stalled[3] = store(bank_register(waiting_warp, 1, 7), bank_register(waiting_warp, 0, 7));
    else
      stalled[3] = arithmetic3(bank_register(waiting_warp, 3, 7),
                               bank_register(waiting_warp, 1, 7),
                               bank_register(waiting_warp, 2, 7),
                               bank_register(waiting_warp, 0, 7));

    // loads into bank 0 and the gate leave while the port is open, their returns held
    /* verilator unroll_disable */ for (int index = 0; index < 3; index++) begin
      int warp = return_warps[index];
      returns[index] = load1(bank_register(warp, 0, 9), bank_register(warp, 1, 9));
      hold_by_serial[serial_of(returns[index])] = 1;
      warp_program[4'(warp)].push_back(returns[index]);
    end
    hold_by_serial[serial_of(gate)] = 1;
    warp_program[4'(7)].push_back(gate);
    warp_program[4'(7)].push_back(probe);
    warp_program[4'(7)].push_back(follower);
    foreach (returns[index]) wait_left(returns[index]);
    wait_left(gate);
    wait_taken(follower);

    // the first store moves into the output and skid registers and frees its collector
    lsu_ready_mode = 3;
    @(negedge clk);
    refused = cycle;
    push_and_wait(2, stalled[0], 14);

    // Every select takes the lowest free collector. The filler reads nothing and frees its
    // collector in s+5, while the instructions queued behind it in its warp are selected in
    // s+1 and s+3 and take the collectors above it. The waiting instruction takes the filler's
    // collector when it is offered after that, and the one above the second store when it is
    // queued behind them.
    case (collector)
      0: begin
        warp_program[4'(3)].push_back(filler);
        warp_program[4'(3)].push_back(stalled[1]);
        push_and_wait(3, stalled[2], 8);
        push_and_wait(4, stalled[3], 6);
      end
      1: begin
        push_and_wait(3, stalled[1], 6);
        warp_program[4'(5)].push_back(filler);
        push_and_wait(5, stalled[2], 8);
        push_and_wait(4, stalled[3], 6);
      end
      2: begin
        push_and_wait(3, stalled[1], 6);
        push_and_wait(5, stalled[2], 6);
        push_and_wait(4, stalled[3], 6);
      end
      3: begin
        push_and_wait(3, stalled[1], 6);
        warp_program[4'(5)].push_back(filler);
        warp_program[4'(5)].push_back(stalled[2]);
        push_and_wait(5, stalled[3], 6);
      end
      default: fail($sformatf("bench error: no way to steer a read into collector %0d", collector));
    endcase

    // the waiting read has lost bank 0 past T + L + 2C + 10 cycles when the returns arrive
    wait_cycles(60);
    foreach (returns[index]) release_load(returns[index], -1);
    foreach (returns[index]) wait_written(returns[index]);
    wait_cycles(10);

    hold_watch_rise = -1;
    hold_watch_all = 0;
    hold_watch_warp = 7;
    release_load(gate, -1);
    wait_written(gate);
    written = table_sent_cycle[id_of(gate)];
    table_expect_h0[id_of(probe)] = written + 6;
    wait_cycles(10);
    hold_watch_warp = -1;
    rise = hold_watch_rise;
    probe_h0 = table_h0[id_of(probe)];
    if (cycle >= refused + refused_for)
      fail("bench error: the port opened before the refused port checks");
    foreach (stalled[index])
      if (stalled[index][28] && table_h0[id_of(stalled[index])] >= 0)
        fail($sformatf("bench error: %h of warp %0d left while the port was refused",
                       stalled[index], table_warp[id_of(stalled[index])]));
    if (!stalled[3][28] && table_h1[id_of(stalled[3])] < 0)
      fail($sformatf("Dispatch: warp %0d %h reads bank 0 in collector %0d, source slot %0d, with lsu_disp_ready low since cycle %0d and two stores waiting for the port: still waiting in cycle %0d, while other instructions are still selected and leave",
                     waiting_warp, stalled[3], collector, slot, refused, cycle));
    if (probe_h0 != written + 6)
      fail($sformatf("R16: warp 7 %h reads banks 1 and 2 and waits only on the load written in cycle %0d, with lsu_disp_ready low since cycle %0d and warp %0d %h behind waiting stores that read bank 0 in collector %0d, source slot %0d: half 0 %s, expected in cycle %0d",
                     probe, written, refused, waiting_warp, stalled[3], collector, slot,
                     probe_h0 < 0 ? $sformatf("still waiting in cycle %0d", cycle) :
                                    $sformatf("left in cycle %0d", probe_h0),
                     written + 6));
    if (rise != written + 2)
      fail($sformatf("R16: warp 7 %h reads banks 1 and 2 and waits only on the load written in cycle %0d, with lsu_disp_ready low since cycle %0d and warp %0d %h behind waiting stores that read bank 0 in collector %0d, source slot %0d: inst_ready[7] %s, expected to rise in cycle %0d",
                     probe, written, refused, waiting_warp, stalled[3], collector, slot,
                     rise < 0 ? $sformatf("still low in cycle %0d", cycle) :
                                $sformatf("rose in cycle %0d", rise),
                     written + 2));

    while (cycle < refused + refused_for) @(posedge clk);
    lsu_ready_mode = 0;
    wait_quiet();
    if (slot < 2)
      $display("refused port: bank 0 read in collector %0d, source slot %0d, warp 7 selected in cycle %0d and left in cycle %0d with the port refused from cycle %0d to %0d",
               collector, slot, rise - 1, probe_h0, refused, refused + refused_for);
    else
      $display("refused port: bank 0 read in collector %0d, source slot %0d, warp %0d left in cycle %0d and warp 7 selected in cycle %0d and left in cycle %0d with the port refused from cycle %0d to %0d",
               collector, slot, waiting_warp, table_h0[id_of(stalled[3])], rise - 1, probe_h0,
               refused, refused + refused_for);
  endtask

  // Store R of warp 2 reads r and waits behind filler stores that hold the output and skid
  // registers, so its half 0 stays in its collector. The younger arithmetic instruction W of
  // warp 2 writes r and reads both sources from bank 0, so it waits at select, and a filler
  // behind it keeps warp 2 full, so a select of W would show on inst_ready[2]. Y of warp 3 is
  // offered after W and reads bank 0 in the given collector and source slot, in a store for
  // slots 0 and 1 and in an arithmetic instruction with three sources for slot 2. Its other
  // sources are read from banks 1 and 2. Y's read is served, so nothing is held, an arithmetic
  // Y leaves while the port is refused, and a store Y leaves behind R once the port opens. The
  // arithmetic head of warp 7, which waits only on a held load written in cycle n, is selected
  // in n+1 and inst_ready[7] rises in n+2. It takes a collector that is left free.
  task automatic lost_read_round(input int collector, input int slot, input int limit);
    int warp = 2;
    int number = bank_register(warp, 3, 5);
    int gated = bank_register(7, 1, 8);
    logic [63:0] gate = load1(gated, bank_register(7, 3, 8));
    logic [63:0] probe = arithmetic(bank_register(7, 3, 9), gated, bank_register(7, 2, 9));
    logic [63:0] follower = arithmetic(bank_register(7, 3, 7), bank_register(7, 1, 7),
                                       bank_register(7, 2, 7));
    logic [63:0] filler = encode(ALU, 3'b000, 0, spare_number(), spare_number(), spare_number(),
                                 spare_number());
    logic [63:0] trailer = encode(ALU, 3'b000, 0, spare_number(), spare_number(), spare_number(),
                                  spare_number());
    logic [63:0] reader = store1(number);
    logic [63:0] writer = arithmetic(number, bank_register(warp, 0, 4),
                                     bank_register(warp, 0, 6));
    logic [63:0] loser;
    logic [63:0] occupant;
    logic [63:0] unused;
    int refused;
    int start;
    int written;
    int rise;
    wait_quiet();
    ring_write(BANK_PRIORITY, 32'(limit));

    if (slot == 0)
      loser = store1(bank_register(3, 0, 5));
    else if (slot == 1)
      loser = store(bank_register(3, 1, 5), bank_register(3, 0, 5));
    else
      loser = arithmetic3(bank_register(3, 3, 5), bank_register(3, 1, 5), bank_register(3, 2, 5),
                          bank_register(3, 0, 5));

    // the gate leaves while the port is open, its return held
    hold_by_serial[serial_of(gate)] = 1;
    warp_program[4'(7)].push_back(gate);
    warp_program[4'(7)].push_back(probe);
    warp_program[4'(7)].push_back(follower);
    wait_left(gate);
    wait_taken(follower);

    // two collectors give the skid buffer three halves, so it takes a second store to fill it
    lsu_ready_mode = 3;
    refused = cycle;
    place_store(1, unused);
    if (collectors == 2) place_store(5, unused);
    wait_cycles(8);

    // Every select takes the lowest free collector, and W takes none. An arithmetic filler
    // reads nothing and frees its collector five cycles after its select. Queued ahead of Y in
    // warp 3 it keeps the collector below Y open to arithmetic, so the load/store room rule
    // lets a store Y in. For collector 3 a store that reads nothing holds collector 0 until Y
    // is placed, and the port then takes the first filler store and stops with this one in the
    // output and skid registers.
    case (collector)
      0: begin
        warp_program[4'(warp)].push_back(filler);
        warp_program[4'(warp)].push_back(reader);
        warp_program[4'(warp)].push_back(writer);
      end
      1: begin
        push_and_wait(warp, reader, 6);
        warp_program[4'(warp)].push_back(filler);
        warp_program[4'(warp)].push_back(writer);
      end
      2: begin
        push_and_wait(warp, reader, 6);
        warp_program[4'(warp)].push_back(writer);
      end
      3: begin
        place_store(4, occupant);
        push_and_wait(warp, reader, 6);
        warp_program[4'(warp)].push_back(writer);
      end
      default: fail($sformatf("bench error: no way to steer a read into collector %0d", collector));
    endcase
    push_and_wait(warp, trailer, 10);
    if (collector >= 2) warp_program[4'(3)].push_back(filler);
    push_and_wait(3, loser, 6);
    if (collector == 3) begin
      start = cycle;
      lsu_stop_word = occupant;
      lsu_ready_mode = 4;
      while (lsu_ready_mode != 3) begin
        @(posedge clk);
        if (cycle - start > 200) fail("lost read: the port did not reach the stop word");
      end
      wait_cycles(6);
    end

    // W would repeat its half-1 reads of bank 0 here if it held a collector, so Y no longer loses
    wait_cycles(limit + 20);
    hold_watch_rise = -1;
    hold_watch_all = 0;
    hold_watch_warp = 7;
    release_load(gate, -1);
    wait_written(gate);
    written = table_sent_cycle[id_of(gate)];
    wait_cycles(10);
    hold_watch_warp = -1;
    rise = hold_watch_rise;
    if (table_h0[id_of(reader)] >= 0 || table_h0[id_of(writer)] >= 0)
      fail("bench error: the reader or the writer left while the port was refused");
    if (table_select_by[id_of(writer)] >= 0)
      fail($sformatf("Issue: warp %0d %h writes r%0d, a source of the older store %h whose half 0 waits in its collector behind the port refused since cycle %0d, and was selected by cycle %0d",
                     warp, writer, number, reader, refused, table_select_by[id_of(writer)]));
    if (!loser[28] && table_h1[id_of(loser)] < 0)
      fail($sformatf("Dispatch: warp 3 %h reads bank 0 in collector %0d, source slot %0d, with lsu_disp_ready low since cycle %0d and nothing else reading or writing bank 0: still waiting in cycle %0d, while other instructions are still selected and leave",
                     loser, collector, slot, refused, cycle));
    if (rise != written + 2)
      fail($sformatf("Bank priority and starvation: warp 7 %h waits only on the load written in cycle %0d, while warp 3 %h reads bank 0 in collector %0d, source slot %0d, and warp %0d %h waits at select for the refused store %h that reads its destination, at T = %0d: inst_ready[7] %s, expected to rise in cycle %0d",
                     probe, written, loser, collector, slot, warp, writer, reader, limit,
                     rise < 0 ? $sformatf("still low in cycle %0d", cycle) :
                                $sformatf("rose in cycle %0d", rise),
                     written + 2));

    lsu_ready_mode = 0;
    wait_quiet();
    if (loser[28] && table_h0[id_of(loser)] < table_h1[id_of(reader)])
      fail($sformatf("Dispatch: warp 3 %h left before the older store %h", loser, reader));
    ring_write(BANK_PRIORITY, 32'h10);
    $display("lost read: collector %0d, source slot %0d, T = %0d, port refused from cycle %0d, warp 7 selected in cycle %0d after the load written in cycle %0d, W selected in cycle %0d",
             collector, slot, limit, refused, rise - 1, written, table_select_by[id_of(writer)]);
  endtask

  // Arithmetic instructions A of warp 2 and B of warp 3 read three sources each from bank 0
  // and take collectors 0 and 1. X of warp 4 follows into collector 2 and reads bank 0 in the
  // given source slot and banks 2 and 3 in the others, so that read loses bank 0 to the older
  // reads for about eight cycles. Nothing writes bank 0 meanwhile (L = 16 keeps the results
  // away), so at T = 2 nothing is held. The arithmetic head of warp 7, which waits only on a
  // held load written in cycle n while X still waits, is selected in n+1 into collector 3, and
  // inst_ready[7] rises in n+2.
  task automatic read_loss_round(input int slot);
    int gated = bank_register(7, 1, 8);
    logic [63:0] gate = load1(gated, bank_register(7, 3, 8));
    logic [63:0] probe = arithmetic(bank_register(7, 3, 9), gated, bank_register(7, 2, 9));
    logic [63:0] follower = arithmetic(bank_register(7, 3, 7), bank_register(7, 1, 7),
                                       bank_register(7, 2, 7));
    logic [63:0] first = arithmetic3(bank_register(2, 0, 9), bank_register(2, 0, 5),
                                     bank_register(2, 0, 6), bank_register(2, 0, 7));
    logic [63:0] second = arithmetic3(bank_register(3, 0, 9), bank_register(3, 0, 5),
                                      bank_register(3, 0, 6), bank_register(3, 0, 7));
    int sources [3];
    logic [63:0] loser;
    int written;
    int rise;
    wait_quiet();
    ring_write(BANK_PRIORITY, 32'h2);
    alu_latency = 16;

    for (int index = 0; index < 3; index++)
      sources[index] = bank_register(4, index == slot ? 0 : (index < slot ? 2 + index : 1 + index), 5);
    loser = arithmetic3(bank_register(4, 0, 9), sources[0], sources[1], sources[2]);

    // the gate leaves, its return held
    hold_by_serial[serial_of(gate)] = 1;
    warp_program[4'(7)].push_back(gate);
    warp_program[4'(7)].push_back(probe);
    warp_program[4'(7)].push_back(follower);
    wait_left(gate);
    wait_taken(follower);
    wait_cycles(10);

    push_and_wait(2, first, 0);
    push_and_wait(3, second, 0);
    push_and_wait(4, loser, 5);

    hold_watch_rise = -1;
    hold_watch_all = 0;
    hold_watch_warp = 7;
    release_load(gate, -1);
    wait_written(gate);
    written = table_sent_cycle[id_of(gate)];
    wait_cycles(10);
    hold_watch_warp = -1;
    rise = hold_watch_rise;
    if (rise != written + 2)
      fail($sformatf("Bank priority and starvation: warp 7 %h waits only on the load written in cycle %0d, while warp 4 %h reads bank 0 in collector 2, source slot %0d, and loses it only to the reads of the older %h and %h, with no write to bank 0, at T = 2: inst_ready[7] %s, expected to rise in cycle %0d",
                     probe, written, loser, slot, first, second,
                     rise < 0 ? $sformatf("still low in cycle %0d", cycle) :
                                $sformatf("rose in cycle %0d", rise),
                     written + 2));

    wait_quiet();
    alu_latency = 6;
    ring_write(BANK_PRIORITY, 32'h10);
    $display("read lost to older reads: collector 2, source slot %0d, T = 2, warp 7 selected in cycle %0d after the load written in cycle %0d, X left in cycle %0d",
             slot, rise - 1, written, table_h0[id_of(loser)]);
  endtask

  task automatic starvation_round(input int warp);
    logic [63:0] gate = load1(bank_register(warp, 1, 0), bank_register(warp, 1, 1));
    logic [63:0] target = store1(bank_register(warp, 0, random_below(10)));
    logic [63:0] blocker = store1(bank_register(warp, 1, 0));
    hold_by_serial[serial_of(gate)] = 1;
    warp_program[4'(warp)].push_back(gate);
    warp_program[4'(warp)].push_back(target);
    warp_program[4'(warp)].push_back(blocker);
    wait_left(target);
    if (table_select[id_of(target)] < 0)
      fail("starvation: the select of a bank 0 reader could not be inferred");
    release_load(gate, -1);
    wait_left(blocker);
  endtask

  // Warps 0 to 10 hold ten loads each into bank 0, and all their returns are released at once,
  // so that they claim bank 0 back to back as fast as ld_ret_ready allows. The arithmetic
  // instruction of warp 11 reads bank 0 in source slot slot and is selected just before the
  // first of them. It waits on a load of its own, so its select shows on inst_ready.
  task automatic flood_round(input int slot);
    int warp = WARPS - 1;
    logic [63:0] flood [$];
    logic [63:0] first_gate = load1(bank_register(warp, 1, 0), bank_register(warp, 2, 0));
    logic [63:0] second_gate = load1(bank_register(warp, 1, 1), bank_register(warp, 2, 1));
    logic [63:0] blocker = store1(bank_register(warp, 1, 0));
    logic [63:0] target;
    int sources [3];
    wait_quiet();

    /* verilator unroll_disable */ for (int other = 0; other < warp; other++)
      for (int index = 0; index < 10; index++) begin
        logic [63:0] word = load1(bank_register(other, 0, index), bank_register(other, 2, index % 5));
        hold_by_serial[serial_of(word)] = 1;
        warp_program[4'(other)].push_back(word);
        flood.push_back(word);
      end
    foreach (flood[index]) wait_left(flood[index]);
    load_low_longest = 0;

    sources[slot] = bank_register(warp, 0, 4 + slot);
    sources[(slot + 1) % 3] = bank_register(warp, 1, 1);
    sources[(slot + 2) % 3] = bank_register(warp, 2, 5);
    target = arithmetic3(bank_register(warp, 3, 5), sources[0], sources[1], sources[2]);
    hold_by_serial[serial_of(first_gate)] = 1;
    hold_by_serial[serial_of(second_gate)] = 1;
    warp_program[4'(warp)].push_back(first_gate);
    warp_program[4'(warp)].push_back(second_gate);
    warp_program[4'(warp)].push_back(target);
    warp_program[4'(warp)].push_back(blocker);
    wait_taken(blocker);
    wait_left(second_gate);
    wait_cycles(load_latency + 4);

    // a read that load returns delay waits at most T + L + 2C + 10 cycles
    infer_mode = INFER_STARVATION;
    read_margin = 10;
    infer_warp[warp] = 1;
    release_load(second_gate, -1);
    wait_written(second_gate);
    foreach (flood[index]) release_load(flood[index], -1);
    wait_left(target);
    if (table_select[id_of(target)] < 0)
      fail("load flood: the select of the bank 0 reader could not be inferred");
    infer_mode = INFER_OFF;
    read_margin = 8;
    infer_warp[warp] = 0;
    release_load(first_gate, -1);
    wait_quiet();
    $display("load flood: bank 0 read in source slot %0d, select to half 0 %0d cycles, ld_ret_ready low for at most %0d cycles in a row",
             slot, table_h0[id_of(target)] - table_select[id_of(target)], load_low_longest);
  endtask

  // writebacks of warp 8 to bank 0 in every cycle, except one to bank 1 at position gap
  task automatic occupy_bank(input int length, input int gap);
    int warp = 8;
    if (initial_writes.size() > 0) fail("bench error: initialisation writes still queued");
    /* verilator unroll_disable */ for (int index = 0; index < length; index++) begin
      initial_write_t write;
      write.warp = 4'(warp);
      write.register = 6'(bank_register(warp, index == gap ? 1 : 0, index % 10));
      write.half = 1'(index % 2);
      write.seed = next_random();
      initial_writes.push_back(write);
    end
    bank_writes_pending = length;
  endtask

  // warp 3 reads one source from bank 0 while the bank is written in every cycle. With
  // load_ahead a load return takes the bank in its one free cycle, and then nothing may be
  // selected until the read is served, so the load/store head of warp 4 waits. Without it
  // only arithmetic is held and warp 4 goes ahead.
  task automatic hold_round(input int occupied, input int starved, input bit load_ahead);
    int length = 72;
    int gap = 30;
    int reader_warp = 3;
    int probe_warp = 4;
    int stores;
    int sources [3];
    logic [63:0] reader;
    logic [63:0] probe;
    logic [63:0] follower;
    wait_quiet();

    // stores that the load/store pipe refuses keep collectors busy. The first one moves into
    // the port and frees its collector, so the others are offered after it has gone.
    lsu_ready_mode = 3;
    stores = occupied > 0 ? occupied + 1 : 0;
    /* verilator unroll_disable */ for (int index = 0; index < stores; index++) begin
      logic [63:0] word = store(bank_register(index, 2, 3), bank_register(index, 3, 3));
      warp_program[4'(index)].push_back(word);
      wait_taken(word);
      if (index == 0) wait_cycles(12);
    end
    wait_cycles(10);

    occupy_bank(length, load_ahead ? gap : -1);
    for (int index = 0; index < 3; index++)
      sources[index] = bank_register(reader_warp, index == starved ? 0 : index + 1, 4);
    reader = arithmetic3(bank_register(reader_warp, 3, 6), sources[0], sources[1], sources[2]);
    warp_program[4'(reader_warp)].push_back(reader);

    // the load return waits a few cycles for the free one. It aims at a register that the
    // arithmetic writebacks leave alone, so the order of the writes does not matter.
    while (bank_writes_pending > length - gap + 8) @(posedge clk);
    if (load_ahead) begin
      load_return_t entry;
      entry.tag = load_tag++;
      entry.id = -1;
      entry.due = 0;
      entry.held = 0;
      entry.collide = 0;
      entry.warp = 4'd9;
      entry.register = 6'(bank_register(9, 0, 0));
      entry.half = 0;
      entry.seed = next_random();
      load_returns.push_back(entry);
    end

    while (bank_writes_pending > length - gap - 4) @(posedge clk);
    probe = store(bank_register(probe_warp, 1, 3), bank_register(probe_warp, 2, 3));
    follower = store1(bank_register(probe_warp, 3, 3));
    warp_program[4'(probe_warp)].push_back(probe);
    warp_program[4'(probe_warp)].push_back(follower);
    wait_taken(follower);
    hold_watch_rise = -1;
    hold_watch_all = load_ahead;
    hold_watch_warp = probe_warp;
    while (bank_writes_pending > 0) @(posedge clk);
    wait_cycles(4);
    hold_watch_warp = -1;
    hold_watch_all = 0;
    if (!load_ahead && (hold_watch_rise < 0 || hold_watch_rise > bank_write_last))
      fail("hold: a load/store head waited while only arithmetic issue should be held");
    lsu_ready_mode = 0;
    wait_quiet();
  endtask

  task automatic test_starve();
    int warp = WARPS - 1;

    // eleven warps write bank 0 every cycle while warp 11 loads into bank 0
    for (int other = 0; other < warp; other++) stream_kind[other] = STREAM_STARVE_ARITHMETIC;
    stream_kind[warp] = STREAM_STARVE_LOADS;
    wait_cycles(2500);
    stream_kind[warp] = STREAM_OFF;
    while (warp_program[4'(warp)].size() > 0 || warp_history[4'(warp)].size() > warp_h0[warp] ||
           port_current[LSU] >= 0 || load_returns.size() > 0)
      @(posedge clk);
    $display("starvation: longest ld_ret_ready low run %0d cycles", load_low_longest);

    // reads of bank 0, one at a time, with the select inferred
    infer_mode = INFER_STARVATION;
    infer_warp[warp] = 1;
    /* verilator unroll_disable */ for (int round = 0; round < 8; round++) starvation_round(warp);
    ring_write(BANK_PRIORITY, 32'h4);
    /* verilator unroll_disable */ for (int round = 0; round < 8; round++) starvation_round(warp);
    infer_mode = INFER_OFF;
    infer_warp[warp] = 0;
    $display("starvation: %0d reads checked, longest select to half 0 %0d cycles",
             inferred_checks, inferred_worst);

    ring_write(BANK_PRIORITY, 32'h10);
    stream_kind[warp] = STREAM_STARVE_MIXED;
    wait_cycles(1500);
    stop_streams();

    // load returns to bank 0 back to back, against a read of bank 0 in each source slot
    inferred_worst = 0;
    /* verilator unroll_disable */ for (int slot = 0; slot < 3; slot++) flood_round(slot);
    ring_write(BANK_PRIORITY, 32'h4);
    flood_round(0);
    ring_write(BANK_PRIORITY, 32'h10);
    $display("load flood: longest select to half 0 of a bank 0 reader %0d cycles", inferred_worst);

    // hold rules, with the starved read in each source slot of every collector but the last
    hold_round(0, 1, 0);
    /* verilator unroll_disable */ for (int occupied = 0; occupied < collectors - 1; occupied++)
      for (int starved = 0; starved < 3; starved++)
        hold_round(occupied, starved, 1);
    $display("starvation: hold rounds passed");

    // the largest limit, with the starved read in every source slot of every collector
    ring_write(BANK_PRIORITY, 32'hff);
    /* verilator unroll_disable */ for (int occupied = 0; occupied < collectors; occupied++)
      for (int starved = 0; starved < 3; starved++)
        long_hold_round(occupied, starved);
    ring_write(BANK_PRIORITY, 32'h10);
    $display("starvation: arithmetic held at T = 255 with the read in every collector");
    final_dual = -1;
    final_conflicts = 1;
  endtask

  // At T = 255 a read of bank 0 by warp 3 waits while the bank is written in every cycle.
  // Stores refused at the port fill the collectors below it. Once the read has waited more
  // than T cycles the stores leave, and the arithmetic head of warp 4 must still not be
  // selected until the writes end. Its departure would show nothing, because it leaves the
  // port behind warp 3's instruction anyway, so the select is taken from inst_ready.
  task automatic long_hold_round(input int occupied, input int starved);
    int length = 320;
    int reader_warp = 3;
    int probe_warp = 4;
    int sources [3];
    logic [63:0] reader;
    logic [63:0] probe;
    logic [63:0] follower;
    int start;
    wait_quiet();

    // the first store moves into the port and frees its collector, the others stay
    lsu_ready_mode = 3;
    /* verilator unroll_disable */ for (int index = 0; index < (occupied > 0 ? occupied + 1 : 0); index++) begin
      int warp = index < 3 ? 5 + index : 9;
      logic [63:0] word = store(bank_register(warp, 2, 3), bank_register(warp, 3, 3));
      warp_program[4'(warp)].push_back(word);
      wait_taken(word);
      if (index == 0) wait_cycles(12);
    end
    wait_cycles(10);

    occupy_bank(length, -1);
    for (int index = 0; index < 3; index++)
      sources[index] = bank_register(reader_warp, index == starved ? 0 : index + 1, 4);
    reader = arithmetic3(bank_register(reader_warp, 3, 6), sources[0], sources[1], sources[2]);
    warp_program[4'(reader_warp)].push_back(reader);
    wait_taken(reader);

    // the read has now waited more than 255 cycles, and the stores may go
    while (bank_writes_pending > length - 275) @(posedge clk);
    lsu_ready_mode = 0;
    wait_cycles(10);
    probe = arithmetic(bank_register(probe_warp, 2, 3), bank_register(probe_warp, 1, 3),
                       bank_register(probe_warp, 3, 3));
    follower = arithmetic(bank_register(probe_warp, 2, 4), bank_register(probe_warp, 1, 4),
                          bank_register(probe_warp, 3, 4));
    warp_program[4'(probe_warp)].push_back(probe);
    warp_program[4'(probe_warp)].push_back(follower);
    wait_taken(follower);
    hold_watch_rise = -1;
    hold_watch_all = 0;
    hold_watch_warp = probe_warp;
    start = cycle;
    while (hold_watch_rise < 0) begin
      @(posedge clk);
      if (cycle - start > 1000) fail("hold: the arithmetic head of warp 4 was never selected");
    end
    hold_watch_warp = -1;
    if (hold_watch_rise <= bank_write_last + 1)
      fail($sformatf("hold: arithmetic head selected in cycle %0d while a read had waited more than T = 255 cycles (writes end in cycle %0d)",
                     hold_watch_rise - 1, bank_write_last));
    wait_quiet();
  endtask

  task automatic test_core_reset();
    logic [63:0] first;
    logic [63:0] head;
    logic [63:0] second;
    int count;
    int lengths [8] = '{1, 2, 3, 5, 8, 13, 20, 1};
    ring_write(CONTROL, 32'h1);
    ring_write(BANK_PRIORITY, 32'h0c);
    lsu_ready_mode = 1;
    lsu_ready_percent = 60;
    scatter_load_halves(1);
    start_streams(STREAM_WORKLOAD);
    wait_cycles(1500);

    // warps 0 and 1 go quiet, so the registers of the first instructions survive the reset
    stream_kind[0] = STREAM_OFF;
    stream_kind[1] = STREAM_OFF;
    while (warp_history[4'(0)].size() > warp_h0[0] || warp_history[4'(1)].size() > warp_h0[1] ||
           warp_program[4'(0)].size() > 0 || warp_program[4'(1)].size() > 0)
      @(posedge clk);
    wait_cycles(load_latency + alu_latency + 40);

    // R7: reset the core alone in traffic, with offers and writebacks presented throughout
    reset_garbage = 1;
    count = flush_count;
    core_reset_request = 6;
    while (flush_count == count) @(posedge clk);
    count = reset_count;
    lsu_ready_mode = 0;

    // a load return queued in the reset goes out in its first live cycle
    begin
      load_return_t entry;
      entry.tag = load_tag++;
      entry.id = -1;
      entry.due = 0;
      entry.held = 0;
      entry.collide = 0;
      entry.warp = 4'd2;
      entry.register = 6'd7;
      entry.half = 0;
      entry.seed = next_random();
      load_returns.push_back(entry);
      entry.tag = load_tag++;
      entry.half = 1;
      entry.seed = next_random();
      load_returns.push_back(entry);
    end

    // R9: the first instructions after the reset must see dual issue off
    first = arithmetic(bank_register(1, 2, 0), bank_register(1, 0, 0), bank_register(1, 1, 0));
    head = arithmetic(bank_register(0, 2, 1), bank_register(0, 0, 1), bank_register(0, 1, 1));
    second = load(bank_register(0, 3, 1), bank_register(0, 2, 2), bank_register(0, 3, 2));
    script_pair(first, head, second);

    // writes in the reset may or may not have landed, so those registers are written again
    while (reset_count == count) @(posedge clk);
    initialise_registers(0);
    wait_quiet();
    reset_garbage = 0;
    if (table_h0[id_of(head)] == table_h0[id_of(second)])
      fail("R9: the first pair after a core reset issued with dual issue off");
    check_configuration();

    lsu_ready_mode = 1;
    start_streams(STREAM_WORKLOAD);
    wait_cycles(1000);
    stop_streams();
    lsu_ready_mode = 0;

    // counter reads through a long core reset after traffic, then through short ones
    counter_reset_case(400, 0);
    /* verilator unroll_disable */ for (int round = 0; round < 8; round++) begin
      logic [63:0] word = arithmetic(bank_register(0, 2, round), bank_register(0, 0, round),
                                     bank_register(0, 1, round));
      warp_program[4'(0)].push_back(word);
      wait_left(word);
      counter_reset_case(lengths[round], round);
    end

    // R9 after single-cycle resets, each warp at three offsets from the ring clock
    /* verilator unroll_disable */ for (int round = 0; round < 3 * WARPS; round++)
      short_reset_round(round % WARPS, round / WARPS);
    final_dual = 0;
    final_conflicts = -1;
  endtask

  // The core is reset for length cycles, starting offset core cycles after a ring edge, while
  // issued is read back to back with a ring cycle between reads. The counters are cleared at
  // edge A+2, so every read captured at a ring edge more than 10 ring cycles after that must
  // return 0, in the reset and for 25 ring cycles after edge B, while nothing is offered.
  task automatic counter_reset_case(input int length, input int offset);
    int count = flush_count;
    int reads = 0;
    int checked = 0;
    int start_count;
    logic [31:0] data;
    realtime cleared;
    wait_quiet();
    wait_ring_cycles(12);
    ring_read(ISSUED, data);
    start_count = int'(data);
    if (data != 32'(count_issued))
      fail($sformatf("counter issued reads %0d before the core reset, expected %0d", data,
                     count_issued));

    @(posedge ring_clk);
    wait_cycles(offset);
    core_reset_request = length;
    while (flush_count == count) @(posedge clk);
    cleared = core_edge_a_time + 2.0 * period_ns;
    while (core_edge_b_time < core_edge_a_time ||
           $realtime < core_edge_b_time + 25.0 * ring_period_ns) begin
      ring_read(ISSUED, data);
      reads++;
      if (ring_answer_time > cleared + 10.0 * ring_period_ns) begin
        checked++;
        if (data != 0) begin
          string phase = "in the reset";
          if (core_edge_b_time > core_edge_a_time && ring_answer_time > core_edge_b_time)
            phase = "after edge B";
          fail($sformatf("Requests that meet, counter read: issued reads %0d %s, at the ring edge %0.1f ring cycles after the core reset cleared the counters, and must be 0 from 10 ring cycles after the clear",
                         data, phase, (ring_answer_time - cleared) / ring_period_ns));
        end
      end
      wait_ring_cycles(1);
    end
    if (count_issued != 0)
      fail("bench error: an instruction was taken after the counter reset case's core reset");
    $display("counter reset: %0d-cycle core reset with issued at %0d, %0d reads, %0d of them at least 10 ring cycles after the clear read 0",
             length, start_count, reads, checked);
  endtask

  // rst_n is low for one cycle, and the warp is offered one instruction in every cycle from
  // B+1 on, whether inst_ready is high or not, until it is taken
  task automatic short_reset_round(input int warp, input int offset);
    int count = flush_count;
    logic [63:0] word = arithmetic(bank_register(warp, 2, offset), bank_register(warp, 0, offset),
                                   bank_register(warp, 1, offset));
    wait_quiet();
    @(posedge ring_clk);
    while (ring_cycle % 3 != offset) @(posedge ring_clk);
    @(posedge clk);
    core_reset_request = 1;
    while (flush_count == count) @(posedge clk);
    @(posedge clk);
    script_ignores_ready = 1;
    script_word.push_back(word);
    script_warp.push_back(warp);
    script_line.push_back(-1);
    wait_taken(word);
    script_ignores_ready = 0;
    wait_left(word);
  endtask

  task automatic test_ring();
    logic [47:0] answer;
    logic [31:0] data;
    int dual_before;
    int dual_after;
    lsu_ready_mode = 1;
    lsu_ready_percent = 70;
    scatter_load_halves(1);
    start_streams(STREAM_WORKLOAD);
    wait_cycles(300);

    // R1: frames not addressed to this stop, and answered frames sent round again
    ring_write(CONTROL, 32'h1);
    ring_access({1'b1, 9'h1ff, CONTROL, 32'h2}, answer);
    ring_access({1'b0, 9'h1ff, BANK_PRIORITY, 32'hdeadbeef}, answer);
    ring_access({1'b0, 9'h005, ISSUED, 32'h1234}, answer);
    ring_access({1'b1, 9'h001, BANK_PRIORITY, 32'h3}, answer);
    ring_access({1'b1, 9'h1fe, CONTROL, 32'h0}, answer);
    check_configuration();

    // unused addresses, read-only registers and unused bits
    ring_write(6'h05, 32'hffffffff);
    ring_write(ISSUED, 32'h0);
    /* verilator unroll_disable */ for (int address = 2; address < 8; address++) begin
      ring_read(6'(address), data);
      if (data != 0) fail($sformatf("ring: unused address %h reads %h", address, data));
    end
    /* verilator unroll_disable */ for (int address = 16; address < 64; address += 13) begin
      ring_read(6'(address), data);
      if (data != 0) fail($sformatf("ring: unused address %h reads %h", address, data));
    end
    ring_write(CONTROL, 32'hfffffffd);
    ring_write(BANK_PRIORITY, 32'hffffff20);
    check_configuration();
    check_counter_in_traffic(ISSUED);
    check_counter_in_traffic(ARITHMETIC_OUT);
    check_counter_in_traffic(LOAD_STORE_OUT);

    // dual issue off in traffic: no pairs until it is on again
    ring_write(CONTROL, 32'h0);
    read_dual(dual_before);
    wait_cycles(800);
    read_dual(dual_after);
    if (dual_after != dual_before) fail($sformatf("dual issued rose from %0d to %0d with dual issue off",
                                        dual_before, dual_after));
    ring_write(CONTROL, 32'h3);
    read_dual(dual_before);
    wait_cycles(800);
    read_dual(dual_after);
    if (dual_after <= dual_before) fail("no pairs in 800 cycles of traffic with dual issue on");
    ring_write(BANK_PRIORITY, 32'h08);
    check_counter_in_traffic(ISSUED);
    stop_streams();
    lsu_ready_mode = 0;

    // each exact count read back to back over about three sweeps of the clock phase, because
    // a fault in the counter crossing can show at a narrow band of phases only
    wait_quiet();
    wait_ring_cycles(12);
    /* verilator unroll_disable */ for (int index = 0; index < 5; index++) begin
      logic [5:0] address;
      int expected;
      case (index)
        0: begin address = ISSUED; expected = count_issued; end
        1: begin address = ARITHMETIC_OUT; expected = count_alu_out; end
        2: begin address = LOAD_STORE_OUT; expected = count_lsu_out; end
        3: begin address = LOAD_WAITS; expected = count_load_waits; end
        default: begin address = DISCARDED; expected = count_discarded; end
      endcase
      for (int repeat_count = 0; repeat_count < 36; repeat_count++) begin
        ring_read(address, data);
        if (data != 32'(expected))
          fail($sformatf("counter %h reads %0d when quiet, expected %0d", address, data, expected));
      end
    end
    final_dual = -1;
    final_conflicts = -1;
  endtask

  task automatic test_ring_reset();
    int dual_before;
    int dual_after;
    lsu_ready_mode = 1;
    lsu_ready_percent = 70;
    scatter_load_halves(1);
    start_streams(STREAM_WORKLOAD);
    ring_write(BANK_PRIORITY, 32'h08);
    ring_write(CONTROL, 32'h0);
    wait_cycles(300);

    // R8: ring reset alone in traffic, a frame in every cycle around it
    ring_reset_in_traffic();
    control_value = 2'b10;
    bank_limit = 8'd16;
    bank_limit_bound = 16;
    wait_ring_cycles(10);
    check_configuration();
    check_counter_in_traffic(ISSUED);
    check_counter_in_traffic(LOAD_STORE_OUT);
    read_dual(dual_before);
    wait_cycles(800);
    read_dual(dual_after);
    if (dual_after <= dual_before) fail("dual issue not back at its default after the ring reset");
    check_counter_in_traffic(ARITHMETIC_OUT);

    stop_streams();
    lsu_ready_mode = 0;

    // a core not reset keeps its configuration through a long ring reset
    ring_reset_keeps_configuration();

    // core resets that end while the ring is in reset
    core_reset_in_ring_reset(3, 1);
    core_reset_in_ring_reset(10, 20);
    core_reset_in_ring_reset(6, 7);
    final_dual = -1;
    final_conflicts = -1;
  endtask

  // the pair of script_pair, offered now, issues together exactly when dual issue is on
  task automatic offered_pair(output bit paired);
    logic [63:0] first = arithmetic(bank_register(1, 2, 0), bank_register(1, 0, 0),
                                    bank_register(1, 1, 0));
    logic [63:0] head = arithmetic(bank_register(0, 2, 1), bank_register(0, 0, 1),
                                   bank_register(0, 1, 1));
    logic [63:0] second = load(bank_register(0, 3, 1), bank_register(0, 2, 2),
                               bank_register(0, 3, 2));
    script_pair(first, head, second);
    wait_left(head);
    wait_left(second);
    paired = table_h0[id_of(head)] == table_h0[id_of(second)];
  endtask

  // holds ring_rst_n low for count ring cycles from the next free one
  task automatic hold_ring_reset(input int count);
    while (ring_commands.size() > 0) @(posedge ring_clk);
    /* verilator unroll_disable */ for (int index = 0; index < count; index++)
      ring_command(0, 0, 48'h0);
    while (ring_rst_n) @(posedge ring_clk);
    @(posedge ring_clk);
    control_value = 2'b10;
    bank_limit = 8'd16;
    bank_limit_bound = 16;
  endtask

  task automatic wait_ring_reset_end();
    while (ring_commands.size() > 0 || !ring_rst_n) @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  // Control 0x1 (dual issue off) and T = 5 are written, and the ring alone is reset for 40 ring
  // cycles. A pair offered in the reset must issue singly, and one offered 9 ring cycles after
  // edge B must issue together, under the defaults.
  task automatic ring_reset_keeps_configuration();
    bit paired;
    wait_quiet();
    ring_write(CONTROL, 32'h1);
    ring_write(BANK_PRIORITY, 32'h5);
    hold_ring_reset(40);
    wait_ring_cycles(4);
    offered_pair(paired);
    if (ring_rst_n) fail("bench error: the ring reset ended before the pair left");
    if (paired)
      fail("Ring reset: a pair issued in a ring reset after control 0x1 was written, but the core keeps its last configuration until edge B");
    wait_ring_reset_end();
    wait_ring_cycles(9);
    offered_pair(paired);
    if (!paired)
      fail($sformatf("Ring reset: a pair offered %0.1f ring cycles after edge B issued singly, but the core takes up the defaults (dual issue on) within 8 ring cycles",
                     ($realtime - ring_edge_b_time) / ring_period_ns));
    wait_quiet();
    check_configuration();
    $display("ring reset: control 0x1 kept through 40 ring cycles of reset, defaults taken after edge B");
  endtask

  // Control 0x1 and T = 5 are written, the ring is held in reset, and ring_cycles ring cycles
  // later rst_n is low for length core cycles. The ring stays in reset for at least 40 ring cycles
  // after the core's edge B. inst_ready must rise within 8 ring cycles after that edge B, which
  // the check of every run applies, and the first instructions, a pair, must obey the defaults
  // (dual issue on), which are what the core takes when its reset ends in a ring reset.
  task automatic core_reset_in_ring_reset(input int ring_cycles, input int length);
    int count = flush_count;
    bit paired;
    wait_quiet();
    ring_write(CONTROL, 32'h1);
    ring_write(BANK_PRIORITY, 32'h5);
    hold_ring_reset(ring_cycles + 48);
    wait_ring_cycles(ring_cycles - 1);
    @(posedge clk);
    core_reset_request = length;
    while (flush_count == count || !rst_n) @(posedge clk);
    offered_pair(paired);
    if (ring_rst_n)
      fail("bench error: the ring reset ended before the first pair after the core reset left");
    if (!paired)
      fail($sformatf("Core reset: the first pair after a core reset that ended %0.1f ring cycles into a ring reset issued singly, under control 0x1 as last written, not under the defaults",
                     (core_edge_b_time - ring_edge_a_time) / ring_period_ns));
    wait_ring_reset_end();
    if (ring_edge_b_time - core_edge_b_time < 40.0 * ring_period_ns)
      fail("bench error: the ring reset ended less than 40 ring cycles after the core reset");
    wait_ring_cycles(10);
    check_configuration();
    $display("core reset in a ring reset: a %0d-cycle core reset from %0d ring cycles into the ring reset, inst_ready up and the first pair issued together before the ring's edge B",
             length, ring_cycles);
  endtask

  task automatic ring_reset_in_traffic();
    int start;
    int expected;
    logic [47:0] probe;

    // ring cycles m, m+1 precede the reset (edge A = m+1), m+2 to m+5 are dropped,
    // and m+6 is the first cycle in which a frame is taken
    while (ring_commands.size() > 0) @(posedge ring_clk);
    expected = ring_answer_count + 3;
    probe = {1'b0, 9'd0, CONTROL, 32'h0};
    ring_command(0, 1, probe);
    ring_command(0, 1, probe);
    ring_command(0, 1, {1'b1, 9'd0, CONTROL, 32'h1});
    ring_command(0, 1, {1'b1, 9'd0, BANK_PRIORITY, 32'h5});
    ring_command(1, 1, {1'b0, 9'd3, ISSUED, 32'h77});
    ring_command(1, 1, {1'b1, 9'd0, CONTROL, 32'h1});
    ring_command(1, 1, probe);
    start = ring_cycle;
    while (ring_answer_count < expected) begin
      @(posedge ring_clk);
      if (ring_cycle - start > 20) fail("R8: no answer after the ring reset");
    end
    if (ring_last_answer[31:0] != 32'h2)
      fail($sformatf("R8: control reads %h in the first ring cycle after reset", ring_last_answer[31:0]));
    $display("ring reset: frames in the reset dropped, frame in the first cycle answered");
  endtask

  task automatic out_of_range_cases();
    logic [63:0] gate_low;
    logic [63:0] gate_high;
    logic [63:0] checks [$];
    int warp = 3;

    // tags 12 to 15 are discarded and leave inst_ready alone
    expect_all_ready = 1;
    /* verilator unroll_disable */ for (int count = 0; count < 16; count++) begin
      script_word.push_back(next_random());
      script_warp.push_back(WARPS + count % 4);
      script_line.push_back(-1);
    end
    wait_quiet();
    expect_all_ready = 0;

    // writebacks out of range, and three discards in one cycle
    /* verilator unroll_disable */ for (int count = 0; count < 8; count++) begin
      initial_write_t write;
      write.warp = 4'(count < 4 ? WARPS + count : count);
      write.register = 6'(count < 4 ? count : REGISTERS + 3 * count);
      write.half = 1'(count % 2);
      write.seed = next_random();
      initial_writes.push_back(write);
    end
    /* verilator unroll_disable */ for (int count = 0; count < 4; count++) begin
      load_return_t entry;
      entry.tag = load_tag++;
      entry.id = -2;
      entry.due = 0;
      entry.held = 0;
      entry.collide = 0;
      entry.warp = 4'(count < 2 ? 13 : count);
      entry.register = 6'(count < 2 ? 5 : 40 + count * 7);
      entry.half = 1'(count % 2);
      entry.seed = next_random();
      load_returns.push_back(entry);
    end
    wait_quiet();
    begin
      initial_write_t write;
      load_return_t entry;
      write.warp = 4'd14;
      write.register = 6'd7;
      write.half = 0;
      write.seed = next_random();
      entry.tag = load_tag++;
      entry.id = -2;
      entry.due = 0;
      entry.held = 0;
      entry.collide = 0;
      entry.warp = 4'd0;
      entry.register = 6'd63;
      entry.half = 0;
      entry.seed = next_random();
      initial_writes.push_back(write);
      load_returns.push_back(entry);
      script_word.push_back(next_random());
      script_warp.push_back(15);
      script_line.push_back(-1);
    end
    wait_quiet();
    sweep_registers();

    // numbers 40 to 63 are neither read nor tracked, and load/store src2 is ignored
    gate_low = load1(5, 6);
    gate_high = load1(13, 6);
    hold_by_serial[serial_of(gate_low)] = 1;
    hold_by_serial[serial_of(gate_high)] = 1;
    warp_program[4'(warp)].push_back(gate_low);
    warp_program[4'(warp)].push_back(gate_high);
    checks.push_back(encode(ALU, 3'b011, 1, 45, 7, 0, 10));
    checks.push_back(encode(ALU, 3'b011, 1, 7, 8, 0, 45));
    checks.push_back(encode(LSU, 3'b111, 0, 7, 8, 5, 0));
    checks.push_back(encode(LSU, 3'b001, 1, 7, 13, 0, 46));
    checks.push_back(encode(ALU, 3'b101, 1, 7, 5, 53, 11));
    checks.push_back(encode(ALU, 3'b011, 0, 9, 8, 13, 5));
    checks.push_back(encode(LSU, 3'b011, 1, 61, 8, 0, 53));
    return_uncounted = 1;
    foreach (checks[index]) warp_program[4'(warp)].push_back(checks[index]);
    foreach (checks[index]) wait_left(checks[index]);
    if (table_sent_cycle[id_of(gate_low)] >= 0 || table_sent_cycle[id_of(gate_high)] >= 0)
      fail("bench error: held loads returned early");
    release_load(gate_low, -1);
    release_load(gate_high, -1);
    wait_quiet();

    return_uncounted = 0;
  endtask

  task automatic test_random();
    out_of_range_cases();
    return_uncounted = 1;
    out_of_range_percent = 4;
    lsu_ready_mode = 1;
    lsu_ready_percent = 40 + random_below(60);
    load_latency_spread = 30;
    load_latency = 5;
    load_half_spread = 24;
    bad_tag_percent = 2;
    unready_offer_percent = 5;
    start_streams(STREAM_RANDOM);
    /* verilator unroll_disable */ for (int round = 0; round < 8; round++) begin
      int roll = random_below(4);
      wait_cycles(400 + random_below(400));
      if (roll == 0) ring_write(CONTROL, 32'(random_below(4)));
      if (roll == 1) ring_write(BANK_PRIORITY, 32'(4 + random_below(40)));
      if (roll == 2) check_counter_in_traffic(ISSUED);
      if (roll == 3) check_counter_in_traffic(ARITHMETIC_OUT);
      if (chance(30)) lsu_ready_mode = 2;
      else begin
        lsu_ready_mode = 1;
        lsu_ready_percent = 30 + random_below(70);
      end
    end
    stop_streams();
    bad_tag_percent = 0;
    unready_offer_percent = 0;
    lsu_ready_mode = 0;
    wait_quiet();
    return_uncounted = 0;
    out_of_range_percent = 0;
    final_dual = -1;
    final_conflicts = -1;
  endtask

  // cases written by the reference model: stimulus in file order, dispatch order checked
  task automatic order_case(input string name);
    logic [31:0] settings [8];
    logic [71:0] stimulus [4096];
    string files [3];
    int handle;
    files[0] = {"tests/cases/", name, ".cfg"};
    files[1] = {"tests/cases/", name, ".stim"};
    files[2] = {"tests/cases/", name, ".expect"};
    /* verilator unroll_disable */ for (int index = 0; index < 3; index++) begin
      handle = $fopen(files[index], "r");
      if (handle == 0) begin
        fail($sformatf("select order: %s is missing", files[index]));
        return;
      end
      $fclose(handle);
    end
    $readmemh(files[0], settings, 0, 4);
    if (settings[3] > 4096 || settings[4] > 4096 || settings[0] > 16 || settings[0] < 1) begin
      fail($sformatf("select order: %s has settings out of range", files[0]));
      return;
    end
    $readmemh(files[1], stimulus, 0, int'(settings[3]) - 1);
    $readmemh(files[2], expect_lines, 0, int'(settings[4]) - 1);
    alu_latency = int'(settings[0]);
    load_latency = int'(settings[1]);
    order_expected = int'(settings[4]);
    order_index = 0;

    // the case starts from a partition fresh out of reset, with its control value taken
    ring_write(CONTROL, settings[2]);
    reset_core_quietly();
    order_check = 1;
    /* verilator unroll_disable */ for (int line = 0; line < int'(settings[3]); line++) begin
      script_word.push_back(stimulus[line][63:0]);
      script_warp.push_back(int'(stimulus[line][71:68]));
      script_line.push_back(line);
    end
    wait_quiet();
    order_check = 0;
    if (order_index != order_expected)
      fail($sformatf("select order %s: %0d of %0d expected dispatches seen", name, order_index,
                     order_expected));
    $display("select order %s: %0d dispatches in the expected order", name, order_index);
  endtask

  task automatic reset_core_quietly();
    int count = reset_count;
    wait_quiet();
    core_reset_request = 4;
    while (reset_count == count || !configuration_taken) @(posedge clk);
    wait_cycles(2);
  endtask

  task automatic test_select_order();
    order_case("select_order");
    order_case("select_order_oldest");
    alu_latency = 6;
  endtask

  initial begin
    /* verilator unroll_disable */ for (int warp = 0; warp < WARPS; warp++) begin
      stream_kind[warp] = STREAM_OFF;
      infer_warp[warp] = 0;
      latency_next[warp] = 0;
      warp_h0[warp] = 0;
      select_bounded[warp] = 0;
      for (int number = 0; number < REGISTERS; number++) begin
        last_writer[warp][number] = -1;
        for (int half = 0; half < 2; half++) begin
          register_known[warp][number][half] = 0;
          register_value[warp][number][half] = 0;
        end
      end
    end
    for (int slot = 0; slot < 64; slot++) alu_slot_valid[slot] = 0;
    for (int slot = 0; slot < 8; slot++) begin
      core_reset_history[slot] = 0;
      ring_reset_history[slot] = 0;
      offer_kind[slot] = OFFER_NONE;
      alu_write_seen[slot] = 0;
      load_write_seen[slot] = 0;
      edge_time[slot] = 0;
      ready_history[slot] = 12'hfff;
      flush_history[slot] = 0;
      for (int warp = 0; warp < WARPS; warp++) taken_history[slot][warp] = 0;
    end
    for (int slot = 0; slot < 32; slot++) begin
      issued_history[slot] = 0;
      alu_out_history[slot] = 0;
      lsu_out_history[slot] = 0;
    end
    port_current[ALU] = -1;
    port_current[LSU] = -1;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("collectors=%d", collectors));
    skid_halves = collectors == 2 ? 3 : 1;

    // the ring run stretches ring_clk by 0.5%, so the phase between the clocks drifts through
    // a whole core period every 25 ring cycles and the crossings meet every phase. 5.025 ns
    // half periods keep the ring edges off the core edges at 1.25 ns.
    if (test_name == "ring") ring_period_ns = 10.05;
    trace = $test$plusargs("trace");
    random_state = mix(64'(seed) ^ 64'h5851f42d4c957f2d);

    if (collectors < 2 || collectors > 4)
      fail($sformatf("+collectors=%0d outside 2 to 4", collectors));
    else if (!(test_name inside {"workload", "dependent", "dual", "conflicts", "latency", "backpressure",
                            "starve", "core_reset", "ring", "ring_reset", "random",
                            "select_order"}))
      fail($sformatf("unknown test %s", test_name));
    else
      start_up();

    case (test_name)
      "workload": test_workload();
      "dependent": test_dependent();
      "dual": test_dual();
      "conflicts": test_conflicts();
      "latency": test_latency();
      "backpressure": test_backpressure();
      "starve": test_starve();
      "core_reset": test_core_reset();
      "ring": test_ring();
      "ring_reset": test_ring_reset();
      "random": test_random();
      "select_order": test_select_order();
      default: ;
    endcase

    if (!finished) begin
      check_counters(final_dual, final_conflicts);
      sweep_registers();
    end
    if (!finished) begin
      finished = 1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
