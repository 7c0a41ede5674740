// ============================================================================
// tw_netsim_dp16kd.v : simulation model of the ECP5 DP16KD block RAM
// ============================================================================

// The DP16KD of the Yosys cell library is a black box, so
// flow/netlist_sim.py renames every DP16KD of the netlist to this model.
// The array is 1,024 rows of 18 bits, the order of INITVAL. Widths of 9 and
// 18 use every bit of a row, widths of 1, 2 and 4 only the 16 bits outside
// the parity positions 8 and 17, and width 36 (port A writes, port B reads)
// takes two rows. Chip selects are not decoded, because every block of the
// design ties them to its CSDECODE value. Only REGMODE NOREG is modelled.
module tw_netsim_dp16kd (
  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  parameter DATA_WIDTH_A        = 18;
  parameter DATA_WIDTH_B        = 18;
  parameter REGMODE_A           = "NOREG";
  parameter REGMODE_B           = "NOREG";
  parameter RESETMODE           = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A          = "0b000";
  parameter CSDECODE_B          = "0b000";
  parameter WRITEMODE_A         = "NORMAL";
  parameter WRITEMODE_B         = "NORMAL";
  parameter CLKAMUX             = "CLKA";
  parameter CLKBMUX             = "CLKB";
  parameter GSR                 = "ENABLED";
  parameter INIT_DATA           = "STATIC";
  parameter [319:0] INITVAL_00 = 320'h0;
  parameter [319:0] INITVAL_01 = 320'h0;
  parameter [319:0] INITVAL_02 = 320'h0;
  parameter [319:0] INITVAL_03 = 320'h0;
  parameter [319:0] INITVAL_04 = 320'h0;
  parameter [319:0] INITVAL_05 = 320'h0;
  parameter [319:0] INITVAL_06 = 320'h0;
  parameter [319:0] INITVAL_07 = 320'h0;
  parameter [319:0] INITVAL_08 = 320'h0;
  parameter [319:0] INITVAL_09 = 320'h0;
  parameter [319:0] INITVAL_0A = 320'h0;
  parameter [319:0] INITVAL_0B = 320'h0;
  parameter [319:0] INITVAL_0C = 320'h0;
  parameter [319:0] INITVAL_0D = 320'h0;
  parameter [319:0] INITVAL_0E = 320'h0;
  parameter [319:0] INITVAL_0F = 320'h0;
  parameter [319:0] INITVAL_10 = 320'h0;
  parameter [319:0] INITVAL_11 = 320'h0;
  parameter [319:0] INITVAL_12 = 320'h0;
  parameter [319:0] INITVAL_13 = 320'h0;
  parameter [319:0] INITVAL_14 = 320'h0;
  parameter [319:0] INITVAL_15 = 320'h0;
  parameter [319:0] INITVAL_16 = 320'h0;
  parameter [319:0] INITVAL_17 = 320'h0;
  parameter [319:0] INITVAL_18 = 320'h0;
  parameter [319:0] INITVAL_19 = 320'h0;
  parameter [319:0] INITVAL_1A = 320'h0;
  parameter [319:0] INITVAL_1B = 320'h0;
  parameter [319:0] INITVAL_1C = 320'h0;
  parameter [319:0] INITVAL_1D = 320'h0;
  parameter [319:0] INITVAL_1E = 320'h0;
  parameter [319:0] INITVAL_1F = 320'h0;
  parameter [319:0] INITVAL_20 = 320'h0;
  parameter [319:0] INITVAL_21 = 320'h0;
  parameter [319:0] INITVAL_22 = 320'h0;
  parameter [319:0] INITVAL_23 = 320'h0;
  parameter [319:0] INITVAL_24 = 320'h0;
  parameter [319:0] INITVAL_25 = 320'h0;
  parameter [319:0] INITVAL_26 = 320'h0;
  parameter [319:0] INITVAL_27 = 320'h0;
  parameter [319:0] INITVAL_28 = 320'h0;
  parameter [319:0] INITVAL_29 = 320'h0;
  parameter [319:0] INITVAL_2A = 320'h0;
  parameter [319:0] INITVAL_2B = 320'h0;
  parameter [319:0] INITVAL_2C = 320'h0;
  parameter [319:0] INITVAL_2D = 320'h0;
  parameter [319:0] INITVAL_2E = 320'h0;
  parameter [319:0] INITVAL_2F = 320'h0;
  parameter [319:0] INITVAL_30 = 320'h0;
  parameter [319:0] INITVAL_31 = 320'h0;
  parameter [319:0] INITVAL_32 = 320'h0;
  parameter [319:0] INITVAL_33 = 320'h0;
  parameter [319:0] INITVAL_34 = 320'h0;
  parameter [319:0] INITVAL_35 = 320'h0;
  parameter [319:0] INITVAL_36 = 320'h0;
  parameter [319:0] INITVAL_37 = 320'h0;
  parameter [319:0] INITVAL_38 = 320'h0;
  parameter [319:0] INITVAL_39 = 320'h0;
  parameter [319:0] INITVAL_3A = 320'h0;
  parameter [319:0] INITVAL_3B = 320'h0;
  parameter [319:0] INITVAL_3C = 320'h0;
  parameter [319:0] INITVAL_3D = 320'h0;
  parameter [319:0] INITVAL_3E = 320'h0;
  parameter [319:0] INITVAL_3F = 320'h0;

  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0;
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0;
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0;
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0;
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0;
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0;
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0;
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0;

  // ---------------------------------------------------------------- pin buses
  wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire        clock_a   = (CLKAMUX == "INV") ? ~CLKA : CLKA;
  wire        clock_b   = (CLKBMUX == "INV") ? ~CLKB : CLKB;

  /* verilator lint_off UNUSEDSIGNAL */
  wire unused = OCEA | OCEB | CSA2 | CSA1 | CSA0 | CSB2 | CSB1 | CSB0;
  /* verilator lint_on UNUSEDSIGNAL */

  localparam WIDE = DATA_WIDTH_A == 36;

  // ---------------------------------------------------------------- array and initial contents
  reg [17:0] rows [0:1023];

  function [319:0] initval(input integer index);
    case (index)
      0: initval = INITVAL_00;
      1: initval = INITVAL_01;
      2: initval = INITVAL_02;
      3: initval = INITVAL_03;
      4: initval = INITVAL_04;
      5: initval = INITVAL_05;
      6: initval = INITVAL_06;
      7: initval = INITVAL_07;
      8: initval = INITVAL_08;
      9: initval = INITVAL_09;
      10: initval = INITVAL_0A;
      11: initval = INITVAL_0B;
      12: initval = INITVAL_0C;
      13: initval = INITVAL_0D;
      14: initval = INITVAL_0E;
      15: initval = INITVAL_0F;
      16: initval = INITVAL_10;
      17: initval = INITVAL_11;
      18: initval = INITVAL_12;
      19: initval = INITVAL_13;
      20: initval = INITVAL_14;
      21: initval = INITVAL_15;
      22: initval = INITVAL_16;
      23: initval = INITVAL_17;
      24: initval = INITVAL_18;
      25: initval = INITVAL_19;
      26: initval = INITVAL_1A;
      27: initval = INITVAL_1B;
      28: initval = INITVAL_1C;
      29: initval = INITVAL_1D;
      30: initval = INITVAL_1E;
      31: initval = INITVAL_1F;
      32: initval = INITVAL_20;
      33: initval = INITVAL_21;
      34: initval = INITVAL_22;
      35: initval = INITVAL_23;
      36: initval = INITVAL_24;
      37: initval = INITVAL_25;
      38: initval = INITVAL_26;
      39: initval = INITVAL_27;
      40: initval = INITVAL_28;
      41: initval = INITVAL_29;
      42: initval = INITVAL_2A;
      43: initval = INITVAL_2B;
      44: initval = INITVAL_2C;
      45: initval = INITVAL_2D;
      46: initval = INITVAL_2E;
      47: initval = INITVAL_2F;
      48: initval = INITVAL_30;
      49: initval = INITVAL_31;
      50: initval = INITVAL_32;
      51: initval = INITVAL_33;
      52: initval = INITVAL_34;
      53: initval = INITVAL_35;
      54: initval = INITVAL_36;
      55: initval = INITVAL_37;
      56: initval = INITVAL_38;
      57: initval = INITVAL_39;
      58: initval = INITVAL_3A;
      59: initval = INITVAL_3B;
      60: initval = INITVAL_3C;
      61: initval = INITVAL_3D;
      62: initval = INITVAL_3E;
      63: initval = INITVAL_3F;
      default: initval = 320'h0;
    endcase
  endfunction

  integer block, entry;
  initial
    for (block = 0; block < 64; block = block + 1)
      for (entry = 0; entry < 16; entry = entry + 1)
        rows[block * 16 + entry] = initval(block) >> (entry * 20);

  // ---------------------------------------------------------------- narrow access
  // Widths 1, 2 and 4 address the 16 data bits of a row, parity skipped
  function [15:0] data_bits(input [17:0] row);
    data_bits = {row[16:9], row[7:0]};
  endfunction

  function [17:0] read_word(input integer width, input [13:0] address);
    reg [17:0] row;
    begin
      row = rows[address[13:4]];
      case (width)
        1:       read_word = (data_bits(row) >> address[3:0]) & 18'h1;
        2:       read_word = (data_bits(row) >> (2 * address[3:1])) & 18'h3;
        4:       read_word = (data_bits(row) >> (4 * address[3:2])) & 18'hF;
        9:       read_word = (row >> (9 * address[3])) & 18'h1FF;
        default: read_word = row;
      endcase
    end
  endfunction

  task write_word(input integer width, input [13:0] address, input [17:0] data);
    reg [17:0] row;
    reg [15:0] bits, mask;
    begin
      row  = rows[address[13:4]];
      bits = data_bits(row);
      case (width)
        1: begin mask = 16'h1 << address[3:0];       bits = (bits & ~mask) | ((data[15:0] << address[3:0]) & mask); end
        2: begin mask = 16'h3 << (2 * address[3:1]); bits = (bits & ~mask) | ((data[15:0] << (2 * address[3:1])) & mask); end
        4: begin mask = 16'hF << (4 * address[3:2]); bits = (bits & ~mask) | ((data[15:0] << (4 * address[3:2])) & mask); end
        default: mask = 16'h0;
      endcase
      case (width)
        9:  if (address[3]) row[17:9] = data[8:0]; else row[8:0] = data[8:0];
        18: begin
              if (address[0]) row[8:0]  = data[8:0];
              if (address[1]) row[17:9] = data[17:9];
            end
        default: row = {row[17], bits[15:8], row[8], bits[7:0]};
      endcase
      rows[address[13:4]] = row;
    end
  endtask

  // ---------------------------------------------------------------- ports
  reg [17:0] output_a = 18'd0;
  reg [17:0] output_b = 18'd0;
  reg [17:0] old_word, old_word_b;

  generate
    if (WIDE) begin : wide_write
      // Byte enables on ADA[3:0], nine bits each
      always @(posedge clock_a)
        if (CEA && WEA) begin
          if (address_a[0]) rows[{address_a[13:5], 1'b0}][8:0]  = data_in_a[8:0];
          if (address_a[1]) rows[{address_a[13:5], 1'b0}][17:9] = data_in_a[17:9];
          if (address_a[2]) rows[{address_a[13:5], 1'b1}][8:0]  = data_in_b[8:0];
          if (address_a[3]) rows[{address_a[13:5], 1'b1}][17:9] = data_in_b[17:9];
        end
    end else begin : port_a
      always @(posedge clock_a)
        if (CEA) begin
          old_word = read_word(DATA_WIDTH_A, address_a);
          if (WEA) begin
            write_word(DATA_WIDTH_A, address_a, data_in_a);
            if (WRITEMODE_A == "READBEFOREWRITE")   output_a <= old_word;
            else if (WRITEMODE_A == "WRITETHROUGH") output_a <= read_word(DATA_WIDTH_A, address_a);
          end else
            output_a <= old_word;
        end
    end
  endgenerate

  generate
    if (WIDE) begin : wide_read
      always @(posedge clock_b)
        if (CEB) begin
          output_a <= rows[{address_b[13:5], 1'b0}];
          output_b <= rows[{address_b[13:5], 1'b1}];
        end
    end else begin : port_b
      always @(posedge clock_b)
        if (CEB) begin
          old_word_b = read_word(DATA_WIDTH_B, address_b);
          if (WEB) begin
            write_word(DATA_WIDTH_B, address_b, data_in_b);
            if (WRITEMODE_B == "READBEFOREWRITE")   output_b <= old_word_b;
            else if (WRITEMODE_B == "WRITETHROUGH") output_b <= read_word(DATA_WIDTH_B, address_b);
          end else
            output_b <= old_word_b;
        end
    end
  endgenerate

  // ---------------------------------------------------------------- output reset
  // The reset clears the output latch only, never the array
  reg reset_a = 1'b0;
  reg reset_b = 1'b0;

  generate
    if (RESETMODE == "ASYNC") begin : asynchronous
      always @(*) begin
        reset_a = RSTA;
        reset_b = RSTB;
      end
    end else begin : synchronous
      always @(posedge clock_a) reset_a <= RSTA;
      always @(posedge clock_b) reset_b <= RSTB;
    end
  endgenerate

  wire [17:0] shown_a = (reset_a || (WIDE && reset_b)) ? 18'd0 : output_a;
  wire [17:0] shown_b = reset_b ? 18'd0 : output_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = shown_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = shown_b;

endmodule
