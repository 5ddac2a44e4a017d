// Ingress register slice and packet decode of the write engine.
module ingress_stage
  import we_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // INGRESS PORT
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [511:0] in_data,
  input  logic [55:0]  in_addr,
  input  logic [3:0]   in_domain,
  input  logic [3:0]   in_opcode,

  // TO THE STAGING QUEUE
  input  logic         ready_next,        // room and no staging read two cycles ahead
  input  logic [5:0]   entry_index,       // staging entry given to an accepted packet
  output logic         accept,
  output logic         packet_ok,
  output logic         slice_valid,
  output logic [5:0]   slice_index,
  output logic [511:0] slice_data
);

  logic ready_flop;
  logic slice_clk;
  logic domain_keyed;
  logic domain_known;
  logic register_known;

  // READY
  // The flop resets to one because the queue is empty after reset. The port
  // itself stays low until the synchronized reset is released.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_flop <= 1'b1;
    end else begin
      ready_flop <= ready_next;
    end
  end

  assign in_ready = ready_flop & rst_n;
  assign accept   = in_valid & in_ready;

  // DECODE
  assign domain_known   = in_domain <= 4'(LAST_DOMAIN);
  assign domain_keyed   = domain_known & (in_domain != 4'd0);
  assign register_known = in_addr[7:0] == REG_MAC_BASE;

  always_comb begin
    case (in_opcode)
      OP_WRITE:     packet_ok = domain_known;
      OP_FLUSH:     packet_ok = domain_known;
      OP_KEY_LOAD:  packet_ok = domain_keyed;
      OP_REG_WRITE: packet_ok = domain_keyed & register_known;
      default:      packet_ok = 1'b0;
    endcase
  end

  // DATA SLICE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
    end else begin
      slice_valid <= accept;
    end
  end

  clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    slice_index <= entry_index;
    slice_data  <= in_data;
  end

endmodule
