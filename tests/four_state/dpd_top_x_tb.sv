// Four-state run of the top: no control output may be unknown once both resets have acted.
`timescale 1ps/1ps
module dpd_top_x_tb;

  logic         core_clk = 1'b0;
  logic         mon_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         mon_rst_n = 1'b0;
  logic         fr_valid = 1'b0;
  logic [511:0] fr_data = '0;
  logic         fr_cfg_valid = 1'b0;
  logic [31:0]  fr_cfg_data = '0;
  logic         obs_valid = 1'b0;
  logic [2:0]   obs_lane = '0;
  logic [11:0]  obs_index = '0;
  logic [9:0]   obs_sample = '0;
  logic         fr_rsp_valid;
  logic [31:0]  fr_rsp_data;
  logic         fr_ready;
  logic [7:0]   dac_valid;
  logic [7:0][255:0] dac_data;
  logic         dac_record_valid;
  logic [11:0]  dac_record_index;
  logic [51:0]  scan_out;
  integer       cycle;
  integer       unknown = 0;

  always #444 core_clk = !core_clk;
  always #2000 mon_clk = !mon_clk;

  dpd_top dut (
    .core_clk(core_clk), .rst_n(rst_n),
    .fr_valid(fr_valid), .fr_data(fr_data), .fr_cfg_valid(fr_cfg_valid), .fr_cfg_data(fr_cfg_data),
    .fr_rsp_valid(fr_rsp_valid), .fr_rsp_data(fr_rsp_data), .fr_ready(fr_ready),
    .dac0_valid(dac_valid[0]), .dac0_data(dac_data[0]), .dac1_valid(dac_valid[1]), .dac1_data(dac_data[1]),
    .dac2_valid(dac_valid[2]), .dac2_data(dac_data[2]), .dac3_valid(dac_valid[3]), .dac3_data(dac_data[3]),
    .dac4_valid(dac_valid[4]), .dac4_data(dac_data[4]), .dac5_valid(dac_valid[5]), .dac5_data(dac_data[5]),
    .dac6_valid(dac_valid[6]), .dac6_data(dac_data[6]), .dac7_valid(dac_valid[7]), .dac7_data(dac_data[7]),
    .dac_record_valid(dac_record_valid), .dac_record_index(dac_record_index),
    .mon_clk(mon_clk), .mon_rst_n(mon_rst_n),
    .obs_valid(obs_valid), .obs_lane(obs_lane), .obs_index(obs_index), .obs_sample(obs_sample),
    .scan_en(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  // Both resets at their minimum length from power-up, then traffic on every port.
  initial begin
    repeat (48) @(negedge core_clk);
    rst_n = 1'b1;
    mon_rst_n = 1'b1;
    repeat (8) @(negedge core_clk);
    for (cycle = 0; cycle < 600; cycle = cycle + 1) begin
      @(negedge core_clk);
      if (^{fr_ready, fr_rsp_valid, dac_record_valid, dac_valid} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("unknown control output at cycle %0d: fr_ready %b fr_rsp_valid %b dac_record_valid %b dac_valid %b",
                   cycle, fr_ready, fr_rsp_valid, dac_record_valid, dac_valid);
      end
      fr_valid = 1'b1;
      fr_data = {16{$random}};
      fr_cfg_valid = (cycle % 7) == 0;
      fr_cfg_data = 32'h40000000 | (cycle << 22);
      obs_valid = (cycle % 5) == 0;
      obs_lane = cycle % 8;
      obs_index = cycle / 8;
    end
    if (unknown == 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL: %0d cycles with an unknown control output", unknown);
    $finish;
  end

endmodule
