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

  logic [7:0][21:0] accumulator;
  logic [14:0]      error;
  logic [15:0]      step;
  logic [21:0]      selected;
  logic [21:0]      applied;
  logic [22:0]      updated;
  logic [21:0]      saturated;

  // SIGN ERROR AND STEP
  assign error = 15'(signed'(lms_sample)) - 15'($signed(lms_target) >>> 2);
  assign step = 16'($signed(lms_state_high) >>> lms_mu);

  // ACCUMULATE
  // A zero error leaves the sum as it is, so only the sign picks the direction.
  assign selected = accumulator[lms_epoch];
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
      if (lms_valid && error != '0)
        accumulator[lms_epoch] <= saturated;
      if (lms_apply)
        accumulator[lms_apply_epoch] <= '0;
    end
  end

  // APPLY
  assign apply_request = lms_apply && !clear;
  assign applied = accumulator[lms_apply_epoch];
  assign apply_step = 14'($signed(applied) >>> 8);

endmodule
