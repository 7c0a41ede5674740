// ============================================================================
// tw_sram_head.sv : two-entry queue head after a crossing FIFO
// ============================================================================

module tw_sram_head #(
  parameter int WIDTH = 66
) (
  input  logic             clock,
  input  logic             reset,

  input  logic             push_valid,
  output logic             push_ready,
  input  logic [WIDTH-1:0] push_data,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic [WIDTH-1:0] entry [2];
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             read_slot;
  logic             write_slot;
  logic             push;

  // Ready and valid are flags of the next count, so a pop from the arbiter
  // never reaches the FIFO in the same cycle and the arbiter reads flops
  // only. A pop moves one pointer bit, not the data.
  assign push       = push_valid && push_ready;
  assign count_next = count - {1'b0, pop} + {1'b0, push};
  assign head_data  = entry[read_slot];

  always_ff @(posedge clock) begin
    if (reset) begin
      count      <= '0;
      push_ready <= 1'b1;
      head_valid <= 1'b0;
      read_slot  <= 1'b0;
      write_slot <= 1'b0;
    end else begin
      count      <= count_next;
      push_ready <= count_next != 2'd2;
      head_valid <= count_next != 2'd0;
      if (pop)  read_slot  <= !read_slot;
      if (push) write_slot <= !write_slot;
    end
  end

  always_ff @(posedge clock) begin
    if (push) entry[write_slot] <= push_data;
  end

endmodule
