// Queue behind a link whose sender sees the ready one cycle late.
module input_queue #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // LINK
  input  logic             link_valid,
  input  logic [WIDTH-1:0] link_data,
  output logic             link_ready,

  // QUEUE HEAD
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             next_valid,          // an entry behind the head
  output logic [WIDTH-1:0] next_data,
  input  logic             pop,
  input  logic             hold                 // keep the ready low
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

  localparam int POINTER_BITS = $clog2(DEPTH);

  // ENTRIES
  logic [WIDTH-1:0]        entry_data [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [POINTER_BITS:0]   count_q;

  logic                    valid_q;             // a transfer was taken last cycle
  logic [POINTER_BITS-1:0] target;              // entry that the port writes now
  logic [POINTER_BITS:0]   count;
  logic                    full;

  // The link valid goes into its own flop alone. The transfer of the last
  // cycle is counted from that flop, and the port then writes the next entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= link_valid;
    end
  end

  assign target = !valid_q ? write_pointer_q
                : (write_pointer_q == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer_q + 1'b1;
  assign count = count_q + valid_q;
  assign full = count == (POINTER_BITS + 1)'(DEPTH);

  // The free entry at the target takes the port in every cycle
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [WIDTH-1:0] data_q;
    logic             entry_clock;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (~full & (target == POINTER_BITS'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data_q <= link_data;
    end

    assign entry_data[e] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      write_pointer_q <= target;
      if (pop) begin
        read_pointer_q <= (read_pointer_q == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer_q + 1'b1;
      end
      count_q <= count - pop;
    end
  end

  assign head_valid = count != '0;
  assign head_data = entry_data[read_pointer_q];
  assign next_valid = count > (POINTER_BITS + 1)'(1);
  assign next_data = entry_data[(read_pointer_q == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer_q + 1'b1];

  // FLOW CONTROL
  // A transfer may arrive two cycles after each cycle with the ready high,
  // so the transfers already permitted are counted against the free entries.
  logic       ready_q;
  logic [2:1] ready_history_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      ready_history_q <= '0;
    end else begin
      ready_q <= ~hold & ((int'(count) + int'(ready_q) + int'(ready_history_q[1]) + int'(ready_history_q[2])) < DEPTH);
      ready_history_q <= {ready_history_q[1], ready_q};
    end
  end

  assign link_ready = ready_q;

  // PROTOCOL CHECKS
  property p_no_overflow;
    @(posedge clk) disable iff (!rst_n || !checks_armed) link_valid |-> !full;
  endproperty
  assert property (p_no_overflow);

endmodule
