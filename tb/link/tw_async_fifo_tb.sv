// ============================================================================
// tw_async_fifo_tb.sv : random resets and traffic on the commit FIFO
// ============================================================================

`timescale 1ns / 1ps

module tw_async_fifo_tb;

  localparam int WIDTH         = 16;
  localparam int ADDRESS_WIDTH = 4;

  logic             write_clock = 1'b0;
  logic             write_reset_n = 1'b0;
  logic             write_valid = 1'b0;
  logic             write_ready;
  logic [WIDTH-1:0] write_data = '0;
  logic             write_commit = 1'b0;
  logic             write_discard = 1'b0;
  logic             write_busy;

  logic             read_clock = 1'b0;
  logic             read_reset_n = 1'b0;
  logic             read_valid;
  logic             read_ready = 1'b0;
  logic [WIDTH-1:0] read_data;
  logic             read_busy;

  tw_async_fifo #(.WIDTH(WIDTH), .ADDRESS_WIDTH(ADDRESS_WIDTH)) dut (.*);

  // ------------------------------------------------------------------ clocks
  real write_half  = 3.333;
  real read_half   = 5.556;
  bit  write_stop  = 1'b0;

  always begin
    #(write_half);
    if (!write_stop) write_clock = ~write_clock;
  end

  always #(read_half) read_clock = ~read_clock;

  // ------------------------------------------------------------------ scoreboard
  logic [WIDTH-1:0] pending_entries [$];
  logic [WIDTH-1:0] committed [$];
  int errors   = 0;
  int reads    = 0;
  int commits  = 0;
  int flushes  = 0;
  int seed     = 1;
  int full     = 0;

  always @(posedge write_clock) begin
    if (dut.write_state == dut.W_CLEAR) begin
      if (committed.size() != 0 || pending_entries.size() != 0) flushes++;
      pending_entries.delete();
      committed.delete();
    end else begin
      if (write_valid && write_ready) begin
        if (!write_reset_n) begin
          $display("ERROR write accepted in reset at %0t", $time);
          errors++;
        end
        if (!write_discard) pending_entries.push_back(write_data);
      end
      if (write_discard) begin
        pending_entries.delete();
      end else if (write_commit && dut.write_state == dut.W_RUN) begin
        foreach (pending_entries[i]) committed.push_back(pending_entries[i]);
        pending_entries.delete();
        commits++;
      end
    end
  end

  always @(posedge write_clock)
    if (write_valid && !write_ready && !write_busy) full++;

  always @(posedge read_clock) begin
    if (read_valid && read_ready) begin
      reads++;
      if (!read_reset_n) begin
        $display("ERROR read taken in reset at %0t", $time);
        errors++;
      end
      if (committed.size() == 0) begin
        $display("ERROR read %h with nothing committed at %0t", read_data, $time);
        errors++;
      end else begin
        if (committed[0] !== read_data) begin
          $display("ERROR read %h expected %h at %0t", read_data, committed[0], $time);
          errors++;
        end
        void'(committed.pop_front());
      end
    end
  end

  // ------------------------------------------------------------------ traffic
  // Ports are driven in every cycle, including the first one after each
  // reset ends.
  always @(posedge write_clock) begin
    if (write_valid && write_ready) write_data <= write_data + 1'b1;
    write_valid   <= ($urandom(seed) % 4) != 0;
    write_commit  <= ($urandom % 6) == 0;
    write_discard <= ($urandom % 40) == 0;
  end

  always @(posedge read_clock) read_ready <= ($urandom % 3) != 0;

  // ------------------------------------------------------------------ resets
  task automatic pulse_write_reset(int cycles);
    @(posedge write_clock) write_reset_n <= 1'b0;
    repeat (cycles) @(posedge write_clock);
    write_reset_n <= 1'b1;
  endtask

  task automatic pulse_read_reset(int cycles);
    @(posedge read_clock) read_reset_n <= 1'b0;
    repeat (cycles) @(posedge read_clock);
    read_reset_n <= 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    #100;
    write_reset_n = 1'b1;
    #37;
    read_reset_n = 1'b1;

    for (int round = 0; round < 400; round++) begin
      #($urandom_range(50, 2000));
      case ($urandom % 7)
        0: pulse_write_reset($urandom_range(1, 8));
        1: pulse_read_reset($urandom_range(1, 8));
        2: fork
             pulse_write_reset($urandom_range(1, 8));
             pulse_read_reset($urandom_range(1, 8));
           join
        3: begin
             write_stop = 1'b1;
             #($urandom_range(20, 400));
             write_stop = 1'b0;
           end
        4: begin
             write_stop = 1'b1;
             pulse_read_reset_async();
             #($urandom_range(20, 400));
             write_stop = 1'b0;
           end
        // either clock may be the faster one
        5: begin
             write_half = 1.25 + $urandom_range(0, 11000) / 1000.0;
             read_half  = 1.25 + $urandom_range(0, 11000) / 1000.0;
           end
        default: ;
      endcase
    end

    // drain with no further resets
    @(posedge write_clock) write_discard <= 1'b0;
    #20000;
    if (reads < 1000 || commits < 100 || flushes < 20 || full < 100) begin
      $display("ERROR too little traffic: reads %0d commits %0d flushes %0d full %0d", reads,
               commits, flushes, full);
      errors++;
    end
    $display("fifo reads %0d commits %0d flushes %0d full cycles %0d", reads, commits,
             flushes, full);
    if (errors == 0) $display("PASS tw_async_fifo_tb");
    else             $display("FAIL tw_async_fifo_tb errors %0d", errors);
    $finish;
  end

  // A read-side reset while the write clock is stopped must not release the
  // read port before the write side has taken part in the flush.
  task automatic pulse_read_reset_async();
    @(posedge read_clock) read_reset_n <= 1'b0;
    repeat (3) @(posedge read_clock);
    read_reset_n <= 1'b1;
    repeat (20) begin
      @(posedge read_clock);
      if (!read_busy) begin
        $display("ERROR read side open with the write clock stopped at %0t", $time);
        errors++;
      end
    end
  endtask

endmodule
