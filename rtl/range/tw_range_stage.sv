// ============================================================================
// tw_range_stage.sv : radix-2 delay-feedback butterfly stage
// ============================================================================

module tw_range_stage #(
  parameter int DEPTH  = 1024,
  parameter bit SCALED = 1'b0,
  // 0 when the inputs are known never to take a result past 18 bits
  parameter bit SATURATES = 1'b1,
  // count inputs here rather than take the position from in_index
  parameter bit COUNT  = 1'b1
) (
  input  logic        clock,
  input  logic        reset,
  input  logic        advance,

  input  logic        in_valid,
  input  logic [35:0] in_data,
  // only the low log2(2 D) bits are used, and none when counting here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] in_index,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        out_valid,
  output logic [35:0] out_data,
  output logic [11:0] out_index
);

  localparam int COUNT_BITS = $clog2(2 * DEPTH);
  localparam int SLOT_BITS  = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(DEPTH - 1);

  // ------------------------------------------------------------------------
  // Block position and emission of stored differences
  // ------------------------------------------------------------------------
  // The differences of a block are sent without waiting for the next block,
  // so a frame leaves the stage even when no further input follows. A new
  // first-half sample only ever lands in a slot that has already been sent.
  // The position of an input is its upstream unit's output position, whose
  // low bits repeat with the block of this stage. out_index gives the
  // position of each output within the output block of 2 D, sums first.
  logic [COUNT_BITS-1:0] in_count, leaving_index;
  logic                  emitting;
  logic [SLOT_BITS-1:0]  emit_slot, read_slot;

  logic                  second_half, do_fly, do_store;
  logic [SLOT_BITS-1:0]  in_slot;

  // emit_slot also steps on every butterfly, so it equals in_slot through the
  // second half and wraps to 0 just as the differences start to leave. The
  // read address then comes straight from a register, and the last slot
  // marks both the end of a block and the end of its emission.
  assign second_half = in_count[COUNT_BITS-1];
  assign in_slot     = SLOT_BITS'(in_count) & LAST_SLOT;
  assign do_fly      = in_valid && second_half;
  assign do_store    = in_valid && !second_half;
  assign read_slot   = emit_slot & LAST_SLOT;

  generate
    if (DEPTH == 1) begin : g_single
      assign leaving_index = !do_fly;
    end else begin : g_block
      assign leaving_index = {!do_fly, read_slot};
    end

    if (COUNT) begin : g_count
      always_ff @(posedge clock)
        if (reset)                    in_count <= '0;
        else if (advance && in_valid) in_count <= in_count + 1'b1;
    end else begin : g_follow
      assign in_count = in_index[COUNT_BITS-1:0];
    end
  endgenerate

  always_ff @(posedge clock)
    if (reset) begin
      emitting  <= 1'b0;
      emit_slot <= '0;
    end else if (advance) begin
      if (do_fly || emitting) emit_slot <= emit_slot + 1'b1;
      if (read_slot == LAST_SLOT) emitting <= do_fly;
    end

  // ------------------------------------------------------------------------
  // Butterfly
  // ------------------------------------------------------------------------
  // held is the stored sample p and fresh the new sample q. When the stage
  // does not fly, leaving is held and stored is fresh. The selection of
  // leaving is folded into the sum chain: q is dropped from an unscaled sum,
  // and a scaled sum adds p to itself and halves.
  logic        fly_now;
  logic [35:0] held, fresh_now, leaving, stored;
  // p = 2^17 - 1 and q = -2^17 per part, used by scaled stages only
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]  held_top, fresh_bottom;
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [17:0] limit(input logic [18:0] value);
    if (value[18] == value[17]) return value[17:0];
    else                        return {value[18], {17{~value[18]}}};
  endfunction

  // Both parts run in one chain of two segments, I above Q.
  logic [37:0] p_wide, q_wide;
  // the halved sum drops bit 0 of each segment, a stage without limits the sign
  /* verilator lint_off UNUSEDSIGNAL */
  logic [37:0] sum, difference;
  /* verilator lint_on UNUSEDSIGNAL */

  assign p_wide = {held[35], held[35:18], held[17], held[17:0]};
  assign q_wide = {fresh_now[35], fresh_now[35:18], fresh_now[17], fresh_now[17:0]};

  tw_range_chain #(
    .WIDTH     (19),
    .SEGMENTS  (2),
    .PROPAGATE (8'h99),
    .GENERATE  (4'hA),
    .CARRY     (1'b1)
  ) difference_chain (
    .a        (p_wide),
    .b        (q_wide),
    .c        ('0),
    .carry_in ('0),
    .sum      (difference)
  );

  generate
    if (SCALED) begin : g_scaled
      logic [1:0] round_up;

      // p + q + 1, or p + p + 1 when not flying. (p + q + 1) >>> 1 of two
      // 18-bit values lies in [-2^17, 2^17 - 1], so it needs no limit.
      tw_range_chain #(
        .WIDTH     (19),
        .SEGMENTS  (2),
        .PROPAGATE (8'h60),
        .GENERATE  (4'hA),
        .CARRY     (1'b1)
      ) sum_chain (
        .a        (p_wide),
        .b        (q_wide),
        .c        ({38{fly_now}}),
        .carry_in ('0),
        .sum      (sum)
      );

      assign leaving = {sum[37:20], sum[18:1]};

      // (d >>> 1) + d[0], or q when not flying. Only p = 2^17 - 1 with
      // q = -2^17 would overflow, so that increment is dropped and 2^17 - 1
      // remains. The case is found from p and q, so that the increment does
      // not wait for the difference chain.
      always_comb
        for (int part = 0; part < 2; part++)
          round_up[part] = fly_now && (held[18*part] ^ fresh_now[18*part]) &&
                           !(SATURATES && held_top[part] && fresh_bottom[part]);

      tw_range_chain #(
        .WIDTH     (18),
        .SEGMENTS  (2),
        .PROPAGATE (8'hAC),
        .GENERATE  (4'h0),
        .CARRY_PIN (1'b1)
      ) round_chain (
        .a        ({difference[37:20], difference[18:1]}),
        .b        (fresh_now),
        .c        ({36{fly_now}}),
        .carry_in (round_up),
        .sum      (stored)
      );

    end else begin : g_unscaled

      // p + q, or p alone when not flying
      tw_range_chain #(
        .WIDTH     (19),
        .SEGMENTS  (2),
        .PROPAGATE (8'h6A),
        .GENERATE  (4'hA)
      ) sum_chain (
        .a        (p_wide),
        .b        (q_wide),
        .c        ({38{fly_now}}),
        .carry_in ('0),
        .sum      (sum)
      );

      if (!SATURATES) begin : g_unlimited
        assign leaving = {sum[36:19], sum[17:0]};
        assign stored  = fly_now ? {difference[36:19], difference[17:0]} : fresh_now;
      end else begin : g_limited
        assign leaving = {limit(sum[37:19]), limit(sum[18:0])};
        assign stored  = fly_now ? {limit(difference[37:19]), limit(difference[18:0])} : fresh_now;
      end
    end
  endgenerate

  // A scaled stage rounds its difference in a second chain, which leaves
  // no time for an unregistered read, so only D of 2 or less reads that way.
  generate
    if (DEPTH <= (SCALED ? 2 : 16)) begin : g_registers

      // ----------------------------------------------------------------------
      // Short delay, read without a register
      // ----------------------------------------------------------------------
      logic [35:0] store [DEPTH];

      assign held      = store[read_slot];
      assign fly_now   = do_fly;
      assign fresh_now = in_data;

      always_comb
        for (int part = 0; part < 2; part++) begin
          held_top[part]     = held[18*part +: 18] == 18'h1FFFF;
          fresh_bottom[part] = fresh_now[18*part +: 18] == 18'h20000;
        end

      always_ff @(posedge clock)
        if (advance) begin
          if (do_fly || do_store) store[in_slot] <= stored;
          out_data  <= leaving;
          out_index <= 12'(leaving_index);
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
      logic [35:0]           read_data;
      logic [1:0]            fly_pipe, store_pipe, emit_pipe;
      logic [35:0]           data_pipe  [2];
      logic [SLOT_BITS-1:0]  slot_pipe  [2];
      logic [COUNT_BITS-1:0] index_pipe [2];

      always_ff @(posedge clock)
        if (advance) read_data <= store[read_slot];

      always_ff @(posedge clock)
        if (advance) begin
          held         <= read_data;
          data_pipe[0] <= in_data;
          data_pipe[1] <= data_pipe[0];
          for (int part = 0; part < 2; part++)
            fresh_bottom[part] <= data_pipe[0][18*part +: 18] == 18'h20000;
          slot_pipe[0]  <= in_slot;
          slot_pipe[1]  <= slot_pipe[0];
          index_pipe[0] <= leaving_index;
          index_pipe[1] <= index_pipe[0];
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

      assign fly_now   = fly_pipe[1];
      assign fresh_now = data_pipe[1];

      // a block read leaves no time for a compare before the register
      always_comb
        for (int part = 0; part < 2; part++)
          held_top[part] = held[18*part +: 18] == 18'h1FFFF;

      always_ff @(posedge clock)
        if (advance) begin
          if (fly_pipe[1] || store_pipe[1]) store[slot_pipe[1]] <= stored;
          out_data  <= leaving;
          out_index <= 12'(index_pipe[1]);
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

`ifndef SYNTHESIS
  // ------------------------------------------------------------------------
  // Simulation checks
  // ------------------------------------------------------------------------
  // a stage without limits must never need one
  logic [3:0] overflow;

  always_comb
    for (int part = 0; part < 2; part++) begin
      overflow[part]     = SCALED ? held_top[part] && fresh_bottom[part]
                                  : sum[19*part+18] != sum[19*part+17];
      overflow[part + 2] = !SCALED && difference[19*part+18] != difference[19*part+17];
    end

  always_ff @(posedge clock)
    if (!reset && advance && fly_now && !SATURATES && overflow != '0)
      $fatal(1, "tw_range_stage: a stage without limits needs one");

  always_ff @(posedge clock)
    if (!reset && advance && do_fly && read_slot != in_slot)
      $fatal(1, "tw_range_stage: butterfly reads slot %0d for input slot %0d", read_slot, in_slot);
`endif

endmodule
