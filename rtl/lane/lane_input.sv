// Line link receiver: header slots, plaintext slots and key words.
module lane_input (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  line_valid,
  input  logic [1:0]            line_kind,
  input  logic [63:0]           line_data,
  output logic                  header_start,     // beat 0 of a header is in the input register
  output logic                  header_end,       // beat 2 of a header is in the input register
  output logic [2:0]            header_line,
  output logic                  header_keyed,
  output logic [7:0]            header_key_base,
  output logic                  block_arrive,     // last beat of a plaintext block
  output logic [2:0]            block_line,
  output logic [1:0]            block_index,
  output logic [5:0][55:0]      line_address,
  output logic [5:0][3:0]       line_domain,
  output logic [5:0][63:0]      line_hash_key,
  output logic [5:0][57:0]      line_mac_address,
  output logic [5:0][7:0]       line_key_base,
  output logic [1:0][511:0]     plaintext,
  output logic [1:0]            key_write,
  output logic [7:0]            key_write_address,
  output logic [127:0]          key_write_data
);

  import we_pkg::*;

  function automatic logic [2:0] next_line(input logic [2:0] line);
    return (line == 3'(LANE_LINES - 1)) ? 3'd0 : line + 3'd1;
  endfunction

  function automatic logic [7:0] key_base(input logic [3:0] domain);
    return 8'(domain) * 8'(KEY_WORDS_PER_DOMAIN) - 8'(KEY_WORDS_PER_DOMAIN);
  endfunction

  // INPUT REGISTERS
  logic        beat_valid;
  logic [1:0]  beat_kind;
  logic [63:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= line_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_kind <= line_kind;
    beat_data <= line_data;
  end

  // BEAT COUNTERS
  logic       header_beat;
  logic       data_beat;
  logic       key_beat;
  logic [1:0] header_count;
  logic [2:0] data_count;
  logic [1:0] key_count;
  logic [2:0] data_line;

  assign header_beat = beat_valid && beat_kind == BEAT_HEADER;
  assign data_beat = beat_valid && beat_kind == BEAT_DATA;
  assign key_beat = beat_valid && beat_kind == BEAT_KEY;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_count <= 2'd0;
      data_count <= 3'd0;
      key_count <= 2'd0;
      header_line <= 3'd0;
      data_line <= 3'd0;
    end else begin
      if (header_beat) begin
        header_count <= (header_count == 2'd2) ? 2'd0 : header_count + 2'd1;
        if (header_count == 2'd2) begin
          header_line <= next_line(header_line);
        end
      end
      if (data_beat) begin
        data_count <= data_count + 3'd1;
        if (data_count == 3'd7) begin
          data_line <= next_line(data_line);
        end
      end
      if (key_beat) begin
        key_count <= (key_count == 2'd2) ? 2'd0 : key_count + 2'd1;
      end
    end
  end

  // EVENTS
  assign header_start = header_beat && header_count == 2'd0;
  assign header_end = header_beat && header_count == 2'd2;
  assign header_keyed = beat_data[59:56] != 4'd0;
  assign header_key_base = key_base(beat_data[59:56]);
  assign block_arrive = data_beat && data_count[0];
  assign block_line = data_line;
  assign block_index = data_count[2:1];

  // HEADER SLOTS
  for (genvar h = 0; h < LANE_LINES; h++) begin : g_header
    logic [2:0] header_clk;

    for (genvar b = 0; b < 3; b++) begin : g_gate
      clock_gate u_gate (
        .clk         (clk),
        .enable      (header_beat && header_count == 2'(b) && header_line == 3'(h)),
        .test_enable (scan_en),
        .gated_clk   (header_clk[b])
      );
    end

    always_ff @(posedge header_clk[0]) begin
      line_address[h] <= beat_data[55:0];
      line_domain[h] <= beat_data[59:56];
      line_key_base[h] <= header_key_base;
    end

    always_ff @(posedge header_clk[1]) begin
      line_hash_key[h] <= beat_data;
    end

    always_ff @(posedge header_clk[2]) begin
      line_mac_address[h] <= beat_data[57:0];
    end
  end

  // PLAINTEXT SLOTS
  // A line's plaintext slot is bit 0 of its header slot, which holds because LANE_LINES is even.
  for (genvar d = 0; d < LANE_DATA; d++) begin : g_plaintext
    for (genvar w = 0; w < 8; w++) begin : g_word
      logic word_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (data_beat && data_count == 3'(w) && data_line[0] == 1'(d)),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        plaintext[d][64*w+:64] <= beat_data;
      end
    end
  end

  // KEY WORDS
  logic [1:0]  key_select;
  logic [63:0] key_low;
  logic        key_clk;

  clock_gate u_key_gate (
    .clk         (clk),
    .enable      (key_beat && key_count != 2'd2),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    if (key_count == 2'd0) begin
      key_select <= beat_data[1:0];
      key_write_address <= beat_data[15:8];
    end else begin
      key_low <= beat_data;
    end
  end

  assign key_write = (key_beat && key_count == 2'd2) ? key_select : 2'b00;
  assign key_write_data = {beat_data, key_low};

endmodule
