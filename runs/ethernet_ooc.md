# Ethernet core timed alone

The Ethernet core (`tw_eth_core`, both MACs, the packet buffers, the command engine and both packetizers) was synthesized with yosys 0.69 (`read_slang`, `synth_ecp5`) and placed and routed out of context with nextpnr-ecp5 0.11 on the LFE5U-85F-8BG381 (`--out-of-context --placer static`). The targets are 165 MHz for eth_rx and eth_tx and 120 MHz for dp, a third above 125 MHz and 90 MHz, set per clock by `tb/ethernet/ooc_clocks.py`. The command is `tb/ethernet/run_ooc.sh build/ethernet/ooc 1 2 3 4`. The RGMII I/O cells (`tw_eth_rgmii`) need pins and are left out, and their timing is carried by the I/O budget of section "RGMII I/O timing".

## Results

The current RTL, with the line restart of the packetizer, meets every target on all four seeds. The figures are given below.

| Seed | eth_tx     | eth_rx     | dp         |
|------|------------|------------|------------|
| 1    | 196.7 MHz  | 210.8 MHz  | 127.5 MHz  |
| 2    | 195.7 MHz  | 245.7 MHz  | 123.1 MHz  |
| 3    | 197.2 MHz  | 210.6 MHz  | 127.0 MHz  |
| 4    | 197.2 MHz  | 209.8 MHz  | 134.2 MHz  |

Utilization is the same for every seed.

| Resource     | Used  | Estimate in the plan |
|--------------|-------|----------------------|
| TRELLIS_COMB | 4,025 | 3,500 LUTs           |
| TRELLIS_FF   | 2,160 |                      |
| DP16KD       | 10    | 10                   |
| TRELLIS_RAMW | 13    |                      |

The logic is 15 % over the plan's estimate of 3,500 LUTs (2,915 LUT4 and 387 carry cells). Synthesized alone, one Ethernet, IPv4 and UDP header writer takes about 430 LUT4 and one packetizer, its header writer included, about 670, so the three header writers are the largest single item. Sharing one header writer between the three queues is the next step if the device total needs it.

## Before and after

The seed 1 figures of the first and the last run are given below.

| Run   | eth_tx     | eth_rx     | dp         |
|-------|------------|------------|------------|
| first | 102.5 MHz  | 195.5 MHz  | 100.6 MHz  |
| last  | 196.8 MHz  | 219.2 MHz  | 137.4 MHz  |

## Cause and fix

In the first run the eth_tx path started at the block RAM output of a transmit buffer (4.26 ns clock-to-output), went through the three-way queue select and the CRC update, and ended 9.76 ns later. The transmit buffers now have a second read register, the selected byte is registered once more in the MAC, and the read address runs three bytes ahead of the byte on the wire.

```
Info:   clk-to-q  4.26  4.26 Source queues[0].buffer.bytes.0.1.DOB2
Info:      setup  0.00  9.76 Source queues[1].buffer.read_data_..._TRELLIS_FF_Q_2.DI
ERROR: Max frequency for clock 'eth_tx_clock': 102.48 MHz (FAIL at 165.02 MHz)
```

The dp paths were a chain of adders in front of the IPv4 header writer. The frame lengths went through two additions before the header byte multiplexer, and the header checksum added a nine-way word select and an end-around carry in one clock. The lengths are now registered while they are stable, the checksum is summed at 20 bits one clock behind its select and folded twice at the end, and the buffer writes of the command engine and the packetizers are registered once. Later runs on dp found, in turn, the length checks of a received command in one decode clock (now a clock of their own), the last-word compare of the command loop (now registered one clock ahead) and the IP checksum of a received header, which read the previous byte back through a 58-way multiplexer (now held in a register). One run showed eth_rx at 151.9 MHz, from the frame-length compare through the accept decision into the write enable of the descriptor queue. The length check is now registered one byte ahead. The worst dp path of the last run starts at the receive buffer output and ends in the command engine (7.28 ns).

The cross-domain paths that nextpnr reports are the gray pointers into their first synchronizer flip-flop, 0.92 ns to 0.94 ns on seed 1, against 6.1 ns to 8.3 ns of destination period.

## Line restart in the packetizer

A chain reset cuts a line in the mosaic without line_last, and the packetizer carried the cut line's column count, fragment index and first column into the next line. The packetizer now restarts at fragment 0 when line_first arrives inside an open line. The first pixel of the new line is held in a register and written at the claim, so line_ready still depends only on the packetizer's own registers. The change adds 20 flip-flops (line_open, held and the held pixel of each packetizer).

The core was run on the same day before and after the change with `tb/ethernet/run_ooc.sh build/ethernet/ooc_before 1 2 3 4` and `tb/ethernet/run_ooc.sh build/ethernet/ooc_after 1 2 3 4`. The figures are given below.

| Seed | eth_tx before | eth_tx after | eth_rx before | eth_rx after | dp before  | dp after   |
|------|---------------|--------------|---------------|--------------|------------|------------|
| 1    | 199.5 MHz     | 196.7 MHz    | 215.9 MHz     | 210.8 MHz    | 130.7 MHz  | 127.5 MHz  |
| 2    | 199.5 MHz     | 195.7 MHz    | 234.1 MHz     | 245.7 MHz    | 129.6 MHz  | 123.1 MHz  |
| 3    | 196.3 MHz     | 197.2 MHz    | 214.8 MHz     | 210.6 MHz    | 135.1 MHz  | 127.0 MHz  |
| 4    | 195.4 MHz     | 197.2 MHz    | 235.0 MHz     | 209.8 MHz    | 129.4 MHz  | 134.2 MHz  |

The worst dp path is the same before and after, from the receive buffer output into the IPv4 header writer of the command engine, which the change does not touch. It went from 7.71 ns to 8.13 ns on seed 2 with the new placement. The lowest figures leave 57 % over 125 MHz on eth_tx, 68 % on eth_rx and 37 % over 90 MHz on dp.

```
Info:   clk-to-q  4.26  4.26 Source rx_buffer.bytes.0.2.DOB0
Info:      setup  0.00  8.13 Source control.header_writer.word_LUT4_Z_14_D_..._TRELLIS_FF_Q.DI
Info: Max frequency for clock     'dp_clock': 123.05 MHz (PASS at 120.00 MHz)
```

## Checks of the check

A copy of the tree with the dp target raised to 250 MHz made `run_ooc.sh` stop with exit code 1 (`ERROR: Max frequency for clock 'dp_clock': 137.38 MHz (FAIL at 250.00 MHz)`).

## Not checked

- nextpnr does not report hold in this flow, so hold was not checked.
- The delay from a descriptor queue entry (LUT RAM, write clock) to the read side is not in the report. The design relies on it being shorter than one destination period.
- The I/O cells were only placed once with the RGMII wrapper alone and a throw-away pin file (`--lpf-allow-unconstrained`, RXC on B12), which showed that DELAYF, IDDRX1F and ODDRX1F pack into the I/O logic. Their timing at the pins is not analysed by nextpnr and rests on the assumed figures of the I/O budget.
- The whole design was not built here, and the line restart was not placed and routed in the whole design.
