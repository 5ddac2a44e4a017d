// AES-128 key schedule, one round key every second cycle.
module key_expander (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load,
  input  logic [127:0] load_key,
  input  logic         step,              // round_key is the next round key two cycles later
  output logic [127:0] round_key
);

  logic         finish;
  logic         key_clk;
  logic         word_clk;
  logic [7:0]   round_constant;
  logic [31:0]  rotated;
  logic [31:0]  substituted;
  logic [31:0]  substituted_word;
  logic [31:0]  mixed;
  logic [127:0] next_key;

  // SUBWORD
  // Byte k of the key is bits 8k+7:8k, so word j is bits 32j+31:32j with its
  // first byte lowest, and RotWord is a rotation right by one byte. SubWord is
  // registered to keep the S-box and the word XORs in separate cycles.
  assign rotated = {round_key[103:96], round_key[127:104]};

  for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_sub_word
    aes_sbox u_sbox (
      .in_byte  (rotated[8*byte_index +: 8]),
      .out_byte (substituted[8*byte_index +: 8])
    );
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    substituted_word <= substituted;
  end

  // NEXT ROUND KEY
  assign mixed = substituted_word ^ {24'd0, round_constant};

  assign next_key[31:0]   = round_key[31:0] ^ mixed;
  assign next_key[63:32]  = round_key[63:32] ^ round_key[31:0] ^ mixed;
  assign next_key[95:64]  = round_key[95:64] ^ round_key[63:32] ^ round_key[31:0] ^ mixed;
  assign next_key[127:96] = round_key[127:96] ^ round_key[95:64] ^ round_key[63:32] ^ round_key[31:0] ^ mixed;

  // KEY REGISTER
  clock_gate u_key_gate (
    .clk         (clk),
    .enable      (load | finish),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    if (load) begin
      round_key <= load_key;
    end else begin
      round_key <= next_key;
    end
  end

  // STEP CONTROL AND ROUND CONSTANT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish         <= 1'b0;
      round_constant <= 8'h01;
    end else begin
      finish <= step;
      if (load) begin
        round_constant <= 8'h01;
      end else if (finish) begin
        round_constant <= {round_constant[6:0], 1'b0} ^ (round_constant[7] ? 8'h1b : 8'h00);
      end
    end
  end

endmodule
