rtl/common/tw_pkg.sv
rtl/focuser/tw_focuser_pkg.sv
rtl/focuser/tw_focuser_stage.sv
rtl/focuser/tw_focuser_rotate.sv
rtl/range/tw_range_chain.sv
rtl/focuser/tw_focuser_multiplier.sv
rtl/focuser/tw_focuser_cmul.sv
rtl/focuser/tw_focuser_twiddle.sv
rtl/focuser/tw_focuser_fft.sv
rtl/focuser/tw_focuser_deramp.sv
rtl/focuser/tw_focuser_reorder.sv
rtl/focuser/tw_focuser_mapping.sv
rtl/focuser/tw_focuser_interp.sv
rtl/focuser/tw_azimuth_focuser.sv
