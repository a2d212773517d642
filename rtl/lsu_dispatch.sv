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

  // a half moves only while the skid register is empty, which keeps lsu_disp_ready away from the collectors
  logic skid_valid;
  logic output_free;
  logic output_load;
  logic skid_load;

  assign move = |(head & move_ready) & ~skid_valid;
  assign skid_full = skid_valid;
  assign take = head & {NUM_COLLECTORS{move}};
  assign pop = move & second_half;
  assign remaining = count - COUNT_BITS'(pop);

  // registers only, so the release reaches the scheduler without the write-after-read check
  assign release_collector = head & {NUM_COLLECTORS{second_half & (|(head & half1_ready)) & ~skid_valid}};

  assign output_free = ~lsu_disp_valid | lsu_disp_ready;
  assign output_load = output_free & (skid_valid | move);
  assign skid_load = move & ~output_free;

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
      skid_valid <= (skid_valid | move) & ~output_free;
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
    skid_half <= second_half;
    skid_warp <= head_warp;
    skid_inst <= head_word;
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
        skid_data <= head_operands[512*k + 128*g +: 128];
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
