// ============================================================================
// tw_burst_events_tb.sv : event unit under random inputs
// ============================================================================

module tw_burst_events_tb;
  import tw_pkg::*;
  import tw_control_pkg::*;
  logic clock = 0, reset = 1;
  logic open_valid, slot_open_ready, close_valid, close_drop, close_missing, ring_flush, missing_valid;
  // open_defer and open_release stay unconnected on a unit without the
  // deferred open, so the bench serves both versions
  logic open_defer, open_release;
  logic replaced_valid, column_transfer, column_first, column_last, focuser_update_valid, mosaic_update_ready, event_ready;
  logic [3:0] open_tag, close_tag, replaced_tag, column_burst_tag;
  logic [8:0] close_echoes;
  logic [11:0] column_index;
  burst_desc_t open_descriptor;
  burst_info_t burst_record;
  logic open_ready, slot_open_valid, missing_ready, focuser_update_ready, mosaic_update_valid, event_valid;
  logic event_missing, burst_focused, burst_missing;
  logic [1:0] event_subswath;
  logic [31:0] event_first_line, event_last_line, event_close_line;
  logic [47:0] event_line_time;
  logic [15:0] event_replaced;
  logic [7:0] event_version;
  tw_burst_events dut (.*);

  always #5 clock = !clock;

  initial begin
    repeat (4) @(posedge clock);
    reset = 0;
    repeat (200000) @(posedge clock);
    $finish;
  end

  // ---------------------------------------------------------------- random inputs
  always @(negedge clock) begin
    open_valid           <= $urandom_range(0, 3) == 0;
    slot_open_ready      <= 1'($urandom);
    open_tag             <= 4'($urandom);
    open_defer           <= $urandom_range(0, 7) == 0;
    open_release         <= $urandom_range(0, 31) == 0;
    missing_valid        <= $urandom_range(0, 7) == 0;
    close_valid          <= $urandom_range(0, 7) == 0;
    close_tag            <= 4'($urandom);
    close_drop           <= $urandom_range(0, 3) == 0;
    close_missing        <= 1'($urandom);
    close_echoes         <= 9'($urandom);
    ring_flush           <= $urandom_range(0, 500) == 0;
    replaced_valid       <= $urandom_range(0, 7) == 0;
    replaced_tag         <= 4'($urandom);
    column_transfer      <= 1'($urandom);
    column_first         <= $urandom_range(0, 15) == 0;
    column_last          <= $urandom_range(0, 15) == 0;
    column_index         <= 1'($urandom) ? 12'(RANGE_BINS - 1) : 12'($urandom);
    column_burst_tag     <= 4'($urandom);
    focuser_update_valid <= 1'($urandom);
    mosaic_update_ready  <= 1'($urandom);
    event_ready          <= 1'($urandom);
    open_descriptor      <= burst_desc_t'({$urandom, $urandom, $urandom, $urandom,
                                           $urandom, $urandom, $urandom, $urandom});
    burst_record         <= burst_info_t'({$urandom, $urandom, $urandom, $urandom,
                                           $urandom, $urandom, $urandom, $urandom});
  end

  // ---------------------------------------------------------------- open handshake
  // An open taken from burst timing is exactly the open handed to the corner turn
  always @(posedge clock)
    if (!reset && (open_valid && open_ready) != (slot_open_valid && slot_open_ready))
      $fatal(1, "tw_burst_events: open taken %0b but handed on %0b",
             open_valid && open_ready, slot_open_valid && slot_open_ready);

  // ---------------------------------------------------------------- event count
  int focused = 0, missing = 0;

  always @(posedge clock) begin
    focused <= focused + int'(burst_focused);
    missing <= missing + int'(burst_missing);
  end

  final $display("events focused %0d missing %0d", focused, missing);
endmodule
