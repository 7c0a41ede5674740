// ============================================================================
// tw_sram_controller.sv : three-queue NoBL SRAM controller
// ============================================================================

module tw_sram_controller #(
  parameter int ROW_QUEUE_BITS      = 6,
  parameter int READ_QUEUE_BITS     = 6,
  parameter int MOSAIC_QUEUE_BITS   = 7,
  parameter int RESPONSE_QUEUE_BITS = 7,
  parameter int BATCH_MIN           = 32,
  parameter int BATCH_MAX           = 64,
  parameter int MOSAIC_WAIT         = 256,
  parameter int READ_LATENCY        = 5
) (
  input  logic        dp_clock,
  input  logic        dp_reset,
  input  logic        sram_clock,
  input  logic        sram_reset,
  input  logic        capture_clock,

  // ---------------------------------------------------------------- row write queue (dp)
  input  logic        row_request_valid,
  output logic        row_request_ready,
  input  logic [20:0] row_request_address,
  input  logic [35:0] row_request_data,
  output logic [15:0] row_retired,

  // ---------------------------------------------------------------- column read queue (dp)
  input  logic        column_request_valid,
  output logic        column_request_ready,
  input  logic [20:0] column_request_address,
  input  logic [7:0]  column_request_tag,
  output logic        column_response_valid,
  output logic [35:0] column_response_data,
  output logic [7:0]  column_response_tag,

  // ---------------------------------------------------------------- mosaic queue (dp)
  input  logic        mosaic_request_valid,
  output logic        mosaic_request_ready,
  input  logic        mosaic_request_write,
  input  logic [20:0] mosaic_request_address,
  input  logic [35:0] mosaic_request_data,
  input  logic [7:0]  mosaic_request_tag,
  output logic        mosaic_response_valid,
  output logic [35:0] mosaic_response_data,
  output logic [7:0]  mosaic_response_tag,

  output logic        sram_ready,

  // ---------------------------------------------------------------- counters (sram)
  output logic [31:0] count_row_writes,
  output logic [31:0] count_column_reads,
  output logic [31:0] count_mosaic,
  output logic [31:0] count_turnarounds,
  output logic [31:0] count_idle,
  output logic [31:0] count_dropped_responses,

  // ---------------------------------------------------------------- SRAM pins
  output logic        sram_clock_out,
  output logic [20:0] sram_address,
  inout  wire  [35:0] sram_dq,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld_n,
  output logic        sram_oe_n
);

  // The mosaic and response FIFOs are 128 deep so that synthesis places
  // them in block RAM. At 64 entries they land in LUT RAM, at 34 to 44
  // DPR16X4 each, while one PDPW16KD pair holds 512.
  localparam int ROW_WIDTH      = 21 + 36;
  localparam int READ_WIDTH     = 21 + 8;
  localparam int MOSAIC_WIDTH   = 1 + 21 + 36 + 8;
  localparam int RESPONSE_WIDTH = 36 + 8;

  typedef enum logic [1:0] {QUEUE_ROW, QUEUE_COLUMN, QUEUE_MOSAIC} queue_t;

  // ==========================================================================
  // Crossings into the sram domain
  // ==========================================================================

  // The sram reset is taken through two flops, so that it reaches the pin
  // registers on a clock edge. An asynchronous assertion could cut CE# or
  // WE# inside a cycle and leave the SRAM with a half-set access.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] reset_pipe = 2'b11;
  /* verilator lint_on PROCASSINIT */
  logic       reset_local;

  always_ff @(posedge sram_clock) reset_pipe <= {reset_pipe[0], sram_reset};
  assign reset_local = reset_pipe[1];

  logic                    row_fifo_valid,    row_fifo_ready,    row_fifo_busy;
  logic                    column_fifo_valid, column_fifo_ready, column_fifo_busy;
  logic                    mosaic_fifo_valid, mosaic_fifo_ready, mosaic_fifo_busy;
  logic [ROW_WIDTH-1:0]    row_fifo_data;
  logic [READ_WIDTH-1:0]   column_fifo_data;
  logic [MOSAIC_WIDTH-1:0] mosaic_fifo_data;

  // The sram-side busy flags are covered by the heads, which stop on valid.
  /* verilator lint_off UNUSEDSIGNAL */
  logic row_fifo_read_busy, column_fifo_read_busy, mosaic_fifo_read_busy;
  logic column_response_write_busy, mosaic_response_write_busy;
  /* verilator lint_on UNUSEDSIGNAL */

  tw_async_fifo #(.WIDTH(ROW_WIDTH), .ADDRESS_WIDTH(ROW_QUEUE_BITS)) row_fifo (
    .write_clock   (dp_clock),
    .write_reset_n (!dp_reset),
    .write_valid   (row_request_valid),
    .write_ready   (row_request_ready),
    .write_data    ({row_request_address, row_request_data}),
    .write_commit  (1'b1),
    .write_discard (1'b0),
    .write_busy    (row_fifo_busy),
    .read_clock    (sram_clock),
    .read_reset_n  (!reset_local),
    .read_valid    (row_fifo_valid),
    .read_ready    (row_fifo_ready),
    .read_data     (row_fifo_data),
    .read_busy     (row_fifo_read_busy)
  );

  tw_async_fifo #(.WIDTH(READ_WIDTH), .ADDRESS_WIDTH(READ_QUEUE_BITS)) column_fifo (
    .write_clock   (dp_clock),
    .write_reset_n (!dp_reset),
    .write_valid   (column_request_valid),
    .write_ready   (column_request_ready),
    .write_data    ({column_request_address, column_request_tag}),
    .write_commit  (1'b1),
    .write_discard (1'b0),
    .write_busy    (column_fifo_busy),
    .read_clock    (sram_clock),
    .read_reset_n  (!reset_local),
    .read_valid    (column_fifo_valid),
    .read_ready    (column_fifo_ready),
    .read_data     (column_fifo_data),
    .read_busy     (column_fifo_read_busy)
  );

  tw_async_fifo #(.WIDTH(MOSAIC_WIDTH), .ADDRESS_WIDTH(MOSAIC_QUEUE_BITS)) mosaic_fifo (
    .write_clock   (dp_clock),
    .write_reset_n (!dp_reset),
    .write_valid   (mosaic_request_valid),
    .write_ready   (mosaic_request_ready),
    .write_data    ({mosaic_request_write, mosaic_request_address, mosaic_request_data,
                     mosaic_request_tag}),
    .write_commit  (1'b1),
    .write_discard (1'b0),
    .write_busy    (mosaic_fifo_busy),
    .read_clock    (sram_clock),
    .read_reset_n  (!reset_local),
    .read_valid    (mosaic_fifo_valid),
    .read_ready    (mosaic_fifo_ready),
    .read_data     (mosaic_fifo_data),
    .read_busy     (mosaic_fifo_read_busy)
  );

  // ==========================================================================
  // Queue heads
  // ==========================================================================

  typedef struct packed {
    logic        write;
    logic [20:0] address;
    logic [35:0] data;
    logic [7:0]  tag;
  } request_t;

  request_t row_entry, column_entry, mosaic_entry;
  request_t row_head, column_head, mosaic_head;
  logic     row_waiting, column_waiting, mosaic_waiting;
  logic     row_pop, column_pop, mosaic_pop;

  always_comb begin
    row_entry         = '0;
    row_entry.write   = 1'b1;
    row_entry.address = row_fifo_data[ROW_WIDTH-1 -: 21];
    row_entry.data    = row_fifo_data[35:0];

    column_entry         = '0;
    column_entry.address = column_fifo_data[READ_WIDTH-1 -: 21];
    column_entry.tag     = column_fifo_data[7:0];

    mosaic_entry.write   = mosaic_fifo_data[MOSAIC_WIDTH-1];
    mosaic_entry.address = mosaic_fifo_data[MOSAIC_WIDTH-2 -: 21];
    mosaic_entry.data    = mosaic_fifo_data[43:8];
    mosaic_entry.tag     = mosaic_fifo_data[7:0];
  end

  tw_sram_head #(.WIDTH($bits(request_t))) row_queue (
    .clock      (sram_clock),
    .reset      (reset_local),
    .push_valid (row_fifo_valid),
    .push_ready (row_fifo_ready),
    .push_data  (row_entry),
    .pop        (row_pop),
    .head_valid (row_waiting),
    .head_data  (row_head)
  );

  tw_sram_head #(.WIDTH($bits(request_t))) column_queue (
    .clock      (sram_clock),
    .reset      (reset_local),
    .push_valid (column_fifo_valid),
    .push_ready (column_fifo_ready),
    .push_data  (column_entry),
    .pop        (column_pop),
    .head_valid (column_waiting),
    .head_data  (column_head)
  );

  tw_sram_head #(.WIDTH($bits(request_t))) mosaic_queue (
    .clock      (sram_clock),
    .reset      (reset_local),
    .push_valid (mosaic_fifo_valid),
    .push_ready (mosaic_fifo_ready),
    .push_data  (mosaic_entry),
    .pop        (mosaic_pop),
    .head_valid (mosaic_waiting),
    .head_data  (mosaic_head)
  );

  // ==========================================================================
  // Batch arbiter
  // ==========================================================================
  // A batch runs on the queue in current until the queue is empty or a
  // limit is reached. The next queue is then chosen in a cycle of its own
  // that issues nothing, so the access path reads flops only and the queue
  // choice never reaches the pops in the same clock. After a write batch
  // that cycle also serves as the deselect cycle in front of a read.

  request_t command;
  logic     command_valid;
  queue_t   command_queue;

  queue_t current;
  logic   batch_open;
  logic   batch_started;
  logic   batch_full;
  logic   batch_near_min;
  logic   batch_near_max;
  logic [6:0] batch_count;
  logic   read_owed;
  logic   mosaic_owed;
  logic [$clog2(MOSAIC_WAIT+1)-1:0] mosaic_age;

  logic   current_waiting;
  logic   keep_batch;
  logic   blocked;
  logic   mosaic_served;
  queue_t chosen;
  logic   waiting;
  logic   write_issued;
  logic   current_write;
  logic   issue;

  always_comb begin
    case (current)
      QUEUE_ROW:    current_waiting = row_waiting;
      QUEUE_COLUMN: current_waiting = column_waiting;
      default:      current_waiting = mosaic_waiting;
    endcase

    // a mosaic batch yields to waiting row writes after BATCH_MIN accesses
    keep_batch = batch_open && current_waiting && !batch_full
                 && !(current == QUEUE_MOSAIC && row_waiting && batch_started);

    // A read never follows a write in the next cycle. The write data leaves
    // on the capture clock and stays on DQ until the SRAM has turned its
    // outputs on for that read, so the read waits one cycle and the pins
    // show a deselect cycle.
    blocked = write_issued && (current == QUEUE_COLUMN || (current == QUEUE_MOSAIC && !mosaic_head.write));
    issue   = keep_batch && !blocked;

    if (mosaic_owed && mosaic_waiting)
      chosen = QUEUE_MOSAIC;
    else if (read_owed && column_waiting)
      chosen = QUEUE_COLUMN;
    else if (row_waiting)
      chosen = QUEUE_ROW;
    else if (column_waiting)
      chosen = QUEUE_COLUMN;
    else
      chosen = QUEUE_MOSAIC;

    waiting       = row_waiting || column_waiting || mosaic_waiting;
    current_write = current == QUEUE_ROW || (current == QUEUE_MOSAIC && mosaic_head.write);
    row_pop       = issue && current == QUEUE_ROW;
    column_pop    = issue && current == QUEUE_COLUMN;
    mosaic_pop    = issue && current == QUEUE_MOSAIC;
  end

  // The batch limits are kept as flags a cycle ahead, and the near flags
  // two cycles ahead, so the arbiter compares nothing wider than a bit.
  always_ff @(posedge sram_clock) begin
    if (reset_local) begin
      current        <= QUEUE_ROW;
      batch_open     <= 1'b0;
      batch_count    <= '0;
      batch_started  <= 1'b0;
      batch_full     <= 1'b0;
      batch_near_min <= BATCH_MIN <= 1;
      batch_near_max <= BATCH_MAX <= 1;
      read_owed      <= 1'b0;
      mosaic_age     <= '0;
      mosaic_owed    <= 1'b0;
    end else begin
      if (!keep_batch) begin
        current        <= chosen;
        batch_open     <= waiting;
        batch_count    <= '0;
        batch_started  <= 1'b0;
        batch_full     <= 1'b0;
        batch_near_min <= BATCH_MIN <= 1;
        batch_near_max <= BATCH_MAX <= 1;
      end else if (issue) begin
        batch_count    <= batch_count + 7'd1;
        batch_started  <= batch_near_min;
        batch_full     <= batch_near_max;
        batch_near_min <= batch_count >= 7'(BATCH_MIN - 2);
        batch_near_max <= batch_count >= 7'(BATCH_MAX - 2);

        // a write batch that ran to BATCH_MAX is followed by a read batch
        if (current == QUEUE_ROW && batch_near_max) read_owed <= 1'b1;
        else if (current == QUEUE_COLUMN)            read_owed <= 1'b0;
      end

      // the age restarts a cycle after a mosaic access, off the arbiter path
      if (mosaic_served || !mosaic_waiting) mosaic_age <= '0;
      else if (!mosaic_owed)                mosaic_age <= mosaic_age + 1'b1;
      mosaic_owed <= !(mosaic_served || !mosaic_waiting)
                     && mosaic_age >= $bits(mosaic_age)'(MOSAIC_WAIT - 1);
    end
  end

  // ==========================================================================
  // Command stage and counters
  // ==========================================================================

  logic     last_write;
  logic     idle_seen;

  // write_issued is command_valid && command.write, kept as its own flop
  // so the pop conditions do not wait for the command mux.
  always_ff @(posedge sram_clock) begin
    if (reset_local) begin
      command_valid <= 1'b0;
      command_queue <= QUEUE_ROW;
      command       <= '0;
      write_issued  <= 1'b0;
    end else begin
      command_valid <= issue;
      command_queue <= current;
      write_issued  <= issue && current_write;
      case (current)
        QUEUE_ROW:    command <= row_head;
        QUEUE_COLUMN: command <= column_head;
        default:      command <= mosaic_head;
      endcase
    end
  end

  assign mosaic_served = command_valid && command_queue == QUEUE_MOSAIC;

  always_ff @(posedge sram_clock) begin
    if (reset_local) begin
      count_row_writes   <= '0;
      count_column_reads <= '0;
      count_mosaic       <= '0;
      count_turnarounds  <= '0;
      count_idle         <= '0;
      last_write         <= 1'b0;
      idle_seen          <= 1'b0;
    end else begin
      // counted a cycle late from the command register, off the arbiter path
      if (command_valid) begin
        case (command_queue)
          QUEUE_ROW:    count_row_writes   <= count_row_writes + 1'b1;
          QUEUE_COLUMN: count_column_reads <= count_column_reads + 1'b1;
          default:      count_mosaic       <= count_mosaic + 1'b1;
        endcase
        last_write <= command.write;
        if (command.write != last_write) count_turnarounds <= count_turnarounds + 1'b1;
      end

      // a cycle is idle when work waited but no access went out
      idle_seen <= !issue && (waiting || row_fifo_valid || column_fifo_valid
                              || mosaic_fifo_valid);
      if (idle_seen) count_idle <= count_idle + 1'b1;
    end
  end

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  // Each address and control pin leaves an ODDRX1F with both halves equal,
  // the cell type of the forwarded clock, and then a fixed output delay of
  // 60 taps (1.5 ns) in the same I/O cell. The clock leaves its ODDRX1F
  // ahead of the pins, so without the delay the pins would change inside
  // the SRAM's hold time.
  localparam int PIN_COUNT      = 25;
  localparam int PIN_DELAY_TAPS = 60;

  logic [PIN_COUNT-1:0] pin_next;
  logic [PIN_COUNT-1:0] pin_out;

  // CE#, WE# and OE# go high in reset, so the pins are idle
  assign pin_next = {reset_local,                                      // OE#
                     1'b0,                                             // ADV/LD#
                     reset_local || !(command_valid && command.write), // WE#
                     reset_local || !command_valid,                    // CE#
                     command.address};

  for (genvar index = 0; index < PIN_COUNT; index++) begin : g_pin
    logic registered;

    ODDRX1F pin_register (
      .SCLK (sram_clock),
      .RST  (1'b0),
      .D0   (pin_next[index]),
      .D1   (pin_next[index]),
      .Q    (registered)
    );

    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(PIN_DELAY_TAPS)) pin_delay (
      .A (registered),
      .Z (pin_out[index])
    );
  end

  assign {sram_oe_n, sram_adv_ld_n, sram_we_n, sram_ce_n, sram_address} = pin_out;

  // An ODDRX1F powers up with its output low, so CE# and WE# are asserted
  // at the SRAM until the first sram_clock edge and, behind the delay, until
  // 1.5 ns after it. The forwarded clock is held low for two cycles after
  // configuration, so its first rising edge meets the pins deselected.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] clock_start = 2'b00;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge sram_clock) clock_start <= {clock_start[0], 1'b1};

  ODDRX1F clock_forward (
    .SCLK (sram_clock),
    .RST  (1'b0),
    .D0   (clock_start[1]),
    .D1   (1'b0),
    .Q    (sram_clock_out)
  );

  // ==========================================================================
  // Data pipeline
  // ==========================================================================

  // Write data leaves two cycles after its address, in the same bus cycle
  // that a read issued at that address time would use.
  logic [35:0] write_data_stage [3];
  // An access already on the pins when the reset arrives keeps its data
  // cycle, so the write stages have no reset, only a power-up value. The
  // tristate stage is kept inverted so it reaches the pins without a LUT.
  /* verilator lint_off PROCASSINIT */
  logic [2:0]  idle_stage      = '1;
  logic [2:0]  row_write_stage = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge sram_clock) begin
    write_data_stage[0] <= command.data;
    write_data_stage[1] <= write_data_stage[0];
    write_data_stage[2] <= write_data_stage[1];
  end

  always_ff @(posedge sram_clock) begin
    idle_stage      <= {idle_stage[1:0], !(command_valid && command.write)};
    row_write_stage <= {row_write_stage[1:0],
                        command_valid && command.write && command_queue == QUEUE_ROW};
  end

  // The DQ cells run on the capture clock, because an ECP5 I/O cell has one
  // clock for its input, output and tristate registers. The sram to capture
  // transfer below has the capture delay (4.167 ns by default) and the
  // capture to sram transfer the rest of the period. nextpnr does not time
  // either, so both are read from the routed report.
  (* syn_useioff *) logic [35:0] dq_out_pin;
  (* syn_useioff *) logic [35:0] dq_in_pin;
  logic [35:0] dq_tristate_pin;
  logic [35:0] dq_in;

  always_ff @(posedge capture_clock) begin
    dq_out_pin <= write_data_stage[2];
    dq_in_pin  <= dq_in;
  end

  // The 36 tristate registers share one input, so they are placed as I/O
  // primitives. Inferred registers would be merged into one, which no
  // single I/O cell can take.
  for (genvar i = 0; i < 36; i++) begin : g_dq
    OFS1P3DX tristate_register (
      .D    (idle_stage[2]),
      .SP   (1'b1),
      .SCLK (capture_clock),
      .CD   (1'b0),
      .Q    (dq_tristate_pin[i])
    );

    BB dq_buffer (
      .I (dq_out_pin[i]),
      .T (dq_tristate_pin[i]),
      .O (dq_in[i]),
      .B (sram_dq[i])
    );
  end

  // ---------------------------------------------------------------- read return
  logic [READ_LATENCY-1:0] read_stage;
  logic [READ_LATENCY-1:0] read_is_mosaic;
  logic [7:0]              read_tag [READ_LATENCY];
  logic [35:0]             read_data;
  logic                    read_done;

  always_ff @(posedge sram_clock) begin
    if (reset_local) begin
      read_stage <= '0;
    end else begin
      read_stage <= {read_stage[READ_LATENCY-2:0], command_valid && !command.write};
    end
  end

  always_ff @(posedge sram_clock) begin
    read_is_mosaic <= {read_is_mosaic[READ_LATENCY-2:0], command_queue == QUEUE_MOSAIC};
    read_tag[0]    <= command.tag;
    for (int i = 1; i < READ_LATENCY; i++) read_tag[i] <= read_tag[i-1];
    read_data      <= dq_in_pin;
  end

  assign read_done = read_stage[READ_LATENCY-1];

  // ---------------------------------------------------------------- retired row writes
  logic [15:0] retired_count;
  logic [15:0] retired_gray;
  logic [15:0] retired_gray_seen;

  always_ff @(posedge sram_clock) begin
    if (reset_local) begin
      retired_count <= '0;
      retired_gray  <= '0;
    end else begin
      if (row_write_stage[2]) retired_count <= retired_count + 1'b1;
      retired_gray <= retired_count ^ (retired_count >> 1);
    end
  end

  tw_sync #(.WIDTH(16)) retired_sync (
    .clock    (dp_clock),
    .reset_n  (1'b1),
    .data_in  (retired_gray),
    .data_out (retired_gray_seen)
  );

  function automatic logic [15:0] from_gray(logic [15:0] value);
    logic [15:0] result;
    for (int i = 0; i < 16; i++) result[i] = ^(value >> i);
    return result;
  endfunction

  // Copied once and decoded into a register, so the corner turn compares
  // against a flop. A retirement seen late only holds rows longer.
  /* verilator lint_off PROCASSINIT */
  logic [15:0] retired_gray_local = '0;
  logic [15:0] retired_binary     = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge dp_clock) begin
    retired_gray_local <= retired_gray_seen;
    retired_binary     <= from_gray(retired_gray_local);
  end

  assign row_retired = retired_binary;

  // ==========================================================================
  // Responses to the dp domain
  // ==========================================================================

  logic column_response_ready, mosaic_response_ready;
  logic column_response_busy, mosaic_response_busy;

  tw_async_fifo #(.WIDTH(RESPONSE_WIDTH), .ADDRESS_WIDTH(RESPONSE_QUEUE_BITS)) column_response_fifo (
    .write_clock   (sram_clock),
    .write_reset_n (!reset_local),
    .write_valid   (read_done && !read_is_mosaic[READ_LATENCY-1]),
    .write_ready   (column_response_ready),
    .write_data    ({read_data, read_tag[READ_LATENCY-1]}),
    .write_commit  (1'b1),
    .write_discard (1'b0),
    .write_busy    (column_response_write_busy),
    .read_clock    (dp_clock),
    .read_reset_n  (!dp_reset),
    .read_valid    (column_response_valid),
    .read_ready    (1'b1),
    .read_data     ({column_response_data, column_response_tag}),
    .read_busy     (column_response_busy)
  );

  tw_async_fifo #(.WIDTH(RESPONSE_WIDTH), .ADDRESS_WIDTH(RESPONSE_QUEUE_BITS)) mosaic_response_fifo (
    .write_clock   (sram_clock),
    .write_reset_n (!reset_local),
    .write_valid   (read_done && read_is_mosaic[READ_LATENCY-1]),
    .write_ready   (mosaic_response_ready),
    .write_data    ({read_data, read_tag[READ_LATENCY-1]}),
    .write_commit  (1'b1),
    .write_discard (1'b0),
    .write_busy    (mosaic_response_write_busy),
    .read_clock    (dp_clock),
    .read_reset_n  (!dp_reset),
    .read_valid    (mosaic_response_valid),
    .read_ready    (1'b1),
    .read_data     ({mosaic_response_data, mosaic_response_tag}),
    .read_busy     (mosaic_response_busy)
  );

  // Responses have no back-pressure. The clients bound their reads in
  // flight to the response FIFO depth, so a drop here means a FIFO flush.
  always_ff @(posedge sram_clock) begin
    if (reset_local)
      count_dropped_responses <= '0;
    else if (read_done && !(read_is_mosaic[READ_LATENCY-1] ? mosaic_response_ready
                                                            : column_response_ready))
      count_dropped_responses <= count_dropped_responses + 1'b1;
  end

  // ---------------------------------------------------------------- sram state in dp
  logic sram_running;

  tw_sync #(.WIDTH(1)) sram_running_sync (
    .clock    (dp_clock),
    .reset_n  (1'b1),
    .data_in  (!sram_reset),
    .data_out (sram_running)
  );

  always_ff @(posedge dp_clock) begin
    if (dp_reset)
      sram_ready <= 1'b0;
    else
      sram_ready <= sram_running && !row_fifo_busy && !column_fifo_busy && !mosaic_fifo_busy
                    && !column_response_busy && !mosaic_response_busy;
  end

endmodule
