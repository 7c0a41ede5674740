rtl/common/tw_pkg.sv
rtl/control/tw_control_pkg.sv
rtl/control/tw_control_divider.sv
rtl/control/tw_control_envelope.sv
rtl/control/tw_control.sv
rtl/control/tw_burst_timing.sv
rtl/control/tw_doppler.sv
