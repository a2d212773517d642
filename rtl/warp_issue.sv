module warp_issue #(
  parameter int NUM_COLLECTORS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,

  input  logic inst_valid,
  input  logic [3:0] inst_warp,
  input  logic [63:0] inst_word,
  output logic [11:0] inst_ready,

  input  logic alu_wb_valid,
  input  logic [3:0] alu_wb_warp,
  input  logic [5:0] alu_wb_reg,
  input  logic alu_wb_half,
  input  logic [511:0] alu_wb_data,

  input  logic ld_ret_valid,
  input  logic [3:0] ld_ret_warp,
  input  logic [5:0] ld_ret_reg,
  input  logic ld_ret_half,
  input  logic [511:0] ld_ret_data,
  output logic ld_ret_ready,

  output logic alu_disp_valid,
  output logic [3:0] alu_disp_warp,
  output logic alu_disp_half,
  output logic [63:0] alu_disp_inst,
  output logic [511:0] alu_disp_src0,
  output logic [511:0] alu_disp_src1,
  output logic [511:0] alu_disp_src2,

  output logic lsu_disp_valid,
  output logic [3:0] lsu_disp_warp,
  output logic lsu_disp_half,
  output logic [63:0] lsu_disp_inst,
  output logic [511:0] lsu_disp_src0,
  output logic [511:0] lsu_disp_src1,
  input  logic lsu_disp_ready,

  input  logic ring_in_valid,
  input  logic [47:0] ring_in_frame,
  output logic ring_out_valid,
  output logic [47:0] ring_out_frame,

  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0] scan_out
);

  localparam int COLLECTOR_BITS = NUM_COLLECTORS > 1 ? $clog2(NUM_COLLECTORS) : 1;
  localparam int NUM_SLOTS = 3 * NUM_COLLECTORS;

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // core reset
  logic [1:0] reset_stage;
  logic reset_early;
  logic reset;

  always_ff @(posedge clk) begin
    reset_stage[0] <= ~rst_n;
    reset_stage[1] <= reset_stage[0];
  end

  assign reset_early = reset_stage[0];
  assign reset = reset_stage[1];

  // ring and counters
  logic config_valid;
  logic config_oldest_first;
  logic config_dual_issue;
  logic [7:0] config_starve_limit;
  logic [255:0] counter_values;
  logic [1:0] event_issued;
  logic event_dual;
  logic event_stall;
  logic event_discard_inst;
  logic event_alu_done;
  logic event_lsu_done;
  logic event_bank_conflict;
  logic event_load_wait;
  logic event_discard_alu;
  logic event_discard_load;

  ring_station ring (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .ring_in_valid       (ring_in_valid),
    .ring_in_frame       (ring_in_frame),
    .ring_out_valid      (ring_out_valid),
    .ring_out_frame      (ring_out_frame),
    .clk                 (clk),
    .reset               (reset),
    .counters            (counter_values),
    .config_valid        (config_valid),
    .config_oldest_first (config_oldest_first),
    .config_dual_issue   (config_dual_issue),
    .config_starve_limit (config_starve_limit)
  );

  event_counters events (
    .clk                 (clk),
    .reset               (reset),
    .event_issued        (event_issued),
    .event_dual          (event_dual),
    .event_alu_done      (event_alu_done),
    .event_lsu_done      (event_lsu_done),
    .event_stall         (event_stall),
    .event_bank_conflict (event_bank_conflict),
    .event_load_wait     (event_load_wait),
    .event_discard_inst  (event_discard_inst),
    .event_discard_alu   (event_discard_alu),
    .event_discard_load  (event_discard_load),
    .counters            (counter_values)
  );

  // scheduler
  logic hold_arith;
  logic hold_all;
  logic [11:0] written_alu_warp;
  logic [39:0] written_alu_reg;
  logic [11:0] written_load_warp;
  logic [39:0] written_load_reg;
  logic [1:0][11:0] queued_load_warp;
  logic [1:0][39:0] queued_load_reg;
  logic [NUM_COLLECTORS-1:0] collector_free;
  logic [NUM_COLLECTORS-1:0] collector_busy;
  logic [NUM_COLLECTORS-1:0] collector_half0_moved;
  logic [NUM_COLLECTORS-1:0] collector_take;
  logic [4*NUM_COLLECTORS-1:0] collector_warp;
  logic [3*NUM_COLLECTORS-1:0] collector_need;
  logic [64*NUM_COLLECTORS-1:0] collector_word;
  logic [1:0] issue_valid;
  logic [3:0] issue_warp;
  logic [COLLECTOR_BITS-1:0] issue_collector_0;
  logic [COLLECTOR_BITS-1:0] issue_collector_1;
  logic [63:0] issue_word_0;
  logic [63:0] issue_word_1;

  warp_scheduler #(
    .NUM_COLLECTORS (NUM_COLLECTORS)
  ) scheduler (
    .clk                 (clk),
    .reset               (reset),
    .reset_early         (reset_early),
    .scan_en             (scan_en),
    .inst_valid          (inst_valid),
    .inst_warp           (inst_warp),
    .inst_word           (inst_word),
    .inst_ready          (inst_ready),
    .config_valid        (config_valid),
    .config_oldest_first (config_oldest_first),
    .config_dual_issue   (config_dual_issue),
    .hold_arith          (hold_arith),
    .hold_all            (hold_all),
    .written_alu_warp    (written_alu_warp),
    .written_alu_reg     (written_alu_reg),
    .written_load_warp   (written_load_warp),
    .written_load_reg    (written_load_reg),
    .queued_load_warp    (queued_load_warp),
    .queued_load_reg     (queued_load_reg),
    .collector_free      (collector_free),
    .collector_busy      (collector_busy),
    .collector_half0_moved (collector_half0_moved),
    .collector_take      (collector_take),
    .collector_warp      (collector_warp),
    .collector_need      (collector_need),
    .collector_word      (collector_word),
    .lsu_taken           (lsu_disp_valid && lsu_disp_ready),
    .issue_valid         (issue_valid),
    .issue_warp          (issue_warp),
    .issue_collector_0   (issue_collector_0),
    .issue_collector_1   (issue_collector_1),
    .issue_word_0        (issue_word_0),
    .issue_word_1        (issue_word_1),
    .event_issued        (event_issued),
    .event_dual          (event_dual),
    .event_stall         (event_stall),
    .event_discard       (event_discard_inst)
  );

  // writeback ports
  logic alu_valid;
  logic [1:0] alu_bank;
  logic [7:0] alu_row;
  logic [511:0] alu_data;
  logic load_valid;
  logic [1:0] load_bank;
  logic [7:0] load_row;
  logic [511:0] load_data;
  logic load_served;
  logic load_starved;
  logic starved_read_lost_to_load;

  writeback_input writeback (
    .clk                 (clk),
    .reset               (reset),
    .reset_early         (reset_early),
    .scan_en             (scan_en),
    .alu_wb_valid        (alu_wb_valid),
    .alu_wb_warp         (alu_wb_warp),
    .alu_wb_reg          (alu_wb_reg),
    .alu_wb_half         (alu_wb_half),
    .alu_wb_data         (alu_wb_data),
    .ld_ret_valid        (ld_ret_valid),
    .ld_ret_warp         (ld_ret_warp),
    .ld_ret_reg          (ld_ret_reg),
    .ld_ret_half         (ld_ret_half),
    .ld_ret_data         (ld_ret_data),
    .ld_ret_ready        (ld_ret_ready),
    .alu_valid           (alu_valid),
    .alu_bank            (alu_bank),
    .alu_row             (alu_row),
    .alu_data            (alu_data),
    .load_valid          (load_valid),
    .load_bank           (load_bank),
    .load_row            (load_row),
    .load_data           (load_data),
    .load_served         (load_served),
    .config_starve_limit (config_starve_limit),
    .load_starved        (load_starved),
    .starved_read_lost_to_load (starved_read_lost_to_load),
    .written_alu_warp    (written_alu_warp),
    .written_alu_reg     (written_alu_reg),
    .written_load_warp   (written_load_warp),
    .written_load_reg    (written_load_reg),
    .queued_load_warp    (queued_load_warp),
    .queued_load_reg     (queued_load_reg),
    .event_load_wait     (event_load_wait),
    .event_discard_alu   (event_discard_alu),
    .event_discard_load  (event_discard_load)
  );

  // bank arbitration
  logic [NUM_SLOTS-1:0] read_request;
  logic [4*NUM_SLOTS-1:0] read_bank;
  logic [8*NUM_SLOTS-1:0] read_row;
  logic [NUM_SLOTS-1:0] read_grant;
  logic [NUM_SLOTS-1:0] read_landing;
  logic [NUM_COLLECTORS*NUM_COLLECTORS-1:0] collector_older;
  logic [3:0] bank_write_alu;
  logic [3:0] bank_write_load;
  logic [4*NUM_SLOTS-1:0] bank_read_grant;

  bank_arbiter #(
    .NUM_COLLECTORS (NUM_COLLECTORS)
  ) arbiter (
    .clk                 (clk),
    .reset               (reset),
    .config_starve_limit (config_starve_limit),
    .alu_valid           (alu_valid),
    .alu_bank            (alu_bank),
    .load_valid          (load_valid),
    .load_bank           (load_bank),
    .load_starved        (load_starved),
    .load_served         (load_served),
    .read_request        (read_request),
    .read_bank           (read_bank),
    .collector_older     (collector_older),
    .read_grant          (read_grant),
    .read_landing        (read_landing),
    .bank_write_alu      (bank_write_alu),
    .bank_write_load     (bank_write_load),
    .bank_read_grant     (bank_read_grant),
    .hold_arith          (hold_arith),
    .hold_all            (hold_all),
    .starved_read_lost_to_load (starved_read_lost_to_load),
    .event_bank_conflict (event_bank_conflict)
  );

  // register file
  logic [2047:0] bank_read_data;

  for (genvar b = 0; b < 4; b++) begin : banks
    register_bank #(
      .NUM_COLLECTORS (NUM_COLLECTORS)
    ) bank (
      .clk        (clk),
      .write_alu  (bank_write_alu[b]),
      .write_load (bank_write_load[b]),
      .read_grant (bank_read_grant[NUM_SLOTS*b +: NUM_SLOTS]),
      .alu_row    (alu_row),
      .load_row   (load_row),
      .read_row   (read_row),
      .alu_data   (alu_data),
      .load_data  (load_data),
      .read_data  (bank_read_data[512*b +: 512])
    );
  end

  // issue bus to the collectors
  logic [NUM_COLLECTORS-1:0] first_load;
  logic [NUM_COLLECTORS-1:0] second_load;
  logic [NUM_COLLECTORS-1:0] collector_load;
  logic [NUM_COLLECTORS-1:0] collector_all_read;
  logic [NUM_COLLECTORS-1:0] collector_move_ready;
  logic [NUM_COLLECTORS-1:0] collector_half1_ready;
  logic [NUM_COLLECTORS-1:0] collector_release;
  logic [1536*NUM_COLLECTORS-1:0] slot_data_in;
  logic [1536*NUM_COLLECTORS-1:0] slot_data;
  logic [NUM_COLLECTORS-1:0] alu_head;
  logic [NUM_COLLECTORS-1:0] lsu_head;
  logic [NUM_COLLECTORS-1:0] alu_take;
  logic [NUM_COLLECTORS-1:0] lsu_take;
  logic [NUM_COLLECTORS-1:0] alu_release;
  logic [NUM_COLLECTORS-1:0] lsu_release;
  logic lsu_skid_full;

  always_comb begin
    for (int c = 0; c < NUM_COLLECTORS; c++) begin
      first_load[c] = issue_valid[0] & (issue_collector_0 == COLLECTOR_BITS'(c));
      second_load[c] = issue_valid[1] & (issue_collector_1 == COLLECTOR_BITS'(c));
    end
  end

  assign collector_load = first_load | second_load;
  // a collector whose half 1 moves to its port in this cycle can be selected again now, because
  // the issue bus loads it a cycle later
  assign collector_free = ~collector_busy | collector_release;

  for (genvar c = 0; c < NUM_COLLECTORS; c++) begin : collectors
    logic [63:0] load_word;
    logic [NUM_COLLECTORS-1:0] load_older;

    // word 1 of a pair is younger than word 0
    assign load_word = second_load[c] ? issue_word_1 : issue_word_0;
    assign load_older = collector_busy | ({NUM_COLLECTORS{second_load[c]}} & first_load);

    operand_collector #(
      .NUM_COLLECTORS (NUM_COLLECTORS)
    ) collector (
      .clk                       (clk),
      .reset                     (reset),
      .scan_en                   (scan_en),
      .load                      (collector_load[c]),
      .load_word                 (load_word),
      .load_warp                 (issue_warp),
      .load_older                (load_older),
      .loading                   (collector_load),
      .collector_busy            (collector_busy),
      .collector_warp            (collector_warp),
      .collector_word            (collector_word),
      .collector_need            (collector_need),
      .collector_all_read        (collector_all_read),
      .busy                      (collector_busy[c]),
      .word                      (collector_word[64*c +: 64]),
      .warp                      (collector_warp[4*c +: 4]),
      .need                      (collector_need[3*c +: 3]),
      .older                     (collector_older[NUM_COLLECTORS*c +: NUM_COLLECTORS]),
      .all_read                  (collector_all_read[c]),
      .half0_moved               (collector_half0_moved[c]),
      .read_request              (read_request[3*c +: 3]),
      .read_bank                 (read_bank[12*c +: 12]),
      .read_row                  (read_row[24*c +: 24]),
      .read_grant                (read_grant[3*c +: 3]),
      .read_landing              (read_landing[3*c +: 3]),
      .slot_data_in              (slot_data_in[1536*c +: 1536]),
      .slot_data                 (slot_data[1536*c +: 1536]),
      .move_ready                (collector_move_ready[c]),
      .half1_ready               (collector_half1_ready[c]),
      .move_take                 (collector_take[c]),
      .lsu_skid_full             (lsu_skid_full)
    );
  end

  // dispatch queues, filled in select order
  logic alu_first;
  logic lsu_first;
  logic alu_push;
  logic lsu_push;
  logic [COLLECTOR_BITS-1:0] alu_push_collector;
  logic [COLLECTOR_BITS-1:0] lsu_push_collector;

  assign alu_first = issue_valid[0] & ~issue_word_0[28];
  assign lsu_first = issue_valid[0] & issue_word_0[28];
  assign alu_push = alu_first | (issue_valid[1] & ~issue_word_1[28]);
  assign lsu_push = lsu_first | (issue_valid[1] & issue_word_1[28]);
  assign alu_push_collector = alu_first ? issue_collector_0 : issue_collector_1;
  assign lsu_push_collector = lsu_first ? issue_collector_0 : issue_collector_1;

  // lane-group crossbar and dispatch operand select
  logic [1535:0] alu_operands;
  logic [1023:0] lsu_operands;

  for (genvar g = 0; g < 4; g++) begin : lanes
    for (genvar c = 0; c < NUM_COLLECTORS; c++) begin : collectors
      for (genvar k = 0; k < 3; k++) begin : sources
        logic [127:0] selected;

        always_comb begin
          selected = '0;
          for (int b = 0; b < 4; b++) begin
            selected = selected | ({128{read_bank[12*c + 4*k + b]}} & bank_read_data[512*b + 128*g +: 128]);
          end
        end

        assign slot_data_in[1536*c + 512*k + 128*g +: 128] = selected;
      end
    end

    for (genvar k = 0; k < 3; k++) begin : alu_sources
      logic [127:0] selected;

      always_comb begin
        selected = '0;
        for (int c = 0; c < NUM_COLLECTORS; c++) begin
          selected = selected | ({128{alu_head[c]}} & slot_data[1536*c + 512*k + 128*g +: 128]);
        end
      end

      assign alu_operands[512*k + 128*g +: 128] = selected;
    end

    for (genvar k = 0; k < 2; k++) begin : lsu_sources
      logic [127:0] selected;

      always_comb begin
        selected = '0;
        for (int c = 0; c < NUM_COLLECTORS; c++) begin
          selected = selected | ({128{lsu_head[c]}} & slot_data[1536*c + 512*k + 128*g +: 128]);
        end
      end

      assign lsu_operands[512*k + 128*g +: 128] = selected;
    end
  end

  // instruction word and warp of each port head
  logic [63:0] alu_word;
  logic [63:0] lsu_word;
  logic [3:0] alu_warp;
  logic [3:0] lsu_warp;

  always_comb begin
    alu_word = '0;
    lsu_word = '0;
    alu_warp = '0;
    lsu_warp = '0;
    for (int c = 0; c < NUM_COLLECTORS; c++) begin
      alu_word = alu_word | ({64{alu_head[c]}} & collector_word[64*c +: 64]);
      lsu_word = lsu_word | ({64{lsu_head[c]}} & collector_word[64*c +: 64]);
      alu_warp = alu_warp | ({4{alu_head[c]}} & collector_warp[4*c +: 4]);
      lsu_warp = lsu_warp | ({4{lsu_head[c]}} & collector_warp[4*c +: 4]);
    end
  end

  assign collector_take = alu_take | lsu_take;
  assign collector_release = alu_release | lsu_release;

  alu_dispatch #(
    .NUM_COLLECTORS (NUM_COLLECTORS)
  ) alu_port (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .push            (alu_push),
    .push_collector  (alu_push_collector),
    .move_ready        (collector_move_ready),
    .half1_ready       (collector_half1_ready),
    .head              (alu_head),
    .take              (alu_take),
    .release_collector (alu_release),
    .head_word       (alu_word),
    .head_warp       (alu_warp),
    .head_operands   (alu_operands),
    .alu_disp_valid  (alu_disp_valid),
    .alu_disp_warp   (alu_disp_warp),
    .alu_disp_half   (alu_disp_half),
    .alu_disp_inst   (alu_disp_inst),
    .alu_disp_src0   (alu_disp_src0),
    .alu_disp_src1   (alu_disp_src1),
    .alu_disp_src2   (alu_disp_src2),
    .event_alu_done  (event_alu_done)
  );

  lsu_dispatch #(
    .NUM_COLLECTORS (NUM_COLLECTORS)
  ) lsu_port (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .push            (lsu_push),
    .push_collector  (lsu_push_collector),
    .move_ready        (collector_move_ready),
    .half1_ready       (collector_half1_ready),
    .head              (lsu_head),
    .take              (lsu_take),
    .release_collector (lsu_release),
    .skid_full         (lsu_skid_full),
    .head_word       (lsu_word),
    .head_warp       (lsu_warp),
    .head_operands   (lsu_operands),
    .lsu_disp_valid  (lsu_disp_valid),
    .lsu_disp_warp   (lsu_disp_warp),
    .lsu_disp_half   (lsu_disp_half),
    .lsu_disp_inst   (lsu_disp_inst),
    .lsu_disp_src0   (lsu_disp_src0),
    .lsu_disp_src1   (lsu_disp_src1),
    .lsu_disp_ready  (lsu_disp_ready),
    .event_lsu_done  (event_lsu_done)
  );

endmodule
