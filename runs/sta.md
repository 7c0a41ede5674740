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
