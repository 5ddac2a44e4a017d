// Single-beat AXI4 master for data lines, MAC line writebacks and MAC line fills.
module axi_master
  import we_pkg::*;
#(
  parameter int DATA_OUTSTANDING = 32      // ID 0 writes in flight
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // DATA LINES
  input  logic [LANES-1:0]      line_opened,        // beat 0 arrived
  input  logic [LANES-1:0]      line_started,       // beat 0 held
  input  logic [LANES-1:0]      line_valid,         // both beats held
  input  logic [LANES*512-1:0]  line_data,
  input  logic [LANES*56-1:0]   line_address,
  input  logic [LANES*4-1:0]    line_domain,
  output logic [LANES-1:0]      line_grant,

  // MAC LINE WRITEBACK
  input  logic                  writeback_valid,
  input  logic                  writeback_head,     // buffer of the next writeback
  input  logic [1023:0]         writeback_data,     // both buffers
  input  logic [57:0]           writeback_address,
  output logic                  writeback_grant,

  // MAC LINE FILL
  input  logic                  fill_valid,
  input  logic [57:0]           fill_address,
  output logic                  fill_grant,

  // RESPONSES
  output logic                  data_done_valid,
  output logic [1:0]            data_done_lane,
  output logic [3:0]            data_done_domain,
  output logic                  data_done_error,
  output logic                  writeback_done_valid,
  output logic                  writeback_done_error,
  output logic                  fill_data_valid,
  output logic [511:0]          fill_data,
  output logic                  fill_error,
  input  logic                  fill_data_taken,

  // AXI4 MASTER
  output logic [0:0]            m_axi_awid,
  output logic [63:6]           m_axi_awaddr,
  output logic [2:1]            m_axi_awsize,
  output logic [0:0]            m_axi_awburst,
  output logic                  m_axi_awvalid,
  input  logic                  m_axi_awready,
  output logic [511:0]          m_axi_wdata,
  output logic [63:0]           m_axi_wstrb,
  output logic                  m_axi_wlast,
  output logic                  m_axi_wvalid,
  input  logic                  m_axi_wready,
  input  logic [3:0]            m_axi_bid,
  input  logic [1:0]            m_axi_bresp,
  input  logic                  m_axi_bvalid,
  output logic                  m_axi_bready,
  output logic                  m_axi_arid,         // ID bit 1
  output logic [63:6]           m_axi_araddr,
  output logic [2:1]            m_axi_arsize,
  output logic [0:0]            m_axi_arburst,
  output logic                  m_axi_arvalid,
  input  logic                  m_axi_arready,
  input  logic [3:0]            m_axi_rid,
  input  logic [511:0]          m_axi_rdata,
  input  logic [1:0]            m_axi_rresp,
  input  logic                  m_axi_rlast,
  input  logic                  m_axi_rvalid,
  output logic                  m_axi_rready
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

  localparam int SOURCES = LANES + 1;      // lanes, then the writeback
  localparam int DATA_SOURCES = LANES + 2; // lanes, then both writeback buffers
  localparam int POINTER_BITS = $clog2(DATA_OUTSTANDING);

  // WRITE ISSUE REGISTERS
  logic                    aw_valid_q;
  logic                    w_valid_q;
  logic                    aw_writeback_q;
  logic [57:0]             aw_line_q;
  logic [DATA_SOURCES-1:0] w_source_q;     // data multiplexer select: order head, else the next lane
  logic [DATA_SOURCES-1:0] order_next_q;   // second write waiting for W
  logic [1:0]              order_count_q;  // writes issued on AW whose data are not yet taken
  logic [511:0]            w_data_q;

  // DATA RESPONSE QUEUE
  logic [5:0]              pending_entry [DATA_OUTSTANDING];   // domain, lane
  logic [POINTER_BITS-1:0] pending_write_pointer;
  logic [POINTER_BITS-1:0] pending_read_pointer;
  logic [POINTER_BITS:0]   pending_count;
  logic                    pending_full;

  // ARBITRATION
  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] grant;
  logic [SOURCES-1:0] last_grant_q;
  logic [SOURCES-1:0] request_after;
  logic [SOURCES-1:0] grant_after;
  logic [SOURCES-1:0] grant_any;
  logic               issue_free;
  logic               direct;
  logic               issue;

  assign pending_full = pending_count[POINTER_BITS];

  // ISSUED WRITES
  // Up to two writes may wait on AW order for their W beat. Each source has
  // at most one of them, because a line slot or a writeback buffer is freed
  // only when its data are taken.
  logic                    order_empty;
  logic                    order_full;
  logic [DATA_SOURCES-1:0] ordered;        // sources of the waiting writes
  logic [LANES-1:0]        line_issued;

  assign order_empty = order_count_q == 2'd0;
  assign order_full = order_count_q == 2'd2;
  assign ordered = (w_source_q & {DATA_SOURCES{~order_empty}}) | (order_next_q & {DATA_SOURCES{order_full}});
  assign line_issued = ordered[LANES-1:0];

  // SAME-LINE ORDER
  // Two lines of one address reach memory in acceptance order. They may come
  // from different lanes, but the distributor lets beat 0 of a later line
  // leave its lane only after beat 0 of every earlier one has left, so beat 0
  // arrives here in acceptance order. A line waits while another lane holds
  // an older line of its address that is not yet issued. The addresses are
  // compared in the cycle that beat 0 arrives, and the result is registered
  // before the line can be complete.
  logic [LANES-1:0] line_blocked;
  logic [LANES-1:0] older_same_q [LANES];  // lane j holds an older line of lane i's address

  for (genvar i = 0; i < LANES; i++) begin : g_order
    for (genvar j = 0; j < LANES; j++) begin : g_other
      logic same;

      if (j == i) begin : g_self
        assign same = 1'b0;
      end else begin : g_pair
        assign same = line_address[56*i +: 56] == line_address[56*j +: 56];
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          older_same_q[i][j] <= 1'b0;
        end else if (line_opened[i]) begin
          older_same_q[i][j] <= same & line_started[j] & ~line_opened[j] & ~line_issued[j] & ~(issue & grant[j]);
        end else if (issue & grant[j]) begin
          older_same_q[i][j] <= 1'b0;
        end
      end
    end

    assign line_blocked[i] = |older_same_q[i];
  end

  // REQUESTS
  // Only complete lines and ready writebacks ask, so an issued write never
  // holds the channel while it waits for data.
  for (genvar i = 0; i < LANES; i++) begin : g_request
    assign request[i] = line_valid[i] & ~pending_full & ~line_blocked[i] & ~line_issued[i];
  end
  assign request[LANES] = writeback_valid & ~(|ordered[LANES +: 2]);

  // Round robin: sources above the last grant first, then from the bottom
  always_comb begin
    request_after = '0;
    for (int i = 0; i < SOURCES; i++) begin
      for (int j = 0; j < i; j++) begin
        if (last_grant_q[j]) begin
          request_after[i] = request[i];
        end
      end
    end
  end

  always_comb begin
    grant_after = '0;
    grant_any = '0;
    for (int i = SOURCES - 1; i >= 0; i--) begin
      if (request_after[i]) begin
        grant_after = '0;
        grant_after[i] = 1'b1;
      end
      if (request[i]) begin
        grant_any = '0;
        grant_any[i] = 1'b1;
      end
    end
  end

  // ISSUE
  // A write is issued into a free AW register, which allows one every two
  // cycles with the ready inputs reaching only the valid flops. With nothing
  // waiting for W, the select flop already points at a lane whose beat 0 is
  // held, and once that line is complete it is issued on AW and loaded into
  // the W register in the same cycle (direct), so that both follow beat 1 by
  // two cycles. Any other write enters the order and is loaded from its head.
  logic [LANES-1:0] next_lane;

  assign issue_free = ~aw_valid_q & ~order_full;
  assign direct = ~aw_valid_q & ~w_valid_q & order_empty & ~pending_full
                & (|(w_source_q[LANES-1:0] & line_valid & ~line_blocked));
  assign grant = direct ? {1'b0, w_source_q[LANES-1:0]} : ((|request_after) ? grant_after : grant_any);
  assign issue = direct | (issue_free & (|request));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant_q <= {1'b1, {LANES{1'b0}}};
    end else if (issue) begin
      last_grant_q <= grant;
    end
  end

  // WRITE ADDRESS
  logic [57:0] issue_line;
  logic [1:0]  issue_lane;
  logic [3:0]  issue_domain;

  always_comb begin
    issue_line = writeback_address & {58{grant[LANES]}};
    issue_lane = '0;
    issue_domain = '0;
    for (int i = 0; i < LANES; i++) begin
      issue_line = issue_line | ({2'b00, line_address[56*i +: 56]} & {58{grant[i]}});
      issue_lane = issue_lane | (2'(i) & {2{grant[i]}});
      issue_domain = issue_domain | (line_domain[4*i +: 4] & {4{grant[i]}});
    end
  end

  logic issue_clock;

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    aw_writeback_q <= grant[LANES];
    aw_line_q <= issue_line;
  end

  // WRITE DATA
  // The data multiplexer starts from the select flop. A source's data are
  // taken when they are loaded into the W register, which frees the source.
  logic [DATA_SOURCES-1:0] source_complete;
  logic [DATA_SOURCES-1:0] issue_source;
  logic                    order_push;
  logic                    order_pop;
  logic                    w_load;
  logic [511:0]            load_data;

  assign source_complete = {2'b11, line_valid};
  assign issue_source = {grant[LANES] & writeback_head, grant[LANES] & ~writeback_head, grant[LANES-1:0]};
  assign order_pop = ~w_valid_q & ~order_empty & (|(w_source_q & source_complete));
  assign w_load = direct | order_pop;
  assign order_push = issue & ~direct;

  always_comb begin
    load_data = '0;
    for (int i = 0; i < LANES; i++) begin
      load_data = load_data | (line_data[512*i +: 512] & {512{w_source_q[i]}});
    end
    for (int k = 0; k < 2; k++) begin
      load_data = load_data | (writeback_data[512*k +: 512] & {512{w_source_q[LANES + k]}});
    end
  end

  logic load_clock;

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (w_load),
    .test_enable (scan_en),
    .gated_clk   (load_clock)
  );

  always_ff @(posedge load_clock) begin
    w_data_q <= load_data;
  end

  assign line_grant = w_source_q[LANES-1:0] & {LANES{w_load}};
  assign writeback_grant = order_pop & (|w_source_q[LANES +: 2]);

  // ORDER
  // The next lane is chosen among held lines in round robin order, leaving
  // out lines already issued or leaving the slot now.
  logic [LANES-1:0] lane_candidate;
  logic [LANES-1:0] lane_after;
  logic [1:0]       order_count_next;
  logic [DATA_SOURCES-1:0] source_next;

  assign lane_candidate = line_started & ~line_issued & ~line_grant & ~(grant[LANES-1:0] & {LANES{issue}});

  always_comb begin
    lane_after = '0;
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < i; j++) begin
        if (last_grant_q[j]) begin
          lane_after[i] = lane_candidate[i];
        end
      end
    end
  end

  always_comb begin
    logic [LANES-1:0] first_after;
    logic [LANES-1:0] first_any;
    first_after = '0;
    first_any = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (lane_after[i]) begin
        first_after = '0;
        first_after[i] = 1'b1;
      end
      if (lane_candidate[i]) begin
        first_any = '0;
        first_any[i] = 1'b1;
      end
    end
    next_lane = (|lane_after) ? first_after : first_any;
  end

  assign order_count_next = order_count_q + 2'(order_push) - 2'(order_pop);

  always_comb begin
    if (order_count_next == 2'd0) begin
      source_next = {2'b00, next_lane};
    end else if (order_pop) begin
      source_next = (order_count_q == 2'd2) ? order_next_q : issue_source;
    end else if (order_empty) begin
      source_next = issue_source;
    end else begin
      source_next = w_source_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_count_q <= 2'd0;
      w_source_q <= '0;
    end else begin
      order_count_q <= order_count_next;
      w_source_q <= source_next;
    end
  end

  // The second entry is written only while it is empty or moving to the head
  always_ff @(posedge clk) begin
    if (order_push) begin
      order_next_q <= issue_source;
    end
  end

  // VALIDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid_q <= 1'b0;
      w_valid_q <= 1'b0;
    end else begin
      aw_valid_q <= issue | (aw_valid_q & ~m_axi_awready);
      w_valid_q <= w_load | (w_valid_q & ~m_axi_wready);
    end
  end

  assign m_axi_awvalid = aw_valid_q & rst_n;
  assign m_axi_awid = aw_writeback_q;
  assign m_axi_awaddr = aw_line_q;
  assign m_axi_awsize = 2'b11;
  assign m_axi_awburst = 1'b1;
  assign m_axi_wvalid = w_valid_q & rst_n;
  assign m_axi_wdata = w_data_q;
  assign m_axi_wstrb = '1;
  assign m_axi_wlast = 1'b1;

  // DATA RESPONSE QUEUE
  // A lane's write enters the queue from registers in the cycle after its
  // issue, which keeps the entries and the count off the issue path. Its B
  // response comes at least a cycle after its W beat, which leaves with its
  // AW at the earliest, and the next issue is at least two cycles later, so
  // the late entry and count are in time for both.
  logic       lane_issue;
  logic       push_q;
  logic [5:0] push_entry_q;                // domain, lane
  logic       data_pop;

  assign lane_issue = issue & ~grant[LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_q <= 1'b0;
    end else begin
      push_q <= lane_issue;
    end
  end

  always_ff @(posedge clk) begin
    push_entry_q <= {issue_domain, issue_lane};
  end

  for (genvar e = 0; e < DATA_OUTSTANDING; e++) begin : g_pending
    logic       entry_clock;
    logic [5:0] entry_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push_q & (pending_write_pointer == POINTER_BITS'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= push_entry_q;
    end

    assign pending_entry[e] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_write_pointer <= '0;
      pending_read_pointer <= '0;
      pending_count <= '0;
    end else begin
      if (push_q) begin
        pending_write_pointer <= pending_write_pointer + 1'b1;
      end
      if (data_pop) begin
        pending_read_pointer <= pending_read_pointer + 1'b1;
      end
      pending_count <= pending_count + push_q - data_pop;
    end
  end

  // WRITE RESPONSES
  logic       b_valid_q;
  logic       b_writeback_q;
  logic       b_error_q;

  // Every B response is taken at once, so BREADY is the reset gate alone
  assign m_axi_bready = rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
    end else begin
      b_valid_q <= m_axi_bvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (m_axi_bvalid) begin
      b_writeback_q <= m_axi_bid[0];
      b_error_q <= m_axi_bresp[1];
    end
  end

  // The lane and domain of a data response are looked up at the queue head
  // and registered before they reach the tracker's counters.
  logic       done_valid_q;
  logic [5:0] done_entry_q;
  logic       done_error_q;

  assign data_pop = b_valid_q & ~b_writeback_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid_q <= 1'b0;
    end else begin
      done_valid_q <= data_pop;
    end
  end

  always_ff @(posedge clk) begin
    done_entry_q <= pending_entry[pending_read_pointer];
    done_error_q <= b_error_q;
  end

  assign data_done_valid = done_valid_q;
  assign data_done_lane = done_entry_q[1:0];
  assign data_done_domain = done_entry_q[5:2];
  assign data_done_error = done_error_q;
  assign writeback_done_valid = b_valid_q & b_writeback_q;
  assign writeback_done_error = b_error_q;

  // READ CHANNELS
  logic        ar_valid_q;
  logic [57:0] ar_line_q;

  // A fill is granted only into an empty AR register, so ARREADY reaches the
  // valid flop alone.
  assign fill_grant = fill_valid & ~ar_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid_q <= 1'b0;
    end else begin
      ar_valid_q <= fill_grant | (ar_valid_q & ~m_axi_arready);
    end
  end

  logic ar_clock;

  clock_gate u_ar_gate (
    .clk         (clk),
    .enable      (fill_grant),
    .test_enable (scan_en),
    .gated_clk   (ar_clock)
  );

  always_ff @(posedge ar_clock) begin
    ar_line_q <= fill_address;
  end

  assign m_axi_arvalid = ar_valid_q & rst_n;
  assign m_axi_arid = 1'b1;
  assign m_axi_araddr = ar_line_q;
  assign m_axi_arsize = 2'b11;
  assign m_axi_arburst = 1'b1;

  // READ RESPONSE REGISTER
  logic         r_valid_q;
  logic         r_ready_q;
  logic         r_error_q;
  logic [511:0] r_data_q;
  logic         r_capture;
  logic         r_data_clock;

  assign m_axi_rready = r_ready_q & rst_n;
  assign r_capture = m_axi_rvalid & m_axi_rready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid_q <= 1'b0;
      r_ready_q <= 1'b1;
    end else begin
      r_valid_q <= r_capture | (r_valid_q & ~fill_data_taken);
      r_ready_q <= ~(r_capture | (r_valid_q & ~fill_data_taken));
    end
  end

  always_ff @(posedge clk) begin
    if (r_capture) begin
      r_error_q <= m_axi_rresp[1];
    end
  end

  clock_gate u_r_data_gate (
    .clk         (clk),
    .enable      (r_capture),
    .test_enable (scan_en),
    .gated_clk   (r_data_clock)
  );

  always_ff @(posedge r_data_clock) begin
    r_data_q <= m_axi_rdata;
  end

  assign fill_data_valid = r_valid_q;
  assign fill_data = r_data_q;
  assign fill_error = r_error_q;

  // PROTOCOL CHECKS
  property p_known_write_id;
    @(posedge clk) disable iff (!rst_n || !checks_armed) m_axi_bvalid |-> (m_axi_bid == 4'd0 || m_axi_bid == 4'd1);
  endproperty
  assert property (p_known_write_id);

  property p_data_response_expected;
    @(posedge clk) disable iff (!rst_n || !checks_armed) data_pop |-> (pending_count != '0);
  endproperty
  assert property (p_data_response_expected);

  property p_issue_into_free_address;
    @(posedge clk) disable iff (!rst_n || !checks_armed) issue |-> !aw_valid_q && !order_full;
  endproperty
  assert property (p_issue_into_free_address);

  property p_source_ordered_once;
    @(posedge clk) disable iff (!rst_n || !checks_armed) order_push |-> !(|(issue_source & ordered));
  endproperty
  assert property (p_source_ordered_once);

  property p_load_complete;
    @(posedge clk) disable iff (!rst_n || !checks_armed) w_load |-> !w_valid_q && (|(w_source_q & source_complete));
  endproperty
  assert property (p_load_complete);

  // The same-line compare is registered in time only because of this
  property p_compare_before_complete;
    @(posedge clk) disable iff (!rst_n || !checks_armed) !(|(line_opened & line_valid));
  endproperty
  assert property (p_compare_before_complete);

  property p_line_in_order;
    @(posedge clk) disable iff (!rst_n || !checks_armed) issue |-> !(|(grant[LANES-1:0] & line_blocked));
  endproperty
  assert property (p_line_in_order);

  for (genvar i = 0; i < LANES; i++) begin : g_order_check
    for (genvar j = i + 1; j < LANES; j++) begin : g_pair_check
      property p_order_acyclic;
        @(posedge clk) disable iff (!rst_n || !checks_armed) !(older_same_q[i][j] && older_same_q[j][i]);
      endproperty
      assert property (p_order_acyclic);
    end
  end

  property p_fill_id;
    @(posedge clk) disable iff (!rst_n || !checks_armed) r_capture |-> (m_axi_rid == 4'd2 && m_axi_rlast);
  endproperty
  assert property (p_fill_id);

endmodule
