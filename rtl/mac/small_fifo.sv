// Small register FIFO with a registered head and one clock gate per entry.
module small_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      push,
  input  logic [WIDTH-1:0]          push_data,
  input  logic                      pop,
  output logic                      head_valid,
  output logic [WIDTH-1:0]          head_data,
  output logic [$clog2(DEPTH):0]    count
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

  logic [WIDTH-1:0]        entry_data [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [POINTER_BITS:0]   count_q;

  // ENTRIES
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [WIDTH-1:0] data_q;
    logic             entry_clock;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_pointer_q == POINTER_BITS'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data_q <= push_data;
    end

    assign entry_data[e] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      count_q <= count_q + push - pop;
    end
  end

  // HEAD REGISTER
  // The head is kept in a register of its own, so that a reader starts from a
  // flop. It takes a push into an empty queue, or the next entry on a pop.
  logic [WIDTH-1:0]        head_q;
  logic                    head_from_push;
  logic                    head_clock;
  logic [POINTER_BITS-1:0] next_read_pointer;

  assign head_from_push = push & ((count_q == '0) | ((count_q == (POINTER_BITS + 1)'(1)) & pop));
  assign next_read_pointer = read_pointer_q + 1'b1;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_from_push | pop),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_q <= head_from_push ? push_data : entry_data[next_read_pointer];
  end

  assign head_valid = count_q != '0;
  assign head_data = head_q;
  assign count = count_q;

  // PROTOCOL CHECKS
  property p_no_overflow;
    @(posedge clk) disable iff (!rst_n || !checks_armed) push |-> (count_q != (POINTER_BITS + 1)'(DEPTH)) || pop;
  endproperty
  assert property (p_no_overflow);

  property p_no_underflow;
    @(posedge clk) disable iff (!rst_n || !checks_armed) pop |-> count_q != '0;
  endproperty
  assert property (p_no_underflow);

endmodule
