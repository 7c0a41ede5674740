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
  logic        cut;
  logic        zero;
  logic [11:0] count;
  logic [63:0] held_header;
  logic        transfer;

  // A flush takes back a sample that is offered but not taken, a cycle
  // before the reader's abort, and the reader sends no abort at all for a
  // first sample. Burst timing may already have decided on the header, so
  // a withdrawn sample is completed like a cut one, from sample 0 for a
  // first sample. The sample stays offered, as a zero.
  assign withdrawn = offered && !in_valid && !filling;
  assign cut       = in_abort && in_echo && !filling;
  assign zero      = filling || withdrawn || cut;

  // The link side is held while zeros are sent, and in the abort cycle, so
  // the next echo cannot start inside the one being completed.
  assign in_ready   = out_ready && !zero && !in_abort && !reset;
  assign out_valid  = !reset && (zero || (in_valid && !in_abort));
  assign out_data   = zero ? 32'd0 : in_data;
  assign out_first  = zero ? (filling ? count == 12'd0 : !in_echo) : in_first;
  assign out_last   = zero ? (filling || in_echo) && count == LAST_SAMPLE : in_last;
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
      offered <= out_valid && !out_ready;

      if (transfer) begin
        count   <= out_first ? 12'd1 : count + 12'd1;
        in_echo <= (in_echo || out_first) && !out_last;
      end
      if (withdrawn && !in_echo && !transfer) count <= '0;

      if (zero && !filling)         filling <= !(transfer && out_last);
      else if (transfer && out_last) filling <= 1'b0;
    end
  end

endmodule
