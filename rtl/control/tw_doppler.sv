// ============================================================================
// tw_doppler.sv : Doppler-centroid estimator of one chain
// ============================================================================

module tw_doppler (
  input  logic        clock,
  input  logic        reset,

  // ---------------------------------------------------------------- column stream tap
  input  logic        column_valid,
  input  logic        column_ready,
  input  logic [35:0] column_data,
  input  logic [11:0] column_index,
  input  logic [8:0]  column_echo_index,
  input  logic        column_first,
  input  logic        column_last,

  // ---------------------------------------------------------------- burst of the stream, with its first sample
  input  logic [1:0]  burst_subswath,
  input  logic [7:0]  burst_epoch,
  input  logic [47:0] burst_host_centroid,

  // ---------------------------------------------------------------- centroid in use, two clocks after the block
  input  logic [4:0]  centroid_block,
  output logic [47:0] centroid
);

  localparam int SUM = 52;

  // floor(r / 96) as (r >> 5) 43 >> 7, exact for every bin below 3,072
  function automatic logic [4:0] block_of(input logic [6:0] coarse);
    logic [12:0] scaled;
    scaled = 13'(coarse) + 13'({coarse, 1'b0}) + 13'({coarse, 3'b000}) + 13'({coarse, 5'b00000});
    return 5'(scaled >> 7);
  endfunction

  // ==========================================================================
  // Burst in use
  // ==========================================================================
  logic        transfer, burst_start, burst_end;
  logic [1:0]  subswath;
  logic [7:0]  epoch;
  logic [47:0] host_centroid;
  logic        estimate_in_use;
  logic [3:0]  estimate_valid;
  logic [3:0][7:0] estimate_epoch;

  assign transfer    = column_valid && column_ready;
  assign burst_start = transfer && column_first && column_index == '0;

  always_ff @(posedge clock) begin
    if (reset) begin
      estimate_in_use <= 1'b0;
    end else if (burst_start) begin
      subswath        <= burst_subswath;
      epoch           <= burst_epoch;
      host_centroid   <= burst_host_centroid;
      estimate_in_use <= estimate_valid[burst_subswath] && estimate_epoch[burst_subswath] == burst_epoch;
    end
  end

  // The estimates of a burst count as complete with its last sample, not
  // with the angle of block 31, because the next burst of the subswath can
  // start in the following clock. Every angle is written within 410 clocks
  // of the last sample of its block, and the next burst reaches that block
  // 2,976 columns later.
  always_ff @(posedge clock) begin
    if (reset) begin
      estimate_valid <= '0;
    end else if (burst_end) begin
      for (int s = 0; s < 4; s++) begin
        if (subswath == 2'(s)) begin
          estimate_valid[s] <= 1'b1;
          estimate_epoch[s] <= epoch;
        end
      end
    end
  end

  // ==========================================================================
  // Lag-one products
  // ==========================================================================
  // Replaced and missing echoes arrive as zero samples, so their products
  // are zero and need no separate skip.
  logic signed [17:0] current_i, current_q, previous_i, previous_q;
  logic signed [17:0] later_i, later_q, earlier_i, earlier_q;
  logic [8:0]         previous_index;
  logic               product_valid, sum_valid, block_end, product_end, sum_end;
  logic [4:0]         block, product_block, sum_block;

  // The last bin of a block is 96 b + 95 = 32 (3 b + 2) + 31, so the end
  // of a block is tested on the low five bits and the residue of the rest
  // modulo 3, with no carry chain.
  logic       last_of_block;

  function automatic logic third_of_block(input logic [6:0] coarse);
    logic hit;
    hit = 1'b0;
    for (int k = 2; k < 128; k += 3) hit |= coarse == 7'(k);
    return hit;
  endfunction

  assign last_of_block = transfer && column_last && column_index[4:0] == 5'h1f
                         && third_of_block(column_index[11:5]);
  assign burst_end     = last_of_block && column_index[11:5] == 7'd95;

  // The owner of a block is taken a clock after its last sample, because
  // the next burst can start before the block sum reaches the angle unit.
  // The burst registers change at the earliest on that clock edge, since a
  // block end and a burst start are never one sample.
  logic [1:0]  owner_subswath;
  logic        owner_in_use;
  logic [47:0] owner_host;

  always_ff @(posedge clock) begin
    if (block_end) begin
      owner_subswath <= subswath;
      owner_in_use   <= estimate_in_use;
      owner_host     <= host_centroid;
    end
  end

  assign current_i = column_data[35:18];
  assign current_q = column_data[17:0];

  always_ff @(posedge clock) begin
    if (reset) begin
      product_valid <= 1'b0;
      block_end     <= 1'b0;
    end else begin
      product_valid <= transfer && !column_first && column_echo_index == previous_index + 9'd1;
      block_end     <= last_of_block;
    end
    if (transfer) begin
      previous_i     <= current_i;
      previous_q     <= current_q;
      previous_index <= column_echo_index;
      later_i        <= current_i;
      later_q        <= current_q;
      earlier_i      <= previous_i;
      earlier_q      <= previous_q;
      block          <= block_of(column_index[11:5]);
    end
  end

  logic signed [35:0] product_ii, product_qq, product_qi, product_iq;
  logic signed [36:0] lag_real, lag_imag;

  always_ff @(posedge clock) begin
    product_ii    <= later_i * earlier_i;
    product_qq    <= later_q * earlier_q;
    product_qi    <= later_q * earlier_i;
    product_iq    <= later_i * earlier_q;
    product_end   <= block_end;
    product_block <= block;
    lag_real      <= 37'(product_ii) + 37'(product_qq);
    lag_imag      <= 37'(product_qi) - 37'(product_iq);
    sum_end       <= product_end;
    sum_block     <= product_block;
  end

  logic product_stage_valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      product_stage_valid <= 1'b0;
      sum_valid           <= 1'b0;
    end else begin
      product_stage_valid <= product_valid;
      sum_valid           <= product_stage_valid;
    end
  end

  // ---------------------------------------------------------------- block sums
  logic signed [SUM-1:0] sum_real, sum_imag, total_real, total_imag;
  logic                  handoff;
  logic [4:0]            handoff_block;

  assign total_real = sum_real + (sum_valid ? SUM'(lag_real) : '0);
  assign total_imag = sum_imag + (sum_valid ? SUM'(lag_imag) : '0);

  always_ff @(posedge clock) begin
    if (reset) begin
      sum_real <= '0;
      sum_imag <= '0;
      handoff  <= 1'b0;
    end else begin
      handoff <= sum_end;
      if (sum_end) begin
        sum_real      <= '0;
        sum_imag      <= '0;
        handoff_block <= sum_block;
      end else begin
        sum_real <= total_real;
        sum_imag <= total_imag;
      end
    end
  end

  logic signed [SUM-1:0] block_real, block_imag;

  always_ff @(posedge clock) begin
    if (sum_end) begin
      block_real <= total_real;
      block_imag <= total_imag;
    end
  end

  // ==========================================================================
  // Angle
  // ==========================================================================
  function automatic logic [31:0] angle_step(input logic [4:0] step);
    logic [31:0] value;
    case (step)
      5'd0:  value = 32'd536870912;
      5'd1:  value = 32'd316933406;
      5'd2:  value = 32'd167458907;
      5'd3:  value = 32'd85004756;
      5'd4:  value = 32'd42667331;
      5'd5:  value = 32'd21354465;
      5'd6:  value = 32'd10679838;
      5'd7:  value = 32'd5340245;
      5'd8:  value = 32'd2670163;
      5'd9:  value = 32'd1335087;
      5'd10: value = 32'd667544;
      5'd11: value = 32'd333772;
      5'd12: value = 32'd166886;
      5'd13: value = 32'd83443;
      5'd14: value = 32'd41722;
      5'd15: value = 32'd20861;
      5'd16: value = 32'd10430;
      5'd17: value = 32'd5215;
      5'd18: value = 32'd2608;
      5'd19: value = 32'd1304;
      5'd20: value = 32'd652;
      5'd21: value = 32'd326;
      5'd22: value = 32'd163;
      default: value = 32'd81;
    endcase
    return value;
  endfunction

  typedef enum logic [2:0] {
    ANGLE_IDLE, ANGLE_SEARCH, ANGLE_FOLD, ANGLE_LOAD, ANGLE_SHIFT, ANGLE_ROTATE, ANGLE_WRITE
  } angle_state_t;

  angle_state_t          angle_state;
  logic signed [SUM:0]   vector_real, vector_imag;
  logic signed [26:0]    x, y, shifted_x, shifted_y;
  logic [4:0]            remaining;
  logic [31:0]           z, angle;
  logic [4:0]            step, angle_block;
  logic [1:0]            angle_subswath;
  logic                  angle_in_use, angle_zero;
  logic [47:0]           angle_host;

  logic                  write_enable;
  logic [6:0]            write_address;
  logic [47:0]           write_data;

  logic signed [23:0] scaled_real, scaled_imag;

  assign scaled_real = vector_real[SUM:29];
  assign scaled_imag = vector_imag[SUM:29];

  // A magnitude of 2^51 or more, tested on the signed value
  function automatic logic full_scale(input logic signed [SUM:0] value);
    return value[SUM] != value[SUM-1] || value == {2'b11, (SUM-1)'(0)};
  endfunction

  always_ff @(posedge clock) begin
    if (reset) begin
      angle_state  <= ANGLE_IDLE;
      write_enable <= 1'b0;
    end else begin
      write_enable <= 1'b0;
      case (angle_state)
        ANGLE_IDLE: if (handoff) begin
          vector_real    <= (SUM+1)'(block_real);
          vector_imag    <= (SUM+1)'(block_imag);
          angle_zero     <= block_real == '0 && block_imag == '0;
          angle_block    <= handoff_block;
          angle_subswath <= owner_subswath;
          angle_in_use   <= owner_in_use;
          angle_host     <= owner_host;
          angle_state    <= ANGLE_SEARCH;
        end

        // The larger magnitude is brought to bit 51 and the vector then
        // taken from bit 29 up, which leaves it with exactly 23 bits. The
        // extra sign bit keeps the shifted vector from overflowing.
        ANGLE_SEARCH: begin
          if (angle_zero) begin
            angle_state <= ANGLE_WRITE;
          end else if (full_scale(vector_real) || full_scale(vector_imag)) begin
            angle_state <= ANGLE_FOLD;
          end else begin
            vector_real <= vector_real <<< 1;
            vector_imag <= vector_imag <<< 1;
          end
        end

        ANGLE_FOLD: begin
          x           <= vector_real < 0 ? 27'(-scaled_real) : 27'(scaled_real);
          y           <= vector_real < 0 ? 27'(-scaled_imag) : 27'(scaled_imag);
          z           <= vector_real < 0 ? 32'h8000_0000 : 32'h0;
          step        <= '0;
          angle_state <= ANGLE_LOAD;
        end

        // The step shift is made one bit a clock, at most 23 clocks, because
        // a block lasts at least 6,144 clocks and a barrel shifter costs more.
        ANGLE_LOAD: begin
          shifted_x   <= x;
          shifted_y   <= y;
          remaining   <= step;
          angle       <= angle_step(step);
          angle_state <= ANGLE_SHIFT;
        end

        ANGLE_SHIFT: begin
          if (remaining != '0) begin
            shifted_x <= shifted_x >>> 1;
            shifted_y <= shifted_y >>> 1;
            remaining <= remaining - 5'd1;
          end else begin
            angle_state <= ANGLE_ROTATE;
          end
        end

        ANGLE_ROTATE: begin
          if (!y[26]) begin
            x <= x + shifted_y;
            y <= y - shifted_x;
            z <= z + angle;
          end else begin
            x <= x - shifted_y;
            y <= y + shifted_x;
            z <= z - angle;
          end
          step        <= step + 5'd1;
          angle_state <= step == 5'd23 ? ANGLE_WRITE : ANGLE_LOAD;
        end

        // An empty block keeps the centroid that was in use
        default: begin
          write_enable  <= !angle_zero || !angle_in_use;
          write_address <= {angle_subswath, angle_block};
          write_data    <= angle_zero ? angle_host : {z, 16'h0000};
          angle_state <= ANGLE_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Estimates, one set per subswath
  // ==========================================================================
  logic [47:0] estimates [128];
  logic [47:0] estimate_read;
  logic        read_in_use;
  logic [47:0] read_host;

  // The centroid leaves through a register of its own, because the block
  // RAM output would otherwise travel to the focuser through the select.
  always_ff @(posedge clock) begin
    if (write_enable) estimates[write_address] <= write_data;
    estimate_read <= estimates[{subswath, centroid_block}];
    read_in_use   <= estimate_in_use;
    read_host     <= host_centroid;
    centroid      <= read_in_use ? estimate_read : read_host;
  end

endmodule
