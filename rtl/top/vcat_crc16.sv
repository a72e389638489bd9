// CRC-16 of one 16-bit field, x^16+x^12+x^5+1, initial value 0

module vcat_crc16 (
  input  logic [15:0] data,
  output logic [15:0] crc
);

  always_comb begin
    logic feedback;
    crc = '0;
    for (int i = 15; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
  end

endmodule
