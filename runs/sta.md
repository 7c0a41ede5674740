<!-- ====================================================================== -->
<!-- sta.md : timing analysis of the routed design from its SDF             -->
<!-- ====================================================================== -->

# Timing analysis of the routed design

`scripts/sta.py` times the routed design from the SDF that nextpnr-ecp5
0.11.1 writes for each seed. Cell arcs come from IOPATH, net arcs from
INTERCONNECT and the setup and hold times from TIMINGCHECK SETUPHOLD. The
clock pin of every register, block RAM, multiplier and I/O register is traced
back through the routed clock net to its source (PLL output, CLKDIVF or pin),
and the insertion delay of that trace enters every slack. Setup takes the
launch clock and the data at their max delay and the capture clock at its
min, and hold the reverse. Paths inside one clock are timed; paths between
clocks are listed with their routed delay for `scripts/crossings.py`. Each
run of `scripts/pnr.py` now calls it on every seed and writes
`timing.txt` and `timing.json` beside `report.json`, and `make sta`
analyses the SDFs of an earlier run again without nextpnr.

The analysis stops with an error on any SDF line it does not parse, on a
clock pin whose source cannot be traced, on a clock with paths but no
constraint, on a combinational cycle, on a missing Trellis timing database,
and on any disagreement with nextpnr (section 2).

## 1. Checks on small designs

The designs below are in `tests/cases/sta/` and run through
`yosys synth_ecp5` and `nextpnr-ecp5 --85k --package CABGA381 --speed 8
--seed 1` in `tests/test_sta.py` (19 tests, 27 s on one core). The slacks of
each case are given below, in ns.

| case | content | worst setup | failing | worst hold | failing |
|---|---|---|---|---|---|
| basic | PLL 100 and 50 MHz, carry chain, DP16KD, two MULT18X18D, a crossing | 3.072 | 0 | 0.359 | 0 |
| tight | basic at 250 and 125 MHz | -2.928 | 45 | 0.359 | 0 |
| fabric | basic before its second multiplier, `--no-promote-globals` | 2.031 | 0 | -0.593 | 52 |
| io | pin clock with IDDRX1F, ODDRX1F and a falling-edge register, ECLKSYNCB and CLKDIVF with IDDRX2F, tristate pin | 2.576 | 0 | 0.469 | 0 |
| planted | capture clock through four LUTs | 8.361 | 0 | -1.564 | 1 |
| clean | the same two registers on one clock | 7.153 | 0 | 0.220 | 0 |

### 1.1 Planted hold violation

In the planted case the capture register takes the pin clock through four
LUTs. The routed trace gives the launch register a clock insertion of 1.591
to 1.755 ns and the capture register 2.880 to 3.557 ns, so the one-net path
between them (0.329 ns clock-to-out and 0.304 ns of routing at their min)
fails hold by 1.564 ns against a 0.231 ns hold time. The clean case, with
both registers on the pin clock, passes with 0.220 ns.

nextpnr treats the LUT output as a clock of its own and reports the path as a
crossing, with the LUT delays as clock-to-clock delay and a clock skew
taken from the last net of each clock only:

```
Info: Critical path report for cross-domain path 'posedge clock$TRELLIS_IO_IN' -> 'posedge late[3]':
Info: clk-to-clk  0.72  0.72 Net  (93,2) -> (92,2)
Info:   clk-skew  1.33  2.05 Net  (93,2) -> (92,2)
Info:   clk-to-q  0.40  2.44 Source launch_TRELLIS_FF_Q.Q
Info:    routing  0.37  2.81 Net launch (93,2) -> (92,2)
Info:      setup  0.00  2.81 Source capture_TRELLIS_FF_Q.M
```

It prints no hold check for this path. In its model the capture edge comes
0.61 ns before the launch edge, where the routed delays put it 1.80 ns after.

### 1.2 Hold against nextpnr on a fabric clock

nextpnr checks hold inside one clock net and prints the violations it finds.
With `--no-promote-globals` every clock of the fabric case runs in general
routing, and nextpnr prints seven hold violations at the block RAM inputs.
The analysis finds all seven, at lower slack, among 52 failing endpoints:

| endpoint | nextpnr | here |
|---|---|---|
| memory.0.0_ADA4_TRELLIS_FF_Q/M | -0.130 | -0.556 |
| memory.0.0/DIA3 | -0.080 | -0.593 |
| memory.0.0_ADA6_LUT4_D_Z_TRELLIS_FF_Q_1/M | -0.060 | -0.530 |
| memory.0.0/DIA13 | -0.060 | -0.575 |
| memory.0.0/ADA13 | -0.030 | -0.553 |
| memory.0.0/DIA15 | -0.030 | -0.579 |
| memory.0.0_DIA9_TRELLIS_FF_Q/M | -0.010 | -0.465 |

The difference is systematic. nextpnr times hold with both clock routes and
the data nets at their max delay and only the cells at their min. Here the
launch clock and the data are taken at their min and the capture clock at
its max. On the first endpoint this costs 0.336 ns on the launch clock route
(3.197 against 3.533 ns) and 0.094 ns on the data net, which is the whole
difference of 0.430 ns. With global clocks, whose routing the SDF gives as
zero, only the data nets differ.

### 1.3 Inputs the analysis refuses

Each of the following makes the analysis exit with status 1, and a test
holds it: an SDF line it does not parse (`COND` in
`tests/cases/sta/unparsed.sdf`, a `PORT` entry added to a routed SDF), a
clock pin whose net was removed, a LUT input fed from its own output, a
clock without a constraint, a critical path 0.5 ns longer in the report than
in the SDF, a net 0.5 ns longer in the SDF than in the report, a nextpnr log
with a hold violation at an endpoint that holds here, and a missing timing
database.

## 2. Comparison with nextpnr

nextpnr 0.11.1 starts a path at clock-to-out and ends it at setup, and adds
the difference of the max delays of the last clock net into the launch and
capture clock pins. Global clock routing has zero delay in its model and in
the SDF, so on global clocks both tools see no skew. Each clock's critical
path is counted here in the same terms and must agree within 2 ps at
nextpnr's endpoint and over the clock, and the slack here may be lower, by
at most the min-max spread of the capture clock insertion, and never higher.
The max arrival at every endpoint from each clock must also match one of the
arrivals in nextpnr's detailed net timings to 2 ps. Both figures are whole
picoseconds in the SDF, and the 2 ps allow for the single-precision values
of report.json.

On the small designs every clock agrees. The fabric case shows the one
systematic difference (fast clock 2.374 ns in nextpnr, 2.031 ns here, capture
spread 0.489 ns).

## 3. Multiplier and PLL data

The Trellis database (`/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json`)
times MULT18X18D in five register modes, each at its pins only. The modes are
those of the timing fuzzer, with ALL meaning input, pipeline and output
registers. Their max figures are given below, in ns.

| mode | setup at A and B | clock-to-P | A to P |
|---|---|---|---|
| NONE | | | 3.066 |
| INPUT | 0.042 | 3.045 | |
| PIPELINE | 1.985 | 1.113 | |
| OUTPUT | 2.635 | 0.578 | |
| ALL | 0.042 | 0.578 | |

No mode holds the arc from the operand registers to the product register.
nextpnr gives a block with operand and product registers the ALL figures,
so that arc is checked nowhere. The analysis bounds it by the INPUT
clock-to-P plus the OUTPUT setup at A, 5.680 ns, since each contains the
whole array and neither part can be negative. Taking off the unregistered A
to P gives an estimate of 2.614 ns. Blocks with both registers are found
by the ALL figures in the SDF, and the bound is held against the clock of
each.

The database has no EHXPLLL entry. The SDF gives every PLL output the same
0.150 ns to its global buffer and no arc through the PLL, so it holds no
skew between the outputs of one PLL, and `scripts/crossings.py` keeps its
phase bounds without skew.

## 4. Whole design, main at 16ab00f, four seeds

The routed run of 16ab00f (`scripts/pnr.py --seeds 1 2 3 4`, rows
floorplan, router1) was analysed with `make sta`. Its netlist is that of
768aec4, and nextpnr gave the figures of attempt 11 in `runs/pnr.md` again on
every seed. Each analysis read an SDF of 2.2 million lines (144 MB, 127,627
cells, 421,795 net arcs) in 33 to 40 s with 1.0 GB, and the four ran in
82 s of wall time, two at a time.

### 4.1 Agreement with nextpnr

Every clock's critical path agrees with nextpnr's on every seed, at the same
endpoints. The path delays are given below in ns, nextpnr first.

| clock | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| dp_clock | 14.425 / 14.425 | 14.646 / 14.646 | 15.066 / 15.066 | 14.405 / 14.405 |
| sram_clock | 8.336 / 8.336 | 8.692 / 8.692 | 8.232 / 8.232 | 8.829 / 8.829 |
| link_clock[0] | 6.282 / 6.282 | 6.238 / 6.238 | 7.145 / 7.145 | 6.373 / 6.373 |
| link_clock[1] | 6.640 / 6.640 | 6.457 / 6.457 | 7.286 / 7.286 | 6.297 / 6.297 |
| eth_tx_clock | 6.104 / 6.104 | 5.803 / 5.803 | 5.910 / 5.910 | 6.139 / 6.139 |
| rgmii_rxc | 5.724 / 5.724 | 5.328 / 5.328 | 5.377 / 5.377 | 5.427 / 5.427 |
| reference_clock | 2.755 / 2.755 | 2.918 / 2.918 | 2.744 / 2.744 | 2.659 / 2.659 |

The slacks are equal as well. Every clock runs on a global buffer, and the
only insertion spread is that of the reference clock, 0.42 to 0.47 ns on
the 2.6 to 3.3 ns of fabric from the A6 pin to its buffer. All its
registers share that route, so the spread is given back. The max arrival at
every endpoint also matches nextpnr's detailed net timings (141,058 to
141,071 arrivals per seed, none off by more than 2 ps).

### 4.2 Hold

No endpoint fails hold on any seed. The worst hold slack is 0.263 ns
(dp_clock, seed 2) and 0.317 ns on the other seeds, and nextpnr printed no
hold violation. The 126 MULT18X18D with operand and product registers, all on
dp_clock, hold the 5.680 ns bound with 5.431 ns to spare.

### 4.3 Failing setup paths

The failing endpoints of each seed are given below, with the worst slack in
ns.

| clock | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| dp_clock | 635, -3.314 | 540, -3.535 | 1,027, -3.955 | 289, -3.294 |
| sram_clock | 91, -1.670 | 127, -2.026 | 130, -1.566 | 94, -2.163 |
| link_clock[0] | 0, 0.384 | 0, 0.428 | 4, -0.479 | 0, 0.293 |
| link_clock[1] | 0, 0.026 | 0, 0.209 | 3, -0.620 | 0, 0.369 |

eth_tx_clock, rgmii_rxc and the reference clock pass on every seed. The
failing registers fall into a few groups, which are the same on every seed.
The groups below hold 624 of 635, 537 of 540, 934 of 1,027 and 274 of 289
failing dp_clock endpoints and every failing sram_clock endpoint, and give
the failing count and worst slack per seed.

| clock | endpoint registers | start | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|
| dp_clock | u_chain_b.doppler.owner_host, owner_epoch, owner_in_use, owner_subswath (CE) | u_chain_b.corner_turn.meta_memory | 59, -3.314 | 59, -3.535 | 59, -3.955 | 59, -3.294 |
| dp_clock | u_chain_a.doppler, the same four (CE) | u_chain_a.corner_turn.meta_memory | 59, -2.468 | 59, -2.628 | 59, -2.249 | 59, -2.872 |
| dp_clock | u_chain_b.events.owed_sum (DI) | u_chain_b.corner_turn.meta_memory | 20, -1.809 | 20, -2.810 | 20, -2.523 | 20, -1.713 |
| dp_clock | u_chain_a.events.owed_sum (DI) | u_chain_a.corner_turn.meta_memory | 18, -1.223 | 19, -1.207 | 20, -1.755 | 20, -1.969 |
| dp_clock | u_chain_a/b.doppler.block_end (DI) | corner_turn.meta_memory | 2, -1.898 | 2, -2.346 | 2, -2.271 | 2, -1.864 |
| dp_clock | u_chain_a.mosaic.next_line, line_time, close_line (CE) | u_chain_a.events.order_pop | 15, -0.300 | 18, -0.164 | 448, -2.397 | 106, -0.693 |
| dp_clock | u_chain_b.mosaic.next_line, line_time, close_line (CE) | u_chain_b.events.order_pop | 438, -1.728 | 337, -1.410 | 307, -0.706 | 4, -0.172 |
| dp_clock | u_chain_b.events.done_replaced (distributed RAM WD) | u_chain_b.corner_turn.meta_memory | 8, -0.715 | 15, -1.715 | 10, -0.968 | |
| dp_clock | u_chain_a/b.focuser.interp.queue_fill (DI) | events.order_pop, done_pop | 5, -0.982 | 8, -0.325 | 9, -0.880 | 4, -0.509 |
| sram_clock | u_chain_b.sram.batch_count, batch_full, batch_started, read_owed (CE, DI) | u_chain_b.sram.command_queue, current, mosaic_queue.count | 17, -1.670 | 18, -0.706 | 18, -1.566 | 18, -2.163 |
| sram_clock | u_chain_a.sram.batch_count, batch_full, batch_started, read_owed (CE, DI) | u_chain_a.sram.row_queue.count | 17, -1.324 | 18, -2.026 | 17, -1.565 | |
| sram_clock | u_chain_b.sram.command, command_valid, queue counts and read slots (DI) | u_chain_b.sram.command_queue | 28, -0.734 | 52, -0.646 | 79, -1.177 | 76, -1.570 |
| sram_clock | u_chain_a.sram.command, command_valid, queue counts and read slots (DI) | u_chain_a.sram.row_queue.count | 29, -0.694 | 39, -0.692 | 16, -0.452 | |
| link_clock[0] | u_chain_a.link.core.train.timer (DI) | u_chain_a.link.core.train.history | | | 4, -0.479 | |
| link_clock[1] | u_chain_b.link.core.echo_fifo.read_binary (DI) | u_chain_b.link.core.echo_fifo.read_pointer_sync.stage | | | 3, -0.620 | |

The doppler paths start at the block RAM clock-to-out (4.10 to 4.26 ns),
pass the end-of-block compare in the estimator (depth 7, up to 12 carry
cells) and end on the enables of the owner registers, with about half of
the delay in routing. The mosaic paths start at the event glue's order
queue, read its distributed RAM and decode in ten LUT levels to the enables
of the line registers, with 83 % in routing. Their count swings from 4 to
448 between seeds with the placement of the line registers. The SRAM
controller's batch state decodes the queue counts in eleven LUT levels, 71
to 73 % routing. The full lists, with every group's worst path, are written to
`build/pnr/seed_N/timing.txt` by `make sta`.

## 5. Not checked

The analysis does not time paths from or to pins (5,006 to 5,029 endpoints
per seed are reached only from pins or constants), so the SRAM, RGMII and
LVDS I/O budgets remain as they were. It does not time paths between clocks,
which `scripts/crossings.py` bounds from the same figures. The SDF holds no
width or period check, no delay through a PLL and no arc inside a block RAM
with output registers. The multiplier bound rests on the reading that the
INPUT and OUTPUT figures each contain the whole array. Inside a clock net
that runs in the fabric the shared part of the route is not known from the
SDF, so its spread stays in the slack.
