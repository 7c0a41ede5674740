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

# Training timer and deskew decision

The place and route of the whole design at 4e8c719 (runs/pnr.md, attempt 15) missed link_clock[1] on three of four seeds, worst 124.6 MHz on seed 4, on paths from the deskew flags of `tw_link_train` (departed, age, sync_miss) into the training timer and its done flag, through ten LUT levels. The timer and timer_done were loaded by a task called in most branches of the state machine, so every state's condition, the combinational deskew fault and the deskew decision among them, sat in front of both registers.

## Fixes

The timer now counts n - 2 down to -1 and stops there, so its sign bit is the done flag and no second register has to follow the loads. It holds every length from 1 to 257 clocks, and a parameter outside that range stops elaboration. The load is one case on the state, with registered flags only. The deskew state loads the timer on every clock, because no state after it reads the timer before the arm state reloads it. The all-idle test is a flop of its own.

The deskew fault and decision are registered in two flops (faulted, decided), and the state, the lane skews and the trained flag act on them a clock later. The skew is set one word deeper to keep sync 0 the first word out, so the lane history holds six words and training ends one link clock later than before. The all-fail test of a tap (none_passed) and the empty-run test (run_empty) are flops too, so the state, the timer and the best run updates each start from one flop.

`tests/test_link.py::test_deskew_flags_stay_off_the_sequence` synthesizes `tw_link_train` alone with the flow's mapping (`synth_ecp5 -abc9 -nowidelut -cmp2softlogic`) and checks that no deskew flag reaches the timer, its done flag or the state, and that no register is more than four LUT levels deep. On the RTL of 0921f32 it fails with seven faults, the first `timer is reached by age, departed, lane_idle, sync_miss`.

| Register, module alone | 0921f32 | This change |
|---|---|---|
| timer | 5 levels, from departed, age, sync_miss, lane_idle | 4 levels, from state, flags and timer |
| state | 5 levels, from departed, age, sync_miss, lane_idle | 4 levels, from decided and faulted |
| deepest register | 5 levels (best_length, state, timer, timer_done) | 4 levels |

The framer's CRC, its high word and both compare flags were written in the reset branch of the frame sequence, so restart and link_reset sat in front of the CRC fold. They are preset or rewritten at every frame before they are read, so they now take no reset. This also removes 109 TRELLIS_COMB from the core.

## Results

The core was placed and routed with `PLACER=heap tb/link/link_ooc.sh OUT SEED` on seeds 1 to 4, at 0921f32, with the training changes alone and with the framer change as well. The figures in MHz are given below.

| Seed | link_clock 0921f32 | link_clock, training | link_clock, training and framer | dp_clock 0921f32 | dp_clock, final |
|---|---|---|---|---|---|
| 1 | 195.73 | 197.20 | 222.77 | 173.52 | 163.27 |
| 2 | 212.99 | 209.07 | 212.45 | 181.26 | 179.44 |
| 3 | 209.25 | 218.34 | 219.01 | 177.59 | 163.67 |
| 4 | 203.05 | 227.07 | 216.45 | 183.42 | 167.84 |

Before the change the worst link_clock path of seed 1 was in training (`train.pass` to the best_length reset, 5.11 ns), and that of seed 2 ran from best_length to eye_small. With the training changes alone the worst path of seed 1 lay in the write port of the commit FIFO, that of seed 2 ran from restart to the framer's event flags and that of seed 4 was the CRC fold. With both changes every seed meets 200 MHz, and the worst path of every seed is in the commit FIFO (`rtl/common/tw_async_fifo.sv`, not changed): the write state or the synchronized read pointer through write_accept into the write pointer, the write state, or, on seed 3, the framer's pending_fails.

```
Info:   clk-to-q  0.40  0.40 Source echo_fifo.read_request_seen_TRELLIS_FF_Q.Q
Info: 1.13 ns logic, 3.58 ns routing
Info: Max frequency for clock 'link_clock': 212.45 MHz (PASS at 200.00 MHz)
```

The final core packs to 1,534 TRELLIS_COMB and 1,170 TRELLIS_FF (1,644 and 1,146 at 0921f32). The dp_clock figures move with placement only, because no dp logic changed.

## Lane skew absorbed

`tb/link/skew_sweep.py` runs scenario 1 of the link testbench with two frames, lanes 0 to 2 at their testbench skews (150, 520 and 90 ps) and lane 3 late on lane 1 by a swept skew, all four shifted by a common delay. The table below gives the largest skew in bits at which training completed and both frames were delivered, with every smaller skew of the sweep passing too (quarter-bit steps from 10 bits, one bit is 1,667 ps).

| Common delay, bits | 0 | 0.5 | 1.0 | 1.5 | 2.0 | 2.5 | 3.0 | 3.5 |
|---|---|---|---|---|---|---|---|---|
| Largest skew passed | 12.50 | 12.00 | 15.50 | 15.00 | 14.50 | 14.00 | 13.50 | 13.00 |

The limit falls as the common delay grows within each branch and jumps up by about one word where lanes 0 to 2 move to the next word, so the common delay was also sampled in sixteenths of a bit from 0.5 to 1.0 bit and in hundredths up to 0.99 bit. The smallest limit found is 11.5 bits, at a common delay of 0.94 bit, where 11.75 bits fails. The RTL of 0921f32 gave the same pass or fail at each of the 136 points of the coarse sweep and the 49 points from 0.56 to 0.94 bit. Beyond the limit training does not complete, because the deskew faults on every frame, and no frame is delivered.

Training therefore absorbs 11.5 bits (2.9 words, 19.2 ns) of lane 3 behind lane 1 at every phase sampled, which is 19.6 ns (11.76 bits) from the earliest lane, and up to 15.5 bits (25.8 ns) at the best phase. Only lane 3 was delayed, lanes 0 to 2 stayed 0.26 bit apart, and the transmitter kept its 30 ps of jitter and 250 ppm of drift.

With all four lanes at the same delay (100 ps), training did not complete within the 150 us that the testbench waits, on either RTL. Every lane fails the tap check together at every eye edge, so each edge tap is retried 64 times. With twelve frames the link trained later and delivered the last five. This was not changed.

## Not checked

The static placer, which `tb/link/link_ooc.sh` uses by default, did not legalize the core with this change on seed 1 (RAM overlap still 50 % after 2,247 iterations, stopped after 3 minutes), as it had not at 0921f32, so every figure above is from the heap placer. The whole design was not placed and routed again, so the effect on link_clock[1] in the full floorplan is not measured. The write port of the commit FIFO, now the worst path of every seed, was left alone, because it is shared code outside the link unit.
