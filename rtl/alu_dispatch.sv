module alu_dispatch #(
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

  input  logic [63:0] head_word,
  input  logic [3:0] head_warp,
  input  logic [1535:0] head_operands,

  output logic alu_disp_valid,
  output logic [3:0] alu_disp_warp,
  output logic alu_disp_half,
  output logic [63:0] alu_disp_inst,
  output logic [511:0] alu_disp_src0,
  output logic [511:0] alu_disp_src1,
  output logic [511:0] alu_disp_src2,

  output logic event_alu_done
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

  assign move = |(head & move_ready);
  assign take = head & {NUM_COLLECTORS{move}};
  assign pop = move & second_half;
  assign remaining = count - COUNT_BITS'(pop);

  // registers only, so the release reaches the scheduler without the write-after-read check
  assign release_collector = head & {NUM_COLLECTORS{second_half & (|(head & half1_ready))}};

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
      alu_disp_valid <= 1'b0;
    end else begin
      count <= remaining + COUNT_BITS'(push);
      second_half <= second_half ^ move;
      alu_disp_valid <= move;
    end
  end

  // output registers
  logic control_clk;
  logic [1535:0] operands;

  clock_gate control_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    alu_disp_half <= second_half;
    alu_disp_warp <= head_warp;
    alu_disp_inst <= head_word;
  end

  for (genvar g = 0; g < 4; g++) begin : lanes
    for (genvar k = 0; k < 3; k++) begin : sources
      logic gated_clk;
      logic [127:0] data;

      clock_gate gate (
        .clk         (clk),
        .enable      (move),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        data <= head_operands[512*k + 128*g +: 128];
      end

      assign operands[512*k + 128*g +: 128] = data;
    end
  end

  assign alu_disp_src0 = operands[511:0];
  assign alu_disp_src1 = operands[1023:512];
  assign alu_disp_src2 = operands[1535:1024];

  assign event_alu_done = alu_disp_valid & alu_disp_half;

endmodule
