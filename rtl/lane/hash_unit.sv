// Horner evaluation of the line hash in GF(2^64), one multiplication a cycle.
module hash_unit (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  candidate_ready,
  input  logic [2:0]            candidate_line,
  input  logic [55:0]           candidate_address,
  input  logic [63:0]           candidate_hash_key,
  output logic                  start,
  output logic [2:0]            line,
  input  logic [3:0]            blocks,            // ciphertext blocks of the current line in the buffer
  input  logic [1:0][511:0]     ciphertext,
  output logic                  finish,
  output logic                  result_valid,
  output logic [2:0]            result_line,
  output logic [63:0]           result,
  input  logic                  result_taken
);

  logic        busy;
  logic [2:0]  word_index;
  logic [63:0] accumulator;
  logic [63:0] hash_key;
  logic [63:0] word;
  logic        step;
  logic [63:0] left;
  logic [63:0] right;
  logic [63:0] product;

  assign start = !busy && candidate_ready;
  assign step = busy && blocks[word_index[2:1]] && (word_index != 3'd7 || !result_valid);
  assign finish = step && word_index == 3'd7;

  // CIPHERTEXT WORD
  always_comb begin
    word = ciphertext[0][63:0];
    for (int w = 0; w < 8; w++) begin
      if (word_index == 3'(w)) begin
        word = line[0] ? ciphertext[1][64*w+:64] : ciphertext[0][64*w+:64];
      end
    end
  end

  // MULTIPLIER
  // The first multiplication (address times H) runs when the line starts, before any ciphertext exists.
  assign left = busy ? (accumulator ^ word) : {8'h00, candidate_address};
  assign right = busy ? hash_key : candidate_hash_key;

  gf64_multiply u_multiply (
    .left    (left),
    .right   (right),
    .product (product)
  );

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      word_index <= 3'd0;
      result_valid <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        word_index <= 3'd0;
      end else if (step) begin
        word_index <= word_index + 3'd1;
        if (finish) begin
          busy <= 1'b0;
        end
      end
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
    end
    if (finish) begin
      result_line <= line;
    end
  end

  // DATAPATH
  logic accumulator_clk;
  logic key_clk;
  logic result_clk;

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (start || step),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  clock_gate u_key_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator <= product;
  end

  always_ff @(posedge key_clk) begin
    hash_key <= candidate_hash_key;
  end

  always_ff @(posedge result_clk) begin
    result <= product;
  end

endmodule
