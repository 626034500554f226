// C0 input registers of the framer link and the packet field.
module dpd_link_rx (
  input  logic         feeder_clk,
  input  logic         core_clk,
  input  logic         reset,
  input  logic         fr_ready,
  input  logic         fr_valid,
  input  logic [511:0] fr_data,
  input  logic         fr_cfg_valid,
  input  logic [31:0]  fr_cfg_data,
  output logic         sym_valid,
  output logic [511:0] sym_data,
  output logic         cfg_valid,
  output logic [31:0]  cfg_data
);

  // SYMBOLS
  always_ff @(posedge feeder_clk) begin
    if (reset)
      sym_valid <= 1'b0;
    else
      sym_valid <= fr_valid && fr_ready;
  end

  always_ff @(posedge feeder_clk)
    sym_data <= fr_data;

  // PACKETS
  always_ff @(posedge core_clk) begin
    if (reset)
      cfg_valid <= 1'b0;
    else
      cfg_valid <= fr_cfg_valid && fr_ready;
  end

  always_ff @(posedge core_clk)
    cfg_data <= fr_cfg_data;

endmodule
