// ============================================================================
// tw_eth_async_fifo.sv : gray-pointer descriptor FIFO between two clocks
// ============================================================================

module tw_eth_async_fifo #(
  parameter int WIDTH      = 16,
  parameter int DEPTH_LOG2 = 2
) (
  input  logic             write_clock,
  input  logic             write_reset,
  input  logic             push,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,

  input  logic             read_clock,
  input  logic             read_reset,
  input  logic             pop,
  output logic [WIDTH-1:0] read_data,
  output logic             empty
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0]    entries [DEPTH];
  logic [DEPTH_LOG2:0] write_binary, write_gray, read_binary, read_gray;
  logic [DEPTH_LOG2:0] read_gray_sync, write_gray_sync;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] to_binary(input logic [DEPTH_LOG2:0] value);
    logic [DEPTH_LOG2:0] result;
    result[DEPTH_LOG2] = value[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // ---------------------------------------------------------------- write side
  logic [DEPTH_LOG2:0] write_level;

  assign write_level = write_binary - to_binary(read_gray_sync);
  assign full        = write_level[DEPTH_LOG2];

  tw_sync #(.WIDTH(DEPTH_LOG2 + 1)) read_pointer_sync (
    .clock    (write_clock),
    .reset_n  (!write_reset),
    .data_in  (read_gray),
    .data_out (read_gray_sync)
  );

  always_ff @(posedge write_clock)
    if (push && !full) entries[write_binary[DEPTH_LOG2-1:0]] <= write_data;

  always_ff @(posedge write_clock or posedge write_reset)
    if (write_reset) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (push && !full) begin
      write_binary <= write_binary + 1'b1;
      write_gray   <= to_gray(write_binary + 1'b1);
    end

  // ---------------------------------------------------------------- read side
  // The entry is read straight from the write side's storage. It is written
  // on the same edge as the pointer that announces it, and that pointer
  // takes two read clocks to arrive, so the entry is stable when used.
  assign empty     = read_gray == write_gray_sync;
  assign read_data = entries[read_binary[DEPTH_LOG2-1:0]];

  tw_sync #(.WIDTH(DEPTH_LOG2 + 1)) write_pointer_sync (
    .clock    (read_clock),
    .reset_n  (!read_reset),
    .data_in  (write_gray),
    .data_out (write_gray_sync)
  );

  always_ff @(posedge read_clock or posedge read_reset)
    if (read_reset) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (pop && !empty) begin
      read_binary <= read_binary + 1'b1;
      read_gray   <= to_gray(read_binary + 1'b1);
    end

endmodule
