// Ciphertext input of one lane: two-beat line assembly in two line slots.
module line_buffer (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // CIPHERTEXT LINK
  input  logic          ct_valid,
  output logic          ct_ready,
  input  logic [255:0]  ct_data,
  input  logic          ct_last,
  input  logic [55:0]   ct_addr,
  input  logic [3:0]    ct_domain,

  // ORDERING TRACKER
  input  logic          throttle,
  output logic          arrival,
  output logic          arrival_keyed,

  // AXI MASTER
  output logic          line_valid,
  output logic          line_slot,
  output logic [1023:0] line_data,
  output logic [55:0]   line_address,
  output logic [3:0]    line_domain,
  input  logic          line_grant
);

  // LINE SLOTS
  logic [511:0] slot_data    [2];
  logic [55:0]  slot_address [2];
  logic [3:0]   slot_domain  [2];
  logic [1:0]   low_full_q;                // beat 0 held
  logic [1:0]   full_q;                    // both beats held
  logic         write_slot_q;
  logic         read_slot_q;
  logic         write_low;
  logic         write_high;

  // Beats go straight from the port into the slots
  assign write_low = ct_valid & ~ct_last;
  assign write_high = ct_valid & ct_last;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic [255:0] low_q;
    logic [255:0] high_q;
    logic [55:0]  address_q;
    logic [3:0]   domain_q;
    logic         low_clock;
    logic         high_clock;
    logic low_enable;
    logic high_enable;

    assign low_enable = write_low & (write_slot_q == s[0]);
    assign high_enable = write_high & (write_slot_q == s[0]);

    clock_gate u_low_gate (
      .clk         (clk),
      .enable      (low_enable),
      .test_enable (scan_en),
      .gated_clk   (low_clock)
    );

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      (high_enable),
      .test_enable (scan_en),
      .gated_clk   (high_clock)
    );

    always_ff @(posedge low_clock) begin
      low_q <= ct_data;
      address_q <= ct_addr;
      domain_q <= ct_domain;
    end

    always_ff @(posedge high_clock) begin
      high_q <= ct_data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        low_full_q[s] <= 1'b0;
        full_q[s] <= 1'b0;
      end else begin
        if (low_enable) begin
          low_full_q[s] <= 1'b1;
        end else if (line_grant && read_slot_q == s[0]) begin
          low_full_q[s] <= 1'b0;
        end
        if (high_enable) begin
          full_q[s] <= 1'b1;
        end else if (line_grant && read_slot_q == s[0]) begin
          full_q[s] <= 1'b0;
        end
      end
    end

    assign slot_data[s] = {high_q, low_q};
    assign slot_address[s] = address_q;
    assign slot_domain[s] = domain_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot_q <= 1'b0;
      read_slot_q <= 1'b0;
    end else begin
      if (write_high) begin
        write_slot_q <= ~write_slot_q;
      end
      if (line_grant) begin
        read_slot_q <= ~read_slot_q;
      end
    end
  end

  logic arrival_q;
  logic arrival_keyed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_q <= 1'b0;
    end else begin
      arrival_q <= write_high;
    end
  end

  always_ff @(posedge clk) begin
    if (write_high) begin
      arrival_keyed_q <= ct_domain != 4'd0;
    end
  end

  assign arrival = arrival_q;
  assign arrival_keyed = arrival_keyed_q;

  assign line_valid = full_q[read_slot_q];
  assign line_slot = read_slot_q;
  assign line_data = {slot_data[1], slot_data[0]};
  assign line_address = slot_address[read_slot_q];
  assign line_domain = slot_domain[read_slot_q];

  // FLOW CONTROL
  // A beat may arrive two cycles after each cycle with the ready high, so
  // the beats already permitted are counted against the free halves.
  logic       ready_q;
  logic [2:1] ready_history_q;
  logic [2:0] stored_beats;
  logic [2:0] permitted_beats;

  assign stored_beats = 3'(low_full_q[0]) + 3'(low_full_q[1]) + 3'(full_q[0]) + 3'(full_q[1]);
  assign permitted_beats = 3'(ready_q) + 3'(ready_history_q[1]) + 3'(ready_history_q[2]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      ready_history_q <= '0;
    end else begin
      ready_q <= ~throttle & ((4'(stored_beats) + 4'(permitted_beats)) < 4'd4);
      ready_history_q <= {ready_history_q[1], ready_q};
    end
  end

  assign ct_ready = ready_q & rst_n;

  // PROTOCOL CHECKS
  property p_beat_has_room;
    @(posedge clk) disable iff (!rst_n) write_low |-> !low_full_q[write_slot_q];
  endproperty
  assert property (p_beat_has_room);

  property p_beats_paired;
    @(posedge clk) disable iff (!rst_n) write_high |-> low_full_q[write_slot_q] && !full_q[write_slot_q];
  endproperty
  assert property (p_beats_paired);

endmodule
