// C1 feeder register of one column, driving the column's two tiles.
module dpd_feeder (
  input  logic         clk,
  input  logic         reset,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         sym_valid,
  output logic [127:0] sym_data
);

  always_ff @(posedge clk) begin
    if (reset)
      sym_valid <= 1'b0;
    else
      sym_valid <= in_valid;
  end

  always_ff @(posedge clk)
    sym_data <= in_data;

endmodule
