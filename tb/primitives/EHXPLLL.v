// ============================================================================
// EHXPLLL.v : simulation model of the ECP5 EHXPLLL PLL
// ============================================================================

module EHXPLLL (CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP,
                PHASELOADREG, STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS,
                ENCLKOS2, ENCLKOS3, CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK,
                INTLOCK, REFCLK, CLKINTFB);

  /* verilator lint_off UNUSEDPARAM */
  // Settings that the model ignores are kept so that instances elaborate
  // unchanged.
  parameter CLKI_DIV         = 1;
  parameter CLKFB_DIV        = 1;
  parameter CLKOP_DIV        = 8;
  parameter CLKOS_DIV        = 8;
  parameter CLKOS2_DIV       = 8;
  parameter CLKOS3_DIV       = 8;
  parameter CLKOP_ENABLE     = "ENABLED";
  parameter CLKOS_ENABLE     = "DISABLED";
  parameter CLKOS2_ENABLE    = "DISABLED";
  parameter CLKOS3_ENABLE    = "DISABLED";
  parameter CLKOP_CPHASE     = 0;
  parameter CLKOS_CPHASE     = 0;
  parameter CLKOS2_CPHASE    = 0;
  parameter CLKOS3_CPHASE    = 0;
  parameter CLKOP_FPHASE     = 0;
  parameter CLKOS_FPHASE     = 0;
  parameter CLKOS2_FPHASE    = 0;
  parameter CLKOS3_FPHASE    = 0;
  parameter FEEDBK_PATH      = "CLKOP";
  parameter CLKOP_TRIM_POL   = "RISING";
  parameter CLKOP_TRIM_DELAY = 0;
  parameter CLKOS_TRIM_POL   = "RISING";
  parameter CLKOS_TRIM_DELAY = 0;
  parameter OUTDIVIDER_MUXA  = "DIVA";
  parameter OUTDIVIDER_MUXB  = "DIVB";
  parameter OUTDIVIDER_MUXC  = "DIVC";
  parameter OUTDIVIDER_MUXD  = "DIVD";
  parameter PLL_LOCK_MODE    = 0;
  parameter PLL_LOCK_DELAY   = 200;
  parameter STDBY_ENABLE     = "DISABLED";
  parameter REFIN_RESET      = "DISABLED";
  parameter SYNC_ENABLE      = "DISABLED";
  parameter INT_LOCK_STICKY  = "ENABLED";
  parameter DPHASE_SOURCE    = "DISABLED";
  parameter PLLRST_ENA       = "DISABLED";
  parameter INTFB_WAKE       = "DISABLED";
  /* verilator lint_on UNUSEDPARAM */

  /* verilator lint_off UNUSEDSIGNAL */
  input      CLKI;
  input      CLKFB;
  input      PHASESEL1;
  input      PHASESEL0;
  input      PHASEDIR;
  input      PHASESTEP;
  input      PHASELOADREG;
  input      STDBY;
  input      PLLWAKESYNC;
  input      RST;
  input      ENCLKOP;
  input      ENCLKOS;
  input      ENCLKOS2;
  input      ENCLKOS3;
  /* verilator lint_on UNUSEDSIGNAL */
  output reg CLKOP;
  output reg CLKOS;
  output reg CLKOS2;
  output reg CLKOS3;
  output reg LOCK;
  output     INTLOCK;
  output     REFCLK;
  output     CLKINTFB;

  // ---------------------------------------------------------------- settings
  // String parameters are compared at their own widths.
  /* verilator lint_off WIDTHEXPAND */
  localparam integer FEEDBACK_DIV =
      (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
      (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
      (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV :
                                                              CLKOP_DIV;

  // Edges are counted in eighths of a VCO period, the FPHASE step. An output
  // with CPHASE = DIV - 1 and FPHASE = 0 has 0 degrees, so all such outputs
  // rise together whatever their dividers.
  localparam [63:0] NEVER     = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam [63:0] OP_FIRST  = (CLKOP_ENABLE == "ENABLED")  ?
                                8 * (CLKOP_CPHASE + 1) + CLKOP_FPHASE   : NEVER;
  localparam [63:0] OS_FIRST  = (CLKOS_ENABLE == "ENABLED")  ?
                                8 * (CLKOS_CPHASE + 1) + CLKOS_FPHASE   : NEVER;
  localparam [63:0] OS2_FIRST = (CLKOS2_ENABLE == "ENABLED") ?
                                8 * (CLKOS2_CPHASE + 1) + CLKOS2_FPHASE : NEVER;
  localparam [63:0] OS3_FIRST = (CLKOS3_ENABLE == "ENABLED") ?
                                8 * (CLKOS3_CPHASE + 1) + CLKOS3_FPHASE : NEVER;
  localparam integer INTERNAL_FEEDBACK =
      (FEEDBK_PATH == "INT_OS")  ? 1 :
      (FEEDBK_PATH == "INT_OS2") ? 2 :
      (FEEDBK_PATH == "INT_OS3") ? 3 : 0;
  localparam RESET_USED   = (PLLRST_ENA == "ENABLED");
  localparam STANDBY_USED = (STDBY_ENABLE == "ENABLED");
  /* verilator lint_on WIDTHEXPAND */

  localparam integer START_EDGES = 4;
  localparam integer LOCK_EDGES  = 32;

  /* verilator lint_off WIDTHEXPAND */
  initial begin
    if (DPHASE_SOURCE == "ENABLED")
      $fatal(1, "EHXPLLL model: dynamic phase shift is not modelled");
    if (FEEDBK_PATH != "CLKOP" && FEEDBK_PATH != "INT_OP" &&
        FEEDBK_PATH != "CLKOS" && FEEDBK_PATH != "INT_OS" &&
        FEEDBK_PATH != "CLKOS2" && FEEDBK_PATH != "INT_OS2" &&
        FEEDBK_PATH != "CLKOS3" && FEEDBK_PATH != "INT_OS3")
      $fatal(1, "EHXPLLL model: feedback path %s is not modelled", FEEDBK_PATH);
    if (CLKOP_FPHASE > 7 || CLKOS_FPHASE > 7 || CLKOS2_FPHASE > 7 || CLKOS3_FPHASE > 7)
      $fatal(1, "EHXPLLL model: FPHASE above 7");
  end
  /* verilator lint_on WIDTHEXPAND */

  // ---------------------------------------------------------------- input period
  real    input_period;
  real    last_edge;
  integer input_edges;
  wire    held;

  assign held = (RESET_USED && RST) || (STANDBY_USED && STDBY);

  initial begin
    input_period = 0.0;
    last_edge    = 0.0;
    input_edges  = 0;
  end

  initial forever begin
    @(posedge CLKI or posedge held);
    if (held) begin
      input_edges = 0;
    end else begin
      if (input_edges > 0) input_period = $realtime - last_edge;
      last_edge = $realtime;
      if (input_edges < LOCK_EDGES) input_edges = input_edges + 1;
    end
  end

  // ---------------------------------------------------------------- output edges
  // One loop places the edges of every output on a common count, so the
  // phases between outputs stay exact while the reference drifts. Delays are
  // in the units of the enclosing timescale, so the simulation precision
  // must be 1 ps or finer for the fine phase steps to survive rounding.
  reg [63:0] now;
  reg [63:0] next_op;
  reg [63:0] next_os;
  reg [63:0] next_os2;
  reg [63:0] next_os3;
  reg [63:0] next_edge;
  real       eighth;
  real       step;
  real       base_time;
  reg [63:0] base_count;

  initial begin
    CLKOP  = 1'b0;
    CLKOS  = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
    LOCK   = 1'b0;
    forever begin
      wait (input_edges >= START_EDGES && !held);
      now        = 64'd0;
      eighth     = 0.0;
      next_op    = OP_FIRST;
      next_os    = OS_FIRST;
      next_os2   = OS2_FIRST;
      next_os3   = OS3_FIRST;

      while (input_edges >= START_EDGES && !held &&
             $realtime - last_edge < 4.0 * input_period) begin
        // Edge times are kept absolute from the last change of period, so the
        // rounding of each delay does not add up.
        step = input_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV * 8.0);
        if (step != eighth) begin
          eighth     = step;
          base_time  = $realtime;
          base_count = now;
        end
        next_edge = next_op;
        if (next_os  < next_edge) next_edge = next_os;
        if (next_os2 < next_edge) next_edge = next_os2;
        if (next_os3 < next_edge) next_edge = next_os3;
        /* verilator lint_off ZERODLY */
        #(base_time + (next_edge - base_count) * eighth - $realtime);
        /* verilator lint_on ZERODLY */
        now = next_edge;
        if (next_op == now) begin
          CLKOP   = ~CLKOP;
          next_op = next_op + 4 * CLKOP_DIV;
        end
        if (next_os == now) begin
          CLKOS   = ~CLKOS;
          next_os = next_os + 4 * CLKOS_DIV;
        end
        if (next_os2 == now) begin
          CLKOS2   = ~CLKOS2;
          next_os2 = next_os2 + 4 * CLKOS2_DIV;
        end
        if (next_os3 == now) begin
          CLKOS3   = ~CLKOS3;
          next_os3 = next_os3 + 4 * CLKOS3_DIV;
        end
        if (input_edges >= LOCK_EDGES) LOCK = 1'b1;
      end

      // Reference lost or PLL held
      LOCK        = 1'b0;
      CLKOP       = 1'b0;
      CLKOS       = 1'b0;
      CLKOS2      = 1'b0;
      CLKOS3      = 1'b0;
      input_edges = 0;
    end
  end

  // ---------------------------------------------------------------- other outputs
  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = (INTERNAL_FEEDBACK == 1) ? CLKOS  :
                    (INTERNAL_FEEDBACK == 2) ? CLKOS2 :
                    (INTERNAL_FEEDBACK == 3) ? CLKOS3 : CLKOP;

endmodule
