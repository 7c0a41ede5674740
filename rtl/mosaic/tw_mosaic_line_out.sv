// ============================================================================
// tw_mosaic_line_out.sv : log codes, line buffer and image line stream
// ============================================================================

module tw_mosaic_line_out
(
  input  logic         clock,
  input  logic         reset,
  input  logic [7:0]   output_offset,

  input  logic         readout_valid,
  input  logic [35:0]  readout_data,
  input  logic         reserve,
  input  logic [5:0]   release_count,
  output logic         credit,

  input  logic         header_push,
  input  logic [127:0] header_data,
  output logic         header_space,

  output logic         line_valid,
  input  logic         line_ready,
  output logic [7:0]   line_data,
  output logic         line_first,
  output logic         line_last,
  output logic [127:0] line_header
);

  localparam int BUFFER_BITS = 12;
  localparam logic [11:0] LAST_COLUMN = 12'(tw_pkg::RANGE_BINS - 1);

  // ==========================================================================
  // Log code pipeline
  // ==========================================================================
  logic        power_valid;
  logic [35:0] power, shifted;
  logic        top_valid, top_zero;
  logic        split_valid, split_zero;
  logic [5:0]  leading, exponent;
  logic [2:0]  mantissa;
  logic        code_valid;
  logic [7:0]  code;

  function automatic logic [5:0] leading_one(input logic [35:0] value);
    leading_one = '0;
    for (int bit_index = 1; bit_index < 36; bit_index++)
      if (value[bit_index]) leading_one = 6'(bit_index);
  endfunction

  // three bits below the leading one, zero-filled under bit 3
  function automatic logic [2:0] below_leading(input logic [35:0] value, input logic [5:0] top);
    below_leading = 3'({value, 3'b000} >> top);
  endfunction

  logic signed [9:0] level;
  assign level = $signed({1'b0, exponent, mantissa}) - $signed({2'b00, output_offset});

  always_ff @(posedge clock) begin
    if (reset) begin
      power_valid <= 1'b0;
      top_valid   <= 1'b0;
      split_valid <= 1'b0;
      code_valid  <= 1'b0;
    end else begin
      power_valid <= readout_valid;
      top_valid   <= power_valid;
      split_valid <= top_valid;
      code_valid  <= split_valid;
    end
    power      <= readout_data;
    shifted    <= power;
    top_zero   <= power == '0;
    leading    <= leading_one(power);
    split_zero <= top_zero;
    exponent   <= leading;
    mantissa   <= below_leading(shifted, leading);
    if (split_zero || level < 0) code <= 8'd0;
    else if (level > 255)        code <= 8'd255;
    else                         code <= level[7:0];
  end

  // ==========================================================================
  // Line buffer
  // ==========================================================================
  // Every readout read reserves its place before it is issued, because read
  // responses cannot be held back. Reads lost in a ring flush give their
  // places back.
  logic [7:0]             buffer [2**BUFFER_BITS];
  logic [BUFFER_BITS:0]   write_pointer, read_pointer, reserved, reserved_next;
  logic                   fetch, pop, out_valid;
  logic [7:0]             out_data;

  assign reserved_next = reserved + 13'(reserve) - 13'(pop) - 13'(release_count);
  assign pop    = line_valid && line_ready;
  assign fetch  = (!out_valid || pop) && write_pointer != read_pointer;

  always_ff @(posedge clock) begin
    if (code_valid) buffer[write_pointer[BUFFER_BITS-1:0]] <= code;
    if (fetch)      out_data <= buffer[read_pointer[BUFFER_BITS-1:0]];
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      reserved      <= '0;
      credit        <= 1'b1;
      out_valid     <= 1'b0;
    end else begin
      if (code_valid) write_pointer <= write_pointer + 1'b1;
      if (fetch)      read_pointer  <= read_pointer + 1'b1;
      reserved  <= reserved_next;
      credit    <= reserved_next < 13'(2**BUFFER_BITS);
      out_valid <= fetch || (out_valid && !pop);
    end
  end

  // ==========================================================================
  // Header queue and line stream
  // ==========================================================================
  // Two headers are cheaper in registers than in LUT RAM
  (* ram_style = "logic" *)
  logic [127:0] headers [2];
  logic         header_write, header_read;
  logic [1:0]   header_count;
  logic [11:0]  column;

  assign header_space = header_count != 2'd2;
  assign line_valid   = !reset && out_valid && header_count != 2'd0;
  assign line_data    = out_data;
  assign line_first   = column == '0;
  assign line_last    = column == LAST_COLUMN;
  assign line_header  = headers[header_read];

  always_ff @(posedge clock) begin
    if (header_push) headers[header_write] <= header_data;
    if (reset) begin
      header_write <= 1'b0;
      header_read  <= 1'b0;
      header_count <= '0;
      column       <= '0;
    end else begin
      if (header_push) header_write <= !header_write;
      if (pop) column <= line_last ? '0 : column + 1'b1;
      if (pop && line_last) header_read <= !header_read;
      header_count <= header_count + 2'(header_push) - 2'(pop && line_last);
    end
  end

endmodule
