// ============================================================================
// ccu2c_map.v : adders with the carry-in made inside the chain
// ============================================================================
// The stock map puts bit 0 in the first half-slice, whose carry-in then
// comes from the fabric, and nextpnr spends a whole CCU2C to feed it in.
// Here the first half-slice makes the carry-in itself: with A = B = CI and
// C = 0 its propagate is zero and its generate is CI, so FCI is ignored and
// flow/chain_ends.py can leave it open. Every CCU2C keeps the stock INIT, so
// abc9 sees a single box type.

(* techmap_celltype = "$alu" *)
module _70_tw_ccu2c_alu (A, B, CI, BI, X, Y, CO);
  parameter A_SIGNED = 0;
  parameter B_SIGNED = 0;
  parameter A_WIDTH  = 1;
  parameter B_WIDTH  = 1;
  parameter Y_WIDTH  = 1;

  (* force_downto *) input  [A_WIDTH-1:0] A;
  (* force_downto *) input  [B_WIDTH-1:0] B;
  (* force_downto *) output [Y_WIDTH-1:0] X, Y;
  input CI, BI;
  (* force_downto *) output [Y_WIDTH-1:0] CO;

  wire _TECHMAP_FAIL_ = Y_WIDTH <= 4;

  (* force_downto *) wire [Y_WIDTH-1:0] A_buf, B_buf;
  \$pos #(.A_SIGNED(A_SIGNED), .A_WIDTH(A_WIDTH), .Y_WIDTH(Y_WIDTH)) A_conv (.A(A), .Y(A_buf));
  \$pos #(.A_SIGNED(B_SIGNED), .A_WIDTH(B_WIDTH), .Y_WIDTH(Y_WIDTH)) B_conv (.A(B), .Y(B_buf));

  // slot 0 carry-in, slots 1 to Y_WIDTH the bits, a spare slot carries out
  localparam SLOTS = Y_WIDTH + 1;
  localparam CELLS = (SLOTS + 1) / 2;

  (* force_downto *) wire [Y_WIDTH-1:0] BB = BI ? ~B_buf : B_buf;
  (* force_downto *) wire [2*CELLS-1:0] slot_a, slot_b, slot_c, sum;
  (* force_downto *) wire [CELLS-1:0]   chain;

  assign slot_a = {{(2*CELLS-SLOTS){1'b0}}, A_buf, CI};
  assign slot_b = {{(2*CELLS-SLOTS){1'b0}}, B_buf, CI};
  assign slot_c = {{(2*CELLS-SLOTS){1'b0}}, {Y_WIDTH{BI}}, 1'b0};

  genvar i;
  generate for (i = 0; i < CELLS; i = i + 1) begin : slice
    // CIN of the first cell is tied low for synthesis only
    if (i == 0) begin : first
      CCU2C #(
        .INIT0(16'h96AA), .INIT1(16'h96AA), .INJECT1_0("NO"), .INJECT1_1("NO")
      ) adder (
        .CIN(1'b0),
        .A0(slot_a[0]), .B0(slot_b[0]), .C0(slot_c[0]), .D0(1'b1),
        .A1(slot_a[1]), .B1(slot_b[1]), .C1(slot_c[1]), .D1(1'b1),
        .S0(sum[0]), .S1(sum[1]), .COUT(chain[0])
      );
    end else begin : next
      CCU2C #(
        .INIT0(16'h96AA), .INIT1(16'h96AA), .INJECT1_0("NO"), .INJECT1_1("NO")
      ) adder (
        .CIN(chain[i-1]),
        .A0(slot_a[2*i]),   .B0(slot_b[2*i]),   .C0(slot_c[2*i]),   .D0(1'b1),
        .A1(slot_a[2*i+1]), .B1(slot_b[2*i+1]), .C1(slot_c[2*i+1]), .D1(1'b1),
        .S0(sum[2*i]), .S1(sum[2*i+1]), .COUT(chain[i])
      );
    end
  end endgenerate

  assign Y = sum[Y_WIDTH:1];
  assign X = A_buf ^ BB;

  // The carry into a bit is its sum XOR its operands, so only the top carry
  // is taken from the chain, from the spare slot where there is one. Widths
  // of four or less are left to the LUT map and are not elaborated here.
  generate
    if (Y_WIDTH > 4) begin : carries
      if (SLOTS % 2 == 1) begin : spare_slot
        assign CO[Y_WIDTH-1] = sum[Y_WIDTH+1];
      end else begin : chain_end
        assign CO[Y_WIDTH-1] = chain[CELLS-1];
      end
      assign CO[Y_WIDTH-2:0] = sum[Y_WIDTH:2] ^ X[Y_WIDTH-1:1];
    end
  endgenerate
endmodule
