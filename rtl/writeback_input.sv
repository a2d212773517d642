module writeback_input (
  input  logic clk,
  input  logic reset,
  input  logic reset_early,
  input  logic scan_en,

  input  logic alu_wb_valid,
  input  logic [3:0] alu_wb_warp,
  input  logic [5:0] alu_wb_reg,
  input  logic alu_wb_half,
  input  logic [511:0] alu_wb_data,

  input  logic ld_ret_valid,
  input  logic [3:0] ld_ret_warp,
  input  logic [5:0] ld_ret_reg,
  input  logic ld_ret_half,
  input  logic [511:0] ld_ret_data,
  output logic ld_ret_ready,

  output logic alu_valid,
  output logic [1:0] alu_bank,
  output logic [7:0] alu_row,
  output logic [511:0] alu_data,

  output logic load_valid,
  output logic [1:0] load_bank,
  output logic [7:0] load_row,
  output logic [511:0] load_data,
  input  logic load_served,
  input  logic [7:0] config_starve_limit,
  output logic load_starved,
  input  logic starved_read_lost_to_load,

  output logic [11:0] written_alu_warp,
  output logic [39:0] written_alu_reg,
  output logic [11:0] written_load_warp,
  output logic [39:0] written_load_reg,
  output logic [1:0][11:0] queued_load_warp,
  output logic [1:0][39:0] queued_load_reg,

  output logic event_load_wait,
  output logic event_discard_alu,
  output logic event_discard_load
);

  // one-hot warp and register, all zero when out of range
  function automatic logic [11:0] warp_select(input logic [3:0] warp);
    return 12'(13'd1 << warp);
  endfunction

  function automatic logic [39:0] register_select(input logic [5:0] number);
    return 40'(41'd1 << number);
  endfunction

  // arithmetic writeback input register
  logic alu_present;
  logic [3:0] alu_warp;
  logic [5:0] alu_reg;
  logic alu_half;
  logic alu_in_range;
  logic [11:0] alu_warp_select;
  logic [39:0] alu_reg_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      alu_present <= 1'b0;
    end else begin
      alu_present <= alu_wb_valid;
    end
  end

  always_ff @(posedge clk) begin
    alu_warp <= alu_wb_warp;
    alu_reg <= alu_wb_reg;
    alu_half <= alu_wb_half;
    alu_warp_select <= warp_select(alu_wb_warp);
    alu_reg_select <= register_select(alu_wb_reg);
  end

  for (genvar g = 0; g < 4; g++) begin : lanes
    logic gated_clk;
    logic [127:0] data;

    clock_gate gate (
      .clk         (clk),
      .enable      (alu_wb_valid),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= alu_wb_data[128*g +: 128];
    end

    assign alu_data[128*g +: 128] = data;
  end

  assign alu_in_range = (alu_warp < 4'd12) & (alu_reg < 6'd40);
  assign alu_valid = alu_present & alu_in_range;
  assign alu_bank = alu_warp[1:0] + alu_reg[1:0];
  assign alu_row = {{alu_warp, 3'b000} + {2'b00, alu_warp, 1'b0} + {3'b000, alu_reg[5:2]}, alu_half};

  // scoreboard writes are one-hot from registers, which keeps compares out of the issue loop
  assign written_alu_warp = alu_warp_select & {12{alu_present}};
  assign written_alu_reg = alu_reg_select;
  assign event_discard_alu = alu_present & ~alu_in_range;

  // load return queue
  // entry 0 is the head, and entry 1 loads only from the pins
  logic [1:0] count;
  logic [1:0] remaining;
  logic arrival;
  logic arrival_in_range;
  logic head_done;
  logic [1:0][3:0] entry_warp;
  logic [1:0][5:0] entry_reg;
  logic [1:0] entry_half;
  logic [1:0][11:0] entry_warp_select;
  logic [1:0][39:0] entry_reg_select;
  logic [1:0][511:0] entry_data;
  logic [1:0][7:0] entry_wait;

  assign arrival = ld_ret_valid & ld_ret_ready;
  assign arrival_in_range = (ld_ret_warp < 4'd12) & (ld_ret_reg < 6'd40);
  assign head_done = (count != 2'd0) & load_served;
  assign remaining = count - 2'(head_done);

  for (genvar entry = 0; entry < 2; entry++) begin : entries
    logic shift;
    logic fill;
    logic load;
    logic gated_clk;
    logic [3:0] warp;
    logic [5:0] number;
    logic half;
    logic [11:0] warp_bits;
    logic [39:0] number_bits;

    // the gate enables come from registers and pins only: load_served comes late from the
    // bank arbiter and the gated clock runs ahead of its flops, so load_served selects data
    if (entry == 0) begin : head
      assign shift = head_done & (remaining != 2'd0);
      assign load = (count == 2'd2) | arrival;
    end else begin : tail
      // the tail is never full when a return arrives, since ready follows an empty queue
      assign shift = 1'b0;
      assign load = arrival;
    end

    assign fill = arrival & arrival_in_range & (remaining == 2'(entry));

    clock_gate gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (shift) begin
        warp <= entry_warp[1];
        number <= entry_reg[1];
        half <= entry_half[1];
        warp_bits <= entry_warp_select[1];
        number_bits <= entry_reg_select[1];
      end else if (fill || entry == 1) begin
        warp <= ld_ret_warp;
        number <= ld_ret_reg;
        half <= ld_ret_half;
        warp_bits <= warp_select(ld_ret_warp);
        number_bits <= register_select(ld_ret_reg);
      end
    end

    assign entry_warp[entry] = warp;
    assign entry_reg[entry] = number;
    assign entry_half[entry] = half;
    assign entry_warp_select[entry] = warp_bits;
    assign entry_reg_select[entry] = number_bits;

    for (genvar g = 0; g < 4; g++) begin : lanes
      logic lane_clk;
      logic [127:0] data;

      clock_gate gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        if (shift) begin
          data <= entry_data[1][128*g +: 128];
        end else if (fill || entry == 1) begin
          data <= ld_ret_data[128*g +: 128];
        end
      end

      assign entry_data[entry][128*g +: 128] = data;
    end

    // cycles since the return was taken, for the starvation guard
    always_ff @(posedge clk) begin
      if (reset || fill) begin
        entry_wait[entry] <= 8'd0;
      end else if (shift) begin
        entry_wait[entry] <= entry_wait[1] + 8'(~&entry_wait[1]);
      end else begin
        entry_wait[entry] <= entry_wait[entry] + 8'(~&entry_wait[entry]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
    end else begin
      count <= remaining + 2'(arrival & arrival_in_range);
    end
  end

  // ready is low while a return taken in an earlier cycle is still unwritten, so two entries are enough
  // it is also low after a return beat a starved collector read, because returns win the bank over reads
  always_ff @(posedge clk) begin
    if (reset_early) begin
      ld_ret_ready <= 1'b0;
    end else begin
      ld_ret_ready <= (remaining == 2'd0) & ~starved_read_lost_to_load;
    end
  end

  assign load_valid = count != 2'd0;
  assign load_bank = entry_warp[0][1:0] + entry_reg[0][1:0];
  assign load_row = {{entry_warp[0], 3'b000} + {2'b00, entry_warp[0], 1'b0} + {3'b000, entry_reg[0][5:2]}, entry_half[0]};
  assign load_data = entry_data[0];
  assign load_starved = (count != 2'd0) & ~load_served & (entry_wait[0] >= config_starve_limit);

  assign written_load_warp = entry_warp_select[0] & {12{load_served}};
  assign written_load_reg = entry_reg_select[0];

  // returns still unwritten at the start of the cycle, for the readiness of the heads
  assign queued_load_warp[0] = entry_warp_select[0] & {12{count != 2'd0}};
  assign queued_load_warp[1] = entry_warp_select[1] & {12{count == 2'd2}};
  assign queued_load_reg = entry_reg_select;

  assign event_load_wait = ~ld_ret_ready & ~reset;
  assign event_discard_load = arrival & ~arrival_in_range;

endmodule
