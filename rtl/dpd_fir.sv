// Complex FIR of the tile: symbol selects, coefficient multiples and target.
module dpd_fir #(
  parameter int TAPS = 4
) (
  input  logic                 clk,
  input  logic                 clear,
  input  logic                 sym_valid,
  input  logic [127:0]         sym_data,
  input  logic [TAPS-1:0][9:0] coef_a,
  input  logic [TAPS-1:0][9:0] coef_b,
  output logic [31:0][15:0]    target,
  output logic                 target_valid
);

  localparam int HISTORY = TAPS - 1;
  localparam int PARTIAL_WIDTH = TAPS * 1536 < 8192 ? 14 : 15;  // |P| <= TAPS x 3 x 512
  localparam int TARGET_WIDTH = PARTIAL_WIDTH + 1;

  // One-hot level select: -3, -1, +1, +3 from bit 0 up.
  function automatic logic [3:0] decode(input logic [1:0] rail, input logic valid);
    decode[0] = valid && rail == 2'b00;
    decode[1] = valid && rail == 2'b01;
    decode[2] = valid && rail == 2'b11;
    decode[3] = valid && rail == 2'b10;
  endfunction

  function automatic logic [PARTIAL_WIDTH-1:0] product(
    input logic [3:0]  select,
    input logic [11:0] minus3,
    input logic [10:0] minus1,
    input logic [9:0]  plus1,
    input logic [11:0] plus3
  );
    logic [11:0] picked;
    picked = ({12{select[0]}} & minus3)
           | ({12{select[1]}} & 12'(signed'(minus1)))
           | ({12{select[2]}} & 12'(signed'(plus1)))
           | ({12{select[3]}} & plus3);
    product = PARTIAL_WIDTH'(signed'(picked));
  endfunction

  logic [31:0][3:0]      select_i;
  logic [31:0][3:0]      select_q;
  logic [HISTORY-1:0][3:0] history_i;  // last symbols of the previous block
  logic [HISTORY-1:0][3:0] history_q;
  logic [HISTORY+31:0][3:0] stream_i;  // index j + HISTORY holds stream position j
  logic [HISTORY+31:0][3:0] stream_q;
  logic [TAPS-1:0][10:0] single_a_negative;
  logic [TAPS-1:0][10:0] single_b_negative;
  logic [TAPS-1:0][11:0] triple_a;
  logic [TAPS-1:0][11:0] triple_b;
  logic [TAPS-1:0][11:0] triple_a_negative;
  logic [TAPS-1:0][11:0] triple_b_negative;
  logic                  valid2;
  logic                  valid3;

  // C2 SELECTS
  always_ff @(posedge clk) begin
    if (clear) begin
      select_i <= '0;
      select_q <= '0;
      history_i <= '0;
      history_q <= '0;
      valid2 <= 1'b0;
    end else begin
      for (int s = 0; s < 32; s++) begin
        select_i[s] <= decode(sym_data[4*s +: 2], sym_valid);
        select_q[s] <= decode(sym_data[4*s+2 +: 2], sym_valid);
      end
      history_i <= select_i[31 -: HISTORY];
      history_q <= select_q[31 -: HISTORY];
      valid2 <= sym_valid;
    end
  end

  assign stream_i = {select_i, history_i};
  assign stream_q = {select_q, history_q};

  // MULTIPLES OF THE ACTIVE SET
  for (genvar k = 0; k < TAPS; k++) begin : gen_multiple
    assign single_a_negative[k] = -11'(signed'(coef_a[k]));
    assign single_b_negative[k] = -11'(signed'(coef_b[k]));
    assign triple_a[k] = 12'(signed'(coef_a[k])) + 12'(signed'({coef_a[k], 1'b0}));
    assign triple_b[k] = 12'(signed'(coef_b[k])) + 12'(signed'({coef_b[k], 1'b0}));
    assign triple_a_negative[k] = -triple_a[k];
    assign triple_b_negative[k] = -triple_b[k];
  end

  // C3 AND C4 BY GROUP OF EIGHT SAMPLES
  for (genvar g = 0; g < 4; g++) begin : gen_group
    logic [TAPS-1:0][11:0] minus3_a;
    logic [TAPS-1:0][10:0] minus1_a;
    logic [TAPS-1:0][9:0]  plus1_a;
    logic [TAPS-1:0][11:0] plus3_a;
    logic [TAPS-1:0][11:0] minus3_b;
    logic [TAPS-1:0][10:0] minus1_b;
    logic [TAPS-1:0][9:0]  plus1_b;
    logic [TAPS-1:0][11:0] plus3_b;

    // Each group keeps its own copy of the multiples to split their fanout.
    (* keep *)
    always_ff @(posedge clk) begin
      if (clear) begin
        minus3_a <= '0;
        minus1_a <= '0;
        plus1_a <= '0;
        plus3_a <= '0;
        minus3_b <= '0;
        minus1_b <= '0;
        plus1_b <= '0;
        plus3_b <= '0;
      end else begin
        minus3_a <= triple_a_negative;
        minus1_a <= single_a_negative;
        plus1_a <= coef_a;
        plus3_a <= triple_a;
        minus3_b <= triple_b_negative;
        minus1_b <= single_b_negative;
        plus1_b <= coef_b;
        plus3_b <= triple_b;
      end
    end

    for (genvar n = 0; n < 8; n++) begin : gen_sample
      localparam int POSITION = 8 * g + n;

      logic [PARTIAL_WIDTH-1:0] sum_i;
      logic [PARTIAL_WIDTH-1:0] sum_q;
      logic [PARTIAL_WIDTH-1:0] partial_i;
      logic [PARTIAL_WIDTH-1:0] partial_q;
      logic [TARGET_WIDTH-1:0]  target_sample;

      always_comb begin
        sum_i = '0;
        sum_q = '0;
        for (int k = 0; k < TAPS; k++) begin
          sum_i = sum_i + product(stream_i[POSITION - k + HISTORY], minus3_a[k], minus1_a[k], plus1_a[k], plus3_a[k]);
          sum_q = sum_q + product(stream_q[POSITION - k + HISTORY], minus3_b[k], minus1_b[k], plus1_b[k], plus3_b[k]);
        end
      end

      always_ff @(posedge clk) begin
        if (clear) begin
          partial_i <= '0;
          partial_q <= '0;
          target_sample <= '0;
        end else begin
          partial_i <= sum_i;
          partial_q <= sum_q;
          target_sample <= TARGET_WIDTH'(signed'(partial_i)) + TARGET_WIDTH'(signed'(partial_q));
        end
      end

      assign target[POSITION] = 16'(signed'(target_sample));
    end
  end

  // VALIDS
  always_ff @(posedge clk) begin
    if (clear) begin
      valid3 <= 1'b0;
      target_valid <= 1'b0;
    end else begin
      valid3 <= valid2;
      target_valid <= valid3;
    end
  end

endmodule
