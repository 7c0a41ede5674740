# ============================================================================
# ooc_clocks.py : clock targets for the Ethernet core timed alone
# ============================================================================

# The 125 MHz domains aim a third above their clock, dp at 120 MHz
ctx.addClock("eth_rx_clock", 165)
ctx.addClock("eth_tx_clock", 165)
ctx.addClock("dp_clock", 120)
