// MAC partition: ciphertext and MAC line traffic to memory, MAC cache and FLUSH ordering.
module mac_partition
  import we_pkg::*;
(
  input  logic           clk_core,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic [27:0]    scan_in,
  output logic [27:0]    scan_out,

  // CIPHERTEXT LINKS
  input  logic [3:0]     ct_valid,
  output logic [3:0]     ct_ready,
  input  logic [1023:0]  ct_data,
  input  logic [3:0]     ct_last,
  input  logic [223:0]   ct_addr,
  input  logic [15:0]    ct_domain,

  // MAC UPDATE LINKS
  input  logic [3:0]     mac_valid,
  output logic [3:0]     mac_ready,
  input  logic [231:0]   mac_line_addr,
  input  logic [11:0]    mac_slot,
  input  logic [223:0]   mac_value,
  input  logic [15:0]    mac_domain,

  // HINT LINK
  input  logic           hint_valid,
  output logic           hint_ready,
  input  logic [57:0]    hint_line_addr,
  input  logic [3:0]     hint_domain,
  input  logic [1:0]     hint_lane,

  // FLUSH LINK
  input  logic           flush_valid,
  output logic           flush_ready,
  input  logic [3:0]     flush_domain,
  input  logic [15:0]    flush_tag,
  input  logic [31:0]    flush_counts,

  // COMPLETION LINK
  output logic           cpl_valid,
  input  logic           cpl_ready,
  output logic [15:0]    cpl_tag,
  output logic [3:0]     cpl_domain,
  output logic           cpl_status,           // status bit 1; bit 0 is always 0, tied at the top

  // AXI4 MASTER
  // The bits that every transfer holds at 0 are tied at the top
  output logic [0:0]     m_axi_awid,
  output logic [63:6]    m_axi_awaddr,
  output logic [2:1]     m_axi_awsize,
  output logic [0:0]     m_axi_awburst,
  output logic           m_axi_awvalid,
  input  logic           m_axi_awready,
  output logic [511:0]   m_axi_wdata,
  output logic [63:0]    m_axi_wstrb,
  output logic           m_axi_wlast,
  output logic           m_axi_wvalid,
  input  logic           m_axi_wready,
  input  logic [3:0]     m_axi_bid,
  input  logic [1:0]     m_axi_bresp,
  input  logic           m_axi_bvalid,
  output logic           m_axi_bready,
  output logic           m_axi_arid,           // ID bit 1; the other bits are tied at the top
  output logic [63:6]    m_axi_araddr,
  output logic [2:1]     m_axi_arsize,
  output logic [0:0]     m_axi_arburst,
  output logic           m_axi_arvalid,
  input  logic           m_axi_arready,
  input  logic [3:0]     m_axi_rid,
  input  logic [511:0]   m_axi_rdata,
  input  logic [1:0]     m_axi_rresp,
  input  logic           m_axi_rlast,
  input  logic           m_axi_rvalid,
  output logic           m_axi_rready
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // CIPHERTEXT LINE BUFFERS
  logic [LANES-1:0]      throttle;
  logic [LANES-1:0]      arrival;
  logic [LANES-1:0]      arrival_keyed;
  logic [LANES-1:0]      line_opened;
  logic [LANES-1:0]      line_started;
  logic [LANES-1:0]      line_valid;
  logic [LANES*512-1:0]  line_data;
  logic [LANES*56-1:0]   line_address;
  logic [LANES*4-1:0]    line_domain;
  logic [LANES-1:0]      line_grant;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    line_buffer u_line_buffer (
      .clk           (clk_core),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .ct_valid      (ct_valid[i]),
      .ct_ready      (ct_ready[i]),
      .ct_data       (ct_data[256*i +: 256]),
      .ct_last       (ct_last[i]),
      .ct_addr       (ct_addr[56*i +: 56]),
      .ct_domain     (ct_domain[4*i +: 4]),
      .throttle      (throttle[i]),
      .arrival       (arrival[i]),
      .arrival_keyed (arrival_keyed[i]),
      .line_opened   (line_opened[i]),
      .line_started  (line_started[i]),
      .line_valid    (line_valid[i]),
      .line_data     (line_data[512*i +: 512]),
      .line_address  (line_address[56*i +: 56]),
      .line_domain   (line_domain[4*i +: 4]),
      .line_grant    (line_grant[i])
    );
  end

  // AXI MASTER
  logic          writeback_valid;
  logic          writeback_head;
  logic [1023:0] writeback_data;
  logic [57:0]  writeback_address;
  logic         writeback_grant;
  logic         fill_valid;
  logic [57:0]  fill_address;
  logic         fill_grant;
  logic         data_done_valid;
  logic [1:0]   data_done_lane;
  logic [3:0]   data_done_domain;
  logic         data_done_error;
  logic         writeback_done_valid;
  logic         writeback_done_error;
  logic         fill_data_valid;
  logic [511:0] fill_data;
  logic         fill_error;
  logic         fill_data_taken;

  axi_master u_axi_master (
    .clk                  (clk_core),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .line_opened          (line_opened),
    .line_started         (line_started),
    .line_valid           (line_valid),
    .line_data            (line_data),
    .line_address         (line_address),
    .line_domain          (line_domain),
    .line_grant           (line_grant),
    .writeback_valid      (writeback_valid),
    .writeback_head       (writeback_head),
    .writeback_data       (writeback_data),
    .writeback_address    (writeback_address),
    .writeback_grant      (writeback_grant),
    .fill_valid           (fill_valid),
    .fill_address         (fill_address),
    .fill_grant           (fill_grant),
    .data_done_valid      (data_done_valid),
    .data_done_lane       (data_done_lane),
    .data_done_domain     (data_done_domain),
    .data_done_error      (data_done_error),
    .writeback_done_valid (writeback_done_valid),
    .writeback_done_error (writeback_done_error),
    .fill_data_valid      (fill_data_valid),
    .fill_data            (fill_data),
    .fill_error           (fill_error),
    .fill_data_taken      (fill_data_taken),
    .m_axi_awid           (m_axi_awid),
    .m_axi_awaddr         (m_axi_awaddr),
    .m_axi_awsize         (m_axi_awsize),
    .m_axi_awburst        (m_axi_awburst),
    .m_axi_awvalid        (m_axi_awvalid),
    .m_axi_awready        (m_axi_awready),
    .m_axi_wdata          (m_axi_wdata),
    .m_axi_wstrb          (m_axi_wstrb),
    .m_axi_wlast          (m_axi_wlast),
    .m_axi_wvalid         (m_axi_wvalid),
    .m_axi_wready         (m_axi_wready),
    .m_axi_bid            (m_axi_bid),
    .m_axi_bresp          (m_axi_bresp),
    .m_axi_bvalid         (m_axi_bvalid),
    .m_axi_bready         (m_axi_bready),
    .m_axi_arid           (m_axi_arid),
    .m_axi_araddr         (m_axi_araddr),
    .m_axi_arsize         (m_axi_arsize),
    .m_axi_arburst        (m_axi_arburst),
    .m_axi_arvalid        (m_axi_arvalid),
    .m_axi_arready        (m_axi_arready),
    .m_axi_rid            (m_axi_rid),
    .m_axi_rdata          (m_axi_rdata),
    .m_axi_rresp          (m_axi_rresp),
    .m_axi_rlast          (m_axi_rlast),
    .m_axi_rvalid         (m_axi_rvalid),
    .m_axi_rready         (m_axi_rready)
  );

  // MAC CACHE
  logic          merge_valid;
  logic [1:0]    merge_lane;
  logic [DOMAINS-1:0] error_domains;
  logic          walk_start;
  logic [3:0]    walk_domain;
  logic          walk_done;
  logic          writeback_commit;
  logic          tag_ce;
  logic          tag_we;
  logic [5:0]    tag_addr;
  logic [255:0]  tag_wdata;
  logic [255:0]  tag_rdata;
  logic [3:0]    data_ce;
  logic [3:0]    data_we;
  logic [31:0]   data_addr;
  logic [511:0]  data_wdata;
  logic [511:0]  data_rdata;

  mac_cache u_mac_cache (
    .clk                  (clk_core),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .mac_valid            (mac_valid),
    .mac_ready            (mac_ready),
    .mac_line_addr        (mac_line_addr),
    .mac_slot             (mac_slot),
    .mac_value            (mac_value),
    .mac_domain           (mac_domain),
    .hint_valid           (hint_valid),
    .hint_ready           (hint_ready),
    .hint_line_addr       (hint_line_addr),
    .hint_domain          (hint_domain),
    .hint_lane            (hint_lane),
    .merge_valid          (merge_valid),
    .merge_lane           (merge_lane),
    .error_domains        (error_domains),
    .walk_start           (walk_start),
    .walk_domain          (walk_domain),
    .walk_done            (walk_done),
    .writeback_commit     (writeback_commit),
    .writeback_valid      (writeback_valid),
    .writeback_head       (writeback_head),
    .writeback_data       (writeback_data),
    .writeback_address    (writeback_address),
    .writeback_grant      (writeback_grant),
    .writeback_done_valid (writeback_done_valid),
    .writeback_done_error (writeback_done_error),
    .fill_valid           (fill_valid),
    .fill_address         (fill_address),
    .fill_grant           (fill_grant),
    .fill_data_valid      (fill_data_valid),
    .fill_data            (fill_data),
    .fill_error           (fill_error),
    .fill_data_taken      (fill_data_taken),
    .tag_ce               (tag_ce),
    .tag_we               (tag_we),
    .tag_addr             (tag_addr),
    .tag_wdata            (tag_wdata),
    .tag_rdata            (tag_rdata),
    .data_ce              (data_ce),
    .data_we              (data_we),
    .data_addr            (data_addr),
    .data_wdata           (data_wdata),
    .data_rdata           (data_rdata)
  );

  // SRAMS
  sram_64x256 u_tag_sram (
    .clk   (clk_core),
    .ce    (tag_ce),
    .we    (tag_we),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  for (genvar w = 0; w < 4; w++) begin : g_way
    sram_256x128 u_data_sram (
      .clk   (clk_core),
      .ce    (data_ce[w]),
      .we    (data_we[w]),
      .addr  (data_addr[8*w +: 8]),
      .wdata (data_wdata[128*w +: 128]),
      .rdata (data_rdata[128*w +: 128])
    );
  end

  // ORDERING TRACKER
  order_tracker u_order_tracker (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .arrival           (arrival),
    .arrival_keyed     (arrival_keyed),
    .throttle          (throttle),
    .data_done_valid   (data_done_valid),
    .data_done_lane    (data_done_lane),
    .data_done_domain  (data_done_domain),
    .data_done_error   (data_done_error),
    .merge_valid       (merge_valid),
    .merge_lane        (merge_lane),
    .error_domains     (error_domains),
    .writeback_commit  (writeback_commit),
    .writeback_done    (writeback_done_valid),
    .walk_start        (walk_start),
    .walk_domain       (walk_domain),
    .walk_done         (walk_done),
    .flush_valid       (flush_valid),
    .flush_ready       (flush_ready),
    .flush_domain      (flush_domain),
    .flush_tag         (flush_tag),
    .flush_counts      (flush_counts),
    .cpl_valid         (cpl_valid),
    .cpl_ready         (cpl_ready),
    .cpl_tag           (cpl_tag),
    .cpl_domain        (cpl_domain),
    .cpl_status        (cpl_status)
  );

endmodule
