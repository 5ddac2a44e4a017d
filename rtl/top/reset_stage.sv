// One register stage of the synchronized core reset, for one destination.
module reset_stage (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  // Kept apart from the other copies, which have the same input, because each copy
  // stands at its own destination.
  (* keep *) always_ff @(posedge clk) begin
    reset_out_n <= reset_in_n;
  end

endmodule
