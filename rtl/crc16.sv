module crc16 (
  input  logic [15:0] crc_in,
  input  logic [31:0] data,
  output logic [15:0] crc_out
);

  always_comb begin
    crc_out = crc_in;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      if (crc_out[15] ^ data[bit_index]) begin
        crc_out = {crc_out[14:0], 1'b0} ^ 16'h1021;
      end else begin
        crc_out = {crc_out[14:0], 1'b0};
      end
    end
  end

endmodule
