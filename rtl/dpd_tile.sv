// One lane of the predistorter: FIR, droop inverse, LMS and its registers.
module dpd_tile #(
  parameter int TAPS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sym_valid,
  input  logic [127:0] sym_data,
  input  logic         mute,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [4:0]   cfg_addr,
  input  logic [13:0]  cfg_wdata,
  output logic [13:0]  cfg_rdata,
  input  logic         rec_take,
  output logic         rec_valid,
  output logic [15:0]  rec_target,
  output logic [23:0]  rec_state,
  input  logic         lms_valid,
  input  logic [2:0]   lms_epoch,
  input  logic [15:0]  lms_target,
  // The LMS step starts at bit 8 of the recorded state.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]  lms_state,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]   lms_sample,
  input  logic         lms_apply,
  input  logic [2:0]   lms_apply_epoch,
  output logic         dac_valid,
  output logic [255:0] dac_data,
  input  logic         scan_en,
  // Chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]   scan_out
);

  logic                 datapath_clk;
  logic                 gate_enable;
  logic                 clear;
  logic [TAPS-1:0][9:0] coef_a;
  logic [TAPS-1:0][9:0] coef_b;
  logic [15:0]          droop_select;
  logic [13:0]          gain;
  logic [3:0]           lms_mu;
  logic                 apply_request;
  logic [13:0]          apply_step;
  logic [31:0][15:0]    target;
  logic                 target_valid;
  logic [23:0]          state;
  logic [3:0][15:0]     correction;
  logic [255:0]         dac_word;

  assign scan_out = '0;

  // Every datapath register loads zero in reset and at a muted edge.
  assign clear = !rst_n || mute;

  // REGISTER DOMAIN
  dpd_tile_regs #(
    .TAPS(TAPS)
  ) u_regs (
    .clk          (clk),
    .rst_n        (rst_n),
    .mute         (mute),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata),
    .state_high   (state[23:10]),
    .apply_request(apply_request),
    .apply_step   (apply_step),
    .coef_a       (coef_a),
    .coef_b       (coef_b),
    .droop_select (droop_select),
    .gain         (gain),
    .lms_mu       (lms_mu),
    .gate_enable  (gate_enable)
  );

  dpd_clock_gate u_datapath_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (datapath_clk)
  );

  // DATAPATH DOMAIN
  dpd_fir #(
    .TAPS(TAPS)
  ) u_fir (
    .clk         (datapath_clk),
    .clear       (clear),
    .sym_valid   (sym_valid),
    .sym_data    (sym_data),
    .coef_a      (coef_a),
    .coef_b      (coef_b),
    .target      (target),
    .target_valid(target_valid)
  );

  dpd_droop u_droop (
    .clk         (datapath_clk),
    .clear       (clear),
    .target      (target),
    .shift_select(droop_select),
    .gain        (gain),
    .state       (state),
    .correction  (correction)
  );

  dpd_lms u_lms (
    .clk            (datapath_clk),
    .clear          (clear),
    .lms_valid      (lms_valid),
    .lms_epoch      (lms_epoch),
    .lms_target     (lms_target),
    .lms_state_high (lms_state[23:8]),
    .lms_sample     (lms_sample),
    .lms_apply      (lms_apply),
    .lms_apply_epoch(lms_apply_epoch),
    .lms_mu         (lms_mu),
    .apply_request  (apply_request),
    .apply_step     (apply_step)
  );

  // C5 DAC WORD
  // (y + corr + 8) >>> 4 in 18 bits, then saturated to eight bits.
  for (genvar i = 0; i < 32; i++) begin : gen_dac
    logic [17:0] rounded;
    logic [13:0] scaled;
    logic        overflow;

    assign rounded = 18'(signed'(target[i])) + 18'(signed'(correction[i / 8])) + 18'd8;
    assign scaled = 14'($signed(rounded) >>> 4);

    assign overflow = scaled[13:7] != {7{scaled[13]}};
    assign dac_word[8*i +: 8] = overflow ? {scaled[13], {7{!scaled[13]}}} : scaled[7:0];
  end

  always_ff @(posedge datapath_clk) begin
    if (clear) begin
      dac_valid <= 1'b0;
      dac_data <= '0;
    end else begin
      dac_valid <= target_valid;
      dac_data <= dac_word;
    end
  end

  // RECORD
  always_ff @(posedge datapath_clk) begin
    if (clear) begin
      rec_valid <= 1'b0;
      rec_target <= '0;
      rec_state <= '0;
    end else begin
      rec_valid <= rec_take;
      if (rec_take) begin
        rec_target <= target[0];
        rec_state <= state;
      end
    end
  end

endmodule
