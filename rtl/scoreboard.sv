module scoreboard (
  input  logic clk,
  input  logic reset,

  input  logic clear_alu_valid,
  input  logic [3:0] clear_alu_warp,
  input  logic [5:0] clear_alu_reg,
  input  logic clear_load_valid,
  input  logic [3:0] clear_load_warp,
  input  logic [5:0] clear_load_reg,

  input  logic [11:0][39:0] set_pending,
  output logic [11:0][39:0] pending_after_clear
);

  localparam int WARPS = 12;
  localparam int REGISTERS = 40;

  logic [WARPS-1:0][REGISTERS-1:0] pending;
  logic [WARPS-1:0][REGISTERS-1:0] clear;

  // clear decode
  for (genvar w = 0; w < WARPS; w++) begin : warps
    logic alu_warp;
    logic load_warp;

    assign alu_warp = clear_alu_valid && clear_alu_warp == 4'(w);
    assign load_warp = clear_load_valid && clear_load_warp == 4'(w);

    for (genvar r = 0; r < REGISTERS; r++) begin : registers
      assign clear[w][r] = alu_warp && clear_alu_reg == 6'(r) || load_warp && clear_load_reg == 6'(r);
    end
  end

  assign pending_after_clear = pending & ~clear;

  // a set wins over a clear of the same bit, because a head that waited on its own destination issues
  // in the cycle of that clear
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
    end else begin
      pending <= pending_after_clear | set_pending;
    end
  end

endmodule
