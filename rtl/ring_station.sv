module ring_station (
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_in_valid,
  input  logic [47:0] ring_in_frame,
  output logic ring_out_valid,
  output logic [47:0] ring_out_frame,

  input  logic clk,
  input  logic reset,
  input  logic [255:0] counters,
  output logic config_valid,
  output logic config_oldest_first,
  output logic config_dual_issue,
  output logic [7:0] config_starve_limit
);

  // ring reset stages
  logic [1:0] ring_reset_stage;
  logic ring_reset;

  always_ff @(posedge ring_clk) begin
    ring_reset_stage[0] <= !ring_rst_n;
    ring_reset_stage[1] <= ring_reset_stage[0];
  end

  assign ring_reset = ring_reset_stage[1];

  // frame fields
  logic frame_write;
  logic [8:0] frame_hops;
  logic [5:0] frame_address;
  logic [31:0] frame_data;
  logic taken;

  assign {frame_write, frame_hops, frame_address, frame_data} = ring_in_frame;
  assign taken = ring_in_valid && frame_hops == 9'd0 && !ring_reset;

  // configuration registers
  logic [1:0] control;
  logic [7:0] bank_priority;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      control <= 2'b10;
      bank_priority <= 8'h10;
    end else if (taken && frame_write) begin
      if (frame_address == 6'h00) begin
        control <= frame_data[1:0];
      end
      if (frame_address == 6'h01) begin
        bank_priority <= frame_data[7:0];
      end
    end
  end

  // register read
  logic [7:0][31:0] shadow;
  logic shadow_valid;
  logic counter_address;
  logic [2:0] counter_index;
  logic [31:0] read_data;

  assign counter_address = frame_address[5:3] == 3'b001;
  assign counter_index = frame_address[2:0];

  always_comb begin
    read_data = '0;
    if (frame_address == 6'h00) begin
      read_data[1:0] = control;
    end else if (frame_address == 6'h01) begin
      read_data[7:0] = bank_priority;
    end else if (counter_address && shadow_valid) begin
      read_data = shadow[counter_index];
    end
  end

  // stop register
  always_ff @(posedge ring_clk) begin
    ring_out_valid <= ring_in_valid && !ring_reset;
    ring_out_frame[47] <= frame_write;
    ring_out_frame[46:38] <= frame_hops - 9'd1;
    ring_out_frame[37:32] <= frame_address;
    ring_out_frame[31:0] <= taken && !frame_write ? read_data : frame_data;
  end

  // crossing hold: the ring reset and three ring cycles after it
  // the core stops the counter handshake while it sees the hold, and the ring's synchronizer holds a
  // steady request again before the hold ends, so no capture can follow a withdrawn request
  logic [1:0] hold_count;
  logic ring_hold;
  logic crossing_hold;
  logic ring_hold_seen;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      hold_count <= 2'd2;
      ring_hold <= 1'b1;
    end else begin
      hold_count <= hold_count - 2'(hold_count != 2'd0);
      ring_hold <= hold_count != 2'd0;
    end
  end

  assign crossing_hold = ring_reset || ring_hold;

  synchronizer ring_hold_sync (
    .clk      (clk),
    .data_in  (ring_hold),
    .data_out (ring_hold_seen)
  );

  // configuration to the core
  // a ring reset can withdraw a request, and the core answers every level of the request in three core
  // cycles, well inside a ring cycle, so the snapshot is reloaded only after that answer has crossed back
  logic config_request;
  logic config_request_seen;
  logic config_acknowledge;
  logic config_acknowledge_seen;
  logic config_send;
  logic config_capture;
  logic [9:0] config_snapshot;

  synchronizer config_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (config_acknowledge),
    .data_out (config_acknowledge_seen)
  );

  assign config_send = !crossing_hold && config_acknowledge_seen == config_request;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      config_request <= 1'b0;
    end else if (config_send) begin
      config_request <= !config_request;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (config_send) begin
      config_snapshot <= {bank_priority, control};
    end
  end

  synchronizer config_request_sync (
    .clk      (clk),
    .data_in  (config_request),
    .data_out (config_request_seen)
  );

  always_ff @(posedge clk) begin
    config_acknowledge <= config_request_seen;
  end

  assign config_capture = !reset && config_request_seen != config_acknowledge;

  // a core reset during a ring reset keeps the defaults, which the ring's registers hold as well
  always_ff @(posedge clk) begin
    if (reset) begin
      config_valid <= 1'b0;
      config_oldest_first <= 1'b0;
      config_dual_issue <= 1'b1;
      config_starve_limit <= 8'h10;
    end else if (config_capture) begin
      config_valid <= 1'b1;
      config_oldest_first <= config_snapshot[0];
      config_dual_issue <= config_snapshot[1];
      config_starve_limit <= config_snapshot[9:2];
    end else if (ring_hold_seen) begin
      config_valid <= 1'b1;
    end
  end

  // counters to the ring
  // the core reset leaves the handshake alone and the cleared counts are sent, and only the ring's hold
  // returns the request to zero
  logic count_request;
  logic count_request_seen;
  logic count_acknowledge;
  logic count_acknowledge_seen;
  logic count_send;
  logic count_capture;
  logic [255:0] count_snapshot;

  synchronizer count_acknowledge_sync (
    .clk      (clk),
    .data_in  (count_acknowledge),
    .data_out (count_acknowledge_seen)
  );

  assign count_send = !ring_hold_seen && count_acknowledge_seen == count_request;

  always_ff @(posedge clk) begin
    if (ring_hold_seen) begin
      count_request <= 1'b0;
    end else if (count_send) begin
      count_request <= !count_request;
    end
  end

  always_ff @(posedge clk) begin
    if (count_send) begin
      count_snapshot <= counters;
    end
  end

  synchronizer count_request_sync (
    .clk      (ring_clk),
    .data_in  (count_request),
    .data_out (count_request_seen)
  );

  always_ff @(posedge ring_clk) begin
    count_acknowledge <= count_request_seen;
  end

  assign count_capture = !crossing_hold && count_request_seen != count_acknowledge;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      shadow_valid <= 1'b0;
    end else if (count_capture) begin
      shadow_valid <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (count_capture) begin
      shadow <= count_snapshot;
    end
  end

endmodule
