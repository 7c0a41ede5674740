// ============================================================================
// tw_async_fifo.sv : gray-code FIFO with commit and joint flush
// ============================================================================

module tw_async_fifo #(
  parameter int WIDTH         = 36,
  parameter int ADDRESS_WIDTH = 12
) (
  input  logic             write_clock,
  input  logic             write_reset_n,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  input  logic             write_commit,
  input  logic             write_discard,
  output logic             write_busy,

  input  logic             read_clock,
  input  logic             read_reset_n,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic             read_busy
);

  localparam int DEPTH = 1 << ADDRESS_WIDTH;

  typedef logic [ADDRESS_WIDTH:0] pointer_t;

  function automatic pointer_t to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(pointer_t value);
    pointer_t result;
    for (int i = 0; i <= ADDRESS_WIDTH; i++) result[i] = ^(value >> i);
    return result;
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];

  // ==========================================================================
  // Write side
  // ==========================================================================

  typedef enum logic [1:0] {W_RUN, W_REQUEST, W_CLEAR, W_RELEASE} write_state_t;

  // Pointers and flush state have no reset. A reset of either side only
  // requests a flush, and the pointers are cleared inside the handshake while
  // the other side is known to be blocked, so a pointer never jumps under an
  // open port.
  /* verilator lint_off PROCASSINIT */
  write_state_t write_state    = W_RUN;
  logic         write_pending  = 1'b1;
  logic         flush_request  = 1'b0;
  pointer_t     write_pointer  = '0;
  pointer_t     write_next     = pointer_t'(1);
  pointer_t     commit_pointer = '0;
  pointer_t     commit_gray    = '0;
  /* verilator lint_on PROCASSINIT */

  logic     read_request;
  logic     read_ack;
  pointer_t read_gray;

  logic     read_request_seen;
  logic     read_ack_seen;
  pointer_t read_gray_seen;

  tw_sync #(.WIDTH(2)) read_flag_sync (
    .clock    (write_clock),
    .reset_n  (1'b1),
    .data_in  ({read_request, read_ack}),
    .data_out ({read_request_seen, read_ack_seen})
  );

  tw_sync #(.WIDTH(ADDRESS_WIDTH + 1)) read_pointer_sync (
    .clock    (write_clock),
    .reset_n  (1'b1),
    .data_in  (read_gray),
    .data_out (read_gray_seen)
  );

  // port
  // The full flag is registered from pointers one clock old, so it blocks
  // one entry early, and a write never meets an unread entry.
  logic     write_open;
  logic     write_accept;
  logic     write_full;
  pointer_t read_binary;

  assign write_open   = write_state == W_RUN && !write_pending && !read_request_seen
                        && write_reset_n;
  assign write_ready  = write_open && !write_full;
  assign write_accept = write_valid && write_ready;
  assign write_busy   = !write_open;

  // The synchronized pointer is copied once more before its decode, because
  // the synchronizer flops are placed towards the other clock domain. The
  // older read pointer can only make the FIFO look fuller.
  /* verilator lint_off PROCASSINIT */
  pointer_t read_gray_local = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge write_clock) begin
    read_gray_local <= read_gray_seen;
    read_binary     <= from_gray(read_gray_local);
    write_full      <= pointer_t'(write_pointer - read_binary) >= pointer_t'(DEPTH - 2);
  end

  // The memory write is registered once more for timing. The commit pointer
  // leaves through its own register, so it cannot reach the read side before
  // the entries that it publishes.
  logic                     store;
  logic [ADDRESS_WIDTH-1:0] store_address;
  logic [WIDTH-1:0]         store_data;

  always_ff @(posedge write_clock) begin
    store         <= write_accept;
    store_address <= write_pointer[ADDRESS_WIDTH-1:0];
    store_data    <= write_data;
    if (store) memory[store_address] <= store_data;
  end

  always_ff @(posedge write_clock) begin
    if (!write_reset_n)
      write_pending <= 1'b1;
    else if (write_state == W_CLEAR && read_gray_local == '0)
      write_pending <= 1'b0;
  end

  // pointers and flush sequence
  always_ff @(posedge write_clock) begin
    case (write_state)
      // write_next runs one ahead, so a commit is a select and not a sum
      W_RUN: begin
        if (write_discard) begin
          write_pointer <= commit_pointer;
          write_next    <= commit_pointer + 1'b1;
        end else begin
          if (write_accept) begin
            write_pointer <= write_next;
            write_next    <= write_next + 1'b1;
          end
          if (write_commit) commit_pointer <= write_accept ? write_next : write_pointer;
        end
        if (write_pending || read_request_seen) begin
          write_state   <= W_REQUEST;
          flush_request <= 1'b1;
        end
      end

      W_REQUEST:
        if (read_ack_seen) write_state <= W_CLEAR;

      W_CLEAR: begin
        write_pointer  <= '0;
        write_next     <= pointer_t'(1);
        commit_pointer <= '0;
        if (read_gray_local == '0 && write_reset_n) begin
          write_state   <= W_RELEASE;
          flush_request <= 1'b0;
        end
      end

      default:
        if (!read_ack_seen) write_state <= W_RUN;
    endcase

    commit_gray <= to_gray(commit_pointer);
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  /* verilator lint_off PROCASSINIT */
  logic     read_ack_state     = 1'b0;
  logic     read_request_state = 1'b1;
  pointer_t read_pointer       = '0;
  pointer_t read_gray_state    = '0;
  /* verilator lint_on PROCASSINIT */

  logic     flush_request_seen;
  pointer_t commit_gray_seen;

  tw_sync #(.WIDTH(1)) flush_sync (
    .clock    (read_clock),
    .reset_n  (1'b1),
    .data_in  (flush_request),
    .data_out (flush_request_seen)
  );

  tw_sync #(.WIDTH(ADDRESS_WIDTH + 1)) commit_pointer_sync (
    .clock    (read_clock),
    .reset_n  (1'b1),
    .data_in  (commit_gray),
    .data_out (commit_gray_seen)
  );

  assign read_request = read_request_state;
  assign read_ack     = read_ack_state;
  assign read_gray    = read_gray_state;

  // port
  // The memory output is copied into a fabric register before any decision
  // is taken on it, because the block RAM clock-to-output time is long.
  logic     read_open;
  logic     fetch_valid;
  logic     fetch_take;
  logic     output_load;
  logic     read_held;
  logic     read_available;
  pointer_t commit_binary;
  logic [WIDTH-1:0] fetched;

  assign read_open      = !read_request_state && !read_ack_state && !flush_request_seen
                          && read_reset_n;
  assign read_available = commit_binary != read_pointer;
  assign output_load    = fetch_valid && (!read_held || read_ready);
  assign fetch_take     = read_open && read_available && (!fetch_valid || output_load);
  assign read_valid     = read_held && read_open;
  assign read_busy      = !read_open;

  // The request is dropped when the acknowledge rises, because every flush
  // that is acknowledged after the reset clears both pointers after it.
  always_ff @(posedge read_clock) begin
    if (!read_reset_n)
      read_request_state <= 1'b1;
    else if (flush_request_seen && !read_ack_state)
      read_request_state <= 1'b0;
  end

  // copied before the decode, as on the write side
  /* verilator lint_off PROCASSINIT */
  pointer_t commit_gray_local = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge read_clock) begin
    commit_gray_local <= commit_gray_seen;
    commit_binary     <= from_gray(commit_gray_local);

    if (flush_request_seen) begin
      read_ack_state <= 1'b1;
      read_pointer   <= '0;
    end else if (read_ack_state) begin
      if (commit_gray_local == '0) read_ack_state <= 1'b0;
    end else if (fetch_take) begin
      read_pointer <= read_pointer + 1'b1;
    end

    read_gray_state <= to_gray(read_pointer);
  end

  // memory stage and first-word-fall-through output register
  always_ff @(posedge read_clock) begin
    if (!read_open) begin
      fetch_valid <= 1'b0;
      read_held   <= 1'b0;
    end else begin
      if (fetch_take)       fetch_valid <= 1'b1;
      else if (output_load) fetch_valid <= 1'b0;

      if (output_load)     read_held <= 1'b1;
      else if (read_ready) read_held <= 1'b0;
    end

    if (fetch_take)  fetched   <= memory[read_pointer[ADDRESS_WIDTH-1:0]];
    if (output_load) read_data <= fetched;
  end

endmodule
