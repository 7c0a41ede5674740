// ============================================================================
// tw_range_stage.sv : radix-2 delay-feedback butterfly stage
// ============================================================================

module tw_range_stage #(
  parameter int DEPTH  = 1024,
  parameter bit SCALED = 1'b0
) (
  input  logic        clock,
  input  logic        reset,
  input  logic        advance,

  input  logic        in_valid,
  input  logic [35:0] in_data,

  output logic        out_valid,
  output logic [35:0] out_data
);

  localparam int COUNT_BITS = $clog2(2 * DEPTH);
  localparam int SLOT_BITS  = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(DEPTH - 1);

  // ------------------------------------------------------------------------
  // Butterfly
  // ------------------------------------------------------------------------
  function automatic logic [17:0] limit(input logic signed [19:0] value);
    if (value[19:17] == 3'b000 || value[19:17] == 3'b111) return value[17:0];
    else                                                 return {value[19], {17{~value[19]}}};
  endfunction

  function automatic logic [17:0] combine(input logic [17:0] left, input logic [17:0] right,
                                          input logic subtract);
    logic signed [19:0] sum;
    if (subtract) sum = 20'($signed(left)) - 20'($signed(right));
    else          sum = 20'($signed(left)) + 20'($signed(right));
    if (SCALED) sum = (sum + 20'sd1) >>> 1;
    return limit(sum);
  endfunction

  function automatic logic [71:0] butterfly(input logic [35:0] p, input logic [35:0] q);
    return {combine(p[35:18], q[35:18], 1'b0), combine(p[17:0], q[17:0], 1'b0),
            combine(p[35:18], q[35:18], 1'b1), combine(p[17:0], q[17:0], 1'b1)};
  endfunction

  // ------------------------------------------------------------------------
  // Block position and emission of stored differences
  // ------------------------------------------------------------------------
  // The differences of a block are sent without waiting for the next block,
  // so a frame leaves the stage even when no further input follows. A new
  // first-half sample only ever lands in a slot that has already been sent.
  logic [COUNT_BITS-1:0] in_count;
  logic                  emitting;
  logic [SLOT_BITS-1:0]  emit_slot;

  logic                  second_half, do_fly, do_store;
  logic [SLOT_BITS-1:0]  in_slot;

  assign second_half = in_count[COUNT_BITS-1];
  assign in_slot     = SLOT_BITS'(in_count) & LAST_SLOT;
  assign do_fly      = in_valid && second_half;
  assign do_store    = in_valid && !second_half;

  always_ff @(posedge clock)
    if (reset) begin
      in_count  <= '0;
      emitting  <= 1'b0;
      emit_slot <= '0;
    end else if (advance) begin
      if (in_valid) in_count <= in_count + 1'b1;

      if (emitting) begin
        emit_slot <= emit_slot + 1'b1;
        if (emit_slot == LAST_SLOT) emitting <= 1'b0;
      end

      if (in_valid && &in_count) begin
        emitting  <= 1'b1;
        emit_slot <= '0;
      end
    end

  generate
    if (DEPTH <= 16) begin : g_registers

      // ----------------------------------------------------------------------
      // Short delay, read without a register
      // ----------------------------------------------------------------------
      logic [35:0] store [DEPTH];
      logic [35:0] held;
      logic [71:0] result;

      assign held   = store[do_fly ? in_slot : emit_slot];
      assign result = butterfly(held, in_data);

      always_ff @(posedge clock)
        if (advance) begin
          if (do_fly || do_store) store[in_slot] <= do_fly ? result[35:0] : in_data;
          out_data <= do_fly ? result[71:36] : held;
        end

      always_ff @(posedge clock)
        if (reset)        out_valid <= 1'b0;
        else if (advance) out_valid <= do_fly || emitting;

    end else begin : g_memory

      // ----------------------------------------------------------------------
      // Delay memory with a registered read and a write two cycles later
      // ----------------------------------------------------------------------
      // Writes trail the read of their decision by two cycles. A slot is read
      // again at least DEPTH cycles after its write, so DEPTH of 4 or more
      // never reads a slot while its write is still in flight.
      // A slot is never read and written in the same cycle, so the
      // block needs no collision logic.
      (* no_rw_check *) logic [35:0] store [DEPTH];
      logic [35:0]          read_data, held;
      logic [SLOT_BITS-1:0] read_slot;
      logic [1:0]           fly_pipe, store_pipe, emit_pipe;
      logic [35:0]          data_pipe [2];
      logic [SLOT_BITS-1:0] slot_pipe [2];
      logic [71:0]          result;

      assign read_slot = do_fly ? in_slot : emit_slot;

      always_ff @(posedge clock)
        if (advance) read_data <= store[read_slot];

      always_ff @(posedge clock)
        if (advance) begin
          held         <= read_data;
          data_pipe[0] <= in_data;
          data_pipe[1] <= data_pipe[0];
          slot_pipe[0] <= in_slot;
          slot_pipe[1] <= slot_pipe[0];
        end

      always_ff @(posedge clock)
        if (reset) begin
          fly_pipe   <= '0;
          store_pipe <= '0;
          emit_pipe  <= '0;
        end else if (advance) begin
          fly_pipe   <= {fly_pipe[0], do_fly};
          store_pipe <= {store_pipe[0], do_store};
          emit_pipe  <= {emit_pipe[0], emitting};
        end

      assign result = butterfly(held, data_pipe[1]);

      always_ff @(posedge clock)
        if (advance) begin
          if (fly_pipe[1] || store_pipe[1])
            store[slot_pipe[1]] <= fly_pipe[1] ? result[35:0] : data_pipe[1];
          out_data <= fly_pipe[1] ? result[71:36] : held;
        end

      always_ff @(posedge clock)
        if (reset)        out_valid <= 1'b0;
        else if (advance) out_valid <= fly_pipe[1] || emit_pipe[1];

`ifndef SYNTHESIS
      // read against the two writes still in flight
      always_ff @(posedge clock)
        if (!reset && advance && (do_fly || emitting) &&
            (((fly_pipe[0] || store_pipe[0]) && slot_pipe[0] == read_slot) ||
             ((fly_pipe[1] || store_pipe[1]) && slot_pipe[1] == read_slot)))
          $fatal(1, "tw_range_stage: slot %0d read while its write is pending", read_slot);
`endif

    end
  endgenerate

endmodule
