// AES S-box computed in the composite field GF((2^4)^2) with GF(2^4) on x^4 + x + 1 and y^2 + y + {1100}.
module aes_sbox (
  input  logic [7:0] in_byte,
  output logic [7:0] out_byte
);

  function automatic logic [3:0] gf16_multiply(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] product;
    product = 7'd0;
    for (int i = 0; i < 4; i++) begin
      if (b[i]) begin
        product = product ^ (7'(a) << i);
      end
    end
    return product[3:0] ^ {product[6:4], 1'b0} ^ {1'b0, product[6:4]};
  endfunction

  logic [7:0] mapped;
  logic [3:0] high;
  logic [3:0] low;
  logic [3:0] high_square_scaled;
  logic [3:0] low_square;
  logic [3:0] norm;
  logic [3:0] norm_inverse;
  logic [7:0] inverse;
  logic [7:0] affine;

  // MAP TO COMPOSITE FIELD
  assign mapped[0] = in_byte[0] ^ in_byte[4] ^ in_byte[7];
  assign mapped[1] = in_byte[2] ^ in_byte[3] ^ in_byte[4] ^ in_byte[5] ^ in_byte[7];
  assign mapped[2] = in_byte[1] ^ in_byte[3] ^ in_byte[6];
  assign mapped[3] = in_byte[2] ^ in_byte[6] ^ in_byte[7];
  assign mapped[4] = in_byte[1] ^ in_byte[2] ^ in_byte[3] ^ in_byte[5] ^ in_byte[7];
  assign mapped[5] = in_byte[1] ^ in_byte[4] ^ in_byte[5] ^ in_byte[6];
  assign mapped[6] = in_byte[2] ^ in_byte[3];
  assign mapped[7] = in_byte[5] ^ in_byte[7];
  assign high = mapped[7:4];
  assign low = mapped[3:0];

  // NORM
  assign high_square_scaled[0] = high[1] ^ high[2] ^ high[3];
  assign high_square_scaled[1] = high[2] ^ high[3];
  assign high_square_scaled[2] = high[0] ^ high[1] ^ high[2] ^ high[3];
  assign high_square_scaled[3] = high[0] ^ high[3];
  assign low_square[0] = low[0] ^ low[2];
  assign low_square[1] = low[2];
  assign low_square[2] = low[1] ^ low[3];
  assign low_square[3] = low[3];
  assign norm = high_square_scaled ^ low_square ^ gf16_multiply(high, low);

  // GF(2^4) INVERSE
  always_comb begin
    case (norm)
      4'h0: norm_inverse = 4'h0;
      4'h1: norm_inverse = 4'h1;
      4'h2: norm_inverse = 4'h9;
      4'h3: norm_inverse = 4'he;
      4'h4: norm_inverse = 4'hd;
      4'h5: norm_inverse = 4'hb;
      4'h6: norm_inverse = 4'h7;
      4'h7: norm_inverse = 4'h6;
      4'h8: norm_inverse = 4'hf;
      4'h9: norm_inverse = 4'h2;
      4'ha: norm_inverse = 4'hc;
      4'hb: norm_inverse = 4'h5;
      4'hc: norm_inverse = 4'ha;
      4'hd: norm_inverse = 4'h4;
      4'he: norm_inverse = 4'h3;
      default: norm_inverse = 4'h8;
    endcase
  end

  // INVERSE IN COMPOSITE FIELD
  assign inverse[7:4] = gf16_multiply(high, norm_inverse);
  assign inverse[3:0] = gf16_multiply(high ^ low, norm_inverse);

  // MAP BACK AND AFFINE TRANSFORM
  assign affine[0] = inverse[0] ^ inverse[1] ^ inverse[4] ^ inverse[5];
  assign affine[1] = inverse[0] ^ inverse[5];
  assign affine[2] = inverse[0] ^ inverse[1] ^ inverse[2] ^ inverse[7];
  assign affine[3] = inverse[0] ^ inverse[1] ^ inverse[4] ^ inverse[6];
  assign affine[4] = inverse[0] ^ inverse[2] ^ inverse[3];
  assign affine[5] = inverse[1] ^ inverse[2] ^ inverse[3] ^ inverse[6];
  assign affine[6] = inverse[4] ^ inverse[5] ^ inverse[7];
  assign affine[7] = inverse[1] ^ inverse[2] ^ inverse[4] ^ inverse[7];
  assign out_byte = affine ^ 8'h63;

endmodule
