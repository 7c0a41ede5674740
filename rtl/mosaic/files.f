// ============================================================================
// files.f : mosaic source list
// ============================================================================
rtl/common/tw_pkg.sv
rtl/mosaic/tw_mosaic_line_out.sv
rtl/mosaic/tw_mosaic.sv
