module lsu_dispatch #(
  parameter int NUM_COLLECTORS = 4,
  localparam int COLLECTOR_BITS = NUM_COLLECTORS > 1 ? $clog2(NUM_COLLECTORS) : 1
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic push,
  input  logic [COLLECTOR_BITS-1:0] push_collector,

  input  logic [NUM_COLLECTORS-1:0] move_ready,
  input  logic [NUM_COLLECTORS-1:0] half1_ready,
  output logic [NUM_COLLECTORS-1:0] head,
  output logic [NUM_COLLECTORS-1:0] take,
  output logic [NUM_COLLECTORS-1:0] release_collector,
  output logic skid_full,

  input  logic [63:0] head_word,
  input  logic [3:0] head_warp,
  input  logic [1023:0] head_operands,

  output logic lsu_disp_valid,
  output logic [3:0] lsu_disp_warp,
  output logic lsu_disp_half,
  output logic [63:0] lsu_disp_inst,
  output logic [511:0] lsu_disp_src0,
  output logic [511:0] lsu_disp_src1,
  input  logic lsu_disp_ready,

  output logic event_lsu_done
);

  localparam int COUNT_BITS = $clog2(NUM_COLLECTORS + 1);

  // With two collectors the skid buffer holds three halves, so that the scheduler can admit a
  // load/store instruction while the one ahead still has half 1 in the output register. Three and
  // four collectors keep a single skid register.
  localparam int SKID_DEPTH = NUM_COLLECTORS == 2 ? 3 : 1;
  localparam int TAIL_DEPTH = SKID_DEPTH > 1 ? SKID_DEPTH - 1 : 1;

  // collectors in select order, entry 0 owns the port
  logic [NUM_COLLECTORS-1:0][COLLECTOR_BITS-1:0] queue;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] remaining;
  logic second_half;
  logic move;
  logic pop;

  always_comb begin
    head = '0;
    if (count != '0) begin
      head[queue[0]] = 1'b1;
    end
  end

  // a half moves only while the skid buffer has room at the start of the cycle, which keeps
  // lsu_disp_ready away from the collectors
  logic skid_valid;
  logic [TAIL_DEPTH-1:0] tail_valid;
  logic [TAIL_DEPTH-1:0] tail_load;
  logic [TAIL_DEPTH-1:0] tail_half;
  logic [TAIL_DEPTH-1:0][3:0] tail_warp;
  logic [TAIL_DEPTH-1:0][63:0] tail_inst;
  logic output_free;
  logic output_load;
  logic skid_out;
  logic skid_in;
  logic skid_kept;
  logic skid_load;

  assign skid_full = SKID_DEPTH > 1 ? tail_valid[TAIL_DEPTH-1] : skid_valid;
  assign move = |(head & move_ready) & ~skid_full;
  assign take = head & {NUM_COLLECTORS{move}};
  assign pop = move & second_half;
  assign remaining = count - COUNT_BITS'(pop);

  // registers only, so the release reaches the scheduler without the write-after-read check
  assign release_collector = head & {NUM_COLLECTORS{second_half & (|(head & half1_ready)) & ~skid_full}};

  // the skid register is the oldest entry of the skid buffer, and the tail entries shift towards it
  assign output_free = ~lsu_disp_valid | lsu_disp_ready;
  assign output_load = output_free & (skid_valid | move);
  assign skid_out = output_free & skid_valid;
  assign skid_in = move & ~(output_free & ~skid_valid);
  assign skid_kept = skid_out ? tail_valid[0] : skid_valid;
  assign skid_load = skid_out & tail_valid[0] | skid_in & ~skid_kept;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < NUM_COLLECTORS; entry++) begin
      if (push && remaining == COUNT_BITS'(entry)) begin
        queue[entry] <= push_collector;
      end else if (pop && entry + 1 < NUM_COLLECTORS) begin
        queue[entry] <= queue[entry+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      second_half <= 1'b0;
      skid_valid <= 1'b0;
      lsu_disp_valid <= 1'b0;
    end else begin
      count <= remaining + COUNT_BITS'(push);
      second_half <= second_half ^ move;
      skid_valid <= skid_kept | skid_in;
      lsu_disp_valid <= (lsu_disp_valid & ~lsu_disp_ready) | skid_valid | move;
    end
  end

  // skid register
  logic skid_clk;
  logic skid_half;
  logic [3:0] skid_warp;
  logic [63:0] skid_inst;

  clock_gate skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_half <= tail_valid[0] ? tail_half[0] : second_half;
    skid_warp <= tail_valid[0] ? tail_warp[0] : head_warp;
    skid_inst <= tail_valid[0] ? tail_inst[0] : head_word;
  end

  // tail entries of the skid buffer
  if (SKID_DEPTH > 1) begin : tail
    logic [SKID_DEPTH:0] filled;
    logic [SKID_DEPTH-1:0] kept;

    assign filled = {1'b0, tail_valid, skid_valid};

    for (genvar e = 1; e < SKID_DEPTH; e++) begin : entries
      logic entry_clk;
      logic entry_valid;
      logic entry_half;
      logic [3:0] entry_warp;
      logic [63:0] entry_inst;

      assign kept[e] = skid_out ? filled[e+1] : filled[e];
      assign tail_load[e-1] = skid_out & filled[e+1] | skid_in & ~kept[e] & kept[e-1];

      clock_gate entry_gate (
        .clk         (clk),
        .enable      (tail_load[e-1]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge clk) begin
        if (reset) begin
          entry_valid <= 1'b0;
        end else begin
          entry_valid <= kept[e] | skid_in & kept[e-1];
        end
      end

      if (e + 1 < SKID_DEPTH) begin : shifted
        always_ff @(posedge entry_clk) begin
          entry_half <= filled[e+1] ? tail_half[e] : second_half;
          entry_warp <= filled[e+1] ? tail_warp[e] : head_warp;
          entry_inst <= filled[e+1] ? tail_inst[e] : head_word;
        end
      end else begin : last
        always_ff @(posedge entry_clk) begin
          entry_half <= second_half;
          entry_warp <= head_warp;
          entry_inst <= head_word;
        end
      end

      assign tail_valid[e-1] = entry_valid;
      assign tail_half[e-1] = entry_half;
      assign tail_warp[e-1] = entry_warp;
      assign tail_inst[e-1] = entry_inst;
    end

    assign kept[0] = skid_kept;
  end else begin : no_tail
    assign tail_valid = '0;
    assign tail_load = '0;
    assign tail_half = '0;
    assign tail_warp = '0;
    assign tail_inst = '0;
  end

  // output registers
  logic output_clk;
  logic [1023:0] operands;

  clock_gate output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    lsu_disp_half <= skid_valid ? skid_half : second_half;
    lsu_disp_warp <= skid_valid ? skid_warp : head_warp;
    lsu_disp_inst <= skid_valid ? skid_inst : head_word;
  end

  for (genvar g = 0; g < 4; g++) begin : lanes
    for (genvar k = 0; k < 2; k++) begin : sources
      logic skid_lane_clk;
      logic output_lane_clk;
      logic [127:0] skid_data;
      logic [TAIL_DEPTH-1:0][127:0] tail_data;
      logic [127:0] data;

      clock_gate skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clk   (skid_lane_clk)
      );

      clock_gate output_gate (
        .clk         (clk),
        .enable      (output_load),
        .test_enable (scan_en),
        .gated_clk   (output_lane_clk)
      );

      always_ff @(posedge skid_lane_clk) begin
        skid_data <= tail_valid[0] ? tail_data[0] : head_operands[512*k + 128*g +: 128];
      end

      if (SKID_DEPTH > 1) begin : tail
        for (genvar e = 1; e < SKID_DEPTH; e++) begin : entries
          logic entry_lane_clk;
          logic [127:0] entry_data;

          clock_gate entry_gate (
            .clk         (clk),
            .enable      (tail_load[e-1]),
            .test_enable (scan_en),
            .gated_clk   (entry_lane_clk)
          );

          if (e + 1 < SKID_DEPTH) begin : shifted
            always_ff @(posedge entry_lane_clk) begin
              entry_data <= tail_valid[e] ? tail_data[e] : head_operands[512*k + 128*g +: 128];
            end
          end else begin : last
            always_ff @(posedge entry_lane_clk) begin
              entry_data <= head_operands[512*k + 128*g +: 128];
            end
          end

          assign tail_data[e-1] = entry_data;
        end
      end else begin : no_tail
        assign tail_data = '0;
      end

      always_ff @(posedge output_lane_clk) begin
        data <= skid_valid ? skid_data : head_operands[512*k + 128*g +: 128];
      end

      assign operands[512*k + 128*g +: 128] = data;
    end
  end

  assign lsu_disp_src0 = operands[511:0];
  assign lsu_disp_src1 = operands[1023:512];

  assign event_lsu_done = lsu_disp_valid & lsu_disp_ready & lsu_disp_half;

endmodule
