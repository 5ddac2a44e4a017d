// Two-slot AES-128 round unit with its own key SRAM and scheduler.
module round_unit #(
  parameter int TAG_BITS  = 5,
  parameter bit OWN_TWEAK = 1'b0                             // a data block may load as its tweak leaves the slot
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           key_write,
  input  logic [7:0]                     key_write_address,
  input  logic [127:0]                   key_write_data,
  input  logic [1:0]                     candidate_ready,   // index 0 is the older operation
  input  logic [1:0][7:0]                candidate_address, // word of round key 0
  input  logic [1:0][TAG_BITS-1:0]       candidate_tag,
  output logic [1:0]                     candidate_take,
  output logic                           prepare,           // an operation loads in the next cycle
  output logic [TAG_BITS-1:0]            prepare_tag,
  input  logic [127:0]                   prepare_block,     // its block before the tweak
  output logic                           load,
  output logic [TAG_BITS-1:0]            load_tag,
  input  logic [127:0]                   load_tweak,        // zero unless a data block loads
  output logic                           done,
  output logic [TAG_BITS-1:0]            done_tag,
  output logic [127:0]                   result,
  output logic [1:0]                     slot_ending,       // result within two cycles
  output logic [1:0]                     slot_stored,       // result stored before a load two cycles later
  output logic [1:0][TAG_BITS-1:0]       slot_tag
);

  // CHECK START
  // The checks start at the first reset, since from a random start the state before it means nothing.
  // Synthesis drops this register with the checks that read it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  localparam logic [7:0] RCON_LAST = 8'h36;

  // SLOT STATE
  // The slot in stage 2 this cycle is "current", the one in stage 1 is "waiting". The two swap every cycle, so
  // no slot field is selected by phase. Phase only names the current slot for its whitening register.
  logic                 phase;
  logic                 current_active;
  logic [3:0]           current_round;
  logic                 current_pending;
  logic [TAG_BITS-1:0]  current_tag;
  logic [TAG_BITS-1:0]  current_pending_tag;
  logic [7:0]           current_key_address;
  logic                 current_read_request;
  logic                 waiting_active;
  logic [3:0]           waiting_round;
  logic                 waiting_pending;
  logic [TAG_BITS-1:0]  waiting_tag;
  logic [TAG_BITS-1:0]  waiting_pending_tag;
  logic [7:0]           waiting_key_address;
  logic                 waiting_read_request;
  logic                 read_valid;

  logic                 decide;
  logic                 take_any;
  logic [TAG_BITS-1:0]  take_tag;
  logic [7:0]           take_address;
  logic                 next_read;

  assign load = current_pending;
  assign load_tag = current_pending_tag;
  assign prepare = waiting_pending;
  assign prepare_tag = waiting_pending_tag;
  assign done = current_active && current_round == 4'd10;
  assign done_tag = current_tag;
  assign decide = !current_pending && (!current_active || current_round >= 4'd9);
  assign next_read = load || (current_active && current_round <= 4'd8);

  assign slot_ending[0] = current_active && current_round >= 4'd9;
  assign slot_ending[1] = waiting_active && waiting_round == 4'd10;
  assign slot_stored[0] = current_active && current_round == 4'd10;
  assign slot_stored[1] = waiting_active && waiting_round == 4'd10;
  assign slot_tag[0] = current_tag;
  assign slot_tag[1] = waiting_tag;

  // SCHEDULER
  always_comb begin
    candidate_take = 2'b00;
    if (decide) begin
      if (candidate_ready[0]) begin
        candidate_take = 2'b01;
      end else if (candidate_ready[1]) begin
        candidate_take = 2'b10;
      end
    end
  end

  assign take_any = |candidate_take;
  assign take_tag = candidate_take[0] ? candidate_tag[0] : candidate_tag[1];
  assign take_address = candidate_take[0] ? candidate_address[0] : candidate_address[1];

  // SLOT SWAP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      current_active <= 1'b0;
      current_pending <= 1'b0;
      current_read_request <= 1'b0;
      waiting_active <= 1'b0;
      waiting_pending <= 1'b0;
      waiting_read_request <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      phase <= !phase;
      read_valid <= waiting_read_request;
      current_active <= waiting_active;
      current_pending <= waiting_pending;
      current_read_request <= waiting_read_request;
      waiting_active <= load || (current_active && !done);
      waiting_pending <= !load && take_any;
      waiting_read_request <= next_read || take_any;
    end
  end

  always_ff @(posedge clk) begin
    current_round <= waiting_round;
    current_tag <= waiting_tag;
    current_pending_tag <= waiting_pending_tag;
    current_key_address <= waiting_key_address;
    if (load) begin
      waiting_round <= 4'd1;
      waiting_tag <= current_pending_tag;
    end else begin
      waiting_round <= current_round + 4'(current_active);
      waiting_tag <= current_tag;
    end
    if (take_any) begin
      waiting_pending_tag <= take_tag;
      waiting_key_address <= take_address;
    end else begin
      waiting_pending_tag <= current_pending_tag;
      waiting_key_address <= current_key_address + 8'(next_read);
    end
  end

  // KEY SRAM
  // The word read for the waiting slot is used straight from the macro output in its stage 2, so the macro
  // output stage serves as the key register.
  logic [127:0] round_key;
  logic         sram_enable;
  logic [7:0]   sram_address;

  assign sram_enable = key_write || waiting_read_request;
  assign sram_address = key_write ? key_write_address : waiting_key_address;

  sram_256x128 u_key_sram (
    .clk   (clk),
    .ce    (sram_enable),
    .we    (key_write),
    .addr  (sram_address),
    .wdata (key_write_data),
    .rdata (round_key)
  );

  // CLOCK GATES
  logic       datapath_enable;
  logic       datapath_clk;
  logic       key_clk;
  logic       operand_clk;
  logic [1:0] whitening_clk;

  assign datapath_enable = current_active || waiting_active || current_pending || waiting_pending;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  clock_gate u_key_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (prepare),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  for (genvar s = 0; s < 2; s++) begin : g_whitening_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (load && phase == 1'(s)),
      .test_enable (scan_en),
      .gated_clk   (whitening_clk[s])
    );
  end

  // STAGE 1 SUBBYTES
  // Stage 1 ends at the 18 products of each S-box, and its bottom linear layer runs in stage 2, to balance the stages.
  logic [127:0]          state;
  logic [15:0][63:46]    products;
  logic [15:0][63:46]    stage_one;

  for (genvar b = 0; b < 16; b++) begin : g_sub_bytes
    sbox_products u_products (
      .in_byte (state[8*b+:8]),
      .product (products[b])
    );
  end

  always_ff @(posedge datapath_clk) begin
    stage_one <= products;
  end

  // STAGE 2 SHIFTROWS MIXCOLUMNS ADDROUNDKEY
  function automatic logic [127:0] shift_rows(input logic [127:0] value);
    logic [127:0] shifted;
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 4; r++) begin
        shifted[8*(r+4*c)+:8] = value[8*(r+4*((c+r)%4))+:8];
      end
    end
    return shifted;
  endfunction

  function automatic logic [7:0] xtime(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [127:0] mix_columns(input logic [127:0] value);
    logic [127:0] mixed;
    logic [7:0] a0;
    logic [7:0] a1;
    logic [7:0] a2;
    logic [7:0] a3;
    for (int c = 0; c < 4; c++) begin
      a0 = value[32*c+:8];
      a1 = value[32*c+8+:8];
      a2 = value[32*c+16+:8];
      a3 = value[32*c+24+:8];
      mixed[32*c+:8] = xtime(a0 ^ a1) ^ a1 ^ a2 ^ a3;
      mixed[32*c+8+:8] = xtime(a1 ^ a2) ^ a0 ^ a2 ^ a3;
      mixed[32*c+16+:8] = xtime(a2 ^ a3) ^ a0 ^ a1 ^ a3;
      mixed[32*c+24+:8] = xtime(a3 ^ a0) ^ a0 ^ a1 ^ a2;
    end
    return mixed;
  endfunction

  logic [127:0] substituted;
  logic [127:0] shifted;

  for (genvar b = 0; b < 16; b++) begin : g_sub_bytes_output
    sbox_output u_output (
      .product  (stage_one[b]),
      .out_byte (substituted[8*b+:8])
    );
  end

  assign shifted = shift_rows(substituted);

  // LOAD
  // Block 0 of a line may load into the slot whose result is the line's tweak, in the cycle that tweak leaves
  // the slot, so its tweak then comes from the result rather than the store. Block 1 never can, because the
  // other slot takes it first.
  logic [127:0]      operand;
  logic              own_tweak;
  logic              own_tweak_next;
  logic              own_tweak_late;
  logic [127:0]      tweak;
  logic [127:0]      load_value;
  logic [1:0][127:0] whitening;

  always_ff @(posedge operand_clk) begin
    operand <= prepare_block;
  end

  // Tag bit 4 marks the tweak (or MAC), bit 3 the block and bits 2:0 the line.
  assign own_tweak_next = waiting_pending && waiting_active && waiting_round == 4'd10 && waiting_tag[4:3] == 2'b10
                          && !waiting_pending_tag[4] && waiting_pending_tag[2:0] == waiting_tag[2:0];
  assign own_tweak_late = own_tweak_next && waiting_pending_tag[3];

  if (OWN_TWEAK) begin : g_own_tweak
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        own_tweak <= 1'b0;
      end else begin
        own_tweak <= own_tweak_next;
      end
    end

    assign tweak = own_tweak ? result : load_tweak;
  end else begin : g_stored_tweak
    assign own_tweak = 1'b0;
    assign tweak = load_tweak;
  end

  assign load_value = operand ^ tweak;

  always_ff @(posedge datapath_clk) begin
    if (load) begin
      state <= load_value ^ round_key;
    end else begin
      state <= mix_columns(shifted) ^ round_key;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_whitening
    always_ff @(posedge whitening_clk[s]) begin
      whitening[s] <= tweak;
    end
  end

  // ROUND KEY 10
  // Round key 9 is registered as it leaves the SRAM. In the next cycle its last word goes through the S-box
  // products and the other words are folded with the slot's whitening, so the last round adds only the S-box
  // bottom layer and one XOR.
  logic [127:0]       nine_key;
  logic [31:0]        rotated;
  logic [3:0][63:46]  key_products;
  logic [3:0][63:46]  key_stage;
  logic [127:0]       key_prefix;
  logic [127:0]       final_base;
  logic [31:0]        substituted_word;
  logic [31:0]        key_word;

  always_ff @(posedge key_clk) begin
    nine_key <= round_key;
  end

  assign rotated = {nine_key[103:96], nine_key[127:104]};

  for (genvar b = 0; b < 4; b++) begin : g_key_sbox
    sbox_products u_products (
      .in_byte (rotated[8*b+:8]),
      .product (key_products[b])
    );

    sbox_output u_output (
      .product  (key_stage[b]),
      .out_byte (substituted_word[8*b+:8])
    );
  end

  assign key_prefix[31:0] = nine_key[31:0];
  assign key_prefix[63:32] = nine_key[63:32] ^ key_prefix[31:0];
  assign key_prefix[95:64] = nine_key[95:64] ^ key_prefix[63:32];
  assign key_prefix[127:96] = nine_key[127:96] ^ key_prefix[95:64];

  always_ff @(posedge datapath_clk) begin
    key_stage <= key_products;
    final_base <= key_prefix ^ whitening[!phase];
  end

  assign key_word = substituted_word ^ {24'h0, RCON_LAST};

  // RESULT
  assign result = shifted ^ final_base ^ {4{key_word}};

  // CHECKS
  no_key_write_while_busy : assert property (@(posedge clk) !rst_n || !checks_armed || !key_write || !datapath_enable);
  no_late_own_tweak : assert property (@(posedge clk) !rst_n || !checks_armed || !own_tweak_late);
  key_read_for_every_stage : assert property (@(posedge clk) !rst_n || !checks_armed || !(load || (current_active && current_round <= 4'd9)) || read_valid);

endmodule
