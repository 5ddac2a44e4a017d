// Output register of one line link.
module line_link
  import we_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // BEAT SELECTS FOR THIS LANE, AT MOST ONE A CYCLE
  input  logic        select_address,
  input  logic        select_hash_key,
  input  logic        select_mac_line,
  input  logic        select_low,
  input  logic        select_high,
  input  logic        select_key,

  // BEAT WORDS SHARED BY THE LANES
  input  logic [63:0] address_word,
  input  logic [63:0] hash_key_word,
  input  logic [63:0] mac_line_word,
  input  logic [63:0] low_word,
  input  logic [63:0] high_word,
  input  logic [63:0] key_word,

  // LINK
  output logic        line_valid,
  output logic [1:0]  line_kind,
  output logic [63:0] line_data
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

  logic [5:0]  selects;
  logic        beat_next;
  logic [1:0]  kind_next;
  logic [63:0] data_next;
  logic        data_clk;

  assign selects   = {select_address, select_hash_key, select_mac_line, select_low, select_high, select_key};
  assign beat_next = |selects;

  always_comb begin
    kind_next = BEAT_HEADER;
    if (select_low || select_high) begin
      kind_next = BEAT_DATA;
    end else if (select_key) begin
      kind_next = BEAT_KEY;
    end
  end

  assign data_next = ({64{select_address}} & address_word)
                   | ({64{select_hash_key}} & hash_key_word)
                   | ({64{select_mac_line}} & mac_line_word)
                   | ({64{select_low}} & low_word)
                   | ({64{select_high}} & high_word)
                   | ({64{select_key}} & key_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      line_kind  <= BEAT_HEADER;
    end else begin
      line_valid <= beat_next;
      line_kind  <= kind_next;
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (beat_next),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    line_data <= data_next;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      one_source : assert ((selects & (selects - 6'd1)) == 6'd0);
    end
  end

endmodule
