// MAC region bases, hash keys and key-loaded flags of the keyed domains.
module config_unit
  import we_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // READS FOR THE NEXT PACKET
  input  logic [3:0]  next_domain,
  output logic [19:0] next_base_low,      // MAC base bits 19:0 (byte address bits 25:6)
  output logic        next_key_loaded,

  // READS FOR HEADER BEAT 1
  input  logic [3:0]  beat_domain,
  output logic [63:0] beat_hash_key,
  output logic [37:0] beat_base_high,     // MAC base bits 57:20 (byte address bits 63:26)

  // WRITES
  input  logic        base_write,
  input  logic        hash_key_write,
  input  logic        key_loaded_set,
  input  logic [3:0]  write_domain,
  input  logic [57:0] base_value,
  input  logic [63:0] hash_key_value
);

  logic [LAST_DOMAIN:1] key_loaded;
  logic [LAST_DOMAIN:1] base_written;
  logic [LAST_DOMAIN:1] next_select;
  logic [LAST_DOMAIN:1] beat_select;
  logic [LAST_DOMAIN:1] write_select;
  logic [57:0]          mac_base [1:LAST_DOMAIN];
  logic [63:0]          hash_key [1:LAST_DOMAIN];

  for (genvar domain = 1; domain <= LAST_DOMAIN; domain++) begin : g_domain
    logic        base_clk;
    logic        hash_key_clk;
    logic [57:0] base;
    logic [63:0] key;

    assign next_select[domain]  = next_domain == 4'(domain);
    assign beat_select[domain]  = beat_domain == 4'(domain);
    assign write_select[domain] = write_domain == 4'(domain);

    // MAC_BASE
    clock_gate u_base_gate (
      .clk         (clk),
      .enable      (base_write & write_select[domain]),
      .test_enable (scan_en),
      .gated_clk   (base_clk)
    );

    always_ff @(posedge base_clk) begin
      base <= base_value;
    end

    assign mac_base[domain] = base;

    // HASH KEY
    clock_gate u_hash_key_gate (
      .clk         (clk),
      .enable      (hash_key_write & write_select[domain]),
      .test_enable (scan_en),
      .gated_clk   (hash_key_clk)
    );

    always_ff @(posedge hash_key_clk) begin
      key <= hash_key_value;
    end

    assign hash_key[domain] = key;
  end

  // FLAGS
  // A base register reads as its reset value of zero until written, so the
  // 58-bit registers themselves need no reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_loaded   <= '0;
      base_written <= '0;
    end else begin
      key_loaded   <= key_loaded | ({LAST_DOMAIN{key_loaded_set}} & write_select);
      base_written <= base_written | ({LAST_DOMAIN{base_write}} & write_select);
    end
  end

  // READ PORTS
  // Domain 0 and the invalid domains select nothing and read as zero.
  always_comb begin
    next_base_low   = '0;
    next_key_loaded = 1'b0;
    beat_hash_key   = '0;
    beat_base_high  = '0;
    for (int domain = 1; domain <= LAST_DOMAIN; domain++) begin
      next_base_low   = next_base_low | ({20{next_select[domain] & base_written[domain]}} & mac_base[domain][19:0]);
      next_key_loaded = next_key_loaded | (next_select[domain] & key_loaded[domain]);
      beat_hash_key   = beat_hash_key | ({64{beat_select[domain]}} & hash_key[domain]);
      beat_base_high  = beat_base_high | ({38{beat_select[domain] & base_written[domain]}} & mac_base[domain][57:20]);
    end
  end

endmodule
