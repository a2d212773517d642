module instruction_buffer (
  input  logic clk,
  input  logic reset,
  input  logic reset_early,
  input  logic scan_en,

  input  logic inst_valid,
  input  logic [3:0] inst_warp,
  input  logic [63:0] inst_word,
  output logic [11:0] inst_ready,
  input  logic config_valid,

  input  logic [11:0] issue_head,
  input  logic [11:0] issue_second,

  output logic [11:0] head_valid,
  output logic [11:0] head_loaded,
  output logic [11:0][63:0] head_word,
  output logic [11:0][39:0] head_operands,
  output logic [11:0][39:0] head_destination,
  output logic [11:0] second_valid,
  output logic [11:0][63:0] second_word,
  output logic [11:0][39:0] second_operands,
  output logic [11:0][39:0] second_destination,

  output logic held,
  output logic discard
);

  localparam int WARPS = 12;

  // a register number of 40 to 63 shifts out of the mask, so it is not tracked
  function automatic logic [39:0] register_mask(input logic enable, input logic [5:0] number);
    return enable ? 40'd1 << number : 40'd0;
  endfunction

  logic [WARPS-1:0] take;
  logic configured;
  logic input_valid;
  logic [3:0] input_warp;
  logic [63:0] input_word;
  logic input_clock;
  logic [2:0][39:0] source_masks;
  logic [39:0] input_operands;
  logic [39:0] input_destination;
  logic [143:0] input_entry;

  // instruction port
  always_comb begin
    for (int w = 0; w < WARPS; w++) begin
      take[w] = inst_valid && inst_ready[w] && inst_warp == 4'(w);
    end
  end

  // configured follows config_valid one cycle late, as inst_ready does, so that discards are counted
  // from the first cycle in which inst_ready can be high. Both are also held low under reset,
  // because after a single-cycle reset config_valid is cleared only at the end of that cycle.
  always_ff @(posedge clk) begin
    if (reset_early || reset) begin
      configured <= 1'b0;
    end else begin
      configured <= config_valid;
    end
  end

  assign discard = inst_valid && inst_warp >= 4'd12 && configured;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= |take;
    end
  end

  clock_gate input_gate (
    .clk         (clk),
    .enable      (|take),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_warp <= inst_warp;
    input_word <= inst_word;
  end

  // predecode, the operand mask covers the destination as well
  assign source_masks[0] = register_mask(input_word[25], input_word[11:6]);
  assign source_masks[1] = register_mask(input_word[26], input_word[17:12]);
  assign source_masks[2] = register_mask(input_word[27] && !input_word[28], input_word[23:18]);
  assign input_destination = register_mask(input_word[24], input_word[5:0]);
  assign input_operands = source_masks[0] | source_masks[1] | source_masks[2] | input_destination;

  assign input_entry = {input_word, input_operands, input_destination};

  // an instruction still in the input register counts as held for the stall event
  assign held = input_valid || |head_valid;

  // entries, head first
  for (genvar w = 0; w < WARPS; w++) begin : warps
    logic write;
    logic remaining;
    logic head_clock;
    logic second_clock;
    logic second_load;
    logic full;
    logic [143:0] head_entry;
    logic [143:0] second_entry;

    assign write = input_valid && input_warp == 4'(w);
    assign remaining = head_valid[w] && !issue_head[w] || second_valid[w] && !issue_second[w];
    assign head_loaded[w] = write && !remaining || second_valid[w] && issue_head[w] && !issue_second[w];
    assign second_load = write && remaining;

    always_ff @(posedge clk) begin
      if (reset) begin
        head_valid[w] <= 1'b0;
        second_valid[w] <= 1'b0;
      end else begin
        head_valid[w] <= write || remaining;
        second_valid[w] <= second_valid[w] && !issue_head[w] || second_load;
      end
    end

    // the gate enables come from registers, not from the issue loop, because a gate's clock arrives
    // ahead of its flops' and would take that time out of the loop. The issue selects the data instead.
    clock_gate head_gate (
      .clk         (clk),
      .enable      (write || head_valid[w]),
      .test_enable (scan_en),
      .gated_clk   (head_clock)
    );

    always_ff @(posedge head_clock) begin
      if (issue_head[w] && second_valid[w] && !issue_second[w]) begin
        head_entry <= second_entry;
      end else if (issue_head[w] || !head_valid[w]) begin
        head_entry <= input_entry;
      end
    end

    // the second entry takes every write of its warp, and second_valid alone says whether it holds one
    clock_gate second_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (second_clock)
    );

    always_ff @(posedge second_clock) begin
      second_entry <= input_entry;
    end

    assign {head_word[w], head_operands[w], head_destination[w]} = head_entry;
    assign {second_word[w], second_operands[w], second_destination[w]} = second_entry;

    // two instructions held after this cycle unless the head issues
    assign full = second_valid[w] || head_valid[w] && (write || take[w]) || write && take[w];

    always_ff @(posedge clk) begin
      if (reset_early || reset) begin
        inst_ready[w] <= 1'b0;
      end else begin
        inst_ready[w] <= config_valid && (!full || issue_head[w]);
      end
    end
  end

endmodule
