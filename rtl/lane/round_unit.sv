// Two-slot AES-128 round unit with its own key SRAM and scheduler.
module round_unit #(
  parameter int TAG_BITS = 5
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
  output logic                           load,
  output logic [TAG_BITS-1:0]            load_tag,
  input  logic [127:0]                   load_block,
  input  logic [127:0]                   load_whitening,
  output logic                           done,
  output logic [TAG_BITS-1:0]            done_tag,
  output logic [127:0]                   result,
  output logic [1:0]                     slot_ending,       // last round within two cycles
  output logic [1:0][TAG_BITS-1:0]       slot_tag
);

  localparam logic [7:0] RCON_LAST = 8'h36;

  // SLOT STATE
  // Slot "phase" does its stage 2 (or load) this cycle while the other slot does SubBytes.
  logic                      phase;
  logic [1:0]                active;
  logic [1:0][3:0]           round;
  logic [1:0]                pending;
  logic [1:0][TAG_BITS-1:0]  tag;
  logic [1:0][TAG_BITS-1:0]  pending_tag;
  logic [1:0][7:0]           key_address;
  logic [1:0]                read_request;
  logic                      read_valid;

  logic                      decide;
  logic                      take_any;
  logic [TAG_BITS-1:0]       take_tag;
  logic [7:0]                take_address;
  logic                      next_read;

  assign load = pending[phase];
  assign load_tag = pending_tag[phase];
  assign done = active[phase] && round[phase] == 4'd10;
  assign done_tag = tag[phase];
  assign decide = !pending[phase] && (!active[phase] || round[phase] >= 4'd9);
  assign next_read = load || (active[phase] && round[phase] <= 4'd8);
  assign slot_tag = tag;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      if (phase == 1'(s)) begin
        slot_ending[s] = active[s] && round[s] >= 4'd9;
      end else begin
        slot_ending[s] = active[s] && round[s] == 4'd10;
      end
    end
  end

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      active <= 2'b00;
      pending <= 2'b00;
      read_request <= 2'b00;
      read_valid <= 1'b0;
    end else begin
      phase <= !phase;
      read_valid <= read_request[!phase];
      if (load) begin
        active[phase] <= 1'b1;
        pending[phase] <= 1'b0;
      end else begin
        if (done) begin
          active[phase] <= 1'b0;
        end
        pending[phase] <= take_any;
      end
      read_request[phase] <= next_read || take_any;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      round[phase] <= 4'd1;
      tag[phase] <= pending_tag[phase];
    end else if (active[phase]) begin
      round[phase] <= round[phase] + 4'd1;
    end
    if (take_any) begin
      pending_tag[phase] <= take_tag;
      key_address[phase] <= take_address;
    end else if (next_read) begin
      key_address[phase] <= key_address[phase] + 8'd1;
    end
  end

  // KEY SRAM
  // The word read for a slot is used straight from the macro output in the slot's next stage 2, so the macro
  // output stage serves as the key register.
  logic [127:0] round_key;
  logic         sram_enable;
  logic [7:0]   sram_address;

  assign sram_enable = key_write || read_request[!phase];
  assign sram_address = key_write ? key_write_address : key_address[!phase];

  sram_256x128 u_key_sram (
    .clk   (clk),
    .ce    (sram_enable),
    .we    (key_write),
    .addr  (sram_address),
    .wdata (key_write_data),
    .rdata (round_key)
  );

  // CLOCK GATES
  logic datapath_enable;
  logic datapath_clk;
  logic key_clk;
  logic [1:0] whitening_clk;

  assign datapath_enable = |active || |pending;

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

  for (genvar s = 0; s < 2; s++) begin : g_whitening_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (load && phase == 1'(s)),
      .test_enable (scan_en),
      .gated_clk   (whitening_clk[s])
    );
  end

  // STAGE 1 SUBBYTES
  logic [127:0] state;
  logic [127:0] substituted;
  logic [127:0] stage_one;

  for (genvar b = 0; b < 16; b++) begin : g_sub_bytes
    aes_sbox u_sbox (
      .in_byte  (state[8*b+:8]),
      .out_byte (substituted[8*b+:8])
    );
  end

  always_ff @(posedge datapath_clk) begin
    stage_one <= substituted;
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

  logic [127:0] shifted;
  logic [1:0][127:0] whitening;

  assign shifted = shift_rows(stage_one);

  always_ff @(posedge datapath_clk) begin
    if (load) begin
      state <= load_block ^ round_key;
    end else begin
      state <= mix_columns(shifted) ^ round_key;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_whitening
    always_ff @(posedge whitening_clk[s]) begin
      whitening[s] <= load_whitening;
    end
  end

  // ROUND KEY 10
  // Round key 9 passes two registers while its last word goes through the S-boxes, so round key 10 is ready for the last round.
  logic [127:0] nine_key;
  logic [127:0] nine_key_delayed;
  logic [31:0]  rotated;
  logic [31:0]  substituted_word;
  logic [31:0]  key_word;
  logic [127:0] final_key;

  always_ff @(posedge key_clk) begin
    nine_key <= round_key;
  end

  assign rotated = {nine_key[103:96], nine_key[127:104]};

  for (genvar b = 0; b < 4; b++) begin : g_key_sbox
    aes_sbox u_sbox (
      .in_byte  (rotated[8*b+:8]),
      .out_byte (substituted_word[8*b+:8])
    );
  end

  always_ff @(posedge datapath_clk) begin
    nine_key_delayed <= nine_key;
    key_word <= substituted_word ^ {24'h0, RCON_LAST};
  end

  assign final_key[31:0] = nine_key_delayed[31:0] ^ key_word;
  assign final_key[63:32] = nine_key_delayed[63:32] ^ final_key[31:0];
  assign final_key[95:64] = nine_key_delayed[95:64] ^ final_key[63:32];
  assign final_key[127:96] = nine_key_delayed[127:96] ^ final_key[95:64];

  // RESULT
  assign result = shifted ^ final_key ^ whitening[phase];

  // CHECKS
  no_key_write_while_busy : assert property (@(posedge clk) !rst_n || !key_write || !datapath_enable);
  key_read_for_every_stage : assert property (@(posedge clk) !rst_n || !(load || (active[phase] && round[phase] <= 4'd9)) || read_valid);

endmodule
