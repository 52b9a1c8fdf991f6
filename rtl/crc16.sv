// CRC-16/CCITT update over one 16-bit word, most significant bit first
module crc16 (
  input  logic [15:0] crc_in,
  input  logic [15:0] data,
  output logic [15:0] crc_out
);

  always_comb begin
    crc_out = crc_in;
    for (int i = 15; i >= 0; i--) begin
      crc_out = {crc_out[14:0], 1'b0} ^ ((crc_out[15] ^ data[i]) ? 16'h1021 : 16'h0000);
    end
  end

endmodule
