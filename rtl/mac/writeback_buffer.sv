// One MAC line writeback: four quarter reads of one way, then the line waits for the AXI master.
module writeback_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // OWNER OPERATION
  input  logic         reserve,             // issued an operation that may write back
  input  logic         decide,              // owner in stage 2
  input  logic         release_now,         // owner writes nothing back and reads nothing
  input  logic         skip,                // owner reads but writes nothing back
  input  logic         line_load,           // owner in stage 3
  input  logic [57:0]  load_line,
  input  logic         read_start,
  input  logic [1:0]   read_start_way,
  input  logic [5:0]   read_start_set,

  // DATA SRAMS
  output logic         read_now,
  output logic [1:0]   read_way,
  output logic [5:0]   read_set,
  output logic [1:0]   read_step,
  input  logic [127:0] read_data,            // quarter read one cycle earlier

  // AXI MASTER
  output logic         free,
  output logic         ready,
  output logic [511:0] line_data,
  output logic [57:0]  line_address,
  input  logic         grant
);

  localparam logic [1:0] BUFFER_FREE     = 2'd0;
  localparam logic [1:0] BUFFER_RESERVED = 2'd1;
  localparam logic [1:0] BUFFER_USED     = 2'd2;
  localparam logic [1:0] BUFFER_READY    = 2'd3;

  // READ SEQUENCE
  logic       active_q;
  logic [1:0] way_q;
  logic [5:0] set_q;
  logic [1:0] step_q;

  assign read_now = read_start | active_q;
  assign read_way = active_q ? way_q : read_start_way;
  assign read_set = active_q ? set_q : read_start_set;
  assign read_step = active_q ? step_q : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      step_q <= '0;
    end else if (read_now) begin
      active_q <= read_step != 2'd3;
      step_q <= read_step + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      way_q <= read_start_way;
      set_q <= read_start_set;
    end
  end

  // CAPTURE
  logic         capture_valid_q;
  logic [1:0]   capture_quarter_q;
  logic [127:0] quarter [4];
  logic         last_capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    capture_quarter_q <= read_step;
  end

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    logic         quarter_clock;
    logic [127:0] quarter_q;

    clock_gate u_quarter_gate (
      .clk         (clk),
      .enable      (capture_valid_q & (capture_quarter_q == 2'(q))),
      .test_enable (scan_en),
      .gated_clk   (quarter_clock)
    );

    always_ff @(posedge quarter_clock) begin
      quarter_q <= read_data;
    end

    assign quarter[q] = quarter_q;
  end

  assign last_capture = capture_valid_q & (capture_quarter_q == 2'd3);

  // STATE
  // A walk keeps the buffer until its reads are done even when the line does
  // not qualify, so the next owner's captures never overlap its own.
  logic [1:0]  state_q;
  logic        skip_q;
  logic [57:0] line_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= BUFFER_FREE;
      skip_q <= 1'b0;
    end else begin
      case (state_q)
        BUFFER_FREE: begin
          if (reserve) begin
            state_q <= BUFFER_RESERVED;
          end
        end
        BUFFER_RESERVED: begin
          if (decide && release_now) begin
            state_q <= BUFFER_FREE;
          end else if (decide) begin
            state_q <= BUFFER_USED;
            skip_q <= skip;
          end
        end
        BUFFER_USED: begin
          if (last_capture) begin
            state_q <= skip_q ? BUFFER_FREE : BUFFER_READY;
          end
        end
        default: begin
          if (grant) begin
            state_q <= BUFFER_FREE;
          end
        end
      endcase
    end
  end

  logic line_clock;

  // The line is registered a cycle after the decision, which is still
  // ahead of the first quarter capture
  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_load),
    .test_enable (scan_en),
    .gated_clk   (line_clock)
  );

  always_ff @(posedge line_clock) begin
    line_q <= load_line;
  end

  assign free = state_q == BUFFER_FREE;
  assign ready = state_q == BUFFER_READY;
  assign line_data = {quarter[3], quarter[2], quarter[1], quarter[0]};
  assign line_address = line_q;

endmodule
