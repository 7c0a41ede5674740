// ============================================================================
// tw_focuser_stage.sv : two-lane radix-2 delay-feedback stage
// ============================================================================

module tw_focuser_stage #(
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

  // ---------------------------------------------------------------- butterfly
  // A scaled stage keeps bits 19:1 of the sum and an unscaled one bits 18:0.
  // The result overflows 18 bits only when the top two kept bits differ.
  function automatic logic [17:0] combine(input logic [17:0] left, input logic [17:0] right,
                                          input logic subtract, input logic halve);
    logic signed [19:0] total;
    logic [18:0]        kept;
    total = subtract ? 20'($signed(left)) - 20'($signed(right))
                     : 20'($signed(left)) + 20'($signed(right));
    total = total + 20'(halve);
    kept  = halve ? total[19:1] : total[18:0];
    if (kept[18] == kept[17]) return kept[17:0];
    else                      return kept[18] ? 18'h20000 : 18'h1FFFF;
  endfunction

  function automatic logic [71:0] butterfly(input logic [35:0] p, input logic [35:0] q,
                                            input logic halve);
    return {combine(p[35:18], q[35:18], 1'b0, halve), combine(p[17:0], q[17:0], 1'b0, halve),
            combine(p[35:18], q[35:18], 1'b1, halve), combine(p[17:0], q[17:0], 1'b1, halve)};
  endfunction

  generate
    if (DEPTH == 0) begin : g_cross

      // ------------------------------------------------------------ pair within one transfer
      always_ff @(posedge clk) begin
        out_data[0] <= {combine(in_data[0][35:18], in_data[1][35:18], 1'b0, SCALED),
                        combine(in_data[0][17:0],  in_data[1][17:0],  1'b0, SCALED)};
        out_data[1] <= {combine(in_data[0][35:18], in_data[1][35:18], 1'b1, SCALED),
                        combine(in_data[0][17:0],  in_data[1][17:0],  1'b1, SCALED)};
        out_valid   <= in_valid && !reset;
      end

    end else begin : g_feedback

      // ------------------------------------------------------------ block position
      // The differences of a block leave right after its last input, so a
      // frame drains without further input. A first-half sample of the next
      // block only lands in a slot whose difference has already left.
      localparam int COUNT_BITS = $clog2(2 * DEPTH);
      localparam int SLOT_BITS  = (DEPTH > 1) ? $clog2(DEPTH) : 1;
      localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(DEPTH - 1);

      logic [COUNT_BITS-1:0] count;
      logic [SLOT_BITS-1:0]  in_slot, emit_slot;
      logic                  emitting, fly, keep;

      assign in_slot = SLOT_BITS'(count) & LAST_SLOT;
      assign fly     = in_valid && count[COUNT_BITS-1];
      assign keep    = in_valid && !count[COUNT_BITS-1];

      always_ff @(posedge clk) begin
        if (reset) begin
          count     <= '0;
          emitting  <= 1'b0;
          emit_slot <= '0;
        end else begin
          if (in_valid) count <= count + 1'b1;

          if (emitting) begin
            emit_slot <= emit_slot + 1'b1;
            if (emit_slot == LAST_SLOT) emitting <= 1'b0;
          end

          if (in_valid && &count) begin
            emitting  <= 1'b1;
            emit_slot <= '0;
          end
        end
      end

      if (DEPTH <= 2) begin : g_registers

        // ---------------------------------------------------------- delay in registers, read in the same clock
        // The butterfly reads the slot of the input count and the output reads
        // the emission slot, so neither read waits for in_valid. The delay is
        // a packed array, so it stays in flip-flops.
        logic [DEPTH-1:0][1:0][35:0] store;
        logic [1:0][35:0]            held, emitted, sum, difference;

        assign held    = store[in_slot];
        assign emitted = store[emit_slot & LAST_SLOT];

        for (genvar lane = 0; lane < 2; lane++) begin : g_lane
          assign {sum[lane], difference[lane]} = butterfly(held[lane], in_data[lane], SCALED);
        end

        always_ff @(posedge clk) begin
          if (fly || keep) store[in_slot] <= fly ? difference : in_data;
          out_data  <= fly ? sum : emitted;
          out_valid <= !reset && (fly || emitting);
        end

      end else begin : g_memory

        // ---------------------------------------------------------- delay memory with a registered read
        // A block RAM (depth 64) is read through two registers to keep its
        // slow output out of the butterfly. LUT RAM needs only one. The write
        // of an input lands two or three clocks after its read. Successive
        // accesses to one slot are at least DEPTH clocks apart, except an
        // emission read and the next block's write in the same clock, which
        // reads the old word as intended.
        logic [1:0][35:0]     store [DEPTH];
        logic [1:0][35:0]     read_0, held, data_0, data_1, sum, difference;
        logic [SLOT_BITS-1:0] read_slot, slot_0, slot_1;
        logic                 fly_0, keep_0, emit_0, fly_1, keep_1, emit_1;

        always_ff @(posedge clk) begin
          read_0 <= store[read_slot];
          data_0 <= in_data;
          slot_0 <= in_slot;
          fly_0  <= !reset && fly;
          keep_0 <= !reset && keep;
          emit_0 <= !reset && emitting;
        end

        if (DEPTH >= 64) begin : g_block_ram
          always_ff @(posedge clk) begin
            held   <= read_0;
            data_1 <= data_0;
            slot_1 <= slot_0;
            fly_1  <= !reset && fly_0;
            keep_1 <= !reset && keep_0;
            emit_1 <= !reset && emit_0;
          end
        end else begin : g_lut_ram
          assign held   = read_0;
          assign data_1 = data_0;
          assign slot_1 = slot_0;
          assign fly_1  = fly_0;
          assign keep_1 = keep_0;
          assign emit_1 = emit_0;
        end

        assign read_slot = fly ? in_slot : emit_slot;

        for (genvar lane = 0; lane < 2; lane++) begin : g_lane
          assign {sum[lane], difference[lane]} = butterfly(held[lane], data_1[lane], SCALED);
        end

        always_ff @(posedge clk) begin
          if (fly_1 || keep_1) store[slot_1] <= fly_1 ? difference : data_1;
          out_data  <= fly_1 ? sum : held;
          out_valid <= !reset && (fly_1 || emit_1);
        end

      end
    end
  endgenerate

endmodule
