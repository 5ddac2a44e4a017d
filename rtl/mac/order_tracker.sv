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
  localparam int FLUSH_DEPTH = 4;                    // a power of two, so the entry numbers wrap
  localparam int ENTRY_BITS = $clog2(FLUSH_DEPTH);
  localparam int HOLD_BITS = 6;
  localparam int HOLD_LIMIT = 2 ** HOLD_BITS - 1;

  logic [LANES-1:0] head_passed;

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
    logic                  hold;
    logic [HOLD_BITS-1:0]  stopped_retired_q;    // retired while the flush link is stopped
    logic [COUNT_BITS-1:0] in_flight;

    assign retired_q[i] = pointer_q;
    assign merge_here = merge_valid & (merge_lane == 2'(i));
    assign head_present = arrived_q != retired_q[i];
    assign head_acknowledged = acknowledged_q != retired_q[i];
    assign head_keyed = keyed_q[retired_q[i][INDEX_BITS-1:0]];
    assign head_merged = (merged_q != keyed_retired_q) | merge_here;
    assign retire = head_present & head_acknowledged & (~head_keyed | head_merged) & ~hold;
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

    // RETIRE HOLD
    // A FLUSH that meets a stopped link waits in the top with its counts taken,
    // where no passed bit follows it. While the link is stopped, a lane that the
    // head FLUSH has passed retires at most HOLD_LIMIT writes, so the waiting
    // FLUSH enters less than 128 writes behind the pointer.
    assign hold = ~flush_ready & (&stopped_retired_q) & head_passed[i];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stopped_retired_q <= '0;
      end else if (flush_ready) begin
        stopped_retired_q <= '0;
      end else if (retire && !(&stopped_retired_q)) begin
        stopped_retired_q <= stopped_retired_q + 1'b1;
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
  logic [19:0] flush_head;
  logic        flush_pop;

  input_queue #(
    .WIDTH (20),
    .DEPTH (FLUSH_DEPTH)
  ) u_flush_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .link_valid (flush_valid),
    .link_data  ({flush_tag, flush_domain}),
    .link_ready (flush_ready),
    .head_valid (flush_head_valid),
    .head_data  (flush_head),
    .next_valid (),
    .next_data  (),
    .pop        (flush_pop),
    .hold       (1'b0)
  );

  logic [3:0]  head_domain;
  logic [15:0] head_tag;

  assign head_domain = flush_head[3:0];
  assign head_tag = flush_head[19:4];

  // ============================================================ COUNT ENTRIES
  // The counts sit beside the queue, written by the queue's own rule, so that
  // every waiting FLUSH is compared with the pointers and not the head alone.

  logic                  count_valid_q;          // a FLUSH was taken last cycle
  logic [ENTRY_BITS-1:0] count_write_q;
  logic [ENTRY_BITS-1:0] count_read_q;
  logic [ENTRY_BITS:0]   count_used_q;
  logic [ENTRY_BITS-1:0] count_target;
  logic [ENTRY_BITS:0]   count_used;
  logic                  count_full;
  logic [31:0]           entry_counts  [FLUSH_DEPTH];
  logic [LANES-1:0]      entry_passed  [FLUSH_DEPTH];

  assign count_target = count_write_q + count_valid_q;
  assign count_used = count_used_q + count_valid_q;
  assign count_full = count_used == (ENTRY_BITS + 1)'(FLUSH_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid_q <= 1'b0;
      count_write_q <= '0;
      count_read_q <= '0;
      count_used_q <= '0;
    end else begin
      count_valid_q <= flush_valid;
      count_write_q <= count_target;
      count_read_q <= count_read_q + flush_pop;
      count_used_q <= count_used - flush_pop;
    end
  end

  // A passed bit is set once the lane's pointer reaches the count and then
  // holds, however far the pointer runs on. The sign of the 8-bit difference
  // is read only while the pointer is less than 128 from the count.
  for (genvar e = 0; e < FLUSH_DEPTH; e++) begin : g_entry
    logic             write_here;
    logic             count_clock;
    logic [31:0]      counts_q;
    logic [LANES-1:0] reached;
    logic [LANES-1:0] passed_q;

    assign write_here = ~count_full & (count_target == ENTRY_BITS'(e));

    clock_gate u_count_gate (
      .clk         (clk),
      .enable      (write_here),
      .test_enable (scan_en),
      .gated_clk   (count_clock)
    );

    always_ff @(posedge count_clock) begin
      counts_q <= flush_counts;
    end

    always_comb begin
      for (int i = 0; i < LANES; i++) begin
        logic [COUNT_BITS-1:0] ahead;
        ahead = retired_q[i] - counts_q[COUNT_BITS*i +: COUNT_BITS];
        reached[i] = ~ahead[COUNT_BITS-1];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        passed_q <= '0;
      end else if (write_here) begin
        passed_q <= '0;
      end else begin
        passed_q <= passed_q | reached;
      end
    end

    assign entry_counts[e] = counts_q;
    assign entry_passed[e] = passed_q;
  end

  assign head_passed = entry_passed[count_read_q];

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

  assign passed = &head_passed;

  // Writebacks in flight stay far below 128, so the sign of the difference is right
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

  // ============================================================ PROTOCOL CHECKS

  property p_entries_follow_queue;
    @(posedge clk) disable iff (!rst_n || !checks_armed) flush_head_valid == (count_used != '0);
  endproperty
  assert property (p_entries_follow_queue);

  // A FLUSH enters at most 64 writes ahead of each pointer, and at most the
  // hold limit and the link's few cycles behind it
  for (genvar i = 0; i < LANES; i++) begin : g_count_check
    logic [COUNT_BITS-1:0] arrival_ahead;

    assign arrival_ahead = retired_q[i] - entry_counts[count_write_q][COUNT_BITS*i +: COUNT_BITS];

    property p_count_in_reach;
      @(posedge clk) disable iff (!rst_n || !checks_armed)
        count_valid_q |-> (arrival_ahead <= COUNT_BITS'(HOLD_LIMIT + 4)) || (arrival_ahead >= COUNT_BITS'(256 - 64));
    endproperty
    assert property (p_count_in_reach);

    // Every waiting FLUSH that has not passed a lane stays at most 64 writes
    // ahead of its pointer, where the sign of the difference is right
    for (genvar e = 0; e < FLUSH_DEPTH; e++) begin : g_entry_check
      logic                  waiting;
      logic [COUNT_BITS-1:0] entry_ahead;

      assign waiting = {1'b0, ENTRY_BITS'(e) - count_read_q} < count_used
                     && !(count_valid_q && count_write_q == ENTRY_BITS'(e));
      assign entry_ahead = entry_counts[e][COUNT_BITS*i +: COUNT_BITS] - retired_q[i];

      property p_unpassed_in_reach;
        @(posedge clk) disable iff (!rst_n || !checks_armed)
          (waiting && !entry_passed[e][i]) |-> entry_ahead <= COUNT_BITS'(64);
      endproperty
      assert property (p_unpassed_in_reach);
    end
  end

  property p_writeback_expected;
    @(posedge clk) disable iff (!rst_n || !checks_armed) writeback_done |-> writeback_issued_q != writeback_acknowledged_q;
  endproperty
  assert property (p_writeback_expected);

  property p_writebacks_in_reach;
    @(posedge clk) disable iff (!rst_n || !checks_armed) !(writeback_issued_q - writeback_acknowledged_q >= COUNT_BITS'(128));
  endproperty
  assert property (p_writebacks_in_reach);

endmodule
