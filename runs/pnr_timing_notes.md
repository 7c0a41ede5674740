<!-- ====================================================================== -->
<!-- pnr_timing_notes.md : whole-design runs of the timing work             -->
<!-- ====================================================================== -->

# Whole-design runs of the timing work

The RTL was changed by kind of path, not by single path, starting from the
worst paths of attempt 11 (768aec4) and a survey of the unit boundaries
(`make boundaries`, `scripts/boundaries.py`). Each run below used
`make synth pack` and `scripts/pnr.py --seeds 1 3` (rows floorplan, static
placer, router1, committed LPF), the same flow as attempts 10 and 11.

## Changes before attempt 12

| Kind of path | Change | Files |
|---|---|---|
| block RAM clock-to-out into logic at a unit boundary | column outputs of the corner turn leave from fabric registers one stage after the metadata block RAM | `rtl/sram/tw_corner_turn.sv` |
| wide enable far from its source | the estimator takes a block's owner on the clock after the block's last sample | `rtl/control/tw_doppler.sv` |
| queue flags decoded from counts | the SRAM queue heads register their valid and ready flags | `rtl/sram/tw_sram_head.sv` |
| compare on a counter in the arbiter | the batch limits come from flags of the current count, write_issued is its own flop | `rtl/sram/tw_sram_controller.sv` |
| gray decode after a synchronizer | every gray-code FIFO copies its synchronized pointer once before the decode, the retired row count is decoded into a register | `rtl/common/tw_async_fifo.sv`, `rtl/sram/tw_sram_controller.sv` |
| wide compare into a state decision | link training compares the sync nibbles as they enter the history | `rtl/link/tw_link_train.sv` |

Every change passed its unit testbench and the CI tier of the top-level
testbench (`tests/test_top.py`, 5 passed and 15 full-tier cases skipped in
24.3 minutes at 5f4d70e). The full tier was not run. The units were then
timed alone at a third above their clocks.

| Unit | Command | Before (run record) | After |
|---|---|---|---|
| tw_doppler | `UNITS=tw_doppler tb/control/run_ooc.sh` | 134.4 MHz (run 10 of runs/control_ooc.md) | 159.5 MHz |
| tw_corner_turn | `tb/sram/sram_ooc.sh` | 131.8 MHz | 136.6 MHz |
| tw_sram_controller, sram clock | `tb/sram/sram_ooc.sh` | 183.3 MHz (target 200 missed) | 186.9 MHz (missed) |
| tw_sram_controller, dp clock | `tb/sram/sram_ooc.sh` | 203.4 MHz | 195.7 MHz |
| tw_link_core, heap placer seed 1 | `tb/link/link_ooc.sh`, placer changed | 212.4 / 163.3 MHz | 210.4 / 162.0 MHz |
| tw_link_core, heap placer seed 2 | as above | 203.4 / 159.6 MHz | 198.2 / 151.0 MHz (link clock misses 200 by 1 %) |

The static placer of `tb/link/link_ooc.sh` did not legalize the link core
on seed 1 (its penalty still rising after 12,000 iterations), as it had not
on seeds 2 to 8 before (runs/link_ooc.md), so the link core was placed with
`--placer heap` on seeds 1 and 2. The worst link path of seed 2 is now in
the training record step (`train.pass` to `train.run_length`, 5.05 ns).

## Attempt 12: commit 5f4d70e, seeds 1 and 3

The netlist packs to 68,974 TRELLIS_COMB and 57,179 TRELLIS_FF (39 fewer
and 432 more than 768aec4), with the same 176 DP16KD and 147 MULT18X18D.
Both seeds routed (80.8 minutes of wall time on a loaded machine). The
achieved frequencies in MHz are given below beside attempt 11.

| clock | target | attempt 11 seed 1 | attempt 12 seed 1 | attempt 11 seed 3 | attempt 12 seed 3 |
|---|---|---|---|---|---|
| dp_clock | 90.00 | 69.32 | 80.07 | 66.37 | 86.30 |
| sram_clock | 150.01 | 119.96 | 127.42 | 121.48 | 123.08 |
| link_clock[0] | 150.01 | 159.18 | 134.75 | 139.96 | 141.86 |
| link_clock[1] | 150.01 | 150.60 | 144.91 | 137.25 | 151.45 |
| eth_tx_clock | 125.00 | 163.83 | 179.18 | 169.20 | 155.26 |
| rgmii_rxc | 125.00 | 174.70 | 188.04 | 185.98 | 190.11 |

Every endpoint was analysed with the routed SDF by the whole-design timing
analysis of the `sta` branch (`scripts/sta.py` at 8fa932a, run from that
worktree, not part of this branch). Its failing setup endpoints, grouped
by unit and kind, are given below beside the early listing of main
16ab00f, seed 3.

| clock | main 16ab00f seed 3 | attempt 12 seed 1 | attempt 12 seed 3 |
|---|---|---|---|
| dp_clock | 1,027 (worst -3.955 ns) | 466 (-1.378 ns) | 73 (-0.476 ns) |
| sram_clock | 130 (-1.566 ns) | 98 (-1.182 ns) | 146 (-1.459 ns) |
| link_clock[0] | 4 (-0.479 ns) | 12 (-0.755 ns) | 1 (-0.383 ns) |
| link_clock[1] | 3 (-0.620 ns) | 2 (-0.235 ns) | 0 (+0.063 ns) |

```
attempt 12 seed 1, dp_clock
  446  worst -1.378  u_chain_b.mosaic <- u_chain_b.events: TRELLIS_FF Q -> TRELLIS_FF CE, depth 11, routing 81 %
   16  worst -0.646  u_chain_b.mosaic <- u_chain_b.events: TRELLIS_FF Q -> TRELLIS_FF DI, depth 10, routing 74 %
    4  worst -0.505  u_chain_b.focuser <- u_chain_b.events: TRELLIS_FF Q -> TRELLIS_FF DI, depth 10, routing 77 %
attempt 12 seed 1, sram_clock
   55  worst -1.182  u_chain_b.sram <- u_chain_b.sram: row_queue.head_valid -> batch state, depth 10, routing 72 %
attempt 12 seed 1, link_clock[0]
   12  worst -0.755  framer.pending_fails -> marker test -> echo_fifo.write_accept -> write_pointer, depth 8
attempt 12 seed 1, link_clock[1]
    2  worst -0.235  echo_fifo.read_gray_local -> read_binary, depth 11 (serial gray decode)
```

The groups of the corner-turn metadata RAM (doppler, events, 260
endpoints on main) are gone on both seeds. What remains in dp_clock is the
event hand-over to the mosaic: the event fields were read from the order
queue's LUT RAM and the slot flags in the clock in which the mosaic
decides on them (next_line and its enables, 10 ns of routing between the
units on seed 1). In sram_clock the batch choice still reaches the pops in
the same clock. The link paths are the gray decode, which synthesis had
built as a serial chain of LUTs, and the framer's 8-bit test of
pending_fails in front of the FIFO write.

The analysis also reports hold failures in reference_clock inside
u_clocks (seed 1: one endpoint, -0.094 ns; seed 3: six, -0.159 ns), on
the lock synchronizer and counter, where the clock insertion from the
pin differs by 0.45 ns between neighbouring flops (2.72 and 3.17 ns).
nextpnr prints no hold violation. This was not changed in the RTL.

The phase generator's worst routed paths are given below. The
accumulators keep more than 6.4 ns of slack, and the worst path of the
unit is the column-start loop (radix-4 digit select and 48-bit add).

| seed | unit worst | accumulators (phase, half) |
|---|---|---|
| 1 | +0.851 ns, 10.26 ns, context_unit.step -> linear, 8 LUT levels, 32 carry cells | +6.755 and +6.743 ns (4.36 and 4.37 ns) |
| 3 | +1.817 ns, 9.29 ns, context_unit.step -> square, 7 LUT levels, 39 carry cells | +6.530 and +6.476 ns (4.58 and 4.63 ns) |

## Changes before attempt 13

| Kind of path | Change | Files |
|---|---|---|
| logic between units | the event unit offers its events from registers, and the fence holds the next burst's updates until the mosaic has taken the event | `rtl/top/tw_burst_events.sv` |
| compare on a wide counter | the update count is compared with the head entry a clock ahead, every candidate compare formed from registers (proved in `tests/test_burst_events.py`) | `rtl/top/tw_burst_events.sv` |
| carry chains after a unit boundary | the owed count of a column is added two clocks after its first sample, the replaced count is read a clock late | `rtl/top/tw_burst_events.sv` |
| decision loop with registered flags | the SRAM arbiter keeps a batch from flops and chooses the next queue in a cycle that issues nothing | `rtl/sram/tw_sram_controller.sv` |
| carry chains on a stream index | the estimator's end-of-block test uses the bin's low bits and a residue table | `rtl/control/tw_doppler.sv` |
| block RAM clock-to-out into logic at a unit boundary | the estimator's centroid and the replica read-back word leave through registers | `rtl/control/tw_doppler.sv`, `rtl/focuser/tw_azimuth_focuser.sv`, `rtl/top/tw_top.sv` |
| serial decode | each bit of a gray-code decode is its own XOR reduction (two LUT levels instead of up to eleven) | `rtl/common/tw_async_fifo.sv`, `rtl/sram/tw_sram_controller.sv` |
| wide test in front of a FIFO write | the framer keeps pending_fails != 0 as a flop | `rtl/link/tw_link_framer.sv` |

The unit testbenches of the changed units and the CI tier of the
top-level testbench passed at bf42096 (5 passed and 15 full-tier cases
skipped in 24.8 minutes), bit for bit against the model. The full tier
was not run.

The choice cycle costs the SRAM controller one cycle per batch. The
saturated controller testbench (seed 13) went from 1,117 to 1,370 idle
cycles in 22,343 accesses (95.2 % to 94.2 %), and the full-rate pattern
(seed 12) finished at the same time (380.5 us) with no wait for an open or
a row. The worst-case period of the specification grows from 306 to 309
cycles (doc/spec/ring.rst). The changed units were timed alone again.

| Unit | After attempt 12 changes | After attempt 13 changes |
|---|---|---|
| tw_doppler | 159.5 MHz | 146.8 MHz (lag product multiplier path) |
| tw_sram_controller, sram clock | 186.9 MHz | 186.4 MHz, now limited by the row FIFO's block RAM clock-to-out (4.26 ns) into its output register |
| tw_sram_controller, dp clock | 195.7 MHz | 183.6 MHz |
| tw_azimuth_focuser, seeds 1 and 2 | 127.8 / 134.2 MHz (run 33) | 127.3 / 142.3 MHz |

The boundary survey (`make boundaries`, threshold 3 word-level levels)
counts 238 unit outputs that leave through logic or straight from a block
RAM read and 482 such paths between units at this point, against 272 and
483 on main 16ab00f. Its levels are word-level cells, not LUTs, so it
ranks candidates and does not replace the routed analysis. The residue
table of the estimator, for example, counts as 43 levels there and maps
to a seven-input function.

## Attempt 13: commit bf42096, seeds 1 and 3

The netlist packs to 69,043 TRELLIS_COMB and 57,785 TRELLIS_FF (69 and
606 more than attempt 12), with the same block RAMs and multipliers. Both
seeds routed in 52 minutes of wall time. sram_clock and both link clocks
now meet 150 MHz on both seeds, and dp_clock still misses 90 MHz.

| clock | target | attempt 12 seed 1 | attempt 13 seed 1 | attempt 12 seed 3 | attempt 13 seed 3 |
|---|---|---|---|---|---|
| dp_clock | 90.00 | 80.07 | 81.82 | 86.30 | 79.82 |
| sram_clock | 150.01 | 127.42 | 174.92 | 123.08 | 160.23 |
| link_clock[0] | 150.01 | 134.75 | 161.32 | 141.86 | 168.32 |
| link_clock[1] | 150.01 | 144.91 | 153.85 | 151.45 | 158.55 |
| eth_tx_clock | 125.00 | 179.18 | 159.64 | 155.26 | 167.45 |
| rgmii_rxc | 125.00 | 188.04 | 199.72 | 190.11 | 194.93 |

The routed analysis finds two failing setup endpoints on each seed, both
the owed_reached flop of an event unit, and no failing endpoint in any
other clock.

| clock | attempt 13 seed 1 | attempt 13 seed 3 |
|---|---|---|
| dp_clock | 2 failing, worst -1.111 ns | 2 failing, worst -1.417 ns |
| sram_clock | 0, worst +0.949 ns | 0, worst +0.425 ns |
| link_clock[0] | 0, worst +0.467 ns | 0, worst +0.725 ns |
| link_clock[1] | 0, worst +0.166 ns | 0, worst +0.359 ns |
| reference_clock, hold | 4 failing, worst -0.161 ns | 2 failing, worst -0.073 ns |

```
seed 1  dp_clock  12.22 ns  u_chain_a.events.order_pop (order_read) -> order_memory LUT RAM
                            -> head flags -> head_focused -> done_pop -> owed_reached, 2.91 ns logic, 9.31 ns routing
        1  worst -1.111  u_chain_a.events <- u_chain_a.events: TRELLIS_FF Q -> TRELLIS_FF DI, depth 14, routing 76 %
        1  worst -0.831  u_chain_b.events <- u_chain_b.events: TRELLIS_FF Q -> TRELLIS_FF DI, depth 14, routing 76 %
```

The precomputed compare moved the update count off the fence, but the
choice among the candidates still waits for the pop and the update
handshake, and both are decided on the head entry, which is read from
LUT RAM and then tested against four 16-bit slot flag vectors. The event
unit's cells are spread between the focuser and the mosaic, so each of the
14 levels costs about 0.7 ns of routing. The next change is to hold the
head entry and its slot flags in registers (a prefetched head, as the
queue heads of the SRAM controller do), so that head_focused is formed
from flops, and to take the pop into owed_reached from a registered copy,
closing the next event's test for one clock after a pop. It was not made
or run.

Every clock crossing stayed within its bound on both seeds
(`scripts/crossings.py`): sram to capture 3.32 and 3.38 ns against
4.17 ns, the return 1.72 and 1.66 ns against 2.50 ns, and the largest
unrelated pair 3.41 ns (dp_clock to link_clock[1], seed 1) against
6.67 ns.

The phase generator again keeps its accumulators far from the limit.

| seed | unit worst | accumulators (phase, half) |
|---|---|---|
| 1 | +1.423 ns, 9.69 ns, context_unit.step -> linear, 8 LUT levels, 35 carry cells | +6.510 and +6.691 ns (4.60 and 4.42 ns) |
| 3 | +1.509 ns, 9.60 ns, context_unit.step -> linear, 8 LUT levels, 43 carry cells | +6.493 and +6.631 ns (4.62 and 4.48 ns) |

## Not run or not met

- dp_clock misses 90 MHz on both seeds of attempt 13 (81.82 and
  79.82 MHz) on the event unit's owed_reached flop; the change above was
  not made.
- The reference-clock hold failures of the routed analysis (lock
  synchronizer in u_clocks, -0.073 to -0.161 ns) come from a 0.45 ns
  spread of the pin clock's insertion between neighbouring flops. nextpnr
  reports no hold violation. They were not changed.
- Only seeds 1 and 3 were run, and only the CI tier of the top-level
  testbench; the full tier and the full-rate runs were not run on this
  RTL, so the cost of the SRAM choice cycle at 14 kHz was not measured.
- The tw_sram_controller sram clock misses the third-above target alone
  (186.4 MHz against 200), now on the row FIFO's block RAM clock-to-out.
- The link core timed alone misses 200 MHz by 1 % on heap seed 2, and its
  static placer no longer legalizes seed 1.
