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
  output logic          line_opened,
  output logic          line_started,
  output logic          line_valid,
  output logic [511:0]  line_data,
  output logic [55:0]   line_address,
  output logic [3:0]    line_domain,
  input  logic          line_grant
);

  // CHECK START
  // The checks start at the first reset, since from a random start the state before it means nothing.
  // Synthesis drops this register with the checks that read it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // LINK REGISTERS
  // The link's valid and last go into their own flops and nowhere else, so
  // every decision below starts from flops.
  logic valid_q;                            // a beat was taken last cycle
  logic last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= ct_valid;
    end
  end

  always_ff @(posedge clk) begin
    last_q <= ct_last;
  end

  // FLOW CONTROL
  // A beat may arrive two cycles after each cycle with the ready high. The
  // beat on the port is seen one cycle late, so the held beats and the beats
  // permitted in the last three cycles are counted against the two halves.
  logic       ready_q;
  logic [2:1] ready_history_q;
  logic       permitted;                    // a beat may be on the port now
  logic       low_held;
  logic       high_held;
  logic       low_held_q;
  logic       high_held_q;
  logic [2:0] reserved_beats;

  assign permitted = ready_history_q[2];
  assign low_held = low_held_q | (valid_q & ~last_q);
  assign high_held = high_held_q | (valid_q & last_q);
  assign reserved_beats = 3'(low_held) + 3'(high_held) + 3'(ready_q) + 3'(ready_history_q[1]) + 3'(ready_history_q[2]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      ready_history_q <= '0;
    end else begin
      ready_q <= ~throttle & (reserved_beats < 3'd2);
      ready_history_q <= {ready_history_q[1], ready_q};
    end
  end

  assign ct_ready = ready_q;

  // BEAT ORDER
  // Beats alternate between beat 0 and beat 1, so the half that the beat on
  // the port takes is known from the beats already seen.
  logic expect_high;
  logic expect_high_q;

  assign expect_high = valid_q ? ~last_q : expect_high_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_high_q <= 1'b0;
    end else begin
      expect_high_q <= expect_high;
    end
  end

  // LINE SLOT
  // Every permitted beat is written from the port into the beat register, whether it comes or
  // not, since a permit is given only while the register is free. Beat 0 moves on to the low
  // half in the next cycle, which stands at the AXI master's data multiplexer, and beat 1 waits
  // in the beat register for the grant. Only one 256-bit beat per lane then crosses the
  // partition, and the line is complete in the same cycle as before.
  logic [255:0] beat_q;
  logic [255:0] low_q;
  logic [55:0]  address_q;
  logic [3:0]   domain_q;
  logic         beat_clock;
  logic         address_clock;
  logic         low_clock;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (permitted),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (permitted & ~expect_high),
    .test_enable (scan_en),
    .gated_clk   (address_clock)
  );

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (valid_q & ~last_q),
    .test_enable (scan_en),
    .gated_clk   (low_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_q <= ct_data;
  end

  always_ff @(posedge address_clock) begin
    address_q <= ct_addr;
    domain_q <= ct_domain;
  end

  always_ff @(posedge low_clock) begin
    low_q <= beat_q;
  end

  // A grant takes the whole line in the cycle it is offered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_held_q <= 1'b0;
      high_held_q <= 1'b0;
    end else begin
      low_held_q <= low_held & ~line_grant;
      high_held_q <= high_held & ~line_grant;
    end
  end

  assign arrival = valid_q & last_q;
  assign arrival_keyed = domain_q != 4'd0;

  assign line_opened = valid_q & ~last_q;
  assign line_started = low_held;
  assign line_valid = high_held;
  assign line_data = {beat_q, low_q};
  assign line_address = address_q;
  assign line_domain = domain_q;

  // PROTOCOL CHECKS
  property p_beat_permitted;
    @(posedge clk) disable iff (!rst_n || !checks_armed) ct_valid |-> permitted;
  endproperty
  assert property (p_beat_permitted);

  property p_beat_order;
    @(posedge clk) disable iff (!rst_n || !checks_armed) valid_q |-> last_q == expect_high_q;
  endproperty
  assert property (p_beat_order);

  property p_beat_has_room;
    @(posedge clk) disable iff (!rst_n || !checks_armed) (valid_q && !last_q) |-> !low_held_q;
  endproperty
  assert property (p_beat_has_room);

  property p_beats_paired;
    @(posedge clk) disable iff (!rst_n || !checks_armed) (valid_q && last_q) |-> low_held_q && !high_held_q;
  endproperty
  assert property (p_beats_paired);

endmodule
