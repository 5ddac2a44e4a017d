// Two-stage product of two elements of GF(2^64) with field polynomial x^64 + x^4 + x^3 + x + 1.
module gf64_multiply (
  input  logic        clk,            // gated, runs in the issue cycle
  input  logic        factor_clk,     // gated, runs when a new factor is taken
  input  logic [63:0] factor,
  input  logic [63:0] left,
  output logic [63:0] product         // one cycle after the issue, of left and the factor last taken
);

  // CARRY-LESS PRODUCT
  // Two levels of Karatsuba over 16-bit schoolbook products, nine of them instead of sixteen. Stage 1 ends at
  // the nine products, stage 2 combines and reduces them.
  function automatic logic [30:0] multiply_16(input logic [15:0] a, input logic [15:0] b);
    logic [15:0][30:0] terms;
    for (int i = 0; i < 16; i++) begin
      terms[i] = b[i] ? (31'(a) << i) : 31'h0;
    end
    for (int i = 0; i < 8; i++) begin
      terms[i] = terms[2*i] ^ terms[2*i+1];
    end
    for (int i = 0; i < 4; i++) begin
      terms[i] = terms[2*i] ^ terms[2*i+1];
    end
    for (int i = 0; i < 2; i++) begin
      terms[i] = terms[2*i] ^ terms[2*i+1];
    end
    return terms[0] ^ terms[1];
  endfunction

  function automatic logic [62:0] combine_32(input logic [30:0] low, input logic [30:0] high, input logic [30:0] mixed);
    return ((63'(high) << 32) ^ 63'(low)) ^ ((63'(mixed) << 16) ^ ((63'(low) << 16) ^ (63'(high) << 16)));
  endfunction

  // Operand 3k + m is half m (low, high, sum) of the 32-bit part k (low, high, sum). The factor is kept in this
  // form, so its sums stay out of the issue cycle.
  function automatic logic [8:0][15:0] expand(input logic [63:0] value);
    logic [2:0][31:0] part;
    logic [8:0][15:0] operand;
    part[0] = value[31:0];
    part[1] = value[63:32];
    part[2] = value[31:0] ^ value[63:32];
    for (int k = 0; k < 3; k++) begin
      operand[3*k] = part[k][15:0];
      operand[3*k+1] = part[k][31:16];
      operand[3*k+2] = part[k][15:0] ^ part[k][31:16];
    end
    return operand;
  endfunction

  logic [8:0][15:0]  factor_operand;
  logic [8:0][15:0]  left_operand;
  logic [8:0][30:0]  partial;
  logic [8:0][30:0]  partial_stage;

  always_ff @(posedge factor_clk) begin
    factor_operand <= expand(factor);
  end

  assign left_operand = expand(left);

  for (genvar p = 0; p < 9; p++) begin : g_partial
    assign partial[p] = multiply_16(left_operand[p], factor_operand[p]);
  end

  always_ff @(posedge clk) begin
    partial_stage <= partial;
  end

  logic [62:0]  low;
  logic [62:0]  high;
  logic [62:0]  mixed;
  logic [126:0] wide;

  assign low = combine_32(partial_stage[0], partial_stage[1], partial_stage[2]);
  assign high = combine_32(partial_stage[3], partial_stage[4], partial_stage[5]);
  assign mixed = combine_32(partial_stage[6], partial_stage[7], partial_stage[8]);
  assign wide = ((127'(high) << 64) ^ 127'(low)) ^ ((127'(mixed) << 32) ^ ((127'(low) << 32) ^ (127'(high) << 32)));

  // REDUCTION
  logic [62:0]  fold_high;
  logic [66:0]  folded;
  logic [6:0]   refolded;

  assign fold_high = wide[126:64];
  assign folded = (67'(fold_high) ^ (67'(fold_high) << 1)) ^ ((67'(fold_high) << 3) ^ (67'(fold_high) << 4));
  assign refolded = (7'(folded[66:64]) ^ (7'(folded[66:64]) << 1)) ^ ((7'(folded[66:64]) << 3) ^ (7'(folded[66:64]) << 4));
  assign product = (wide[63:0] ^ folded[63:0]) ^ 64'(refolded);

endmodule
