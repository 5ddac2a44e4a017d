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
  input  logic [LANES-1:0]      line_valid,
  input  logic [LANES*512-1:0]  line_data,
  input  logic [LANES*56-1:0]   line_address,
  input  logic [LANES*4-1:0]    line_domain,
  output logic [LANES-1:0]      line_grant,

  // MAC LINE WRITEBACK
  input  logic                  writeback_valid,
  input  logic [511:0]          writeback_data,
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
  output logic [3:0]            m_axi_awid,
  output logic [63:0]           m_axi_awaddr,
  output logic [7:0]            m_axi_awlen,
  output logic [2:0]            m_axi_awsize,
  output logic [1:0]            m_axi_awburst,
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
  output logic [3:0]            m_axi_arid,
  output logic [63:0]           m_axi_araddr,
  output logic [7:0]            m_axi_arlen,
  output logic [2:0]            m_axi_arsize,
  output logic [1:0]            m_axi_arburst,
  output logic                  m_axi_arvalid,
  input  logic                  m_axi_arready,
  input  logic [3:0]            m_axi_rid,
  input  logic [511:0]          m_axi_rdata,
  input  logic [1:0]            m_axi_rresp,
  input  logic                  m_axi_rlast,
  input  logic                  m_axi_rvalid,
  output logic                  m_axi_rready
);

  localparam int SOURCES = LANES + 1;      // lanes, then the writeback
  localparam int POINTER_BITS = $clog2(DATA_OUTSTANDING);

  // WRITE ISSUE REGISTERS
  logic         aw_valid_q;
  logic         w_valid_q;
  logic         aw_writeback_q;
  logic [57:0]  aw_line_q;
  logic [511:0] w_data_q;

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
  logic               issue_open;
  logic               issue;

  assign pending_full = pending_count[POINTER_BITS];

  for (genvar i = 0; i < LANES; i++) begin : g_request
    assign request[i] = line_valid[i] & ~pending_full;
  end
  assign request[LANES] = writeback_valid;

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

  assign grant = (|request_after) ? grant_after : grant_any;

  // The ready inputs reach only the valid flops, so the arbitration and the
  // data multiplexer stay off the port path. W is raised only after its AW
  // has been taken, because the interface lets no W beat complete before its
  // address. The W data register is then busy until the cycle after the W
  // beat is taken, which allows one issue every three cycles.
  assign issue_open = ~aw_valid_q & ~w_valid_q;
  assign issue = issue_open & (|request);

  assign line_grant = grant[LANES-1:0] & {LANES{issue}};
  assign writeback_grant = grant[LANES] & issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant_q <= {1'b1, {LANES{1'b0}}};
    end else if (issue) begin
      last_grant_q <= grant;
    end
  end

  // WRITE CHANNELS
  logic [511:0] issue_data;
  logic [57:0]  issue_line;
  logic [1:0]   issue_lane;
  logic [3:0]   issue_domain;

  always_comb begin
    issue_data = writeback_data & {512{grant[LANES]}};
    issue_line = writeback_address & {58{grant[LANES]}};
    issue_lane = '0;
    issue_domain = '0;
    for (int i = 0; i < LANES; i++) begin
      issue_data = issue_data | (line_data[512*i +: 512] & {512{grant[i]}});
      issue_line = issue_line | ({2'b00, line_address[56*i +: 56]} & {58{grant[i]}});
      issue_lane = issue_lane | (2'(i) & {2{grant[i]}});
      issue_domain = issue_domain | (line_domain[4*i +: 4] & {4{grant[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid_q <= 1'b0;
      w_valid_q <= 1'b0;
    end else begin
      aw_valid_q <= issue | (aw_valid_q & ~m_axi_awready);
      w_valid_q <= (aw_valid_q & m_axi_awready) | (w_valid_q & ~m_axi_wready);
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
    w_data_q <= issue_data;
  end

  assign m_axi_awvalid = aw_valid_q & rst_n;
  assign m_axi_awid = {3'b000, aw_writeback_q};
  assign m_axi_awaddr = {aw_line_q, 6'b000000};
  assign m_axi_awlen = 8'd0;
  assign m_axi_awsize = 3'd6;
  assign m_axi_awburst = 2'd1;
  assign m_axi_wvalid = w_valid_q & rst_n;
  assign m_axi_wdata = w_data_q;
  assign m_axi_wstrb = '1;
  assign m_axi_wlast = 1'b1;

  // DATA RESPONSE QUEUE
  logic lane_issue;
  logic data_pop;

  assign lane_issue = issue & ~grant[LANES];

  for (genvar e = 0; e < DATA_OUTSTANDING; e++) begin : g_pending
    logic       entry_clock;
    logic [5:0] entry_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (lane_issue & (pending_write_pointer == POINTER_BITS'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= {issue_domain, issue_lane};
    end

    assign pending_entry[e] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_write_pointer <= '0;
      pending_read_pointer <= '0;
      pending_count <= '0;
    end else begin
      if (lane_issue) begin
        pending_write_pointer <= pending_write_pointer + 1'b1;
      end
      if (data_pop) begin
        pending_read_pointer <= pending_read_pointer + 1'b1;
      end
      pending_count <= pending_count + lane_issue - data_pop;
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

  assign data_pop = b_valid_q & ~b_writeback_q;
  assign data_done_valid = data_pop;
  assign data_done_lane = pending_entry[pending_read_pointer][1:0];
  assign data_done_domain = pending_entry[pending_read_pointer][5:2];
  assign data_done_error = b_error_q;
  assign writeback_done_valid = b_valid_q & b_writeback_q;
  assign writeback_done_error = b_error_q;

  // READ CHANNELS
  logic        ar_valid_q;
  logic [57:0] ar_line_q;

  assign fill_grant = fill_valid & (~ar_valid_q | m_axi_arready);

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
  assign m_axi_arid = 4'd2;
  assign m_axi_araddr = {ar_line_q, 6'b000000};
  assign m_axi_arlen = 8'd0;
  assign m_axi_arsize = 3'd6;
  assign m_axi_arburst = 2'd1;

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
    @(posedge clk) disable iff (!rst_n) m_axi_bvalid |-> (m_axi_bid == 4'd0 || m_axi_bid == 4'd1);
  endproperty
  assert property (p_known_write_id);

  property p_data_response_expected;
    @(posedge clk) disable iff (!rst_n) data_pop |-> (pending_count != '0);
  endproperty
  assert property (p_data_response_expected);

  property p_fill_id;
    @(posedge clk) disable iff (!rst_n) r_capture |-> (m_axi_rid == 4'd2 && m_axi_rlast);
  endproperty
  assert property (p_fill_id);

endmodule
