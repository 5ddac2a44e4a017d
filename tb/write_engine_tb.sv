module write_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import we_reference::*;

  // OPCODES AND STATUS
  localparam logic [3:0] WRITE         = 4'd1;
  localparam logic [3:0] FLUSH         = 4'd2;
  localparam logic [3:0] KEY_LOAD      = 4'd3;
  localparam logic [3:0] REG_WRITE     = 4'd4;
  localparam logic [1:0] OK            = 2'd0;
  localparam logic [1:0] REQUEST_ERROR = 2'd1;
  localparam logic [1:0] MEMORY_ERROR  = 2'd2;

  localparam logic [63:0] MAC_REGION = 64'h0000_0040_0000_0000;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_pt = 1'b0;
  real  period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // Three periods of 833, 833 and 834 ps give the 0.8333 ns of clk_pt.
  initial begin
    forever begin
      #0.416 clk_pt = 1'b1;
      #0.417 clk_pt = 1'b0;
      #0.416 clk_pt = 1'b1;
      #0.417 clk_pt = 1'b0;
      #0.417 clk_pt = 1'b1;
      #0.417 clk_pt = 1'b0;
    end
  end

  // DESIGN
  logic         rst_core_n = 1'b0;
  logic         rst_pt_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [511:0] in_data = '0;
  logic [55:0]  in_addr = '0;
  logic [3:0]   in_domain = '0;
  logic [3:0]   in_opcode = '0;
  logic         cpl_valid;
  logic         cpl_ready = 1'b1;
  logic [3:0]   cpl_opcode;
  logic [3:0]   cpl_domain;
  logic [1:0]   cpl_status;
  logic [15:0]  cpl_tag;
  logic [3:0]   m_axi_awid;
  logic [63:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [511:0] m_axi_wdata;
  logic [63:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_arid;
  logic [63:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_rid;
  logic [511:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic         pt_in_valid = 1'b0;
  logic [575:0] pt_in_data = '0;
  logic         pt_out_valid;
  logic [575:0] pt_out_data;
  logic         scan_en = 1'b0;
  logic [111:0] scan_in = '0;
  logic [111:0] scan_out;

  write_engine dut (
    .clk_core      (clk_core),
    .clk_pt        (clk_pt),
    .rst_core_n    (rst_core_n),
    .rst_pt_n      (rst_pt_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_addr       (in_addr),
    .in_domain     (in_domain),
    .in_opcode     (in_opcode),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_opcode    (cpl_opcode),
    .cpl_domain    (cpl_domain),
    .cpl_status    (cpl_status),
    .cpl_tag       (cpl_tag),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .pt_in_valid   (pt_in_valid),
    .pt_in_data    (pt_in_data),
    .pt_out_valid  (pt_out_valid),
    .pt_out_data   (pt_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  axi_memory memory (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .wdata   (m_axi_wdata),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast)
  );

  // RESULTS
  string  test_name = "workload";
  int     seed = 1;
  int     fail_count = 0;
  longint cycle = 0;
  longint pt_cycle = 0;

  task automatic finish_run();
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", fail_count, test_name);
    end
    $finish;
  endtask

  function automatic void fail(input string message);
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    fail_count++;
    if (fail_count >= 10) begin
      $display("BENCH FAIL: stopping after %0d errors in test %s", fail_count, test_name);
      $finish;
    end
  endfunction

  // RANDOM NUMBERS
  logic [63:0] random_state = 64'h0123_4567_89ab_cdef;
  logic [63:0] pt_random_state = 64'hfedc_ba98_7654_3210;

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random64() % 64'(unsigned'(high - low + 1)));
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] value;
    for (int i = 0; i < 8; i++) value[64 * i +: 64] = random64();
    return value;
  endfunction

  // Both streams and the memory's start as in a run of that seed.
  function automatic void reseed(input int value);
    random_state = 64'h0123_4567_89ab_cdef ^ (64'(value) * 64'h9e37_79b9_7f4a_7c15);
    pt_random_state = 64'hfedc_ba98_7654_3210 ^ (64'(value) * 64'hc2b2_ae3d_27d4_eb4f);
    memory.seed(value);
  endfunction

  function automatic logic [63:0] pt_random64();
    pt_random_state = pt_random_state ^ (pt_random_state << 13);
    pt_random_state = pt_random_state ^ (pt_random_state >> 7);
    pt_random_state = pt_random_state ^ (pt_random_state << 17);
    return pt_random_state;
  endfunction

  // MODEL OF THE ENGINE STATE, UPDATED AT ACCEPTANCE
  typedef struct {
    int           tag;
    logic [3:0]   domain;
    logic [55:0]  line;
    logic [511:0] data;
    longint       accept_cycle;
    bit           written;
    bit           acked;
  } data_write_t;

  typedef struct {
    logic [63:0] line;
    int          slot;
    int          tag;
    logic [3:0]  domain;
    logic [55:0] value;
    bit          dropped;
  } mac_write_t;

  typedef struct {
    int          tag;
    logic [3:0]  opcode;
    logic [3:0]  domain;
    logic [3:0]  status_mask;                   // bit s set: status s allowed
    longint      accept_cycle;
    int          data_count;
    int          mac_count;
    bit          may_pair;
  } completion_t;

  typedef struct {
    logic [3:0]  id;
    logic [63:0] addr;
    longint      cycle;
    int          index;
  } transfer_t;

  domain_keys_t model_keys [16];
  bit           model_keyed [16];
  logic [63:0]  model_base [16];
  int           packet_count = 0;
  int           error_state [16];               // 0 none, 1 must report, 2 may report (paired), 3 may report

  data_write_t  data_writes [$];
  int           data_unacked = 0;
  int           data_first_open = 0;
  mac_write_t   mac_writes [$];
  int           mac_writes_of_line [logic [63:0]][$];   // indexes into mac_writes, oldest first
  logic [511:0] mac_base_image [logic [63:0]];

  completion_t  flush_expected [$];
  completion_t  other_expected [$];
  completion_t  bad_flush_expected [$];
  logic [1:0]   last_flush_status [16];
  int           flush_completed [16];

  transfer_t    aw_open [$];
  logic [511:0] w_ahead [$];                    // W beats taken ahead of their AW
  transfer_t    b_open [16][$];
  transfer_t    r_open [16][$];
  int           error_responses = 0;
  logic [63:0]  error_addresses [$];

  function automatic void model_write(input int tag, input logic [3:0] domain, input logic [55:0] line,
                                      input logic [511:0] plaintext, input longint accept_cycle);
    data_write_t  write;
    mac_write_t   mac;
    domain_keys_t keys;
    logic [63:0]  hash;
    write.tag = tag;
    write.domain = domain;
    write.line = line;
    write.accept_cycle = accept_cycle;
    write.written = 1'b0;
    write.acked = 1'b0;
    if (domain == 0) begin
      write.data = plaintext;
    end else begin
      keys = model_keys[domain];
      write.data = xts_encrypt_line(keys.data, keys.tweak, line, plaintext);
      hash = line_hash(keys.hash, line, write.data);
      mac.line = mac_line_address(model_base[domain], line);
      mac.slot = mac_slot(line);
      mac.tag = tag;
      mac.domain = domain;
      mac.value = line_mac(keys.mac, hash, line);
      mac.dropped = 1'b0;
      if (!mac_base_image.exists(mac.line)) mac_base_image[mac.line] = memory.read_line(mac.line);
      mac_writes_of_line[mac.line].push_back(mac_writes.size());
      mac_writes.push_back(mac);
    end
    data_writes.push_back(write);
    data_unacked++;
  endfunction

  function automatic void accept_packet(input logic [3:0] opcode, input logic [3:0] domain,
                                        input logic [55:0] addr, input logic [511:0] data);
    completion_t expected;
    expected.tag = packet_count % 65536;
    expected.opcode = opcode;
    expected.domain = domain;
    expected.status_mask = 4'b0001;
    expected.accept_cycle = cycle;
    expected.data_count = data_writes.size();
    expected.mac_count = mac_writes.size();
    expected.may_pair = 1'b0;
    packet_count++;
    case (opcode)
      WRITE: begin
        if (domain > 11 || (domain != 0 && !model_keyed[domain])) begin
          expected.status_mask = 4'b0010;
          other_expected.push_back(expected);
        end else begin
          model_write(expected.tag, domain, addr, data, cycle);
        end
      end
      FLUSH: begin
        if (domain > 11) begin
          expected.status_mask = 4'b0010;
          bad_flush_expected.push_back(expected);
        end else begin
          case (error_state[domain])
            1: expected.status_mask = 4'b0100;
            2: begin
              expected.status_mask = 4'b0101;
              expected.may_pair = 1'b1;
            end
            3: expected.status_mask = 4'b0101;
            default: expected.status_mask = 4'b0001;
          endcase
          error_state[domain] = 0;
          flush_expected.push_back(expected);
        end
      end
      KEY_LOAD: begin
        if (domain == 0 || domain > 11) begin
          expected.status_mask = 4'b0010;
        end else begin
          model_keys[domain] = unpack_keys(data);
          model_keyed[domain] = 1'b1;
        end
        other_expected.push_back(expected);
      end
      REG_WRITE: begin
        if (domain == 0 || domain > 11 || addr[7:0] != 8'h00) begin
          expected.status_mask = 4'b0010;
        end else begin
          model_base[domain] = {data[63:6], 6'b0};
        end
        other_expected.push_back(expected);
      end
      default: begin
        expected.status_mask = 4'b0010;
        other_expected.push_back(expected);
      end
    endcase
  endfunction

  function automatic void model_reset();
    for (int d = 0; d < 16; d++) begin
      model_keyed[d] = 1'b0;
      model_base[d] = 64'h0;
      error_state[d] = 0;
    end
    packet_count = 0;
    data_writes.delete();
    data_unacked = 0;
    data_first_open = 0;
    mac_writes.delete();
    mac_writes_of_line.delete();
    mac_base_image.delete();
    flush_expected.delete();
    other_expected.delete();
    bad_flush_expected.delete();
    aw_open.delete();
    w_ahead.delete();
    for (int id = 0; id < 16; id++) begin
      b_open[id].delete();
      r_open[id].delete();
    end
  endfunction

  // The MAC writes of one line, oldest first
  function automatic void line_writes(input logic [63:0] line, output int indexes [$]);
    indexes.delete();
    if (mac_writes_of_line.exists(line)) indexes = mac_writes_of_line[line];
  endfunction

  function automatic logic [511:0] expected_mac_line(input logic [63:0] line);
    logic [511:0] value;
    int           indexes [$];
    value = mac_base_image[line];
    line_writes(line, indexes);
    foreach (indexes[k]) begin
      if (!mac_writes[indexes[k]].dropped) value = place_mac(value, mac_writes[indexes[k]].slot, mac_writes[indexes[k]].value);
    end
    return value;
  endfunction

  function automatic void drop_mac_line(input logic [63:0] line);
    int indexes [$];
    line_writes(line, indexes);
    foreach (indexes[k]) mac_writes[indexes[k]].dropped = 1'b1;
  endfunction

  function automatic void check_mac_line(input logic [63:0] line, input string context_name);
    logic [511:0] expected;
    logic [511:0] actual;
    expected = expected_mac_line(line);
    actual = memory.read_line(line);
    for (int slot = 0; slot < 8; slot++) begin
      if (actual[64 * slot +: 64] !== expected[64 * slot +: 64]) begin
        fail($sformatf("%s: MAC line %h slot %0d holds %h, expected %h", context_name, line, slot,
                       actual[64 * slot +: 64], expected[64 * slot +: 64]));
      end
    end
  endfunction

  // After a FLUSH of one domain, the slots whose last MAC is that domain's must hold it. Slots last written by
  // another domain are covered only while the line is marked shared, so they may still hold an older value.
  function automatic void check_mac_line_of_domain(input logic [63:0] line, input logic [3:0] domain,
                                                   input string context_name);
    logic [511:0] expected;
    logic [511:0] actual;
    logic [3:0]   last_domain [8];
    bit           written [8];
    int           indexes [$];
    expected = expected_mac_line(line);
    actual = memory.read_line(line);
    for (int slot = 0; slot < 8; slot++) written[slot] = 1'b0;
    line_writes(line, indexes);
    foreach (indexes[k]) begin
      if (!mac_writes[indexes[k]].dropped) begin
        written[mac_writes[indexes[k]].slot] = 1'b1;
        last_domain[mac_writes[indexes[k]].slot] = mac_writes[indexes[k]].domain;
      end
    end
    for (int slot = 0; slot < 8; slot++) begin
      if (written[slot] && last_domain[slot] == domain && actual[64 * slot +: 64] !== expected[64 * slot +: 64]) begin
        fail($sformatf("%s: MAC line %h slot %0d holds %h, expected %h", context_name, line, slot,
                       actual[64 * slot +: 64], expected[64 * slot +: 64]));
      end
    end
    check_writeback(line, actual);
  endfunction

  // Every slot of a written-back line holds what memory held or a MAC written to that slot since the reset.
  function automatic void check_writeback(input logic [63:0] line, input logic [511:0] data);
    bit found;
    int indexes [$];
    if (!mac_base_image.exists(line)) begin
      fail($sformatf("writeback of %h, a line no WRITE since the reset maps to", line));
      return;
    end
    line_writes(line, indexes);
    for (int slot = 0; slot < 8; slot++) begin
      found = (data[64 * slot +: 64] == mac_base_image[line][64 * slot +: 64]);
      foreach (indexes[k]) begin
        if (!found && mac_writes[indexes[k]].slot == slot
            && data[64 * slot +: 64] == {8'h00, mac_writes[indexes[k]].value}) found = 1'b1;
      end
      if (!found) fail($sformatf("writeback of %h slot %0d holds %h, which no WRITE made", line, slot, data[64 * slot +: 64]));
    end
  endfunction

  // FLUSH COMPLETION RULES
  function automatic void check_flush_done(input completion_t flush);
    bit seen [logic [66:0]];
    for (int i = 0; i < flush.data_count; i++) begin
      if (!data_writes[i].acked) begin
        fail($sformatf("FLUSH tag %0d completed before the data of WRITE tag %0d was acknowledged", flush.tag,
                       data_writes[i].tag));
        return;
      end
    end
    foreach (aw_open[i]) begin
      if (aw_open[i].id == 1 && aw_open[i].cycle < flush.accept_cycle) begin
        fail($sformatf("FLUSH tag %0d completed before the writeback of %h issued at cycle %0d", flush.tag,
                       aw_open[i].addr, aw_open[i].cycle));
      end
    end
    foreach (b_open[1][i]) begin
      if (b_open[1][i].cycle < flush.accept_cycle) begin
        fail($sformatf("FLUSH tag %0d completed before the writeback of %h issued at cycle %0d was acknowledged",
                       flush.tag, b_open[1][i].addr, b_open[1][i].cycle));
      end
    end

    // The last MAC before the FLUSH in each slot of its domain must be in memory, unless a later one is.
    for (int j = flush.mac_count - 1; j >= 0; j--) begin
      logic [66:0] key;
      logic [63:0] held;
      bit          found;
      if (mac_writes[j].dropped) continue;
      key = {mac_writes[j].line, 3'(mac_writes[j].slot)};
      if (seen.exists(key)) continue;
      seen[key] = 1'b1;
      if (mac_writes[j].domain != flush.domain) continue;
      held = memory.read_line(mac_writes[j].line)[64 * mac_writes[j].slot +: 64];
      found = (held == {8'h00, mac_writes[j].value});
      for (int k = j + 1; k < mac_writes.size() && !found; k++) begin
        if (mac_writes[k].line == mac_writes[j].line && mac_writes[k].slot == mac_writes[j].slot
            && held == {8'h00, mac_writes[k].value}) found = 1'b1;
      end
      if (!found) begin
        fail($sformatf("FLUSH tag %0d domain %0d completed but MAC line %h slot %0d holds %h, expected %h of WRITE tag %0d",
                       flush.tag, flush.domain, mac_writes[j].line, mac_writes[j].slot, held,
                       {8'h00, mac_writes[j].value}, mac_writes[j].tag));
      end
    end
  endfunction

  // BENCH VIEW OF THE RESET SYNCHRONIZERS
  logic   core_sync_1 = 1'b1;
  logic   core_sync_2 = 1'b1;
  logic   core_stage = 1'b1;                    // register stage behind the synchronizer
  bit     core_reset_seen = 1'b0;
  longint reset_last_low_cycle = -100;
  bit     first_accept_check = 1'b0;

  // CHANNEL STATE FOR HOLD CHECKS
  logic         aw_waiting = 1'b0;
  logic [80:0]  aw_held;
  logic         w_waiting = 1'b0;
  logic [576:0] w_held;
  logic         ar_waiting = 1'b0;
  logic [80:0]  ar_held;
  logic         cpl_waiting = 1'b0;
  logic [25:0]  cpl_held;

  // MEASUREMENTS
  bit     probe_next_write = 1'b0;
  bit     probe_write_armed = 1'b0;
  bit     probe_mac_armed = 1'b0;
  logic [63:0] probe_mac_line;
  longint probe_accept_cycle;
  longint probe_write_cycle;
  longint probe_mac_cycle;
  int     data_beats = 0;
  longint data_beat_cycle [$];
  longint write_accept_cycle [$];
  int     fill_answers = 0;

  // WRITE PAIRING
  function automatic void pair_write(input transfer_t transfer, input logic [511:0] data);
    bit matched;
    if (transfer.id == 4'd0) begin
      data_beats++;
      data_beat_cycle.push_back(cycle);
      matched = 1'b0;
      for (int i = data_first_open; i < data_writes.size() && !matched; i++) begin
        if (!data_writes[i].written && {2'b00, data_writes[i].line, 6'b0} == transfer.addr) begin
          matched = 1'b1;
          transfer.index = i;
          data_writes[i].written = 1'b1;
          if (data !== data_writes[i].data) begin
            fail($sformatf("data line %h of WRITE tag %0d domain %0d: wrote %h, expected %h", data_writes[i].line,
                           data_writes[i].tag, data_writes[i].domain, data, data_writes[i].data));
          end
        end
      end
      while (data_first_open < data_writes.size() && data_writes[data_first_open].written) data_first_open++;
      if (!matched) fail($sformatf("data write to %h that no WRITE expects", transfer.addr));
    end else begin
      check_writeback(transfer.addr, data);
    end
    b_open[transfer.id].push_back(transfer);
  endfunction

  // CORE MONITOR
  always @(posedge clk_core) begin
    logic [80:0]  aw_now;
    logic [576:0] w_now;
    logic [80:0]  ar_now;
    logic [25:0]  cpl_now;
    transfer_t    transfer;
    completion_t  expected;
    int           found_index;

    cycle++;
    aw_now = {m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst};
    w_now = {m_axi_wdata, m_axi_wstrb, m_axi_wlast};
    ar_now = {m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst};
    cpl_now = {cpl_opcode, cpl_domain, cpl_status, cpl_tag};

    // ports quiet from after r3 until after e3
    if (!core_stage) begin
      if (in_ready || cpl_valid || m_axi_awvalid || m_axi_wvalid || m_axi_arvalid || m_axi_bready || m_axi_rready) begin
        fail($sformatf("core port active in reset: in_ready %b cpl_valid %b awvalid %b wvalid %b arvalid %b bready %b rready %b",
                       in_ready, cpl_valid, m_axi_awvalid, m_axi_wvalid, m_axi_arvalid, m_axi_bready, m_axi_rready));
      end
    end
    core_sync_1 <= rst_core_n;
    core_sync_2 <= core_sync_1;
    core_stage <= core_sync_2;

    // valid held with its payload until ready, through r3 of a core reset as well
    // Nothing is judged before the first reset has taken hold, since the start state is arbitrary.
    if (core_stage && core_reset_seen) begin
      if (aw_waiting && (!m_axi_awvalid || aw_now != aw_held)) fail("AW valid or payload changed before ready");
      if (w_waiting && (!m_axi_wvalid || w_now != w_held)) fail("W valid or payload changed before ready");
      if (ar_waiting && (!m_axi_arvalid || ar_now != ar_held)) fail("AR valid or payload changed before ready");
      if (cpl_waiting && (!cpl_valid || cpl_now != cpl_held)) fail("completion valid or payload changed before ready");
      aw_waiting = m_axi_awvalid && !m_axi_awready;
      aw_held = aw_now;
      w_waiting = m_axi_wvalid && !m_axi_wready;
      w_held = w_now;
      ar_waiting = m_axi_arvalid && !m_axi_arready;
      ar_held = ar_now;
      cpl_waiting = cpl_valid && !cpl_ready;
      cpl_held = cpl_now;
    end else begin
      aw_waiting = 1'b0;
      w_waiting = 1'b0;
      ar_waiting = 1'b0;
      cpl_waiting = 1'b0;
    end
    if (!core_stage) core_reset_seen = 1'b1;

    if (!rst_core_n) begin
      model_reset();
      reset_last_low_cycle = cycle;
      probe_write_armed = 1'b0;
      probe_mac_armed = 1'b0;
    end else begin

      // latency probes
      if (probe_write_armed && m_axi_wvalid) begin
        probe_write_cycle = cycle;
        probe_write_armed = 1'b0;
      end
      if (probe_mac_armed && m_axi_awvalid && m_axi_awid == 4'd1 && m_axi_awaddr == probe_mac_line) begin
        probe_mac_cycle = cycle;
        probe_mac_armed = 1'b0;
      end

      // write address
      if (m_axi_awvalid && m_axi_awready) begin
        if (m_axi_awlen != 8'd0 || m_axi_awsize != 3'd6 || m_axi_awburst != 2'd1) begin
          fail($sformatf("AW len %0d size %0d burst %0d", m_axi_awlen, m_axi_awsize, m_axi_awburst));
        end
        if (m_axi_awaddr[5:0] != 6'd0) fail($sformatf("AW address %h not line aligned", m_axi_awaddr));
        if (m_axi_awid != 4'd0 && m_axi_awid != 4'd1) fail($sformatf("AW ID %0d", m_axi_awid));
        transfer.id = m_axi_awid;
        transfer.addr = m_axi_awaddr;
        transfer.cycle = cycle;
        transfer.index = -1;
        if (w_ahead.size() > 0) pair_write(transfer, w_ahead.pop_front());
        else aw_open.push_back(transfer);
      end

      // write data, paired with the oldest address; a beat may come ahead of its address
      if (m_axi_wvalid && m_axi_wready) begin
        if (m_axi_wstrb != '1 || !m_axi_wlast) fail($sformatf("W strobe %h last %b", m_axi_wstrb, m_axi_wlast));
        if (aw_open.size() == 0) begin
          w_ahead.push_back(m_axi_wdata);
        end else begin
          pair_write(aw_open.pop_front(), m_axi_wdata);
        end
      end

      // write responses, in issue order within an ID
      if (m_axi_bvalid && m_axi_bready) begin
        if (b_open[m_axi_bid].size() == 0) begin
          fail($sformatf("B response for ID %0d with nothing outstanding", m_axi_bid));
        end else begin
          transfer = b_open[m_axi_bid].pop_front();
          if (m_axi_bresp != 2'd0) begin
            error_responses++;
            error_addresses.push_back(transfer.addr);
          end
          if (transfer.id == 4'd0 && transfer.index >= 0) begin
            data_writes[transfer.index].acked = 1'b1;
            data_unacked--;
          end
        end
      end

      // fills
      if (m_axi_arvalid && m_axi_arready) begin
        if (m_axi_arlen != 8'd0 || m_axi_arsize != 3'd6 || m_axi_arburst != 2'd1 || m_axi_arid != 4'd2) begin
          fail($sformatf("AR ID %0d len %0d size %0d burst %0d", m_axi_arid, m_axi_arlen, m_axi_arsize, m_axi_arburst));
        end
        if (m_axi_araddr[5:0] != 6'd0) fail($sformatf("AR address %h not line aligned", m_axi_araddr));
        if (!mac_base_image.exists(m_axi_araddr)) fail($sformatf("fill of %h, a line no WRITE since the reset maps to", m_axi_araddr));
        foreach (aw_open[i]) begin
          if (aw_open[i].id == 4'd1 && aw_open[i].addr == m_axi_araddr) fail($sformatf("fill of %h while its writeback is outstanding", m_axi_araddr));
        end
        foreach (b_open[1][i]) begin
          if (b_open[1][i].addr == m_axi_araddr) fail($sformatf("fill of %h while its writeback is outstanding", m_axi_araddr));
        end
        transfer.id = m_axi_arid;
        transfer.addr = m_axi_araddr;
        transfer.cycle = cycle;
        transfer.index = -1;
        r_open[m_axi_arid].push_back(transfer);
      end
      if (m_axi_rvalid && m_axi_rready) begin
        fill_answers++;
        if (r_open[m_axi_rid].size() == 0) begin
          fail($sformatf("R response for ID %0d with nothing outstanding", m_axi_rid));
        end else begin
          transfer = r_open[m_axi_rid].pop_front();
          if (m_axi_rresp != 2'd0) begin
            error_responses++;
            error_addresses.push_back(transfer.addr);
          end
        end
      end

      // completions
      if (cpl_valid && cpl_ready) begin
        if (cpl_opcode == FLUSH && cpl_domain <= 4'd11) begin
          if (flush_expected.size() == 0) begin
            fail($sformatf("FLUSH completion tag %0d domain %0d not expected", cpl_tag, cpl_domain));
          end else begin
            expected = flush_expected.pop_front();
            if (cpl_tag != 16'(expected.tag) || cpl_domain != expected.domain || !expected.status_mask[cpl_status]) begin
              fail($sformatf("FLUSH completion tag %0d domain %0d status %0d, expected tag %0d domain %0d status mask %b",
                             cpl_tag, cpl_domain, cpl_status, expected.tag, expected.domain, expected.status_mask));
            end else begin
              check_flush_done(expected);
              last_flush_status[cpl_domain] = cpl_status;
              flush_completed[cpl_domain]++;
              if (expected.may_pair && cpl_status == OK) error_state[cpl_domain] = 1;
            end
          end
        end else if (cpl_opcode == FLUSH) begin
          found_index = -1;
          for (int i = 0; i < bad_flush_expected.size() && found_index < 0; i++) begin
            if (cpl_tag == 16'(bad_flush_expected[i].tag)) found_index = i;
          end
          if (found_index < 0) begin
            fail($sformatf("FLUSH completion tag %0d domain %0d not expected", cpl_tag, cpl_domain));
          end else begin
            if (cpl_domain != bad_flush_expected[found_index].domain || cpl_status != REQUEST_ERROR) begin
              fail($sformatf("FLUSH tag %0d domain %0d status %0d, expected request error", cpl_tag, cpl_domain, cpl_status));
            end
            bad_flush_expected.delete(found_index);
          end
        end else begin
          if (other_expected.size() == 0) begin
            fail($sformatf("completion tag %0d opcode %0d not expected", cpl_tag, cpl_opcode));
          end else begin
            expected = other_expected.pop_front();
            if (cpl_tag != 16'(expected.tag) || cpl_opcode != expected.opcode || cpl_domain != expected.domain
                || !expected.status_mask[cpl_status]) begin
              fail($sformatf("completion tag %0d opcode %0d domain %0d status %0d, expected tag %0d opcode %0d domain %0d status mask %b",
                             cpl_tag, cpl_opcode, cpl_domain, cpl_status, expected.tag, expected.opcode,
                             expected.domain, expected.status_mask));
            end
          end
        end
      end

      // ingress
      if (first_accept_check && cycle == reset_last_low_cycle + 4 && in_valid && !in_ready) begin
        fail("packet offered in the first cycle after reset was not taken at e4");
      end
      if (in_valid && in_ready) begin
        if (first_accept_check) begin
          if (cycle != reset_last_low_cycle + 4) fail($sformatf("first packet after reset taken %0d edges after the reset, expected 4",
                                                                cycle - reset_last_low_cycle));
          first_accept_check = 1'b0;
        end
        if (probe_next_write && in_opcode == WRITE) begin
          probe_next_write = 1'b0;
          probe_accept_cycle = cycle;
          probe_write_armed = 1'b1;
          probe_mac_armed = 1'b1;
        end
        if (in_opcode == WRITE) write_accept_cycle.push_back(cycle);
        accept_packet(in_opcode, in_domain, in_addr, in_data);
      end
    end
  end

  // INGRESS DRIVER
  // The payload is made when the packet is offered, so a queued packet stays small.
  typedef enum logic [1:0] {PAYLOAD_RANDOM, PAYLOAD_KEYS, PAYLOAD_VALUE, PAYLOAD_HASH_KEY} payload_t;

  typedef struct {
    logic [3:0]  opcode;
    logic [3:0]  domain;
    logic [55:0] addr;
    payload_t    payload;
    logic [63:0] value;
  } packet_t;

  packet_t send_queue [$];
  int      gap_percent = 0;
  bit      driver_drop = 1'b0;

  always @(posedge clk_core) begin
    packet_t      packet;
    logic [511:0] data;
    if (driver_drop) begin
      send_queue.delete();
      in_valid <= 1'b0;
      driver_drop = 1'b0;
    end else if (!in_valid || in_ready) begin
      if (send_queue.size() > 0 && !(gap_percent > 0 && random_range(0, 99) < gap_percent)) begin
        packet = send_queue.pop_front();
        in_valid <= 1'b1;
        in_opcode <= packet.opcode;
        in_domain <= packet.domain;
        in_addr <= packet.addr;
        data = random_line();
        if (packet.payload == PAYLOAD_KEYS || packet.payload == PAYLOAD_HASH_KEY) data[511:448] = 64'h0;
        if (packet.payload == PAYLOAD_HASH_KEY) data[447:384] = packet.value;
        if (packet.payload == PAYLOAD_VALUE) data[63:0] = packet.value;
        in_data <= data;
      end else begin
        in_valid <= 1'b0;
        in_data <= random_line();
      end
    end
  end

  // COMPLETION READY
  int cpl_ready_mode = 0;                       // 0 high, 1 random, 2 long low stretches, 3 low
  int cpl_stretch_left = 0;

  always @(posedge clk_core) begin
    if (cpl_ready_mode == 1) begin
      cpl_ready <= random_range(0, 1) == 1;
    end else if (cpl_ready_mode == 2) begin
      if (cpl_stretch_left > 0) begin
        cpl_stretch_left--;
        cpl_ready <= 1'b0;
      end else if (random_range(0, 99) < 2) begin
        cpl_stretch_left = random_range(100, 400);
        cpl_ready <= 1'b0;
      end else begin
        cpl_ready <= 1'b1;
      end
    end else if (cpl_ready_mode == 3) begin
      cpl_ready <= 1'b0;
    end else begin
      cpl_ready <= 1'b1;
    end
  end

  // TRANSMIT BUS DRIVER AND CHECK
  int   pt_valid_percent = 0;
  bit   pt_force_valid = 1'b0;
  logic pt_sync_1 = 1'b1;
  logic pt_sync_2 = 1'b1;
  logic pt_stage_1_valid = 1'b0;
  logic pt_stage_2_valid = 1'b0;
  logic [575:0] pt_stage_1_data;
  logic [575:0] pt_stage_2_data;
  bit   pt_checking = 1'b0;
  int   pt_beats_out = 0;
  longint pt_reset_last_low = -100;
  bit   pt_first_beat_due = 1'b0;
  bit   pt_first_beat_seen = 1'b0;

  always @(posedge clk_pt) begin
    logic [575:0] data;
    pt_cycle++;
    if (!rst_pt_n) pt_reset_last_low = pt_cycle;
    if (!pt_sync_2) pt_checking = 1'b1;
    if (pt_checking) begin
      if (pt_out_valid !== (pt_stage_2_valid && pt_sync_2)) begin
        fail($sformatf("clk_pt edge %0d: pt_out_valid %b, expected %b", pt_cycle, pt_out_valid, pt_stage_2_valid && pt_sync_2));
      end else if (pt_out_valid && pt_out_data !== pt_stage_2_data) begin
        fail($sformatf("clk_pt edge %0d: pt_out_data differs from the beat two edges earlier", pt_cycle));
      end
      if (pt_out_valid) pt_beats_out++;
      if (pt_first_beat_due && pt_cycle == pt_reset_last_low + 5) begin
        pt_first_beat_due = 1'b0;
        pt_first_beat_seen = pt_out_valid;
        if (!pt_out_valid) fail("the transmit beat taken at e3 did not come out");
      end
    end

    // reference pipeline: two register stages behind the synchronizer
    pt_sync_1 <= rst_pt_n;
    pt_sync_2 <= pt_sync_1;
    pt_stage_1_valid <= pt_sync_2 && pt_in_valid;
    pt_stage_1_data <= pt_in_data;
    pt_stage_2_valid <= pt_sync_2 && pt_stage_1_valid;
    pt_stage_2_data <= pt_stage_1_data;

    for (int i = 0; i < 9; i++) data[64 * i +: 64] = pt_random64();
    pt_in_valid <= pt_force_valid || (pt_valid_percent > 0 && int'(pt_random64() % 100) < pt_valid_percent);
    pt_in_data <= data;
  end

  // TEST STEPS
  function automatic logic [63:0] region_base(input int domain, input int variant);
    return MAC_REGION + 64'(domain) * 64'h0100_0000 + 64'(variant) * 64'h0080_0000;
  endfunction

  function automatic logic [63:0] mac_line_of(input int domain, input logic [55:0] line);
    return mac_line_address(model_base[domain], line);
  endfunction

  task automatic send(input logic [3:0] opcode, input logic [3:0] domain, input logic [55:0] addr,
                      input payload_t payload, input logic [63:0] value);
    packet_t packet;
    packet.opcode = opcode;
    packet.domain = domain;
    packet.addr = addr;
    packet.payload = payload;
    packet.value = value;
    send_queue.push_back(packet);
  endtask

  task automatic send_write(input int domain, input logic [55:0] line);
    send(WRITE, 4'(domain), line, PAYLOAD_RANDOM, 64'h0);
  endtask

  task automatic send_flush(input int domain);
    send(FLUSH, 4'(domain), random64()[55:0], PAYLOAD_RANDOM, 64'h0);
  endtask

  task automatic send_key_load(input int domain);
    send(KEY_LOAD, 4'(domain), random64()[55:0], PAYLOAD_KEYS, 64'h0);
  endtask

  task automatic send_key_load_hash(input int domain, input logic [63:0] hash_key);
    send(KEY_LOAD, 4'(domain), random64()[55:0], PAYLOAD_HASH_KEY, hash_key);
  endtask

  task automatic send_base(input int domain, input logic [63:0] base);
    send(REG_WRITE, 4'(domain), {random64()[47:0], 8'h00}, PAYLOAD_VALUE, base | 64'(random_range(0, 63)));
  endtask

  task automatic configure(input int domain, input int variant);
    send_key_load(domain);
    send_base(domain, region_base(domain, variant));
  endtask

  function automatic bit all_done();
    return send_queue.size() == 0 && !in_valid && flush_expected.size() == 0 && other_expected.size() == 0
           && bad_flush_expected.size() == 0 && data_unacked == 0 && aw_open.size() == 0 && w_ahead.size() == 0
           && memory.outstanding() == 0;
  endfunction

  // A stall is reported and left to the caller, which ends the run or resets the core and goes on.
  task automatic wait_until_done(input int limit, output bit done);
    int waited;
    waited = 0;
    done = 1'b1;
    @(negedge clk_core);
    while (!all_done()) begin
      @(negedge clk_core);
      waited++;
      if (waited == limit) begin
        fail($sformatf("still waiting after %0d cycles: %0d packets to send, %0d FLUSH and %0d other completions, %0d data writes unacknowledged, %0d memory transfers",
                       limit, send_queue.size(), flush_expected.size(), other_expected.size(), data_unacked,
                       memory.outstanding()));
        if (flush_expected.size() > 0) fail($sformatf("oldest FLUSH waiting: tag %0d domain %0d", flush_expected[0].tag, flush_expected[0].domain));
        done = 1'b0;
        return;
      end
    end
  endtask

  task automatic wait_done(input int limit);
    bit done;
    wait_until_done(limit, done);
    if (!done) finish_run();
  endtask

  // Every queued packet accepted
  task automatic wait_sent(input int limit);
    int waited;
    waited = 0;
    @(negedge clk_core);
    while (send_queue.size() > 0 || in_valid) begin
      @(negedge clk_core);
      waited++;
      if (waited == limit) begin
        fail($sformatf("%0d packets still to send after %0d cycles, in_ready %b", send_queue.size() + int'(in_valid),
                       limit, in_ready));
        finish_run();
      end
    end
  endtask

  // Waits until every transfer is answered and the AXI master has been idle for a while, so that merges and
  // evictions behind the last packets are over.
  task automatic wait_quiet(input int quiet);
    int idle;
    wait_done(20000);
    idle = 0;
    while (idle < quiet) begin
      @(negedge clk_core);
      if (m_axi_awvalid || m_axi_wvalid || m_axi_arvalid || memory.outstanding() != 0 || !all_done()) idle = 0;
      else idle++;
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // FLUSH of every domain, then every MAC line touched must hold its expected contents.
  task automatic finish_test();
    for (int domain = 0; domain < 12; domain++) send_flush(domain);
    wait_quiet(50);
    foreach (mac_base_image[line]) check_mac_line(line, "final");
    wait_cycles(20);
    if (!all_done()) fail("traffic after the final check");
  endtask

  // Core reset at the minimum length: the input is low for edges r1 to r4.
  task automatic core_reset(input bit offer_first);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    @(negedge clk_core);
    @(negedge clk_core);
    driver_drop = 1'b1;
    @(negedge clk_core);
    if (offer_first) begin
      send_key_load(1);
      first_accept_check = 1'b1;
    end
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic pt_reset(input bit first_beat);
    @(negedge clk_pt);
    rst_pt_n = 1'b0;
    repeat (4) @(negedge clk_pt);
    if (first_beat) begin
      pt_force_valid = 1'b1;
      pt_first_beat_due = 1'b1;
    end
    rst_pt_n = 1'b1;
    repeat (6) @(negedge clk_pt);
    pt_force_valid = 1'b0;
  endtask

  task automatic start(input int reset_cycles);
    rst_core_n = 1'b0;
    rst_pt_n = 1'b0;
    repeat (reset_cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_pt_n = 1'b1;
    wait_cycles(4);
  endtask

  // CROSS-CHECK OF THE REFERENCE AGAINST THE MODEL'S VECTORS
  string vector_file = "tests/cases/crypto_vectors.hex";

  task automatic check_vectors();
    logic [1775:0] vectors [256];
    int file;
    int count;
    void'($value$plusargs("vectors=%s", vector_file));
    file = $fopen(vector_file, "r");
    if (file == 0) begin
      fail($sformatf("crypto vectors %s not found", vector_file));
      return;
    end
    $fclose(file);
    for (int i = 0; i < 256; i++) vectors[i] = '0;
    $readmemh(vector_file, vectors);
    count = 0;
    for (int i = 0; i < 256; i++) begin
      logic [127:0] key_data;
      logic [127:0] key_tweak;
      logic [127:0] key_mac;
      logic [63:0]  hash_key;
      logic [55:0]  line;
      logic [511:0] plaintext;
      logic [127:0] tweak;
      logic [511:0] ciphertext;
      logic [63:0]  hash;
      logic [55:0]  mac;
      if (vectors[i] == '0) continue;
      count++;
      {key_data, key_tweak, key_mac, hash_key, line, plaintext, tweak, ciphertext, hash, mac} = vectors[i];
      if (line_tweak(key_tweak, line) !== tweak) fail($sformatf("vector %0d: tweak differs", i));
      if (xts_encrypt_line(key_data, key_tweak, line, plaintext) !== ciphertext) fail($sformatf("vector %0d: ciphertext differs", i));
      if (line_hash(hash_key, line, ciphertext) !== hash) fail($sformatf("vector %0d: hash differs", i));
      if (line_mac(key_mac, hash, line) !== mac) fail($sformatf("vector %0d: MAC differs", i));
    end
    if (count < 16) fail($sformatf("only %0d crypto vectors in %s", count, vector_file));
    $display("crypto vectors: %0d checked", count);
  endtask

  // TESTS
  // Every seed starts from a core reset, and the figure is the worst seed's. The throughput run takes few seeds,
  // because gate-level and mutant checks repeat every run.
  int workload_seeds = 4;

  // The 4,096 lines of four domains fall in 2,048 MAC lines, and the 256-line cache starts to evict at about the
  // 300th WRITE. Timing starts at the 1,000th data write, so that every seed is measured with the cache full.
  // The data writes leave in groups of four, one per lane, with gaps that repeat over eight writes, so a single
  // window reads long or short by where its ends fall. The figure is the mean of the 2,000-line windows from the
  // 1,000th to the 1,007th data write, whose starts cover one period of that pattern.
  task automatic test_workload();
    int  writes;
    int  first;
    int  span;
    real per_line;
    real worst;
    first = 1000;
    span = 2000;
    writes = first + span + 7;
    worst = 0.0;
    pt_valid_percent = 50;
    for (int round = 0; round < workload_seeds; round++) begin
      if (round > 0) core_reset(1'b0);
      reseed(seed + round);
      memory.defaults();
      for (int domain = 1; domain <= 4; domain++) configure(domain, 0);
      wait_done(2000);
      data_beat_cycle.delete();
      for (int i = 0; i < writes; i++) begin
        send_write(random_range(1, 4), 56'(random_range(0, 4095)));
      end
      wait_done(40000);
      if (data_beat_cycle.size() < writes) begin
        fail($sformatf("%0d data writes seen of %0d", data_beat_cycle.size(), writes));
        return;
      end
      per_line = 0.0;
      for (int k = first - 1; k < first + 7; k++) begin
        per_line += real'(data_beat_cycle[k + span] - data_beat_cycle[k]);
      end
      per_line = per_line / real'(8 * span);
      $display("workload seed %0d: %0.4f cycles per line", seed + round, per_line);
      if (per_line > worst) worst = per_line;
      finish_test();
    end
    $display("FIGURE cycles_per_line %0.4f", worst);
  endtask

  // STREAMS OF WRITES AT FULL RATE
  // Cycles per line between two acceptances, counted from the start of the stream.
  function automatic real accept_rate(input int first, input int last);
    return real'(write_accept_cycle[last - 1] - write_accept_cycle[first - 1]) / real'(last - first);
  endfunction

  // Cycles lost over a window of acceptances. The lanes take four lines in a pattern that repeats every 30
  // cycles, so a single gap says little. Each acceptance is held against a grid of 7.5 cycles, and the least lag
  // over the last 200 is compared with the least over the first 200.
  function automatic real cycles_lost(input int first, input int last);
    real lag;
    real first_lag;
    real last_lag;
    first_lag = 1.0e12;
    last_lag = 1.0e12;
    for (int i = first - 1; i < first + 199; i++) begin
      lag = real'(write_accept_cycle[i]) - 7.5 * real'(i);
      if (lag < first_lag) first_lag = lag;
    end
    for (int i = last - 200; i < last; i++) begin
      lag = real'(write_accept_cycle[i]) - 7.5 * real'(i);
      if (lag < last_lag) last_lag = lag;
    end
    return last_lag - first_lag;
  endfunction

  int scattered_seeds = 1;
  int slow_memory_seeds = 2;
  int hot_line_seeds = 1;
  int few_line_sets [4] = '{1, 4, 8, 16};
  int bounded_memory_offsets [] = '{0, 2, 9};     // added to the run's seed
  int one_set_seeds = 2;

  // WRITE i of a stream goes to line first + step x (i mod lines), in domain 1 + (i mod domains) or in a domain
  // drawn from 1 to domains. The MAC regions are 4 KB aligned, so lines 512 apart in one domain, or one line in
  // several domains, have their MAC lines in one cache set.
  task automatic one_set_stream(input string stream_name, input int lines, input int step, input int domains,
                                input bit random_domain, input int stream_seed);
    logic [55:0] first;
    int          domain;
    int          writes;
    real         per_line;
    real         lost;
    core_reset(1'b0);
    reseed(stream_seed);
    memory.defaults();
    memory.latency_min = 2;
    memory.latency_max = 8;
    memory.read_latency_min = 10;
    memory.read_latency_max = 20;
    for (int d = 1; d <= domains; d++) configure(d, 0);
    wait_done(2000);

    first = 56'(random_range(0, 1 << 20));
    writes = 2000;
    write_accept_cycle.delete();
    for (int i = 0; i < writes; i++) begin
      domain = random_domain ? random_range(1, domains) : 1 + i % domains;
      send_write(domain, first + 56'(step * (i % lines)));
    end
    wait_done(40000);

    per_line = accept_rate(200, writes - 200);
    lost = cycles_lost(200, writes - 200);
    $display("throughput %s, seed %0d: %0.4f cycles per line, %0.1f cycles lost", stream_name, stream_seed,
             per_line, lost);
    if (per_line > 7.5 || lost > 0.0) begin
      fail($sformatf("%s, seed %0d: %0.4f cycles per line, %0.1f cycles lost", stream_name, stream_seed, per_line,
                     lost));
    end
    finish_test();
  endtask

  task automatic test_throughput();
    real         per_line;
    real         worst_scattered;
    real         worst_window;
    real         worst_far;
    real         worst_hot;
    real         lost;
    logic [55:0] window;
    logic [55:0] hot_lines [24];
    bit          fresh;
    int          writes;
    string       set_name;
    worst_scattered = 0.0;
    worst_window = 0.0;
    worst_far = 0.0;
    worst_hot = 0.0;

    // random lines below 2^40, so that every hint misses and evicts, memory answering at once
    for (int round = 0; round < scattered_seeds; round++) begin
      core_reset(1'b0);
      reseed(seed + round);
      memory.defaults();
      memory.latency_min = 0;
      memory.latency_max = 0;
      configure(1, 0);
      wait_done(2000);
      write_accept_cycle.delete();
      for (int i = 0; i < 1200; i++) send_write(1, {16'h0, random64()[39:0]});
      wait_done(30000);
      per_line = accept_rate(200, 1000);
      $display("throughput scattered lines, seed %0d: %0.4f cycles per line", seed + round, per_line);
      if (per_line > worst_scattered) worst_scattered = per_line;
      finish_test();
    end

    // memory answering in 20 to 100 cycles, domains 1 to 4 on 4,096 lines and then on random lines below 2^40
    // The memory counts a write's latency from the later of its AW and W beats, which is the W beat here.
    for (int round = 0; round < slow_memory_seeds; round++) begin
      core_reset(1'b0);
      reseed(seed + round);
      memory.defaults();
      memory.latency_min = 20;
      memory.latency_max = 96;
      memory.read_latency_min = 20;
      memory.read_latency_max = 100;
      for (int domain = 1; domain <= 4; domain++) configure(domain, 0);
      wait_done(2000);
      write_accept_cycle.delete();
      for (int i = 0; i < 4000; i++) send_write(random_range(1, 4), 56'(random_range(0, 4095)));
      for (int i = 0; i < 4000; i++) send_write(random_range(1, 4), {16'h0, random64()[39:0]});
      wait_done(80000);
      per_line = accept_rate(500, 3500);
      lost = cycles_lost(500, 3500);
      $display("throughput memory at 20 to 100 cycles, 4,096 lines, seed %0d: %0.4f cycles per line, %0.1f cycles lost",
               seed + round, per_line, lost);
      if (per_line > worst_window) worst_window = per_line;
      if (lost > 0.0) fail($sformatf("memory at 20 to 100 cycles, 4,096 lines, seed %0d: %0.1f cycles lost", seed + round, lost));
      per_line = accept_rate(4500, 7500);
      lost = cycles_lost(4500, 7500);
      $display("throughput memory at 20 to 100 cycles, lines below 2^40, seed %0d: %0.4f cycles per line, %0.1f cycles lost",
               seed + round, per_line, lost);
      if (per_line > worst_far) worst_far = per_line;
      if (lost > 0.0) fail($sformatf("memory at 20 to 100 cycles, lines below 2^40, seed %0d: %0.1f cycles lost", seed + round, lost));
      finish_test();
    end

    // 24 lines of one 4,096-line window, domains 1 and 2
    for (int round = 0; round < hot_line_seeds; round++) begin
      core_reset(1'b0);
      reseed(seed + round);
      memory.defaults();
      memory.latency_min = 2;
      memory.latency_max = 8;
      memory.read_latency_min = 10;
      memory.read_latency_max = 20;
      configure(1, 0);
      configure(2, 0);
      wait_done(2000);
      window = {random64()[55:12], 12'h000} & 56'h00ff_ffff_ffff;
      for (int k = 0; k < 24; k++) begin
        do begin
          hot_lines[k] = window | 56'(random_range(0, 4095));
          fresh = 1'b1;
          for (int j = 0; j < k; j++) if (hot_lines[j] == hot_lines[k]) fresh = 1'b0;
        end while (!fresh);
      end
      write_accept_cycle.delete();
      for (int i = 0; i < 4000; i++) send_write(random_range(1, 2), hot_lines[random_range(0, 23)]);
      wait_done(45000);
      per_line = accept_rate(500, 3500);
      lost = cycles_lost(500, 3500);
      $display("throughput 24 lines, seed %0d: %0.4f cycles per line, %0.1f cycles lost", seed + round, per_line, lost);
      if (per_line > worst_hot) worst_hot = per_line;
      if (lost > 0.0) fail($sformatf("24 lines in one window, seed %0d: %0.1f cycles lost", seed + round, lost));
      finish_test();
    end

    // 1, 4, 8 and 16 lines of one 4,096-line window, domains 1 and 2, one stream after another
    core_reset(1'b0);
    reseed(seed);
    memory.defaults();
    memory.latency_min = 2;
    memory.latency_max = 8;
    memory.read_latency_min = 10;
    memory.read_latency_max = 20;
    configure(1, 0);
    configure(2, 0);
    wait_done(2000);
    foreach (few_line_sets[set]) begin
      window = {random64()[55:12], 12'h000} & 56'h00ff_ffff_ffff;
      for (int k = 0; k < few_line_sets[set]; k++) begin
        do begin
          hot_lines[k] = window | 56'(random_range(0, 4095));
          fresh = 1'b1;
          for (int j = 0; j < k; j++) if (hot_lines[j] == hot_lines[k]) fresh = 1'b0;
        end while (!fresh);
      end
      writes = 2000;
      set_name = $sformatf("%0d lines", few_line_sets[set]);
      if (few_line_sets[set] == 1) set_name = "1 line";
      write_accept_cycle.delete();
      for (int i = 0; i < writes; i++) send_write(random_range(1, 2), hot_lines[random_range(0, few_line_sets[set] - 1)]);
      wait_done(70000);
      per_line = accept_rate(200, writes - 200);
      lost = cycles_lost(200, writes - 200);
      $display("throughput %s, seed %0d: %0.4f cycles per line, %0.1f cycles lost", set_name, seed, per_line, lost);
      if (lost > 0.0) fail($sformatf("%s in one window: %0.1f cycles lost", set_name, lost));
    end
    finish_test();

    // memory at the 100-cycle bound, every B 96 cycles after its W beat and every R 100 cycles after its AR
    foreach (bounded_memory_offsets[round]) begin
      core_reset(1'b0);
      reseed(seed + bounded_memory_offsets[round]);
      memory.defaults();
      memory.latency_min = 96;
      memory.latency_max = 96;
      memory.read_latency_min = 100;
      memory.read_latency_max = 100;
      for (int domain = 1; domain <= 4; domain++) configure(domain, 0);
      wait_done(2000);
      write_accept_cycle.delete();
      for (int i = 0; i < 12000; i++) send_write(random_range(1, 4), 56'(random_range(0, 4095)));
      wait_done(100000);
      per_line = accept_rate(1000, 11000);
      lost = cycles_lost(1000, 11000);
      $display("throughput memory with B at 96 and R at 100 cycles, seed %0d: %0.4f cycles per line, %0.1f cycles lost",
               seed + bounded_memory_offsets[round], per_line, lost);
      if (lost > 0.0) fail($sformatf("memory with B at 96 and R at 100 cycles, seed %0d: %0.1f cycles lost",
                                     seed + bounded_memory_offsets[round], lost));
      finish_test();
    end

    // MAC lines in one cache set, and five sets as a control
    for (int round = 0; round < one_set_seeds; round++) begin
      one_set_stream("2 lines 512 apart", 2, 512, 1, 1'b0, seed + round);
      one_set_stream("1 line, domains 1 and 2", 1, 0, 2, 1'b0, seed + round);
      one_set_stream("5 lines 512 apart", 5, 512, 1, 1'b0, seed + round);
      one_set_stream("1 line, domains 1 to 5 at random", 1, 0, 5, 1'b1, seed + round);
      one_set_stream("5 lines 8 apart", 5, 8, 1, 1'b0, seed + round);
    end

    $display("throughput worst: %0.4f cycles per line on scattered lines, %0.4f and %0.4f with memory at 20 to 100 cycles, %0.4f on 24 lines",
             worst_scattered, worst_window, worst_far, worst_hot);
    if (worst_scattered > 7.5) fail($sformatf("scattered lines: %0.4f cycles per line, over 7.5", worst_scattered));
    if (worst_window > 7.5) fail($sformatf("memory at 20 to 100 cycles, 4,096 lines: %0.4f cycles per line, over 7.5", worst_window));
    if (worst_far > 7.5) fail($sformatf("memory at 20 to 100 cycles, lines below 2^40: %0.4f cycles per line, over 7.5", worst_far));
    if (worst_hot > 7.5) fail($sformatf("24 lines in one window: %0.4f cycles per line, over 7.5", worst_hot));
  endtask

  // PENDING WAYS
  // Each round puts 24 MAC lines in 24 sets with their fills held. Four of the lines get a second WRITE, so
  // those entries count two tickets. Even rounds send the second WRITE right behind the first, odd rounds after
  // all 24.
  task automatic test_pending_ways();
    logic [55:0] line;
    memory.latency_min = 10;
    memory.latency_max = 40;
    configure(1, 0);
    wait_done(2000);
    for (int round = 0; round < 6; round++) begin
      memory.fill_hold = 1'b1;
      for (int k = 0; k < 24; k++) begin
        line = 56'h8000 * 56'(round + 1) + 56'(8 * k);
        send_write(1, line);
        if (k % 6 == round && round % 2 == 0) send_write(1, line + 1);
      end
      for (int k = 0; k < 24; k++) begin
        line = 56'h8000 * 56'(round + 1) + 56'(8 * k);
        if (k % 6 == round && round % 2 == 1) send_write(1, line + 1);
      end
      wait_sent(2000);
      wait_cycles(150);
      memory.fill_hold = 1'b0;
      wait_done(4000);

      // A count loaded too high keeps an entry, and its way pinned, after the last update. Only a later hint to
      // that MAC line reads the count again, so every MAC line of the round is written again in two passes,
      // each with two WRITEs back to back, the second taking its ticket by the shortcut.
      for (int pass = 0; pass < 2; pass++) begin
        for (int k = 0; k < 24; k++) begin
          line = 56'h8000 * 56'(round + 1) + 56'(8 * k + 2 + 2 * pass);
          send_write(1, line);
          send_write(1, line + 1);
        end
      end
      wait_done(4000);
    end

    // A stream of groups of WRITEs: one to a MAC line not cached, whose fill takes 400 to 600 cycles, two to
    // some of 32 cached MAC lines, in every other group a second WRITE to the first MAC line, and from group 48
    // on two WRITEs to the first MAC line of the group 48 before, so that a way left pinned is hinted again. Each
    // group also writes the previous group's first cached MAC line again, so that an entry holds two tickets
    // whose updates come apart. Hints wait for free entries much of the time, so a freed entry is taken again
    // soon. The cached lines are in sets 40 to 63, apart from the others, so that they stay cached.
    for (int k = 0; k < 32; k++) send_write(1, 56'(8 * (40 + k % 24 + 64 * (k / 24))));
    wait_done(4000);
    memory.read_latency_min = 400;
    memory.read_latency_max = 600;
    for (int group = 0; group < 300; group++) begin
      line = 56'(8 * (64 * (256 + group) + group % 40));
      send_write(1, line);
      for (int k = 2 * group; k < 2 * group + 2; k++) send_write(1, 56'(8 * (40 + k % 24 + 64 * ((k / 24) % 2)) + group % 8));
      if (group % 2 == 0) send_write(1, line + 1);
      if (group >= 48) begin
        send_write(1, 56'(8 * (64 * (256 + group - 48) + (group - 48) % 40)) + 2);
        send_write(1, 56'(8 * (64 * (256 + group - 48) + (group - 48) % 40)) + 3);
      end
      if (group > 0) send_write(1, 56'(8 * (40 + (2 * group - 2) % 24 + 64 * (((2 * group - 2) / 24) % 2)) + (group + 3) % 8));
    end
    wait_done(45000);

    finish_test();

    table_full_rounds();
    finish_test();

    parked_hint_round();
    finish_test();

    step_retry_after_second_pass();
    finish_test();
  endtask

  // TICKET TABLE FULL
  // With the fills held, the MAC lines of a round take entries 0 to r + 16 in order, and no update merges,
  // because 12 MAC lines that miss come first and the oldest update of every lane waits for a fill. The lines
  // in places r and r + 16 of round r each get three more WRITEs, which take three tickets of the entry. Three
  // are needed: an issued count reloaded in every cycle still hands out the second ticket right, and one
  // repeated ticket can slip through at the merge. A FLUSH ends each round, so that the round's MAC lines are
  // checked in memory and every entry is free for the next. The step starts from a core reset, because an
  // entry left valid by a wrong count in the steps before would be passed over in every round.
  //
  // The extra WRITEs come after the last place and alternate between the two places. Sent together, three
  // tickets taken by the shortcut in consecutive cycles come out right even from a count reloaded in every
  // cycle, and the entry that the count frees at its first merge is not taken again before its last.
  // Alternating, every extra ticket is taken by a hint pass behind one of the other entry.
  //
  // The four lanes hold 32 tickets, so entry 31 is taken only with every ticket in use, and from entry 26 on
  // some extra tickets wait for the lanes to drain. The lines in places r and r + 16 therefore miss and are
  // answered 200 cycles after the other fills, so that their entries are still open when the waiting hints
  // take their tickets.
  localparam logic [55:0] TABLE_LINES = 56'h10_0000;
  localparam int          TABLE_ROUNDS = 16;

  function automatic logic [55:0] table_line(input int round, input int position);
    if (position < 12 || position == round || position == round + 16) begin
      return TABLE_LINES + 56'(8 * (64 * (round + 1) + 32 + position));
    end
    return TABLE_LINES + 56'(8 * position);
  endfunction

  task automatic table_full_rounds();
    int last;
    fresh_core();
    memory.latency_min = 10;
    memory.latency_max = 40;
    configure(1, 0);
    for (int position = 12; position < 32; position++) send_write(1, TABLE_LINES + 56'(8 * position));
    send_flush(1);
    wait_done(4000);
    for (int round = 0; round < TABLE_ROUNDS; round++) begin
      last = round + 16;
      memory.read_extra_latency[mac_line_of(1, table_line(round, round))] = 200;
      memory.read_extra_latency[mac_line_of(1, table_line(round, last))] = 200;
      memory.fill_hold = 1'b1;
      for (int position = 0; position <= last; position++) send_write(1, table_line(round, position));
      for (int slot = 1; slot < 4; slot++) begin
        send_write(1, table_line(round, last) + 56'(slot));
        send_write(1, table_line(round, round) + 56'(slot));
      end
      wait_sent(2000);
      wait_cycles(300);
      memory.fill_hold = 1'b0;
      send_flush(1);
      wait_done(4000);
      memory.read_extra_latency.delete();
    end
  endtask

  // PARKED HINT
  // Sets 9 and 10 each take four MAC lines with their fills held, and so do the alternate sets of the fifth
  // line of each (16 and 19). The WRITEs come in this order:
  // - four lines each of sets 9 and 16
  // - the fifth line of set 9, whose hint finds both of its sets full and parks
  // - a line of set 16 whose alternate set is 9, which waits at the head of the hint queue while set 9 has a
  //   parked hint, and parks in turn once the first has taken its way
  // - four lines each of sets 10 and 19
  // - a fifth line of set 10 whose alternate set is free, so it takes that set, and after a line of free set
  //   41 a second WRITE to it, whose hint finds the line by its entry
  // - a sixth line of set 10 and a line of set 19 whose alternate set is 10, which find both of their sets
  //   full while the parking register is taken, so one of them waits at the head of the hint queue
  // - a line of free set 40, behind them
  // When ARREADY rises only the first line of set 9 is answered at once. It has two WRITEs 60 cycles apart, so
  // its first merge leaves the way pinned and the parked hint retries into a full set, and its second merge
  // frees the way. No other merge reaches the set before the late fills are answered, so the parked line's
  // fill must be issued ahead of them, and the fill of the line of set 40 only after one of them.
  localparam logic [55:0] PARK_LINES = 56'h30_0000;
  localparam int          PARK_SET = 9;
  localparam int          PARK_FREE_SET = 40;
  localparam int          PARK_LATE = 1500;

  function automatic logic [55:0] park_line(input int set, input int line, input int slot);
    return PARK_LINES + 56'(8 * (64 * line + set) + slot);
  endfunction

  // Alternate set of a MAC line, given by its byte address
  function automatic int alternate_set(input logic [63:0] mac_line);
    logic [57:0] line_address;
    logic [4:0]  fold;
    line_address = mac_line[63:6];
    fold = '0;
    for (int i = 0; i < 52; i++) fold[i % 5] = fold[i % 5] ^ line_address[6 + i];
    return int'(line_address[5:0] ^ {fold, 1'b1});
  endfunction

  // First line from 4 on of a set whose alternate set is the one given
  function automatic logic [55:0] park_line_with_alternate(input int set, input int alternate);
    int line;
    line = 4;
    while (alternate_set(mac_line_of(1, park_line(set, line, 0))) != alternate) line++;
    return park_line(set, line, 0);
  endfunction

  task automatic parked_hint_round();
    int          full_sets [4];
    logic [55:0] queued [8];
    logic [63:0] parked;
    logic [63:0] behind;
    int          answers;
    int          waited;
    fresh_core();
    memory.latency_min = 10;
    memory.latency_max = 20;
    configure(1, 0);
    wait_done(2000);
    full_sets[0] = PARK_SET;
    full_sets[1] = alternate_set(mac_line_of(1, park_line(PARK_SET, 4, 0)));
    full_sets[2] = PARK_SET + 1;
    full_sets[3] = alternate_set(mac_line_of(1, park_line(PARK_SET + 1, 4, 0)));
    queued[0] = park_line(PARK_SET, 4, 0);
    queued[1] = park_line_with_alternate(full_sets[1], PARK_SET);
    queued[2] = park_line(PARK_SET + 1, 5, 0);
    queued[3] = park_line(PARK_FREE_SET + 1, 0, 0);
    queued[4] = park_line(PARK_SET + 1, 5, 1);
    queued[5] = park_line(PARK_SET + 1, 4, 0);
    queued[6] = park_line_with_alternate(full_sets[3], PARK_SET + 1);
    queued[7] = park_line(PARK_FREE_SET, 0, 0);
    foreach (full_sets[k]) begin
      for (int line = (k == 0) ? 1 : 0; line < 4; line++) begin
        memory.read_extra_latency[mac_line_of(1, park_line(full_sets[k], line, 0))] = PARK_LATE;
      end
    end
    memory.read_extra_latency[mac_line_of(1, queued[2])] = PARK_LATE;
    memory.read_extra_latency[mac_line_of(1, queued[3])] = PARK_LATE;
    parked = mac_line_of(1, queued[0]);
    behind = mac_line_of(1, queued[7]);

    // Four sets full, hints parked and waiting
    // The WRITEs that pin the other ways are taken after the first line's second WRITE, so in every lane
    // their updates, which wait for late fills, queue behind its update.
    memory.fill_hold = 1'b1;
    send_write(1, park_line(PARK_SET, 0, 0));
    wait_sent(200);
    wait_cycles(60);
    send_write(1, park_line(PARK_SET, 0, 1));
    foreach (full_sets[k]) begin
      for (int line = (k == 0) ? 1 : 0; line < 4; line++) send_write(1, park_line(full_sets[k], line, 0));
      if (k == 1) begin
        send_write(1, queued[0]);
        send_write(1, queued[1]);
      end
    end
    for (int k = 2; k < $size(queued); k++) send_write(1, queued[k]);
    wait_sent(200);

    // Hint passes take four cycles each, so the parking comes about 45 cycles after the second WRITE. The
    // first merge and the retry must fall between the parking and the arrival of the second update, about 85
    // cycles after its WRITE.
    wait_cycles(10);

    // Parked fill ahead of the late ones
    answers = fill_answers;
    memory.fill_hold = 1'b0;
    waited = 0;
    while (!(m_axi_arvalid && m_axi_araddr == parked) && fill_answers <= answers + 1 && waited < 2 * PARK_LATE) begin
      @(negedge clk_core);
      waited++;
    end
    if (m_axi_arvalid && m_axi_araddr == parked) begin
      $display("parked hint: fill of %h issued %0d cycles after ARREADY rose", parked, waited);
    end else begin
      fail($sformatf("parked hint: no fill of %h in %0d cycles after ARREADY rose, %0d late fills answered", parked,
                     waited, fill_answers - answers - 1));
    end

    // Fill behind the waiting hint after a late one
    while (!(m_axi_arvalid && m_axi_araddr == behind) && waited < 3 * PARK_LATE) begin
      @(negedge clk_core);
      waited++;
    end
    if (!(m_axi_arvalid && m_axi_araddr == behind)) begin
      fail($sformatf("parked hint: no fill of %h in %0d cycles after ARREADY rose", behind, waited));
    end else if (waited < PARK_LATE) begin
      fail($sformatf("parked hint: fill of %h, behind a waiting hint, issued %0d cycles after ARREADY rose", behind,
                     waited));
    end else begin
      $display("parked hint: fill of %h, behind a waiting hint, issued %0d cycles after ARREADY rose", behind, waited);
    end
    wait_done(4000);
    memory.read_extra_latency.delete();
  endtask

  // ALTERNATE SET, RETRY AFTER THE SECOND PASS
  // Bit j of the fold is the XOR of line address bits 6 + i with i mod 5 equal to j, and the alternate set
  // differs from the home set in bit 0 and in bits 5:1 by that fold.
  function automatic logic [5:0] alternate_set_of_line(input logic [57:0] mac_line);
    logic [4:0] fold;
    fold = '0;
    for (int i = 0; i < 52; i++) fold[i % 5] = fold[i % 5] ^ mac_line[6 + i];
    return mac_line[5:0] ^ {fold, 1'b1};
  endfunction

  // Slot 0 of the MAC line at offset 64 x row + set in a domain's region
  function automatic logic [55:0] region_line(input int row, input int set);
    return 56'(8 * (64 * row + set));
  endfunction

  // Set 20 is pinned by four lines whose fills are held. The alternate set of line X is pinned by a dirty
  // line whose updates wait behind late fills, and by three late lines. A FLUSH of domain 2 fills the
  // writeback table while the ID 1 responses are held, so that X's pass in its alternate set, which may
  // evict, waits after its pass in set 20 has missed. The four lines of set 20 merge meanwhile, and X then
  // fails in its alternate set. No later merge comes to set 20, so X must still allocate there.
  task automatic step_retry_after_second_pass();
    localparam int HOME = 20;
    logic [55:0] x_line;
    logic [5:0]  alternate;
    logic [55:0] y_line [4];
    int          other;
    int          first;
    int          count;
    bit          done;
    fresh_core();
    memory.latency_min = 10;
    memory.latency_max = 20;
    configure(1, 0);
    configure(2, 0);
    wait_done(2000);
    x_line = region_line(100, HOME);
    alternate = alternate_set_of_line(mac_line_of(1, x_line) >> 6);
    for (int k = 0; k < 4; k++) y_line[k] = region_line(200 + k, alternate);
    other = 0;
    while (other == HOME || other == alternate) other++;

    // the first alternate line dirty, forty dirty lines of domain 2 in other sets
    send_write(1, y_line[0]);
    count = 0;
    for (int set = 0; set < 64 && count < 40; set++) begin
      if (set != HOME && set != alternate && set != other) begin
        if (count == 0) first = set;
        send_write(2, region_line(500, set));
        count++;
      end
    end
    wait_done(4000);

    // a FLUSH of domain 2 behind a data write held by the memory, then both sets pinned
    memory.response_hold[0] = 1'b1;
    send_write(2, region_line(500, first) + 1);
    send_flush(2);
    memory.fill_hold = 1'b1;
    for (int k = 0; k < 4; k++) send_write(1, region_line(300 + k, HOME));
    for (int k = 1; k < 4; k++) begin
      memory.read_extra_latency[mac_line_of(1, y_line[k])] = 3000;
      send_write(1, y_line[k]);
    end
    memory.read_extra_latency[mac_line_of(1, region_line(400, other))] = 3000;
    send_write(1, region_line(400, other));
    for (int slot = 1; slot < 5; slot++) send_write(1, y_line[0] + 56'(slot));
    wait_sent(2000);
    wait_cycles(300);

    // the walk stops with the writeback table full
    memory.response_hold[1] = 1'b1;
    memory.response_hold[0] = 1'b0;
    wait_cycles(800);

    // X misses in set 20, whose lines then merge, and its writebacks are answered
    send_write(1, x_line);
    wait_sent(200);
    wait_cycles(200);
    memory.fill_hold = 1'b0;
    wait_cycles(300);
    memory.response_hold[1] = 1'b0;

    send_flush(1);
    wait_until_done(8000, done);
    if (!done) fail("retry after the second pass: the WRITE to X never merged, with every way of its home set free");
    memory.read_extra_latency.delete();
  endtask

  task automatic test_latency();
    longint write_latency;
    longint mac_latency;
    longint cold_latency;
    longint hit_latency;
    longint phase_mac_latency;
    longint cold_phase;
    logic [55:0] line;
    memory.latency_min = 2;
    memory.latency_max = 2;
    configure(1, 0);
    wait_quiet(20);
    write_latency = 0;
    mac_latency = 0;

    // A line buffer's ct_ready is high in two cycles of four on an idle link, so both figures are taken after
    // idle gaps of 0 to 3 cycles and the worst is kept. Each phase takes a fresh MAC line, cold and then hit.
    for (int phase = 0; phase < 4; phase++) begin
      line = 56'h1230 + 56'h1000 * 56'(phase);

      // cold line
      wait_cycles(phase);
      probe_next_write = 1'b1;
      send_write(1, line);
      wait_quiet(20);
      if (probe_write_armed) fail($sformatf("no data write seen for the cold latency in phase %0d", phase));
      cold_latency = probe_write_cycle - probe_accept_cycle;
      cold_phase = probe_accept_cycle % 4;
      send_flush(1);
      wait_quiet(20);

      // cache hit, FLUSH right behind it
      wait_cycles(phase);
      probe_next_write = 1'b1;
      probe_mac_line = mac_line_of(1, line + 1);
      send_write(1, line + 1);
      send_flush(1);
      wait_quiet(20);
      if (probe_write_armed) fail($sformatf("no data write seen for the hit latency in phase %0d", phase));
      hit_latency = probe_write_cycle - probe_accept_cycle;
      if (probe_mac_armed) begin
        fail($sformatf("no writeback seen for the MAC latency in phase %0d", phase));
        phase_mac_latency = 0;
      end else begin
        phase_mac_latency = probe_mac_cycle - 8 - probe_accept_cycle;
      end

      $display("latency phase %0d: cold write %0d (accepted at %0d modulo 4), hit write %0d (at %0d), MAC %0d",
               phase, cold_latency, cold_phase, hit_latency, probe_accept_cycle % 4, phase_mac_latency);
      if (cold_latency > write_latency) write_latency = cold_latency;
      if (hit_latency > write_latency) write_latency = hit_latency;
      if (phase_mac_latency > mac_latency) mac_latency = phase_mac_latency;
    end
    $display("FIGURE write_latency_cycles %0d", write_latency);
    $display("FIGURE mac_latency_cycles %0d", mac_latency);
    finish_test();
  endtask

  task automatic test_flush_order();
    logic [55:0] line;
    memory.latency_min = 20;
    memory.latency_max = 100;
    for (int domain = 1; domain <= 5; domain++) configure(domain, 0);
    wait_done(2000);

    // domain-0 writes only, then FLUSH
    for (int i = 0; i < 4; i++) send_write(0, 56'(random_range(0, 4095)));
    send_flush(0);
    wait_done(3000);

    // keyed write waiting for a slow fill, a domain-0 write behind it in the same lane
    line = 56'h0100;
    memory.read_extra_latency[mac_line_of(1, line)] = 400;
    send_write(1, line);
    send_write(0, line);
    send_flush(1);
    send_flush(0);
    send_write(2, 56'h0208);
    send_flush(2);
    wait_done(3000);
    memory.read_extra_latency.delete();

    // slow writebacks: four dirty lines in one set, a fifth evicts one, FLUSH at once
    memory.id_extra_latency[1] = 300;
    for (int k = 0; k < 4; k++) send_write(2, 56'h1010 + 56'(512 * k));
    wait_quiet(150);
    send_write(2, 56'h1010 + 56'(512 * 4));
    send_flush(2);
    send_write(3, 56'h0300);
    send_flush(3);
    wait_done(4000);
    memory.id_extra_latency[1] = 0;

    // FLUSHes between writes to one MAC line
    for (int k = 0; k < 24; k++) begin
      send_write(3, 56'h0400 + 56'(random_range(0, 7)));
      if (k % 3 == 2) send_flush(3);
    end
    wait_done(4000);

    // five writes to one set with a 32 KB stride, then FLUSH
    for (int k = 0; k < 5; k++) send_write(4, 56'h2018 + 56'(512 * k));
    send_flush(4);
    wait_done(4000);

    // four lines written ten times each behind slow fills of their MAC lines, so that the MAC updates of
    // every lane back up into the lane
    for (int k = 0; k < 4; k++) memory.read_extra_latency[mac_line_of(1, 56'h0600 + 56'(64 * k))] = 600;
    for (int round = 0; round < 10; round++) begin
      for (int k = 0; k < 4; k++) send_write(1, 56'h0600 + 56'(64 * k));
    end
    send_flush(1);
    wait_done(4000);
    memory.read_extra_latency.delete();

    // two writes to one line, the first MAC waiting for a fill
    line = 56'h0520;
    memory.read_extra_latency[mac_line_of(5, line)] = 300;
    send_write(5, line);
    send_write(5, line);
    send_flush(5);
    wait_done(3000);
    memory.read_extra_latency.delete();
    finish_test();

    // write counts far past a waiting FLUSH
    step_flush_behind_writes();
  endtask

  task automatic test_config();
    logic [63:0] hash_keys [12];
    memory.latency_min = 20;
    memory.latency_max = 100;
    configure(3, 0);
    configure(4, 0);
    configure(5, 0);
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 12; i++) begin
        send_write(3, 56'(random_range(0, 31)));
        if (i % 3 == 0) send_write(4, 56'(random_range(0, 31)));
      end
      send_key_load(3);
      for (int i = 0; i < 6; i++) send_write(3, 56'(random_range(0, 31)));
      send_base(3, region_base(3, (round + 1) % 2));
      for (int i = 0; i < 6; i++) send_write(3, 56'(random_range(0, 31)));
      send_flush(3);
      send_key_load(4);
      send_base(4, region_base(4, (round + 1) % 2));
      for (int i = 0; i < 6; i++) send_write(4, 56'(random_range(0, 31)));
      send_write(5, 56'(random_range(0, 31)));
    end
    wait_done(8000);

    // every keyed domain, with a hash key and then its complement
    for (int domain = 1; domain <= 11; domain++) hash_keys[domain] = random64();
    for (int pass = 0; pass < 2; pass++) begin
      for (int domain = 1; domain <= 11; domain++) begin
        send_key_load_hash(domain, pass == 0 ? hash_keys[domain] : ~hash_keys[domain]);
        send_base(domain, region_base(domain, 0));
        send_write(domain, 56'(4096 + 64 * pass + 8 * domain));
        send_write(domain, 56'(4096 + 64 * pass + 8 * domain + 5));
      end
    end
    wait_done(8000);

    // domains 1 and 2 on one MAC region
    shared_steps();
    finish_test();
  endtask

  task automatic test_errors();
    logic [55:0] line;
    logic [63:0] mac_line;
    logic [63:0] evicted [4];
    int          errors_before;
    memory.latency_min = 20;
    memory.latency_max = 40;
    for (int domain = 1; domain <= 10; domain++) configure(domain, 0);
    wait_done(3000);

    // request errors
    send(4'd0, 4'd1, 56'h0, PAYLOAD_RANDOM, 64'h0);
    send(4'd5, 4'd2, 56'h0, PAYLOAD_RANDOM, 64'h0);
    send(4'd15, 4'd14, 56'h0, PAYLOAD_RANDOM, 64'h0);
    send_write(12, 56'h0005);
    send_write(15, 56'h0006);
    send_write(11, 56'h0007);
    send_flush(13);
    send_key_load(0);
    send_key_load(12);
    send(REG_WRITE, 4'd0, 56'h0, PAYLOAD_RANDOM, 64'h0);
    send(REG_WRITE, 4'd14, 56'h0, PAYLOAD_RANDOM, 64'h0);
    send(REG_WRITE, 4'd1, 56'h1, PAYLOAD_RANDOM, 64'h0);
    send(REG_WRITE, 4'd1, 56'hff, PAYLOAD_RANDOM, 64'h0);
    send_flush(1);
    wait_done(3000);

    // data write error, keyed and domain 0
    line = 56'h2008;
    memory.write_error[{2'b00, line, 6'b0}] = 1'b1;
    memory.write_error[{2'b00, line + 56'h1, 6'b0}] = 1'b1;
    send_write(2, line);
    send_write(0, line + 1);
    wait_quiet(150);
    error_state[2] = 1;
    error_state[0] = 1;
    send_flush(3);
    send_flush(2);
    send_flush(2);
    send_flush(0);
    send_flush(0);
    wait_done(3000);
    memory.write_error.delete();

    // fill errors on 24 MAC lines, enough lines for every line slot of every lane
    // Each error counts against domain 4 alone, so every other domain's FLUSH reports OK.
    for (int k = 0; k < 24; k++) begin
      line = 56'h3010 + 56'(8 * k);
      memory.read_error[mac_line_of(4, line)] = 1'b1;
      send_write(4, line);
    end
    wait_quiet(150);
    for (int k = 0; k < 24; k++) drop_mac_line(mac_line_of(4, 56'h3010 + 56'(8 * k)));
    error_state[4] = 1;
    for (int domain = 0; domain < 12; domain++) send_flush(domain);
    send_flush(4);
    wait_done(3000);
    memory.read_error.delete();

    // writeback error: four dirty lines of domain 5 in one set, evicted by four lines of domain 6
    for (int k = 0; k < 4; k++) begin
      line = 56'h10018 + 56'(512 * k);
      send_write(5, line);
      evicted[k] = mac_line_of(5, line);
    end
    wait_quiet(150);
    for (int k = 0; k < 4; k++) memory.write_error[evicted[k]] = 1'b1;
    errors_before = error_responses;
    for (int k = 0; k < 4; k++) send_write(6, 56'h10018 + 56'(512 * k + 2048));
    wait_quiet(200);
    if (error_responses - errors_before != 4) begin
      fail($sformatf("expected 4 failed writebacks from evicting domain 5, saw %0d", error_responses - errors_before));
    end
    for (int k = 0; k < 4; k++) drop_mac_line(evicted[k]);
    error_state[5] = 1;
    send_flush(6);
    send_flush(5);
    send_flush(5);
    wait_done(3000);
    memory.write_error.delete();

    // writeback error of a line shared by domains 8 and 9
    send_base(9, region_base(8, 0));
    wait_done(1000);
    line = 56'h5020;
    mac_line = mac_line_of(8, line);
    send_write(8, line);
    send_write(9, line + 1);
    wait_quiet(150);
    memory.write_error[mac_line] = 1'b1;
    drop_mac_line(mac_line);
    error_state[8] = 2;
    send_flush(8);
    wait_quiet(100);
    for (int domain = 1; domain < 12; domain++) if (domain != 8) error_state[domain] = 1;
    error_state[0] = 3;
    send_flush(8);
    send_flush(9);
    send_flush(9);
    wait_done(3000);
    memory.write_error.delete();
    finish_test();
  endtask

  task automatic shared_steps();
    logic [63:0] mac_line;
    memory.latency_min = 20;
    memory.latency_max = 100;
    configure(1, 0);
    configure(2, 0);
    send_base(2, region_base(1, 0));
    wait_done(2000);
    mac_line = mac_line_of(1, 56'h0800);

    // both domains in one MAC line, a slot rewritten by the other domain
    send_write(1, 56'h0800);
    send_write(2, 56'h0801);
    send_write(1, 56'h0802);
    send_write(2, 56'h0803);
    send_write(1, 56'h0801);
    send_write(2, 56'h0800);
    send_flush(1);
    wait_quiet(20);
    check_mac_line(mac_line, "after FLUSH of domain 1");

    // clean line updated by the other domain, FLUSH of the first writes it back
    send_write(2, 56'h0805);
    wait_quiet(20);
    send_flush(1);
    wait_quiet(20);
    check_mac_line(mac_line, "after second FLUSH of domain 1");
    send_write(1, 56'h0806);
    wait_quiet(20);
    send_flush(2);
    wait_quiet(20);
    check_mac_line_of_domain(mac_line, 4'd2, "after FLUSH of domain 2");

    // second shared line, first written by domain 2, with FLUSH right behind the writes
    mac_line = mac_line_of(2, 56'h0c40);
    send_write(2, 56'h0c40);
    send_write(1, 56'h0c41);
    send_write(2, 56'h0c42);
    send_flush(1);
    wait_quiet(20);
    check_mac_line(mac_line, "after FLUSH of domain 1, second line");
  endtask

  task automatic random_traffic(input int count, input int last_domain);
    int choice;
    int domain;
    for (int i = 0; i < count; i++) begin
      choice = random_range(0, 99);
      domain = random_range(0, last_domain);
      if (choice < 70) send_write(domain, 56'(random_range(0, 2047)));
      else if (choice < 80) send_flush(domain);
      else if (choice < 84) send_key_load(domain);
      else if (choice < 88) send_base(domain, region_base(domain, random_range(0, 1)));
      else if (choice < 90) send_write(random_range(12, 15), 56'(random_range(0, 2047)));
      else if (choice < 92) send_write(11, 56'(random_range(0, 2047)));
      else if (choice < 95) send(4'(random_range(5, 15)), 4'(domain), 56'h0, PAYLOAD_RANDOM, 64'h0);
      else send_write(0, 56'(random_range(0, 2047)));
    end
  endtask

  // STEPS FROM A CORE RESET
  // Each ends by itself after a stall, so that the steps behind it still run.
  task automatic fresh_core();
    core_reset(1'b0);
    memory.defaults();
    gap_percent = 0;
    cpl_ready_mode = 0;
    data_beats = 0;
  endtask

  // A legal slave that raises AWREADY only once it has taken the W beat of the address
  task automatic step_address_after_data();
    bit done;
    fresh_core();
    memory.latency_min = 1;
    memory.latency_max = 5;
    memory.address_after_data = 1'b1;
    configure(1, 0);
    for (int i = 0; i < 40; i++) send_write(i % 2, 56'h1000 + 56'(i));
    send_flush(1);
    wait_until_done(3000, done);
    if (!done) begin
      fail($sformatf("slave with AWREADY after WVALID: awvalid %b wvalid %b, %0d of 40 data writes taken",
                     m_axi_awvalid, m_axi_wvalid, data_beats));
      return;
    end
    finish_test();
    $display("slave with AWREADY after WVALID: %0d data writes taken", data_beats);
  endtask

  // Two WRITEs to one line far apart, the first one's data held in the engine by a low AWREADY. The lanes
  // that the two take move on with every round. In the second half a FLUSH leads each round, so that a
  // writeback is the write open on AW when AWREADY rises and the master's round robin starts from lane 0.
  task automatic step_same_line_held();
    logic [55:0] line;
    bit          done;
    int          errors_before;
    line = 56'h250_5000;
    fresh_core();
    memory.latency_min = 0;
    memory.latency_max = 0;
    configure(1, 0);
    wait_done(2000);
    for (int round = 1; round <= 16; round++) begin
      errors_before = fail_count;
      memory.address_hold = 1'b1;
      if (round > 8) send_flush(1);
      send_write(1, line + 56'h64);
      send_write(1, line);
      wait_sent(1000);
      wait_cycles(100);
      send_write(1, line);
      wait_sent(1000);
      wait_cycles(200);
      memory.address_hold = 1'b0;
      wait_until_done(3000, done);
      if (!done || fail_count != errors_before) begin
        fail($sformatf("two WRITEs to line %h with AWREADY held: round %0d of 16%s", line, round,
                       round > 8 ? ", behind a FLUSH" : ""));
        return;
      end
    end
    finish_test();
    $display("two WRITEs to one line with AWREADY held: 16 rounds in order");
  endtask

  // A FLUSH held behind another while its lanes' write counts run more than 128 past its own
  task automatic step_flush_behind_writes();
    bit done;
    fresh_core();
    memory.latency_min = 0;
    memory.latency_max = 0;
    configure(1, 0);
    configure(2, 0);
    for (int k = 0; k < 32; k++) send_write(2, 56'h5000 + 56'(k));
    send_write(1, 56'h9_0000);
    wait_done(3000);
    memory.response_hold[1] = 1'b1;
    send_flush(1);
    send_flush(2);
    for (int i = 0; i < 600; i++) send_write(2, 56'h5000 + 56'(random_range(0, 31)));
    wait_sent(8000);
    for (int waited = 0; data_unacked > 0; waited++) begin
      if (waited == 2000) begin
        fail($sformatf("%0d data writes unacknowledged 2000 cycles after the last WRITE", data_unacked));
        return;
      end
      @(negedge clk_core);
    end
    wait_cycles(300);
    memory.response_hold[1] = 1'b0;
    wait_until_done(5000, done);
    if (!done) begin
      fail("FLUSH behind 600 later WRITEs of its domain: not complete 5000 cycles after the ID 1 responses were released");
      return;
    end
    finish_test();
    $display("FLUSH behind 600 later WRITEs: complete");
  endtask

  task automatic test_backpressure();
    int offered;
    memory.latency_min = 20;
    memory.latency_max = 100;
    for (int domain = 1; domain <= 6; domain++) configure(domain, 0);
    wait_done(3000);

    // completions held back until staging is full and in_ready falls
    // The FLUSHes go first so that the tracker's completions wait too, not only the head of the queue.
    cpl_ready_mode = 3;
    for (int domain = 0; domain < 8; domain++) send_flush(domain);
    for (int i = 0; i < 120; i++) begin
      case (i % 8)
        0: send_flush(i % 12);
        3: send(REG_WRITE, 4'(1 + i % 6), 56'h1, PAYLOAD_RANDOM, 64'h0);
        5: send(4'd9, 4'(i % 16), 56'h0, PAYLOAD_RANDOM, 64'h0);
        6: send_write(1 + i % 6, 56'(random_range(0, 2047)));
        default: send_base(1 + i % 6, region_base(1 + i % 6, i % 2));
      endcase
    end
    offered = send_queue.size();
    wait_cycles(1000);
    if (send_queue.size() == 0 || !in_valid || in_ready) begin
      fail($sformatf("completions held back: %0d of %0d packets taken, in_ready %b after 1000 cycles",
                     offered - send_queue.size() - int'(in_valid), offered, in_ready));
    end
    cpl_ready_mode = 0;
    wait_done(6000);

    // write channels held while every lane fills its six line slots with domain-0 lines around one keyed
    // line, then one more keyed line waits for a slot. The lead of one or two domain-0 lines covers the
    // lines that the write path takes in before it stops.
    for (int lead = 1; lead <= 2; lead++) begin
      memory.write_hold = 1'b1;
      for (int round = 0; round < lead + 7; round++) begin
        for (int k = 0; k < 4; k++) begin
          send_write((round == lead + 1 || round == lead + 6) ? 1 : 0, 56'h0700 + 56'(64 * k));
        end
      end
      wait_cycles(600);
      memory.write_hold = 1'b0;
      send_flush(1);
      wait_done(4000);
    end

    // random packets under backpressure
    gap_percent = 40;
    cpl_ready_mode = 2;
    pt_valid_percent = 50;
    memory.stretch_start_percent = 8;
    memory.stretch_min = 50;
    memory.stretch_max = 300;
    memory.ready_low_percent = 20;
    random_traffic(300, 6);
    wait_done(30000);
    finish_test();

    // legal slaves and same-line order
    step_address_after_data();
    step_same_line_held();
  endtask

  task automatic test_reset_core();
    memory.latency_min = 20;
    memory.latency_max = 100;
    pt_valid_percent = 70;
    for (int round = 0; round < 2; round++) begin
      for (int domain = 1; domain <= 3; domain++) configure(domain, 0);
      random_traffic(80, 3);
      wait_cycles(random_range(150, 400));
      if (all_done()) fail("no traffic in flight at the core reset");
      core_reset(1'b1);

      // keys and MAC_BASE are back to their reset values: domain 2 unkeyed, domain 1 MAC lines from address 0
      send_write(2, 56'h0005);
      send_write(1, 56'h40000 + 56'(round));
      wait_done(3000);
    end
    for (int domain = 1; domain <= 3; domain++) configure(domain, 1);
    random_traffic(60, 3);
    wait_done(10000);
    finish_test();
    if (pt_beats_out < 1000) fail($sformatf("only %0d transmit beats", pt_beats_out));
  endtask

  task automatic test_reset_pt();
    transmit_steps();
    memory.latency_min = 20;
    memory.latency_max = 100;
    pt_valid_percent = 60;
    for (int domain = 1; domain <= 3; domain++) configure(domain, 0);
    random_traffic(60, 3);
    wait_cycles(random_range(100, 300));
    pt_reset(1'b1);
    random_traffic(60, 3);
    wait_cycles(random_range(50, 200));
    pt_reset(1'b1);
    wait_done(10000);
    finish_test();
    if (!pt_first_beat_seen) fail("no transmit beat checked at e3");
  endtask

  task automatic wait_for_valid(input bit response);
    int    waited;
    string name;
    name = "m_axi_awvalid";
    if (response) name = "m_axi_bvalid";
    waited = 0;
    while (!(response ? m_axi_bvalid : m_axi_awvalid)) begin
      @(negedge clk_core);
      waited++;
      if (waited == 1000) begin
        fail($sformatf("no %s within 1000 cycles", name));
        finish_run();
      end
    end
  endtask

  task automatic test_reset_both();
    memory.latency_min = 20;
    memory.latency_max = 60;
    pt_valid_percent = 60;

    // both resets together from a random point
    for (int domain = 1; domain <= 3; domain++) configure(domain, 0);
    random_traffic(60, 3);
    wait_cycles(random_range(80, 300));
    if (all_done()) fail("no traffic in flight at the resets");
    fork
      core_reset(1'b1);
      pt_reset(1'b1);
    join
    wait_done(3000);

    // core reset in each cycle around an ingress handshake, then around AXI write handshakes
    memory.ready_low_percent = 50;
    for (int offset = 0; offset < 14; offset++) begin
      configure(1, offset % 2);
      wait_done(2000);
      send_write(1, 56'(random_range(0, 255)));
      send_write(0, 56'(random_range(0, 255)));
      send_flush(1);
      if (offset < 6) begin
        wait_cycles(offset);
      end else if (offset < 10) begin
        wait_for_valid(1'b0);
        wait_cycles(offset - 6);
      end else begin
        wait_for_valid(1'b1);
        wait_cycles(offset - 10);
      end
      fork
        core_reset(1'b1);
        pt_reset(offset % 3 == 0);
      join
      wait_done(3000);
    end
    memory.ready_low_percent = 0;
    configure(1, 0);
    configure(2, 0);
    random_traffic(40, 2);
    wait_done(8000);
    finish_test();
  endtask

  // With +verilator+rand+reset+2 every variable that has no initial value starts at random, this one as well
  // as the engine's registers and SRAMs, so a zero here means that the run started from zeros.
  logic [63:0] start_pattern;

  task automatic test_reset_start();
    if (start_pattern == 64'h0) fail("the run did not start from a random state");
    memory.latency_min = 20;
    memory.latency_max = 100;
    pt_valid_percent = 60;

    // both resets at the minimum length from power-up, each with its first access
    fork
      begin
        repeat (3) @(negedge clk_core);
        send_key_load(1);
        first_accept_check = 1'b1;
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        repeat (4) @(negedge clk_pt);
        pt_force_valid = 1'b1;
        pt_first_beat_due = 1'b1;
        rst_pt_n = 1'b1;
        repeat (6) @(negedge clk_pt);
        pt_force_valid = 1'b0;
      end
    join
    if (!pt_first_beat_seen) fail("no transmit beat checked at e3 of the power-up reset");

    // keys, MAC_BASE and the cache's valid and dirty bits at their reset values
    send_write(2, 56'h0005);
    send_write(1, 56'h40000);
    send_write(1, 56'h40001);
    send_flush(1);
    wait_done(3000);

    // both resets again in mid-traffic, then traffic to the final check
    for (int domain = 1; domain <= 3; domain++) configure(domain, 0);
    random_traffic(80, 3);
    wait_cycles(random_range(20, 60));
    if (all_done()) fail("no traffic in flight at the resets");
    pt_first_beat_seen = 1'b0;
    fork
      core_reset(1'b1);
      pt_reset(1'b1);
    join
    for (int domain = 1; domain <= 3; domain++) configure(domain, 1);
    random_traffic(60, 3);
    wait_done(10000);
    finish_test();
    if (!pt_first_beat_seen) fail("no transmit beat checked at e3 of the second reset");
  endtask

  task automatic transmit_steps();
    pt_valid_percent = 60;
    wait_cycles(2000);
    pt_valid_percent = 100;
    wait_cycles(500);
    pt_valid_percent = 10;
    wait_cycles(500);
    if (pt_beats_out < 1500) fail($sformatf("only %0d transmit beats", pt_beats_out));
    $display("transmit beats checked: %0d", pt_beats_out);
  endtask

  // WATCHDOG
  int watchdog_cycles = 40000;

  initial begin
    @(posedge clk_core);
    while (cycle < longint'(watchdog_cycles)) @(posedge clk_core);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    finish_run();
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    reseed(seed);
    for (int d = 0; d < 16; d++) begin
      last_flush_status[d] = 2'd0;
      flush_completed[d] = 0;
    end
    model_reset();
    check_vectors();
    case (test_name)
      "workload":     watchdog_cycles = 45000 * workload_seeds;
      "backpressure": watchdog_cycles = 60000;
      "pending_ways": watchdog_cycles = 90000;
      "throughput":   watchdog_cycles = 15000 * scattered_seeds + 90000 * slow_memory_seeds + 45000 * hot_line_seeds
                                        + 30000 * $size(few_line_sets) + 100000 * bounded_memory_offsets.size()
                                        + 5 * 40000 * one_set_seeds;
      default:        watchdog_cycles = 40000;
    endcase
    if (test_name != "reset_start") start(8);
    case (test_name)
      "workload":     test_workload();
      "throughput":   test_throughput();
      "latency":      test_latency();
      "flush_order":  test_flush_order();
      "config":       test_config();
      "errors":       test_errors();
      "pending_ways": test_pending_ways();
      "backpressure": test_backpressure();
      "reset_core":   test_reset_core();
      "reset_pt":     test_reset_pt();
      "reset_both":   test_reset_both();
      "reset_start":  test_reset_start();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
