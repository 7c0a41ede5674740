<!-- ====================================================================== -->
<!-- pnr.md : place and route of the whole design                           -->
<!-- ====================================================================== -->

# Place and route of the whole design

The whole design was placed and routed with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8`, the committed LPF and
`--placer static`, four seeds side by side (`scripts/pnr.py`, `make pnr`).
The attempts are listed in order, each with what it decided.

## Attempt 1: commit 8c8e2fd, 96.0 % COMB, seed 1

The static placer spread the cells down to 13 % COMB overlap in about
15 minutes and then held there for ten more. The run was stopped. The design
was cut further before the next attempt (range compressor, then control).

## Attempt 2: commit c88078c, 88.3 % COMB, seeds 1 to 4, router1

Seeds 1, 3 and 4 were legalized and refined in about 25 minutes; seed 2 did
not finish strict legalization in 40 minutes. Router1 then thrashed:

```
Info:    IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec)|
Info:      23000 |     5262      17737 |  144   856 |    348961|       6.74     467.88|
Info:      24000 |     5815      18184 |  553   447 |    348980|      50.58     518.46|
Info:      25000 |     6469      18530 |  654   346 |    348936|     201.44     719.90|
```

with 349,000 of 363,000 arcs left after 12 minutes (seed 1; seed 3 had
257,000 left after 11 minutes). The runs were stopped, and `scripts/pnr.py`
now routes with router2.

## Attempt 3: commit 6c84ae3, 83.0 % COMB, seeds 1 to 4, router2

The static placer and its annealing refinement took about 30 minutes per
seed (SA placement time 764 s for seed 1). Router2 reduced the overused wires
to about 27,000 in eight iterations and then lost ground on every seed:

```
Info:     iter=1 wires=1369162 overused=109994 overuse=133352 archfail=NA
Info:     iter=8 wires=1501363 overused=26691 overuse=27073 archfail=NA
Info:     iter=12 wires=1537341 overused=30290 overuse=30736 archfail=NA
Info:     iter=14 wires=1556444 overused=36820 overuse=37459 archfail=NA
```

The overuse grew on all four seeds (seed 1: 36,820 at iteration 14; seed 4:
54,774 at iteration 14), so the runs were stopped after about 45 minutes of
routing. No seed produced a routed design or a frequency report.

## Attempt 4: commit 6c84ae3, heap placer, seed 1, router2 with heat maps

The heap placer was run with `--placer-heap-beta 0.7` (and 0.6, which
gave the same figures through its refinement and was stopped), with router2
writing its congestion maps (`--router2-heatmap`). Router2 followed the same course, 31,485
overused wires at iteration 7. The congestion maps of iteration 7 locate
the problem.

- Summed along each die row, the overuse peaks at y = 31 to 38 (y = 35,
  36, 33 and 37 carry 1,679, 1,583, 1,513 and 1,492 of 63,542) and again
  near y = 56. The DSP tiles of the LFE5U-85F sit in rows 10, 34 and 58
  (Trellis tilegrid), so the congestion sits on the multiplier rows, where
  the range compressors and focusers place their 126 multipliers with the
  adders and registers around them.
- By unit, the overused wires belong to the focusers (10,166 and 8,461),
  the range compressors (10,055 and 9,171), the phase generator (4,101) and
  the mosaics (3,243 and 2,934).
- The single nets with most overuse are the packer's constant nets, the
  range compressors' copies of `advance` (182 and 85 in chain A), the chain
  resets and the focusers' request state.

## Attempt 5: commit 6c84ae3, chains confined to their halves, seed 1

A pre-place script confined the cells of chain A to x = 1 to 63 and those of
chain B to x = 64 to 126 (about 58,000 cells each, I/O cells excluded),
with router2. With the heap placer, the analytical placer gave up on a
burst-timing LUT of chain A (`Unable to find legal placement ... after
5672606 attempts`). With the static placer, the spreading ended at 11.4 %
COMB overlap and strict legalization of 64,738 cells had not finished after
20 minutes, when the run was stopped. The unconstrained static runs of
attempt 2 showed the same stall on one seed in four. The region script was
not committed.

## Attempt 6: commit df94f48, constants and wide nets removed, seeds 1 to 4

Before this run the packed netlist was read with `make fanout`
(`flow/fanout_dump.py`). nextpnr drove 6,138 constant inputs from one LUT
for logic 0 (1,228 of them multiplier control pins on the DSP rows), and
single flip-flops drove the range compressor's `advance` (4,314 and 4,152
enables per chain) and the chain and control resets (1,900 and 1,035
sinks). Commits 462880b to df94f48 fold or tie off the constants locally
(`flow/tie_offs.py`, 423 tie cells) and register a copy of `advance` and of
each reset per unit. After packing, the constant nets have 442 and 199
sinks and no other net has more than 811.

| packed netlist | 6c84ae3 | df94f48 |
|---|---|---|
| TRELLIS_COMB | 69,445 | 69,643 |
| TRELLIS_FF | 59,933 | 60,071 |
| sinks of the logic-0 net | 6,138 | 442 |
| widest non-clock net | 4,314 | 811 |

Placement was faster (SA refinement 439 to 833 s), but router2 followed
the course of attempt 3 on all four seeds:

| seed | SA refinement (s) | fewest overused wires (iteration) | last iteration read |
|---|---|---|---|
| 1 | 664 | 37,686 (7) | 43,343 (10) |
| 2 | 833 | 31,431 (7) | 34,070 (10) |
| 3 | 439 | 27,394 (8) | 37,641 (14) |
| 4 | 755 | 36,581 (7) | 46,446 (11) |

The runs were stopped once the overuse had grown for three iterations.
The wide nets were therefore not the cause. A fifth run (seed 5) wrote
router2's congestion maps. At iteration 4 its 90,343 overused wire-uses sit
mostly between y = 8 and y = 36, around the multiplier rows at y = 10 and
34 and the block RAM row at y = 22, and fall off below y = 68:

```
4-row bands (y): (4, 4595) (8, 5303) (12, 5643) (16, 5807) (20, 7311) (24, 5431)
  (28, 4413) (32, 5346) (36, 4694) ... (56, 5093) (60, 4629) ... (72, 2296)
  (76, 1836) (80, 1639) (84, 1701) (88, 1827)
by unit: compressor A 12,709, compressor B 11,700, focuser A 9,149,
  focuser B 7,552, mosaic B 5,583, mosaic A 4,805
by wire type: V02 10,978, local 9,976, H06 6,009, H02 5,044, H01 4,417
```

The congestion is that of the multiplier band itself. 147 of the 156
multipliers sit on three rows, each with about 40 operand and 34 product
pins in use, because the complex products are summed at full precision in
the fabric next to them.

## Attempt 7: commit df94f48, bands for the multiplier units, seeds 1 to 3

`flow/floorplan.py` (`scripts/pnr.py --floorplan`) put each chain's
compressor and focuser in its own half above y = 62 (about 38,000 cells
per chain) and the mosaics, burst timing and event glue below y = 60
(about 9,700 cells per chain), to lower the logic density in the
congested band. Other units and every cell bound to a pin stayed free.

| run | placer | constrained units | outcome |
|---|---|---|---|
| seeds 1 and 2 | static | all four groups | spreading stopped at 11.1 and 11.4 % COMB overlap; strict legalization of 65,283 cells unfinished after 25 minutes, stopped |
| seed 3 | heap | all four groups | `Unable to find legal placement for cell 'u_chain_b.focuser.interp.queue.0.10$DPRAM_COMB0'` |
| seed 1 | static | plain units only (`FLOORPLAN=plain`) | spreading stopped at 9.8 % COMB overlap; strict legalization unfinished after 28 minutes, stopped |

As in attempt 5, the placers did not legalize region constraints at this
density, so no floorplanned placement reached the router.

## Attempt 8: commit 4c9485a, where the congestion comes from, and side floorplans

Three diagnostic runs were made on the netlist of 4c9485a (seed 1, static
placer, router2) before any change.

- Chain B's focuser, then both focusers, were deleted from the packed
  netlist (62,000 and 52,500 TRELLIS_COMB, 72 % and 62 %). Neither routed:
  at 72 % the overuse bottomed out at 4,983 wires (iteration 15) and then
  rose, and at 62 % it crept down to 660 (iteration 36) and rose again.
  Logic density alone is therefore not the cause.
- The placement of the whole design (seed 1) was read unit by unit. The
  two range compressors, 19,700 cells each, were smeared across the die:
  chain A's compressor had its centre at x = 74 with a spread of 35
  columns, in chain B's half, although its link and SRAM pins are on the
  left. The COMB fill was even (70 % to 99 % in every 8 x 8 block), and
  router2's map put the overuse where the two compressors and the shared
  phase generator crossed, around x = 48 to 64 and the multiplier row at
  y = 58.

The floorplan hook gained two modes that confine only the multipliers and
block RAMs, which the placers legalize on their own, and leave every
fabric cell free, so legalization runs as without regions.

- `FLOORPLAN=blocks`: each chain's MULT18X18D and DP16KD (and its half of
  the phase generator) on its own side, chain A at x = 1 to 63 and chain B
  at x = 64 to 126. Each side has enough sites (84 and 72 multipliers, 108
  and 100 block RAMs against 69 and 73 per chain).
- `FLOORPLAN=rows`: as blocks, and the compressor's blocks at y = 30 to 94
  (multiplier rows 34 and 58), the focuser's at y = 1 to 40 (rows 10 and
  34).

| run | netlist | placed wirelength | fewest overused wires (iteration) |
|---|---|---|---|
| no floorplan, seeds 1 to 4 (attempt 6) | df94f48 | 796,715 (seed 1) | 37,686, 31,431, 27,394, 36,581 |
| blocks, seeds 1 to 3 | 4c9485a | 670,841, 652,394, 636,685 | 20,112 (9), 15,854 (11), 11,635 (13) |
| blocks, seed 1, `-nowidelut` | 4c9485a | 658,204 | 18,107 (10) |
| rows, seeds 1 to 3 | 4c9485a | 587,429, 621,385, 620,593 | 9,555 (13), 15,069 (11), 12,642 (12) |

Both modes legalized in the usual time (SA refinement 638 to 847 s). The
chains now keep to their sides (seed 3 of blocks: chain A's compressor at
x = 34, chain B's at x = 92), and the placed wirelength fell by a fifth.
Router2 still bottomed out and then rose on every seed. Its map of seed 3
(blocks, iteration 13) puts a third of the remaining overuse in the eight
columns at each die edge, next to the fully used SRAM banks, mostly on the
range compressors' inverse transforms (3,425 and 2,985 overused wire-uses
of 23,342), which feed the corner turn and its SRAM. On rows, seed 1,
iteration 13, the overuse peaks at y = 28 to 44, where the compressor
and focuser regions share multiplier row 34.

## Attempt 9: commit 6abdcf8, rows floorplan, router2 weights and router1

The netlist of 6abdcf8 has the focuser's operand and product registers in
its multipliers (02d18b8, 3,324 fewer fabric flip-flops in the whole
design) and is mapped to LUT4 only (6abdcf8). It packs to 69,013
TRELLIS_COMB (82.5 %), 56,747 TRELLIS_FF (67.8 %), 176 DP16KD and 147
MULT18X18D. On the rows floorplan the placed wirelength fell to 562,835
to 574,234 (from 587,429 to 621,385 at 4c9485a).

| run | seeds | fewest overused wires (iteration) | last read |
|---|---|---|---|
| router2, default weights | 1, 2 | 2,176 (25), 1,626 (27) | 8,766 (38), 10,316 (48) |
| router2, default weights, `FLOORPLAN=inner` | 1, 2 | 3,452 (19), 4,842 (18) | 11,302 (32), 10,609 (27) |
| router2, `--router2-alt-weights` | 1 to 4 | 1,698 (299), 1,818 (273), 2,630 (245), 1,934 (240) | stopped after about 45 minutes |
| router1 on the placed design of seeds 1 and 2 | 1, 2 | routed in 1,009 s and 1,062 s | |

Router2's default schedule raises the weight of present congestion by 2
every iteration; once the overuse was small, the rising weight sent nets on
ever longer detours (the wire count grew from 1.44 to 1.48 million) and
the overuse climbed again. Its alternative weights hold that weight
constant, and the overuse then fell only slowly. Moving the compressors'
blocks off the edge columns (`inner`) did not help.

Router1 was run on the placed designs of seeds 1 and 2, written with
`--no-route --write` and read back with `--no-pack --no-place`. Both routed
completely, the first complete routes of the whole design. The LPF clock
constraints were not applied when the placed design was read back (every
clock was timed against the 12 MHz default), so the router was not driven
towards the real targets and the figures below only bound the result.

```
seed 1: dp_clock 64.99 MHz, sram_clock 122.16 MHz, link_clock[0] 147.62 MHz,
        link_clock[1] 145.05 MHz, eth_tx_clock 159.24 MHz, rgmii_rxc 193.24 MHz
seed 2: dp_clock 70.47 MHz, sram_clock 118.81 MHz, link_clock[0] 155.98 MHz,
        link_clock[1] 154.85 MHz, eth_tx_clock 177.43 MHz, rgmii_rxc 176.46 MHz
```

On both seeds the worst dp_clock path starts at chain B's corner-turn
metadata RAM (clock-to-out 4.1 to 4.3 ns), runs through the estimator's
end-of-block compare and ends on the clock enable of an estimator register
placed 30 columns away (14.2 and 15.4 ns). The worst sram_clock path runs
from the command queue to the batch counter (8.2 and 8.4 ns, of which 5.8
to 6.0 ns routing). `scripts/pnr.py` now uses the rows floorplan and
router1 by default.

## Attempt 10: commit 42032bd, netlist of 6abdcf8, rows floorplan, router1, seeds 1 to 4

`scripts/pnr.py --seeds 1 2 3 4` (rows floorplan, static placer, router1,
committed LPF) placed and routed all four seeds in 43.4 minutes of wall
time: SA refinement 685 to 935 s, router1 1,251 to 1,316 s. Every seed
finished routing. Timing is not met. The utilization is the same on every
seed.

| resource | used | available |
|---|---|---|
| TRELLIS_COMB | 69,013 | 83,640 |
| TRELLIS_FF | 56,747 | 83,640 |
| TRELLIS_RAMW | 1,225 | 10,455 |
| DP16KD | 176 | 208 |
| MULT18X18D | 147 | 156 |
| TRELLIS_IO | 160 | 365 |
| IOLOGIC, SIOLOGIC | 118, 23 | 224, 141 |
| EHXPLLL, CLKDIVF, ECLKSYNCB, DCCA | 2, 2, 2, 9 | 4, 4, 10, 56 |

The achieved frequencies in MHz are given below. sram_capture_clock and
eth_txc_clock clock only I/O cells, which nextpnr does not time.

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| dp_clock | 90.00 | 62.85 | 68.90 | 66.38 | 69.44 |
| sram_clock | 150.01 | 122.53 | 116.20 | 119.47 | 126.82 |
| link_clock[0] | 150.01 | 147.02 | 156.10 | 150.44 | 154.97 |
| link_clock[1] | 150.01 | 137.82 | 154.18 | 142.37 | 141.68 |
| eth_tx_clock | 125.00 | 169.69 | 180.15 | 168.32 | 160.85 |
| rgmii_rxc | 125.00 | 187.30 | 179.34 | 178.99 | 197.20 |
| reference_clock | 25.00 | 350.88 | 306.28 | 359.84 | 356.89 |

The worst path of each failing clock, as `scripts/pnr.py` lists it (delay,
then the start and end cells with their tiles), is given below.

```
dp_clock    seed 1  15.91 ns  u_chain_b.corner_turn.meta_memory.0.0 (96,46) -> u_chain_b.doppler.owner_host (63,19)
            seed 2  14.51 ns  u_chain_b.corner_turn.meta_memory.0.0 (96,22) -> u_chain_b.doppler.owner_epoch (71,36)
            seed 3  15.06 ns  u_chain_b.corner_turn.meta_memory.0.0 (84,46) -> u_chain_b.doppler.owner_host (62,20)
            seed 4  14.40 ns  u_chain_b.corner_turn.meta_memory.0.0 (84,46) -> u_chain_b.doppler.owner_host (66,26)
sram_clock  seed 1   8.16 ns  u_chain_b.sram.command_queue -> batch_full, 25 steps, 1.98 ns in LUTs
            seed 2   8.61 ns  u_chain_b.sram.command_queue -> batch_started
            seed 3   8.37 ns  u_chain_a.sram.row_queue.count -> batch_started
            seed 4   7.89 ns  u_chain_b.sram.row_queue.count -> batch_full
link_clock  seeds 1 to 4, 6.41 to 7.26 ns: echo_fifo.read_pointer_sync -> read_binary (gray decode),
            train.history -> train.timer, framer.pending_fails
```

The dp_clock path starts at the clock-to-out of the corner turn's metadata
block RAM (4.1 to 4.3 ns, no output register), runs through the Doppler
estimator's end-of-block compare (a carry chain on the column index) and
ends on the clock enable of the estimator's owner registers, which the
placer put 20 to 33 columns away, near the shared control unit that reads
them. The sram_clock paths run from the request queues into the batch
state of the controller, with 5.9 to 6.6 ns of routing over a few tiles.
The link clocks fail by up to 0.6 ns on the gray-code decode after the
read-pointer synchronizer and on the training timer.

`scripts/crossings.py` bounds every pair of clocks from the routed net
delays (each seed's `crossings.txt`). Every pair of unrelated clocks is
within the smaller of its two periods on all four seeds; the largest are
dp_clock to link_clock[0] (3.14 ns on seed 2) and dp_clock to
link_clock[1] (2.71 ns on seed 4) against 6.67 ns. The asynchronous
assertion into the reset synchronizers, which needs settling only, is
listed apart (worst 8.72 ns from the link B reset request into its
synchronizer). The pairs of one VCO are held against the time between
their edges:

| pair | bound | seeds 1 to 4 |
|---|---|---|
| sram_clock to sram_capture_clock | 4.17 ns | 3.11, 3.13, 3.24, 3.32 ns |
| sram_capture_clock to sram_clock | 2.50 ns | 1.52, 1.76, 1.56, 1.57 ns |
| eth_tx_clock to eth_txc_clock | 2.00 ns | 2.64, 3.88, 3.60, 3.45 ns, exceeded |

The eth_tx pair is the reset of the TXC output cell (`rgmii_txc`
ODDRX1F), released from the eth_tx domain 2 ns before the TXC edge. The
cell forwards a constant pattern and needs no reset, so 768aec4 removes it.
The first version of the script stopped on the first routed report,
because the reset pin has no clock, and held the pairs of one VCO against
nothing; both were fixed and given tests (`tests/test_crossings.py`)
before these figures were taken.

## Attempt 11: commit 768aec4, TXC cell without reset, seeds 1 to 4

The netlist of 768aec4 differs from that of 6abdcf8 only in the reset of
the TXC output cell, and packs to the same counts. `scripts/pnr.py --seeds
1 2 3 4` (rows floorplan, router1) routed all four seeds in 53.9 minutes of
wall time, beside three full-rate simulations and the full tier of the
top-level testbench: SA refinement 579 to 983 s, router1 1,453 to 1,694 s.
nextpnr exits with code 1 on every seed, because timing is not met; the
routed design, its report and its configuration are written.

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| dp_clock | 90.00 | 69.32 | 68.28 | 66.37 | 69.42 |
| sram_clock | 150.01 | 119.96 | 115.05 | 121.48 | 113.26 |
| link_clock[0] | 150.01 | 159.18 | 160.31 | 139.96 | 156.91 |
| link_clock[1] | 150.01 | 150.60 | 154.87 | 137.25 | 158.81 |
| eth_tx_clock | 125.00 | 163.83 | 172.32 | 169.20 | 162.89 |
| rgmii_rxc | 125.00 | 174.70 | 187.69 | 185.98 | 184.26 |
| reference_clock | 25.00 | 362.98 | 342.70 | 364.43 | 376.08 |

```
dp_clock    seeds 1 to 4  14.41 to 15.07 ns  u_chain_b.corner_turn.meta_memory.0.0 -> u_chain_b.doppler.owner_host / owner_epoch
sram_clock  seeds 1 to 4   8.23 to  8.83 ns  u_chain_a/b.sram request queues (current, row_queue.count,
                                             command_queue, mosaic_queue.count) -> batch_count / batch_started
link_clock  seed 3         7.15 and 7.29 ns  link A train.history -> train.timer; link B read_pointer_sync -> read_binary
```

The worst paths are those of attempt 10. Link clock A and B meet 150 MHz
on three seeds of four, and fail on seed 3. Every clock crossing passes
`scripts/crossings.py` on all four seeds: the largest routed delay between
unrelated clocks is 3.19 ns (dp_clock to link_clock[1], seed 4) against
6.67 ns, sram to capture takes 3.06 to 3.30 ns against 4.17 ns and the
return 1.56 to 1.59 ns against 2.50 ns, and the eth_tx to TXC path is
gone. The asynchronous assertion into the reset synchronizers is listed
apart (7.42 to 8.16 ns, settling only).

## Attempt 12: commit 16ab00f, netlist of 768aec4 with SDF, seeds 1 to 4

The same netlist was placed and routed again on a new machine, with each
seed now writing its routed delays as SDF for `scripts/sta.py`. It took 93.1
minutes of wall time beside eight other jobs, and every clock reached
exactly the figures of attempt 11, so the flow is repeatable from the
committed files. `scripts/sta.py` (`runs/sta.md`) then listed every failing
endpoint, which attempt 11 could not. Its worst path of each clock agrees
with nextpnr's to 2 ps on every seed.

| clock | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| dp_clock, failing endpoints, worst (ns) | 635, -3.314 | 540, -3.535 | 1,027, -3.955 | 289, -3.294 |
| sram_clock | 91, -1.670 | 127, -2.026 | 130, -1.566 | 94, -2.163 |
| link_clock[0] | 0 | 0 | 4, -0.479 | 0 |
| link_clock[1] | 0 | 0 | 3, -0.620 | 0 |
| worst hold, any clock | 0.317 | 0.263 | 0.317 | 0.317 |

The failing endpoints fall into a few kinds, the same on every seed:

```
u_chain_b.doppler <- u_chain_b.corner_turn: DP16KD DOB -> TRELLIS_FF CE, depth 7, carry 9, routing 52 %
u_chain_b.events  <- u_chain_b.corner_turn: DP16KD DOA -> TRELLIS_FF DI, depth 6, carry 32, routing 47 %
u_chain_a.mosaic.next_line CE    14 -0.300   18 -0.164  128 -2.397   79 -0.693  u_chain_a.events.order_pop
u_chain_b.sram.batch_count CE    12 -1.670   12 -0.706   12 -1.566   12 -2.151  u_chain_b.sram.command_queue, current, mosaic_queue.count
```

- dp_clock: the corner turn's metadata block RAM read (no output register)
  into the estimator's owner registers and block end and the burst events'
  owed sum and replaced flags; the burst events' order queue into the
  mosaic's line registers and the focuser's interpolation queue fill; the
  control address decode into the software resets.
- sram_clock: the request queue counts into the batch state, the read debt
  and the command register.
- link clocks: the training timer and the gray decode after the
  read-pointer synchronizer, on seed 3 only.

No endpoint fails hold. The next netlist registers these paths at their
source.

## Attempts 13 and 14: the RTL changed by kind of path, seeds 1 and 3

The RTL was changed by kind of path, not by single path, starting from the
worst paths of attempt 11 (768aec4) and a survey of the unit boundaries
(`make boundaries`, `scripts/boundaries.py`). Each run below used
`make synth pack` and `scripts/pnr.py --seeds 1 3` (rows floorplan, static
placer, router1, committed LPF), the same flow as attempts 10 and 11.

### Changes before attempt 13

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

### Attempt 13: commit 5f4d70e, seeds 1 and 3

The netlist packs to 68,974 TRELLIS_COMB and 57,179 TRELLIS_FF (39 fewer
and 432 more than 768aec4), with the same 176 DP16KD and 147 MULT18X18D.
Both seeds routed (80.8 minutes of wall time on a loaded machine). The
achieved frequencies in MHz are given below beside attempt 11.

| clock | target | attempt 11 seed 1 | attempt 13 seed 1 | attempt 11 seed 3 | attempt 13 seed 3 |
|---|---|---|---|---|---|
| dp_clock | 90.00 | 69.32 | 80.07 | 66.37 | 86.30 |
| sram_clock | 150.01 | 119.96 | 127.42 | 121.48 | 123.08 |
| link_clock[0] | 150.01 | 159.18 | 134.75 | 139.96 | 141.86 |
| link_clock[1] | 150.01 | 150.60 | 144.91 | 137.25 | 151.45 |
| eth_tx_clock | 125.00 | 163.83 | 179.18 | 169.20 | 155.26 |
| rgmii_rxc | 125.00 | 174.70 | 188.04 | 185.98 | 190.11 |

Every endpoint was analysed with the routed SDF by `scripts/sta.py` (at 8fa932a). Its failing setup endpoints, grouped
by unit and kind, are given below beside the early listing of main
16ab00f, seed 3.

| clock | main 16ab00f seed 3 | attempt 13 seed 1 | attempt 13 seed 3 |
|---|---|---|---|
| dp_clock | 1,027 (worst -3.955 ns) | 466 (-1.378 ns) | 73 (-0.476 ns) |
| sram_clock | 130 (-1.566 ns) | 98 (-1.182 ns) | 146 (-1.459 ns) |
| link_clock[0] | 4 (-0.479 ns) | 12 (-0.755 ns) | 1 (-0.383 ns) |
| link_clock[1] | 3 (-0.620 ns) | 2 (-0.235 ns) | 0 (+0.063 ns) |

```
attempt 13 seed 1, dp_clock
  446  worst -1.378  u_chain_b.mosaic <- u_chain_b.events: TRELLIS_FF Q -> TRELLIS_FF CE, depth 11, routing 81 %
   16  worst -0.646  u_chain_b.mosaic <- u_chain_b.events: TRELLIS_FF Q -> TRELLIS_FF DI, depth 10, routing 74 %
    4  worst -0.505  u_chain_b.focuser <- u_chain_b.events: TRELLIS_FF Q -> TRELLIS_FF DI, depth 10, routing 77 %
attempt 13 seed 1, sram_clock
   55  worst -1.182  u_chain_b.sram <- u_chain_b.sram: row_queue.head_valid -> batch state, depth 10, routing 72 %
attempt 13 seed 1, link_clock[0]
   12  worst -0.755  framer.pending_fails -> marker test -> echo_fifo.write_accept -> write_pointer, depth 8
attempt 13 seed 1, link_clock[1]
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

### Changes before attempt 14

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

| Unit | After attempt 13 changes | After attempt 14 changes |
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

### Attempt 14: commit bf42096, seeds 1 and 3

The netlist packs to 69,043 TRELLIS_COMB and 57,785 TRELLIS_FF (69 and
606 more than attempt 13), with the same block RAMs and multipliers. Both
seeds routed in 52 minutes of wall time. sram_clock and both link clocks
now meet 150 MHz on both seeds, and dp_clock still misses 90 MHz.

| clock | target | attempt 13 seed 1 | attempt 14 seed 1 | attempt 13 seed 3 | attempt 14 seed 3 |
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

| clock | attempt 14 seed 1 | attempt 14 seed 3 |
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

### Not run or not met in attempts 13 and 14

- dp_clock misses 90 MHz on both seeds of attempt 14 (81.82 and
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

## Attempt 15: commit 4e8c719, every change integrated, seeds 1 to 4

The netlist holds the changes of attempts 13 and 14, the registered head of
the burst event unit, the flash controller, the SRAM address and control
pins in ODDRX1F cells behind a 60-tap output delay, the ring-flush and
abort paths, the control-reset outcome and the 48-bit line window. It packs
to 71,262 TRELLIS_COMB (85.2 %), 59,436 TRELLIS_FF, 177 DP16KD and 147
MULT18X18D. `make pnr` routed all four seeds in 68.3 minutes of wall time
beside the full tier of the top-level testbench and five full-rate runs.
The achieved frequencies in MHz are given below beside attempt 12.

| clock | target | 12, seeds 1 / 2 / 3 / 4 | 15, seed 1 | 15, seed 2 | 15, seed 3 | 15, seed 4 |
|---|---|---|---|---|---|---|
| dp_clock | 90.00 | 69.32 / 68.28 / 66.37 / 69.42 | 91.24 | 94.22 | 80.57 | 89.26 |
| sram_clock | 150.01 | 119.96 / 115.05 / 121.48 / 113.26 | 178.16 | 176.83 | 168.80 | 178.22 |
| link_clock[0] | 150.01 | 159.18 / 160.31 / 139.96 / 156.91 | 157.11 | 162.63 | 162.60 | 150.99 |
| link_clock[1] | 150.01 | 150.60 / 154.87 / 137.25 / 158.81 | 143.37 | 159.18 | 146.18 | 124.63 |
| eth_tx_clock | 125.00 | 163.83 / 172.32 / 169.20 / 162.89 | 177.02 | 180.41 | 156.76 | 162.89 |
| rgmii_rxc | 125.00 | 174.70 / 187.69 / 185.98 / 184.26 | 182.95 | 191.28 | 186.78 | 206.78 |

`scripts/sta.py` agrees with nextpnr on every seed and clock and finds no
hold violation on any seed (worst hold 0.263 ns). Seed 2 meets every clock,
setup and hold. The failing endpoints of the others are given below.

```
seed 1  link_clock[1]   2  worst -0.309  u_chain_b.link.core.train.timer DI <- train.sync_miss
seed 3  dp_clock      216  worst -1.300  u_chain_a.timing.* CE, u_chain_a.events.slot_cut <- u_chain_a.timing.work_echoes
                                         u_chain_a.link.core.reader.echo_header CE <- echo_fifo.flush_request_seen
seed 3  link_clock[1]   2  worst -0.175  train.timer
seed 4  dp_clock        4  worst -0.092  u_chain_a.timing.step LSR <- u_chain_a.timing.work_echoes
seed 4  link_clock[1]   5  worst -1.358  u_chain_b.link.core.train.timer / timer_done DI <- train.departed (10 LUT levels)
```

Two kinds of path remain. The link training state machine loads its timer
and timer_done flag under every state's conditions, so the deskew state's
departed and sync_miss flags reach them through ten LUT levels. timer_done
equals a zero timer in every reachable state and can be taken from the
timer alone. Burst timing's decision on a committed echo (its echo index
against the burst length, the ring flush and the stopped flag added in
this round) feeds the enables of the burst registers in the same clock.
Every clock crossing is within its bound on every seed
(`scripts/crossings.py`). The phase generator has no failing endpoint on
any seed; its worst path was not extracted at this commit.

The committed seed is 1, which misses link_clock[1] by 0.31 ns, so timing
is not closed: the committed seed and one other must both meet.

## Attempt 16: commit 0692477, repairs of the port-level cases and the two timing fixes, seeds 1 to 4

The netlist holds the corner turn that takes ring rows echo by echo, the
mosaic that starts a subswath at a missing event, the packetizer's restart
of a cut line, the estimator's completion at a burst's last sample, the
burst timing repairs (enable cleared and set within one echo, record line
time for an empty window) with its echo decision registered ahead, the
unmapped words of the flash region, and the link training state machine
whose timer done flag is the timer's sign bit and whose deskew decision is
registered a clock before it acts. It packs to 71,400 TRELLIS_COMB
(85.4 %), 59,610 TRELLIS_FF, 177 DP16KD and 147 MULT18X18D. `make pnr`
checked the clock targets against the required clocks before the run
(`scripts/check_clocks.py`, every clock at its required frequency) and
routed all four seeds in 84.9 minutes of wall time beside the full tier of
the top-level testbench and six full-rate runs. The achieved frequencies in
MHz are given below beside attempt 15.

| clock | target | 15, seeds 1 / 2 / 3 / 4 | 16, seed 1 | 16, seed 2 | 16, seed 3 | 16, seed 4 |
|---|---|---|---|---|---|---|
| dp_clock | 90.00 | 91.24 / 94.22 / 80.57 / 89.26 | 92.32 | 81.50 | 87.29 | 98.30 |
| sram_clock | 150.01 | 178.16 / 176.83 / 168.80 / 178.22 | 174.37 | 159.46 | 165.86 | 177.15 |
| link_clock[0] | 150.01 | 157.11 / 162.63 / 162.60 / 150.99 | 161.00 | 169.98 | 175.56 | 158.68 |
| link_clock[1] | 150.01 | 143.37 / 159.18 / 146.18 / 124.63 | 189.83 | 182.18 | 164.72 | 168.86 |
| eth_tx_clock | 125.00 | 177.02 / 180.41 / 156.76 / 162.89 | 169.52 | 185.49 | 158.60 | 163.64 |
| rgmii_rxc | 125.00 | 182.95 / 191.28 / 186.78 / 206.78 | 219.01 | 219.97 | 196.19 | 201.41 |

`scripts/sta.py` agrees with nextpnr on every seed and clock and finds no
hold violation on any seed (worst hold 0.263 ns, seed 3). The reports' clock
targets match the required clocks on every seed. Every clock crossing is
within its bound on every seed (`scripts/crossings.py`). The verdict line
of `scripts/pnr.py` reads as follows.

```
missed seed 2: Max frequency for clock '$glbnet$dp_clock': 81.50 MHz (FAIL at 90.00 MHz)
missed seed 3: Max frequency for clock '$glbnet$dp_clock': 87.29 MHz (FAIL at 90.00 MHz)
committed seed 1 met: yes; other seeds met: 4 of 3
timing closed
```

The committed seed 1 (worst dp_clock slack 0.279 ns) and seed 4 meet every
clock, setup and hold, so timing is closed by the rule of the requirements.
The verdict line above printed the list of seeds that met and then the
count of the others, which reads badly, and now gives the count and the
seeds. The link training changes removed every link clock miss: the worst
link_clock[1] figure rose from 124.6 to 164.7 MHz. Seeds 2 and 3 still miss
dp_clock, as given below.

```
seed 2  dp_clock  78  worst -1.159  u_chain_a.timing.step LSR, burst_number CE, u_chain_a.corner_turn.next_state CE
                                    <- u_chain_a.timing.work_echoes (9 LUT levels, 83 % routing)
seed 3  dp_clock   2  worst -0.345  u_chain_b.compressor.state CE <- u_chain_b.link.core.echo_fifo.read_ack_state
                                    (11 LUT levels through the echo completion unit, 79 % routing)
```

The seed 2 path still starts at burst timing's burst length (work_echoes),
now through the FFT size decode and the corner turn's open handshake into
the disable flag and the step reset, a path that the out-of-context runs
of the unit cannot see because the handshake comes from the corner turn.
The seed 3 path runs from the echo FIFO's read side through the echo
completion unit into the compressor's state enable.

## Attempt 17: commit 8d226bd, overdue scan repair and MDIO buffer, seeds 1 to 4

The netlist of attempt 16 gained two changes: burst timing trusts its
overdue scan also while an echo is passed or dropped and holds a due
subswath until IDLE (3 more flip-flops), and the MDIO pin got a BB with its
output disabled. It packs to 71,413 TRELLIS_COMB (85.4 %), 59,616
TRELLIS_FF, 177 DP16KD and 147 MULT18X18D. `make pnr` checked the clock
targets before and after the run and routed all four seeds side by side
beside other work. The worst setup slack in ns from `scripts/sta.py` is
given below, with the failing endpoints in parentheses.

| clock | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| dp_clock | -0.327 (50) | 0.769 | -0.328 (3) | -0.378 (15) |
| link_clock[0] | 0.013 | -0.276 (1) | -0.362 (6) | 0.857 |
| link_clock[1] | 1.334 | 1.235 | 0.961 | 0.782 |
| sram_clock | 1.116 | 0.589 | 0.859 | 0.857 |
| eth_tx_clock | 2.562 | 1.482 | 2.012 | 2.289 |
| rgmii_rxc | 3.487 | 2.927 | 3.158 | 2.759 |

No seed has a hold violation (worst 0.263 ns), and every crossing is within
its bound. The verdict line of `scripts/pnr.py` reads as follows.

```
committed seed 1 met: no; other seeds that met: 0 of 3 (seeds none)
timing NOT closed
```

The failing paths are given below.

```
seed 1  dp_clock       50  -0.327  u_chain_a.events.slot_cut WAD <- u_chain_a.timing.work_echoes
                                   (through the corner turn's zero-length check in open_ready, 8 LUT levels, 86 % routing)
seed 4  dp_clock       15  -0.378  u_chain_a.corner_turn.next_state CE <- u_chain_a.timing.work_echoes (8 levels)
seed 3  dp_clock        3  -0.328  u_clocks.software_reset_link_b LSR <- u_control.address (9 levels, 82 % routing)
seed 2  link_clock[0]   1  -0.276  u_chain_a.link.core.train.all_idle LSR <- u_chain_a.link.core.train.raw (5 levels, 81 % routing)
seed 3  link_clock[0]   6  -0.362  u_chain_a.link.core.echo_fifo.write_pointer DI <- echo_fifo.write_state
```

The path of seeds 1 and 4 is the one that made seed 2 of attempt 16 miss:
burst timing's burst length reaches the corner turn's open_ready through
the zero-length check (`open_descriptor.echoes != '0`), and open_ready fans
out into the event unit and the corner turn's state. Neither change of this
attempt is on it, so the placement moved the committed seed onto it, as
known issue 1 warned. A registered zero-length check was tried in the
corner turn. It failed 6 of the 27 SRAM unit tests (a burst read out of
order among them), and 13 with its flag reset added, so it was taken out
without finding the cause. Both changes of this attempt
were then reverted, and main keeps the RTL of attempt 16, whose seeds 1 and
4 close timing.

## Attempt 18: commit b2dbabf, MDIO buffer alone, seeds 1 to 4

The netlist of attempt 16 gained one change: phy_mdio has a BB with T held
high and I tied low, so its I/O cell is bidirectional with the output
disabled instead of an output with an undriven data input
(`runs/io_cells.md`). It packs to 71,359 TRELLIS_COMB (85.3 %), 59,610
TRELLIS_FF, 177 DP16KD and 147 MULT18X18D. `make pnr` checked the clock
targets against the required clocks before and after the run and routed
all four seeds in 55.3 minutes of wall time, beside a second place and
route run of four seeds and a four-state run. The achieved frequencies in
MHz and the worst setup slack in ns from `scripts/sta.py` are given below.

| clock | target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| dp_clock | 90.00 | 90.23 (0.028) | 89.72 (-0.035, 4 endpoints) | 92.15 (0.259) | 92.67 (0.320) |
| sram_clock | 150.01 | 177.56 (1.034) | 169.95 (0.782) | 158.73 (0.366) | 164.77 (0.597) |
| link_clock[0] | 150.01 | 178.09 (1.051) | 176.99 (1.016) | 167.14 (0.683) | 173.52 (0.903) |
| link_clock[1] | 150.01 | 178.73 (1.071) | 174.79 (0.945) | 176.87 (1.012) | 157.75 (0.327) |
| eth_tx_clock | 125.00 | 172.15 (2.191) | 171.82 (2.180) | 151.22 (1.387) | 166.33 (1.988) |
| rgmii_rxc | 125.00 | 215.42 (3.358) | 195.01 (2.872) | 220.41 (3.463) | 201.01 (3.025) |

`scripts/sta.py` agrees with nextpnr on every seed and clock and finds no
hold violation (worst hold 0.263 ns, dp_clock of seeds 1 and 2). The 126
multipliers hold their derived bound with 5.431 ns to spare. Every clock
crossing is within its bound on every seed (13 bounded pairs a seed,
`scripts/crossings.py`). The verdict of `scripts/pnr.py` reads as follows.

```
missed seed 2: Max frequency for clock '$glbnet$dp_clock': 89.72 MHz (FAIL at 90.00 MHz)
committed seed 1 met: yes; other seeds that met: 2 of 3 (seeds 3 4)
timing closed
```

The committed seed 1 and seeds 3 and 4 meet every clock, setup and hold,
so timing is closed by the rule of the requirements. The margin of the
committed seed on dp_clock is 0.028 ns, on the control unit's forward
write data into the flash controller's command decode and timer. Seed 2
misses on burst timing's burst length again. The worst dp_clock paths are
given below.

```
seed 1  11.08 ns  logic 1.98 ns  u_control.data -> u_flash.timer_limit (forward write data through the flash command decode)
seed 2  11.15 ns  logic 1.44 ns  u_chain_a.timing.work_echoes -> u_chain_a.timing.step
seed 3  10.85 ns  logic 1.26 ns  u_chain_a.timing.work_echoes -> u_chain_a.events.slot_cut read address
seed 4  10.79 ns  logic 1.62 ns  u_clocks.u_chain_b_reset copy 5 -> u_chain_b.compressor.forward.wide_table_advance
```

`make flashimage` on seed 1 gave a golden and a primary image of 2,338,263
bytes each in a 6,532,571-byte flash file.

## Attempt 18b: b2dbabf with open_ready taken from its register, seeds 1 to 4, not in main

Beside attempt 18, the same netlist with one more change was placed and
routed to measure the burst length path: the corner turn's open_ready no
longer decodes the burst length, so it is the registered slot and flush
flag alone. A burst has 1 to 256 echoes by the corner turn's interface and
the control block refuses burst lengths outside 64 to 256, so the removed
term was never false in the design. A simulation check in the corner turn
stops on an open of 0 or more than 256 echoes, and an SRAM bench case that
offers a burst of no echoes showed it (without the check that bench case
passes with the empty burst taken). The SRAM and burst event unit tests
passed with it (36 tests). The change is given below.

```
-  assign open_ready  = open_possible && open_descriptor.echoes != '0;
+  assign open_ready  = open_possible;
+  // simulation only
+  if (open_valid && (open_descriptor.echoes == '0 || open_descriptor.echoes > 9'd256))
+    $fatal(1, "tw_corner_turn: open with %0d echoes, outside 1 to 256", open_descriptor.echoes);
```

It packs to the same 71,359 TRELLIS_COMB and 59,610 TRELLIS_FF. All four
seeds met every clock, setup and hold, in 48.3 minutes of wall time. The
dp_clock figures are given below beside attempt 18.

| dp_clock | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| attempt 18, MHz (slack ns) | 90.23 (0.028) | 89.72 (-0.035) | 92.15 (0.259) | 92.67 (0.320) |
| attempt 18b, MHz (slack ns) | 98.60 (0.969) | 96.43 (0.741) | 91.60 (0.194) | 96.02 (0.697) |

No worst dp_clock path of attempt 18b starts at the burst length. They run
from the echo FIFO's read side into the compressor state (seed 1) and from
the chain B reset copies into the compressor and the estimator (seeds 2 to
4). The worst link_clock[1] slack is 0.019 ns (seed 4). The change is not
in main, so that the RTL of the layout differs from attempt 16 by the MDIO
buffer alone. The full tier, the full-rate runs and the netlist smoke test
were not run on it.

## Placement picture

Seed 1 of attempt 18 wrote its placement before routing with
`flow/placement_dump.py`, and `scripts/placement_png.py` drew it into
`runs/placement_b2dbabf.png` (one dot per placed cell, coloured by unit,
y = 0 at the top). Chain A fills the left half and chain B the right, each
with its focuser in the upper rows and its compressor in the lower rows,
and the shared phase generator, control, Ethernet and flash units sit
between them. The regions are described in `doc/floorplan.rst`.

## What limits the design

At b2dbabf (attempt 18) the committed seed 1 and seeds 3 and 4 meet every
clock, setup and hold, and timing is closed, with 0.028 ns of dp_clock
margin on the committed seed. Two kinds of dp_clock path take turns at the
limit as the placement moves: burst timing's burst length (work_echoes)
reaching the corner turn's open handshake, the event unit and the step
register (seed 2 here, seeds 1 and 4 of attempt 17, seed 2 of attempt 16),
and the control unit's register decode and forward port into the flash
controller and the software resets (seed 1 here, seed 3 of attempt 17).
Either is the next change if the RTL changes again. Attempt 18b shows that
taking open_ready from its register alone removes the first kind from the
worst paths of every seed.
