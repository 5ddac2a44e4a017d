// Behavioural model of the 64 x 256 fakeram macro for simulation.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [64];

  // WRITE PORT
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // READ PORT
  // Every enabled edge reads the addressed word (the old word on a write), with
  // the macro's 218 ps clock-to-output. An edge without enable leaves the output
  // unknown, so a design that uses it outside the cycle after a read shows up in
  // four-state simulation.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= #218ps memory[addr_in];
    end else begin
      rd_out <= #218ps 'x;
    end
  end

endmodule
