// Tweak store and the XTS tweak of each data block (T times alpha^j).
module tweak_unit #(
  parameter int ENTRIES = 3
) (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            write,
  input  logic [1:0]      write_entry,
  input  logic [127:0]    write_value,
  input  logic [1:0]      front_entry,
  input  logic            front_block,     // block 0 or 1
  input  logic            front_bypass,
  output logic [127:0]    front_tweak,
  input  logic [1:0]      back_entry,
  input  logic            back_block,      // block 2 or 3
  input  logic            back_bypass,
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

  // BLOCK TWEAKS
  // A tweak finishing in this cycle is taken from the round unit output, so its blocks can load at once.
  logic [127:0] front_base;
  logic [127:0] back_base;
  logic [127:0] back_squared;

  assign front_base = front_bypass ? write_value : store[front_entry];
  assign back_base = back_bypass ? write_value : store[back_entry];
  assign back_squared = times_alpha(times_alpha(back_base));

  assign front_tweak = front_block ? times_alpha(front_base) : front_base;
  assign back_tweak = back_block ? times_alpha(back_squared) : back_squared;

endmodule
