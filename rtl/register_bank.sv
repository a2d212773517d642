module register_bank #(
  parameter int NUM_COLLECTORS = 4,
  localparam int NUM_SLOTS = 3 * NUM_COLLECTORS
) (
  input  logic clk,

  input  logic write_alu,
  input  logic write_load,
  input  logic [NUM_SLOTS-1:0] read_grant,

  input  logic [7:0] alu_row,
  input  logic [7:0] load_row,
  input  logic [8*NUM_SLOTS-1:0] read_row,

  input  logic [511:0] alu_data,
  input  logic [511:0] load_data,
  output logic [511:0] read_data
);

  logic write;
  logic enable;
  logic [7:0] address;

  always_comb begin
    address = {8{write_alu}} & alu_row;
    address = address | ({8{write_load}} & load_row);
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      address = address | ({8{read_grant[slot]}} & read_row[8*slot +: 8]);
    end
  end

  assign write = write_alu | write_load;
  assign enable = write | (|read_grant);

  for (genvar g = 0; g < 4; g++) begin : lanes
    logic [127:0] write_data;

    assign write_data = write_alu ? alu_data[128*g +: 128] : load_data[128*g +: 128];

    register_sram sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data[128*g +: 128])
    );
  end

endmodule
