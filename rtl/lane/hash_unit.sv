// Line hash in GF(2^64) as two interleaved Horner chains in H^2 on a two-stage multiplier.
module hash_unit (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  candidate_ready,
  input  logic [2:0]            candidate_line,
  input  logic [63:0]           candidate_hash_key,
  output logic                  start,
  output logic [2:0]            line,
  input  logic [55:0]           address,           // of the current line
  input  logic [3:0]            blocks,            // ciphertext blocks of the current line in the buffer
  input  logic [1:0][511:0]     ciphertext,
  output logic                  finish,
  output logic                  result_valid,
  output logic [2:0]            result_line,
  output logic [63:0]           result,
  input  logic                  result_taken
);

  // The multiplier takes one operand a cycle and gives its product a cycle later, so each chain steps every other
  // cycle. Items, one a cycle in this order, with h = E H + O:
  //   1      A times H^2 starts the even chain E
  //   2 to 9 item k is word C(k - 2), added into the odd chain O (C0, C2, C4, C6) or E (C1, C3, C5, C7)
  // Every item but the last multiplies by H^2. C6 completes O = (((C0 H^2 + C2) H^2 + C4) H^2 + C6) H^2, and the
  // last item multiplies E + C7 by H and adds O.
  localparam logic [3:0] LAST_ITEM = 4'd9;

  // Squaring is linear in GF(2^64): bit i of H moves to bit 2i, and the upper half is folded back.
  function automatic logic [63:0] square(input logic [63:0] value);
    logic [126:0] wide;
    logic [62:0]  fold_high;
    logic [66:0]  folded;
    logic [6:0]   refolded;
    wide = '0;
    for (int i = 0; i < 64; i++) begin
      wide[2*i] = value[i];
    end
    fold_high = wide[126:64];
    folded = (67'(fold_high) ^ (67'(fold_high) << 1)) ^ ((67'(fold_high) << 3) ^ (67'(fold_high) << 4));
    refolded = (7'(folded[66:64]) ^ (7'(folded[66:64]) << 1)) ^ ((7'(folded[66:64]) << 3) ^ (7'(folded[66:64]) << 4));
    return (wide[63:0] ^ folded[63:0]) ^ 64'(refolded);
  endfunction

  // WORD REGISTER
  logic        busy;
  logic [63:0] hash_key;
  logic [63:0] word;
  logic        word_valid;
  logic [3:0]  word_item;
  logic [3:0]  next_item;
  logic [2:0]  word_index;
  logic        fetch;
  logic        issue;
  logic [63:0] ciphertext_word;

  assign start = !busy && candidate_ready;
  assign issue = word_valid && (word_item != LAST_ITEM || !result_valid);
  assign fetch = busy && next_item <= LAST_ITEM && (next_item == 4'd1 || blocks[word_index[2:1]])
                 && (!word_valid || issue);

  always_comb begin
    ciphertext_word = ciphertext[0][63:0];
    for (int w = 0; w < 8; w++) begin
      if (word_index == 3'(w)) begin
        ciphertext_word = line[0] ? ciphertext[1][64*w+:64] : ciphertext[0][64*w+:64];
      end
    end
  end

  // ISSUE
  logic to_result;
  logic issued;
  logic issued_even;
  logic issued_odd;

  assign finish = issued && to_result;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      word_valid <= 1'b0;
      issued <= 1'b0;
      issued_even <= 1'b0;
      issued_odd <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
      word_valid <= fetch || (word_valid && !issue);
      issued <= issue;
      issued_even <= issue && word_item != LAST_ITEM && word_item[0];
      issued_odd <= issue && !word_item[0];
      if (finish) begin
        result_valid <= 1'b1;
      end else if (result_taken) begin
        result_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      line <= candidate_line;
      next_item <= 4'd1;
      word_index <= 3'd0;
    end else if (fetch) begin
      word_item <= next_item;
      next_item <= next_item + 4'd1;
      if (next_item != 4'd1) begin
        word_index <= word_index + 3'd1;
      end
    end
    if (issue) begin
      to_result <= word_item == LAST_ITEM;
    end
    if (finish) begin
      result_line <= line;
    end
  end

  // DATAPATH
  // The chain sum of an item is chosen as the item enters the word register, from the product being written in
  // that cycle if it is the sum's last step, so the multiplier input has one XOR in front. The factor is H^2,
  // and H for the last item.
  logic        key_clk;
  logic        word_clk;
  logic        multiply_clk;
  logic        factor_clk;
  logic        even_clk;
  logic        odd_clk;
  logic        result_clk;
  logic [63:0] even_sum;
  logic [63:0] odd_sum;
  logic [63:0] chain_sum;
  logic [63:0] product;
  logic        factor_enable;

  assign factor_enable = start || (fetch && next_item == LAST_ITEM);

  clock_gate u_key_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (fetch),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  clock_gate u_factor_gate (
    .clk         (clk),
    .enable      (factor_enable),
    .test_enable (scan_en),
    .gated_clk   (factor_clk)
  );

  clock_gate u_even_gate (
    .clk         (clk),
    .enable      (issued_even),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (issued_odd),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge key_clk) begin
    hash_key <= candidate_hash_key;
  end

  always_ff @(posedge word_clk) begin
    if (next_item == 4'd1) begin
      word <= {8'h00, address};
    end else begin
      word <= ciphertext_word;
    end
    if (next_item >= 4'd3 && next_item[0]) begin
      chain_sum <= issued_even ? product : even_sum;
    end else if (next_item >= 4'd4 && !next_item[0]) begin
      chain_sum <= issued_odd ? product : odd_sum;
    end else begin
      chain_sum <= 64'h0;
    end
  end

  gf64_multiply u_multiply (
    .clk        (multiply_clk),
    .factor_clk (factor_clk),
    .factor     (start ? square(candidate_hash_key) : hash_key),
    .left       (word ^ chain_sum),
    .product    (product)
  );

  always_ff @(posedge even_clk) begin
    even_sum <= product;
  end

  always_ff @(posedge odd_clk) begin
    odd_sum <= product;
  end

  always_ff @(posedge result_clk) begin
    result <= product ^ odd_sum;
  end

endmodule
