// Record SRAM of one lane: 256 words of tag, target and state.
module dpd_sram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [43:0] write_data,
  output logic [43:0] read_data
);

  logic [63:0] macro_read;

  fakeram_256x64 u_ram (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(address),
    .wd_in  ({20'd0, write_data}),
    .rd_out (macro_read)
  );

  assign read_data = macro_read[43:0];

  // The upper 20 bits of every word are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0] unused_read;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_read = macro_read[63:44];

endmodule
