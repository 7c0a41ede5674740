# ============================================================================
# tarwhine.lpf : pins, I/O standards and clocks of tw_top
# ============================================================================

# Differential ports are placed on the true pin of a pair. The complement
# pin of the same site is taken by the I/O buffer and has no port of its own.

BLOCK RESETPATHS;
BLOCK ASYNCPATHS;

# ============================================================================
# Reference clock and board, bank 0 and bank 8
# ============================================================================

# ---------------------------------------------------------------- reference clock, ULC PLL input
LOCATE COMP "reference_clock"              SITE "A6";
IOBUF  PORT "reference_clock"              IO_TYPE=LVCMOS25 PULLMODE=NONE;
FREQUENCY PORT "reference_clock"           25 MHZ;

# ---------------------------------------------------------------- reset and LEDs
LOCATE COMP "reset_n"                      SITE "D8";
IOBUF  PORT "reset_n"                      IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "led[4]"                       SITE "D9";
LOCATE COMP "led[3]"                       SITE "A8";
LOCATE COMP "led[2]"                       SITE "A7";
LOCATE COMP "led[1]"                       SITE "B8";
LOCATE COMP "led[0]"                       SITE "C8";
IOBUF  PORT "led[4]"                       IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=SLOW;
IOBUF  PORT "led[3]"                       IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=SLOW;
IOBUF  PORT "led[2]"                       IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=SLOW;
IOBUF  PORT "led[1]"                       IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=SLOW;
IOBUF  PORT "led[0]"                       IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=SLOW;

# ---------------------------------------------------------------- reconfiguration request to PROGRAMN
# PROGRAMN is a bank 8 pin pulled up to VCCIO8 on the board, so the request
# is an open-drain output on the 3.3 V bank.
LOCATE COMP "reconfigure_n"                SITE "U2";
IOBUF  PORT "reconfigure_n"                IO_TYPE=LVCMOS33 PULLMODE=UP   OPENDRAIN=ON SLEWRATE=SLOW;

# ============================================================================
# Link A, 300 MHz forwarded clock, bank 6
# ============================================================================

LOCATE COMP "link_a_forwarded_clock"       SITE "H2";
IOBUF  PORT "link_a_forwarded_clock"       IO_TYPE=LVDS     DIFFRESISTOR=100;
FREQUENCY PORT "link_a_forwarded_clock"    300 MHZ;
LOCATE COMP "link_a_lane[3]"               SITE "K4";
LOCATE COMP "link_a_lane[2]"               SITE "K2";
LOCATE COMP "link_a_lane[1]"               SITE "J4";
LOCATE COMP "link_a_lane[0]"               SITE "G2";
IOBUF  PORT "link_a_lane[3]"               IO_TYPE=LVDS     DIFFRESISTOR=100;
IOBUF  PORT "link_a_lane[2]"               IO_TYPE=LVDS     DIFFRESISTOR=100;
IOBUF  PORT "link_a_lane[1]"               IO_TYPE=LVDS     DIFFRESISTOR=100;
IOBUF  PORT "link_a_lane[0]"               IO_TYPE=LVDS     DIFFRESISTOR=100;

# ============================================================================
# SRAM A, sram clock, banks 7, 6 and 0
# ============================================================================

# ---------------------------------------------------------------- data, bank 7 and bank 6
LOCATE COMP "sram_a_dq[35]"                SITE "K1";
LOCATE COMP "sram_a_dq[34]"                SITE "H1";
LOCATE COMP "sram_a_dq[33]"                SITE "K3";
LOCATE COMP "sram_a_dq[32]"                SITE "J3";
LOCATE COMP "sram_a_dq[31]"                SITE "E2";
LOCATE COMP "sram_a_dq[30]"                SITE "F2";
LOCATE COMP "sram_a_dq[29]"                SITE "F3";
LOCATE COMP "sram_a_dq[28]"                SITE "G3";
LOCATE COMP "sram_a_dq[27]"                SITE "H3";
LOCATE COMP "sram_a_dq[26]"                SITE "H5";
LOCATE COMP "sram_a_dq[25]"                SITE "G5";
LOCATE COMP "sram_a_dq[24]"                SITE "H4";
LOCATE COMP "sram_a_dq[23]"                SITE "E1";
LOCATE COMP "sram_a_dq[22]"                SITE "D2";
LOCATE COMP "sram_a_dq[21]"                SITE "D1";
LOCATE COMP "sram_a_dq[20]"                SITE "C1";
LOCATE COMP "sram_a_dq[19]"                SITE "C2";
LOCATE COMP "sram_a_dq[18]"                SITE "B2";
LOCATE COMP "sram_a_dq[17]"                SITE "B1";
LOCATE COMP "sram_a_dq[16]"                SITE "A2";
LOCATE COMP "sram_a_dq[15]"                SITE "F5";
LOCATE COMP "sram_a_dq[14]"                SITE "E5";
LOCATE COMP "sram_a_dq[13]"                SITE "E3";
LOCATE COMP "sram_a_dq[12]"                SITE "F4";
LOCATE COMP "sram_a_dq[11]"                SITE "D3";
LOCATE COMP "sram_a_dq[10]"                SITE "C3";
LOCATE COMP "sram_a_dq[9]"                 SITE "D5";
LOCATE COMP "sram_a_dq[8]"                 SITE "E4";
LOCATE COMP "sram_a_dq[7]"                 SITE "B3";
LOCATE COMP "sram_a_dq[6]"                 SITE "A3";
LOCATE COMP "sram_a_dq[5]"                 SITE "B4";
LOCATE COMP "sram_a_dq[4]"                 SITE "C4";
LOCATE COMP "sram_a_dq[3]"                 SITE "C5";
LOCATE COMP "sram_a_dq[2]"                 SITE "B5";
LOCATE COMP "sram_a_dq[1]"                 SITE "A5";
LOCATE COMP "sram_a_dq[0]"                 SITE "A4";
IOBUF  PORT "sram_a_dq[35]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_dq[34]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_dq[33]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_dq[32]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_dq[31]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_dq[30]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_dq[29]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_dq[28]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_dq[27]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_dq[26]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_dq[25]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_dq[24]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_dq[23]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_dq[22]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_dq[21]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_dq[20]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_dq[19]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_dq[18]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_dq[17]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_dq[16]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_dq[15]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_dq[14]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_dq[13]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_dq[12]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_dq[11]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_dq[10]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_dq[9]"                 IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_dq[8]"                 IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_dq[7]"                 IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_dq[6]"                 IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_dq[5]"                 IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_dq[4]"                 IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_dq[3]"                 IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_dq[2]"                 IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_dq[1]"                 IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_dq[0]"                 IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;

# ---------------------------------------------------------------- clock and control, bank 6
LOCATE COMP "sram_a_clock"                 SITE "L4";
LOCATE COMP "sram_a_ce_n"                  SITE "L5";
LOCATE COMP "sram_a_we_n"                  SITE "M5";
LOCATE COMP "sram_a_adv_ld_n"              SITE "M4";
LOCATE COMP "sram_a_oe_n"                  SITE "N5";
IOBUF  PORT "sram_a_clock"                 IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_ce_n"                  IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_we_n"                  IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_adv_ld_n"              IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_oe_n"                  IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;

# ---------------------------------------------------------------- address, bank 6 and bank 0
LOCATE COMP "sram_a_address[20]"           SITE "E8";
LOCATE COMP "sram_a_address[19]"           SITE "C7";
LOCATE COMP "sram_a_address[18]"           SITE "C6";
LOCATE COMP "sram_a_address[17]"           SITE "D7";
LOCATE COMP "sram_a_address[16]"           SITE "E7";
LOCATE COMP "sram_a_address[15]"           SITE "D6";
LOCATE COMP "sram_a_address[14]"           SITE "E6";
LOCATE COMP "sram_a_address[13]"           SITE "P4";
LOCATE COMP "sram_a_address[12]"           SITE "P3";
LOCATE COMP "sram_a_address[11]"           SITE "P2";
LOCATE COMP "sram_a_address[10]"           SITE "P1";
LOCATE COMP "sram_a_address[9]"            SITE "N1";
LOCATE COMP "sram_a_address[8]"            SITE "L1";
LOCATE COMP "sram_a_address[7]"            SITE "M1";
LOCATE COMP "sram_a_address[6]"            SITE "N2";
LOCATE COMP "sram_a_address[5]"            SITE "L2";
LOCATE COMP "sram_a_address[4]"            SITE "L3";
LOCATE COMP "sram_a_address[3]"            SITE "M3";
LOCATE COMP "sram_a_address[2]"            SITE "N3";
LOCATE COMP "sram_a_address[1]"            SITE "P5";
LOCATE COMP "sram_a_address[0]"            SITE "N4";
IOBUF  PORT "sram_a_address[20]"           IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_address[19]"           IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_address[18]"           IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_address[17]"           IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_address[16]"           IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_address[15]"           IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_address[14]"           IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_address[13]"           IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_address[12]"           IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_address[11]"           IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_address[10]"           IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_address[9]"            IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_address[8]"            IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_address[7]"            IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_address[6]"            IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_address[5]"            IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_address[4]"            IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_address[3]"            IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_address[2]"            IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_address[1]"            IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_a_address[0]"            IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;

# ============================================================================
# Link B, 300 MHz forwarded clock, bank 3
# ============================================================================

LOCATE COMP "link_b_forwarded_clock"       SITE "L19";
IOBUF  PORT "link_b_forwarded_clock"       IO_TYPE=LVDS     DIFFRESISTOR=100;
FREQUENCY PORT "link_b_forwarded_clock"    300 MHZ;
LOCATE COMP "link_b_lane[3]"               SITE "N17";
LOCATE COMP "link_b_lane[2]"               SITE "N16";
LOCATE COMP "link_b_lane[1]"               SITE "L16";
LOCATE COMP "link_b_lane[0]"               SITE "L20";
IOBUF  PORT "link_b_lane[3]"               IO_TYPE=LVDS     DIFFRESISTOR=100;
IOBUF  PORT "link_b_lane[2]"               IO_TYPE=LVDS     DIFFRESISTOR=100;
IOBUF  PORT "link_b_lane[1]"               IO_TYPE=LVDS     DIFFRESISTOR=100;
IOBUF  PORT "link_b_lane[0]"               IO_TYPE=LVDS     DIFFRESISTOR=100;

# ============================================================================
# SRAM B, sram clock, banks 2, 3 and 1
# ============================================================================

# ---------------------------------------------------------------- data, bank 2 and bank 3
LOCATE COMP "sram_b_dq[35]"                SITE "M18";
LOCATE COMP "sram_b_dq[34]"                SITE "L18";
LOCATE COMP "sram_b_dq[33]"                SITE "K20";
LOCATE COMP "sram_b_dq[32]"                SITE "J20";
LOCATE COMP "sram_b_dq[31]"                SITE "K19";
LOCATE COMP "sram_b_dq[30]"                SITE "J19";
LOCATE COMP "sram_b_dq[29]"                SITE "K18";
LOCATE COMP "sram_b_dq[28]"                SITE "J18";
LOCATE COMP "sram_b_dq[27]"                SITE "H20";
LOCATE COMP "sram_b_dq[26]"                SITE "G19";
LOCATE COMP "sram_b_dq[25]"                SITE "G20";
LOCATE COMP "sram_b_dq[24]"                SITE "F20";
LOCATE COMP "sram_b_dq[23]"                SITE "F19";
LOCATE COMP "sram_b_dq[22]"                SITE "E20";
LOCATE COMP "sram_b_dq[21]"                SITE "E19";
LOCATE COMP "sram_b_dq[20]"                SITE "D20";
LOCATE COMP "sram_b_dq[19]"                SITE "D19";
LOCATE COMP "sram_b_dq[18]"                SITE "C20";
LOCATE COMP "sram_b_dq[17]"                SITE "K17";
LOCATE COMP "sram_b_dq[16]"                SITE "K16";
LOCATE COMP "sram_b_dq[15]"                SITE "J16";
LOCATE COMP "sram_b_dq[14]"                SITE "J17";
LOCATE COMP "sram_b_dq[13]"                SITE "H17";
LOCATE COMP "sram_b_dq[12]"                SITE "H18";
LOCATE COMP "sram_b_dq[11]"                SITE "H16";
LOCATE COMP "sram_b_dq[10]"                SITE "G16";
LOCATE COMP "sram_b_dq[9]"                 SITE "G18";
LOCATE COMP "sram_b_dq[8]"                 SITE "F17";
LOCATE COMP "sram_b_dq[7]"                 SITE "F18";
LOCATE COMP "sram_b_dq[6]"                 SITE "E18";
LOCATE COMP "sram_b_dq[5]"                 SITE "E17";
LOCATE COMP "sram_b_dq[4]"                 SITE "D18";
LOCATE COMP "sram_b_dq[3]"                 SITE "F16";
LOCATE COMP "sram_b_dq[2]"                 SITE "E16";
LOCATE COMP "sram_b_dq[1]"                 SITE "D17";
LOCATE COMP "sram_b_dq[0]"                 SITE "C18";
IOBUF  PORT "sram_b_dq[35]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_dq[34]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_dq[33]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_dq[32]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_dq[31]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_dq[30]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_dq[29]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_dq[28]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_dq[27]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_dq[26]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_dq[25]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_dq[24]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_dq[23]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_dq[22]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_dq[21]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_dq[20]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_dq[19]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_dq[18]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_dq[17]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_dq[16]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_dq[15]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_dq[14]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_dq[13]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_dq[12]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_dq[11]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_dq[10]"                IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_dq[9]"                 IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_dq[8]"                 IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_dq[7]"                 IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_dq[6]"                 IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_dq[5]"                 IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_dq[4]"                 IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_dq[3]"                 IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_dq[2]"                 IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_dq[1]"                 IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_dq[0]"                 IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;

# ---------------------------------------------------------------- clock and control, bank 3
LOCATE COMP "sram_b_clock"                 SITE "N18";
LOCATE COMP "sram_b_ce_n"                  SITE "P17";
LOCATE COMP "sram_b_we_n"                  SITE "R16";
LOCATE COMP "sram_b_adv_ld_n"              SITE "R17";
LOCATE COMP "sram_b_oe_n"                  SITE "T16";
IOBUF  PORT "sram_b_clock"                 IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_ce_n"                  IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_we_n"                  IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_adv_ld_n"              IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_oe_n"                  IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;

# ---------------------------------------------------------------- address, bank 3 and bank 1
LOCATE COMP "sram_b_address[20]"           SITE "B17";
LOCATE COMP "sram_b_address[19]"           SITE "D16";
LOCATE COMP "sram_b_address[18]"           SITE "C16";
LOCATE COMP "sram_b_address[17]"           SITE "B16";
LOCATE COMP "sram_b_address[16]"           SITE "A16";
LOCATE COMP "sram_b_address[15]"           SITE "T17";
LOCATE COMP "sram_b_address[14]"           SITE "U16";
LOCATE COMP "sram_b_address[13]"           SITE "U17";
LOCATE COMP "sram_b_address[12]"           SITE "U18";
LOCATE COMP "sram_b_address[11]"           SITE "T18";
LOCATE COMP "sram_b_address[10]"           SITE "U19";
LOCATE COMP "sram_b_address[9]"            SITE "R18";
LOCATE COMP "sram_b_address[8]"            SITE "T19";
LOCATE COMP "sram_b_address[7]"            SITE "U20";
LOCATE COMP "sram_b_address[6]"            SITE "T20";
LOCATE COMP "sram_b_address[5]"            SITE "R20";
LOCATE COMP "sram_b_address[4]"            SITE "P20";
LOCATE COMP "sram_b_address[3]"            SITE "P18";
LOCATE COMP "sram_b_address[2]"            SITE "P19";
LOCATE COMP "sram_b_address[1]"            SITE "N20";
LOCATE COMP "sram_b_address[0]"            SITE "N19";
IOBUF  PORT "sram_b_address[20]"           IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_address[19]"           IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_address[18]"           IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_address[17]"           IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_address[16]"           IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_address[15]"           IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_address[14]"           IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_address[13]"           IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_address[12]"           IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_address[11]"           IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_address[10]"           IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_address[9]"            IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_address[8]"            IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_address[7]"            IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_address[6]"            IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_address[5]"            IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_address[4]"            IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_address[3]"            IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_address[2]"            IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_address[1]"            IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "sram_b_address[0]"            IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;

# ============================================================================
# Ethernet PHY, eth_rx and eth_tx clocks, bank 1
# ============================================================================

# ---------------------------------------------------------------- RGMII receive
LOCATE COMP "rgmii_rxc"                    SITE "B12";
IOBUF  PORT "rgmii_rxc"                    IO_TYPE=LVCMOS25 PULLMODE=NONE;
FREQUENCY PORT "rgmii_rxc"                 125 MHZ;
LOCATE COMP "rgmii_rx_ctl"                 SITE "D11";
LOCATE COMP "rgmii_rxd[3]"                 SITE "A12";
LOCATE COMP "rgmii_rxd[2]"                 SITE "E12";
LOCATE COMP "rgmii_rxd[1]"                 SITE "D12";
LOCATE COMP "rgmii_rxd[0]"                 SITE "E11";
IOBUF  PORT "rgmii_rx_ctl"                 IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[3]"                 IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[2]"                 IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[1]"                 IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF  PORT "rgmii_rxd[0]"                 IO_TYPE=LVCMOS25 PULLMODE=NONE;

# ---------------------------------------------------------------- RGMII transmit
LOCATE COMP "rgmii_txc"                    SITE "B13";
LOCATE COMP "rgmii_tx_ctl"                 SITE "C13";
LOCATE COMP "rgmii_txd[3]"                 SITE "C14";
LOCATE COMP "rgmii_txd[2]"                 SITE "A14";
LOCATE COMP "rgmii_txd[1]"                 SITE "E13";
LOCATE COMP "rgmii_txd[0]"                 SITE "D13";
IOBUF  PORT "rgmii_txc"                    IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "rgmii_tx_ctl"                 IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[3]"                 IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[2]"                 IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[1]"                 IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
IOBUF  PORT "rgmii_txd[0]"                 IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;

# ---------------------------------------------------------------- management and reset
LOCATE COMP "phy_mdc"                      SITE "D14";
LOCATE COMP "phy_reset_n"                  SITE "A15";
IOBUF  PORT "phy_mdc"                      IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=SLOW;
IOBUF  PORT "phy_reset_n"                  IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=SLOW;
LOCATE COMP "phy_mdio"                     SITE "E14";
IOBUF  PORT "phy_mdio"                     IO_TYPE=LVCMOS25 PULLMODE=UP   SLEWRATE=SLOW;

# ============================================================================
# Configuration flash, bank 8
# ============================================================================

# MCLK is driven through USRMCLK and has no port.
LOCATE COMP "flash_cs_n"                   SITE "R2";
LOCATE COMP "flash_mosi"                   SITE "W2";
IOBUF  PORT "flash_cs_n"                   IO_TYPE=LVCMOS33 PULLMODE=NONE SLEWRATE=SLOW;
IOBUF  PORT "flash_mosi"                   IO_TYPE=LVCMOS33 PULLMODE=NONE SLEWRATE=SLOW;
LOCATE COMP "flash_miso"                   SITE "V2";
IOBUF  PORT "flash_miso"                   IO_TYPE=LVCMOS33 PULLMODE=UP;
