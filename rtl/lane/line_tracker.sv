// Progress of the lines in flight, operation candidates and slot credits.
module line_tracker #(
  parameter int TWEAK_ENTRIES = 3,
  parameter int MAC_ENTRIES   = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  header_start,
  input  logic                  header_end,
  input  logic [2:0]            header_line,
  input  logic                  header_keyed,
  input  logic [7:0]            header_key_base,
  input  logic                  block_arrive,
  input  logic [2:0]            block_line,
  input  logic [1:0]            block_index,
  input  logic [5:0][7:0]       line_key_base,
  output logic [1:0]            front_ready,      // round unit 0: data blocks 0 and 1, then the tweak
  output logic [1:0][7:0]       front_address,
  output logic [1:0][4:0]       front_tag,
  input  logic [1:0]            front_take,
  input  logic                  front_load,
  input  logic [4:0]            front_load_tag,
  input  logic                  front_done,
  input  logic [4:0]            front_done_tag,
  input  logic [1:0]            front_ending,
  input  logic [1:0]            front_stored,
  input  logic [1:0][4:0]       front_slot_tag,
  output logic [1:0]            back_ready,       // round unit 1: the MAC, then data blocks 2 and 3
  output logic [1:0][7:0]       back_address,
  output logic [1:0][4:0]       back_tag,
  input  logic [1:0]            back_take,
  input  logic                  back_load,
  input  logic [4:0]            back_load_tag,
  input  logic                  back_done,
  input  logic [4:0]            back_done_tag,
  output logic [5:0][1:0]       tweak_entry,
  output logic                  hash_ready,
  output logic [2:0]            hash_next_line,
  input  logic                  hash_start,
  input  logic [2:0]            hash_line,
  output logic [3:0]            hash_blocks,
  input  logic                  hash_finish,
  input  logic                  hash_result_valid,
  input  logic [2:0]            hash_result_line,
  input  logic                  ct_ready_registered,
  output logic                  ct_issue,
  output logic [2:0]            ct_issue_line,
  output logic                  ct_issue_beat,
  output logic                  ct_issue_keyed,
  output logic [5:0]            line_ct_sent,
  input  logic                  mac_issue,
  input  logic [2:0]            mac_issue_line,
  output logic                  header_credit,
  output logic                  data_credit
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

  import we_pkg::*;

  localparam int ENTRY_BITS = $clog2(TWEAK_ENTRIES + 1);
  localparam logic [7:0] SECOND_KEY = 8'(KEY_WORDS_PER_KEY);

  function automatic logic [2:0] next_line(input logic [2:0] line);
    return (line == 3'(LANE_LINES - 1)) ? 3'd0 : line + 3'd1;
  endfunction

  // LINE FLAGS
  // Each pointer marks the lines it has passed, so a pointer that has caught up with a full ring never passes a line twice.
  logic [5:0]      line_valid;
  logic [5:0]      keyed;
  logic [5:0]      header_done;
  logic [3:0][5:0] present;
  logic [5:0]      tweak_taken;
  logic [5:0]      tweak_done;
  logic [5:0]      front_taken;
  logic [5:0]      back_taken;
  logic [5:0]      front_loaded;
  logic [5:0]      back_loaded;
  logic [5:0]      hash_taken;
  logic [5:0]      hashed;
  logic [5:0]      ct_sent;
  logic [5:0]      mac_sent;
  logic [5:0]      data_freed;

  // POINTERS AND COUNTS
  logic [2:0]                tweak_line;
  logic [2:0]                front_line;
  logic                      front_block;
  logic [2:0]                back_line;
  logic                      back_block;
  logic [2:0]                hash_pointer;
  logic [2:0]                ct_line;
  logic                      ct_beat;
  logic [2:0]                data_free_line;
  logic [2:0]                free_line;
  logic [ENTRY_BITS-1:0]     tweak_count;
  logic [1:0]                tweak_allocate;
  logic [1:0]                mac_credit;
  logic                      mac_taken;

  // CIPHERTEXT ENTRIES
  logic [1:0]      entry_busy;
  logic [1:0][2:0] entry_owner;
  logic [1:0][3:0] entry_blocks;

  // TAG FIELDS
  logic       front_load_data;
  logic       front_done_data;
  logic       back_load_data;
  logic       back_load_mac;
  logic       back_done_data;

  assign front_load_data = front_load && !front_load_tag[4];
  assign front_done_data = front_done && !front_done_tag[4];
  assign back_load_data = back_load && !back_load_tag[4];
  assign back_load_mac = back_load && back_load_tag[4];
  assign back_done_data = back_done && !back_done_tag[4];

  // TWEAK READINESS
  // A data block loads two cycles after it is chosen. Round unit 0 may choose it while its tweak is in the last
  // two cycles, since it takes a tweak that leaves its own slot in the load cycle from the result. Round unit 1
  // reads the tweak from the store only, so it waits until the tweak is stored by its load cycle.
  function automatic logic tweak_available(input logic [2:0] line, input logic [5:0] done_flags,
                                           input logic [1:0] ending, input logic [1:0][4:0] slot_tags);
    logic available;
    available = done_flags[line];
    for (int s = 0; s < 2; s++) begin
      if (ending[s] && slot_tags[s] == {2'b10, line}) begin
        available = 1'b1;
      end
    end
    return available;
  endfunction

  function automatic logic entry_free(input logic [2:0] line, input logic [1:0] busy, input logic [1:0][2:0] owner);
    return !busy[line[0]] || owner[line[0]] == line;
  endfunction

  // ROUND UNIT 0 CANDIDATES
  logic [1:0] front_index;
  logic       front_skip;
  logic       tweak_fast;
  logic       tweak_stored;
  logic       tweak_skip;

  assign front_index = {1'b0, front_block};
  assign front_ready[0] = line_valid[front_line] && keyed[front_line] && !front_taken[front_line]
                          && tweak_available(front_line, tweak_done, front_ending, front_slot_tag)
                          && present[front_index][front_line]
                          && entry_free(front_line, entry_busy, entry_owner);
  assign front_address[0] = line_key_base[front_line];
  assign front_tag[0] = {1'b0, front_block, front_line};
  assign front_skip = line_valid[front_line] && !keyed[front_line] && !front_taken[front_line];

  assign tweak_stored = line_valid[tweak_line] && keyed[tweak_line] && !tweak_taken[tweak_line];
  assign tweak_fast = header_start && header_line == tweak_line && header_keyed;
  assign front_ready[1] = (tweak_stored || tweak_fast) && tweak_count < ENTRY_BITS'(TWEAK_ENTRIES);
  assign front_address[1] = (line_valid[tweak_line] ? line_key_base[tweak_line] : header_key_base) + SECOND_KEY;
  assign front_tag[1] = {2'b10, tweak_line};
  assign tweak_skip = line_valid[tweak_line] && !keyed[tweak_line] && !tweak_taken[tweak_line];

  // ROUND UNIT 1 CANDIDATES
  logic [1:0] back_index;
  logic       back_skip;

  assign back_ready[0] = hash_result_valid && !mac_taken && mac_credit != 2'd0;
  assign back_address[0] = line_key_base[hash_result_line] + SECOND_KEY;
  assign back_tag[0] = {2'b10, hash_result_line};

  assign back_index = {1'b1, back_block};
  assign back_ready[1] = line_valid[back_line] && keyed[back_line] && !back_taken[back_line]
                         && tweak_available(back_line, tweak_done, front_stored, front_slot_tag)
                         && present[back_index][back_line]
                         && entry_free(back_line, entry_busy, entry_owner);
  assign back_address[1] = line_key_base[back_line];
  assign back_tag[1] = {1'b0, back_block, back_line};
  assign back_skip = line_valid[back_line] && !keyed[back_line] && !back_taken[back_line];

  // HASH
  logic hash_skip;
  logic hash_owner;

  assign hash_next_line = hash_pointer;
  assign hash_ready = line_valid[hash_pointer] && keyed[hash_pointer] && header_done[hash_pointer] && !hash_taken[hash_pointer];
  assign hash_skip = line_valid[hash_pointer] && !keyed[hash_pointer] && !hash_taken[hash_pointer];
  assign hash_owner = entry_busy[hash_line[0]] && entry_owner[hash_line[0]] == hash_line;
  assign hash_blocks = hash_owner ? entry_blocks[hash_line[0]] : 4'b0000;

  // CIPHERTEXT OUTPUT
  // Blocks finishing this cycle count as written, since the output register takes them from the buffer input.
  logic [3:0] ct_blocks;
  logic       ct_entry;
  logic       ct_beat_ready;

  assign ct_entry = ct_line[0];

  always_comb begin
    ct_blocks = entry_blocks[ct_entry];
    if (front_done_data && front_done_tag[2:0] == ct_line) begin
      ct_blocks[{1'b0, front_done_tag[3]}] = 1'b1;
    end
    if (back_done_data && back_done_tag[2:0] == ct_line) begin
      ct_blocks[{1'b1, back_done_tag[3]}] = 1'b1;
    end
    if (keyed[ct_line]) begin
      ct_beat_ready = entry_busy[ct_entry] && entry_owner[ct_entry] == ct_line
                      && ct_blocks[{ct_beat, 1'b0}] && ct_blocks[{ct_beat, 1'b1}];
    end else begin
      ct_beat_ready = present[{ct_beat, 1'b0}][ct_line] && present[{ct_beat, 1'b1}][ct_line];
    end
  end

  assign ct_issue = line_valid[ct_line] && !ct_sent[ct_line] && ct_beat_ready && ct_ready_registered;
  assign ct_issue_line = ct_line;
  assign ct_issue_beat = ct_beat;
  assign ct_issue_keyed = keyed[ct_line];
  assign line_ct_sent = ct_sent;

  // SLOT RELEASE
  logic [5:0] both_loaded;
  logic [5:0] both_loaded_next;
  logic [5:0] tweak_release_lines;
  logic       tweak_release;
  logic       data_release;
  logic       header_release;

  always_comb begin
    both_loaded = front_loaded & back_loaded & keyed;
    both_loaded_next = both_loaded;
    for (int h = 0; h < LANE_LINES; h++) begin
      if ((front_loaded[h] || (front_load_data && front_load_tag[3] && front_load_tag[2:0] == 3'(h)))
          && (back_loaded[h] || (back_load_data && back_load_tag[3] && back_load_tag[2:0] == 3'(h)))) begin
        both_loaded_next[h] = keyed[h];
      end
    end
  end

  assign tweak_release_lines = both_loaded_next & ~both_loaded;
  assign tweak_release = |tweak_release_lines;
  assign data_release = line_valid[data_free_line] && !data_freed[data_free_line]
                        && (keyed[data_free_line] ? both_loaded[data_free_line] : ct_sent[data_free_line]);
  assign header_release = line_valid[free_line] && data_freed[free_line]
                          && (keyed[free_line] ? mac_sent[free_line] : ct_sent[free_line]);

  // FLAG UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
      keyed <= '0;
      header_done <= '0;
      present <= '0;
      tweak_taken <= '0;
      tweak_done <= '0;
      front_taken <= '0;
      back_taken <= '0;
      front_loaded <= '0;
      back_loaded <= '0;
      hash_taken <= '0;
      hashed <= '0;
      ct_sent <= '0;
      mac_sent <= '0;
      data_freed <= '0;
    end else begin
      if (header_start) begin
        line_valid[header_line] <= 1'b1;
        keyed[header_line] <= header_keyed;
        header_done[header_line] <= 1'b0;
        for (int j = 0; j < 4; j++) begin
          present[j][header_line] <= 1'b0;
        end
        tweak_taken[header_line] <= 1'b0;
        tweak_done[header_line] <= 1'b0;
        front_taken[header_line] <= 1'b0;
        back_taken[header_line] <= 1'b0;
        front_loaded[header_line] <= 1'b0;
        back_loaded[header_line] <= 1'b0;
        hash_taken[header_line] <= 1'b0;
        hashed[header_line] <= 1'b0;
        ct_sent[header_line] <= 1'b0;
        mac_sent[header_line] <= 1'b0;
        data_freed[header_line] <= 1'b0;
      end
      if (header_end) begin
        header_done[header_line] <= 1'b1;
      end
      if (block_arrive) begin
        present[block_index][block_line] <= 1'b1;
      end
      if (front_take[1] || tweak_skip) begin
        tweak_taken[tweak_line] <= 1'b1;
      end
      if (front_done && front_done_tag[4]) begin
        tweak_done[front_done_tag[2:0]] <= 1'b1;
      end
      if ((front_take[0] && front_block) || front_skip) begin
        front_taken[front_line] <= 1'b1;
      end
      if ((back_take[1] && back_block) || back_skip) begin
        back_taken[back_line] <= 1'b1;
      end
      if (front_load_data && front_load_tag[3]) begin
        front_loaded[front_load_tag[2:0]] <= 1'b1;
      end
      if (back_load_data && back_load_tag[3]) begin
        back_loaded[back_load_tag[2:0]] <= 1'b1;
      end
      if (hash_start || hash_skip) begin
        hash_taken[hash_pointer] <= 1'b1;
      end
      if (hash_finish) begin
        hashed[hash_line] <= 1'b1;
      end
      if (ct_issue && ct_beat) begin
        ct_sent[ct_line] <= 1'b1;
      end
      if (mac_issue) begin
        mac_sent[mac_issue_line] <= 1'b1;
      end
      if (data_release) begin
        data_freed[data_free_line] <= 1'b1;
      end
      if (header_release) begin
        line_valid[free_line] <= 1'b0;
      end
    end
  end

  // POINTER UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tweak_line <= 3'd0;
      front_line <= 3'd0;
      front_block <= 1'b0;
      back_line <= 3'd0;
      back_block <= 1'b0;
      hash_pointer <= 3'd0;
      ct_line <= 3'd0;
      ct_beat <= 1'b0;
      data_free_line <= 3'd0;
      free_line <= 3'd0;
      tweak_count <= '0;
      tweak_allocate <= 2'd0;
      mac_credit <= 2'(MAC_ENTRIES);
      mac_taken <= 1'b0;
      header_credit <= 1'b0;
      data_credit <= 1'b0;
    end else begin
      if (front_take[1] || tweak_skip) begin
        tweak_line <= next_line(tweak_line);
      end
      if (front_take[1]) begin
        tweak_allocate <= (tweak_allocate == 2'(TWEAK_ENTRIES - 1)) ? 2'd0 : tweak_allocate + 2'd1;
      end
      tweak_count <= tweak_count + ENTRY_BITS'(front_take[1]) - ENTRY_BITS'(tweak_release);

      if (front_take[0]) begin
        front_block <= !front_block;
      end
      if ((front_take[0] && front_block) || front_skip) begin
        front_line <= next_line(front_line);
      end

      if (back_take[1]) begin
        back_block <= !back_block;
      end
      if ((back_take[1] && back_block) || back_skip) begin
        back_line <= next_line(back_line);
      end

      if (hash_start || hash_skip) begin
        hash_pointer <= next_line(hash_pointer);
      end

      if (back_take[0]) begin
        mac_taken <= 1'b1;
      end else if (back_load_mac) begin
        mac_taken <= 1'b0;
      end
      mac_credit <= mac_credit - 2'(back_take[0]) + 2'(mac_issue);

      if (ct_issue) begin
        ct_beat <= !ct_beat;
      end
      if (ct_issue && ct_beat) begin
        ct_line <= next_line(ct_line);
      end

      if (data_release) begin
        data_free_line <= next_line(data_free_line);
      end
      if (header_release) begin
        free_line <= next_line(free_line);
      end
      header_credit <= header_release;
      data_credit <= data_release;
    end
  end

  always_ff @(posedge clk) begin
    if (front_take[1]) begin
      tweak_entry[tweak_line] <= tweak_allocate;
    end
  end

  // CIPHERTEXT ENTRY UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_busy <= 2'b00;
      entry_blocks <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (entry_busy[e] && ct_sent[entry_owner[e]] && hashed[entry_owner[e]]) begin
          entry_busy[e] <= 1'b0;
          entry_blocks[e] <= 4'b0000;
        end
      end
      if (front_take[0]) begin
        entry_busy[front_line[0]] <= 1'b1;
      end
      if (back_take[1]) begin
        entry_busy[back_line[0]] <= 1'b1;
      end
      if (front_done_data) begin
        entry_blocks[front_done_tag[0]][{1'b0, front_done_tag[3]}] <= 1'b1;
      end
      if (back_done_data) begin
        entry_blocks[back_done_tag[0]][{1'b1, back_done_tag[3]}] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (front_take[0]) begin
      entry_owner[front_line[0]] <= front_line;
    end
    if (back_take[1]) begin
      entry_owner[back_line[0]] <= back_line;
    end
  end

  // CHECKS
  one_tweak_release : assert property (@(posedge clk) !rst_n || !checks_armed || ((tweak_release_lines & (tweak_release_lines - 6'd1)) == 6'd0));

endmodule
