package we_reference;

  timeunit 1ns;
  timeprecision 1ps;

  // AES-128
  function automatic logic [7:0] xtime(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [7:0] gf8_multiply(input logic [7:0] a, input logic [7:0] b);
    /* verilator no_inline_task */
    logic [7:0] product;
    logic [7:0] power;
    product = 8'h00;
    power = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product = product ^ power;
      power = xtime(power);
    end
    return product;
  endfunction

  // The S-box is the inverse in GF(2^8), found as x^254, followed by the affine map.
  function automatic logic [7:0] sbox(input logic [7:0] value);
    /* verilator no_inline_task */
    logic [7:0] square;
    logic [7:0] inverse;
    logic [7:0] result;
    square = value;
    inverse = 8'h01;
    for (int i = 1; i < 8; i++) begin
      square = gf8_multiply(square, square);
      inverse = gf8_multiply(inverse, square);
    end
    result = 8'h63;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      result[bit_index] = result[bit_index] ^ inverse[bit_index] ^ inverse[(bit_index + 4) % 8]
                        ^ inverse[(bit_index + 5) % 8] ^ inverse[(bit_index + 6) % 8]
                        ^ inverse[(bit_index + 7) % 8];
    end
    return result;
  endfunction

  // Byte k of a block or key sits at bits [8k+7:8k].
  function automatic logic [7:0] byte_of(input logic [127:0] block, input int k);
    return block[8 * k +: 8];
  endfunction

  function automatic logic [127:0] key_schedule_step(input logic [127:0] key, input logic [7:0] rcon);
    /* verilator no_inline_task */
    logic [31:0] word [4];
    logic [31:0] temp;
    logic [127:0] next;
    for (int i = 0; i < 4; i++) word[i] = key[32 * i +: 32];
    temp = {sbox(word[3][7:0]), sbox(word[3][31:24]), sbox(word[3][23:16]), sbox(word[3][15:8])};
    temp[7:0] = temp[7:0] ^ rcon;
    word[0] = word[0] ^ temp;
    word[1] = word[1] ^ word[0];
    word[2] = word[2] ^ word[1];
    word[3] = word[3] ^ word[2];
    for (int i = 0; i < 4; i++) next[32 * i +: 32] = word[i];
    return next;
  endfunction

  function automatic logic [7:0] round_constant(input int round);
    logic [7:0] value;
    value = 8'h01;
    for (int i = 1; i < round; i++) value = xtime(value);
    return value;
  endfunction

  function automatic logic [127:0] aes_round(input logic [127:0] state, input logic [127:0] round_key,
                                              input bit mix);
    /* verilator no_inline_task */
    logic [7:0] sub [16];
    logic [7:0] shifted [16];
    logic [7:0] mixed [16];
    logic [127:0] result;
    for (int k = 0; k < 16; k++) sub[k] = sbox(byte_of(state, k));
    for (int column = 0; column < 4; column++) begin
      for (int row = 0; row < 4; row++) begin
        shifted[row + 4 * column] = sub[row + 4 * ((column + row) % 4)];
      end
    end
    for (int column = 0; column < 4; column++) begin
      logic [7:0] a0, a1, a2, a3;
      a0 = shifted[4 * column];
      a1 = shifted[4 * column + 1];
      a2 = shifted[4 * column + 2];
      a3 = shifted[4 * column + 3];
      if (mix) begin
        mixed[4 * column]     = xtime(a0) ^ xtime(a1) ^ a1 ^ a2 ^ a3;
        mixed[4 * column + 1] = a0 ^ xtime(a1) ^ xtime(a2) ^ a2 ^ a3;
        mixed[4 * column + 2] = a0 ^ a1 ^ xtime(a2) ^ xtime(a3) ^ a3;
        mixed[4 * column + 3] = xtime(a0) ^ a0 ^ a1 ^ a2 ^ xtime(a3);
      end else begin
        mixed[4 * column]     = a0;
        mixed[4 * column + 1] = a1;
        mixed[4 * column + 2] = a2;
        mixed[4 * column + 3] = a3;
      end
    end
    for (int k = 0; k < 16; k++) result[8 * k +: 8] = mixed[k];
    return result ^ round_key;
  endfunction

  function automatic logic [127:0] aes128_encrypt(input logic [127:0] key, input logic [127:0] plaintext);
    /* verilator no_inline_task */
    logic [127:0] state;
    logic [127:0] round_key;
    round_key = key;
    state = plaintext ^ round_key;
    for (int round = 1; round <= 10; round++) begin
      round_key = key_schedule_step(round_key, round_constant(round));
      state = aes_round(state, round_key, round != 10);
    end
    return state;
  endfunction

  // XTS LINE ENCRYPTION
  function automatic logic [127:0] multiply_alpha(input logic [127:0] tweak);
    return {tweak[126:0], 1'b0} ^ (tweak[127] ? 128'h87 : 128'h0);
  endfunction

  function automatic logic [127:0] line_tweak(input logic [127:0] key_tweak, input logic [55:0] line);
    return aes128_encrypt(key_tweak, {72'h0, line});
  endfunction

  function automatic logic [511:0] xts_encrypt_line(input logic [127:0] key_data, input logic [127:0] key_tweak,
                                                    input logic [55:0] line, input logic [511:0] plaintext);
    /* verilator no_inline_task */
    logic [127:0] tweak;
    logic [511:0] ciphertext;
    tweak = line_tweak(key_tweak, line);
    for (int j = 0; j < 4; j++) begin
      ciphertext[128 * j +: 128] = aes128_encrypt(key_data, plaintext[128 * j +: 128] ^ tweak) ^ tweak;
      tweak = multiply_alpha(tweak);
    end
    return ciphertext;
  endfunction

  // HASH IN GF(2^64)
  function automatic logic [63:0] gf64_multiply(input logic [63:0] a, input logic [63:0] b);
    /* verilator no_inline_task */
    logic [63:0] product;
    logic [63:0] power;
    product = 64'h0;
    power = a;
    for (int i = 0; i < 64; i++) begin
      if (b[i]) product = product ^ power;
      power = {power[62:0], 1'b0} ^ (power[63] ? 64'h1b : 64'h0);
    end
    return product;
  endfunction

  function automatic logic [63:0] line_hash(input logic [63:0] hash_key, input logic [55:0] line,
                                            input logic [511:0] ciphertext);
    /* verilator no_inline_task */
    logic [63:0] value;
    value = {8'h00, line};
    for (int i = 0; i < 8; i++) value = gf64_multiply(value, hash_key) ^ ciphertext[64 * i +: 64];
    return gf64_multiply(value, hash_key);
  endfunction

  // MAC
  function automatic logic [55:0] line_mac(input logic [127:0] key_mac, input logic [63:0] hash,
                                           input logic [55:0] line);
    /* verilator no_inline_task */
    logic [127:0] block;
    block = {line, 8'h00, hash};
    return aes128_encrypt(key_mac, block)[55:0];
  endfunction

  // MAC LINE ADDRESSING
  function automatic logic [63:0] mac_line_address(input logic [63:0] mac_base, input logic [55:0] line);
    return {mac_base[63:6], 6'b0} + ({8'h00, line} >> 3) * 64;
  endfunction

  function automatic int mac_slot(input logic [55:0] line);
    return int'(line[2:0]);
  endfunction

  function automatic logic [511:0] place_mac(input logic [511:0] mac_line, input int slot, input logic [55:0] mac);
    logic [511:0] result;
    result = mac_line;
    result[64 * slot +: 64] = {8'h00, mac};
    return result;
  endfunction

  // KEYS OF A KEY_LOAD PACKET
  typedef struct packed {
    logic [127:0] data;
    logic [127:0] tweak;
    logic [127:0] mac;
    logic [63:0]  hash;
  } domain_keys_t;

  function automatic domain_keys_t unpack_keys(input logic [511:0] payload);
    domain_keys_t keys;
    keys.data  = payload[127:0];
    keys.tweak = payload[255:128];
    keys.mac   = payload[383:256];
    keys.hash  = payload[447:384];
    return keys;
  endfunction

endpackage
