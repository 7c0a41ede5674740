// ============================================================================
// tw_echo_complete.sv : zero completion of echoes cut by a link reset
// ============================================================================

module tw_echo_complete
  import tw_pkg::*;
(
  input  logic        clock,
  input  logic        reset,

  // ---------------------------------------------------------------- from the link receiver
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [63:0] in_header,
  input  logic        in_abort,

  // ---------------------------------------------------------------- to burst timing and the compressor
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_first,
  output logic        out_last,
  output logic [63:0] out_header,

  output logic        replaced
);

  localparam logic [11:0] LAST_SAMPLE = 12'(ECHO_SAMPLES - 1);

  logic        in_echo;
  logic        filling;
  logic [11:0] count;
  logic        transfer;

  // The link side is held while zeros are sent, and in the abort cycle, so
  // the next echo cannot start inside the one being completed.
  assign in_ready   = out_ready && !filling && !in_abort && !reset;
  assign out_valid  = !reset && (filling || (in_valid && !in_abort));
  assign out_data   = filling ? 32'd0 : in_data;
  assign out_first  = !filling && in_first;
  assign out_last   = filling ? count == LAST_SAMPLE : in_last;
  assign out_header = in_header;
  assign transfer   = out_valid && out_ready;

  always_ff @(posedge clock) begin
    replaced <= 1'b0;

    if (reset) begin
      in_echo <= 1'b0;
      filling <= 1'b0;
      count   <= '0;
    end else if (in_abort && in_echo && !filling) begin
      filling  <= 1'b1;
      replaced <= 1'b1;
    end else if (transfer) begin
      count   <= out_first ? 12'd1 : count + 12'd1;
      in_echo <= (in_echo || out_first) && !out_last;
      if (out_last) filling <= 1'b0;
    end
  end

endmodule
