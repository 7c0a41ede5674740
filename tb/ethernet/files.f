tb/primitives/DELAYF.v
tb/primitives/IDDRX1F.v
tb/primitives/ODDRX1F.v
tb/ethernet/tw_eth_tb.sv
