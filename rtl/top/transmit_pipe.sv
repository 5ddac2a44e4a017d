// Two register stages of the transmit bus on clk_pt.
module transmit_pipe (
  input  logic         clk_pt,
  input  logic         rst_n,
  input  logic         pt_in_valid,
  input  logic [575:0] pt_in_data,
  output logic         pt_out_valid,
  output logic [575:0] pt_out_data
);

  logic         first_valid;
  logic [575:0] first_data;
  logic         second_valid;
  logic [575:0] second_data;

  // VALID BITS
  always_ff @(posedge clk_pt) begin
    if (!rst_n) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid  <= pt_in_valid;
      second_valid <= first_valid;
    end
  end

  // DATA
  always_ff @(posedge clk_pt) begin
    first_data  <= pt_in_data;
    second_data <= first_data;
  end

  assign pt_out_valid = second_valid & rst_n;
  assign pt_out_data  = second_data;

endmodule
