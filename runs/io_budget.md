<!-- ====================================================================== -->
<!-- io_budget.md : I/O budgets from the routed run of b2dbabf              -->
<!-- ====================================================================== -->

# I/O budgets from the routed run of b2dbabf

Until now most routed figures of the I/O budgets in `doc/spec/budgets.rst`
came from the run of 16ab00f (attempt 12 of `runs/pnr.md`), whose address
and control pins were still OREG cells. Only the address and control
tables had been rebuilt for the ODDRX1F cells with their 60-tap output
delay, from one seed of 6d2c432 (`runs/sram_pins.md`). Attempt 18 placed
and routed b2dbabf on seeds 1 to 4 (rows floorplan, router1) and closed
timing on seeds 1, 3 and 4. `scripts/io_budget.py` was run on the four SDFs
of that run, and every table of the budgets now carries its figures.

```
/usr/bin/python3 scripts/io_budget.py build/pnr/seed_*/tw_top.sdf
```

The run took 47 s and exited with status 0, and a second run on the same
four files gave the same output line for line. Each seed was also run
alone to fill the per-seed table of the SRAM transfers, and the four seeds
were run once more with `--rgmii-taps 0` to give the 0-tap columns of the
RGMII receive table. That run exited with status 2 on the receive hold
margin of -0.422 ns, as expected.

```
io_budget: build/pnr/seed_1/tw_top.sdf: 143 I/O cells
  sram_a   data      into      72 routes  0.540 to  2.769 ns
io_budget: build/pnr/seed_2/tw_top.sdf: 143 I/O cells
  sram_a   data      out of    36 routes  0.512 to  1.292 ns
  sram flop to DQ cell: flop, route, OREG or TSREG setup         3.319     3.817  SDF, Trellis
  DQ cell to sram flop: IREG, route, flop setup                  1.887     2.150  SDF, Trellis
  margin                                                                   0.263  margin
  transfers inside the FPGA                                      3.669     4.430
  all                                                            3.899     4.408  centre 4.153 ns, step 0.167 ns
  IDDRX2F to link flop                                           2.653     6.667  SDF, Trellis
io_budget: 13 tables, 0 with a negative margin
```

## Margins before and after

The margins of every table are given below. The earlier figures are those
of 16ab00f, except the address and control margins, which are those of
6d2c432 in `runs/sram_pins.md`. Figures in ns.

| Table                      | Margin                              | Earlier       | b2dbabf        |
|----------------------------|-------------------------------------|---------------|----------------|
| SRAM address and control   | setup, hold                         | 3.28, 0.72    | 3.283, 0.716   |
| SRAM read capture          | setup, hold                         | 2.13, 1.08    | 2.131, 1.076   |
| SRAM write data            | setup, hold                         | 0.24, 3.17    | 0.241, 3.168   |
| SRAM bus turnaround        | write, deselect cycle, read         | 3.37          | 3.372          |
| SRAM bus turnaround        | read, then write                    | 0.27          | 0.268          |
| SRAM transfers             | sram flop to DQ cell                | 0.46 (seed 2) | 0.498 (seed 1) |
| SRAM transfers             | DQ cell to sram flop                | 0.47 (seed 2) | 0.263 (seed 2) |
| Capture delay window       | transfers inside the FPGA           | 3.70 to 4.64  | 3.669 to 4.430 |
| Capture delay window       | all                                 | 3.90 to 4.41  | 3.899 to 4.408 |
| RGMII transmit             | setup, hold                         | 0.37, 0.37    | 0.366, 0.366   |
| RGMII receive, delay on    | setup, hold at the routed taps      | 1.42, -0.42   | 0.445, 0.553   |
| RGMII receive, delay off   | setup, hold at 39 taps              | -1.26, -1.15  | -1.255, -1.147 |
| RGMII transfers            | eth_tx flop to ODDRX1F              | 5.55          | 5.790          |
| RGMII transfers            | IDDRX1F to eth_rx flop              | 5.15          | 6.087          |
| Link eye                   | split around the sampling point     | 0.760         | 0.760          |
| Link training and clocking | tap range                           | 0.224         | 0.224          |
| Link training and clocking | passing run against MINIMUM_EYE     | 0 taps        | 0 taps         |
| Link training and clocking | ECLK pulse width                    | 0.367         | 0.367          |
| Link training and clocking | LVDS buffer pulse width             | 0.217         | 0.217          |
| Link training and clocking | IDDRX2F to link flop                | 4.214         | 4.014          |

The routed taps of 16ab00f were 0 and those of b2dbabf are 39 on the five
RGMII inputs of every seed, which moves the receive hold margin from
-0.42 ns to 0.55 ns. The delay-off row is not a supported mode and was
given for 39 taps in both runs.

Every margin that depends on a route is still positive. The worst DQ cell
to sram flop transfer grew from 1.68 ns to 1.89 ns (SRAM A, seed 2, a
route of 1.29 ns), and its margin of 0.26 ns now lies between the write
data setup (0.24 ns) and the read-then-write turnaround (0.27 ns). Seeds 1, 3 and 4, which closed
timing, leave 0.29, 0.41 and 0.43 ns. The upper end of the transfer window
fell from 4.64 ns to 4.43 ns, only 0.02 ns above the write data limit of
4.41 ns, so the window as a whole is unchanged at 3.90 to 4.41 ns. The
capture delay of 4.167 ns and one step of 0.167 ns either way stay inside
it, so SRAM_CAPTURE_STEPS keeps its value of 25. The worst sram flop to
DQ cell transfer is the output enable of SRAM A on seed 1 (a route of
2.77 ns into a TSREG). The worst IDDRX2F to link flop transfer grew by
0.20 ns to 2.653 ns (seed 3), and the RGMII register paths became shorter.

The per-seed figures of the SRAM transfers are given below.

| Seed | sram flop to DQ cell | DQ cell to sram flop |
|------|----------------------|----------------------|
| 1    | 3.319                | 1.857                |
| 2    | 3.284                | 1.887                |
| 3    | 3.214                | 1.738                |
| 4    | 3.211                | 1.718                |

## Not checked

Every SRAM, PHY, transmitter, board, clock skew and delay-tap figure of the
budgets is assumed, because no part or board has been chosen. The Trellis
figures of the I/O cells and buffers are single-corner, and the output
delay is counted as its 60 taps of an assumed 25 ps, because the database
has no figure for it. The clock trees are in neither the SDF nor the
database. The worst DQ cell to sram flop route comes from seed 2, which
missed dp_clock timing, and is kept because the script takes the worst
case over every seed that it is given. The flops at the ends of the worst
routes were not traced. No hardware was run.
