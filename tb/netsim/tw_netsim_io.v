// ============================================================================
// tw_netsim_io.v : bidirectional I/O cell of the netlist simulation
// ============================================================================

// TRELLIS_IO of the cell library compares T with Z, which Verilator cannot
// simulate, so flow/netlist_sim.py renames every TRELLIS_IO to this cell for
// the Verilator build. All I/O cells of the design are bidirectional.
module tw_netsim_io #(
  parameter DIR = "BIDIR"
) (
  inout  B,
  input  I,
  input  T,
  output O
);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule
