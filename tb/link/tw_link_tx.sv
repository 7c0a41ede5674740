// ============================================================================
// tw_link_tx.sv : serial link transmitter model with skew and drift
// ============================================================================

`timescale 1ps / 1ps

module tw_link_tx (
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

  int  frames_started = 0;
  int  last_frame     = -1;
  real frame_start_time [256];

  initial begin
    skew_ps[0] = 150.0;
    skew_ps[1] = 520.0;
    skew_ps[2] = 90.0;
    skew_ps[3] = 1310.0;
    for (int lane = 0; lane < 4; lane++)
      void'($value$plusargs($sformatf("skew%0d=%%f", lane), skew_ps[lane]));
  end

  // ------------------------------------------------------------------ serializer
  real         unit_interval;
  real         next_edge;
  real         lane_delay;
  int          slot;
  logic [31:0] entry;
  logic [15:0] current;

  initial begin
    forwarded_clock = 1'b0;
    lane_pads       = 4'b0000;
    slot            = 0;
    current         = 16'hFF00;
    next_edge       = 2000.0;

    forever begin
      unit_interval = 1.0e6 / 600.0 / (1.0 + ppm * 1.0e-6);
      #(next_edge - $realtime);
      next_edge = next_edge + unit_interval;

      if (stopped) begin
        slot = 0;
      end else begin
        if (slot == 0) begin
          if (queue.size() != 0) begin
            entry = queue.pop_front();
            if (entry[31:16] != 16'd0) begin
              last_frame                   = int'(entry[31:16]) - 1;
              frame_start_time[last_frame] = $realtime;
              frames_started++;
            end
            current = entry[15:0];
          end else begin
            current = 16'hFF00;
          end
        end

        forwarded_clock = ~forwarded_clock;

        // lane l carries bit 4 (3 - t) + l in bit time t
        for (int lane = 0; lane < 4; lane++) begin
          lane_delay = skew_ps[lane] + jitter_ps * ($itor($urandom_range(0, 2000)) / 1000.0 - 1.0);
          if (lane_delay < 1.0) lane_delay = 1.0;
          // copies are taken when the process is spawned, not when it runs
          fork
            automatic int   lane_copy  = lane;
            automatic logic value_copy = current[4 * (3 - slot) + lane];
            automatic real  delay_copy = lane_delay;
            launch(lane_copy, value_copy, delay_copy);
          join_none
        end

        slot = (slot + 1) % 4;
      end
    end
  end

  task automatic launch(input int lane, input logic value, input real delay);
    #(delay) lane_pads[lane] = value;
  endtask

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

endmodule
