module bank_arbiter #(
  parameter int NUM_COLLECTORS = 4,
  localparam int NUM_SLOTS = 3 * NUM_COLLECTORS
) (
  input  logic clk,
  input  logic reset,
  input  logic [7:0] config_starve_limit,

  input  logic alu_valid,
  input  logic [1:0] alu_bank,
  input  logic load_valid,
  input  logic [1:0] load_bank,
  input  logic load_starved,
  output logic load_served,

  input  logic [NUM_SLOTS-1:0] read_request,
  input  logic [4*NUM_SLOTS-1:0] read_bank,
  input  logic [NUM_COLLECTORS*NUM_COLLECTORS-1:0] collector_older,
  output logic [NUM_SLOTS-1:0] read_grant,
  output logic [NUM_SLOTS-1:0] read_landing,

  output logic [3:0] bank_write_alu,
  output logic [3:0] bank_write_load,
  output logic [4*NUM_SLOTS-1:0] bank_read_grant,

  output logic hold_arith,
  output logic hold_all,
  output logic starved_read_lost_to_load,
  output logic event_bank_conflict
);

  logic [3:0] bank_written;

  // writes
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write_alu[b] = alu_valid & (alu_bank == 2'(b));
      bank_write_load[b] = load_valid & (load_bank == 2'(b)) & ~bank_write_alu[b];
    end
  end

  assign bank_written = bank_write_alu | bank_write_load;
  assign load_served = |bank_write_load;

  // collector reads, oldest collector first, then lowest slot
  for (genvar b = 0; b < 4; b++) begin : banks
    logic [NUM_SLOTS-1:0] request;
    logic [NUM_SLOTS-1:0] grant;
    logic [NUM_COLLECTORS-1:0] collector_request;
    logic [NUM_COLLECTORS-1:0] blocked;

    always_comb begin
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        request[slot] = read_request[slot] & read_bank[4*slot + b];
      end
      for (int c = 0; c < NUM_COLLECTORS; c++) begin
        collector_request[c] = |request[3*c +: 3];
      end
      for (int c = 0; c < NUM_COLLECTORS; c++) begin
        blocked[c] = bank_written[b] | (|(collector_older[NUM_COLLECTORS*c +: NUM_COLLECTORS] & collector_request));
        grant[3*c] = request[3*c] & ~blocked[c];
        grant[3*c+1] = request[3*c+1] & ~request[3*c] & ~blocked[c];
        grant[3*c+2] = request[3*c+2] & ~request[3*c+1] & ~request[3*c] & ~blocked[c];
      end
    end

    assign bank_read_grant[NUM_SLOTS*b +: NUM_SLOTS] = grant;
  end

  always_comb begin
    read_grant = '0;
    for (int b = 0; b < 4; b++) begin
      read_grant = read_grant | bank_read_grant[NUM_SLOTS*b +: NUM_SLOTS];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_landing <= '0;
    end else begin
      read_landing <= read_grant;
    end
  end

  // starvation guard
  // a read counts only the cycles in which a writeback takes its bank, since holding issue can relieve
  // nothing else. Losses to older reads, such as half-1 reads repeated behind a refused lsu_disp_ready,
  // never raise a hold, so a refused load/store port raises none.
  logic [NUM_SLOTS-1:0] read_lost;
  logic [NUM_SLOTS-1:0] read_lost_to_write;
  logic [NUM_SLOTS-1:0] read_lost_to_load;
  logic [NUM_SLOTS-1:0] read_starved;
  logic [NUM_SLOTS-1:0] lost_to_load;
  logic [NUM_SLOTS-1:0][7:0] read_wait;

  assign read_lost = read_request & ~read_grant;
  assign event_bank_conflict = |read_lost;

  always_comb begin
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      read_lost_to_write[slot] = read_lost[slot] & (|(read_bank[4*slot +: 4] & bank_written));
      read_lost_to_load[slot] = read_lost[slot] & (|(read_bank[4*slot +: 4] & bank_write_load));
      read_starved[slot] = read_lost_to_write[slot] & (read_wait[slot] >= config_starve_limit);
    end
  end

  // a load return that beats a starved read closes ld_ret_ready for a cycle
  assign starved_read_lost_to_load = |(read_starved & read_lost_to_load);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_wait <= '0;
      lost_to_load <= '0;
      hold_arith <= 1'b0;
      hold_all <= 1'b0;
    end else begin
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        if (read_grant[slot]) begin
          read_wait[slot] <= 8'd0;
          lost_to_load[slot] <= 1'b0;
        end else if (read_lost_to_write[slot]) begin
          read_wait[slot] <= read_wait[slot] + 8'(~&read_wait[slot]);
          lost_to_load[slot] <= lost_to_load[slot] | read_lost_to_load[slot];
        end
      end
      hold_arith <= load_starved | (|read_starved);
      hold_all <= |(read_starved & (lost_to_load | read_lost_to_load));
    end
  end

endmodule
