// ============================================================================
// tw_top_link_tx.sv : serial link transmitter model without forks
// ============================================================================

`timescale 1ps / 1ps

// Same settings and queue as tw_link_tx. Every lane edge of a bit time is
// placed by the one serializer process in time order, and lanes that keep
// their level get no event, because a process per lane edge made the two
// transmitters take 2.5 times as long and most of the top-level run time.
module tw_top_link_tx (
  output logic       forwarded_clock,
  output logic [3:0] lane_pads
);

  // ------------------------------------------------------------------ settings
  real ppm       = 250.0;
  real jitter_ps = 30.0;
  real skew_ps [4];
  bit  stopped   = 1'b0;

  // Entries carry a word in bits 15:0 and, on the first word of a frame,
  // the frame number plus one in bits 31:16.
  logic [31:0] queue [$];

  int frames_started = 0;
  int last_frame     = -1;

  initial begin
    skew_ps[0] = 150.0;
    skew_ps[1] = 520.0;
    skew_ps[2] = 90.0;
    skew_ps[3] = 1310.0;
  end

  // ------------------------------------------------------------------ serializer
  /* verilator lint_off ZERODLY */
  real         unit_interval;
  real         next_edge;
  real         start;
  real         delay [4];
  int          order [4];
  int          slot;
  int          swap;
  logic [31:0] entry;
  logic [15:0] current;
  logic        value;

  initial begin
    forwarded_clock = 1'b0;
    lane_pads       = 4'b0000;
    slot            = 0;
    current         = 16'hFF00;
    next_edge       = 2000.0;

    forever begin
      unit_interval = 1.0e6 / 600.0 / (1.0 + ppm * 1.0e-6);
      #(next_edge - $realtime);
      start     = next_edge;
      next_edge = next_edge + unit_interval;

      if (stopped) begin
        slot = 0;
      end else begin
        if (slot == 0) begin
          if (queue.size() != 0) begin
            entry = queue.pop_front();
            if (entry[31:16] != 16'd0) begin
              last_frame = int'(entry[31:16]) - 1;
              frames_started++;
            end
            current = entry[15:0];
          end else begin
            current = 16'hFF00;
          end
        end

        forwarded_clock = ~forwarded_clock;

        // lane edges in time order, skew plus jitter stays below one bit time
        for (int lane = 0; lane < 4; lane++) begin
          delay[lane] = skew_ps[lane] + jitter_ps * ($itor($urandom_range(0, 2000)) / 1000.0 - 1.0);
          if (delay[lane] < 1.0) delay[lane] = 1.0;
          order[lane] = lane;
        end
        for (int i = 1; i < 4; i++)
          for (int j = i; j > 0 && delay[order[j]] < delay[order[j - 1]]; j--) begin
            swap         = order[j];
            order[j]     = order[j - 1];
            order[j - 1] = swap;
          end

        // lane l carries bit 4 (3 - t) + l in bit time t
        // Two lane edges that fall in one picosecond are written without a
        // delay between them. Under Verilator --timing a write after a zero
        // delay reached the design only at the next event of the simulation,
        // up to a bit time late.
        for (int i = 0; i < 4; i++) begin
          value = current[4 * (3 - slot) + order[i]];
          if (value !== lane_pads[order[i]]) begin
            if (start + delay[order[i]] - $realtime >= 0.5) #(start + delay[order[i]] - $realtime);
            lane_pads[order[i]] = value;
          end
        end

        slot = (slot + 1) % 4;
      end
    end
  end

  // ------------------------------------------------------------------ control
  task automatic send_idle(int count);
    for (int i = 0; i < count; i++) queue.push_back(32'h0000FF00);
  endtask

  // A stop freezes clock and data and drops whatever is queued.
  task automatic stop_for(real duration_ps);
    stopped = 1'b1;
    queue.delete();
    #(duration_ps);
    stopped = 1'b0;
  endtask

  /* verilator lint_on ZERODLY */

endmodule
