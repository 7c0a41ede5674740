// ============================================================================
// tw_eth_pkg.sv : Ethernet constants, host protocol codes, CRC
// ============================================================================

package tw_eth_pkg;

  // ---------------------------------------------------------------- addresses
  // Reset values of the device address registers, which live in the
  // register block and not here
  /* verilator lint_off UNUSEDPARAM */
  localparam logic [47:0] DEFAULT_MAC   = 48'h02_54_57_00_00_01;
  localparam logic [31:0] DEFAULT_IP    = {8'd192, 8'd168, 8'd10, 8'd20};
  /* verilator lint_on UNUSEDPARAM */
  localparam logic [15:0] COMMAND_PORT  = 16'h5457;

  // ---------------------------------------------------------------- frame fields
  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [15:0] ETHERTYPE_ARP  = 16'h0806;
  localparam logic [7:0]  PROTOCOL_UDP   = 8'd17;
  localparam logic [7:0]  TIME_TO_LIVE   = 8'd64;
  localparam int          UDP_OFFSET     = 42;
  localparam int          MIN_FRAME      = 60;
  localparam int          MAX_FRAME      = 1514;

  // ---------------------------------------------------------------- command protocol
  localparam logic [15:0] MAGIC            = 16'h5457;
  localparam logic [7:0]  OPCODE_WRITE     = 8'h01;
  localparam logic [7:0]  OPCODE_READ      = 8'h02;
  localparam logic [7:0]  OPCODE_ACK       = 8'h80;
  localparam logic [7:0]  STATUS_DONE      = 8'h00;
  localparam logic [7:0]  STATUS_REFUSED   = 8'h01;
  localparam logic [7:0]  STATUS_NO_ANSWER = 8'h02;
  localparam logic [7:0]  STATUS_MALFORMED = 8'h03;
  localparam int          COMMAND_HEADER   = 16;
  localparam int          MAX_WORDS        = 364;
  localparam int          BUS_TIMEOUT      = 1024;

  // ---------------------------------------------------------------- image packets
  localparam logic [7:0]  KIND_IMAGE       = 8'h49;
  localparam int          IMAGE_HEADER     = 32;
  localparam int          FRAGMENT_PIXELS  = 1024;
  localparam int          LINE_PIXELS      = 3072;
  localparam int          LINE_FRAGMENTS   = 3;

  // ---------------------------------------------------------------- packet buffers
  localparam int SLOT_BITS  = 11;

  // Line header of the image line stream, bit positions
  localparam int LH_LINE     = 96;
  localparam int LH_SUBSWATH = 94;
  localparam int LH_LOOKS    = 80;
  localparam int LH_MISSING  = 72;
  localparam int LH_REPLACED = 56;
  localparam int LH_VERSION  = 48;
  localparam int LH_ECHO     = 0;

  // ---------------------------------------------------------------- frame check sequence
  // Reflected CRC-32 (0xEDB88320), one byte per call
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      next = next[0] ? (next >> 1) ^ 32'hEDB88320 : next >> 1;
    return next;
  endfunction

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

endpackage
