// AES S-box as the depth-16 circuit of Boyar and Peralta (A Small Depth-16 Circuit for the AES S-Box, 2012).
module aes_sbox (
  input  logic [7:0] in_byte,
  output logic [7:0] out_byte
);

  // Bit 0 of u and s is the most significant bit of the byte, as in the published circuit.
  logic [7:0]  u;
  logic [27:1] top;
  logic [63:1] middle;
  logic [29:0] bottom;
  logic [7:0]  s;

  for (genvar i = 0; i < 8; i++) begin : g_bit
    assign u[i] = in_byte[7 - i];
    assign out_byte[7 - i] = s[i];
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
  assign middle[46] = middle[44] & top[6];
  assign middle[47] = middle[40] & top[8];
  assign middle[48] = middle[39] & u[7];
  assign middle[49] = middle[43] & top[16];
  assign middle[50] = middle[38] & top[9];
  assign middle[51] = middle[37] & top[17];
  assign middle[52] = middle[42] & top[15];
  assign middle[53] = middle[45] & top[27];
  assign middle[54] = middle[41] & top[10];
  assign middle[55] = middle[44] & top[13];
  assign middle[56] = middle[40] & top[23];
  assign middle[57] = middle[39] & top[19];
  assign middle[58] = middle[43] & top[3];
  assign middle[59] = middle[38] & top[22];
  assign middle[60] = middle[37] & top[20];
  assign middle[61] = middle[42] & top[1];
  assign middle[62] = middle[45] & top[4];
  assign middle[63] = middle[41] & top[2];

  // BOTTOM LINEAR LAYER
  assign bottom[0] = middle[61] ^ middle[62];
  assign bottom[1] = middle[50] ^ middle[56];
  assign bottom[2] = middle[46] ^ middle[48];
  assign bottom[3] = middle[47] ^ middle[55];
  assign bottom[4] = middle[54] ^ middle[58];
  assign bottom[5] = middle[49] ^ middle[61];
  assign bottom[6] = middle[62] ^ bottom[5];
  assign bottom[7] = middle[46] ^ bottom[3];
  assign bottom[8] = middle[51] ^ middle[59];
  assign bottom[9] = middle[52] ^ middle[53];
  assign bottom[10] = middle[53] ^ bottom[4];
  assign bottom[11] = middle[60] ^ bottom[2];
  assign bottom[12] = middle[48] ^ middle[51];
  assign bottom[13] = middle[50] ^ bottom[0];
  assign bottom[14] = middle[52] ^ middle[61];
  assign bottom[15] = middle[55] ^ bottom[1];
  assign bottom[16] = middle[56] ^ bottom[0];
  assign bottom[17] = middle[57] ^ bottom[1];
  assign bottom[18] = middle[58] ^ bottom[8];
  assign bottom[19] = middle[63] ^ bottom[4];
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
