<!-- ====================================================================== -->
<!-- README.md : tarwhine-sar ScanSAR quicklook processor                   -->
<!-- ====================================================================== -->

# tarwhine-sar

Production image of an airborne ScanSAR quicklook processor for one
LFE5U-85F-8BG381. Two polarizations arrive on their own LVDS links, each
chain corner-turns through its own 2M x 36 NoBL SRAM, the SPECAN chain
focuses bursts of 64 to 256 echoes at PRFs up to 14 kHz, and 8-bit image
lines leave over gigabit Ethernet (RGMII). The datasheet is
`doc/specification.rst`, the ports and registers are in `doc/interface.rst`,
the pins in `doc/pinout.rst`, the placement regions in `doc/floorplan.rst`
and the review findings in
`doc/design_review.rst`.

## Test command

```
make ci
```

`make ci` lints the whole RTL with Verilator, runs the pytest suite
(model, scene subset, pin check, clock and unit testbenches, lint checks,
top-level testbench), synthesizes the whole design with Yosys
(`flow/synth.sh`: `read_slang`, `synth_ecp5 -abc9 -nowidelut` with the project's carry
map, then `flow/chain_ends.py` and `flow/tie_offs.py`) and packs it for the device with
nextpnr-ecp5, printing the packed utilization and checking every pin's
I/O cell in the packed netlist against the port's direction
(`scripts/check_io_cells.py`). The top-level testbench
runs in its own pytest at normal priority, because its design build and
short case set the length of CI, and the other test files run beside it on
seven workers at nice 10. Its output is printed after theirs. Beside the
suite and the packing, CI plants every active row of the fault table
(`tests/cases/faults/table.txt`) in its own copy of the tree and fails unless
the row's check fails there (`make faults`, `scripts/plant_faults.py`, rows
drawn by `scripts/draw_faults.py`, described in
`tests/cases/faults/README.rst`). `.ci/run` installs what it needs from
Debian's packages and calls it.

Full-size runs are outside CI:

| Target          | What it runs                                                                 |
|-----------------|------------------------------------------------------------------------------|
| `make model`    | Murphi models of the echo ring and the mosaic read-modify-write pipeline     |
| `make scenes`   | every point-target scene of the model against the double-precision reference |
| `make fullrate` | whole top level in Verilator at 14 kHz on the densest accepted grids (N = 256, 129, 65, 64 and a 256/64 mix), link A down for 200 ms and for good, every line compared with the model, SRAM accesses by class |
| `make toptest`  | full tier of the top-level testbench: whole cases, every reset alone, flash update, link resets and losses, SRAM resets with reads in flight |
| `make netsim`   | top-level testbench on the synthesized netlist in Verilator, and a planted fault |
| `make fourstate`| behavioural netlist of the RTL from power-up in Icarus, unknown values at the output pins, and a planted fault |
| `make fanout`   | constant-net sinks and the widest nets of the packed design                  |
| `make pnr`      | clock targets against the required clocks before and after the run (`scripts/check_clocks.py`), place and route on seeds 1 to 4 side by side (rows floorplan, router1), timing analysis of each seed, clock crossings bounded. Timing is closed when seed 1 and one of seeds 2 to 4 meet every clock, setup and hold |
| `make sta`      | timing analysis of an earlier run's routed SDFs again (`scripts/sta.py`)      |
| `make flashimage` | golden and primary bitstreams of the committed seed and the two-image flash file (ecppack, ecpmulti) |
| `make boundaries` | unit outputs that leave through logic, and paths between units, from the RTL |
| `make coverage`  | line coverage of the RTL from the Verilator unit benches and the CI tier of the top-level testbench, per file against 90 % (`scripts/coverage.py`, `runs/coverage.md`) |
| `make release`  | all of the above except `make sta`, whose analysis `make pnr` already runs, with `make flashimage` after `make pnr` |

`build/` may be a link to a cache folder. Synthesis is keyed on the content
of its inputs (`scripts/stage.py`), so a clean clone reuses an earlier result
of the same content.

## Layout

| Folder               | Contents                                                                  |
|----------------------|---------------------------------------------------------------------------|
| `rtl/`               | SystemVerilog, one folder per unit; `rtl/files.f` lists the design        |
| `model/`             | bit-exact fixed-point model, double-precision reference, scenes           |
| `tb/`                | testbenches and behavioural models (ECP5 primitives, NoBL SRAM, link, PHY) |
| `tests/`             | pytest suite; `tests/cases/` holds inputs the project writes              |
| `formal/`            | Murphi protocol models                                                    |
| `constraints/`       | LPF pin and clock constraints                                             |
| `doc/`               | specification, interface, pinout, design review                           |
| `runs/`              | records of runs that decided something, with report excerpts              |
| `flow/`, `scripts/`  | synthesis script and flow helpers                                         |

## Status

Figures below come from the run records named with them. The RTL is that
of commit b2dbabf, which is the RTL of 0692477 with a BB on phy_mdio. It
was synthesized, packed, placed and routed on four seeds (`runs/pnr.md`,
attempt 18). The full tier of the top-level testbench, the seven full-rate
runs, the netlist smoke test (all at e82e557) and the four-state run (at
c91bf92) passed on it. Later commits change the tests, flow scripts, run records and documents, and no
RTL file. The CI tier runs at every landing. Unit figures are from the
commits of their run records.

Met:

| Item | Figure | Run |
|---|---|---|
| Pin and bank plan against iodb.json | 170 pins, left 65 of 65, right 67 of 67, top 34 of 60; 19 bad LPFs rejected | `tests/test_pins.py` |
| Model against double-precision reference | 21 targets in 6 scenes on the reference pixel, worst 0.17 dB; the squint scene at 14 kHz with a 48-bit line window | `runs/model_scenes.md` |
| Grid interpolation kernel | worst peak error 0.043 dB over N = 64 to 256 | `doc/spec/azimuth.rst`, `tests/test_model_tables.py` |
| Echo ring model | rows taken echo by echo: 159,030 states with SRAM reset, no error, liveness proved; 5 variants fail | `make model`, `runs/murphi_ring.md` |
| Mosaic pipeline model | with write confirmation, fence reads and the ring flush: 186,762 states with the chain reset, no error; weakened variants fail | `make model`, `runs/murphi_mosaic.md` |
| Units bit-exact to the model alone | range compressor (with the abort of a cut echo), phase generator, focuser (with ordering assertions), control and estimator, mosaic, flash controller against its NOR model | `tests/test_range.py`, `test_phasegen.py`, `test_focuser.py`, `test_control.py`, `test_mosaic.py`, `test_flash.py` |
| Units at a third above their clock alone | every unit; burst event unit 152.4 and 151.5 MHz, flash controller 156.4 and 159.5 MHz against 120 | `runs/*_ooc.md` |
| Link receiver with skew, jitter, drift and a stopped clock | seven scenarios bit for bit, training threshold 10 taps | `tests/test_link.py`, `runs/link_ooc.md` |
| Top level against the model, bit for bit | CI tier: short and faults cases cut at the first cycle; full tier at e82e557 (RTL of b2dbabf), 29 of 29 passed in 83 minutes at four jobs: whole short and faults cases, flash update, link A reset cutting an echo at three points, resets of the link, chain, SRAM, Ethernet and control domains alone, SRAM resets with mosaic reads in flight, link A lost for good and for 40 echoes at 14 kHz, and the stand-in checks of the bench | `tests/test_top.py`, `make toptest` |
| Whole design fits the device | 71,359 TRELLIS_COMB of 83,640 (85.3 %), 59,610 flip-flops (71.3 %), DP16KD 177 of 208, MULT18X18D 147 of 156, at b2dbabf | `runs/pnr.md` attempt 18 |
| Pins packed with their port's direction | 160 pins, one I/O cell each, no inout port demoted; phy_mdio bidirectional with its output disabled; the check fails on c82065c with the three faults of phy_mdio | `make pack` in CI, `scripts/check_io_cells.py`, `tests/test_io_cells.py`, `runs/io_cells.md` |
| Timing closure, setup and hold | at b2dbabf the committed seed 1 (dp_clock 90.23 MHz against 90, worst slack 0.028 ns) and seeds 3 and 4 meet every clock; seed 2 misses dp_clock (89.72 MHz, 4 endpoints); clock targets held against the required clocks before and after the run; seeds 1 to 4 in 55 minutes side by side; placement picture `runs/placement_b2dbabf.png`, regions in `doc/floorplan.rst` | `make pnr`, `runs/pnr.md` attempt 18, `tests/test_pnr.py`, `tests/test_clock_targets.py` |
| Every endpoint timed from the routed delays | `scripts/sta.py` on each seed's SDF agrees with nextpnr's worst path of every clock; no hold violation on any seed at b2dbabf (worst 0.263 ns); planted hold violation reported | `runs/sta.md`, `tests/test_sta.py`, `runs/pnr.md` attempt 18 |
| Clock crossings bounded from routed delays | every pair on four seeds at b2dbabf within its bound | `scripts/crossings.py`, `runs/pnr.md` attempt 18 |
| Line coverage of the RTL | 4,510 of 4,570 coverable lines (98.7 %) against 90 %, from the Verilator unit benches and the CI tier of the top level at 686f521; continuous assignments carry no line point and are not counted | `make coverage`, `runs/coverage.md` |
| Bitstream packs | `make flashimage` on seed 1 of b2dbabf: golden and primary images of 2,338,263 bytes each in a 6,532,571-byte flash file (ecppack, ecpmulti) | `make flashimage` |
| I/O timing budgets | SRAM, RGMII and 600 Mb/s link budgets with every assumed figure marked, worst case over the four seeds of b2dbabf, no negative margin; SRAM address hold +0.72 ns with the 60-tap output delay | `doc/spec/budgets.rst`, `scripts/io_budget.py`, `runs/io_budget.md`, `runs/sram_pins.md` |
| Full-rate runs at 14 kHz, four subswaths, densest accepted grids | harness e82e557 (RTL of b2dbabf, corrected transmitter): all seven runs pass, N = 256, 129, 65 and 64 and the 256/64 mix with no dropped echo and every line of both polarizations bit for bit, worst latency 11.63 ms against 50 ms, SRAM 96.1 to 101.0 M/s at the pins against 105 M/s; link A lost for good and down for 200 ms with chain A's missing bursts flagged (45 in the outage) and both chains matching the model; no CRC failure on any link | `make fullrate`, `runs/fullrate.md`, `runs/fullrate_history.md` |
| Control-domain reset while the chains run | specified and modelled; lines of bursts closed before the reset match in full, a STATUS read in the first dp cycle after the reset is served once, 259 cycles later; passes at 0692477 and again at e82e557 | `tests/test_top.py` full tier, `tests/test_control.py` |
| SRAM reset with mosaic reads in flight | 2 reads lost, missing bursts flagged, the chain rejoins, the other polarization 128/128 (full tier at 0692477, SRAM A and B; passes again at e82e557) | `tests/test_top.py`, `runs/sram_reset.md` |
| Link A lost for good and for 40 echoes at 14 kHz | missing bursts flagged, chain A rejoins, both chains match the model (full tier at 0692477 and e82e557) | `tests/test_top.py` full tier, `runs/link_down.md` |
| Hold of a first echo at a burst start | at most 332 dp clocks against 609, also with two and three skipped bursts at one start | `tests/test_control.py`, `doc/spec/budgets.rst` |
| Line latency bound | 38.4 ms derived over the grid envelope against 50 ms | `doc/spec/budgets.rst`, `test_mosaic::test_readout_keeps_half_of_the_port` |
| Netlist smoke test | synthesized netlist in the top-level bench: every clock within 0.1 %, IDENT over RGMII, 65 echoes per link, 10 of 10 lines of each polarization bit for bit; planted LUT fault caught (no ARP reply), at e82e557 (RTL of b2dbabf) | `make netsim`, `runs/netsim.md` |
| Four-state run after reset | every domain released and all 23 output and bidirectional ports known in a 20 us window (SRAM address while CE# is asserted), planted unreset output and unknown address caught, behavioural netlist of the RTL in Icarus 13 at c91bf92 | `make fourstate`, `runs/netsim.md` section 4 |
| Planted faults caught in CI | 5 of 5 active rows of the fault table (seed 20261223: three in the RTL, two in the place-and-route settings) fail their checks, in 100 s at f1557e1; rows 1 and 5 were missed at 7546ea0 and are caught by a bench check and a test added since | `make faults`, `tests/cases/faults/README.rst` |
| Flash update path with golden fallback | SPI master on region 3, golden slot refused in the RTL (k-induction proof), updates cut at three stages by a control reset and by a host that stops leave a slot the boot rule rejects, whole update read back | `tests/test_flash.py`, `tests/test_top.py` full tier, `runs/flash_ooc.md` |

Open (each is in the known issues below):

| Item | State |
|---|---|
| Overdue declaration with echoes closer than eight clocks | the skipped burst is not declared before a control reset; the repair closed timing on no seed and is not in the RTL (known issues 28, 1) |
| Timing margin | committed seed 1 meets dp_clock by 0.028 ns; the burst length path into the corner turn and burst timing, and the control unit's forward port into the flash controller, take turns at the limit as the placement moves (known issue 1) |

## Known issues

1. Timing closes at b2dbabf by the rule of the requirements (the committed
   seed and one of three others), with little margin. The committed seed 1
   meets dp_clock with 0.028 ns of slack and seeds 3 and 4 with 0.259 and
   0.320 ns, while seed 2 misses it at 89.72 MHz (`runs/pnr.md`,
   attempt 18). Two kinds of dp_clock path take turns at the limit as the
   placement moves. One is burst timing's burst length (work_echoes)
   reaching the corner turn's open handshake, the event unit and the step
   register (seed 2 here, seeds 1 and 4 of attempt 17 through the corner
   turn's zero-length check in open_ready, seed 2 of attempt 16). The
   other is the control unit's register data and decode reaching the
   flash controller's command decode (seed 1 here) or the software resets
   (seed 3 of attempt 17). Any change to the RTL can move the committed
   seed onto one of them. The routed runs use the rows floorplan
   (`doc/floorplan.rst`) and router1. The phase generator has no failing
   endpoint on any seed, and its worst path was not extracted. The same
   netlist with the corner turn's open_ready taken from its register alone,
   without the burst length decode, met every clock on all four seeds
   (dp_clock slack 0.969 ns on seed 1, `runs/pnr.md`, attempt 18b); that
   change is not in the RTL, and the tiers of the top-level testbench were
   not run on it.
2. Unit sizes above the specification's estimates (estimates, recorded, not
   targets to pad or cut to), in the whole netlist of 6c84ae3: focuser 7,564
   LUT-equivalents against 5,000 with 31 multipliers against 14 and 12 EBR
   against 10; mosaic 2,605 against 2,200; burst timing, event glue and
   control 6,167 against 1,500 together; range compressor 33 EBR against 32
   and 32 multipliers against 30; corner turn and SRAM controller 12 EBR
   against 6. The flash controller adds one EBR. Multipliers are 147 of 156 and EBR 177 of 208 at 4e8c719.
3. The top-level bench's SRAM board delays (3.5 ns clock, 4.0 ns address,
   control and write data, 0.5 ns read data) and its SRAM model's output
   timing (2.5 and 1.0 ns) are assumed and differ from the figures of the
   I/O budget (3.11, 3.38 and 1.43 ns; 3.4 and 1.5 ns). The DELAYG model
   passes its input straight through, and the SRAM models check no setup or
   hold at their pins, so no simulation checks the 1.5 ns output delay of
   the address and control pins or the hold margin it gives.
4. Every SRAM, PHY, transmitter, board, clock skew and delay-tap figure of
   the I/O budgets (`doc/spec/budgets.rst`) is assumed and marked so; the
   Trellis I/O cell figures are single-corner, its flip-flop setup and hold
   columns appear swapped (the larger is charged as setup), and it holds no
   figure for the output delay (60 taps of an assumed 25 ps). Every table
   carries the worst case over the four seeds of the routed run of b2dbabf
   (attempt 18, `runs/io_budget.md`), with no negative margin. The thinnest
   margins are the write data setup (0.24 ns), the transfer from the DQ
   cells to the sram flip-flops (0.26 ns, SRAM A on seed 2; the seeds that
   closed timing leave 0.29 ns or more), the read-then-write turnaround
   (0.27 ns) and the link training threshold, which has no spare tap (a
   passing run of 10 taps against the 10 that drift and centring need).
   The capture window's upper end is set by the write data at 4.41 ns, and
   the DQ transfer limit lies 0.02 ns above it.
5. After an SRAM reset the first burst of each subswath is focused with the
   host centroid, so the rejoined chain's lines differ from the model of a
   run without the reset by up to 23 codes; the bench accepts them within 32
   codes, a limit set after seeing the runs. A burst dropped while it was
   focused can leave part of a look in lines that carry its missing count,
   and the MISSING counter also counts a burst whose event turned missing in
   a flush after the mosaic had taken it (`runs/sram_reset.md`).
6. The worst line latency of 38.4 ms (`doc/spec/budgets.rst`, readout two
   requests for every table read) is derived over the grid envelope, not
   measured at that worst case; the full-rate runs reach at most 11.63 ms (N = 256,
   4e8c719).
7. The 48-bit line window (A_lo and A_hi with their upper halves at
   subswath offsets 0xB and 0xC) is checked by the control testbenches, whose
   far set places every window 75,000 echoes ahead of its burst, and by the
   squint scene at 14 kHz in the model (`runs/model_scenes.md`). No
   top-level case uses a window beyond 32,768 echoes.
8. The flash update path rests on assumed device behaviour: power-up from
   the golden image, a reconfiguration that loads the boot address, and the
   fallback to the golden image when the primary fails to load. No board
   was run. ecpmulti points the primary image back to address 0, so a board
   running the primary needs two reconfiguration requests to load a new
   one. The flash figures and the 8 ns USRMCLK path delay are assumed. The
   top-level update writes a sparse test image (10 pages in 3 sectors) with
   shortened busy times; a full-size update (about 12 s) was not simulated,
   and the real time-outs run only in the unit testbench. The RTL enforces
   the slot range and alignment; the update order and the reconfiguration
   request are the host's. `make flashimage` on seed 1 of 4e8c719 gave a
   golden and a primary image of 2,338,263 bytes each (36 sectors of the
   64 sectors of a slot); neither was loaded into a device.
   `ecpmulti --golden` crashes in this build and is not used.
9. The Ethernet receive buffer holds four frames, UDP checksums are not
   checked, and no unit drives MDC or MDIO, so the PHY takes its settings
   from its straps. MDC is held low and MDIO has a BB with its output
   disabled. The packed I/O cells are checked for direction and drivers
   (`scripts/check_io_cells.py`), not for the level of a configured device.
10. The full-rate runs of harness a7d4707-dirty lost one echo per link to a
    CRC failure. The runs of 3fa975c, with the SRAM board, lost none
    (`runs/fullrate_history.md`). That failure was not reproduced; the
    bench fault found at N = 256 (known issue 13) can explain it.
11. Write data and its output enable leave on the SRAM capture clock
    (4.17 ns), because an ECP5 I/O cell has one clock. The controller puts a
    deselect cycle between a write and a following read, and the SRAM model
    checks the drive windows against assumed SRAM figures (tCLZ 1.5 ns,
    tCHZ 3.4 ns); the wait costs about 1.5 % of the SRAM cycles in the short
    case. The arbiter's choice cycle costs another cycle per batch (saturated
    efficiency 94.2 % against 95.2 % before, `runs/pnr.md` attempt 14).
12. The top-level control reset case ends at the first echo of cycle 1, so
    it compares the lines of bursts closed before the reset with the model
    in full (20 of each polarization) but no line of a burst opened after
    the restart leaves within it; those would use the host centroid. The
    restart is compared with the model at the burst level only
    (`tests/test_control.py`). The access in the first cycle after the reset
    is forced on the register bus by the bench, because the Ethernet command
    engine leaves its reset two cycles later. While a chain is stopped, by a
    control reset or by the host, lines that wait for a later burst stay
    open, and a burst dropped by a host write of zero to CHAIN_ENABLE is not
    flagged missing. A disabled chain drops its echoes.
13. With link A down, chain A failed at full rate (`runs/fullrate.md`,
    runs lost and outage, 16ab00f), because a stopped forwarded clock froze
    the link domain with its trained flag high. Burst timing never saw the
    link go down, so the open burst stayed open at the head of the ordered
    burst events, every missing burst queued behind it, and after eight
    queued declarations burst timing waited for room with the loss
    unhandled and stopped taking echoes (`runs/link_down.md`). The link
    receiver now holds the flag low from the clock loss until the link has
    trained again, and the full tier runs link A lost for good and for 40
    echoes at 14 kHz with both chains matching the model. The full-rate
    runs lost and outage were not run again. In the outage run link B also
    failed the CRC of 3 frames while link A was down (CRC_FAILS B 3). A
    reproduction of that run's first 31 ms, which covers the first failing
    burst, gave no CRC failure on link B, so the cause is not isolated.
    No path from link A to link B's capture and framing was found in the
    design. Chain B's pace depends on chain A through the shared units, and
    both transmitter models and the capture models draw their jitter and
    metastable bits from one random sequence, but neither was shown to
    cause the failures.
    At 4e8c719 and again at 0692477 the full-rate run at N = 256 lost one
    echo of link A to a CRC failure (CRC_FAILS A 1, ERROR 0, no FIFO
    overflow), so the lines of chain A that hold it (subswath 0, lines 1 to
    16) carry one replaced echo and differ from the model, while chain B
    matched 64 of 64. The same run passed at 16ab00f. The cause is the
    top-level bench (`runs/fullrate_history.md`): when jitter gave two lanes
    of the transmitter model the same edge time, the second was written
    after a zero delay, and under Verilator that write reached the design
    818 ps late, inside the capture window. The transmitter no longer
    waits between edges of one picosecond (1449b60). With that bench all
    seven full-rate runs pass at harness 429e12e (RTL of 0692477) and again
    at harness e82e557 (RTL of b2dbabf), N = 256 and the 200 ms outage with
    no CRC failure on either link
    (`runs/fullrate.md`, `runs/fullrate_history.md`).
14. `bash .ci/run` on a clean clone of 2663d21 (with the I/O cell check in
    the pack stage) with an empty HOME passed in 13.3 minutes (800 s) on an
    otherwise idle machine. On a clean clone of 1a1a8a6 (with the fault
    planting of known issue 29) it passed in 15.8 minutes (945 s)
    beside a full-rate run, and at 9a4e4f0 in 16.9 minutes (1,014 s)
    beside a netlist build and a four-state run; there the top-level
    pytest took 983 s, the other files 393 s and the planting 110 s. On a clean clone of 8f00ec3 it passed in
    14.3 minutes, with a 1-minute load of 15.8 to 33.2 from other work on
    the 15 cores during it, so the figure is not the idle time. The CI
    record of 2d56aa2 gave 36.3 minutes (42.4 at 120cce8, beside a
    full-rate run). The top-level pytest still paces CI at 838 s: the
    design build took 224 s and the short case 614 s (610 CPU s, 47 us of
    simulated time per second), against 17.3 and 24.3 minutes before.
    The other files took 764 s at nice 10. The gain comes from splitting
    the generated functions of the design build, which had one function
    that gcc compiled for three minutes, from the run-time library at -O2,
    and from the lower priority of the other files (`runs/ci_time.md`).
    The short and faults logs match the logs of 2d56aa2 line for line.
    About 58 % of a top-level run is Verilator's scheduling of time steps,
    so a faster bench model would gain little. On a machine that is busier
    still CI can again pass twenty minutes. No check was dropped or cut
    shorter.
15. The flow's carry map (`flow/ccu2c_map.v`), the chain-end rewrite
    (`flow/chain_ends.py`), the constant folding of `flow/tie_offs.py` and
    the range compressor's hand-built carry chains
    (`rtl/range/tw_range_chain.sv`) rely on the CCU2C behaviour of the cell
    models shipped with yosys. They are proved or simulated against those
    models only; no hardware was run. The proof of `flow/tie_offs.py` is
    bounded to four clocks from a zero state and uses the project's own
    combinational MULT18X18D model; multiplier clock, enable and reset pins
    that no register selects are opened on the reading that the block
    ignores them.
16. The synthesized netlist of the whole range compressor was not simulated
    alone (a first attempt gave a wrong first bin, as did the old netlist in
    the same set-up, so the set-up is suspect). The rotate and stage
    netlists agreed with their RTL on 600,000 and 1,500,000 outputs.
17. The first two forward stages of the range FFT have no saturation. They
    rely on the framer's 16-bit sign extension, which simulation assertions
    check; a change there would be caught in simulation only.
18. The overdue rule of burst timing uses the burst length of the set
    active when the subswath's schedule last advanced, which differs only
    after a commit that changes N mid-run and is not tested. At a control
    reset the model declares the bursts overdue by the last good echo
    number, and the RTL by its running estimate, so the two can differ for
    a reset within one echo period of an overdue time; no test places a
    reset there.
19. The netlist smoke test (`make netsim`) passes at e82e557 on the netlist of
    the RTL of b2dbabf, but covers one burst of each polarization of the
    short case with no reset, loss or stall, and no SDF delays
    (`runs/netsim.md`). The netlist runs use the project's own DP16KD and
    MULT18X18D models, checked on small cases only, because the yosys ECP5
    library has none that simulates.
20. The four-state run (`make fourstate`) passes at c91bf92 (RTL of b2dbabf,
    `runs/netsim.md`, sections 4 and 4.7). It runs a behavioural netlist that Yosys
    writes from the RTL (`proc`, `flatten`, `pmuxtree`, no `opt`) in
    Icarus 13 from power-up, with every register and memory unknown except
    the 1,774 register bits that the RTL initializes, through every domain
    reset and a 20 us window with idle links. It covers the RTL and not what
    synthesis made of it, and its clean result relies on the initial values
    of the crossing FIFOs being the power-up state. The SRAM address pins
    are checked only while CE# is asserted, because both controllers put
    the never-written, unreset queue-head entries of `tw_sram_head` on them
    for 0.27 us after their reset with CE# high, which a NoBL SRAM ignores.
    The run stops on any Z constant, which read_slang reads as X. The cell
    netlist ran in four states once by hand at 2d56aa2 and is not a target.
21. nextpnr-ecp5 and the Trellis timing data time a MULT18X18D with operand
    and product registers only at its pins, so the multiply inside the range
    compressor's and the focuser's blocks is checked nowhere by the tools.
    `scripts/sta.py` holds the 126 such blocks against a bound of 5.68 ns
    built from the data's INPUT and OUTPUT modes. The bound is derived, not
    measured. Paths to and from pins are not timed by `scripts/sta.py`; the
    I/O budgets cover them.
22. Neither the Trellis database nor nextpnr's SDF holds any skew between
    the outputs of one PLL, so the pairs of one VCO are checked by
    `scripts/crossings.py` against their phase offsets without that skew.
23. The corner turn takes ring rows echo by echo (ring rule 6 of
    `doc/spec/ring.rst`) and reads a burst only once it is the oldest in
    the ring (rule 7). The 256/64 mix at 14 kHz commits every echo at
    0692477 (RING_PEAK 400 against the 498 rows derived in
    `doc/spec/budgets.rst`, "Ring slack"). Rule 7 has no failing test in
    simulation, because the RTL clears an older burst's row-valid bits
    ahead of the reader, so only the ring model shows the fault. A fault
    that trusted a stale room flag could only touch bin 0 of a column
    already read and is not caught by the tests. The allocation rule had no
    review beyond the ring model and the tests named.
24. The full-rate run with link A down for 200 ms simulates 248 ms and
    took 88 minutes at harness 429e12e and again at e82e557 beside other
    jobs, and passed both times.
    It is a make target outside CI.
25. A burst start that must declare more than 16 skipped bursts of its
    subswath itself holds the second echo of the burst beyond the 609 dp
    clocks that the echo FIFO allows, 251 clocks more for every further
    burst, and the link may then drop that echo. This needs an echo-number
    jump or a PRF register below the echo rate, which the overdue scan
    cannot follow (`doc/spec/budgets.rst`, "Burst start hold").
26. A first echo that arrives as an overdue declaration starts is held up to
    597 dp clocks against 609, measured in the burst timing testbench with
    the corner turn's open port always ready. A slot that is not free at the
    open adds to the hold.
27. After a link reset the next bursts use the host centroid, so the
    top-level runs cannot show in the lines that the estimator skips the
    cut echo; they check the zero bins of the cut echo, and the model shows
    that a zero row gives the same lag sums as a skipped one. The ring-flush
    input of burst timing is simulated alone in its unit testbench (one
    flush inside a burst) and at the top level through the SRAM resets.
28. With real echoes and 30 % stalls the control-reset set of the burst
    timing testbench never declares the skipped burst of subswath 3 in cycle
    1 that the model declares (`test_control::test_control_reset_with_real_echoes[30]`,
    a strict expected failure). The overdue scan is trusted only after eight
    idle clocks in a row, and with those stalls the echoes follow within
    seven clocks, so the scan gets no turn before the reset
    (`runs/burst_reset.md`). Without stalls, and with the default echoes, the
    set passes. A repair that counts the quiet clocks also while an echo is
    passed or dropped and holds a due subswath until IDLE passed the unit
    tests of burst timing and of the event unit, but the whole design placed
    and routed with it missed dp_clock or link_clock[0] on all four seeds
    (`runs/pnr.md`, attempt 17), so the RTL does not hold it.
29. `make coverage` at 686f521 counts 4,510 of 4,570 coverable RTL lines
    (98.7 %) as reached by the Verilator unit benches and the CI tier of the
    top level (`runs/coverage.md`). The full tier of the top level and the
    Icarus benches (`test_sram`, `test_clocks`, the FIFO bench of
    `test_link`) were not measured, so the corner turn's flush and drop
    lines count as missed although `test_sram` reaches them. Verilator puts
    no line point on a continuous assignment, so the 619 `assign`
    statements are outside the count, it never counts the arms inside a
    function body as reached, and a line reached by one of two instances
    counts as covered. Toggle coverage was taken for the unit benches only
    (89.7 % of bit transitions, Ethernet 57.6 %, not examined). CI plants the five rows of the fault table, drawn once with seed 20261223,
    and each is caught at f1557e1. Two of them passed their checks when first
    planted: `open_ready` of the burst event unit held at zero, which its
    bench did not observe, and speed grade 7 in `scripts/pnr.py`, which no
    test read. A bench check and a test now catch them. Five rows are a small
    sample of about 4,600 eligible design lines. No row has yet come from the
    LPF or `flow/synth.sh`, and the only check of `flow/synth.sh` that fits
    CI reads its keep step (`tests/test_register_copies.py`), so most faults
    in its options would pass. `tw_top.sv`, `tw_chain.sv`, the cell file and
    the hex tables are not drawn, because only the top-level testbench
    covers them. The checks stop at their first failure, and row 2 is caught
    by the unit's lint alone. A change to a drawn line makes CI fail until
    the row is retired and another drawn (`tests/cases/faults/README.rst`).
30. The repairs of 0692477 (ring rows echo by echo, a missing first burst
    that starts its subswath, a chain reset that cuts a line in the
    packetizer, the centroid estimate of a burst read without a gap, an
    enable cleared and set within one echo, ERROR bit 3 for the unmapped
    flash words, the line time of an empty window) are each tested in
    their unit testbench or model, on a test that failed before the repair.
    Only the ring rule is also shown at the top level (full-rate mix run).
    No top-level case drives the other six at the pins. The top-level host
    relaxes its checks of a polarization after a soft reset, so it would
    not catch the cut-line fault of the packetizer.
31. The packetizer holds the first pixel of a line that arrives inside a
    cut line and drops its line_last flag, so a one-pixel line after a cut
    would be joined to the next line. The mosaic always sends 3,072-pixel
    lines, and the Ethernet testbench sends no short line.
32. A burst cut while it is read (dropped during focusing) never marks its
    estimates complete, but the block angles that it wrote replace those of
    the previous complete burst, and a later burst of the same epoch would
    use them. This is unchanged by the completion rule of 0692477 and not
    tested.
33. Link training absorbs a lane up to 11.5 bit times behind the others at
    every phase in the link testbench's sweep, which moves lane 3 only.
    Lanes that are all in phase within a tap fail the tap check together at
    every eye edge, so training then takes longer than the 150 us that the
    testbench waits; it was not measured how much longer.
34. `tb/sram/sram_ooc.sh` exits 1, because the SRAM controller alone reaches
    189.07 MHz against the script's 200 MHz, a third above its 150 MHz
    clock (`runs/sram_ooc.md`). The path is the column FIFO's block RAM
    output into its read register, 4.26 ns of it the DP16KD clock-to-out
    without the output register. The clock is met in the whole design.
35. The flash controller keeps its own refusal of words 0x004048 to
    0x004FFF, which the register decode of `tw_control` no longer forwards
    to it.
