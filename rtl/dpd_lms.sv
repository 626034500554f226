// Sign-error LMS of the tile: eight epoch accumulators and the apply request.
module dpd_lms (
  input  logic        clk,
  input  logic        clear,
  input  logic        lms_valid,
  input  logic [2:0]  lms_epoch,
  input  logic [15:0] lms_target,
  input  logic [15:0] lms_state_high,   // lms_state bits 23:8
  input  logic [9:0]  lms_sample,
  input  logic        lms_apply,
  input  logic [2:0]  lms_apply_epoch,
  input  logic [3:0]  lms_mu,
  output logic        apply_request,
  output logic [13:0] apply_step        // acc >>> 8 of the applied epoch
);

  logic             valid_q;
  logic [2:0]       epoch_q;
  logic [15:0]      target_q;
  logic [15:0]      state_q;
  logic [9:0]       sample_q;
  logic             apply_q;
  logic [2:0]       apply_epoch_q;
  logic [7:0][21:0] accumulator;
  logic [14:0]      error;
  logic [15:0]      step;
  logic [21:0]      selected;
  logic [21:0]      applied;
  logic [22:0]      updated;
  logic [21:0]      saturated;

  // INPUT REGISTER
  // The LMS inputs come from the top and are registered first, so the
  // accumulate and apply start at a flop instead of the tile's pins.
  always_ff @(posedge clk) begin
    if (clear) begin
      valid_q <= 1'b0;
      epoch_q <= '0;
      target_q <= '0;
      state_q <= '0;
      sample_q <= '0;
      apply_q <= 1'b0;
      apply_epoch_q <= '0;
    end else begin
      valid_q <= lms_valid;
      epoch_q <= lms_epoch;
      target_q <= lms_target;
      state_q <= lms_state_high;
      sample_q <= lms_sample;
      apply_q <= lms_apply;
      apply_epoch_q <= lms_apply_epoch;
    end
  end

  // SIGN ERROR AND STEP
  assign error = 15'(signed'(sample_q)) - 15'($signed(target_q) >>> 2);
  assign step = 16'($signed(state_q) >>> lms_mu);

  // ACCUMULATE
  // A zero error leaves the sum as it is, so only the sign picks the direction.
  assign selected = accumulator[epoch_q];
  assign updated = error[14] ? 23'(signed'(selected)) + 23'(signed'(step))
                             : 23'(signed'(selected)) - 23'(signed'(step));

  always_comb begin
    case (updated[22:21])
      2'b01: saturated = 22'h1fffff;
      2'b10: saturated = 22'h200000;
      default: saturated = updated[21:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      accumulator <= '0;
    end else begin
      if (valid_q && error != '0)
        accumulator[epoch_q] <= saturated;
      if (apply_q)
        accumulator[apply_epoch_q] <= '0;
    end
  end

  // APPLY
  assign apply_request = apply_q && !clear;
  assign applied = accumulator[apply_epoch_q];
  assign apply_step = 14'($signed(applied) >>> 8);

endmodule
