// CRC-8 (x^8 + x^2 + x + 1, initial value zero) over a 24-bit field, MSB first.
module dpd_crc8 (
  input  logic [23:0] data,
  output logic [7:0]  crc
);

  always_comb begin
    crc = '0;
    for (int i = 23; i >= 0; i--) begin
      if (crc[7] ^ data[i])
        crc = {crc[6:0], 1'b0} ^ 8'h07;
      else
        crc = {crc[6:0], 1'b0};
    end
  end

endmodule
