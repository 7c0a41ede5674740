// ============================================================================
// tw_focuser_stage.sv : two-lane radix-2 delay-feedback stage
// ============================================================================

module tw_focuser_stage
  import tw_focuser_pkg::*;
#(
  parameter int DEPTH  = 64,
  parameter bit SCALED = 1'b0
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             in_valid,
  input  logic [1:0][35:0] in_data,

  output logic             out_valid,
  output logic [1:0][35:0] out_data
);

  generate
    if (DEPTH == 0) begin : g_cross

      // ------------------------------------------------------------ pair within one transfer
      // Only lane 0 of the butterfly is used
      /* verilator lint_off UNUSEDSIGNAL */
      logic [1:0][35:0] sum, difference;
      /* verilator lint_on UNUSEDSIGNAL */

      tw_focuser_butterfly #(.SCALED(SCALED)) butterfly (
        .clk,
        .p({36'd0, in_data[0]}), .q({36'd0, in_data[1]}), .take(1'b1),
        .sum_other('0), .difference_other('0),
        .sum, .difference
      );

      always_ff @(posedge clk) begin
        out_data[0] <= sum[0];
        out_data[1] <= difference[0];
        out_valid   <= in_valid && !reset;
      end

    end else if (DEPTH == 1) begin : g_single

      // ------------------------------------------------------------ pairs of consecutive inputs, one adder a part
      // A pair is held when its second sample arrives. The sum is formed in
      // the next clock and the difference in the clock after, by the same
      // carry chain, and each leaves one clock later through its select.
      // Pairs arrive at least two clocks apart, so the held pair stays until
      // its difference is formed.
      if (SCALED) begin : g_unsupported
        $error("tw_focuser_stage: a stage of depth 1 must be unscaled");
      end

      logic             pairing, adding, subtracting, formed;
      logic [1:0][35:0] earlier, left, right;

      always_ff @(posedge clk) begin
        if (reset) begin
          pairing     <= 1'b0;
          adding      <= 1'b0;
          subtracting <= 1'b0;
          formed      <= 1'b0;
          out_valid   <= 1'b0;
        end else begin
          if (in_valid) pairing <= !pairing;
          adding      <= in_valid && pairing;
          subtracting <= adding;
          formed      <= adding || subtracting;
          out_valid   <= formed;
        end

        if (in_valid && !pairing) earlier <= in_data;
        if (in_valid &&  pairing) begin
          left  <= earlier;
          right <= in_data;
        end
      end

      for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        for (genvar part = 0; part < 2; part++) begin : g_part
          localparam int TOP = 18 * part + 17;

          logic signed [18:0] total_next, total;
          logic               forced, chosen;

          // p - q as p + ~q + 1, so that one chain serves both
          assign total_next = 19'($signed(left[lane][TOP -: 18]))
                              + (19'($signed(right[lane][TOP -: 18])) ^ {19{!adding}}) + 19'(!adding);

          always_ff @(posedge clk) begin
            total  <= total_next;
            forced <= overflows(total_next[18:17]);
            chosen <= !falls_below(total_next[18:17]);
            out_data[lane][TOP -: 18] <= pick(total, 18'd0, forced, chosen);
          end
        end
      end

    end else begin : g_feedback

      // ------------------------------------------------------------ block position
      // The differences of a block leave right after its last input, so a
      // frame drains without further input. Stages of depth 2 and 4 hold
      // their delays in shift registers and start the emission one clock
      // later, after the last difference is in place.
      localparam bit SHIFTED    = DEPTH <= 4;
      localparam int COUNT_BITS = $clog2(2 * DEPTH);
      localparam int SLOT_BITS  = $clog2(DEPTH);
      localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(DEPTH - 1);

      logic [COUNT_BITS-1:0] count;
      logic [SLOT_BITS-1:0]  in_slot, emit_slot;
      logic                  emitting, finishing, fly, keep;

      assign in_slot = SLOT_BITS'(count);
      assign fly     = in_valid && count[COUNT_BITS-1];
      assign keep    = in_valid && !count[COUNT_BITS-1];

      always_ff @(posedge clk) begin
        if (reset) begin
          count     <= '0;
          emitting  <= 1'b0;
          finishing <= 1'b0;
          emit_slot <= '0;
        end else begin
          if (in_valid) count <= count + 1'b1;
          finishing <= in_valid && &count;

          if (emitting) begin
            emit_slot <= emit_slot + 1'b1;
            if (emit_slot == LAST_SLOT) emitting <= 1'b0;
          end

          if (SHIFTED ? finishing : in_valid && &count) begin
            emitting  <= 1'b1;
            emit_slot <= '0;
          end
        end
      end

      if (SHIFTED) begin : g_shift

        // ---------------------------------------------------------- delays in shift registers
        // Every input shifts the input line, so at a second-half input its
        // head is the input DEPTH places earlier. The differences enter their
        // own line one clock after their input, and every difference or
        // emission shifts it. Within a block the differences all enter before
        // the first leaves, and the next block's first difference enters
        // after the last has left, so neither line needs a slot address.
        logic [DEPTH-1:0][1:0][35:0] inputs, differences;
        logic [1:0][35:0]            sum, difference;
        logic                        late_fly;

        always_ff @(posedge clk) begin
          late_fly <= !reset && fly;

          if (in_valid) inputs <= {in_data, inputs[DEPTH-1:1]};
          if (late_fly || emitting) differences <= {difference, differences[DEPTH-1:1]};

          out_data  <= sum;
          out_valid <= !reset && (late_fly || emitting);
        end

        tw_focuser_butterfly #(.SCALED(SCALED), .REGISTERED(1'b1)) butterfly (
          .clk,
          .p(inputs[0]), .q(in_data), .take(!reset && fly),
          .sum_other(differences[0]), .difference_other('0),
          .sum, .difference
        );

`ifndef SYNTHESIS
        // one shift of the difference line per clock
        always_ff @(posedge clk)
          if (!reset)
            assert (!(late_fly && emitting))
              else $fatal(1, "tw_focuser_stage: depth %0d difference entered during an emission", DEPTH);
`endif

        // keep and in_slot are used only by the memory form
        /* verilator lint_off UNUSEDSIGNAL */
        logic unused;
        assign unused = ^{keep, in_slot};
        /* verilator lint_on UNUSEDSIGNAL */

      end else begin : g_memory

        // ---------------------------------------------------------- delay memory with a registered read
        // The butterfly keeps its results and select terms in registers. It
        // works on the unregistered LUT RAM word in an unscaled stage of
        // depth 16. A scaled stage has two adders in series, the LUT RAM of
        // depth 32 needs a second bank, and the block RAM of depth 64 has a
        // slow output, so these are read through one or two registers first.
        // A difference is written two to four clocks after its read.
        // Successive accesses to one slot are at least DEPTH clocks apart,
        // except an emission read and the next block's write in the same
        // clock, which reads the old word as intended. The read slot follows
        // the half of the block, not in_valid, because no emission runs
        // during a second half.
        localparam int READS = (DEPTH >= 64) ? 2 : (DEPTH >= 32 || SCALED) ? 1 : 0;

        logic [1:0][35:0]     store [DEPTH];
        logic [1:0][35:0]     held, data, sum, difference;
        logic [SLOT_BITS-1:0] read_slot, late_slot;
        logic                 late_fly, late_keep, late_emit;

        // stage 0 is the unregistered read and the stage input
        logic [READS:0][1:0][35:0]     word_pipe, data_pipe;
        logic [READS:0][SLOT_BITS-1:0] slot_pipe;
        logic [READS:0]                fly_pipe, keep_pipe, emit_pipe;

        assign read_slot = count[COUNT_BITS-1] ? in_slot : emit_slot;

`ifndef SYNTHESIS
        // the read slot follows the half of the block
        always_ff @(posedge clk)
          if (!reset)
            assert (!(emitting && count[COUNT_BITS-1]))
              else $fatal(1, "tw_focuser_stage: depth %0d emission during a second half", DEPTH);
`endif

        assign word_pipe[0] = store[read_slot];
        assign data_pipe[0] = in_data;
        assign slot_pipe[0] = in_slot;
        assign fly_pipe[0]  = !reset && fly;
        assign keep_pipe[0] = !reset && keep;
        assign emit_pipe[0] = !reset && emitting;

        for (genvar stage = 1; stage <= READS; stage++) begin : g_read
          always_ff @(posedge clk) begin
            word_pipe[stage] <= word_pipe[stage-1];
            data_pipe[stage] <= data_pipe[stage-1];
            slot_pipe[stage] <= slot_pipe[stage-1];
            fly_pipe[stage]  <= !reset && fly_pipe[stage-1];
            keep_pipe[stage] <= !reset && keep_pipe[stage-1];
            emit_pipe[stage] <= !reset && emit_pipe[stage-1];
          end
        end

        always_ff @(posedge clk) begin
          held      <= word_pipe[READS];
          data      <= data_pipe[READS];
          late_slot <= slot_pipe[READS];
          late_fly  <= !reset && fly_pipe[READS];
          late_keep <= !reset && keep_pipe[READS];
          late_emit <= !reset && emit_pipe[READS];
        end

        tw_focuser_butterfly #(.SCALED(SCALED), .REGISTERED(1'b1)) butterfly (
          .clk,
          .p(word_pipe[READS]), .q(data_pipe[READS]), .take(fly_pipe[READS]),
          .sum_other(held), .difference_other(data),
          .sum, .difference
        );

        always_ff @(posedge clk) begin
          if (late_fly || late_keep) store[late_slot] <= difference;
          out_data  <= sum;
          out_valid <= !reset && (late_fly || late_emit);
        end

      end
    end
  endgenerate

endmodule

// ================================================================ butterfly with saturation and select
// The butterfly is kept in the file of its only user, so that the design's
// file lists need no new entry.
/* verilator lint_off DECLFILENAME */
module tw_focuser_butterfly
  import tw_focuser_pkg::*;
#(
  parameter bit SCALED     = 1'b0,
  parameter bit REGISTERED = 1'b0
) (
  // clk is used only by the registered form
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             clk,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [1:0][35:0] p,
  input  logic [1:0][35:0] q,
  input  logic             take,

  // ---------------------------------------------------------------- words passed when take was low
  input  logic [1:0][35:0] sum_other,
  input  logic [1:0][35:0] difference_other,

  output logic [1:0][35:0] sum,
  output logic [1:0][35:0] difference
);

  // ---------------------------------------------------------------- kept bits
  // A scaled sum keeps bits 19:1 of p + q + 1, which takes its rounding as
  // the carry in. A scaled difference is formed from it as
  // ((p + q + 1) >> 1) - q, because p - q + 1 in one step puts a LUT adder
  // layer in front of the carry chain.
  function automatic logic [18:0] added(input logic [17:0] left, input logic [17:0] right);
    logic signed [19:0] total;
    total = 20'($signed(left)) + 20'($signed(right)) + 20'(SCALED);
    return SCALED ? total[19:1] : total[18:0];
  endfunction

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar part = 0; part < 2; part++) begin : g_part
      localparam int TOP = 18 * part + 17;

      logic [18:0] total_next, spread_next, total, spread;
      logic        total_forced_next, total_chosen_next, spread_forced_next, spread_chosen_next;
      logic        total_forced, total_chosen, spread_forced, spread_chosen;

      assign total_next = added(p[lane][TOP -: 18], q[lane][TOP -: 18]);

      if (SCALED) begin : g_scaled
        // (p + q + 1) >> 1 of two 18-bit values lies in [-2^17, 2^17 - 1],
        // so a scaled sum never saturates.
        assign spread_next       = 19'($signed(total_next[17:0])) - 19'($signed(q[lane][TOP -: 18]));
        assign total_forced_next = 1'b0;
        assign total_chosen_next = take;
      end else begin : g_unscaled
        assign spread_next       = 19'($signed(p[lane][TOP -: 18])) - 19'($signed(q[lane][TOP -: 18]));
        assign total_forced_next = take && overflows(total_next[18:17]);
        assign total_chosen_next = take && !falls_below(total_next[18:17]);
      end

      assign spread_forced_next = take && overflows(spread_next[18:17]);
      assign spread_chosen_next = take && !falls_below(spread_next[18:17]);

      if (REGISTERED) begin : g_registered
        always_ff @(posedge clk) begin
          total         <= total_next;
          spread        <= spread_next;
          total_forced  <= total_forced_next;
          total_chosen  <= total_chosen_next;
          spread_forced <= spread_forced_next;
          spread_chosen <= spread_chosen_next;
        end
      end else begin : g_direct
        assign total         = total_next;
        assign spread        = spread_next;
        assign total_forced  = total_forced_next;
        assign total_chosen  = total_chosen_next;
        assign spread_forced = spread_forced_next;
        assign spread_chosen = spread_chosen_next;
      end

      assign sum[lane][TOP -: 18]        = pick(total, sum_other[lane][TOP -: 18], total_forced, total_chosen);
      assign difference[lane][TOP -: 18] = pick(spread, difference_other[lane][TOP -: 18],
                                                spread_forced, spread_chosen);
    end
  end

endmodule
/* verilator lint_on DECLFILENAME */
