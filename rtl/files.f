// ============================================================================
// files.f : source list of the whole design
// ============================================================================
-v rtl/top/tw_ecp5_cells.v
rtl/common/tw_pkg.sv
rtl/control/tw_control_pkg.sv
rtl/ethernet/tw_eth_pkg.sv
rtl/focuser/tw_focuser_pkg.sv
rtl/common/tw_sync.sv
rtl/common/tw_async_fifo.sv
rtl/top/tw_reset_sync.sv
rtl/top/tw_clocks.sv
rtl/link/tw_link_crc.sv
rtl/link/tw_link_clock.sv
rtl/link/tw_link_lane.sv
rtl/link/tw_link_train.sv
rtl/link/tw_link_framer.sv
rtl/link/tw_link_reader.sv
rtl/link/tw_link_core.sv
rtl/link/tw_link_rx.sv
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
rtl/sram/tw_sram_head.sv
rtl/sram/tw_sram_controller.sv
rtl/sram/tw_corner_turn.sv
rtl/phasegen/tw_phasegen_rate.sv
rtl/phasegen/tw_phasegen_chain.sv
rtl/phasegen/tw_phasegen.sv
rtl/focuser/tw_focuser_stage.sv
rtl/focuser/tw_focuser_rotate.sv
rtl/focuser/tw_focuser_multiplier.sv
rtl/focuser/tw_focuser_cmul.sv
rtl/focuser/tw_focuser_twiddle.sv
rtl/focuser/tw_focuser_fft.sv
rtl/focuser/tw_focuser_deramp.sv
rtl/focuser/tw_focuser_reorder.sv
rtl/focuser/tw_focuser_mapping.sv
rtl/focuser/tw_focuser_interp.sv
rtl/focuser/tw_azimuth_focuser.sv
rtl/control/tw_control_divider.sv
rtl/control/tw_control_envelope.sv
rtl/control/tw_control.sv
rtl/control/tw_burst_timing.sv
rtl/control/tw_doppler.sv
rtl/mosaic/tw_mosaic_line_out.sv
rtl/mosaic/tw_mosaic.sv
rtl/ethernet/tw_eth_async_fifo.sv
rtl/ethernet/tw_eth_packet_ram.sv
rtl/ethernet/tw_eth_rgmii.sv
rtl/ethernet/tw_eth_mac_rx.sv
rtl/ethernet/tw_eth_mac_tx.sv
rtl/ethernet/tw_eth_udp_header.sv
rtl/ethernet/tw_eth_control.sv
rtl/ethernet/tw_eth_packetizer.sv
rtl/ethernet/tw_eth_core.sv
rtl/ethernet/tw_ethernet.sv
rtl/flash/tw_flash_spi.sv
rtl/flash/tw_flash.sv
rtl/top/tw_echo_complete.sv
rtl/top/tw_burst_events.sv
rtl/top/tw_chain.sv
rtl/top/tw_top.sv
