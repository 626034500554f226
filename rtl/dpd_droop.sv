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
  logic [14:0]      gain_extended;
  logic [2:0]       digit_bits;
  logic [6:0][24:0] row_next;
  logic [6:0][24:0] row;
  logic [6:0]       negate_next;
  logic [6:0]       negate;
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
  // Radix-4 Booth rows: row r is d x s with d = -2g[2r+1] + g[2r] + g[2r-1]
  // in -2..2. A negative row is stored inverted and its +1 kept aside.
  assign gain_extended = {gain, 1'b0};

  always_comb begin
    for (int r = 0; r < 7; r++) begin
      digit_bits = {gain_extended[2*r+2], gain_extended[2*r+1], gain_extended[2*r]};
      case (digit_bits)
        3'b001, 3'b010: row_next[r] = 25'(signed'(state));
        3'b011: row_next[r] = {state, 1'b0};
        3'b100: row_next[r] = ~{state, 1'b0};
        3'b101, 3'b110: row_next[r] = ~25'(signed'(state));
        default: row_next[r] = '0;
      endcase
      negate_next[r] = digit_bits[2] && digit_bits != 3'b111;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      row <= '0;
      negate <= '0;
    end else begin
      row <= row_next;
      negate <= negate_next;
    end
  end

  always_comb begin
    product_sum = '0;
    for (int r = 0; r < 7; r++)
      product_sum = product_sum + (38'($signed(row[r])) << (2 * r)) + (38'(negate[r]) << (2 * r));
  end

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
