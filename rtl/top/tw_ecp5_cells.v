// ============================================================================
// tw_ecp5_cells.v : synthesis stubs of I/O cells missing from cells_bb.v
// ============================================================================

// read_slang elaborates before synth_ecp5 loads its own cell library, and
// the black-box list it is given lacks these two cells. synth_ecp5 replaces
// both stubs with its own models. Simulation takes the models in
// tb/primitives/files.f instead, so the stubs exist for synthesis only.
`ifdef SYNTHESIS

(* blackbox *)
module BB (input I, input T, output O, inout B);
endmodule

(* blackbox *)
module OFS1P3DX #(parameter GSR = "ENABLED") (input CD, input D, input SP, input SCLK, output Q);
endmodule

`endif
