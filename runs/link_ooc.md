# Link receiver core timed alone

The link core (`tw_link_core`: training, framing, CRC, the 4,096 x 36 commit FIFO and the echo stream reader) was synthesized with yosys 0.69 (`read_slang`, `synth_ecp5`) and placed and routed out of context with nextpnr-ecp5 0.11 on the LFE5U-85F-8BG381. The targets are 200 MHz for link_clock and 120 MHz for dp_clock, a third above 150 MHz and 90 MHz, set per clock by a pre-pack script. The command is `tb/link/link_ooc.sh build/link/ooc_s1 1`, which uses `--placer static`. The lane capture cells (DELAYF, IDDRX2F) and the clock cells (ECLKSYNCB, CLKDIVF) are left out, because nextpnr refuses a DELAYF that is not wired to a top-level pad.

## Results

The first netlist missed both targets by a wide margin. The final netlist meets both targets on every seed that placed. The figures are given below.

| Netlist | Placer | Seed | link_clock | dp_clock  |
|---------|--------|------|------------|-----------|
| first   | heap   | 1    | 110.5 MHz  | 101.6 MHz |
| final   | static | 1    | 200.7 MHz  | 172.3 MHz |
| final   | heap   | 1    | 212.4 MHz  | 163.3 MHz |
| final   | heap   | 2    | 203.4 MHz  | 159.6 MHz |
| final   | heap   | 3    | 210.8 MHz  | 159.4 MHz |
| final   | heap   | 4    | 204.5 MHz  | 172.2 MHz |

The static placer finished only seed 1. On seeds 2 to 8 its RAM overlap stayed at 50 % and the runs were stopped after 150 to 306 s, and on the first netlist the same happened after 10 minutes. The heap placer was therefore used to compare netlists, and its four seeds are listed beside the one static result.

Utilization of the final netlist is given below.

| Resource     | Used  | Estimate in the plan |
|--------------|-------|----------------------|
| TRELLIS_COMB | 1,614 | 1,400 LUTs           |
| TRELLIS_FF   | 1,114 |                      |
| DP16KD       | 8     | 8                    |

The logic is 15 % over the estimate of the plan, and this is not yet addressed.

## Causes and fixes

The first link_clock path ran from the synchronized read pointer through the gray-to-binary chain, the FIFO level subtraction and the full test into the framer and back into the write pointer (9.0 ns, 6.1 ns of it routing). The FIFO now converts the read pointer into a register and registers the full flag from pointers one clock old, which blocks two entries early. The commit pointer is taken from a write pointer kept one ahead, so a commit selects instead of adding, and the memory write is registered once.

The first dp_clock path started at the block RAM output (4.26 ns clock to output), went through the entry type decode of the reader and ended at the RAM clock enable. The read side now copies the RAM output into a fabric register before any decision is taken on it.

Later paths were in training and framing. The training sequence now counts with one timer and a registered done flag, takes its eye, tap and retry tests from flops a clock ahead, and steps the centring in three states instead of comparing the timer. The deskew decision sets the lane delays one word deeper instead of bypassing them on the deciding clock. The framer registers its input word together with the idle and sync comparisons, preloads the CRC at sync 1, splits the CRC update into a register part and a registered word part (the update is linear), and compares the CRC in halves. The restart of the link domain is registered.

The remaining worst link_clock path of the static run is in the deskew logic.

```
Info: Critical path report for clock 'link_clock' (posedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source train.age_TRELLIS_FF_Q_4.Q
Info: 1.63 ns logic, 3.36 ns routing
Info: Max frequency for clock 'link_clock': 200.68 MHz (PASS at 200.00 MHz)
Info: Max frequency for clock   'dp_clock': 172.27 MHz (PASS at 120.00 MHz)
```

## Not checked

The 600 Mb/s capture in the I/O cells is not timed here and needs the pin plan and the I/O budget. The routed delays of the clock crossings are not bounded, because nextpnr does not time paths between clocks. The static placer result stands on one seed.
