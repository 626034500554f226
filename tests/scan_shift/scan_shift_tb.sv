// Shift testbench that drives every scan_in bit from a pattern file and prints scan_out once per cycle.
`timescale 1ns/10ps
module scan_shift_tb;

  parameter int CHAINS = 6;
  parameter int CYCLES = 1;
  localparam int PERIOD_NS = 10;

  logic              shift_clock = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  string             pattern_file;

  `include "dut.svh"

  always #(PERIOD_NS / 2) shift_clock = !shift_clock;

  // SHIFT
  // scan_out is sampled and the next scan_in applied while the clock is low,
  // so the bit applied in cycle k leaves a chain of L stages in cycle k + L.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file))
      $fatal(1, "no +pattern= given");
    $readmemb(pattern_file, pattern);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      $display("SO %b", scan_out);
      scan_in = pattern[cycle];
      @(negedge shift_clock);
    end
    $finish;
  end

endmodule
