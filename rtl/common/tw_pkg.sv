// ============================================================================
// tw_pkg.sv : shared types and constants
// ============================================================================

package tw_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int ECHO_SAMPLES   = 3584;
  localparam int RANGE_FFT      = 4096;
  localparam int RANGE_BINS     = 3072;
  localparam int SAMPLE_WIDTH   = 18;
  localparam int SRAM_WIDTH     = 36;
  localparam int SRAM_ADDRESS   = 21;
  localparam int RING_ROWS      = 512;
  localparam int MOSAIC_BASE    = 1572864;
  localparam int MOSAIC_WORDS   = 524288;
  localparam int SUBSWATH_WORDS = 131072;
  localparam int LINE_SLOTS     = 42;

  // ---------------------------------------------------------------- reset copies
  // copies of chain_reset taken by tw_chain, one per unit it contains
  localparam int CHAIN_RESET_COPIES = 11;

  // ---------------------------------------------------------------- link words
  localparam logic [15:0] LINK_IDLE  = 16'hFF00;
  localparam logic [15:0] LINK_SYNC0 = 16'h1ACF;
  localparam logic [15:0] LINK_SYNC1 = 16'hFC1D;

  // ---------------------------------------------------------------- burst descriptor
  typedef struct packed {
    logic [1:0]  subswath;
    logic [11:0] burst_number;
    logic [8:0]  echoes;
    logic [3:0]  log2_fft;
    logic [31:0] first_echo_number;
    logic [31:0] centre_echo_number;
    logic [15:0] walk_columns;
    logic [31:0] walk;
    logic [31:0] reference_echo;
    logic [7:0]  geometry_version;
    logic [7:0]  chain_epoch;
  } burst_desc_t;

endpackage
