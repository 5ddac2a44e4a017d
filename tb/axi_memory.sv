module axi_memory (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         awvalid,
  output logic         awready,
  input  logic [3:0]   awid,
  input  logic [63:0]  awaddr,
  input  logic         wvalid,
  output logic         wready,
  input  logic [511:0] wdata,
  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,

  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [63:0]  araddr,
  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [511:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  timeunit 1ns;
  timeprecision 1ps;

  // SETTINGS, WRITTEN BY THE TEST
  int latency_min = 20;
  int latency_max = 100;
  int id_extra_latency [16];
  int read_extra_latency [logic [63:0]];      // by line address
  bit write_error [logic [63:0]];
  bit read_error [logic [63:0]];
  int ready_low_percent = 0;                  // chance per cycle of a ready low for one cycle
  int stretch_start_percent = 0;              // chance per cycle of starting a long low stretch
  int stretch_min = 50;
  int stretch_max = 300;
  bit write_hold = 1'b0;                      // AW and W ready held low
  bit address_hold = 1'b0;                    // AW ready held low
  bit address_after_data = 1'b0;              // AW ready only while a W beat waits for its address
  bit fill_hold = 1'b0;                       // AR ready held low
  bit response_hold [16];                     // B responses of an ID held back
  int read_latency_min = -1;                  // fills, when not negative
  int read_latency_max = -1;
  logic [63:0] random_state = 64'h9e3779b97f4a7c15;

  // STATE
  typedef struct {
    logic [3:0]   id;
    logic [63:0]  addr;
    logic [511:0] data;
    longint       due;
    bit           error;
  } response_t;

  logic [511:0] lines [logic [63:0]];
  response_t    aw_waiting [$];
  logic [511:0] w_early [$];                  // W beats taken ahead of their AW
  response_t    b_queue [16][$];
  response_t    r_queue [16][$];
  response_t    b_current;
  response_t    r_current;
  longint       now = 0;
  int           stretch_left [3];
  int           responses_sent = 0;

  function automatic logic [63:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % 64'(unsigned'(high - low + 1)));
  endfunction

  function automatic void seed(input int value);
    random_state = {32'h243f6a88, 32'(value)} ^ 64'h9e3779b97f4a7c15;
    for (int i = 0; i < 8; i++) void'(next_random());
  endfunction

  // Lines never written read as a pattern of their address, so a fill that loses a slot shows.
  function automatic logic [511:0] initial_line(input logic [63:0] addr);
    logic [511:0] value;
    for (int slot = 0; slot < 8; slot++) begin
      value[64 * slot +: 64] = (addr * 64'h0000_0100_0000_01b3) ^ (64'(slot) << 56) ^ 64'h5a5a_0000_0000_0000;
    end
    return value;
  endfunction

  function automatic logic [511:0] read_line(input logic [63:0] addr);
    logic [63:0] aligned;
    aligned = {addr[63:6], 6'b0};
    if (lines.exists(aligned)) return lines[aligned];
    return initial_line(aligned);
  endfunction

  function automatic void write_line(input logic [63:0] addr, input logic [511:0] data);
    lines[{addr[63:6], 6'b0}] = data;
  endfunction

  function automatic int outstanding();
    int count;
    count = aw_waiting.size() + w_early.size() + int'(bvalid) + int'(rvalid);
    for (int id = 0; id < 16; id++) count += b_queue[id].size() + r_queue[id].size();
    return count;
  endfunction

  function automatic int outstanding_writes(input logic [3:0] id);
    int count;
    count = b_queue[id].size() + int'(bvalid && bid == id);
    foreach (aw_waiting[i]) if (aw_waiting[i].id == id) count++;
    return count;
  endfunction

  function automatic longint response_due(input logic [63:0] addr, input logic [3:0] id, input bit read);
    longint due;
    if (read && read_latency_min >= 0) due = now + longint'(random_range(read_latency_min, read_latency_max));
    else due = now + longint'(random_range(latency_min, latency_max));
    due += longint'(id_extra_latency[id]);
    if (read && read_extra_latency.exists({addr[63:6], 6'b0})) due += longint'(read_extra_latency[{addr[63:6], 6'b0}]);
    return due;
  endfunction

  // Picks a random ID whose oldest response is due, so IDs overtake each other.
  function automatic int pick_due(input bit read);
    int candidates [$];
    for (int id = 0; id < 16; id++) begin
      if (read && r_queue[id].size() > 0 && r_queue[id][0].due <= now) candidates.push_back(id);
      if (!read && !response_hold[id] && b_queue[id].size() > 0 && b_queue[id][0].due <= now) candidates.push_back(id);
    end
    if (candidates.size() == 0) return -1;
    return candidates[random_range(0, candidates.size() - 1)];
  endfunction

  function automatic logic next_ready(input int channel);
    if (stretch_left[channel] > 0) begin
      stretch_left[channel]--;
      return 1'b0;
    end
    if (stretch_start_percent > 0 && random_range(0, 999) < stretch_start_percent) begin
      stretch_left[channel] = random_range(stretch_min, stretch_max);
      return 1'b0;
    end
    return !(ready_low_percent > 0 && random_range(0, 99) < ready_low_percent);
  endfunction

  function automatic void defaults();
    latency_min = 20;
    latency_max = 100;
    read_latency_min = -1;
    read_latency_max = -1;
    for (int i = 0; i < 16; i++) begin
      id_extra_latency[i] = 0;
      response_hold[i] = 1'b0;
    end
    read_extra_latency.delete();
    write_error.delete();
    read_error.delete();
    ready_low_percent = 0;
    stretch_start_percent = 0;
    stretch_min = 50;
    stretch_max = 300;
    for (int i = 0; i < 3; i++) stretch_left[i] = 0;
    write_hold = 1'b0;
    address_hold = 1'b0;
    address_after_data = 1'b0;
    fill_hold = 1'b0;
  endfunction

  function automatic void queue_write(input response_t entry);
    entry.due = response_due(entry.addr, entry.id, 1'b0);
    if (b_queue[entry.id].size() > 0 && b_queue[entry.id][$].due > entry.due) entry.due = b_queue[entry.id][$].due;
    b_queue[entry.id].push_back(entry);
  endfunction

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    arready = 1'b0;
    bvalid = 1'b0;
    rvalid = 1'b0;
    bid = 4'd0;
    bresp = 2'd0;
    rid = 4'd0;
    rdata = '0;
    rresp = 2'd0;
    rlast = 1'b1;
    for (int i = 0; i < 16; i++) begin
      id_extra_latency[i] = 0;
      response_hold[i] = 1'b0;
    end
    for (int i = 0; i < 3; i++) stretch_left[i] = 0;
  end

  // The partner is reset with the engine: every transfer seen before or during the reset is forgotten.
  always @(posedge clk) begin
    now <= now + 1;
    if (!rst_n) begin
      aw_waiting.delete();
      w_early.delete();
      for (int id = 0; id < 16; id++) begin
        b_queue[id].delete();
        r_queue[id].delete();
      end
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      awready <= next_ready(0);
      wready <= next_ready(1);
      arready <= next_ready(2);
    end else begin
      response_t entry;
      int pick;

      // requests
      // W beats pair with addresses in order, whichever of the two comes first.
      if (awvalid && awready) begin
        entry.id = awid;
        entry.addr = awaddr;
        entry.data = '0;
        entry.due = 0;
        entry.error = write_error.exists({awaddr[63:6], 6'b0});
        if (w_early.size() > 0) begin
          entry.data = w_early.pop_front();
          queue_write(entry);
        end else begin
          aw_waiting.push_back(entry);
        end
      end
      if (wvalid && wready) begin
        if (aw_waiting.size() > 0) begin
          entry = aw_waiting.pop_front();
          entry.data = wdata;
          queue_write(entry);
        end else begin
          w_early.push_back(wdata);
        end
      end
      if (arvalid && arready) begin
        entry.id = arid;
        entry.addr = araddr;
        entry.data = read_line(araddr);
        entry.error = read_error.exists({araddr[63:6], 6'b0});
        entry.due = response_due(araddr, arid, 1'b1);
        if (r_queue[arid].size() > 0 && r_queue[arid][$].due > entry.due) entry.due = r_queue[arid][$].due;
        r_queue[arid].push_back(entry);
      end

      // write responses; memory changes when the response is taken
      if (bvalid && bready) begin
        if (!b_current.error) write_line(b_current.addr, b_current.data);
        responses_sent++;
      end
      if (!bvalid || bready) begin
        pick = pick_due(1'b0);
        if (pick >= 0) begin
          b_current = b_queue[pick].pop_front();
          bvalid <= 1'b1;
          bid <= b_current.id;
          bresp <= b_current.error ? 2'd2 : 2'd0;
        end else begin
          bvalid <= 1'b0;
        end
      end

      // read responses
      if (rvalid && rready) responses_sent++;
      if (!rvalid || rready) begin
        pick = pick_due(1'b1);
        if (pick >= 0) begin
          r_current = r_queue[pick].pop_front();
          rvalid <= 1'b1;
          rid <= r_current.id;
          rdata <= r_current.data;
          rresp <= r_current.error ? 2'd2 : 2'd0;
        end else begin
          rvalid <= 1'b0;
        end
      end

      awready <= next_ready(0) && !write_hold && !address_hold
                 && !(address_after_data && w_early.size() == 0);
      wready <= next_ready(1) && !write_hold;
      arready <= next_ready(2) && !fill_hold;
    end
  end

endmodule
