// Four-state reset check: control outputs of the engine are known after both resets.
`timescale 1ps / 1ps

module write_engine_xcheck;

  localparam int CORE_HALF = 500;
  localparam int RESET_EDGES = 4;              // minimum reset length, edges of its own clock
  localparam int CORE_STAGES = 3;              // synchronizer and reset stage
  localparam int PT_STAGES = 2;                // synchronizer
  localparam int UNKNOWN_CYCLES = 3;           // reset inputs unknown after power-up
  localparam int IDLE_CYCLES = 200;

  // CLOCKS
  // clk_pt alternates 416 and 417 ps half periods, 833 ps a period, and starts out of
  // phase with clk_core.
  logic clk_core = 1'b0;
  logic clk_pt = 1'b0;

  always #(CORE_HALF) clk_core = ~clk_core;

  initial begin
    #137;
    forever begin
      #416 clk_pt = 1'b1;
      #417 clk_pt = 1'b0;
    end
  end

  // DESIGN
  logic          rst_core_n = 1'bx;
  logic          rst_pt_n = 1'bx;
  logic          scan_en = 1'b0;
  logic [111:0]  scan_in = 'x;
  logic [111:0]  scan_out;
  logic          in_valid = 1'b0;
  logic          in_ready;
  logic [511:0]  in_data = 'x;
  logic [55:0]   in_addr = 'x;
  logic [3:0]    in_domain = 'x;
  logic [3:0]    in_opcode = 'x;
  logic          cpl_valid;
  logic          cpl_ready = 1'b1;
  logic [3:0]    cpl_opcode;
  logic [3:0]    cpl_domain;
  logic [1:0]    cpl_status;
  logic [15:0]   cpl_tag;
  logic [3:0]    m_axi_awid;
  logic [63:0]   m_axi_awaddr;
  logic [7:0]    m_axi_awlen;
  logic [2:0]    m_axi_awsize;
  logic [1:0]    m_axi_awburst;
  logic          m_axi_awvalid;
  logic          m_axi_awready = 1'b1;
  logic [511:0]  m_axi_wdata;
  logic [63:0]   m_axi_wstrb;
  logic          m_axi_wlast;
  logic          m_axi_wvalid;
  logic          m_axi_wready = 1'b1;
  logic [3:0]    m_axi_bid = 'x;
  logic [1:0]    m_axi_bresp = 'x;
  logic          m_axi_bvalid = 1'b0;
  logic          m_axi_bready;
  logic [3:0]    m_axi_arid;
  logic [63:0]   m_axi_araddr;
  logic [7:0]    m_axi_arlen;
  logic [2:0]    m_axi_arsize;
  logic [1:0]    m_axi_arburst;
  logic          m_axi_arvalid;
  logic          m_axi_arready = 1'b1;
  logic [3:0]    m_axi_rid = 'x;
  logic [511:0]  m_axi_rdata = 'x;
  logic [1:0]    m_axi_rresp = 'x;
  logic          m_axi_rlast = 1'bx;
  logic          m_axi_rvalid = 1'b0;
  logic          m_axi_rready;
  logic          pt_in_valid = 1'b0;
  logic [575:0]  pt_in_data = 'x;
  logic          pt_out_valid;
  logic [575:0]  pt_out_data;

  write_engine dut (.*);

  // CONTROL OUTPUTS
  wire [6:0] core_controls = {in_ready, cpl_valid, m_axi_awvalid, m_axi_wvalid, m_axi_bready,
                              m_axi_arvalid, m_axi_rready};

  function automatic string core_name(int index);
    case (index)
      0: return "in_ready";
      1: return "cpl_valid";
      2: return "m_axi_awvalid";
      3: return "m_axi_wvalid";
      4: return "m_axi_bready";
      5: return "m_axi_arvalid";
      default: return "m_axi_rready";
    endcase
  endfunction

  // Fixed AXI fields, held to the same rule as the handshakes.
  wire [38:0] axi_fixed = {m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_wlast, m_axi_arlen,
                           m_axi_arsize, m_axi_arburst, m_axi_wstrb[11:0]};

  // RESET SEQUENCES
  // Each reset goes low just after an edge of its clock, so that exactly RESET_EDGES edges
  // sample it low (r1 to r4); e1 is the next edge.
  bit core_in_reset = 0;                       // from after r3 to after e3: handshakes low
  bit core_checked = 0;                        // from after r3 to the end
  bit pt_in_reset = 0;                         // from after r2 to after e2
  bit pt_checked = 0;                          // from after r2 to the end
  int core_edges_after_release = -1;

  initial begin
    repeat (UNKNOWN_CYCLES) @(posedge clk_core);
`ifndef XCHECK_NO_CORE_RESET
    #10 rst_core_n = 1'b0;
`endif
    repeat (CORE_STAGES) @(posedge clk_core);
    #10 core_in_reset = 1;
    core_checked = 1;
    repeat (RESET_EDGES - CORE_STAGES) @(posedge clk_core);
    #10 rst_core_n = 1'b1;
    repeat (CORE_STAGES) @(posedge clk_core);
    #10 core_in_reset = 0;
  end

  initial begin
    repeat (UNKNOWN_CYCLES) @(posedge clk_pt);
`ifndef XCHECK_NO_PT_RESET
    #10 rst_pt_n = 1'b0;
`endif
    repeat (PT_STAGES) @(posedge clk_pt);
    #10 pt_in_reset = 1;
    pt_checked = 1;
    repeat (RESET_EDGES - PT_STAGES) @(posedge clk_pt);
    #10 rst_pt_n = 1'b1;
    repeat (PT_STAGES) @(posedge clk_pt);
    #10 pt_in_reset = 0;
  end

  // CHECKS
  // Outputs are sampled in the middle of each cycle of their own clock.
  int failures = 0;
  int core_samples = 0;
  int pt_samples = 0;

  always @(negedge clk_core) begin
    if (core_checked) begin
      core_samples++;
      for (int i = 0; i < 7; i++) begin
        if (core_controls[6 - i] !== 1'b0 && core_controls[6 - i] !== 1'b1) begin
          report_failure($sformatf("%s is %b", core_name(i), core_controls[6 - i]));
        end else if (core_in_reset && core_controls[6 - i] !== 1'b0) begin
          report_failure($sformatf("%s is high while the core is in reset", core_name(i)));
        end
      end
      if ($isunknown(axi_fixed)) begin
        report_failure($sformatf("fixed AXI fields are %b", axi_fixed));
      end
    end
  end

  always @(negedge clk_pt) begin
    if (pt_checked) begin
      pt_samples++;
      if (pt_out_valid !== 1'b0 && pt_out_valid !== 1'b1) begin
        report_failure($sformatf("pt_out_valid is %b", pt_out_valid));
      end else if (pt_in_reset && pt_out_valid !== 1'b0) begin
        report_failure("pt_out_valid is high while the transmit pipeline is in reset");
      end
    end
  end

  int reported = 0;
  task automatic report_failure(string text);
    failures++;
    if (reported < 20) begin
      $display("FAIL  %0t ps: %s", $time, text);
      reported++;
    end
  endtask

  // DATA OUTPUTS
  // They may stay unknown while their valid is low; their state is printed for the record.
  task automatic show_data(string name, logic known);
    if (known) begin
      $display("INFO  %s: known", name);
    end else begin
      $display("INFO  %s: unknown, its valid is low", name);
    end
  endtask

  initial begin
    wait (core_checked && pt_checked);
    repeat (RESET_EDGES + 2 + IDLE_CYCLES) @(posedge clk_core);
    show_data("cpl_opcode", !$isunknown(cpl_opcode));
    show_data("cpl_domain", !$isunknown(cpl_domain));
    show_data("cpl_status", !$isunknown(cpl_status));
    show_data("cpl_tag", !$isunknown(cpl_tag));
    show_data("m_axi_awid", !$isunknown(m_axi_awid));
    show_data("m_axi_awaddr", !$isunknown(m_axi_awaddr));
    show_data("m_axi_wdata", !$isunknown(m_axi_wdata));
    show_data("m_axi_arid", !$isunknown(m_axi_arid));
    show_data("m_axi_araddr", !$isunknown(m_axi_araddr));
    show_data("pt_out_data", !$isunknown(pt_out_data));
    show_data("scan_out", !$isunknown(scan_out));
    $display("INFO  controls after the idle cycles: in_ready %b cpl_valid %b awvalid %b wvalid %b bready %b arvalid %b rready %b pt_out_valid %b",
             in_ready, cpl_valid, m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axi_arvalid, m_axi_rready, pt_out_valid);
    if (core_samples == 0 || pt_samples == 0) begin
      report_failure("no sample was taken");
    end
    if (failures == 0) begin
      $display("XCHECK PASS: %0d core and %0d transmit samples, core controls known from after r%0d and low until after e%0d, pt_out_valid known from after r%0d and low until after e%0d",
               core_samples, pt_samples, CORE_STAGES, CORE_STAGES, PT_STAGES, PT_STAGES);
    end else begin
      $display("XCHECK FAIL: %0d unknown or wrong control samples", failures);
    end
    $finish;
  end

endmodule
