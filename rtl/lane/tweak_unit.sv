// Tweak store and the XTS tweak of each data block (T times alpha^j).
module tweak_unit #(
  parameter int ENTRIES = 3
) (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            write,
  input  logic [1:0]      write_entry,
  input  logic [127:0]    write_value,
  input  logic            front_prepare,   // a block of round unit 0 loads in the next cycle
  input  logic            front_data,
  input  logic [1:0]      front_entry,
  input  logic            front_block,     // block 0 or 1
  output logic [127:0]    front_tweak,
  input  logic            back_prepare,
  input  logic            back_data,
  input  logic [1:0]      back_entry,
  input  logic            back_block,      // block 2 or 3
  output logic [127:0]    back_tweak
);

  function automatic logic [127:0] times_alpha(input logic [127:0] value);
    return {value[126:0], 1'b0} ^ (value[127] ? 128'h87 : 128'h0);
  endfunction

  // STORE
  logic [ENTRIES-1:0][127:0] store;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_entry == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      store[e] <= write_value;
    end
  end

  // SELECTS
  // Each block's entry is chosen a cycle ahead, so the load cycle reads the store through registered selects.
  logic       front_use;
  logic [1:0] front_select;
  logic       front_odd;
  logic       back_use;
  logic [1:0] back_select;
  logic       back_odd;

  always_ff @(posedge clk) begin
    front_use <= front_prepare && front_data;
    back_use <= back_prepare && back_data;
    front_select <= front_entry;
    front_odd <= front_block;
    back_select <= back_entry;
    back_odd <= back_block;
  end

  // BLOCK TWEAKS
  logic [127:0] front_base;
  logic [127:0] back_base;
  logic [127:0] back_squared;

  assign front_base = front_use ? store[front_select] : 128'h0;
  assign back_base = back_use ? store[back_select] : 128'h0;
  assign back_squared = times_alpha(times_alpha(back_base));

  assign front_tweak = front_odd ? times_alpha(front_base) : front_base;
  assign back_tweak = back_odd ? times_alpha(back_squared) : back_squared;

endmodule
