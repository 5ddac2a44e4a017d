// Small register FIFO with a visible head and one clock gate per entry.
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

  assign head_valid = count_q != '0;
  assign head_data = entry_data[read_pointer_q];
  assign count = count_q;

  // PROTOCOL CHECKS
  property p_no_overflow;
    @(posedge clk) disable iff (!rst_n) push |-> (count_q != (POINTER_BITS + 1)'(DEPTH)) || pop;
  endproperty
  assert property (p_no_overflow);

  property p_no_underflow;
    @(posedge clk) disable iff (!rst_n) pop |-> count_q != '0;
  endproperty
  assert property (p_no_underflow);

endmodule
