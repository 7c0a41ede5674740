// ============================================================================
// tw_link_framer.sv : frame sync, CRC check and echo FIFO writes
// ============================================================================

module tw_link_framer #(
  parameter int PAYLOAD_WORDS       = 7168,
  parameter int FRAMING_ERROR_LIMIT = 4,
  parameter int RESYNC_LIMIT        = 8192
) (
  input  logic        link_clock,
  input  logic        link_reset,
  input  logic        restart,
  input  logic [15:0] link_word,
  input  logic        link_word_valid,

  output logic        fifo_valid,
  input  logic        fifo_ready,
  output logic [35:0] fifo_data,
  output logic        fifo_commit,
  output logic        fifo_discard,

  output logic        echo_event,
  output logic        crc_error_event,
  output logic        drop_event,
  output logic        loss_request
);

  import tw_pkg::*;

  localparam logic [1:0] ENTRY_SAMPLE = 2'b00;
  localparam logic [1:0] ENTRY_HEADER = 2'b01;
  localparam logic [1:0] ENTRY_FAIL   = 2'b10;

  typedef enum logic [2:0] {
    F_GAP, F_SYNC1, F_HEADER, F_PAYLOAD, F_CRC_HIGH, F_CRC_LOW, F_CHECK, F_RESYNC
  } framer_state_t;

  framer_state_t state;
  logic [12:0]   index;
  logic [15:0]   held_word;
  logic [31:0]   crc;
  logic [31:0]   crc_shifted;
  logic [31:0]   word_term;
  logic [31:0]   word_term_next;
  logic          crc_fold;
  logic [15:0]   crc_high;
  logic          overflow;
  logic [7:0]    pending_fails;
  logic          fails_pending;
  logic [1:0]    last_subswath;
  logic [11:0]   last_burst;
  logic [13:0]   header_word0;
  logic [3:0]    error_count;
  logic [13:0]   resync_count;
  logic [4:0]    idle_run;

  // ==========================================================================
  // Input stage
  // ==========================================================================

  // The word is registered once more with its comparisons, so the frame
  // sequence below starts from flops.
  logic [15:0] word;
  logic        word_valid;
  logic        word_idle;
  logic        word_sync0;
  logic        word_sync1;
  logic        last_word;

  always_ff @(posedge link_clock) begin
    word       <= link_word;
    word_valid <= link_word_valid && !restart;
    word_idle  <= link_word == LINK_IDLE;
    word_sync0 <= link_word == LINK_SYNC0;
    word_sync1 <= link_word == LINK_SYNC1;
  end

  // The update is linear, so the register part and the word part are formed
  // apart and the word part is registered a clock ahead of the fold.
  tw_link_crc register_step (
    .crc_in  (crc),
    .word    (16'd0),
    .crc_out (crc_shifted)
  );

  tw_link_crc word_step (
    .crc_in  (32'd0),
    .word    (word),
    .crc_out (word_term_next)
  );

  // ==========================================================================
  // FIFO write request
  // ==========================================================================

  logic        write_wanted;
  logic [35:0] write_entry;
  logic        marker_slot;

  // A marker never shares a cycle with a discard, which would drop it.
  // fails_pending is pending_fails != 0, kept as its own flop.
  assign marker_slot = (state == F_GAP || state == F_RESYNC) && fails_pending && !fifo_discard;

  always_comb begin
    write_wanted = 1'b0;
    write_entry  = '0;
    if (word_valid && state == F_HEADER && index[0]) begin
      write_wanted = 1'b1;
      write_entry  = {ENTRY_HEADER, 2'b00, held_word, word};
    end else if (word_valid && state == F_PAYLOAD && index[0]) begin
      write_wanted = 1'b1;
      write_entry  = {ENTRY_SAMPLE, 1'b0, last_word, held_word, word};
    end else if (marker_slot) begin
      write_wanted = 1'b1;
      write_entry  = {ENTRY_FAIL, 2'b00, pending_fails, 10'd0, last_subswath, last_burst};
    end
  end

  assign fifo_valid = write_wanted && !(overflow && !marker_slot);
  assign fifo_data  = write_entry;

  // ==========================================================================
  // Frame sequence
  // ==========================================================================

  logic frame_good;
  logic crc_match;
  logic crc_high_match;
  logic crc_low_match;
  logic framing_error;
  logic between_frames;

  assign crc_match      = crc_high_match && crc_low_match;
  assign frame_good     = crc_match && !overflow && !fails_pending;
  assign between_frames = state == F_GAP || state == F_CHECK;
  assign framing_error  = word_valid && ((between_frames && !word_sync0 && !word_idle)
                                        || (state == F_SYNC1 && !word_sync1));

  // The CRC and its compare are preset or rewritten at every frame before
  // they are read, so they take no reset, which keeps restart off their path.
  always_ff @(posedge link_clock) begin
    word_term <= word_term_next;
    crc_fold  <= word_valid && (state == F_HEADER || state == F_PAYLOAD);

    if (word_valid && state == F_SYNC1 && word_sync1) crc <= 32'hFFFFFFFF;
    else if (crc_fold)                                crc <= crc_shifted ^ word_term;

    if (word_valid && state == F_CRC_HIGH) crc_high <= word;
    if (word_valid && state == F_CRC_LOW) begin
      crc_high_match <= crc_high == crc[31:16];
      crc_low_match  <= word == crc[15:0];
    end
  end

  always_ff @(posedge link_clock) begin
    fifo_commit         <= 1'b0;
    echo_event          <= 1'b0;
    crc_error_event     <= 1'b0;
    drop_event          <= 1'b0;
    loss_request        <= 1'b0;

    if (link_reset || restart) begin
      state         <= F_GAP;
      index         <= '0;
      overflow      <= 1'b0;
      error_count   <= '0;
      resync_count  <= '0;
      idle_run      <= '0;
      fifo_discard  <= 1'b1;
      if (link_reset) begin
        pending_fails <= '0;
        fails_pending <= 1'b0;
        last_subswath <= '0;
        last_burst    <= '0;
      end
    end else begin
      fifo_discard <= 1'b0;

      if (marker_slot && fifo_ready) begin
        pending_fails <= '0;
        fails_pending <= 1'b0;
        fifo_commit   <= 1'b1;
      end

      if (write_wanted && !fifo_ready && !marker_slot) overflow <= 1'b1;

      if (word_valid) begin
        case (state)
          F_GAP:
            if (word_sync0) state <= F_SYNC1;

          F_SYNC1:
            if (word_sync1) begin
              state    <= F_HEADER;
              index    <= '0;
              overflow <= 1'b0;
            end

          F_HEADER: begin
            held_word <= word;
            index     <= index + 1'b1;
            if (index == '0) header_word0 <= {word[15:14], word[11:0]};
            if (index == 13'd3) begin
              index     <= '0;
              last_word <= 1'b0;
              state     <= F_PAYLOAD;
            end
          end

          F_PAYLOAD: begin
            held_word <= word;
            index     <= index + 1'b1;
            last_word <= index == 13'(PAYLOAD_WORDS - 2);
            if (last_word) state <= F_CRC_HIGH;
          end

          // The last payload word is folded in while the high CRC word
          // arrives, so both halves are compared with the low word.
          F_CRC_HIGH:
            state <= F_CRC_LOW;

          F_CRC_LOW:
            state <= F_CHECK;

          // also the first word between frames
          F_CHECK: begin
            state <= word_sync0 ? F_SYNC1 : F_GAP;
            if (frame_good) begin
              fifo_commit   <= 1'b1;
              echo_event    <= 1'b1;
              error_count   <= '0;
              last_subswath <= header_word0[13:12];
              last_burst    <= header_word0[11:0];
            end else begin
              fifo_discard  <= 1'b1;
              if (pending_fails != 8'hFF) pending_fails <= pending_fails + 1'b1;
              fails_pending <= 1'b1;
              if (!crc_match) crc_error_event <= 1'b1;
              else            drop_event      <= 1'b1;
            end
          end

          default: begin
            // wait for a run of idle words before looking for sync again
            resync_count <= resync_count + 1'b1;
            idle_run     <= word_idle ? idle_run + 1'b1 : '0;
            if (idle_run == 5'd15 && word_idle) state <= F_GAP;
            if (resync_count == 14'(RESYNC_LIMIT - 1)) loss_request <= 1'b1;
          end
        endcase

        if (framing_error) begin
          error_count  <= error_count + 1'b1;
          resync_count <= '0;
          idle_run     <= '0;
          state        <= F_RESYNC;
          if (error_count == 4'(FRAMING_ERROR_LIMIT - 1)) loss_request <= 1'b1;
        end
      end
    end
  end

endmodule
