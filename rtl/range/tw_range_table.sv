// ============================================================================
// tw_range_table.sv : quarter-wave twiddle ROM, two read ports
// ============================================================================

module tw_range_table #(
  parameter string FILE  = "rtl/tables/twiddle_4096.hex",
  parameter bit    LOGIC = 1'b0
) (
  input  logic        clock,
  input  logic        advance,
  input  logic [9:0]  address_a,
  input  logic [9:0]  address_b,
  output logic [35:0] data_a,
  output logic [35:0] data_b
);

  // Only the first quadrant of the 4,096-entry image is loaded. The other
  // three follow from it by exact quarter turns. Verilator refuses a file
  // longer than the array, so it loads the whole image and copies.
`ifdef VERILATOR
  `define TW_RANGE_LOAD_QUARTER \
    logic [35:0] image [4096]; \
    initial begin \
      $readmemh(FILE, image); \
      for (int entry = 0; entry < 1024; entry++) entries[entry] = image[entry]; \
    end
`else
  `define TW_RANGE_LOAD_QUARTER initial $readmemh(FILE, entries, 0, 1023);
`endif

  generate
    if (LOGIC) begin : g_logic
      (* rom_style = "logic" *) logic [35:0] entries [1024];
      `TW_RANGE_LOAD_QUARTER

      always_ff @(posedge clock)
        if (advance) begin
          data_a <= entries[address_a];
          data_b <= entries[address_b];
        end
    end else begin : g_block
      logic [35:0] entries [1024];
      `TW_RANGE_LOAD_QUARTER

      always_ff @(posedge clock)
        if (advance) begin
          data_a <= entries[address_a];
          data_b <= entries[address_b];
        end
    end
  endgenerate

endmodule

`undef TW_RANGE_LOAD_QUARTER
