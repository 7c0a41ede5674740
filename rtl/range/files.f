// ============================================================================
// files.f : range compressor source list
// ============================================================================
rtl/common/tw_pkg.sv
rtl/range/tw_range_chain.sv
rtl/range/tw_range_cmul.sv
rtl/range/tw_range_table.sv
rtl/range/tw_range_stage.sv
rtl/range/tw_range_rotate.sv
rtl/range/tw_range_twiddle.sv
rtl/range/tw_range_fft.sv
rtl/range/tw_range_walk.sv
rtl/range/tw_range_spectrum.sv
rtl/range/tw_range_compressor.sv
