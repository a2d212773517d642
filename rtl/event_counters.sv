module event_counters (
  input  logic clk,
  input  logic reset,
  input  logic [1:0] event_issued,
  input  logic event_dual,
  input  logic event_alu_done,
  input  logic event_lsu_done,
  input  logic event_stall,
  input  logic event_bank_conflict,
  input  logic event_load_wait,
  input  logic event_discard_inst,
  input  logic event_discard_alu,
  input  logic event_discard_load,
  output logic [255:0] counters
);

  logic [1:0] issued;
  logic dual;
  logic alu_done;
  logic lsu_done;
  logic stall;
  logic bank_conflict;
  logic load_wait;
  logic [2:0] discarded;
  logic [1:0] discard_total;
  logic [7:0][31:0] count;

  // event registers
  always_ff @(posedge clk) begin
    if (reset) begin
      issued <= '0;
      dual <= 1'b0;
      alu_done <= 1'b0;
      lsu_done <= 1'b0;
      stall <= 1'b0;
      bank_conflict <= 1'b0;
      load_wait <= 1'b0;
      discarded <= '0;
    end else begin
      issued <= event_issued;
      dual <= event_dual;
      alu_done <= event_alu_done;
      lsu_done <= event_lsu_done;
      stall <= event_stall;
      bank_conflict <= event_bank_conflict;
      load_wait <= event_load_wait;
      discarded <= {event_discard_inst, event_discard_alu, event_discard_load};
    end
  end

  assign discard_total = 2'(discarded[0]) + 2'(discarded[1]) + 2'(discarded[2]);

  // counters
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count[0] <= count[0] + 32'(issued);
      count[1] <= count[1] + 32'(dual);
      count[2] <= count[2] + 32'(alu_done);
      count[3] <= count[3] + 32'(lsu_done);
      count[4] <= count[4] + 32'(stall);
      count[5] <= count[5] + 32'(bank_conflict);
      count[6] <= count[6] + 32'(load_wait);
      count[7] <= count[7] + 32'(discard_total);
    end
  end

  assign counters = count;

endmodule
