module scoreboard (
  input  logic clk,
  input  logic reset,

  input  logic [11:0] written_alu_warp,
  input  logic [39:0] written_alu_reg,
  input  logic [11:0] written_load_warp,
  input  logic [39:0] written_load_reg,

  input  logic [11:0][39:0] set_pending,
  output logic [11:0][39:0] pending,
  output logic [11:0][39:0] pending_after_clear
);

  localparam int WARPS = 12;
  localparam int REGISTERS = 40;

  logic [WARPS-1:0][REGISTERS-1:0] half_written;
  logic [WARPS-1:0][REGISTERS-1:0] written;
  logic [WARPS-1:0][REGISTERS-1:0] clear;

  // bank writes, one-hot inputs only
  for (genvar w = 0; w < WARPS; w++) begin : warps
    for (genvar r = 0; r < REGISTERS; r++) begin : registers
      assign written[w][r] = written_alu_warp[w] & written_alu_reg[r] | written_load_warp[w] & written_load_reg[r];
    end
  end

  // the second half written clears, whichever half it is
  assign clear = written & half_written;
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

  // writes to a register with no pending write are initialisation and are not recorded
  always_ff @(posedge clk) begin
    if (reset) begin
      half_written <= '0;
    end else begin
      half_written <= half_written ^ (written & pending);
    end
  end

endmodule
