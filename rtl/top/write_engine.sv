// Write-encryption and flush engine: top level with its own logic and partitions.
module write_engine
  import we_pkg::*;
(
  // CLOCKS, RESETS, TEST
  input  logic          clk_core,
  input  logic          clk_pt,
  input  logic          rst_core_n,
  input  logic          rst_pt_n,
  input  logic          scan_en,
  input  logic [111:0]  scan_in,
  output logic [111:0]  scan_out,

  // INGRESS
  input  logic          in_valid,
  output logic          in_ready,
  input  logic [511:0]  in_data,
  input  logic [55:0]   in_addr,
  input  logic [3:0]    in_domain,
  input  logic [3:0]    in_opcode,

  // COMPLETION
  output logic          cpl_valid,
  input  logic          cpl_ready,
  output logic [3:0]    cpl_opcode,
  output logic [3:0]    cpl_domain,
  output logic [1:0]    cpl_status,
  output logic [15:0]   cpl_tag,

  // AXI4 MASTER
  output logic [3:0]    m_axi_awid,
  output logic [63:0]   m_axi_awaddr,
  output logic [7:0]    m_axi_awlen,
  output logic [2:0]    m_axi_awsize,
  output logic [1:0]    m_axi_awburst,
  output logic          m_axi_awvalid,
  input  logic          m_axi_awready,
  output logic [511:0]  m_axi_wdata,
  output logic [63:0]   m_axi_wstrb,
  output logic          m_axi_wlast,
  output logic          m_axi_wvalid,
  input  logic          m_axi_wready,
  input  logic [3:0]    m_axi_bid,
  input  logic [1:0]    m_axi_bresp,
  input  logic          m_axi_bvalid,
  output logic          m_axi_bready,
  output logic [3:0]    m_axi_arid,
  output logic [63:0]   m_axi_araddr,
  output logic [7:0]    m_axi_arlen,
  output logic [2:0]    m_axi_arsize,
  output logic [1:0]    m_axi_arburst,
  output logic          m_axi_arvalid,
  input  logic          m_axi_arready,
  input  logic [3:0]    m_axi_rid,
  input  logic [511:0]  m_axi_rdata,
  input  logic [1:0]    m_axi_rresp,
  input  logic          m_axi_rlast,
  input  logic          m_axi_rvalid,
  output logic          m_axi_rready,

  // TRANSMIT BUS
  input  logic          pt_in_valid,
  input  logic [575:0]  pt_in_data,
  output logic          pt_out_valid,
  output logic [575:0]  pt_out_data
);

  // RESETS
  logic         core_rst_n;             // synchronizer output
  logic         top_rst_n;
  logic [3:0]   lane_rst_n;
  logic         mac_rst_n;
  logic         pt_rst_n;

  // INGRESS TO DISTRIBUTOR
  logic         accept;
  logic         packet_ok;
  logic         slice_valid;
  logic [5:0]   slice_index;
  logic [511:0] slice_data;
  logic [5:0]   entry_index;
  logic         ready_next;

  // LINE LINKS
  logic [3:0]   line_valid;
  logic [7:0]   line_kind;
  logic [255:0] line_data;
  logic [3:0]   line_hdr_credit;
  logic [3:0]   line_data_credit;

  // LANES TO MAC PARTITION
  logic [3:0]    ct_valid;
  logic [3:0]    ct_ready;              // at the lanes
  logic [3:0]    mac_ct_ready;
  logic [3:0]    ct_allow;
  logic [1023:0] ct_data;
  logic [3:0]    ct_last;
  logic [223:0]  ct_addr;
  logic [15:0]   ct_domain;
  logic [3:0]    mac_valid;
  logic [3:0]    mac_ready;
  logic [231:0]  mac_line_addr;
  logic [11:0]   mac_slot;
  logic [223:0]  mac_value;
  logic [15:0]   mac_domain;

  // HINT AND FLUSH LINKS
  logic         hint_valid;
  logic         hint_ready;
  logic [57:0]  hint_line_addr;
  logic [3:0]   hint_domain;
  logic [1:0]   hint_lane;
  logic         flush_valid;
  logic         flush_ready;
  logic [3:0]   flush_domain;
  logic [15:0]  flush_tag;
  logic [31:0]  flush_counts;

  // COMPLETION SOURCES
  logic         dist_cpl_valid;
  logic         dist_cpl_ready;
  logic [3:0]   dist_cpl_opcode;
  logic [3:0]   dist_cpl_domain;
  logic [1:0]   dist_cpl_status;
  logic [15:0]  dist_cpl_tag;
  logic         mac_cpl_valid;
  logic         mac_cpl_ready;
  logic [15:0]  mac_cpl_tag;
  logic [3:0]   mac_cpl_domain;
  logic [1:0]   mac_cpl_status;

  // RESET SYNCHRONIZERS
  reset_sync u_core_reset (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .reset_out_n (core_rst_n)
  );

  reset_sync u_pt_reset (
    .clk         (clk_pt),
    .reset_in_n  (rst_pt_n),
    .reset_out_n (pt_rst_n)
  );

  // CORE RESET STAGES
  // The synchronized core reset passes one more flop on its way to every level: one beside
  // each partition's rst_n pin and one for the top's own logic, so that a wire across the die
  // gets a whole cycle and every level still leaves reset at the same edge.
  reset_stage u_top_reset (
    .clk         (clk_core),
    .reset_in_n  (core_rst_n),
    .reset_out_n (top_rst_n)
  );

  reset_stage u_lane0_reset (
    .clk         (clk_core),
    .reset_in_n  (core_rst_n),
    .reset_out_n (lane_rst_n[0])
  );

  reset_stage u_lane1_reset (
    .clk         (clk_core),
    .reset_in_n  (core_rst_n),
    .reset_out_n (lane_rst_n[1])
  );

  reset_stage u_lane2_reset (
    .clk         (clk_core),
    .reset_in_n  (core_rst_n),
    .reset_out_n (lane_rst_n[2])
  );

  reset_stage u_lane3_reset (
    .clk         (clk_core),
    .reset_in_n  (core_rst_n),
    .reset_out_n (lane_rst_n[3])
  );

  reset_stage u_mac_reset (
    .clk         (clk_core),
    .reset_in_n  (core_rst_n),
    .reset_out_n (mac_rst_n)
  );

  // INGRESS AND DISTRIBUTOR
  ingress_stage u_ingress (
    .clk         (clk_core),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_addr     (in_addr),
    .in_domain   (in_domain),
    .in_opcode   (in_opcode),
    .ready_next  (ready_next),
    .entry_index (entry_index),
    .accept      (accept),
    .packet_ok   (packet_ok),
    .slice_valid (slice_valid),
    .slice_index (slice_index),
    .slice_data  (slice_data)
  );

  line_distributor u_distributor (
    .clk              (clk_core),
    .rst_n            (top_rst_n),
    .scan_en          (scan_en),
    .accept           (accept),
    .packet_opcode    (in_opcode),
    .packet_ok        (packet_ok),
    .packet_domain    (in_domain),
    .packet_addr      (in_addr),
    .slice_valid      (slice_valid),
    .slice_index      (slice_index),
    .slice_data       (slice_data),
    .entry_index      (entry_index),
    .ready_next       (ready_next),
    .line_valid       (line_valid),
    .line_kind        (line_kind),
    .line_data        (line_data),
    .line_hdr_credit  (line_hdr_credit),
    .line_data_credit (line_data_credit),
    .ct_valid         (ct_valid),
    .ct_last          (ct_last),
    .ct_ready         (mac_ct_ready),
    .ct_allow         (ct_allow),
    .hint_valid       (hint_valid),
    .hint_ready       (hint_ready),
    .hint_line_addr   (hint_line_addr),
    .hint_domain      (hint_domain),
    .hint_lane        (hint_lane),
    .flush_valid      (flush_valid),
    .flush_ready      (flush_ready),
    .flush_domain     (flush_domain),
    .flush_tag        (flush_tag),
    .flush_counts     (flush_counts),
    .cpl_valid        (dist_cpl_valid),
    .cpl_ready        (dist_cpl_ready),
    .cpl_opcode       (dist_cpl_opcode),
    .cpl_domain       (dist_cpl_domain),
    .cpl_status       (dist_cpl_status),
    .cpl_tag          (dist_cpl_tag)
  );

  // COMPLETIONS
  completion_arbiter u_completion (
    .clk         (clk_core),
    .rst_n       (top_rst_n),
    .dist_valid  (dist_cpl_valid),
    .dist_ready  (dist_cpl_ready),
    .dist_opcode (dist_cpl_opcode),
    .dist_domain (dist_cpl_domain),
    .dist_status (dist_cpl_status),
    .dist_tag    (dist_cpl_tag),
    .mac_valid   (mac_cpl_valid),
    .mac_ready   (mac_cpl_ready),
    .mac_domain  (mac_cpl_domain),
    .mac_status  (mac_cpl_status),
    .mac_tag     (mac_cpl_tag),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (cpl_ready),
    .cpl_opcode  (cpl_opcode),
    .cpl_domain  (cpl_domain),
    .cpl_status  (cpl_status),
    .cpl_tag     (cpl_tag)
  );

  // TRANSMIT BUS
  transmit_pipe u_transmit (
    .clk_pt       (clk_pt),
    .rst_n        (pt_rst_n),
    .pt_in_valid  (pt_in_valid),
    .pt_in_data   (pt_in_data),
    .pt_out_valid (pt_out_valid),
    .pt_out_data  (pt_out_data)
  );

  // CRYPTO LANES
  // The distributor holds back the ready of a lane whose next beat could be
  // beat 0 of a line that must wait for another lane.
  assign ct_ready = mac_ct_ready & ct_allow;

  crypto_lane u_lane0 (
    .clk_core         (clk_core),
    .rst_n            (lane_rst_n[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:0]),
    .scan_out         (scan_out[15:0]),
    .line_valid       (line_valid[0]),
    .line_kind        (line_kind[1:0]),
    .line_data        (line_data[63:0]),
    .line_hdr_credit  (line_hdr_credit[0]),
    .line_data_credit (line_data_credit[0]),
    .ct_valid         (ct_valid[0]),
    .ct_ready         (ct_ready[0]),
    .ct_data          (ct_data[255:0]),
    .ct_last          (ct_last[0]),
    .ct_addr          (ct_addr[55:0]),
    .ct_domain        (ct_domain[3:0]),
    .mac_valid        (mac_valid[0]),
    .mac_ready        (mac_ready[0]),
    .mac_line_addr    (mac_line_addr[57:0]),
    .mac_slot         (mac_slot[2:0]),
    .mac_value        (mac_value[55:0]),
    .mac_domain       (mac_domain[3:0])
  );

  crypto_lane u_lane1 (
    .clk_core         (clk_core),
    .rst_n            (lane_rst_n[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:16]),
    .scan_out         (scan_out[31:16]),
    .line_valid       (line_valid[1]),
    .line_kind        (line_kind[3:2]),
    .line_data        (line_data[127:64]),
    .line_hdr_credit  (line_hdr_credit[1]),
    .line_data_credit (line_data_credit[1]),
    .ct_valid         (ct_valid[1]),
    .ct_ready         (ct_ready[1]),
    .ct_data          (ct_data[511:256]),
    .ct_last          (ct_last[1]),
    .ct_addr          (ct_addr[111:56]),
    .ct_domain        (ct_domain[7:4]),
    .mac_valid        (mac_valid[1]),
    .mac_ready        (mac_ready[1]),
    .mac_line_addr    (mac_line_addr[115:58]),
    .mac_slot         (mac_slot[5:3]),
    .mac_value        (mac_value[111:56]),
    .mac_domain       (mac_domain[7:4])
  );

  crypto_lane u_lane2 (
    .clk_core         (clk_core),
    .rst_n            (lane_rst_n[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[47:32]),
    .scan_out         (scan_out[47:32]),
    .line_valid       (line_valid[2]),
    .line_kind        (line_kind[5:4]),
    .line_data        (line_data[191:128]),
    .line_hdr_credit  (line_hdr_credit[2]),
    .line_data_credit (line_data_credit[2]),
    .ct_valid         (ct_valid[2]),
    .ct_ready         (ct_ready[2]),
    .ct_data          (ct_data[767:512]),
    .ct_last          (ct_last[2]),
    .ct_addr          (ct_addr[167:112]),
    .ct_domain        (ct_domain[11:8]),
    .mac_valid        (mac_valid[2]),
    .mac_ready        (mac_ready[2]),
    .mac_line_addr    (mac_line_addr[173:116]),
    .mac_slot         (mac_slot[8:6]),
    .mac_value        (mac_value[167:112]),
    .mac_domain       (mac_domain[11:8])
  );

  crypto_lane u_lane3 (
    .clk_core         (clk_core),
    .rst_n            (lane_rst_n[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[63:48]),
    .scan_out         (scan_out[63:48]),
    .line_valid       (line_valid[3]),
    .line_kind        (line_kind[7:6]),
    .line_data        (line_data[255:192]),
    .line_hdr_credit  (line_hdr_credit[3]),
    .line_data_credit (line_data_credit[3]),
    .ct_valid         (ct_valid[3]),
    .ct_ready         (ct_ready[3]),
    .ct_data          (ct_data[1023:768]),
    .ct_last          (ct_last[3]),
    .ct_addr          (ct_addr[223:168]),
    .ct_domain        (ct_domain[15:12]),
    .mac_valid        (mac_valid[3]),
    .mac_ready        (mac_ready[3]),
    .mac_line_addr    (mac_line_addr[231:174]),
    .mac_slot         (mac_slot[11:9]),
    .mac_value        (mac_value[223:168]),
    .mac_domain       (mac_domain[15:12])
  );

  // MAC PARTITION
  mac_partition u_mac (
    .clk_core       (clk_core),
    .rst_n          (mac_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[91:64]),
    .scan_out       (scan_out[91:64]),
    .ct_valid       (ct_valid),
    .ct_ready       (mac_ct_ready),
    .ct_data        (ct_data),
    .ct_last        (ct_last),
    .ct_addr        (ct_addr),
    .ct_domain      (ct_domain),
    .mac_valid      (mac_valid),
    .mac_ready      (mac_ready),
    .mac_line_addr  (mac_line_addr),
    .mac_slot       (mac_slot),
    .mac_value      (mac_value),
    .mac_domain     (mac_domain),
    .hint_valid     (hint_valid),
    .hint_ready     (hint_ready),
    .hint_line_addr (hint_line_addr),
    .hint_domain    (hint_domain),
    .hint_lane      (hint_lane),
    .flush_valid    (flush_valid),
    .flush_ready    (flush_ready),
    .flush_domain   (flush_domain),
    .flush_tag      (flush_tag),
    .flush_counts   (flush_counts),
    .cpl_valid      (mac_cpl_valid),
    .cpl_ready      (mac_cpl_ready),
    .cpl_tag        (mac_cpl_tag),
    .cpl_domain     (mac_cpl_domain),
    .cpl_status     (mac_cpl_status[1:1]),
    .m_axi_awid     (m_axi_awid[0:0]),
    .m_axi_awaddr   (m_axi_awaddr[63:6]),
    .m_axi_awsize   (),
    .m_axi_awburst  (),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (),
    .m_axi_wlast    (),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_arid     (),
    .m_axi_araddr   (m_axi_araddr[63:6]),
    .m_axi_arsize   (),
    .m_axi_arburst  (),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready)
  );

  // CONSTANT BITS OF THE AXI MASTER
  // Every transfer is a single line-aligned 64-byte INCR beat (size 6, full strobes,
  // last on its one beat) with write IDs 0 and 1 and read ID 2, and u_mac reports no
  // REQUEST_ERROR, so these bits are tied here. u_mac drives the same constants on its
  // own AXI outputs, which stay open here: its finished timing view gives those outputs
  // no clock, so driven from it the top's ports were unconstrained at sign-off (T18).
  assign mac_cpl_status[0] = 1'b0;
  assign m_axi_awid[3:1] = 3'd0;
  assign m_axi_awaddr[5:0] = 6'd0;
  assign m_axi_awlen = 8'd0;
  assign m_axi_awsize = 3'd6;
  assign m_axi_awburst = 2'b01;
  assign m_axi_wstrb = '1;
  assign m_axi_wlast = 1'b1;
  assign m_axi_arid = 4'd2;
  assign m_axi_araddr[5:0] = 6'd0;
  assign m_axi_arlen = 8'd0;
  assign m_axi_arsize = 3'd6;
  assign m_axi_arburst = 2'b01;

  // The top's own chains are stitched at scan insertion.
  assign scan_out[111:92] = '0;

endmodule
