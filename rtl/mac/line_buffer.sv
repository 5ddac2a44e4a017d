// Ciphertext input of one lane: two-beat line assembly in one line slot.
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
  output logic [511:0]  line_data,
  output logic [55:0]   line_address,
  output logic [3:0]    line_domain,
  input  logic          line_grant
);

  // LINE SLOT
  logic [255:0] low_q;
  logic [255:0] high_q;
  logic [55:0]  address_q;
  logic [3:0]   domain_q;
  logic         low_full_q;                 // beat 0 held
  logic         full_q;                     // both beats held
  logic         write_low;
  logic         write_high;
  logic         low_clock;
  logic         high_clock;

  // Beats go straight from the port into the slot
  assign write_low = ct_valid & ~ct_last;
  assign write_high = ct_valid & ct_last;

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (write_low),
    .test_enable (scan_en),
    .gated_clk   (low_clock)
  );

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (write_high),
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
      low_full_q <= 1'b0;
      full_q <= 1'b0;
    end else begin
      if (write_low) begin
        low_full_q <= 1'b1;
      end else if (line_grant) begin
        low_full_q <= 1'b0;
      end
      if (write_high) begin
        full_q <= 1'b1;
      end else if (line_grant) begin
        full_q <= 1'b0;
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

  assign line_valid = full_q;
  assign line_data = {high_q, low_q};
  assign line_address = address_q;
  assign line_domain = domain_q;

  // FLOW CONTROL
  // A beat may arrive two cycles after each cycle with the ready high. The
  // beats so permitted in the last two cycles and the beat on the port now
  // are counted against the two halves.
  logic       ready_q;
  logic       ready_last_q;
  logic [2:0] taken_beats;

  assign taken_beats = 3'(low_full_q) + 3'(full_q) + 3'(ct_valid) + 3'(ready_q) + 3'(ready_last_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      ready_last_q <= 1'b0;
    end else begin
      ready_q <= ~throttle & (taken_beats < 3'd2);
      ready_last_q <= ready_q;
    end
  end

  assign ct_ready = ready_q;

  // PROTOCOL CHECKS
  property p_beat_has_room;
    @(posedge clk) disable iff (!rst_n) write_low |-> !low_full_q;
  endproperty
  assert property (p_beat_has_room);

  property p_beats_paired;
    @(posedge clk) disable iff (!rst_n) write_high |-> low_full_q && !full_q;
  endproperty
  assert property (p_beats_paired);

endmodule
