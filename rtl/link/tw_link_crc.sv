// ============================================================================
// tw_link_crc.sv : CRC-32/MPEG-2 update for one 16-bit word
// ============================================================================

module tw_link_crc (
  input  logic [31:0] crc_in,
  input  logic [15:0] word,
  output logic [31:0] crc_out
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;

  always_comb begin
    crc_out = crc_in;
    for (int i = 15; i >= 0; i--) begin
      if (crc_out[31] ^ word[i]) crc_out = {crc_out[30:0], 1'b0} ^ POLYNOMIAL;
      else                       crc_out = {crc_out[30:0], 1'b0};
    end
  end

endmodule
