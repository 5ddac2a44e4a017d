// Staging queue, in-order packet processing and line link drivers of the write engine.
module line_distributor
  import we_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // INGRESS
  input  logic         accept,
  input  logic [3:0]   packet_opcode,
  input  logic         packet_ok,
  input  logic [3:0]   packet_domain,
  input  logic [55:0]  packet_addr,
  input  logic         slice_valid,
  input  logic [5:0]   slice_index,
  input  logic [511:0] slice_data,
  output logic [5:0]   entry_index,
  output logic         ready_next,

  // LINE LINKS, LANE i IN SLICE i
  output logic [3:0]   line_valid,
  output logic [7:0]   line_kind,
  output logic [255:0] line_data,
  input  logic [3:0]   line_hdr_credit,
  input  logic [3:0]   line_data_credit,

  // CIPHERTEXT LINKS, SEEN ON THEIR WAY TO U_MAC
  input  logic [3:0]   ct_valid,
  input  logic [3:0]   ct_last,
  input  logic [3:0]   ct_ready,            // u_mac's ready
  output logic [3:0]   ct_allow,            // ready may pass to the lane

  // HINTS
  output logic         hint_valid,
  input  logic         hint_ready,
  output logic [57:0]  hint_line_addr,
  output logic [3:0]   hint_domain,
  output logic [1:0]   hint_lane,

  // FLUSHES
  output logic         flush_valid,
  input  logic         flush_ready,
  output logic [3:0]   flush_domain,
  output logic [15:0]  flush_tag,
  output logic [31:0]  flush_counts,

  // COMPLETIONS
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [3:0]   cpl_opcode,
  output logic [3:0]   cpl_domain,
  output logic [1:0]   cpl_status,
  output logic [15:0]  cpl_tag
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

  typedef enum logic [2:0] {
    HEAD_DECIDE,
    HEAD_READ,
    HEAD_WAIT,
    HEAD_KEY_WORD,
    HEAD_FINISH
  } head_state_t;

  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] pointer);
    logic [3:0] choice;
    logic [1:0] lane;
    logic       found;
    choice = '0;
    found  = 1'b0;
    for (int offset = 0; offset < LANES; offset++) begin
      lane = pointer + 2'(offset);
      if (!found && request[lane]) begin
        choice[lane] = 1'b1;
        found        = 1'b1;
      end
    end
    return choice;
  endfunction

  function automatic logic [1:0] lane_number(input logic [3:0] onehot);
    return {onehot[3] | onehot[2], onehot[3] | onehot[1]};
  endfunction

  // NEXT PACKET
  logic        take;
  logic        next_available;
  logic [3:0]  next_opcode;
  logic        next_ok;
  logic [3:0]  next_domain;
  logic [55:0] next_addr;
  logic [5:0]  next_index;
  logic        space_next;
  logic        release_head;
  logic        release_data;
  logic [5:0]  release_data_index;

  // HEAD PACKET
  logic        head_valid;
  logic        head_load;
  logic        head_done;
  logic        head_clk;
  logic [3:0]  head_opcode;
  logic        head_ok;
  logic [3:0]  head_domain;
  logic [55:0] head_addr;
  logic [5:0]  head_index;
  logic [15:0] head_tag;
  logic [9:0]  head_pass;
  logic [9:0]  staging_pass;              // completed passes of the head over the 64 staging entries
  logic [9:0]  staging_pass_now;
  logic        staging_wrapped;
  head_state_t head_state;

  logic        is_write;
  logic        is_flush;
  logic        is_key_load;
  logic        is_reg_write;
  logic        keyed;
  logic        request_error;
  logic        head_error;
  logic        next_error;
  logic [19:0] next_base_low;             // MAC base bits 19:0
  logic [19:0] head_base_low;
  logic [20:0] head_low_sum;              // carry and MAC line address bits 19:0
  logic [15:0] next_fold;
  logic        next_queued;
  logic [55:0] queued_addr;
  logic [15:0] queued_fold;
  logic [15:0] compare_fold;
  logic        fold_repeat;
  logic        take_queued;
  logic        take_bypass;
  logic        match_stale;               // head packet came from the port, match bits follow
  logic        next_key_loaded;
  logic [15:0] head_fold;

  logic        error_go;
  logic        write_go;
  logic        flush_go;
  logic        finish_go;
  logic        cpl_free;

  // LANES
  logic [23:0] match_lines;               // lane i in bits 6i+5:6i
  logic [23:0] opened_lines;
  logic [3:0]  lane_opened;
  logic [3:0]  lane_sent;
  logic [3:0]  lane_header_ready;
  logic [3:0]  lane_header_spare;
  logic [3:0]  lane_data_request;
  logic [5:0]  lane_data_index [LANES];
  logic [3:0]  lane_drained;
  logic [2:0]  lane_line_count [LANES];
  logic [3:0]  lane_fewest;               // lanes holding the fewest headers, a cycle old
  logic [7:0]  lane_write_count [LANES];
  logic [3:0]  header_choice;
  logic        head_has_lane;
  logic [3:0]  header_issue;
  logic [1:0]  header_lane;
  logic [1:0]  header_pointer;

  // HEADER BEATS 1 AND 2
  logic        hash_beat_valid;
  logic [1:0]  hash_beat_lane;
  logic [3:0]  hash_beat_domain;
  logic        hash_beat_keyed;
  logic [20:0] hash_beat_low_sum;
  logic [32:0] hash_beat_addr;            // line address bits 55:23
  logic [37:0] beat_base_high;            // base bits 57:20
  logic [19:0] hash_beat_middle_sum;      // carry and MAC line address bits 38:20
  logic        mac_beat_valid;
  logic [1:0]  mac_beat_lane;
  logic [3:0]  mac_beat_domain;
  logic        mac_beat_keyed;
  logic [19:0] mac_beat_low_sum;
  logic [19:0] mac_beat_middle_sum;
  logic [18:0] mac_beat_base;             // base bits 57:39
  logic [13:0] mac_beat_addr;             // line address bits 55:42
  logic [18:0] mac_beat_high_sum;
  logic [57:0] mac_beat_mac_line;
  logic        hash_beat_clk;
  logic        mac_beat_clk;
  logic [63:0] beat_hash_key;
  logic [63:0] address_word;
  logic [63:0] mac_line_word;

  // STAGING READ JOBS
  logic        job_busy;
  logic        job_start;
  logic        head_job_request;
  logic        head_job_grant;
  logic [3:0]  data_choice;
  logic [3:0]  data_grant;
  logic [1:0]  data_lane;
  logic [1:0]  data_pointer;
  logic [5:0]  job_index;
  logic        job_read_low;
  logic        job_read_high;
  logic        read_ahead;
  logic        low_word_valid;
  logic [255:0] low_word;
  logic        high_word_valid;
  logic [255:0] high_word;
  logic        low_beat_valid;
  logic [1:0]  low_beat_lane;
  logic [63:0] low_beat_data;
  logic        high_beat_valid;
  logic [1:0]  high_beat_lane;
  logic [63:0] high_beat_data;

  // KEY LOAD
  logic [1:0]   key_part;                 // 0 K_data, 1 K_tweak, 2 K_mac
  logic [3:0]   key_round;
  logic [1:0]   key_beat;
  logic         key_load;
  logic         key_step;
  logic [127:0] key_load_value;
  logic [127:0] round_key;
  logic [7:0]   key_domain_base;
  logic [7:0]   key_word_address;
  logic [1:0]   key_select;
  logic [63:0]  key_word;
  logic         key_sending;
  logic         base_write;
  logic         hash_key_write;
  logic         key_loaded_set;

  // COMPLETION AND OUTPUT REGISTERS
  logic         hint_load;
  logic         hint_free;
  logic         hint_clk;
  logic         hint_pending;
  logic         hint_send;
  logic         hint_ready_seen;
  logic         flush_clk;
  logic         flush_pending;
  logic         flush_send;
  logic         flush_ready_seen;

  // STAGING QUEUE
  packet_queue u_queue (
    .clk                (clk),
    .rst_n              (rst_n),
    .accept             (accept),
    .packet_opcode      (packet_opcode),
    .packet_ok          (packet_ok),
    .packet_domain      (packet_domain),
    .packet_addr        (packet_addr),
    .alloc_index        (entry_index),
    .space_next         (space_next),
    .take               (take),
    .next_available     (next_available),
    .next_opcode        (next_opcode),
    .next_ok            (next_ok),
    .next_domain        (next_domain),
    .next_addr          (next_addr),
    .next_index         (next_index),
    .next_queued        (next_queued),
    .queued_addr        (queued_addr),
    .release_head       (release_head),
    .release_head_index (head_index),
    .release_data       (release_data),
    .release_data_index (release_data_index)
  );

  staging_buffer u_staging (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .slice_valid     (slice_valid),
    .slice_index     (slice_index),
    .slice_data      (slice_data),
    .job_start       (job_start),
    .job_line        (!head_job_request),
    .job_lane        (data_lane),
    .job_index       (job_index),
    .job_read_low    (job_read_low),
    .job_read_high   (job_read_high),
    .job_busy        (job_busy),
    .read_ahead      (read_ahead),
    .low_word_valid  (low_word_valid),
    .low_word        (low_word),
    .high_word_valid (high_word_valid),
    .high_word       (high_word),
    .low_beat_valid  (low_beat_valid),
    .low_beat_lane   (low_beat_lane),
    .low_beat_data   (low_beat_data),
    .high_beat_valid (high_beat_valid),
    .high_beat_lane  (high_beat_lane),
    .high_beat_data  (high_beat_data),
    .release_valid   (release_data),
    .release_index   (release_data_index)
  );

  // The staging SRAMs are single-port, so in_ready is lowered one cycle before every read.
  assign ready_next = space_next & !read_ahead;

  // HEAD PACKET
  assign head_load = !head_valid | head_done;
  assign take      = head_load & next_available;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= next_available;
    end
  end

  // PACKET NUMBER
  // Packet n sits in staging entry n mod 64, so the tag is the number of
  // passes over the staging entries followed by the entry index. The pass
  // count is updated a cycle after the wrap to keep the late take out of the
  // increment.
  assign staging_pass_now = staging_pass + 10'(staging_wrapped);
  assign head_tag         = {head_pass, head_index};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_pass    <= 10'd0;
      staging_wrapped <= 1'b0;
    end else begin
      staging_pass    <= staging_pass_now;
      staging_wrapped <= take & (next_index == 6'd63);
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_opcode   <= next_opcode;
    head_ok       <= next_ok;
    head_domain   <= next_domain;
    head_addr     <= next_addr;
    head_index    <= next_index;
    head_pass     <= staging_pass_now;
    head_error    <= next_error;
    head_base_low <= next_base_low;
    head_fold     <= next_fold;
  end

  // DECODE
  // The drop decision is made as the packet is taken. The key flags change
  // only while a KEY_LOAD is the head, and it finishes before the next packet
  // is taken.
  assign next_error    = !next_ok | ((next_opcode == OP_WRITE) & (next_domain != 4'd0) & !next_key_loaded);
  assign is_write      = head_ok & (head_opcode == OP_WRITE);
  assign is_flush      = head_ok & (head_opcode == OP_FLUSH);
  assign is_key_load   = head_ok & (head_opcode == OP_KEY_LOAD);
  assign is_reg_write  = head_ok & (head_opcode == OP_REG_WRITE);
  assign keyed         = head_domain != 4'd0;
  assign request_error = head_error;

  // ACTIONS
  assign cpl_free  = !cpl_valid | cpl_ready;
  assign error_go  = head_valid & (head_state == HEAD_DECIDE) & request_error & cpl_free;
  assign write_go  = head_valid & (head_state == HEAD_DECIDE) & is_write & !request_error
                   & head_has_lane & (!keyed | hint_free) & (!match_stale | (&lane_drained));
  assign flush_go  = head_valid & (head_state == HEAD_DECIDE) & is_flush & !flush_pending;
  assign finish_go = head_valid & (head_state == HEAD_FINISH) & cpl_free;
  assign head_done = error_go | write_go | flush_go | finish_go;

  assign release_head = error_go | flush_go | finish_go;

  // HEAD STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_state <= HEAD_DECIDE;
    end else begin
      case (head_state)
        HEAD_DECIDE: begin
          if (head_valid && is_reg_write) begin
            head_state <= HEAD_READ;
          end else if (head_valid && is_key_load && (&lane_drained)) begin
            head_state <= HEAD_READ;
          end
        end
        HEAD_READ: begin
          if (head_job_grant) begin
            head_state <= HEAD_WAIT;
          end
        end
        HEAD_WAIT: begin
          if (is_reg_write && low_word_valid) begin
            head_state <= HEAD_FINISH;
          end else if (key_load) begin
            head_state <= HEAD_KEY_WORD;
          end
        end
        HEAD_KEY_WORD: begin
          if ((key_beat == 2'd2) && (key_round == 4'd9) && (key_part == 2'd2)) begin
            head_state <= HEAD_FINISH;
          end else if ((key_beat == 2'd2) && (key_round == 4'd9)) begin
            head_state <= HEAD_READ;
          end
        end
        HEAD_FINISH: begin
          if (finish_go) begin
            head_state <= HEAD_DECIDE;
          end
        end
        default: begin
          head_state <= HEAD_DECIDE;
        end
      endcase
    end
  end

  // LANE CHOICE
  // A transfer with ct_last is the last ciphertext beat of a lane's oldest
  // unsent line, one without it the first. They are registered here, since
  // the links cross from the lanes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_opened <= '0;
      lane_sent   <= '0;
    end else begin
      lane_opened <= ct_valid & ~ct_last;
      lane_sent   <= ct_valid & ct_last;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_tracker
    lane_tracker #(
      .LANE (lane)
    ) u_tracker (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .issue_fold   (head_fold),
      .issue_index  (head_index),
      .take_queued  (take_queued),
      .take_bypass  (take_bypass),
      .refresh      (match_stale),
      .compare_fold (compare_fold),
      .fold_repeat  (fold_repeat),
      .match_slots  (match_lines[6*lane +: 6]),
      .header_ready (lane_header_ready[lane]),
      .header_spare (lane_header_spare[lane]),
      .header_issue (header_issue[lane]),
      .match_lines  (match_lines),
      .opened_lines (opened_lines),
      .opened_slots (opened_lines[6*lane +: 6]),
      .data_request (lane_data_request[lane]),
      .data_index   (lane_data_index[lane]),
      .data_grant   (data_grant[lane]),
      .hdr_credit   (line_hdr_credit[lane]),
      .data_credit  (line_data_credit[lane]),
      .line_opened  (lane_opened[lane]),
      .line_sent    (lane_sent[lane]),
      .ct_ready     (ct_ready[lane]),
      .ct_allow     (ct_allow[lane]),
      .drained      (lane_drained[lane]),
      .line_count   (lane_line_count[lane]),
      .write_count  (lane_write_count[lane])
    );
  end

  // Two writes to one line may go to different lanes. The lane of the later
  // one holds back its ciphertext beat 0 until that of the earlier one has
  // left, so beat 0 of each reaches u_mac in acceptance order. The lanes
  // compare a 16-bit fold of the address instead of all 56 bits to save area.
  assign next_fold    = next_addr[15:0] ^ next_addr[31:16] ^ next_addr[47:32] ^ {8'd0, next_addr[55:48]};
  assign queued_fold  = queued_addr[15:0] ^ queued_addr[31:16] ^ queued_addr[47:32] ^ {8'd0, queued_addr[55:48]};
  assign compare_fold = match_stale ? head_fold : queued_fold;
  assign fold_repeat  = write_go & (queued_fold == head_fold);
  assign take_queued  = take & next_queued;
  assign take_bypass  = take & !next_queued;

  // A packet from the port waits one cycle for its match bits, unless no
  // lane holds a line, which keeps the idle-engine latency.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_stale <= 1'b0;
    end else begin
      match_stale <= take_bypass;
    end
  end

  // Every line goes to a ready lane with two free header slots, the one
  // holding the fewest headers where it can, so a lane holds at most five
  // headers. The backlog between the ingress and the lanes then stays level,
  // and the MAC partition never has more hints pending than the lines of five
  // slots a lane. The counts are compared a cycle ahead, off the issue path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_fewest <= '1;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_fewest[lane] <= 1'b1;
        for (int other = 0; other < LANES; other++) begin
          if (lane_line_count[other] < lane_line_count[lane]) begin
            lane_fewest[lane] <= 1'b0;
          end
        end
      end
    end
  end

  logic [3:0] ready_spare;
  logic [3:0] ready_fewest;

  assign ready_spare   = lane_header_ready & lane_header_spare;
  assign ready_fewest  = ready_spare & lane_fewest;
  assign header_choice = round_robin((|ready_fewest) ? ready_fewest : ready_spare, header_pointer);
  assign head_has_lane = |ready_spare;
  assign header_issue  = {LANES{write_go}} & header_choice;
  assign header_lane   = lane_number(header_choice);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_pointer <= 2'd0;
    end else if (write_go) begin
      header_pointer <= header_lane + 2'd1;
    end
  end

  // HEADER BEATS 1 AND 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_beat_valid <= 1'b0;
      mac_beat_valid  <= 1'b0;
    end else begin
      hash_beat_valid <= write_go;
      mac_beat_valid  <= hash_beat_valid;
    end
  end

  clock_gate u_hash_beat_gate (
    .clk         (clk),
    .enable      (write_go),
    .test_enable (scan_en),
    .gated_clk   (hash_beat_clk)
  );

  always_ff @(posedge hash_beat_clk) begin
    hash_beat_lane    <= header_lane;
    hash_beat_domain  <= head_domain;
    hash_beat_keyed   <= keyed;
    hash_beat_low_sum <= head_low_sum;
    hash_beat_addr    <= head_addr[55:23];
  end

  // MAC LINE ADDRESS
  // Base in byte address bits 63:6 plus L div 8, modulo 2^64 as a byte address.
  // The 58-bit add is spread over the issue cycle and the two header beat
  // stages, about 20 bits each, because header beat 2 is the first user.
  // The head keeps the low 20 bits of its base, read as it is taken, so the
  // low sum starts from registers. The rest of the base is read with the hash
  // key at header beat 1. A REG_WRITE behind the line writes the base no
  // earlier than four cycles after that, so the line still reads the base
  // that stood when it was processed.
  assign head_low_sum         = {1'b0, head_base_low} + {1'b0, head_addr[22:3]};
  assign hash_beat_middle_sum = {1'b0, beat_base_high[18:0]} + {1'b0, hash_beat_addr[18:0]} + 20'(hash_beat_low_sum[20]);

  clock_gate u_mac_beat_gate (
    .clk         (clk),
    .enable      (hash_beat_valid),
    .test_enable (scan_en),
    .gated_clk   (mac_beat_clk)
  );

  always_ff @(posedge mac_beat_clk) begin
    mac_beat_lane       <= hash_beat_lane;
    mac_beat_domain     <= hash_beat_domain;
    mac_beat_keyed      <= hash_beat_keyed;
    mac_beat_low_sum    <= hash_beat_low_sum[19:0];
    mac_beat_middle_sum <= hash_beat_middle_sum;
    mac_beat_base       <= beat_base_high[37:19];
    mac_beat_addr       <= hash_beat_addr[32:19];
  end

  assign mac_beat_high_sum = mac_beat_base + 19'(mac_beat_addr) + 19'(mac_beat_middle_sum[19]);
  assign mac_beat_mac_line = mac_beat_keyed ? {mac_beat_high_sum, mac_beat_middle_sum[18:0], mac_beat_low_sum} : 58'd0;

  // STAGING READ JOBS
  // Head reads (REG_WRITE value, KEY_LOAD keys) go before line data.
  assign head_job_request = head_valid & (head_state == HEAD_READ);
  assign data_choice      = round_robin(lane_data_request, data_pointer);
  assign job_start        = !job_busy & (head_job_request | (|lane_data_request));
  assign head_job_grant   = !job_busy & head_job_request;
  assign data_grant       = {LANES{!job_busy & !head_job_request}} & data_choice;
  assign data_lane        = lane_number(data_choice);
  assign job_index        = head_job_request ? head_index : lane_data_index[data_lane];
  assign job_read_low     = !head_job_request | !is_key_load | (key_part != 2'd2);
  assign job_read_high    = !head_job_request | (is_key_load & (key_part == 2'd2));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_pointer <= 2'd0;
    end else if (|data_grant) begin
      data_pointer <= data_lane + 2'd1;
    end
  end

  // KEY LOAD
  // K_data and K_tweak come from staging SRAM 0, K_mac and H from staging SRAM 1.
  assign key_load = (head_state == HEAD_WAIT) & is_key_load
                  & ((key_part == 2'd2) ? high_word_valid : low_word_valid);
  assign key_step = (head_state == HEAD_KEY_WORD) & (key_beat == 2'd2) & (key_round != 4'd9);

  always_comb begin
    case (key_part)
      2'd0:    key_load_value = low_word[127:0];
      2'd1:    key_load_value = low_word[255:128];
      default: key_load_value = high_word[127:0];
    endcase
  end

  key_expander u_key_expander (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .load      (key_load),
    .load_key  (key_load_value),
    .step      (key_step),
    .round_key (round_key)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_part  <= 2'd0;
      key_round <= 4'd0;
      key_beat  <= 2'd0;
    end else if (head_state == HEAD_DECIDE) begin
      key_part  <= 2'd0;
      key_round <= 4'd0;
      key_beat  <= 2'd0;
    end else if (head_state == HEAD_KEY_WORD) begin
      if (key_beat != 2'd2) begin
        key_beat <= key_beat + 2'd1;
      end else begin
        key_beat <= 2'd0;
        if (key_round != 4'd9) begin
          key_round <= key_round + 4'd1;
        end else begin
          key_round <= 4'd0;
          key_part  <= key_part + 2'd1;
        end
      end
    end
  end

  // Word address (d - 1) x 20 + k x 10 + r, with k = 1 for K_tweak and K_mac.
  assign key_domain_base  = ({4'd0, head_domain} - 8'd1) * 8'd20;
  assign key_word_address = key_domain_base + ((key_part == 2'd0) ? 8'd0 : 8'd10) + {4'd0, key_round};
  assign key_select       = (key_part == 2'd0) ? 2'b11 : ((key_part == 2'd1) ? 2'b01 : 2'b10);
  assign key_sending      = head_state == HEAD_KEY_WORD;

  always_comb begin
    case (key_beat)
      2'd0:    key_word = {48'd0, key_word_address, 6'd0, key_select};
      2'd1:    key_word = round_key[63:0];
      default: key_word = round_key[127:64];
    endcase
  end

  // CONFIGURATION
  assign base_write     = (head_state == HEAD_WAIT) & is_reg_write & low_word_valid;
  assign hash_key_write = key_load & (key_part == 2'd2);
  assign key_loaded_set = (head_state == HEAD_KEY_WORD) & (key_beat == 2'd2) & (key_round == 4'd9) & (key_part == 2'd2);

  config_unit u_config (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .next_domain     (next_domain),
    .next_base_low   (next_base_low),
    .next_key_loaded (next_key_loaded),
    .beat_domain     (hash_beat_domain),
    .beat_hash_key   (beat_hash_key),
    .beat_base_high  (beat_base_high),
    .base_write      (base_write),
    .hash_key_write  (hash_key_write),
    .key_loaded_set  (key_loaded_set),
    .write_domain    (head_domain),
    .base_value      (low_word[63:6]),
    .hash_key_value  (high_word[191:128])
  );

  // LINE LINKS
  assign address_word  = {4'd0, head_domain, head_addr};
  assign mac_line_word = {6'd0, mac_beat_mac_line};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_link
    line_link u_link (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .select_address  (header_issue[lane]),
      .select_hash_key (hash_beat_valid & (hash_beat_lane == 2'(lane))),
      .select_mac_line (mac_beat_valid & (mac_beat_lane == 2'(lane))),
      .select_low      (low_beat_valid & (low_beat_lane == 2'(lane))),
      .select_high     (high_beat_valid & (high_beat_lane == 2'(lane))),
      .select_key      (key_sending),
      .address_word    (address_word),
      .hash_key_word   (beat_hash_key),
      .mac_line_word   (mac_line_word),
      .low_word        (low_beat_data),
      .high_word       (high_beat_data),
      .key_word        (key_word),
      .line_valid      (line_valid[lane]),
      .line_kind       (line_kind[2*lane +: 2]),
      .line_data       (line_data[64*lane +: 64])
    );
  end

  // HINT, FLUSH AND COMPLETION REGISTERS
  // HINT
  // The hint is made with header beat 2, when its MAC line address is
  // complete, and waits in the output register or, behind it, in the spare
  // register. A keyed WRITE is issued only while at most one other hint is
  // in the registers or on its way to them, so two hints can be on their way
  // at once. The link counts every valid cycle as a transfer, so a hint waits
  // in the output register until the ready seen two cycles ago allows a
  // single valid cycle. The register is free again in that cycle.
  logic        hint_move;
  logic        hint_direct;
  logic        hint_to_spare;
  logic        spare_full;
  logic        spare_clk;
  logic [57:0] spare_line_addr;
  logic [3:0]  spare_domain;
  logic [1:0]  spare_lane;
  logic [1:0]  hints_held;

  assign hint_load     = mac_beat_valid & mac_beat_keyed;
  assign hint_move     = spare_full & !hint_pending;
  assign hint_direct   = hint_load & !hint_pending & !spare_full;
  assign hint_to_spare = hint_load & !hint_direct;
  assign hints_held    = 2'(hash_beat_valid & hash_beat_keyed) + 2'(hint_load) + 2'(spare_full) + 2'(hint_pending);
  assign hint_free     = hints_held < 2'd2;
  assign hint_send     = hint_pending & hint_ready_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hint_pending    <= 1'b0;
      hint_valid      <= 1'b0;
      hint_ready_seen <= 1'b0;
      spare_full      <= 1'b0;
    end else begin
      hint_pending    <= hint_direct | hint_move | (hint_pending & !hint_send);
      hint_valid      <= hint_send;
      hint_ready_seen <= hint_ready;
      spare_full      <= hint_to_spare | (spare_full & !hint_move);
    end
  end

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (hint_to_spare),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_line_addr <= mac_beat_mac_line;
    spare_domain    <= mac_beat_domain;
    spare_lane      <= mac_beat_lane;
  end

  clock_gate u_hint_gate (
    .clk         (clk),
    .enable      (hint_direct | hint_move),
    .test_enable (scan_en),
    .gated_clk   (hint_clk)
  );

  always_ff @(posedge hint_clk) begin
    hint_line_addr <= hint_move ? spare_line_addr : mac_beat_mac_line;
    hint_domain    <= hint_move ? spare_domain : mac_beat_domain;
    hint_lane      <= hint_move ? spare_lane : mac_beat_lane;
  end

  // FLUSH
  // Sent as one valid cycle under the same rule as the hint.
  assign flush_send = flush_pending & flush_ready_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending    <= 1'b0;
      flush_valid      <= 1'b0;
      flush_ready_seen <= 1'b0;
    end else begin
      flush_pending    <= flush_go | (flush_pending & !flush_send);
      flush_valid      <= flush_send;
      flush_ready_seen <= flush_ready;
    end
  end

  clock_gate u_flush_gate (
    .clk         (clk),
    .enable      (flush_go),
    .test_enable (scan_en),
    .gated_clk   (flush_clk)
  );

  always_ff @(posedge flush_clk) begin
    flush_domain <= head_domain;
    flush_tag    <= head_tag;
    flush_counts <= {lane_write_count[3], lane_write_count[2], lane_write_count[1], lane_write_count[0]};
  end

  // COMPLETION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
    end else if (error_go || finish_go) begin
      cpl_valid <= 1'b1;
    end else if (cpl_ready) begin
      cpl_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (error_go || finish_go) begin
      cpl_opcode <= head_opcode;
      cpl_domain <= head_domain;
      cpl_status <= error_go ? STATUS_REQUEST_ERROR : STATUS_OK;
      cpl_tag    <= head_tag;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      hint_has_room : assert (!hint_to_spare || !spare_full || hint_move);
      line_leaves_a_slot : assert (!write_go || (|(header_choice & lane_header_spare)));
      key_beats_on_idle_links : assert (!key_sending || ((&lane_drained) && !low_beat_valid && !high_beat_valid));
      base_written_after_beats : assert (!base_write || (!hash_beat_valid && !write_go));
    end
  end

endmodule
