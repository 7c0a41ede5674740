// ============================================================================
// tw_link_clock.sv : link clock tree, start sequence and watchdog
// ============================================================================

module tw_link_clock #(
  parameter int WATCHDOG_CYCLES = 64
) (
  input  logic dp_clock,
  input  logic forwarded_clock,
  input  logic heartbeat,
  output logic edge_clock,
  output logic link_clock,
  output logic gearing_reset,
  output logic clock_lost,
  output logic clock_loss_event
);

  // ==========================================================================
  // Edge clock and divider
  // ==========================================================================

  logic edge_stop;

  ECLKSYNCB edge_sync (
    .ECLKI (forwarded_clock),
    .STOP  (edge_stop),
    .ECLKO (edge_clock)
  );

  CLKDIVF #(
    .DIV ("2.0")
  ) divider (
    .CLKI    (edge_clock),
    .RST     (gearing_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (link_clock)
  );

  // ==========================================================================
  // Start sequence (dp domain)
  // ==========================================================================

  // The divider and the gearing leave reset while the edge clock is stopped,
  // and the edge clock starts last, so every lane sees the same first edge.
  // The sequence runs from configuration and ignores the dp reset, because
  // restarting the link clock would reset the link domain as well.
  typedef enum logic [1:0] {S_HOLD, S_RELEASE, S_RUN} sequence_state_t;

  /* verilator lint_off PROCASSINIT */
  sequence_state_t sequence_state = S_HOLD;
  logic [6:0]      sequence_count = '0;
  logic [6:0]      quiet_count    = '0;
  logic [2:0]      alive_count    = '0;
  logic            heartbeat_last = 1'b0;
  logic            edge_stop_state     = 1'b1;
  /* verilator lint_off SYNCASYNCNET */
  // drives the asynchronous resets of CLKDIVF and IDDRX2F
  logic            gearing_reset_state = 1'b1;
  /* verilator lint_on SYNCASYNCNET */
  logic            clock_lost_state    = 1'b1;
  logic            loss_event_state    = 1'b0;
  /* verilator lint_on PROCASSINIT */

  logic            heartbeat_seen;

  assign edge_stop        = edge_stop_state;
  assign gearing_reset    = gearing_reset_state;
  assign clock_lost       = clock_lost_state;
  assign clock_loss_event = loss_event_state;

  tw_sync #(.WIDTH(1)) heartbeat_sync (
    .clock    (dp_clock),
    .reset_n  (1'b1),
    .data_in  (heartbeat),
    .data_out (heartbeat_seen)
  );

  always_ff @(posedge dp_clock) begin
    heartbeat_last   <= heartbeat_seen;
    loss_event_state <= 1'b0;

    case (sequence_state)
      S_HOLD: begin
        sequence_count <= sequence_count + 1'b1;
        if (sequence_count == 7'd15) begin
          gearing_reset_state <= 1'b0;
          sequence_count      <= '0;
          sequence_state      <= S_RELEASE;
        end
      end

      S_RELEASE: begin
        sequence_count <= sequence_count + 1'b1;
        if (sequence_count == 7'd15) begin
          edge_stop_state <= 1'b0;
          quiet_count     <= '0;
          alive_count     <= '0;
          sequence_state  <= S_RUN;
        end
      end

      default: begin
        // watchdog
        if (heartbeat_seen != heartbeat_last) begin
          quiet_count <= '0;
          if (alive_count != 3'd7) alive_count <= alive_count + 1'b1;
          if (alive_count == 3'd3) clock_lost_state <= 1'b0;
        end else if (quiet_count == 7'(WATCHDOG_CYCLES - 1)) begin
          if (!clock_lost_state) loss_event_state <= 1'b1;
          clock_lost_state    <= 1'b1;
          edge_stop_state     <= 1'b1;
          gearing_reset_state <= 1'b1;
          sequence_count      <= '0;
          sequence_state      <= S_HOLD;
        end else begin
          quiet_count <= quiet_count + 1'b1;
        end
      end
    endcase
  end

endmodule
