// Crypto lane: AES-128-XTS encryption, GF(2^64) hash and MAC of the lines sent to it.
module crypto_lane (
  input  logic                                  clk_core,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic [we_pkg::LANE_SCAN_CHAINS-1:0]   scan_in,
  output logic [we_pkg::LANE_SCAN_CHAINS-1:0]   scan_out,
  input  logic                                  line_valid,
  input  logic [1:0]                            line_kind,
  input  logic [63:0]                           line_data,
  output logic                                  line_hdr_credit,
  output logic                                  line_data_credit,
  output logic                                  ct_valid,
  input  logic                                  ct_ready,
  output logic [255:0]                          ct_data,
  output logic                                  ct_last,
  output logic [55:0]                           ct_addr,
  output logic [3:0]                            ct_domain,
  output logic                                  mac_valid,
  input  logic                                  mac_ready,
  output logic [57:0]                           mac_line_addr,
  output logic [2:0]                            mac_slot,
  output logic [55:0]                           mac_value,
  output logic [3:0]                            mac_domain
);

  localparam int TWEAK_ENTRIES = 2;
  localparam int MAC_ENTRIES = 2;

  // Chains are stitched at scan insertion.
  assign scan_out = '0;

  // LINE INPUT
  logic               header_start;
  logic               header_end;
  logic [2:0]         header_line;
  logic               header_keyed;
  logic [7:0]         header_key_base;
  logic               block_arrive;
  logic [2:0]         block_line;
  logic [1:0]         block_index;
  logic [5:0][55:0]   line_address;
  logic [5:0][3:0]    line_domain;
  logic [5:0][63:0]   line_hash_key;
  logic [5:0][57:0]   line_mac_address;
  logic [5:0][7:0]    line_key_base;
  logic [1:0][511:0]  plaintext;
  logic [1:0]         key_write;
  logic [7:0]         key_write_address;
  logic [127:0]       key_write_data;

  lane_input u_input (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .line_valid        (line_valid),
    .line_kind         (line_kind),
    .line_data         (line_data),
    .header_start      (header_start),
    .header_end        (header_end),
    .header_line       (header_line),
    .header_keyed      (header_keyed),
    .header_key_base   (header_key_base),
    .block_arrive      (block_arrive),
    .block_line        (block_line),
    .block_index       (block_index),
    .line_address      (line_address),
    .line_domain       (line_domain),
    .line_hash_key     (line_hash_key),
    .line_mac_address  (line_mac_address),
    .line_key_base     (line_key_base),
    .plaintext         (plaintext),
    .key_write         (key_write),
    .key_write_address (key_write_address),
    .key_write_data    (key_write_data)
  );

  // LINE TRACKER
  logic [1:0]       front_ready;
  logic [1:0][7:0]  front_address;
  logic [1:0][4:0]  front_tag;
  logic [1:0]       front_take;
  logic             front_load;
  logic [4:0]       front_load_tag;
  logic             front_done;
  logic [4:0]       front_done_tag;
  logic [127:0]     front_result;
  logic [1:0]       front_ending;
  logic [1:0]       front_stored;
  logic [1:0][4:0]  front_slot_tag;
  logic [1:0]       back_ready;
  logic [1:0][7:0]  back_address;
  logic [1:0][4:0]  back_tag;
  logic [1:0]       back_take;
  logic             back_load;
  logic [4:0]       back_load_tag;
  logic             back_done;
  logic [4:0]       back_done_tag;
  logic [127:0]     back_result;
  logic [5:0][1:0]  tweak_entry;
  logic             hash_ready;
  logic [2:0]       hash_next_line;
  logic             hash_start;
  logic [2:0]       hash_line;
  logic [3:0]       hash_blocks;
  logic             hash_finish;
  logic             hash_result_valid;
  logic [2:0]       hash_result_line;
  logic [63:0]      hash_result;
  logic             ct_ready_registered;
  logic             ct_issue;
  logic [2:0]       ct_issue_line;
  logic             ct_issue_beat;
  logic             ct_issue_keyed;
  logic [5:0]       line_ct_sent;
  logic             mac_issue;
  logic [2:0]       mac_issue_line;
  logic             header_credit;
  logic             data_credit;

  line_tracker #(
    .TWEAK_ENTRIES (TWEAK_ENTRIES),
    .MAC_ENTRIES   (MAC_ENTRIES)
  ) u_tracker (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .header_start        (header_start),
    .header_end          (header_end),
    .header_line         (header_line),
    .header_keyed        (header_keyed),
    .header_key_base     (header_key_base),
    .block_arrive        (block_arrive),
    .block_line          (block_line),
    .block_index         (block_index),
    .line_key_base       (line_key_base),
    .front_ready         (front_ready),
    .front_address       (front_address),
    .front_tag           (front_tag),
    .front_take          (front_take),
    .front_load          (front_load),
    .front_load_tag      (front_load_tag),
    .front_done          (front_done),
    .front_done_tag      (front_done_tag),
    .front_ending        (front_ending),
    .front_stored        (front_stored),
    .front_slot_tag      (front_slot_tag),
    .back_ready          (back_ready),
    .back_address        (back_address),
    .back_tag            (back_tag),
    .back_take           (back_take),
    .back_load           (back_load),
    .back_load_tag       (back_load_tag),
    .back_done           (back_done),
    .back_done_tag       (back_done_tag),
    .tweak_entry         (tweak_entry),
    .hash_ready          (hash_ready),
    .hash_next_line      (hash_next_line),
    .hash_start          (hash_start),
    .hash_line           (hash_line),
    .hash_blocks         (hash_blocks),
    .hash_finish         (hash_finish),
    .hash_result_valid   (hash_result_valid),
    .hash_result_line    (hash_result_line),
    .ct_ready_registered (ct_ready_registered),
    .ct_issue            (ct_issue),
    .ct_issue_line       (ct_issue_line),
    .ct_issue_beat       (ct_issue_beat),
    .ct_issue_keyed      (ct_issue_keyed),
    .line_ct_sent        (line_ct_sent),
    .mac_issue           (mac_issue),
    .mac_issue_line      (mac_issue_line),
    .header_credit       (header_credit),
    .data_credit         (data_credit)
  );

  assign line_hdr_credit = header_credit;
  assign line_data_credit = data_credit;

  // TWEAKS
  logic         front_prepare;
  logic [4:0]   front_prepare_tag;
  logic         back_prepare;
  logic [4:0]   back_prepare_tag;
  logic [127:0] front_tweak;
  logic [127:0] back_tweak;

  tweak_unit #(
    .ENTRIES (TWEAK_ENTRIES)
  ) u_tweak (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .write         (front_done && front_done_tag[4]),
    .write_entry   (tweak_entry[front_done_tag[2:0]]),
    .write_value   (front_result),
    .front_prepare (front_prepare),
    .front_data    (!front_prepare_tag[4]),
    .front_entry   (tweak_entry[front_prepare_tag[2:0]]),
    .front_block   (front_prepare_tag[3]),
    .front_tweak   (front_tweak),
    .back_prepare  (back_prepare),
    .back_data     (!back_prepare_tag[4]),
    .back_entry    (tweak_entry[back_prepare_tag[2:0]]),
    .back_block    (back_prepare_tag[3]),
    .back_tweak    (back_tweak)
  );

  // ROUND UNIT 0
  // Tweak and data blocks 0 and 1, keys K_data and K_tweak.
  logic [2:0]   front_line;
  logic [127:0] front_block;

  assign front_line = front_prepare_tag[2:0];
  assign front_block = front_prepare_tag[4] ? {72'h0, line_address[front_line]}
                                            : plaintext[front_line[0]][128*front_prepare_tag[3]+:128];

  round_unit #(
    .OWN_TWEAK (1'b1)
  ) u_round0 (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .key_write         (key_write[0]),
    .key_write_address (key_write_address),
    .key_write_data    (key_write_data),
    .candidate_ready   (front_ready),
    .candidate_address (front_address),
    .candidate_tag     (front_tag),
    .candidate_take    (front_take),
    .prepare           (front_prepare),
    .prepare_tag       (front_prepare_tag),
    .prepare_block     (front_block),
    .load              (front_load),
    .load_tag          (front_load_tag),
    .load_tweak        (front_tweak),
    .done              (front_done),
    .done_tag          (front_done_tag),
    .result            (front_result),
    .slot_ending       (front_ending),
    .slot_stored       (front_stored),
    .slot_tag          (front_slot_tag)
  );

  // ROUND UNIT 1
  // MAC and data blocks 2 and 3, keys K_data and K_mac.
  logic [2:0]   back_line;
  logic [127:0] back_block;

  assign back_line = back_prepare_tag[2:0];
  assign back_block = back_prepare_tag[4] ? {line_address[back_line], 8'h00, hash_result}
                                          : plaintext[back_line[0]][256+128*back_prepare_tag[3]+:128];

  round_unit #(
    .OWN_TWEAK (1'b0)
  ) u_round1 (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .key_write         (key_write[1]),
    .key_write_address (key_write_address),
    .key_write_data    (key_write_data),
    .candidate_ready   (back_ready),
    .candidate_address (back_address),
    .candidate_tag     (back_tag),
    .candidate_take    (back_take),
    .prepare           (back_prepare),
    .prepare_tag       (back_prepare_tag),
    .prepare_block     (back_block),
    .load              (back_load),
    .load_tag          (back_load_tag),
    .load_tweak        (back_tweak),
    .done              (back_done),
    .done_tag          (back_done_tag),
    .result            (back_result),
    .slot_ending       (),
    .slot_stored       (),
    .slot_tag          ()
  );

  // HASH
  logic [1:0][511:0] ciphertext;

  hash_unit u_hash (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .candidate_ready    (hash_ready),
    .candidate_line     (hash_next_line),
    .candidate_hash_key (line_hash_key[hash_next_line]),
    .start              (hash_start),
    .line               (hash_line),
    .address            (line_address[hash_line]),
    .blocks             (hash_blocks),
    .ciphertext         (ciphertext),
    .finish             (hash_finish),
    .result_valid       (hash_result_valid),
    .result_line        (hash_result_line),
    .result             (hash_result),
    .result_taken       (back_load && back_load_tag[4])
  );

  // OUTPUT
  lane_output #(
    .MAC_ENTRIES (MAC_ENTRIES)
  ) u_output (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .ct_ready            (ct_ready),
    .mac_ready           (mac_ready),
    .ct_ready_registered (ct_ready_registered),
    .front_write         (front_done),
    .front_write_tag     (front_done_tag),
    .front_result        (front_result),
    .back_write          (back_done),
    .back_write_tag      (back_done_tag),
    .back_result         (back_result),
    .ciphertext          (ciphertext),
    .ct_issue            (ct_issue),
    .ct_issue_line       (ct_issue_line),
    .ct_issue_beat       (ct_issue_beat),
    .ct_issue_keyed      (ct_issue_keyed),
    .plaintext           (plaintext),
    .line_address        (line_address),
    .line_domain         (line_domain),
    .line_mac_address    (line_mac_address),
    .line_ct_sent        (line_ct_sent),
    .mac_issue           (mac_issue),
    .mac_issue_line      (mac_issue_line),
    .ct_valid            (ct_valid),
    .ct_data             (ct_data),
    .ct_last             (ct_last),
    .ct_addr             (ct_addr),
    .ct_domain           (ct_domain),
    .mac_valid           (mac_valid),
    .mac_line_addr       (mac_line_addr),
    .mac_slot            (mac_slot),
    .mac_value           (mac_value),
    .mac_domain          (mac_domain)
  );

endmodule
