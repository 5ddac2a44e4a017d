// Top linear and nonlinear layers of the depth-16 AES S-box of Boyar and Peralta, up to its 18 products.
module sbox_products (
  input  logic [7:0]   in_byte,
  output logic [63:46] product
);

  // Bit 0 of u is the most significant bit of the byte, and product[k] is Mk, as in the published circuit.
  logic [7:0]  u;
  logic [27:1] top;
  logic [45:1] middle;

  for (genvar i = 0; i < 8; i++) begin : g_bit
    assign u[i] = in_byte[7 - i];
  end

  // TOP LINEAR LAYER
  assign top[1] = u[0] ^ u[3];
  assign top[2] = u[0] ^ u[5];
  assign top[3] = u[0] ^ u[6];
  assign top[4] = u[3] ^ u[5];
  assign top[5] = u[4] ^ u[6];
  assign top[6] = top[1] ^ top[5];
  assign top[7] = u[1] ^ u[2];
  assign top[8] = u[7] ^ top[6];
  assign top[9] = u[7] ^ top[7];
  assign top[10] = top[6] ^ top[7];
  assign top[11] = u[1] ^ u[5];
  assign top[12] = u[2] ^ u[5];
  assign top[13] = top[3] ^ top[4];
  assign top[14] = top[6] ^ top[11];
  assign top[15] = top[5] ^ top[11];
  assign top[16] = top[5] ^ top[12];
  assign top[17] = top[9] ^ top[16];
  assign top[18] = u[3] ^ u[7];
  assign top[19] = top[7] ^ top[18];
  assign top[20] = top[1] ^ top[19];
  assign top[21] = u[6] ^ u[7];
  assign top[22] = top[7] ^ top[21];
  assign top[23] = top[2] ^ top[22];
  assign top[24] = top[2] ^ top[10];
  assign top[25] = top[20] ^ top[17];
  assign top[26] = top[3] ^ top[16];
  assign top[27] = top[1] ^ top[12];

  // NONLINEAR LAYER
  assign middle[1] = top[13] & top[6];
  assign middle[2] = top[23] & top[8];
  assign middle[3] = top[14] ^ middle[1];
  assign middle[4] = top[19] & u[7];
  assign middle[5] = middle[4] ^ middle[1];
  assign middle[6] = top[3] & top[16];
  assign middle[7] = top[22] & top[9];
  assign middle[8] = top[26] ^ middle[6];
  assign middle[9] = top[20] & top[17];
  assign middle[10] = middle[9] ^ middle[6];
  assign middle[11] = top[1] & top[15];
  assign middle[12] = top[4] & top[27];
  assign middle[13] = middle[12] ^ middle[11];
  assign middle[14] = top[2] & top[10];
  assign middle[15] = middle[14] ^ middle[11];
  assign middle[16] = middle[3] ^ middle[2];
  assign middle[17] = middle[5] ^ top[24];
  assign middle[18] = middle[8] ^ middle[7];
  assign middle[19] = middle[10] ^ middle[15];
  assign middle[20] = middle[16] ^ middle[13];
  assign middle[21] = middle[17] ^ middle[15];
  assign middle[22] = middle[18] ^ middle[13];
  assign middle[23] = middle[19] ^ top[25];
  assign middle[24] = middle[22] ^ middle[23];
  assign middle[25] = middle[22] & middle[20];
  assign middle[26] = middle[21] ^ middle[25];
  assign middle[27] = middle[20] ^ middle[21];
  assign middle[28] = middle[23] ^ middle[25];
  assign middle[29] = middle[28] & middle[27];
  assign middle[30] = middle[26] & middle[24];
  assign middle[31] = middle[20] & middle[23];
  assign middle[32] = middle[27] & middle[31];
  assign middle[33] = middle[27] ^ middle[25];
  assign middle[34] = middle[21] & middle[22];
  assign middle[35] = middle[24] & middle[34];
  assign middle[36] = middle[24] ^ middle[25];
  assign middle[37] = middle[21] ^ middle[29];
  assign middle[38] = middle[32] ^ middle[33];
  assign middle[39] = middle[23] ^ middle[30];
  assign middle[40] = middle[35] ^ middle[36];
  assign middle[41] = middle[38] ^ middle[40];
  assign middle[42] = middle[37] ^ middle[39];
  assign middle[43] = middle[37] ^ middle[38];
  assign middle[44] = middle[39] ^ middle[40];
  assign middle[45] = middle[42] ^ middle[41];
  assign product[46] = middle[44] & top[6];
  assign product[47] = middle[40] & top[8];
  assign product[48] = middle[39] & u[7];
  assign product[49] = middle[43] & top[16];
  assign product[50] = middle[38] & top[9];
  assign product[51] = middle[37] & top[17];
  assign product[52] = middle[42] & top[15];
  assign product[53] = middle[45] & top[27];
  assign product[54] = middle[41] & top[10];
  assign product[55] = middle[44] & top[13];
  assign product[56] = middle[40] & top[23];
  assign product[57] = middle[39] & top[19];
  assign product[58] = middle[43] & top[3];
  assign product[59] = middle[38] & top[22];
  assign product[60] = middle[37] & top[20];
  assign product[61] = middle[42] & top[1];
  assign product[62] = middle[45] & top[4];
  assign product[63] = middle[41] & top[2];

endmodule
