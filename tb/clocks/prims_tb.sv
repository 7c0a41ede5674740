// ============================================================================
// prims_tb.sv : checks of the ECP5 I/O primitive models
// ============================================================================
`timescale 1ns/1ps
module prims_tb;
  logic clock = 0, rst = 1, d0 = 0, d1 = 0, d = 0, ce = 1, mclk_in = 0, ts = 1;
  wire q, q0, q1, clko;
  int errors = 0;
  int iddr_checks = 0;
  always #5 clock = ~clock;
  ODDRX1F u_oddr (.SCLK(clock), .RST(rst), .D0(d0), .D1(d1), .Q(q));
  IDDRX1F u_iddr (.D(d), .SCLK(clock), .RST(rst), .Q0(q0), .Q1(q1));
  DCCA    u_dcca (.CLKI(clock), .CE(ce), .CLKO(clko));
  USRMCLK u_mclk (.USRMCLKI(mclk_in), .USRMCLKTS(ts));
  logic [7:0] rise_bits = 8'b1011_0010, fall_bits = 8'b0110_1100;
  initial begin
    #12 rst = 0;
    // ODDRX1F: D0 in the high phase, D1 in the low phase of the same cycle
    for (int k = 0; k < 8; k++) begin
      @(negedge clock); d0 = rise_bits[k]; d1 = fall_bits[k];
      @(posedge clock); #1 if (q !== rise_bits[k]) begin errors++; $display("FAIL oddr high %0d", k); end
      @(negedge clock); #1 if (q !== fall_bits[k]) begin errors++; $display("FAIL oddr low %0d", k); end
    end
    // IDDRX1F: pair of edge k presented after rising edge k + 1
    wait (iddr_checks == 8);
    $display("oddr done");
    // DCCA: CE dropped in the high phase takes effect at the next low phase
    @(posedge clock); #1 ce = 0; #1 if (clko !== 1'b1) begin errors++; $display("FAIL dcca cut high phase"); end
    @(posedge clock); #1 if (clko !== 1'b0) begin errors++; $display("FAIL dcca not gated"); end
    ce = 1;
    // USRMCLK
    #1 if (u_mclk.MCLK !== 1'bz) begin errors++; $display("FAIL mclk not floating"); end
    ts = 0; mclk_in = 1; #1 if (u_mclk.MCLK !== 1'b1) begin errors++; $display("FAIL mclk"); end
    if (errors == 0) $display("PASS prims_tb"); else $display("FAIL prims_tb %0d", errors);
    $finish;
  end
  // IDDRX1F stimulus and check
  initial begin
    int k;
    #12;
    for (k = 0; k < 8; k++) begin
      @(negedge clock); #2.5 d = rise_bits[k];
      @(posedge clock); #2.5 d = fall_bits[k];
      @(posedge clock); #1;
      if (q0 !== rise_bits[k] || q1 !== fall_bits[k]) begin errors++; $display("FAIL iddr %0d: %b%b", k, q0, q1); end
      iddr_checks++;
    end
  end
endmodule
