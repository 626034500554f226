// Stand-in for dpd_top with the top's ports, used only by the testbench's self-test.
`timescale 1ns/1ps
module dpd_top (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         fr_valid,
  input  logic [511:0] fr_data,
  input  logic         fr_cfg_valid,
  input  logic [31:0]  fr_cfg_data,
  output logic         fr_rsp_valid,
  output logic [31:0]  fr_rsp_data,
  output logic         fr_ready,
  output logic         dac0_valid,
  output logic [255:0] dac0_data,
  output logic         dac1_valid,
  output logic [255:0] dac1_data,
  output logic         dac2_valid,
  output logic [255:0] dac2_data,
  output logic         dac3_valid,
  output logic [255:0] dac3_data,
  output logic         dac4_valid,
  output logic [255:0] dac4_data,
  output logic         dac5_valid,
  output logic [255:0] dac5_data,
  output logic         dac6_valid,
  output logic [255:0] dac6_data,
  output logic         dac7_valid,
  output logic [255:0] dac7_data,
  output logic         dac_record_valid,
  output logic [11:0]  dac_record_index,
  input  logic         mon_clk,
  input  logic         mon_rst_n,
  input  logic         obs_valid,
  input  logic [2:0]   obs_lane,
  input  logic [11:0]  obs_index,
  input  logic [9:0]   obs_sample,
  input  logic         scan_en,
  input  logic [50:0]  scan_in,
  output logic [50:0]  scan_out
);

  // INJECTED FAULT
  string fault = "none";
  bit dac_bit_fault;
  bit dac_valid_fault;
  bit x_fault;
  bit record_index_fault;
  bit record_valid_fault;
  bit response_fault;
  bit clock_fault;
  int edge_count = -1;

  initial begin
    if ($value$plusargs("fault=%s", fault))
      $display("stand-in fault %s", fault);
    dac_bit_fault = fault == "dac_bit";
    dac_valid_fault = fault == "dac_valid";
    x_fault = fault == "x_dac";
    record_index_fault = fault == "record_index";
    record_valid_fault = fault == "record_valid";
    response_fault = fault == "rsp_bit";
    clock_fault = fault == "stop_clock";
  end

  // The bench's own clock is held low, so that only its watchdog can end the run.
  initial begin
    #100;
    if (clock_fault)
      force dpd_top_tb.core_clk = 1'b0;
  end

  always_ff @(posedge core_clk)
    edge_count <= edge_count + 1;

  // SYMBOL PIPELINE
  logic [5:0] valid_stage;
  logic [511:0] data_stage [0:5];

  always_ff @(posedge core_clk) begin
    fr_ready <= rst_n;
    if (!rst_n) begin
      valid_stage <= '0;
      for (int stage = 0; stage < 6; stage++)
        data_stage[stage] <= '0;
    end else begin
      valid_stage <= {valid_stage[4:0], fr_valid};
      data_stage[0] <= fr_valid ? fr_data : '0;
      for (int stage = 1; stage < 6; stage++)
        data_stage[stage] <= data_stage[stage - 1];
    end
  end

  logic [255:0] lane_word [0:7];

  always_comb
    for (int lane = 0; lane < 8; lane++)
      lane_word[lane] = {2{data_stage[5][128 * (lane / 2) +: 128]}} ^ {32{8'(8'h11 * lane)}};

  assign dac0_valid = valid_stage[5];
  assign dac1_valid = valid_stage[5];
  assign dac2_valid = valid_stage[5];
  assign dac3_valid = valid_stage[5];
  assign dac4_valid = valid_stage[5];
  assign dac5_valid = valid_stage[5] && !(dac_valid_fault && edge_count == 200);
  assign dac6_valid = valid_stage[5];
  assign dac7_valid = valid_stage[5];
  assign dac0_data = lane_word[0];
  assign dac1_data = lane_word[1];
  assign dac2_data = (x_fault && edge_count == 201) ? 'x : lane_word[2];
  assign dac3_data = lane_word[3] ^ ((dac_bit_fault && edge_count == 200) ? 256'(1) << 77 : 256'(0));
  assign dac4_data = lane_word[4];
  assign dac5_data = lane_word[5];
  assign dac6_data = lane_word[6];
  assign dac7_data = lane_word[7];

  // RECORD STROBE
  int tick;
  logic record_valid;
  logic [11:0] record_index;
  logic [11:0] next_index;
  wire record_fire = tick >= 8 && tick % 4 == 0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tick <= 0;
      record_valid <= 1'b0;
      record_index <= '0;
      next_index <= '0;
    end else begin
      tick <= tick + 1;
      record_valid <= record_fire;
      if (record_fire) begin
        record_index <= next_index;
        next_index <= next_index + 12'd1;
      end
    end
  end

  assign dac_record_valid = record_valid && !(record_valid_fault && record_index == 12'd6);
  assign dac_record_index = record_index ^ ((record_index_fault && record_index == 12'd5) ? 12'd1 : 12'd0);

  // MONITOR SUM
  logic [13:0] observed_sum;

  always_ff @(posedge mon_clk)
    if (!mon_rst_n)
      observed_sum <= '0;
    else if (obs_valid)
      observed_sum <= observed_sum + 14'(obs_sample) + 14'(obs_index) + 14'(obs_lane) * 14'd1000;

  // RESPONSES
  logic [10:0] response_valid;
  logic [31:0] response_word [0:10];
  wire reads_sum = !fr_cfg_data[31] && fr_cfg_data[30:27] == 4'd8 && fr_cfg_data[26:22] == 5'd5;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      response_valid <= '0;
      for (int stage = 0; stage < 11; stage++)
        response_word[stage] <= '0;
    end else begin
      response_valid <= {response_valid[9:0], fr_cfg_valid};
      response_word[0] <= {fr_cfg_data[31:22], reads_sum ? observed_sum : fr_cfg_data[21:8], fr_cfg_data[7:0]};
      for (int stage = 1; stage < 11; stage++)
        response_word[stage] <= response_word[stage - 1];
    end
  end

  assign fr_rsp_valid = response_valid[10];
  assign fr_rsp_data = response_word[10] ^ (response_fault ? 32'h8 : 32'h0);

  assign scan_out = '0;

endmodule
