// Droop inverse of the tile: block sum, one-cycle state loop and correction.
module dpd_droop (
  input  logic              clk,
  input  logic              clear,
  input  logic [31:0][15:0] target,
  input  logic [15:0]       shift_select,  // one-hot k
  input  logic [13:0]       gain,
  output logic [23:0]       state,         // copy of the loop register
  output logic [3:0][15:0]  correction     // one copy per group of eight samples
);

  logic [3:0][18:0] group_sum_next;
  logic [3:0][18:0] group_sum;
  logic [20:0]      block_sum;
  logic [23:0]      state_loop;
  logic [23:0]      shifted;
  logic [24:0]      operand_state;
  logic [24:0]      operand_shift;
  logic [24:0]      operand_block;
  logic [24:0]      save_sum;
  logic [23:0]      save_carry;
  logic [24:0]      loop_sum;
  logic [23:0]      state_next;
  logic [3:0][27:0] partial_product;  // state times gain bits 4p+3:4p
  logic [37:0]      product_sum;
  logic [15:0]      product;

  // BLOCK SUM
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_sum_next[g] = '0;
      for (int n = 0; n < 8; n++)
        group_sum_next[g] = group_sum_next[g] + 19'(signed'(target[8*g+n]));
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      group_sum <= '0;
      block_sum <= '0;
    end else begin
      group_sum <= group_sum_next;
      block_sum <= 21'(signed'(group_sum[0])) + 21'(signed'(group_sum[1]))
                 + 21'(signed'(group_sum[2])) + 21'(signed'(group_sum[3]));
    end
  end

  // STATE LOOP
  // s - (s >>> k) + B is one carry-save row and a single 25-bit add. The -x is
  // ~x with the +1 placed in the empty carry bit 0.
  always_comb begin
    shifted = '0;
    for (int j = 0; j < 16; j++)
      shifted = shifted | ({24{shift_select[j]}} & 24'($signed(state_loop) >>> j));
  end

  assign operand_state = {state_loop[23], state_loop};
  assign operand_shift = ~{shifted[23], shifted};
  assign operand_block = 25'(signed'(block_sum));
  assign save_sum = operand_state ^ operand_shift ^ operand_block;
  assign save_carry = (operand_state[23:0] & operand_shift[23:0])
                    | (operand_state[23:0] & operand_block[23:0])
                    | (operand_shift[23:0] & operand_block[23:0]);
  assign loop_sum = save_sum + {save_carry, 1'b1};

  always_comb begin
    case (loop_sum[24:23])
      2'b01: state_next = 24'h7fffff;
      2'b10: state_next = 24'h800000;
      default: state_next = loop_sum[23:0];
    endcase
  end

  // The loop register drives only the loop. The copy takes the product, record
  // and read loads off it.
  (* keep *)
  always_ff @(posedge clk) begin
    if (clear) begin
      state_loop <= '0;
      state <= '0;
    end else begin
      state_loop <= state_next;
      state <= state_next;
    end
  end

  // GAIN TIMES STATE
  // Four partial products on four-bit slices of the gain, the top one signed.
  always_ff @(posedge clk) begin
    if (clear) begin
      partial_product <= '0;
    end else begin
      partial_product[0] <= 28'($signed(state) * $signed({1'b0, gain[3:0]}));
      partial_product[1] <= 28'($signed(state) * $signed({1'b0, gain[7:4]}));
      partial_product[2] <= 28'($signed(state) * $signed({1'b0, gain[11:8]}));
      partial_product[3] <= 28'($signed(state) * $signed(gain[13:12]));
    end
  end

  assign product_sum = 38'($signed(partial_product[0]))
                     + 38'($signed({partial_product[1], 4'd0}))
                     + 38'($signed({partial_product[2], 8'd0}))
                     + 38'($signed({partial_product[3], 12'd0}));

  // Only bits 37:22 of the product are ever used.
  always_ff @(posedge clk) begin
    if (clear)
      product <= '0;
    else
      product <= 16'(product_sum >>> 22);
  end

  for (genvar g = 0; g < 4; g++) begin : gen_correction
    logic [15:0] correction_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (clear)
        correction_copy <= '0;
      else
        correction_copy <= product;
    end

    assign correction[g] = correction_copy;
  end

endmodule
