module clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);
  `CELL icg (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );
endmodule
