// In-order retirement of each lane's writes, FLUSH sequencing and per-domain error flags.
module order_tracker
  import we_pkg::*;
#(
  parameter int WINDOW = 32                 // writes in flight per lane
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // LINE BUFFERS
  input  logic [LANES-1:0]   arrival,
  input  logic [LANES-1:0]   arrival_keyed,
  output logic [LANES-1:0]   throttle,

  // AXI MASTER
  input  logic               data_done_valid,
  input  logic [1:0]         data_done_lane,
  input  logic [3:0]         data_done_domain,
  input  logic               data_done_error,
  input  logic               writeback_done,

  // MAC CACHE
  input  logic               merge_valid,
  input  logic [1:0]         merge_lane,
  input  logic [DOMAINS-1:0] error_domains,
  input  logic               writeback_commit,
  output logic               walk_start,
  output logic [3:0]         walk_domain,
  input  logic               walk_done,

  // FLUSH LINK
  input  logic               flush_valid,
  output logic               flush_ready,
  input  logic [3:0]         flush_domain,
  input  logic [15:0]        flush_tag,
  input  logic [31:0]        flush_counts,

  // COMPLETION LINK
  output logic               cpl_valid,
  input  logic               cpl_ready,
  output logic [15:0]        cpl_tag,
  output logic [3:0]         cpl_domain,
  output logic               cpl_status           // status bit 1: OK and MEMORY_ERROR differ in it alone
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

  localparam int INDEX_BITS = $clog2(WINDOW);

  // ============================================================ RETIRE POINTERS
  // Writes are numbered by arrival. Data responses and merges come back in
  // order within a lane, so counters stand for them; only the keyed flag of
  // each write in flight needs a bit.

  logic [COUNT_BITS-1:0] retired_q [LANES];

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [COUNT_BITS-1:0] pointer_q;
    logic [COUNT_BITS-1:0] arrived_q;
    logic [COUNT_BITS-1:0] acknowledged_q;
    logic [COUNT_BITS-1:0] merged_q;
    logic [COUNT_BITS-1:0] keyed_retired_q;
    logic [WINDOW-1:0]     keyed_q;
    logic                  throttle_q;
    logic                  head_present;
    logic                  head_acknowledged;
    logic                  head_keyed;
    logic                  head_merged;
    logic                  merge_here;
    logic                  retire;
    logic [COUNT_BITS-1:0] in_flight;

    assign retired_q[i] = pointer_q;
    assign merge_here = merge_valid & (merge_lane == 2'(i));
    assign head_present = arrived_q != retired_q[i];
    assign head_acknowledged = acknowledged_q != retired_q[i];
    assign head_keyed = keyed_q[retired_q[i][INDEX_BITS-1:0]];
    assign head_merged = (merged_q != keyed_retired_q) | merge_here;
    assign retire = head_present & head_acknowledged & (~head_keyed | head_merged);
    assign in_flight = arrived_q - retired_q[i];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arrived_q <= '0;
        acknowledged_q <= '0;
        merged_q <= '0;
        keyed_retired_q <= '0;
        pointer_q <= '0;
        keyed_q <= '0;
        throttle_q <= 1'b0;
      end else begin
        if (arrival[i]) begin
          arrived_q <= arrived_q + 1'b1;
          keyed_q[arrived_q[INDEX_BITS-1:0]] <= arrival_keyed[i];
        end
        if (data_done_valid && data_done_lane == 2'(i)) begin
          acknowledged_q <= acknowledged_q + 1'b1;
        end
        if (merge_here) begin
          merged_q <= merged_q + 1'b1;
        end
        if (retire) begin
          pointer_q <= pointer_q + 1'b1;
          keyed_retired_q <= keyed_retired_q + head_keyed;
        end
        // Two more lines can arrive after the stop reaches the line buffer
        throttle_q <= int'(in_flight) >= WINDOW - 4;
      end
    end

    assign throttle[i] = throttle_q;

    // PROTOCOL CHECKS
    property p_window;
      @(posedge clk) disable iff (!rst_n || !checks_armed) int'(in_flight) <= WINDOW;
    endproperty
    assert property (p_window);

    property p_response_expected;
      @(posedge clk) disable iff (!rst_n || !checks_armed) (data_done_valid && data_done_lane == 2'(i)) |-> acknowledged_q != arrived_q;
    endproperty
    assert property (p_response_expected);
  end

  // ============================================================ FLUSH QUEUE

  logic        flush_head_valid;
  logic [51:0] flush_head;
  logic        flush_pop;

  input_queue #(
    .WIDTH (52),
    .DEPTH (4)
  ) u_flush_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .link_valid (flush_valid),
    .link_data  ({flush_counts, flush_tag, flush_domain}),
    .link_ready (flush_ready),
    .head_valid (flush_head_valid),
    .head_data  (flush_head),
    .pop        (flush_pop),
    .hold       (1'b0)
  );

  logic [3:0]  head_domain;
  logic [15:0] head_tag;
  logic [31:0] head_counts;

  assign head_domain = flush_head[3:0];
  assign head_tag = flush_head[19:4];
  assign head_counts = flush_head[51:20];

  // ============================================================ WRITEBACK COUNTS

  logic [COUNT_BITS-1:0] writeback_issued_q;
  logic [COUNT_BITS-1:0] writeback_acknowledged_q;
  logic [COUNT_BITS-1:0] drain_target_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_issued_q <= '0;
      writeback_acknowledged_q <= '0;
    end else begin
      writeback_issued_q <= writeback_issued_q + writeback_commit;
      writeback_acknowledged_q <= writeback_acknowledged_q + writeback_done;
    end
  end

  // ============================================================ ERROR FLAGS

  logic [DOMAINS-1:0] error_q;
  logic [DOMAINS-1:0] error_set;
  logic [DOMAINS-1:0] error_clear;

  always_comb begin
    error_set = error_domains;
    if (data_done_valid && data_done_error && data_done_domain < 4'(DOMAINS)) begin
      error_set[data_done_domain] = 1'b1;
    end
  end

  // An error arriving in the completion cycle stays for the next FLUSH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_q <= '0;
    end else begin
      error_q <= (error_q & ~error_clear) | error_set;
    end
  end

  // ============================================================ FLUSH SEQUENCE

  localparam logic [2:0] FLUSH_IDLE     = 3'd0;
  localparam logic [2:0] FLUSH_RETIRE   = 3'd1;
  localparam logic [2:0] FLUSH_WALK     = 3'd2;
  localparam logic [2:0] FLUSH_DRAIN    = 3'd3;
  localparam logic [2:0] FLUSH_COMPLETE = 3'd4;

  logic [2:0] flush_state_q;
  logic       walk_start_q;
  logic       passed;
  logic       drained;
  logic       cpl_ready_q;
  logic       cpl_valid_q;
  logic [15:0] cpl_tag_q;
  logic [3:0]  cpl_domain_q;
  logic        cpl_status_q;

  // Each lane's pointer has passed the FLUSH's count (modulo 256)
  always_comb begin
    passed = 1'b1;
    for (int i = 0; i < LANES; i++) begin
      logic [COUNT_BITS-1:0] ahead;
      ahead = retired_q[i] - head_counts[8*i +: 8];
      passed = passed & ~ahead[COUNT_BITS-1];
    end
  end

  logic [COUNT_BITS-1:0] drain_left;

  assign drain_left = writeback_acknowledged_q - drain_target_q;
  assign drained = ~drain_left[COUNT_BITS-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state_q <= FLUSH_IDLE;
      walk_start_q <= 1'b0;
      drain_target_q <= '0;
      cpl_valid_q <= 1'b0;
      cpl_ready_q <= 1'b0;
    end else begin
      walk_start_q <= 1'b0;
      cpl_valid_q <= 1'b0;
      cpl_ready_q <= cpl_ready;
      case (flush_state_q)
        FLUSH_IDLE: begin
          if (flush_head_valid) begin
            flush_state_q <= FLUSH_RETIRE;
          end
        end
        FLUSH_RETIRE: begin
          if (passed) begin
            flush_state_q <= FLUSH_WALK;
            walk_start_q <= 1'b1;
          end
        end
        FLUSH_WALK: begin
          if (walk_done) begin
            flush_state_q <= FLUSH_DRAIN;
            drain_target_q <= writeback_issued_q + writeback_commit;
          end
        end
        FLUSH_DRAIN: begin
          if (drained) begin
            flush_state_q <= FLUSH_COMPLETE;
          end
        end
        default: begin
          // The top sees this link's ready two cycles late, like any sender
          if (cpl_ready_q) begin
            flush_state_q <= FLUSH_IDLE;
            cpl_valid_q <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (flush_state_q == FLUSH_COMPLETE && cpl_ready_q) begin
      cpl_tag_q <= head_tag;
      cpl_domain_q <= head_domain;
      cpl_status_q <= (head_domain < 4'(DOMAINS) && error_q[head_domain]) ? STATUS_MEMORY_ERROR[1] : STATUS_OK[1];
    end
  end

  always_comb begin
    error_clear = '0;
    if (flush_state_q == FLUSH_COMPLETE && cpl_ready_q && head_domain < 4'(DOMAINS)) begin
      error_clear[head_domain] = 1'b1;
    end
  end

  assign flush_pop = (flush_state_q == FLUSH_COMPLETE) & cpl_ready_q;
  assign walk_start = walk_start_q;
  assign walk_domain = head_domain;

  assign cpl_valid = cpl_valid_q;
  assign cpl_tag = cpl_tag_q;
  assign cpl_domain = cpl_domain_q;
  assign cpl_status = cpl_status_q;

endmodule
