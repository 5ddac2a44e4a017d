// Product of two elements of GF(2^64) with field polynomial x^64 + x^4 + x^3 + x + 1.
module gf64_multiply (
  input  logic [63:0] left,
  input  logic [63:0] right,
  output logic [63:0] product
);

  // CARRY-LESS PRODUCT
  // Two levels of Karatsuba over 16-bit schoolbook products, nine of them instead of sixteen.
  function automatic logic [30:0] multiply_16(input logic [15:0] a, input logic [15:0] b);
    logic [30:0] wide;
    wide = '0;
    for (int i = 0; i < 16; i++) begin
      if (b[i]) begin
        wide = wide ^ (31'(a) << i);
      end
    end
    return wide;
  endfunction

  function automatic logic [62:0] multiply_32(input logic [31:0] a, input logic [31:0] b);
    logic [30:0] low;
    logic [30:0] high;
    logic [30:0] middle;
    low = multiply_16(a[15:0], b[15:0]);
    high = multiply_16(a[31:16], b[31:16]);
    middle = multiply_16(a[15:0] ^ a[31:16], b[15:0] ^ b[31:16]) ^ low ^ high;
    return (63'(high) << 32) ^ (63'(middle) << 16) ^ 63'(low);
  endfunction

  logic [62:0]  low;
  logic [62:0]  high;
  logic [62:0]  middle;
  logic [126:0] wide;

  assign low = multiply_32(left[31:0], right[31:0]);
  assign high = multiply_32(left[63:32], right[63:32]);
  assign middle = multiply_32(left[31:0] ^ left[63:32], right[31:0] ^ right[63:32]) ^ low ^ high;
  assign wide = (127'(high) << 64) ^ (127'(middle) << 32) ^ 127'(low);

  // REDUCTION
  logic [62:0]  fold_high;
  logic [66:0]  folded;
  logic [6:0]   refolded;

  assign fold_high = wide[126:64];
  assign folded = 67'(fold_high) ^ (67'(fold_high) << 1) ^ (67'(fold_high) << 3) ^ (67'(fold_high) << 4);
  assign refolded = 7'(folded[66:64]) ^ (7'(folded[66:64]) << 1) ^ (7'(folded[66:64]) << 3) ^ (7'(folded[66:64]) << 4);
  assign product = wide[63:0] ^ folded[63:0] ^ 64'(refolded);

endmodule
