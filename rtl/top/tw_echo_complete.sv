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
  output logic        out_abort
);

  localparam logic [11:0] LAST_SAMPLE = 12'(ECHO_SAMPLES - 1);

  logic        in_echo;
  logic        filling;
  logic        offered;
  logic        withdrawn;
  logic        zero;
  logic [11:0] count;
  logic [63:0] held_header;
  logic        transfer;

  // A flush can take back a first sample that was offered but not taken,
  // and the reader sends no abort for it. Burst timing may already have
  // decided on its header, so the echo is completed from sample 0.
  assign withdrawn = offered && !in_valid;
  assign zero      = filling || withdrawn;

  // The link side is held while zeros are sent, and in the abort cycle, so
  // the next echo cannot start inside the one being completed.
  assign in_ready   = out_ready && !zero && !in_abort && !reset;
  assign out_valid  = !reset && (zero || (in_valid && !in_abort));
  assign out_data   = zero ? 32'd0 : in_data;
  assign out_first  = filling ? count == 12'd0 : withdrawn || in_first;
  assign out_last   = filling ? count == LAST_SAMPLE : !withdrawn && in_last;
  assign out_header = zero ? held_header : in_header;
  assign out_abort  = zero;
  assign transfer   = out_valid && out_ready;

  always_ff @(posedge clock) begin
    if (!zero) held_header <= in_header;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      in_echo <= 1'b0;
      filling <= 1'b0;
      offered <= 1'b0;
      count   <= '0;
    end else begin
      offered <= out_valid && out_first && !out_ready;

      if (withdrawn && !filling) begin
        filling <= 1'b1;
        count   <= transfer ? 12'd1 : 12'd0;
        in_echo <= transfer;
      end else if (in_abort && in_echo && !filling) begin
        filling <= 1'b1;
      end else if (transfer) begin
        count   <= out_first ? 12'd1 : count + 12'd1;
        in_echo <= (in_echo || out_first) && !out_last;
        if (out_last) filling <= 1'b0;
      end
    end
  end

endmodule
