// ============================================================================
// tw_range_compressor.sv : range compressor, echo stream to range bins
// ============================================================================

module tw_range_compressor
  import tw_pkg::*;
#(
  parameter string TWIDDLE = "rtl/tables/twiddle_4096.hex",
  parameter string SINE    = "rtl/tables/sine_quarter.hex"
) (
  input  logic        clock,
  input  logic        reset,
  input  logic        enable,

  input  logic        echo_valid,
  output logic        echo_ready,
  input  logic [31:0] echo_data,
  input  logic        echo_first,
  input  logic        echo_last,
  input  logic        echo_abort,
  // only the echo index, the echo number and the walk fields are used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] echo_header,
  input  burst_desc_t echo_descriptor,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  echo_burst_tag,

  input  logic        replica_write,
  input  logic [11:0] replica_address,
  input  logic [31:0] replica_data,
  output logic        replica_refused,

  output logic        bin_valid,
  input  logic        bin_ready,
  output logic [35:0] bin_data,
  output logic [11:0] bin_index,
  output logic [8:0]  bin_echo_index,
  output logic [3:0]  bin_burst_tag,
  output logic        bin_last,

  output logic        busy,
  output logic        echo_error
);

  localparam int FRAMES       = 4;
  localparam logic [11:0] LAST_SAMPLE = 12'(ECHO_SAMPLES - 1);
  localparam logic [11:0] LAST_BIN    = 12'(RANGE_BINS - 1);
  localparam int OUTPUT_DEPTH = 4;

  // ==========================================================================
  // Pipeline advance
  // ==========================================================================
  // Every datapath register moves on advance, registered from the output
  // queue fill. Each sub-unit registers its own copy of advance_next, so
  // that no single enable spans the compressor. The copies in the spectrum
  // unit and the inverse transform reset high, as their shared register
  // did, and every copy agrees from the first clock after reset.
  (* keep *) logic advance;
  logic       advance_next;
  logic [2:0] queue_count, queue_count_next;
  logic       queue_push, queue_pop;

  assign queue_pop        = bin_valid && bin_ready;
  assign queue_count_next = queue_count + 3'(queue_push) - 3'(queue_pop);
  assign advance_next     = queue_count_next <= 3'(OUTPUT_DEPTH - 2);

  always_ff @(posedge clock)
    if (reset) advance <= 1'b0;
    else       advance <= advance_next;

  // ==========================================================================
  // Echo framing
  // ==========================================================================
  typedef enum logic [1:0] {IDLE, ECHO, PAD} frame_state_t;

  frame_state_t state;
  logic [11:0]  sample_count;
  logic [2:0]   frames;
  logic         frame_open, frame_close;
  logic         take, walk_busy, walk_start;
  logic         frame_valid;
  logic [35:0]  frame_data;

  assign echo_ready = !reset && advance && ((state == ECHO) ||
                      (state == IDLE && enable && frames < 3'(FRAMES) && !walk_busy && !walk_start));
  assign take       = echo_valid && echo_ready;
  assign frame_open = take && state == IDLE && echo_first;

  always_ff @(posedge clock)
    if (reset) begin
      state        <= IDLE;
      sample_count <= '0;
      frame_valid  <= 1'b0;
      echo_error   <= 1'b0;
    end else begin
      echo_error <= take && ((state == IDLE && !echo_first) ||
                             (state == ECHO && echo_first) ||
                             (state == ECHO && echo_last != (sample_count == LAST_SAMPLE)));

      if (advance) begin
        frame_valid <= 1'b0;
        case (state)
          IDLE:
            if (frame_open) begin
              frame_valid  <= 1'b1;
              sample_count <= 12'd1;
              state        <= ECHO;
            end
          ECHO:
            if (take) begin
              frame_valid  <= 1'b1;
              sample_count <= sample_count + 1'b1;
              if (sample_count == LAST_SAMPLE) state <= PAD;
            end
          default: begin
            frame_valid  <= 1'b1;
            sample_count <= sample_count + 1'b1;
            if (&sample_count) state <= IDLE;
          end
        endcase
      end
    end

  // Samples are sign-extended without shift, and padding is zero. The
  // position of each sample goes with it to the first transform stage.
  logic [11:0] frame_index;

  always_ff @(posedge clock)
    if (advance) begin
      frame_data  <= (state == PAD) ? 36'd0
                   : {{2{echo_data[31]}}, echo_data[31:16], {2{echo_data[15]}}, echo_data[15:0]};
      frame_index <= sample_count;
    end

  // ==========================================================================
  // Walk offset and frame tags
  // ==========================================================================
  logic        walk_done;
  logic [27:0] walk_offset;
  logic [39:0] walk_tripled;
  logic [8:0]  pending_echo_index;
  logic [3:0]  pending_burst_tag;
  logic        pending_abort;

  logic [31:0] walk_rate, walk_echo_number, walk_reference;
  logic [15:0] walk_shift;

  // the walk unit starts a clock after the header is taken, off the
  // echo_ready path
  always_ff @(posedge clock)
    if (reset) walk_start <= 1'b0;
    else       walk_start <= frame_open;

  always_ff @(posedge clock)
    if (frame_open) begin
      walk_rate        <= echo_descriptor.walk;
      walk_echo_number <= echo_header[31:0];
      walk_reference   <= echo_descriptor.reference_echo;
      walk_shift       <= echo_descriptor.walk_columns;
    end

  tw_range_walk offset_unit (
    .clock          (clock),
    .reset          (reset),
    .start          (walk_start),
    .walk           (walk_rate),
    .echo_number    (walk_echo_number),
    .reference_echo (walk_reference),
    .walk_columns   (walk_shift),
    .busy           (walk_busy),
    .done           (walk_done),
    .offset         (walk_offset),
    .tripled        (walk_tripled)
  );

  always_ff @(posedge clock)
    if (frame_open) begin
      pending_echo_index <= echo_header[40:32];
      pending_burst_tag  <= echo_burst_tag;
    end

  // ---------------------------------------------------------------- cut echoes
  // An echo with echo_abort on any of its samples leaves as a zero echo at
  // its echo index. Its real samples are already in the forward transform,
  // so the flag goes with the frame and the range gate zeroes its bins.
  logic       frame_end;
  logic [2:0] abort_pointer;
  logic       abort_frame [FRAMES];

  assign frame_end = take && state == ECHO && sample_count == LAST_SAMPLE;

  always_ff @(posedge clock) begin
    if (take)
      pending_abort <= (pending_abort && state == ECHO) || echo_abort;
    if (frame_end) abort_frame[abort_pointer[1:0]] <= pending_abort || echo_abort;
  end

  always_ff @(posedge clock)
    if (reset)          abort_pointer <= '0;
    else if (frame_end) abort_pointer <= abort_pointer + 1'b1;

  // One entry per frame in flight. The rotation reads an entry when the
  // frame's spectrum starts and the range gate frees it after the last bin.
  logic [39:0] tag_tripled    [FRAMES];
  logic [27:0] tag_offset     [FRAMES];
  logic [8:0]  tag_echo_index [FRAMES];
  logic [3:0]  tag_burst_tag  [FRAMES];
  logic [2:0]  write_pointer, rotation_pointer, gate_pointer;
  logic        constants_taken, constants_missing;

  always_ff @(posedge clock)
    if (walk_done) begin
      tag_tripled[write_pointer[1:0]]    <= walk_tripled;
      tag_offset[write_pointer[1:0]]     <= walk_offset;
      tag_echo_index[write_pointer[1:0]] <= pending_echo_index;
      tag_burst_tag[write_pointer[1:0]]  <= pending_burst_tag;
    end

  always_ff @(posedge clock)
    if (reset) begin
      write_pointer    <= '0;
      rotation_pointer <= '0;
      gate_pointer     <= '0;
      frames           <= '0;
    end else begin
      if (walk_done)       write_pointer    <= write_pointer + 1'b1;
      if (constants_taken) rotation_pointer <= rotation_pointer + 1'b1;
      if (frame_close)     gate_pointer     <= gate_pointer + 1'b1;
      frames <= frames + 3'(frame_open) - 3'(frame_close);
    end

  assign busy = (frames != '0) || (state != IDLE);

  // ==========================================================================
  // Forward transform, spectrum products, inverse transform
  // ==========================================================================
  logic        spectrum_valid, walked_valid, range_valid;
  logic [35:0] spectrum_data,  walked_data,  range_data;
  // The last inverse stage has D = 2,048, so its output position is the bin.
  // The forward output is bit-reversed, and the spectrum unit counts it.
  logic [11:0] range_index;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] spectrum_index;
  /* verilator lint_on UNUSEDSIGNAL */

  tw_range_fft #(
    .INVERSE       (1'b0),
    .TABLE         (TWIDDLE),
    .ADVANCE_RESET (1'b0)
  ) forward (
    .clock        (clock),
    .reset        (reset),
    .advance_next (advance_next),
    .in_valid     (frame_valid),
    .in_data      (frame_data),
    .in_index     (frame_index),
    .out_valid    (spectrum_valid),
    .out_data     (spectrum_data),
    .out_index    (spectrum_index)
  );

  assign replica_refused = replica_write && (reset || enable || busy);

  tw_range_spectrum #(
    .SINE          (SINE),
    .ADVANCE_RESET (1'b1)
  ) spectrum (
    .clock             (clock),
    .reset             (reset),
    .advance_next      (advance_next),
    .replica_write     (replica_write && !replica_refused),
    .replica_address   (replica_address),
    .replica_data      (replica_data),
    .constants_valid   (rotation_pointer != write_pointer),
    .constants_tripled (tag_tripled[rotation_pointer[1:0]]),
    .constants_offset  (tag_offset[rotation_pointer[1:0]]),
    .constants_taken   (constants_taken),
    .constants_missing (constants_missing),
    .in_valid          (spectrum_valid),
    .in_data           (spectrum_data),
    .out_valid         (walked_valid),
    .out_data          (walked_data)
  );

  tw_range_fft #(
    .INVERSE       (1'b1),
    .TABLE         (TWIDDLE),
    .ADVANCE_RESET (1'b1)
  ) inverse (
    .clock        (clock),
    .reset        (reset),
    .advance_next (advance_next),
    .in_valid     (walked_valid),
    .in_data      (walked_data),
    .in_index     (12'd0),
    .out_valid    (range_valid),
    .out_data     (range_data),
    .out_index    (range_index)
  );

  // ==========================================================================
  // Range gate and output queue
  // ==========================================================================
  logic [61:0] queue [OUTPUT_DEPTH];
  logic [1:0]  queue_read, queue_write;
  logic [61:0] queue_head;

  assign frame_close = advance && range_valid && &range_index;
  // Bins 3,072 and up have both top bits set, which avoids a magnitude
  // compare and its carry chain.
  assign queue_push  = advance && range_valid && !(&range_index[11:10]);

  if (RANGE_BINS != 3072) begin : g_bins
    $error("tw_range_compressor: the range gate assumes 3,072 bins");
  end

  always_ff @(posedge clock)
    if (queue_push)
      queue[queue_write] <= {range_data & {36{!abort_frame[gate_pointer[1:0]]}}, range_index,
                             tag_echo_index[gate_pointer[1:0]],
                             tag_burst_tag[gate_pointer[1:0]], range_index == LAST_BIN};

  always_ff @(posedge clock)
    if (reset) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) queue_write <= queue_write + 1'b1;
      if (queue_pop)  queue_read  <= queue_read + 1'b1;
      queue_count <= queue_count_next;
    end

  assign queue_head     = queue[queue_read];
  assign bin_valid      = !reset && queue_count != '0;
  assign bin_data       = queue_head[61:26];
  assign bin_index      = queue_head[25:14];
  assign bin_echo_index = queue_head[13:5];
  assign bin_burst_tag  = queue_head[4:1];
  assign bin_last       = queue_head[0];

  // ==========================================================================
  // Simulation checks
  // ==========================================================================
`ifndef SYNTHESIS
  always_ff @(posedge clock)
    if (!reset && constants_missing)
      $error("tw_range_compressor: spectrum started before its walk offset was ready");
`endif

endmodule
