// Latch-based clock gate, mapped to an ICG cell by synthesis.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latch;

  // Transparent while the clock is low, so the enable cannot glitch the high phase
  always_latch begin
    if (!clk) begin
      enable_latch = enable | test_enable;
    end
  end

  assign gated_clk = clk & enable_latch;

endmodule
