module warp_scheduler #(
  parameter int NUM_COLLECTORS = 4,
  localparam int COLLECTOR_BITS = NUM_COLLECTORS > 1 ? $clog2(NUM_COLLECTORS) : 1
) (
  input  logic clk,
  input  logic reset,
  input  logic reset_early,
  input  logic scan_en,

  input  logic inst_valid,
  input  logic [3:0] inst_warp,
  input  logic [63:0] inst_word,
  output logic [11:0] inst_ready,

  input  logic config_valid,
  input  logic config_oldest_first,
  input  logic config_dual_issue,

  input  logic hold_arith,
  input  logic hold_all,

  input  logic [11:0] written_alu_warp,
  input  logic [39:0] written_alu_reg,
  input  logic [11:0] written_load_warp,
  input  logic [39:0] written_load_reg,
  input  logic [1:0][11:0] queued_load_warp,
  input  logic [1:0][39:0] queued_load_reg,

  input  logic [NUM_COLLECTORS-1:0] collector_free,
  input  logic [NUM_COLLECTORS-1:0] collector_busy,
  input  logic [NUM_COLLECTORS-1:0] collector_half0_moved,
  input  logic [NUM_COLLECTORS-1:0] collector_take,
  input  logic [4*NUM_COLLECTORS-1:0] collector_warp,
  input  logic [3*NUM_COLLECTORS-1:0] collector_need,
  input  logic [64*NUM_COLLECTORS-1:0] collector_word,
  input  logic lsu_taken,

  output logic [1:0] issue_valid,
  output logic [3:0] issue_warp,
  output logic [COLLECTOR_BITS-1:0] issue_collector_0,
  output logic [COLLECTOR_BITS-1:0] issue_collector_1,
  output logic [63:0] issue_word_0,
  output logic [63:0] issue_word_1,

  output logic [1:0] event_issued,
  output logic event_dual,
  output logic event_stall,
  output logic event_discard
);

  localparam int WARPS = 12;

  logic [WARPS-1:0] head_valid;
  logic [WARPS-1:0] head_loaded;
  logic [WARPS-1:0][63:0] head_word;
  logic [WARPS-1:0][39:0] head_operands;
  logic [WARPS-1:0][39:0] head_destination;
  logic [WARPS-1:0] second_valid;
  logic [WARPS-1:0][63:0] second_word;
  logic [WARPS-1:0][39:0] second_operands;
  logic [WARPS-1:0][39:0] second_destination;
  logic held;
  logic [WARPS-1:0] select;
  logic [WARPS-1:0] pair_select;
  logic [WARPS-1:0][39:0] set_pending;
  logic [WARPS-1:0][39:0] pending;
  logic [WARPS-1:0][39:0] pending_after_clear;

  instruction_buffer buffer (
    .clk                (clk),
    .reset              (reset),
    .reset_early        (reset_early),
    .scan_en            (scan_en),
    .inst_valid         (inst_valid),
    .inst_warp          (inst_warp),
    .inst_word          (inst_word),
    .inst_ready         (inst_ready),
    .config_valid       (config_valid),
    .issue_head         (select),
    .issue_second       (pair_select),
    .head_valid         (head_valid),
    .head_loaded        (head_loaded),
    .head_word          (head_word),
    .head_operands      (head_operands),
    .head_destination   (head_destination),
    .second_valid       (second_valid),
    .second_word        (second_word),
    .second_operands    (second_operands),
    .second_destination (second_destination),
    .held               (held),
    .discard            (event_discard)
  );

  scoreboard board (
    .clk                 (clk),
    .reset               (reset),
    .written_alu_warp    (written_alu_warp),
    .written_alu_reg     (written_alu_reg),
    .written_load_warp   (written_load_warp),
    .written_load_reg    (written_load_reg),
    .set_pending         (set_pending),
    .pending             (pending),
    .pending_after_clear (pending_after_clear)
  );

  // collectors
  logic [NUM_COLLECTORS-1:0] allocated;
  logic [NUM_COLLECTORS-1:0] available;
  logic [NUM_COLLECTORS-1:0] first_free;
  logic [NUM_COLLECTORS-1:0] second_free;
  logic [COLLECTOR_BITS-1:0] first_index;
  logic [COLLECTOR_BITS-1:0] second_index;
  logic one_available;
  logic two_available;

  assign available = collector_free & ~allocated;

  always_comb begin
    first_free = '0;
    second_free = '0;
    for (int c = NUM_COLLECTORS - 1; c >= 0; c--) begin
      if (available[c]) begin
        second_free = first_free;
        first_free = '0;
        first_free[c] = 1'b1;
      end
    end
  end

  always_comb begin
    first_index = '0;
    second_index = '0;
    for (int c = 0; c < NUM_COLLECTORS; c++) begin
      if (first_free[c]) begin
        first_index = first_index | COLLECTOR_BITS'(c);
      end
      if (second_free[c]) begin
        second_index = second_index | COLLECTOR_BITS'(c);
      end
    end
  end

  assign one_available = |first_free;
  assign two_available = |second_free;

  // load/store room
  logic lsu_room;
  logic lsu_selected;

  // unread load/store sources
  // A refused port can stop a load/store instruction's reads until its half 0 leaves the collector.
  // A writer of one of those sources therefore waits here, because in a collector it would keep its
  // place in the arithmetic port's order. Loads wait here only with three or four collectors, where
  // that measured the higher two-source rate. Readers are the issue bus and the collectors, both
  // registered. Only with two collectors does the half-0 take release the writer in the same
  // cycle, because the take comes late through the port queue and limits the select path
  localparam int READERS = NUM_COLLECTORS + 1;
  localparam bit LOADS_WAIT = NUM_COLLECTORS > 2;
  localparam bit TAKE_RELEASES = NUM_COLLECTORS == 2;

  logic [READERS-1:0] reader_valid;
  logic [READERS-1:0][3:0] reader_warp;
  logic [2*READERS-1:0][5:0] reader_source;
  logic [2*READERS-1:0] reader_need;
  logic [63:0] issue_lsu_word;

  // a pair holds at most one load/store instruction
  assign issue_lsu_word = issue_word_0[28] ? issue_word_0 : issue_word_1;
  assign reader_valid[0] = issue_valid[0] && (issue_word_0[28] || issue_valid[1] && issue_word_1[28]);
  assign reader_warp[0] = issue_warp;

  for (genvar k = 0; k < 2; k++) begin : issue_sources
    assign reader_source[k] = issue_lsu_word[6*k+6 +: 6];
    assign reader_need[k] = issue_lsu_word[25+k] && issue_lsu_word[6*k+6 +: 6] < 6'd40;
  end

  for (genvar c = 0; c < NUM_COLLECTORS; c++) begin : collector_readers
    assign reader_valid[c + 1] = collector_busy[c] && collector_word[64*c + 28] && !collector_half0_moved[c]
                                 && !(TAKE_RELEASES && collector_take[c]);
    assign reader_warp[c + 1] = collector_warp[4*c +: 4];
    assign reader_source[2*c + 2] = collector_word[64*c + 6 +: 6];
    assign reader_source[2*c + 3] = collector_word[64*c + 12 +: 6];
    assign reader_need[2*c + 2 +: 2] = collector_need[3*c +: 2];
  end

  // pipe slots and holds
  logic [1:0] pipe_busy;
  logic [1:0] pipe_open;

  assign pipe_open[0] = !pipe_busy[0] && !hold_arith && !hold_all;
  assign pipe_open[1] = !pipe_busy[1] && !hold_all;

  // readiness and select
  logic [WARPS-1:0] head_ready;
  logic [WARPS-1:0] pair_ready;
  logic [WARPS-1:0] head_pipe;
  logic [WARPS-1:0] last_selected;
  logic [WARPS-1:0] greedy;
  logic [WARPS-1:0][WARPS-1:0] outranked;
  logic selected_any;
  logic pair_any;

  // the last selected warp ranks above every other warp under greedy-then-oldest
  assign greedy = last_selected & {WARPS{!config_oldest_first}};

  for (genvar w = 0; w < WARPS; w++) begin : warps
    logic second_pipe;
    logic head_allowed;
    logic head_blocked;
    logic pair_allowed;
    logic pair_pipe_open;
    logic pair_blocked;
    logic pair_overlap;
    logic [39:0] unwritten_load;
    logic [39:0] initialising;
    logic head_initialising;
    logic pair_initialising;
    logic [2*READERS-1:0] head_hits;
    logic [2*READERS-1:0] pair_hits;
    logic head_writes_unread;
    logic pair_writes_unread;

    assign head_pipe[w] = head_word[w][28];
    assign second_pipe = second_word[w][28];

    // a return to a register with no pending write is an initialisation write, which a reader must not pass.
    // the term comes from registers only and joins the early conditions, away from the scoreboard's clear
    assign unwritten_load = queued_load_reg[0] & {40{queued_load_warp[0][w]}} | queued_load_reg[1] & {40{queued_load_warp[1][w]}};
    assign initialising = unwritten_load & ~pending[w];
    assign head_initialising = |(head_operands[w] & initialising);
    assign pair_initialising = |(second_operands[w] & initialising);

    // destination against unread sources
    for (genvar r = 0; r < 2 * READERS; r++) begin : readers
      logic source_of_warp;

      assign source_of_warp = reader_valid[r/2] && reader_warp[r/2] == 4'(w) && reader_need[r];
      assign head_hits[r] = source_of_warp && reader_source[r] == head_word[w][5:0];
      assign pair_hits[r] = source_of_warp && reader_source[r] == second_word[w][5:0];
    end

    assign head_writes_unread = (LOADS_WAIT || !head_pipe[w]) && head_word[w][24] && |head_hits;
    assign pair_writes_unread = (LOADS_WAIT || !second_pipe) && second_word[w][24] && |pair_hits;


    assign head_allowed = config_valid && one_available && head_valid[w] && pipe_open[head_pipe[w]]
                          && (!head_pipe[w] || lsu_room) && !head_initialising && !head_writes_unread;
    assign head_blocked = |(head_operands[w] & pending_after_clear[w]);
    assign head_ready[w] = head_allowed && !head_blocked;

    assign pair_allowed = config_dual_issue && two_available && second_valid[w] && (!second_pipe || lsu_room)
                          && !pair_initialising && !pair_writes_unread;
    assign pair_pipe_open = second_pipe != head_pipe[w] && pipe_open[second_pipe];
    assign pair_overlap = |(second_operands[w] & head_destination[w] | second_destination[w] & head_operands[w]);
    assign pair_blocked = |(second_operands[w] & pending_after_clear[w]);
    assign pair_ready[w] = pair_allowed && pair_pipe_open && !pair_overlap && !pair_blocked;

    assign select[w] = head_ready[w] && !(|(head_ready & outranked[w]));
    assign pair_select[w] = select[w] && pair_ready[w];

    assign set_pending[w] = head_destination[w] & {40{select[w]}} | second_destination[w] & {40{pair_select[w]}};
  end

  assign selected_any = |head_ready;
  assign pair_any = |pair_select;
  assign lsu_selected = |(select & head_pipe) || pair_any;

  // Load/store instructions never hold the last collector that is free or holds arithmetic, so that
  // arithmetic issue goes on while the load/store port is refused. With two collectors that would
  // allow one load/store instruction at a time. There a load/store instruction is selected instead
  // while at most four load/store halves are waiting for the port, counted from select until the
  // port takes each half. A refused port then lets every older instruction drain into the output
  // register and the three-entry skid buffer and free its collector.
  if (NUM_COLLECTORS > 2) begin : room_by_collectors
    logic [NUM_COLLECTORS-1:0] holds_lsu;
    logic [NUM_COLLECTORS-1:0] open_to_arith;

    assign open_to_arith = available | ~holds_lsu;
    assign lsu_room = |(open_to_arith & (open_to_arith - 1'b1));

    always_ff @(posedge clk) begin
      if (reset) begin
        holds_lsu <= '0;
      end else begin
        for (int c = 0; c < NUM_COLLECTORS; c++) begin
          if (first_free[c] && selected_any) begin
            holds_lsu[c] <= |(select & head_pipe);
          end else if (second_free[c] && pair_any) begin
            holds_lsu[c] <= ~|(select & head_pipe);
          end
        end
      end
    end
  end else begin : room_by_halves
    logic [2:0] lsu_halves;

    assign lsu_room = lsu_halves <= 3'd4;

    always_ff @(posedge clk) begin
      if (reset) begin
        lsu_halves <= '0;
      end else begin
        lsu_halves <= lsu_halves + {lsu_selected, 1'b0} - 3'(lsu_taken);
      end
    end
  end

  // age order
  // a new head is younger than every present head, and of two new heads the lower warp is older
  for (genvar v = 0; v < WARPS; v++) begin : ranks
    for (genvar w = v + 1; w < WARPS; w++) begin : pairs
      logic older;

      always_ff @(posedge clk) begin
        if (reset) begin
          older <= 1'b0;
        end else if (head_loaded[w]) begin
          older <= 1'b1;
        end else if (head_loaded[v]) begin
          older <= 1'b0;
        end
      end

      assign outranked[w][v] = greedy[v] || older && !greedy[w];
      assign outranked[v][w] = greedy[w] || !older && !greedy[v];
    end

    assign outranked[v][v] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_selected <= '0;
      pipe_busy <= '0;
      allocated <= '0;
    end else begin
      if (selected_any) begin
        last_selected <= select;
      end
      pipe_busy[0] <= |(select & ~head_pipe) || pair_any;
      pipe_busy[1] <= lsu_selected;
      allocated <= first_free & {NUM_COLLECTORS{selected_any}} | second_free & {NUM_COLLECTORS{pair_any}};
    end
  end

  // issue bus
  logic [3:0] selected_warp;
  logic [63:0] selected_head_word;
  logic [63:0] selected_second_word;
  logic issue_clock;

  always_comb begin
    selected_warp = '0;
    selected_head_word = '0;
    selected_second_word = '0;
    for (int w = 0; w < WARPS; w++) begin
      selected_warp = selected_warp | (select[w] ? 4'(w) : 4'd0);
      selected_head_word = selected_head_word | head_word[w] & {64{select[w]}};
      selected_second_word = selected_second_word | second_word[w] & {64{select[w]}};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= '0;
    end else begin
      issue_valid <= {pair_any, selected_any};
    end
  end

  // enabled whenever a head is waiting, so that the gate's enable stays out of the issue loop.
  // issue_valid qualifies every use of these registers.
  clock_gate issue_gate (
    .clk         (clk),
    .enable      (|head_valid),
    .test_enable (scan_en),
    .gated_clk   (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    issue_warp <= selected_warp;
    issue_collector_0 <= first_index;
    issue_collector_1 <= second_index;
    issue_word_0 <= selected_head_word;
    issue_word_1 <= selected_second_word;
  end

  // events
  assign event_issued = {pair_any, selected_any && !pair_any};
  assign event_dual = pair_any;
  assign event_stall = held && !selected_any;

endmodule
