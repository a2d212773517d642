module operand_collector #(
  parameter int NUM_COLLECTORS = 4
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic load,
  input  logic [63:0] load_word,
  input  logic [3:0] load_warp,
  input  logic [NUM_COLLECTORS-1:0] load_older,
  input  logic [NUM_COLLECTORS-1:0] loading,

  input  logic [NUM_COLLECTORS-1:0] collector_busy,
  input  logic [4*NUM_COLLECTORS-1:0] collector_warp,
  input  logic [64*NUM_COLLECTORS-1:0] collector_word,
  input  logic [3*NUM_COLLECTORS-1:0] collector_need,
  input  logic [NUM_COLLECTORS-1:0] collector_all_read,

  output logic busy,
  output logic [63:0] word,
  output logic [3:0] warp,
  output logic [2:0] need,
  output logic [NUM_COLLECTORS-1:0] older,
  output logic all_read,
  output logic half0_moved,

  output logic [2:0] read_request,
  output logic [11:0] read_bank,
  output logic [23:0] read_row,
  input  logic [2:0] read_grant,
  input  logic [2:0] read_landing,

  input  logic [1535:0] slot_data_in,
  output logic [1535:0] slot_data,

  output logic move_ready,
  output logic half1_ready,
  input  logic move_take,
  input  logic lsu_skid_full
);

  // source decode on the issue bus
  logic [6:0] warp_base;
  logic [2:0] load_need;
  logic [11:0] load_bank;
  logic [20:0] load_row;
  logic [NUM_COLLECTORS-1:0] same_warp;
  logic [NUM_COLLECTORS-1:0] reads_destination;
  logic load_writes;

  assign warp_base = {load_warp, 3'b000} + {2'b00, load_warp, 1'b0};

  for (genvar k = 0; k < 3; k++) begin : decode
    logic [5:0] number;
    logic [1:0] bank;

    assign number = load_word[6*k+6 +: 6];
    assign bank = load_warp[1:0] + number[1:0];
    assign load_bank[4*k +: 4] = 4'b0001 << bank;
    assign load_row[7*k +: 7] = warp_base + {3'b000, number[5:2]};

    // source 2 of a load/store instruction is never read
    if (k == 2) begin : third
      assign load_need[k] = load_word[25+k] & (number < 6'd40) & ~load_word[28];
    end else begin : first
      assign load_need[k] = load_word[25+k] & (number < 6'd40);
    end
  end

  assign load_writes = load_word[24] & (load_word[5:0] < 6'd40);

  // older instructions that read this destination
  for (genvar c = 0; c < NUM_COLLECTORS; c++) begin : others
    logic [2:0] match;

    for (genvar k = 0; k < 3; k++) begin : sources
      assign match[k] = collector_need[3*c + k] & (collector_word[64*c + 6*k + 6 +: 6] == load_word[5:0]);
    end

    assign same_warp[c] = collector_warp[4*c +: 4] == load_warp;
    assign reads_destination[c] = load_writes & (|match);
  end

  // instruction register
  logic instruction_clk;
  logic [20:0] row;

  clock_gate instruction_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (instruction_clk)
  );

  always_ff @(posedge instruction_clk) begin
    word <= load_word;
    warp <= load_warp;
    read_bank <= load_bank;
    row <= load_row;
  end

  // read and move state
  logic moved;
  logic read_half;
  logic first_half_in;
  logic second_half_in;
  logic accept;
  logic war_clear;
  logic [2:0] second_half_done;
  logic [2:0] second_half_landed;
  logic [2:0] remaining;
  logic [2:0] slot_load;
  logic [NUM_COLLECTORS-1:0] blockers;
  logic [2:0] read_pending;
  logic half1_waits;

  // a read that lands while first_half_in is high is a half-1 read, because first_half_in trails read_half by a cycle
  assign accept = moved | move_take;
  assign second_half_landed = second_half_done | (read_landing & {3{first_half_in & accept}});
  assign remaining = read_pending & ~read_grant;
  assign slot_load = read_landing & {3{~first_half_in | accept}};

  // a load/store instruction whose half 0 is still here cannot move while the skid register is full,
  // so its half-1 reads wait. Repeated every second cycle behind a refused port, they could otherwise
  // take a bank from a younger arithmetic read in every cycle, which raises no hold
  assign half1_waits = lsu_skid_full & word[28] & read_half & ~moved;
  assign read_request = read_pending & {3{~half1_waits}};

  assign second_half_in = &(second_half_done | ~need);
  assign all_read = busy & read_half & second_half_in;
  assign move_ready = busy & (moved ? second_half_in : first_half_in & war_clear);
  assign half1_ready = busy & moved & second_half_in;
  assign half0_moved = moved;
  assign war_clear = ~|(blockers & ~collector_all_read);

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      moved <= 1'b0;
      read_half <= 1'b0;
      first_half_in <= 1'b0;
      need <= 3'b000;
      read_pending <= 3'b000;
      second_half_done <= 3'b000;
      older <= '0;
      blockers <= '0;
    end else if (load) begin
      busy <= 1'b1;
      moved <= 1'b0;
      read_half <= 1'b0;
      first_half_in <= 1'b0;
      need <= load_need;
      read_pending <= load_need;
      second_half_done <= 3'b000;
      older <= load_older;
      // word 0 of a pair never reads the destination of word 1, so only busy collectors can block
      blockers <= collector_busy & same_warp & ~collector_all_read & reads_destination;
    end else if (busy) begin
      busy <= ~(move_take & moved);
      moved <= accept;
      first_half_in <= read_half;
      second_half_done <= second_half_landed;
      older <= older & ~loading;
      blockers <= blockers & ~collector_all_read;
      if (!read_half) begin
        read_half <= ~|remaining;
        read_pending <= (remaining == 3'b000) ? need : remaining;
      end else begin
        // half-1 data that lands before half 0 has left is dropped and read again
        read_pending <= remaining | (read_landing & {3{first_half_in & ~accept}});
      end
    end
  end

  for (genvar k = 0; k < 3; k++) begin : requests
    assign read_row[8*k +: 8] = {row[7*k +: 7], read_half};
  end

  // operand slots
  for (genvar g = 0; g < 4; g++) begin : lanes
    for (genvar k = 0; k < 3; k++) begin : sources
      logic gated_clk;
      logic [127:0] data;

      clock_gate gate (
        .clk         (clk),
        .enable      (slot_load[k]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        data <= slot_data_in[512*k + 128*g +: 128];
      end

      assign slot_data[512*k + 128*g +: 128] = data;
    end
  end

endmodule
