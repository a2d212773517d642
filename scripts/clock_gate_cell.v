// the kit's model of this cell is a UDP, which Verilator can't read, and Liberty gives no function
// for it; one model serves each threshold-voltage flavour that the final netlist uses
`define CLOCK_GATE_MODEL(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enabled; \
  always @(CLK or ENA or SE) \
    if (!CLK) \
      enabled = ENA | SE; \
  assign GCLK = CLK & enabled; \
endmodule

`CLOCK_GATE_MODEL(ICGx1_ASAP7_75t_L)
`CLOCK_GATE_MODEL(ICGx1_ASAP7_75t_SL)
