rtl/ethernet/tw_eth_pkg.sv
rtl/common/tw_sync.sv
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
