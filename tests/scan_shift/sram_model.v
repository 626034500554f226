// Single-port 256x64 memory in place of the SRAM macro, which holds no scan state.
module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [63:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [63:0] wd_in;
  input clk;
  input ce_in;

  reg [63:0] memory [0:255];

  always @(posedge clk)
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
endmodule
