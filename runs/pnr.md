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

## Placement picture

A fifth run of commit 6c84ae3 (static placer, seed 1) wrote its placement
before routing with `flow/placement_dump.py`, and `scripts/placement_png.py`
drew it into `runs/placement_6c84ae3.png` (one dot per placed cell, coloured
by unit, y = 0 at the top). SA placement took 814 s; the run was stopped
once routing began. The two chains are not kept apart. Chain A's compressor
fills most of the lower half and chain B's compressor the right of the
middle, while chain B's focuser sits in the upper left, so both chains'
multiplier traffic crosses the DSP rows at y = 34 and 58.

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

## What limits the design and what the next run changes

Routing, not logic count, now limits the design: 83 % of the COMB cells is
placed, but the fabric around the three DSP rows cannot carry the
multipliers' operands and products. The next run will change, in this
order: the range compressor's `advance` and the chain resets fanned out
per stage from registered copies; the products of the complex multipliers
summed in the DSP blocks (ALU54B) or registered inside MULT18X18D instead of
in the fabric next to it; and a floorplan that keeps each chain's
compressor and focuser on its own half of the die, next to its own link and
SRAM. Attempt 5 shows that a hard split of each chain onto its half does not
legalize at this density, so the floorplan needs either fewer cells per
chain or softer regions (for example only the compressor and focuser
confined, to wider windows). Timing, the
worst paths by clock and the routed crossing delays remain unmeasured until
a run routes.
