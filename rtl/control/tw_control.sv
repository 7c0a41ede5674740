// ============================================================================
// tw_control.sv : register file, geometry commit, status and counters
// ============================================================================

module tw_control
  import tw_control_pkg::*;
#(
  parameter int FORWARD_TIMEOUT = 1023
) (
  input  logic             clock,
  input  logic             reset,

  // ---------------------------------------------------------------- register bus
  input  logic             register_request,
  input  logic             register_write,
  input  logic [23:0]      register_address,
  input  logic [31:0]      register_write_data,
  output logic             register_done,
  output logic [31:0]      register_read_data,
  output logic             register_error,

  // ---------------------------------------------------------------- replica, weighting and flash regions
  output logic             forward_request,
  output logic [1:0]       forward_region,
  output logic             forward_write,
  output logic [11:0]      forward_address,
  output logic [31:0]      forward_write_data,
  input  logic             forward_done,
  input  logic [31:0]      forward_read_data,
  input  logic             forward_error,

  // ---------------------------------------------------------------- settings
  output logic [1:0]       chain_enable,
  output logic [1:0][3:0]  detect_shift,
  output logic [1:0][7:0]  output_offset,
  output logic [5:0]       software_reset,
  output logic             geometry_active,
  output logic             grid_active,
  output logic [31:0]      grid_pitch,

  // ---------------------------------------------------------------- active geometry copy of each chain
  output logic             geometry_bank,
  output logic [15:0]      geometry_prf,
  input  logic [1:0]       geometry_reading,
  input  logic [1:0][7:0]  geometry_address,
  output logic [1:0][31:0] geometry_data,

  // ---------------------------------------------------------------- status
  input  logic [5:0]       domain_reset,
  input  logic [1:0]       link_trained,
  input  logic [1:0]       sram_ready,
  input  logic [1:0]       link_lost,
  input  logic [1:0]       ring_overflow,

  // ---------------------------------------------------------------- counter events, one bit per chain
  input  logic [1:0]       echo_committed,
  input  logic [1:0]       crc_failed,
  input  logic [1:0]       burst_focused,
  input  logic [1:0]       burst_missing,
  input  logic [1:0]       line_sent,
  input  logic [1:0][1:0]  sram_accesses,
  input  logic [1:0]       mosaic_access,
  input  logic [1:0][9:0]  ring_rows
);

  localparam logic [31:0] IDENT = 32'h5457_0001;

  // ==========================================================================
  // Reset and status synchronizers
  // ==========================================================================
  logic [5:0] reset_meta, reset_seen;
  logic [1:0] trained_meta, trained_seen, ready_meta, ready_seen;

  always_ff @(posedge clock) begin
    reset_meta   <= domain_reset;
    reset_seen   <= reset_meta;
    trained_meta <= link_trained;
    trained_seen <= trained_meta;
    ready_meta   <= sram_ready;
    ready_seen   <= ready_meta;
  end

  // ==========================================================================
  // Bus request
  // ==========================================================================
  typedef enum logic [3:0] {
    CLEAR, IDLE, ACCESS, RAM_READ, RAM_WAIT, COUNTER_WAIT, FORWARD, GEOMETRY_CHECK, COPY_WAIT,
    GEOMETRY_COPY, GRID_CHECK, FINISH
  } state_t;

  state_t      state;
  logic        pending;
  logic        write;
  logic [23:0] address;
  logic [31:0] data;
  logic [31:0] read_data;
  logic        refused;
  logic        grid_take;

  logic [1:0][3:0] shift_setting;
  logic [1:0][7:0] offset_setting;

  // A request that arrives while the geometry memory is cleared or a command
  // is running is held and served afterwards, because the bus has no ready.
  always_ff @(posedge clock) begin
    if (reset) begin
      pending <= 1'b0;
    end else if (register_request) begin
      pending <= 1'b1;
      write   <= register_write;
      address <= register_address;
      data    <= register_write_data;
    end else if (state == IDLE) begin
      pending <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- decode
  logic [3:0]  region_word;
  logic        control_region, staging_region, active_region, grid_region;
  logic        subswath_word, shared_word, geometry_word;
  logic        replica_region, weighting_region, flash_region;
  logic [31:0] field_mask;
  logic        grid_word;
  logic [6:0]  grid_memory_word;

  assign control_region   = address[23:8] == 16'h0000;
  assign staging_region   = address[23:7] == 17'h00002 && address[6:4] <= 3'd4;
  assign active_region    = address[23:7] == 17'h00004 && address[6:4] <= 3'd4;
  assign grid_region      = address[23:5] == 19'h00018;
  assign replica_region   = address[23:12] == 12'h001 || address[23:12] == 12'h002;
  assign weighting_region = address[23:10] == 14'h000C;
  assign flash_region     = address[23:12] == 12'h004 && address[11:0] < 12'h048;

  assign region_word      = address[3:0];
  assign subswath_word    = !address[6] && region_word <= 4'hC;
  assign shared_word      = address[6:4] == 3'd4 && region_word <= 4'h2;
  assign geometry_word    = subswath_word || shared_word;

  // Grid words 0x300 to 0x302 (0x310 to 0x312 active) are kept as words
  // 0x43 to 0x45 of each half
  assign grid_word        = grid_region && address[3:2] == 2'b00 && address[1:0] != 2'b11;
  assign grid_memory_word = 7'h43 + 7'(address[1:0]);

  always_comb begin
    field_mask = 32'hFFFF_FFFF;
    if (grid_region) begin
      if (address[1:0] == 2'h1) field_mask = 32'h0000_FFFF;
    end else begin
      if (subswath_word && region_word == 4'h0) field_mask = 32'h0000_01FF;
      if (subswath_word && (region_word == 4'h5 || region_word >= 4'hB)) field_mask = 32'h0000_FFFF;
      if (shared_word   && region_word == 4'h0) field_mask = 32'h0000_FFFF;
    end
  end

  // ==========================================================================
  // Geometry memory, staging at 0 and active copy at 128
  // ==========================================================================
  logic [31:0] geometry_memory [256];
  logic        memory_write;
  logic [7:0]  memory_write_address, memory_read_address;
  logic [31:0] memory_write_data, memory_read_data, memory_held;

  // The block RAM output is registered once more, because its clock-to-out
  // leaves too little of the clock for the read mux behind it.
  always_ff @(posedge clock) begin
    if (memory_write) geometry_memory[memory_write_address] <= memory_write_data;
    memory_read_data <= geometry_memory[memory_read_address];
    memory_held      <= memory_read_data;
  end

  logic [7:0] sweep;
  logic [1:0] copy_pipe;
  logic [6:0] copy_word;
  logic       copy_grid, copy_pass, copy_grid_word;
  logic [6:0] check_address;
  logic       check_grid;

  // A geometry copy takes the grid words from the active half, so the chain
  // bank that it fills holds the active grid. A grid copy takes them from
  // the staging half. The check reads the pitch from the other half than
  // the geometry words.
  assign copy_grid_word = copy_word >= 7'h43 && copy_word <= 7'h45;

  always_comb begin
    memory_write         = 1'b0;
    memory_write_address = {1'b0, grid_region ? grid_memory_word : address[6:0]};
    memory_write_data    = data & field_mask;
    memory_read_address  = grid_region ? {address[4], grid_memory_word} : {active_region, address[6:0]};
    if (state == CLEAR) begin
      memory_write         = 1'b1;
      memory_write_address = sweep;
      memory_write_data    = '0;
    end else if (state == GEOMETRY_COPY) begin
      memory_write         = copy_pipe[1];
      memory_write_address = {1'b1, copy_word - 7'd2};
      memory_write_data    = memory_held;
      memory_read_address  = {!copy_grid && copy_grid_word, copy_word};
    end else if (state == GEOMETRY_CHECK || state == GRID_CHECK) begin
      memory_read_address = {check_grid ^ (check_address == 7'h45), check_address};
    end else if (state == ACCESS && write && !refused && (staging_region && geometry_word || grid_word)) begin
      memory_write = 1'b1;
    end
  end

  // ==========================================================================
  // Staged settings held in registers
  // ==========================================================================
  // The PRF and the pitch are used in every clock by the chains and the
  // mosaic, so they are staged here as well as in the memory.
  logic [15:0]     staged_prf;
  logic [31:0]     staged_pitch;
  logic [7:0]      active_version;

  always_ff @(posedge clock) begin
    if (reset) begin
      staged_prf   <= '0;
      staged_pitch <= '0;
    end else if (state == ACCESS && write && !refused) begin
      if (staging_region && shared_word && region_word == 4'h0) staged_prf <= data[15:0];
      if (grid_region && address[4:0] == 5'h02) staged_pitch <= data;
    end
  end

  // ==========================================================================
  // Active copies of the chains
  // ==========================================================================
  // Each chain reads its own block RAM, so neither waits for the other. A
  // geometry commit writes the idle bank and then flips geometry_bank in
  // one clock. It starts only while no chain reads the idle bank. A chain
  // latches the bank on its decision edge and raises geometry_reading on
  // the same edge, and the bank flips only at the end of a copy, so a chain
  // that starts to read during a copy always reads the other bank. A grid
  // commit, made only while both chains are disabled, writes its three
  // words into both banks once no chain reads at all.
  logic [31:0] chain_copy_a [256];
  logic [31:0] chain_copy_b [256];
  logic        chain_write, bank_busy;
  logic [7:0]  chain_write_address;
  logic [31:0] chain_write_data;
  logic [1:0][31:0] chain_read;

  assign chain_write         = state == GEOMETRY_COPY && copy_pipe[1];
  assign chain_write_address = {copy_grid ? copy_pass : !geometry_bank, copy_word - 7'd2};
  assign chain_write_data    = copy_word == 7'h51 ? {24'b0, data[7:0]} : memory_held;
  assign bank_busy           = geometry_reading[0] && (copy_grid || geometry_address[0][7] != geometry_bank)
                            || geometry_reading[1] && (copy_grid || geometry_address[1][7] != geometry_bank);

  always_ff @(posedge clock) begin
    if (chain_write) begin
      chain_copy_a[chain_write_address] <= chain_write_data;
      chain_copy_b[chain_write_address] <= chain_write_data;
    end
    chain_read[0] <= chain_copy_a[geometry_address[0]];
    chain_read[1] <= chain_copy_b[geometry_address[1]];
  end

  // The read data are registered once more on their way to the chains
  always_ff @(posedge clock) geometry_data <= chain_read;

  // ==========================================================================
  // Envelope check
  // ==========================================================================
  // A geometry commit checks the staged geometry against the active grid, a
  // grid commit the staged grid against the active geometry.
  // The geometry operands are read from the memory, the staging half for a
  // geometry commit and the active half for a grid commit.
  logic        check_start, check_done;
  logic [10:0] check_reasons;

  tw_control_envelope envelope (
    .clock        (clock),
    .reset        (reset),
    .start        (check_start),
    .read_address (check_address),
    .read_data    (memory_held),
    .done         (check_done),
    .reasons      (check_reasons)
  );

  // ==========================================================================
  // Access
  // ==========================================================================
  logic [7:0]      error_flags;
  logic [7:0]      error_set;
  logic [10:0]     envelope_reasons;
  logic [10:0]     forward_wait;
  logic [3:0]      counter_index, flush_index;
  logic [31:0]     counter_value;
  logic [1:0][9:0] ring_peak;

  // Writes refused by policy rather than by the map
  always_comb begin
    refused = 1'b0;
    if (write && grid_region && (address[4:0] <= 5'h02 || address[4:0] == 5'h0F) && chain_enable != '0)
      refused = 1'b1;
    if (write && address[23:12] == 12'h001 && chain_enable[0]) refused = 1'b1;
    if (write && address[23:12] == 12'h002 && chain_enable[1]) refused = 1'b1;
    if (write && weighting_region && chain_enable != '0) refused = 1'b1;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      state            <= CLEAR;
      sweep            <= '0;
      register_done    <= 1'b0;
      register_error   <= 1'b0;
      forward_request  <= 1'b0;
      check_start      <= 1'b0;
      check_grid       <= 1'b0;
      software_reset   <= '0;
      chain_enable     <= '0;
      shift_setting    <= '0;
      offset_setting   <= '0;
      envelope_reasons <= '0;
      error_set        <= '0;
      copy_pipe        <= '0;
      grid_take        <= 1'b0;
    end else begin
      grid_take       <= 1'b0;
      register_done   <= 1'b0;
      forward_request <= 1'b0;
      check_start     <= 1'b0;
      software_reset  <= '0;
      error_set       <= '0;

      case (state)
        CLEAR: begin
          sweep <= sweep + 8'd1;
          if (sweep == 8'd255) state <= IDLE;
        end

        IDLE: if (pending) begin
          state          <= ACCESS;
          register_error <= 1'b0;
          read_data      <= '0;
        end

        ACCESS: begin
          state <= FINISH;
          if (refused) begin
            register_error <= 1'b1;
            error_set[2]   <= 1'b1;
            error_set[1]   <= grid_region && address[4:0] == 5'h0F;
          end else if (control_region) begin
            case (address[7:0])
              8'h00: if (write) register_error <= 1'b1; else read_data <= IDENT;
              8'h01: if (!write) read_data <= {30'b0, chain_enable};
                     else if ((data[1:0] & ~chain_enable) != '0 && !(geometry_active && grid_active))
                       register_error <= 1'b1;
                     else chain_enable <= data[1:0];
              8'h02: if (write) software_reset <= data[5:0]; else read_data <= {26'b0, reset_seen};
              8'h03: if (write) register_error <= 1'b1;
                     else read_data <= {22'b0, grid_active, geometry_active, 2'b00, ready_seen,
                                        chain_enable[1] && !reset_seen[3], chain_enable[0] && !reset_seen[2],
                                        trained_seen};
              8'h04: if (!write) read_data <= {24'b0, error_flags};
              8'h05: if (write) register_error <= 1'b1; else read_data <= {24'b0, active_version};
              8'h06: if (write) register_error <= 1'b1; else read_data <= {21'b0, envelope_reasons};
              8'h10, 8'h11: if (write) shift_setting[address[0]] <= data[3:0];
                            else read_data <= {28'b0, shift_setting[address[0]]};
              8'h12, 8'h13: if (write) offset_setting[address[0]] <= data[7:0];
                            else read_data <= {24'b0, offset_setting[address[0]]};
              default:
                if (address[7:4] == 4'h2) begin
                  if (write) register_error <= 1'b1;
                  else if (address[3:1] == 3'd7) read_data <= 32'(ring_peak[address[0]]);
                  else state <= COUNTER_WAIT;
                end else begin
                  register_error <= 1'b1;
                  error_set[3]   <= 1'b1;
                end
            endcase
          end else if (staging_region && geometry_word) begin
            if (!write) state <= RAM_READ;
          end else if (staging_region && address[6:0] == 7'h4F) begin
            if (write) begin
              check_grid <= 1'b0;
              copy_grid  <= 1'b0;
              if (grid_active) begin
                check_start <= 1'b1;
                state       <= GEOMETRY_CHECK;
              end else begin
                state <= COPY_WAIT;
              end
            end
          end else if (active_region && geometry_word) begin
            if (write) register_error <= 1'b1;
            else state <= RAM_READ;
          end else if (grid_word && !address[4]) begin
            if (!write) state <= RAM_READ;
          end else if (grid_region && address[4:0] == 5'h0F) begin
            if (write) begin
              check_grid <= 1'b1;
              copy_grid  <= 1'b1;
              if (!geometry_active) begin
                if (staged_pitch == '0) begin
                  envelope_reasons <= 11'h400;
                  error_set[1]     <= 1'b1;
                  register_error   <= 1'b1;
                end else begin
                  state <= COPY_WAIT;
                end
              end else begin
                check_start <= 1'b1;
                state       <= GRID_CHECK;
              end
            end
          end else if (grid_word) begin
            if (write) register_error <= 1'b1;
            else state <= RAM_READ;
          end else if (replica_region || weighting_region || flash_region) begin
            forward_request <= 1'b1;
            forward_wait    <= '0;
            state           <= FORWARD;
          end else begin
            register_error <= 1'b1;
            error_set[3]   <= 1'b1;
          end
        end

        RAM_READ: state <= RAM_WAIT;

        COUNTER_WAIT: if (flush_index == address[3:0]) begin
          read_data <= counter_value;
          state     <= FINISH;
        end

        RAM_WAIT: begin
          read_data <= memory_held;
          state     <= FINISH;
        end

        FORWARD: begin
          forward_wait <= forward_wait + 11'd1;
          if (forward_done) begin
            read_data      <= write ? 32'b0 : forward_read_data;
            register_error <= forward_error;
            state          <= FINISH;
          end else if (forward_wait == 11'(FORWARD_TIMEOUT)) begin
            register_error <= 1'b1;
            state          <= FINISH;
          end
        end

        GEOMETRY_CHECK: if (check_done) begin
          if (check_reasons != '0) begin
            envelope_reasons <= check_reasons;
            error_set[0]     <= 1'b1;
            register_error   <= 1'b1;
            state            <= FINISH;
          end else begin
            state <= COPY_WAIT;
          end
        end

        COPY_WAIT: if (!bank_busy) begin
          copy_word <= copy_grid ? 7'h43 : 7'h00;
          copy_pipe <= '0;
          copy_pass <= 1'b0;
          state     <= GEOMETRY_COPY;
        end

        // The staged words go one a clock to the readable active copy and to
        // the idle bank of both chains. The version is written last, as word
        // 0x4F, in the clock in which the bank flips. A grid copy fills bank
        // 0 and then bank 1.
        GEOMETRY_COPY: begin
          copy_word <= copy_word + 7'd1;
          copy_pipe <= {copy_pipe[0], copy_word <= 7'h4F};
          if (!copy_grid && copy_word == 7'h51) state <= FINISH;
          if (copy_grid && copy_word == 7'h47) begin
            copy_word <= 7'h43;
            copy_pipe <= '0;
            copy_pass <= 1'b1;
            if (copy_pass) begin
              grid_take <= 1'b1;
              state     <= FINISH;
            end
          end
        end

        GRID_CHECK: if (check_done) begin
          if (check_reasons != '0) begin
            envelope_reasons <= check_reasons;
            error_set[1]     <= 1'b1;
            register_error   <= 1'b1;
            state            <= FINISH;
          end else begin
            state <= COPY_WAIT;
          end
        end

        default: begin
          register_done <= 1'b1;
          state         <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- active sets
  logic [31:0] active_pitch;

  always_ff @(posedge clock) begin
    if (reset) begin
      geometry_active <= 1'b0;
      geometry_bank   <= 1'b0;
      geometry_prf    <= '0;
      active_version  <= '0;
      grid_active     <= 1'b0;
      active_pitch    <= '0;
    end else begin
      if (state == GEOMETRY_COPY && !copy_grid && copy_word == 7'h51) begin
        geometry_active <= 1'b1;
        geometry_bank   <= !geometry_bank;
        geometry_prf    <= staged_prf;
        active_version  <= data[7:0];
      end
      if (grid_take) begin
        active_pitch <= staged_pitch;
        grid_active  <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- settings in use by the chains
  // The chains take the pitch and their detection and output settings while
  // a grid is active and keep them otherwise. A control reset clears the
  // grid, so the bursts already in the chains finish with the values they
  // started with, until the next grid commit. These registers have no reset
  // and start from their configuration value.
  /* verilator lint_off PROCASSINIT */
  logic [1:0][3:0] chain_shift  = '0;
  logic [1:0][7:0] chain_offset = '0;
  logic [31:0]     chain_pitch  = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clock) begin
    if (grid_active) begin
      chain_shift  <= shift_setting;
      chain_offset <= offset_setting;
      chain_pitch  <= active_pitch;
    end
  end

  assign detect_shift  = chain_shift;
  assign output_offset = chain_offset;
  assign grid_pitch    = chain_pitch;

  assign register_read_data = read_data;
  assign forward_region     = address[14] ? 2'd3 : address[13:12] == 2'd3 ? 2'd2 : address[13] ? 2'd1 : 2'd0;
  assign forward_write      = write;
  assign forward_address    = address[11:0];
  assign forward_write_data = data;

  // ==========================================================================
  // Error flags
  // ==========================================================================
  // A new event wins over a clear in the same cycle, so no event is lost.
  logic [7:0] error_clear;

  assign error_clear = state == ACCESS && write && control_region && address[7:0] == 8'h04 ? data[7:0] : 8'h00;

  always_ff @(posedge clock) begin
    if (reset) error_flags <= '0;
    else error_flags <= (error_flags & ~error_clear) | error_set | {ring_overflow, link_lost, 4'b0000};
  end

  // ==========================================================================
  // Counters
  // ==========================================================================
  // The event counters are held in LUT RAM, entry {kind, chain}. Each entry
  // is read once every 16 clocks, and its backlog of events is added and
  // written back in the clock after. A register read waits for the entry's
  // turn and sees every event up to that turn. The ring peaks stay in
  // flip-flops, because a peak of one clock must not be missed.
  logic [31:0]      counter_memory [16];
  logic [15:0][1:0] events;
  logic [15:0][5:0] backlog;
  logic [15:0]      cleared;
  logic [31:0]      flush_base;
  logic [5:0]       flush_total;
  logic [1:0]       counter_event;

  always_comb begin
    for (int chain = 0; chain < 2; chain++) begin
      events[0  + chain] = {1'b0, echo_committed[chain]};
      events[2  + chain] = {1'b0, crc_failed[chain]};
      events[4  + chain] = {1'b0, burst_focused[chain]};
      events[6  + chain] = {1'b0, burst_missing[chain]};
      events[8  + chain] = {1'b0, line_sent[chain]};
      events[10 + chain] = sram_accesses[chain];
      events[12 + chain] = {1'b0, mosaic_access[chain]};
      events[14 + chain] = 2'b00;
    end
  end

  assign counter_event = reset_seen[2 + counter_index[0]] ? 2'b00 : events[counter_index];
  assign counter_value = flush_base + 32'(flush_total);

  always_ff @(posedge clock) begin
    counter_index <= reset ? 4'd0 : counter_index + 4'd1;
    flush_index   <= counter_index;
    flush_base    <= cleared[counter_index] ? 32'd0 : counter_memory[counter_index];
    flush_total   <= backlog[counter_index] + 6'(counter_event);
    counter_memory[flush_index] <= counter_value;
  end

  // Up to 15 clocks of events wait in an entry. The SRAM access counts need
  // 6 bits for 15 x 3, the others 4 bits, and the rest is held at zero.
  always_ff @(posedge clock) begin
    for (int entry = 0; entry < 16; entry++) begin
      if (reset || reset_seen[2 + entry % 2]) begin
        backlog[entry] <= '0;
        cleared[entry] <= 1'b1;
      end else if (counter_index == 4'(entry)) begin
        backlog[entry] <= '0;
        cleared[entry] <= 1'b0;
      end else begin
        backlog[entry] <= (backlog[entry] + 6'(events[entry])) & (entry / 2 == 5 ? 6'h3F : 6'h0F);
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int chain = 0; chain < 2; chain++) begin
      if (reset || reset_seen[2 + chain]) ring_peak[chain] <= '0;
      else if (ring_rows[chain] > ring_peak[chain]) ring_peak[chain] <= ring_rows[chain];
    end
  end

  // ==========================================================================
  // Simulation checks
  // ==========================================================================
`ifndef SYNTHESIS
  always_ff @(posedge clock)
    for (int chain = 0; chain < 2; chain++)
      if (!reset && chain_write && geometry_reading[chain]
          && geometry_address[chain][7] == chain_write_address[7])
        $error("tw_control: geometry bank %0d written while chain %0d reads it",
               chain_write_address[7], chain);
`endif

endmodule
