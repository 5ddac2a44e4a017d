// Bottom linear layer of the depth-16 AES S-box of Boyar and Peralta, from its 18 products to the byte.
module sbox_output (
  input  logic [63:46] product,
  output logic [7:0]   out_byte
);

  // Bit 0 of s is the most significant bit of the byte, and product[k] is Mk, as in the published circuit.
  logic [29:0] bottom;
  logic [7:0]  s;

  for (genvar i = 0; i < 8; i++) begin : g_bit
    assign out_byte[7 - i] = s[i];
  end

  // BOTTOM LINEAR LAYER
  assign bottom[0] = product[61] ^ product[62];
  assign bottom[1] = product[50] ^ product[56];
  assign bottom[2] = product[46] ^ product[48];
  assign bottom[3] = product[47] ^ product[55];
  assign bottom[4] = product[54] ^ product[58];
  assign bottom[5] = product[49] ^ product[61];
  assign bottom[6] = product[62] ^ bottom[5];
  assign bottom[7] = product[46] ^ bottom[3];
  assign bottom[8] = product[51] ^ product[59];
  assign bottom[9] = product[52] ^ product[53];
  assign bottom[10] = product[53] ^ bottom[4];
  assign bottom[11] = product[60] ^ bottom[2];
  assign bottom[12] = product[48] ^ product[51];
  assign bottom[13] = product[50] ^ bottom[0];
  assign bottom[14] = product[52] ^ product[61];
  assign bottom[15] = product[55] ^ bottom[1];
  assign bottom[16] = product[56] ^ bottom[0];
  assign bottom[17] = product[57] ^ bottom[1];
  assign bottom[18] = product[58] ^ bottom[8];
  assign bottom[19] = product[63] ^ bottom[4];
  assign bottom[20] = bottom[0] ^ bottom[1];
  assign bottom[21] = bottom[1] ^ bottom[7];
  assign bottom[22] = bottom[3] ^ bottom[12];
  assign bottom[23] = bottom[18] ^ bottom[2];
  assign bottom[24] = bottom[15] ^ bottom[9];
  assign bottom[25] = bottom[6] ^ bottom[10];
  assign bottom[26] = bottom[7] ^ bottom[9];
  assign bottom[27] = bottom[8] ^ bottom[10];
  assign bottom[28] = bottom[11] ^ bottom[14];
  assign bottom[29] = bottom[11] ^ bottom[17];

  // OUTPUT BITS
  assign s[0] = bottom[6] ^ bottom[24];
  assign s[1] = ~(bottom[16] ^ bottom[26]);
  assign s[2] = ~(bottom[19] ^ bottom[28]);
  assign s[3] = bottom[6] ^ bottom[21];
  assign s[4] = bottom[20] ^ bottom[22];
  assign s[5] = bottom[25] ^ bottom[29];
  assign s[6] = ~(bottom[13] ^ bottom[27]);
  assign s[7] = ~(bottom[6] ^ bottom[23]);

endmodule
