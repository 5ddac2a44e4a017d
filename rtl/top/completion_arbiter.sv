// Completion queue merging the distributor and the ordering tracker onto the cpl_ port.
module completion_arbiter
  import we_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // DISTRIBUTOR
  input  logic        dist_valid,
  output logic        dist_ready,
  input  logic [3:0]  dist_opcode,
  input  logic [3:0]  dist_domain,
  input  logic [1:0]  dist_status,
  input  logic [15:0] dist_tag,

  // ORDERING TRACKER, FLUSH ONLY
  input  logic        mac_valid,
  output logic        mac_ready,
  input  logic [3:0]  mac_domain,
  input  logic [1:0]  mac_status,
  input  logic [15:0] mac_tag,

  // COMPLETION PORT
  output logic        cpl_valid,
  input  logic        cpl_ready,
  output logic [3:0]  cpl_opcode,
  output logic [3:0]  cpl_domain,
  output logic [1:0]  cpl_status,
  output logic [15:0] cpl_tag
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

  localparam int ENTRIES = 4;

  // TRACKER QUEUE
  logic [21:0] entry [ENTRIES];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic        ready_1;                   // mac_ready one cycle ago
  logic        ready_2;                   // mac_ready two cycles ago
  logic        queue_valid;
  logic        queue_pop;

  // OUTPUT REGISTER
  logic        output_valid;
  logic        output_load;
  logic        take_queue;
  logic        take_dist;
  logic        turn;                      // 1 prefers the distributor

  // Every valid cycle of the tracker's link is a completion. A ready high in
  // cycle c lets one arrive in c + 2, so the readies of the last two cycles
  // and the current one are counted against the free entries.
  always_ff @(posedge clk) begin
    if (mac_valid) begin
      entry[write_pointer] <= {mac_domain, mac_status, mac_tag};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      mac_ready     <= 1'b0;
      ready_1       <= 1'b0;
      ready_2       <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 2'(mac_valid);
      read_pointer  <= read_pointer + 2'(queue_pop);
      count         <= count + 3'(mac_valid) - 3'(queue_pop);
      mac_ready     <= (int'(count) + int'(mac_ready) + int'(ready_1) + int'(ready_2)) < ENTRIES;
      ready_1       <= mac_ready;
      ready_2       <= ready_1;
    end
  end

  assign queue_valid = count != '0;

  // ARBITRATION
  // The two sources take turns when both wait; their relative order is free.
  assign output_load = !output_valid | cpl_ready;
  assign take_queue  = output_load & queue_valid & (!turn | !dist_valid);
  assign take_dist   = output_load & dist_valid & (turn | !queue_valid);
  assign queue_pop   = take_queue;
  assign dist_ready  = output_load & (turn | !queue_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      turn         <= 1'b1;
    end else begin
      if (output_load) begin
        output_valid <= take_queue | take_dist;
      end
      if (take_queue | take_dist) begin
        turn <= take_queue;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_dist) begin
      cpl_opcode <= dist_opcode;
      cpl_domain <= dist_domain;
      cpl_status <= dist_status;
      cpl_tag    <= dist_tag;
    end else if (take_queue) begin
      cpl_opcode <= OP_FLUSH;
      {cpl_domain, cpl_status, cpl_tag} <= entry[read_pointer];
    end
  end

  // PORT
  assign cpl_valid = output_valid & rst_n;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      tracker_queue_room : assert (!mac_valid || (count < 3'(ENTRIES)) || queue_pop);
    end
  end

endmodule
