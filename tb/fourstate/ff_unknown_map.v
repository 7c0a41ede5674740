// ============================================================================
// ff_unknown_map.v : TRELLIS_FF as plain flip-flops without initial value
// ============================================================================

// The cell library starts every TRELLIS_FF at its set or reset value, as
// configuration does on the device. The four-state run maps each one back
// to a Yosys flip-flop instead, so a register holds X until its own reset or
// data makes it known.
module TRELLIS_FF (input CLK, LSR, CE, DI, M, output Q);

  parameter GSR = "ENABLED";
  parameter [127:0] CEMUX = "1";
  parameter CLKMUX = "CLK";
  parameter LSRMUX = "LSR";
  parameter SRMODE = "LSR_OVER_CE";
  parameter REGSET = "RESET";
  parameter [127:0] LSRMODE = "LSR";

  localparam SET_VALUE = REGSET == "SET";

  // ---------------------------------------------------------------- clock, enable and reset polarity
  wire clock  = CLKMUX == "INV" ? ~CLK : CLK;
  wire reset  = LSRMUX == "INV" ? ~LSR : LSR;
  wire enable = CEMUX == "INV" ? ~CE : CEMUX == "CE" ? CE : CEMUX == "0" ? 1'b0 : 1'b1;

  generate
    if (SRMODE == "ASYNC") begin : asynchronous
      \$adffe #(.WIDTH(1), .CLK_POLARITY(1'b1), .EN_POLARITY(1'b1), .ARST_POLARITY(1'b1),
                .ARST_VALUE(SET_VALUE))
        _TECHMAP_REPLACE_ (.CLK(clock), .ARST(reset), .EN(enable), .D(DI), .Q(Q));
    end else begin : synchronous
      \$sdffe #(.WIDTH(1), .CLK_POLARITY(1'b1), .EN_POLARITY(1'b1), .SRST_POLARITY(1'b1),
                .SRST_VALUE(SET_VALUE))
        _TECHMAP_REPLACE_ (.CLK(clock), .SRST(reset), .EN(enable), .D(DI), .Q(Q));
    end
  endgenerate

endmodule
