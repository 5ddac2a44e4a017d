// Two-flop reset synchronizer without asynchronous clear.
module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic sync_stage1;
  logic sync_stage2;

  // Assertion is sampled like release so that a port handshake gated by this
  // output never drops inside the setup window of the neighbouring block.
  always_ff @(posedge clk) begin
    sync_stage1 <= reset_in_n;
    sync_stage2 <= sync_stage1;
  end

  assign reset_out_n = sync_stage2;

endmodule
