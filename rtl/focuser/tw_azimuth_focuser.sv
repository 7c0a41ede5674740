// ============================================================================
// tw_azimuth_focuser.sv : azimuth focuser of one chain
// ============================================================================

module tw_azimuth_focuser
  import tw_pkg::*;
#(
  parameter string TWIDDLE_FILE = "rtl/tables/twiddle_256.hex",
  parameter string KERNEL_FILE  = "rtl/tables/interp_kernel.hex"
) (
  input  logic        clk,
  input  logic        reset,

  // ---------------------------------------------------------------- column stream
  input  logic        column_valid,
  output logic        column_ready,
  input  logic [35:0] column_data,
  input  logic [11:0] column_index,
  input  logic [8:0]  column_echo_index,
  input  logic        column_first,
  input  logic        column_last,
  input  logic [3:0]  column_burst_tag,

  // ---------------------------------------------------------------- burst table, sampled two clocks after the tag
  output logic [3:0]  descriptor_tag,
  input  burst_desc_t descriptor,
  input  logic [31:0] descriptor_first_line,
  input  logic [7:0]  descriptor_lines,
  input  logic [47:0] descriptor_line_time,
  input  logic [31:0] descriptor_pitch,
  input  logic [31:0] descriptor_scale,
  input  logic [31:0] descriptor_near_range,
  input  logic [31:0] descriptor_spacing,
  output logic [4:0]  centroid_block,
  input  logic [47:0] centroid,

  // ---------------------------------------------------------------- host settings
  input  logic        weight_write,
  input  logic [1:0]  weight_subswath,
  input  logic [7:0]  weight_index,
  input  logic [17:0] weight_value,
  input  logic [3:0]  detection_shift,

  // ---------------------------------------------------------------- phase generator, this chain
  output logic        request_valid,
  input  logic        request_ready,
  output logic [11:0] request_bin,
  output logic [47:0] request_centroid,
  output logic [7:0]  request_centre,
  output logic [8:0]  request_echoes,
  output logic [31:0] request_scale,
  output logic [31:0] request_near_range,
  output logic [31:0] request_spacing,
  input  logic        phase_valid,
  output logic        phase_ready,
  input  logic [35:0] phase_even,
  input  logic [35:0] phase_odd,
  input  logic        phase_first,
  input  logic        phase_last,
  input  logic [47:0] phase_rate,

  // ---------------------------------------------------------------- pixel updates
  output logic        update_valid,
  input  logic        update_ready,
  output logic [35:0] update_power,
  output logic [31:0] update_line,
  output logic [11:0] update_column,
  output logic [1:0]  update_subswath
);

  // ================================================================ column input
  // Two column slots. A column is accepted into a free slot only when the
  // previous column's table lookup and rotation request have finished.
  typedef enum logic [2:0] {
    REQUEST_IDLE, REQUEST_WAIT, REQUEST_HOLD, REQUEST_LATCH, REQUEST_SEND
  } request_state_t;

  request_state_t request_state;
  logic           input_slot, filling, accept;
  logic [1:0]     slot_busy, slot_full, slot_known;

  assign column_ready = !reset && (filling || (!slot_busy[input_slot] && request_state == REQUEST_IDLE));
  assign accept       = column_valid && column_ready;

  // ---------------------------------------------------------------- column buffer, even and odd echoes
  // A slot is never read while it is filled, so no bypass is built for a
  // read and write of one word.
  (* no_rw_check *) logic [35:0] even_echoes [256];
  (* no_rw_check *) logic [35:0] odd_echoes  [256];
  logic [7:0]       column_address;
  logic [1:0][35:0] column_word;

  always_ff @(posedge clk) begin
    if (accept && !column_echo_index[0]) even_echoes[{input_slot, column_echo_index[7:1]}] <= column_data;
    if (accept &&  column_echo_index[0]) odd_echoes[{input_slot, column_echo_index[7:1]}]  <= column_data;
    column_word[0] <= even_echoes[column_address];
    column_word[1] <= odd_echoes[column_address];
  end

  // ---------------------------------------------------------------- weighting, even and odd echoes
  // Both weights of a pair share one block RAM word, written a half at a
  // time
  logic [1:0][17:0] weights [512];
  logic [8:0]       weight_address;
  logic [1:0][17:0] weight_word;

  always_ff @(posedge clk) begin
    if (weight_write && !reset && !weight_index[0]) weights[{weight_subswath, weight_index[7:1]}][0] <= weight_value;
    if (weight_write && !reset &&  weight_index[0]) weights[{weight_subswath, weight_index[7:1]}][1] <= weight_value;
    weight_word <= weights[weight_address];
  end

  // ---------------------------------------------------------------- column context
  typedef struct packed {
    logic [11:0] bin;
    logic [1:0]  subswath;
    logic [8:0]  echoes;
    logic [7:0]  pairs;
    logic [7:0]  pad;
    logic [6:0]  last_transfer;
    logic [3:0]  log2_fft;
    logic [15:0] walk;
    logic [31:0] first_line;
    logic [7:0]  lines;
    logic [47:0] line_time;
    logic [31:0] pitch;
    logic [47:0] centroid;
  } column_context_t;

  // The contexts of the two column slots form a queue in slot order. The
  // head belongs to the column that transforms next, so it is read without
  // a select, and a context always enters at the tail.
  column_context_t context_head, context_tail;
  logic            head_full, tail_full, advance;
  logic [11:0]     bin;
  logic [7:0]      pad;

  assign pad = 8'(((10'd1 << descriptor.log2_fft) - 10'(descriptor.echoes)) >> 1);

  // floor(r / 96) as (r >> 5) 43 >> 7, exact for every bin below 3,072
  function automatic logic [4:0] block_of(input logic [6:0] coarse);
    logic [11:0] scaled;
    scaled = 12'(coarse) + 12'({coarse, 1'b0}) + 12'({coarse, 3'b000}) + 12'({coarse, 5'b00000});
    return 5'(scaled >> 7);
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      request_state <= REQUEST_IDLE;
      request_valid <= 1'b0;
    end else begin
      case (request_state)
        REQUEST_IDLE:  if (accept && column_first) request_state <= REQUEST_WAIT;
        // the centroid arrives two clocks after the block number
        REQUEST_WAIT:  request_state <= REQUEST_HOLD;
        REQUEST_HOLD:  request_state <= REQUEST_LATCH;
        REQUEST_LATCH: begin
          request_valid <= 1'b1;
          request_state <= REQUEST_SEND;
        end
        default: if (request_ready) begin
          request_valid <= 1'b0;
          request_state <= REQUEST_IDLE;
        end
      endcase
    end

    if (request_state == REQUEST_IDLE && accept && column_first) begin
      descriptor_tag <= column_burst_tag;
      centroid_block <= block_of(column_index[11:5]);
      bin            <= column_index;
    end

    if (request_state == REQUEST_LATCH) begin
      context_tail <= '{
        bin:           bin,
        subswath:      descriptor.subswath,
        echoes:        descriptor.echoes,
        pairs:         8'((descriptor.echoes + 9'd1) >> 1),
        pad:           pad,
        last_transfer: 7'((10'd1 << (descriptor.log2_fft - 4'd1)) - 10'd1),
        log2_fft:      descriptor.log2_fft,
        walk:          descriptor.walk_columns,
        first_line:    descriptor_first_line,
        lines:         descriptor_lines,
        line_time:     descriptor_line_time,
        pitch:         descriptor_pitch,
        centroid:      centroid
      };
      request_bin        <= bin;
      request_centroid   <= centroid;
      request_centre     <= 8'((10'd1 << (descriptor.log2_fft - 4'd1)) - 10'(pad));
      request_echoes     <= descriptor.echoes;
      request_scale      <= descriptor_scale;
      request_near_range <= descriptor_near_range;
      request_spacing    <= descriptor_spacing;
    end
  end

  // ---------------------------------------------------------------- slot bookkeeping
  logic transform_slot, transform_start, transform_busy, transform_done, known_slot;

  assign known_slot = input_slot ^ !filling;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_slot <= 1'b0;
      filling    <= 1'b0;
      slot_busy  <= '0;
      slot_full  <= '0;
      slot_known <= '0;
    end else begin
      if (accept && column_first) begin
        filling               <= 1'b1;
        slot_busy[input_slot] <= 1'b1;
      end
      if (accept && column_last) begin
        filling               <= 1'b0;
        slot_full[input_slot] <= 1'b1;
        input_slot            <= !input_slot;
      end
      if (request_state == REQUEST_SEND && request_ready) slot_known[known_slot] <= 1'b1;
      if (transform_done) begin
        slot_busy[transform_slot]  <= 1'b0;
        slot_full[transform_slot]  <= 1'b0;
        slot_known[transform_slot] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- context queue
  // The tail moves up when the head column finishes its transform, or at
  // once when the head is empty. A context can enter the tail in the clock
  // it moves up, because at most two columns hold slots.
  assign advance = tail_full && (!head_full || transform_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_full <= 1'b0;
      tail_full <= 1'b0;
    end else begin
      if (request_state == REQUEST_LATCH) tail_full <= 1'b1;
      else if (advance)                   tail_full <= 1'b0;

      if (advance)             head_full <= 1'b1;
      else if (transform_done) head_full <= 1'b0;
    end

    if (advance) context_head <= context_tail;
  end

`ifndef SYNTHESIS
  // queue order checks
  always_ff @(posedge clk)
    if (!reset) begin
      assert (request_state != REQUEST_LATCH || !tail_full || advance)
        else $fatal(1, "tw_azimuth_focuser: a context entered a full tail");
      assert (!head_full || slot_busy[transform_slot])
        else $fatal(1, "tw_azimuth_focuser: the head context has no column slot");
    end
`endif

  // ================================================================ transform
  // Four spectrum slots are taken in order at the start of a column and
  // released by the interpolator. The transform size changes only when no
  // column is inside the transform.
  column_context_t spectrum_context [4];
  logic [3:0]      spectrum_taken, spectrum_written, spectrum_mapped;
  logic [47:0]     spectrum_frequency [4];
  logic [47:0]     spectrum_step [4];
  logic [1:0]      take_pointer, write_pointer, read_pointer, feed_slot, map_slot;
  logic [2:0]      frames;
  logic [3:0]      log2_fft;
  logic            map_busy, map_done, rate_valid, frame_done, interp_done;
  logic [47:0]     rate, map_frequency, map_step;
  column_context_t next_context;

  // The start is decided one clock ahead from registered state. Every term
  // stays true until the start itself, so the late start is still valid.
  logic can_start;

  assign next_context = context_head;
  assign can_start    = head_full && slot_full[transform_slot] && slot_known[transform_slot]
                        && !transform_busy && !transform_done
                        && !spectrum_taken[take_pointer] && !map_busy
                        && (frames == 3'd0 || next_context.log2_fft == log2_fft);

  always_ff @(posedge clk) transform_start <= !reset && can_start && !transform_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      transform_slot   <= 1'b0;
      take_pointer     <= '0;
      write_pointer    <= '0;
      read_pointer     <= '0;
      spectrum_taken   <= '0;
      spectrum_written <= '0;
      spectrum_mapped  <= '0;
      frames           <= '0;
      log2_fft         <= 4'd6;
    end else begin
      frames <= frames + 3'(transform_start) - 3'(frame_done);

      if (transform_start) begin
        spectrum_taken[take_pointer]   <= 1'b1;
        spectrum_context[take_pointer] <= next_context;
        feed_slot                      <= take_pointer;
        take_pointer                   <= take_pointer + 2'd1;
        log2_fft                       <= next_context.log2_fft;
      end
      if (transform_done) transform_slot <= !transform_slot;

      if (rate_valid) map_slot <= feed_slot;

      if (map_done) begin
        spectrum_mapped[map_slot]    <= 1'b1;
        spectrum_frequency[map_slot] <= map_frequency;
        spectrum_step[map_slot]      <= map_step;
      end

      if (frame_done) begin
        spectrum_written[write_pointer] <= 1'b1;
        write_pointer                   <= write_pointer + 2'd1;
      end

      if (interp_done) begin
        spectrum_taken[read_pointer]   <= 1'b0;
        spectrum_written[read_pointer] <= 1'b0;
        spectrum_mapped[read_pointer]  <= 1'b0;
        read_pointer                   <= read_pointer + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------- deramp and weighting
  logic             fft_in_valid, fft_out_valid, rotation_ready;
  logic [1:0][35:0] fft_in_data, fft_out_data;

  tw_focuser_deramp deramp (
    .clk, .reset,
    .start          (transform_start),
    .start_slot     (transform_slot),
    .start_echoes   (next_context.echoes),
    .start_pairs    (next_context.pairs),
    .start_offset   (next_context.pad),
    .start_last     (next_context.last_transfer),
    .start_subswath (next_context.subswath),
    .busy           (transform_busy),
    .done           (transform_done),
    .column_address, .column_word,
    .weight_address, .weight_word,
    .phase_valid, .phase_ready(rotation_ready), .phase_even, .phase_odd, .phase_rate,
    .rate_valid, .rate,
    .out_valid      (fft_in_valid),
    .out_data       (fft_in_data)
  );

  assign phase_ready = rotation_ready && !reset;

  // ---------------------------------------------------------------- grid mapping of the column
  // The rate of a column arrives before its transform is done, and its
  // input slot is held until then, so the factors are read from the input
  // context. The spectrum context then needs no second read port for them.
  tw_focuser_mapping mapping (
    .clk, .reset,
    .start           (rate_valid),
    .rate,
    .line_time       (next_context.line_time),
    .pitch           (next_context.pitch),
    .centroid        (next_context.centroid),
    .busy            (map_busy),
    .done            (map_done),
    .first_frequency (map_frequency),
    .line_step       (map_step)
  );

  // ---------------------------------------------------------------- transform and reorder
  tw_focuser_fft #(.TABLE(TWIDDLE_FILE)) fft (
    .clk, .reset, .log2_fft,
    .in_valid  (fft_in_valid),
    .in_data   (fft_in_data),
    .out_valid (fft_out_valid),
    .out_data  (fft_out_data)
  );

  logic [1:0]       spectrum_read_slot;
  logic [6:0]       spectrum_read_index;
  logic [1:0][35:0] spectrum_read_data;

  tw_focuser_reorder reorder (
    .clk, .reset, .log2_fft,
    .in_valid   (fft_out_valid),
    .in_data    (fft_out_data),
    .write_slot (write_pointer),
    .frame_done,
    .read_slot  (spectrum_read_slot),
    .read_index (spectrum_read_index),
    .read_data  (spectrum_read_data)
  );

  // ================================================================ interpolation and detection
  column_context_t ready_context;

  assign ready_context = spectrum_context[read_pointer];

  tw_focuser_interp #(.KERNEL_FILE(KERNEL_FILE)) interp (
    .clk, .reset, .detection_shift,
    .column_valid      (spectrum_written[read_pointer] && spectrum_mapped[read_pointer]),
    .column_done       (interp_done),
    .column_slot       (read_pointer),
    .column_log2_fft   (ready_context.log2_fft),
    .column_bin        (ready_context.bin),
    .column_subswath   (ready_context.subswath),
    .column_walk       (ready_context.walk),
    .column_first_line (ready_context.first_line),
    .column_lines      (ready_context.lines),
    .column_frequency  (spectrum_frequency[read_pointer]),
    .column_step       (spectrum_step[read_pointer]),
    .read_slot         (spectrum_read_slot),
    .read_index        (spectrum_read_index),
    .read_data         (spectrum_read_data),
    .update_valid, .update_ready, .update_power, .update_line, .update_column, .update_subswath
  );

  // ---------------------------------------------------------------- unused inputs
  // Only the descriptor fields above are needed, echo indices stop at 255,
  // and the rotation stream is consumed by count, so its frame marks are not
  // checked here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{descriptor, phase_first, phase_last, column_echo_index[8], ready_context};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
