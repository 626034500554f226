// Register domain of the tile, clocked on every edge of the tile clock.
module dpd_tile_regs #(
  parameter int TAPS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 mute,
  input  logic                 cfg_valid,
  input  logic                 cfg_write,
  input  logic [4:0]           cfg_addr,
  input  logic [13:0]          cfg_wdata,
  output logic [13:0]          cfg_rdata,
  input  logic [13:0]          state_high,    // droop state bits 23:10
  input  logic                 apply_request,
  input  logic [13:0]          apply_step,
  output logic [TAPS-1:0][9:0] coef_a,        // active set
  output logic [TAPS-1:0][9:0] coef_b,
  output logic [15:0]          droop_select,  // DROOP_SHIFT, one-hot
  output logic [13:0]          gain,
  output logic [3:0]           lms_mu,
  output logic                 gate_enable
);

  localparam logic [4:0] ADDR_COEF_B = 5'h08;
  localparam logic [4:0] ADDR_COMMIT = 5'h10;
  localparam logic [4:0] ADDR_DROOP_SHIFT = 5'h11;
  localparam logic [4:0] ADDR_GAIN = 5'h12;
  localparam logic [4:0] ADDR_LMS_MU = 5'h13;
  localparam logic [4:0] ADDR_LMS_ENABLE = 5'h14;
  localparam logic [4:0] ADDR_STATE = 5'h15;

  logic [TAPS-1:0][9:0] shadow_a;
  logic [TAPS-1:0][9:0] shadow_b;
  logic                 lms_enable;
  logic                 mute_q1;
  logic                 mute_q2;
  logic                 write;
  logic [14:0]          gain_sum;
  logic [13:0]          gain_applied;
  logic [3:0]           shift_code;
  logic [13:0]          coef_read;
  logic [13:0]          read_data;

  assign write = cfg_valid && cfg_write;

  // MUTE PIPELINE AND GATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mute_q1 <= 1'b0;
      mute_q2 <= 1'b0;
    end else begin
      mute_q1 <= mute;
      mute_q2 <= mute_q1;
    end
  end

  assign gate_enable = !mute_q2 || !rst_n;

  // COEFFICIENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_a <= '0;
      shadow_b <= '0;
    end else if (write) begin
      for (int k = 0; k < TAPS; k++) begin
        if (cfg_addr == 5'(k))
          shadow_a[k] <= cfg_wdata[9:0];
        if (cfg_addr == ADDR_COEF_B + 5'(k))
          shadow_b[k] <= cfg_wdata[9:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_a <= '0;
      coef_b <= '0;
    end else if (write && cfg_addr == ADDR_COMMIT) begin
      coef_a <= shadow_a;
      coef_b <= shadow_b;
    end
  end

  // DROOP AND LMS CONTROLS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      droop_select <= 16'h8000;
      lms_mu <= '0;
      lms_enable <= 1'b0;
    end else if (write) begin
      if (cfg_addr == ADDR_DROOP_SHIFT)
        droop_select <= 16'd1 << cfg_wdata[3:0];
      if (cfg_addr == ADDR_LMS_MU)
        lms_mu <= cfg_wdata[3:0];
      if (cfg_addr == ADDR_LMS_ENABLE)
        lms_enable <= cfg_wdata[0];
    end
  end

  // GAIN
  assign gain_sum = {gain[13], gain} + {apply_step[13], apply_step};

  always_comb begin
    case (gain_sum[14:13])
      2'b01: gain_applied = 14'h1fff;
      2'b10: gain_applied = 14'h2000;
      default: gain_applied = gain_sum[13:0];
    endcase
  end

  // A register write wins over an apply at the same edge. The apply request
  // comes from a datapath register, which holds its value while the datapath
  // gate is closed, so the gain takes it only at an edge that the gate lets
  // through to the datapath: once, where the datapath clears the accumulator.
  always_ff @(posedge clk) begin
    if (!rst_n)
      gain <= '0;
    else if (write && cfg_addr == ADDR_GAIN)
      gain <= cfg_wdata;
    else if (apply_request && lms_enable && gate_enable)
      gain <= gain_applied;
  end

  // READ DATA
  always_comb begin
    shift_code = '0;
    for (int j = 0; j < 16; j++)
      shift_code = shift_code | (4'(j) & {4{droop_select[j]}});
  end

  always_comb begin
    coef_read = '0;
    for (int k = 0; k < TAPS; k++) begin
      if (cfg_addr == 5'(k))
        coef_read = 14'(signed'(shadow_a[k]));
      if (cfg_addr == ADDR_COEF_B + 5'(k))
        coef_read = 14'(signed'(shadow_b[k]));
    end
  end

  always_comb begin
    case (cfg_addr)
      ADDR_DROOP_SHIFT: read_data = {10'd0, shift_code};
      ADDR_GAIN: read_data = gain;
      ADDR_LMS_MU: read_data = {10'd0, lms_mu};
      ADDR_LMS_ENABLE: read_data = {13'd0, lms_enable};
      ADDR_STATE: read_data = state_high;
      default: read_data = coef_read;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_rdata <= '0;
    else
      cfg_rdata <= read_data;
  end

endmodule
