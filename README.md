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

`make ci` lints the whole RTL with Verilator, runs the pytest suite on eight
workers (model, scene subset, pin check, clock and unit testbenches, lint
checks, top-level testbench), synthesizes the whole design with Yosys
(`flow/synth.sh`: `read_slang`, `synth_ecp5 -abc9 -nowidelut` with the project's carry
map, then `flow/chain_ends.py` and `flow/tie_offs.py`) and packs it for the device with
nextpnr-ecp5, printing the packed utilization. `.ci/run` installs what it
needs from Debian's packages and calls it.

Full-size runs are outside CI:

| Target          | What it runs                                                                 |
|-----------------|------------------------------------------------------------------------------|
| `make model`    | Murphi models of the echo ring and the mosaic read-modify-write pipeline     |
| `make scenes`   | every point-target scene of the model against the double-precision reference |
| `make fullrate` | whole top level in Verilator at 14 kHz on the densest accepted grids (N = 256, 129, 65, 64 and a 256/64 mix), link A down for 200 ms and for good, every line compared with the model |
| `make netsim`   | top-level testbench on the synthesized netlist in Verilator, and a planted fault |
| `make fourstate`| synthesized netlist from reset in Icarus, unknown values at the output pins   |
| `make fanout`   | constant-net sinks and the widest nets of the packed design                  |
| `make pnr`      | place and route on seeds 1 to 4 side by side (rows floorplan, router1), timing analysis of each seed, clock crossings bounded |
| `make sta`      | timing analysis of an earlier run's routed SDFs again (`scripts/sta.py`)      |
| `make release`  | all of the above                                                             |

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

Figures below come from the run records named with them. The whole-design
synthesis and packing figures are from commit 6abdcf8
(`runs/whole_synthesis.md`); the netlist of 768aec4 differs only in the
reset of the TXC output cell and packs to the same counts. The
place-and-route figures are from 768aec4 (`runs/pnr.md`, attempt 11), with
attempt 10 (42032bd, netlist of 6abdcf8) for comparison. The top-level
full tier ran at 768aec4, the full-rate runs at 16ab00f with the harness of
this revision, and the CI tier at every landing; later commits change only
documents, tests and scripts. Unit
figures are from the commits of their run records.

Met:

| Item | Figure | Run |
|---|---|---|
| Pin and bank plan against iodb.json | 170 pins, left 65 of 65, right 67 of 67, top 34 of 60; 19 bad LPFs rejected | `tests/test_pins.py` |
| Model against double-precision reference | 21 targets in 6 scenes on the reference pixel, worst 0.17 dB, squint at 14 kHz | `runs/model_scenes.md` |
| Grid interpolation kernel | worst peak error 0.043 dB over N = 64 to 256 | `doc/spec/azimuth.rst`, `tests/test_model_tables.py` |
| Echo ring model | 312,504 states with SRAM reset, no error, liveness proved; 3 variants fail | `make model`, `runs/murphi_ring.md` |
| Mosaic pipeline model | 310,136 states with reset, no error; 6 variants fail | `make model`, `runs/murphi_mosaic.md` |
| Units bit-exact to the model alone | range compressor, phase generator, focuser, control and estimator, mosaic | `tests/test_range.py`, `test_phasegen.py`, `test_focuser.py`, `test_control.py`, `test_mosaic.py` |
| Units at a third above their clock alone | every unit; range compressor 123.2 and 129.0 MHz, sram domain 173.0 and 182.6 MHz against 150 | `runs/*_ooc.md` |
| Link receiver with skew, jitter and drift | six scenarios bit for bit | `tests/test_link.py`, `runs/link_ooc.md` |
| Top level against the model, bit for bit | CI tier: short and faults cases cut at the first cycle, 42/42 and 20/20 lines per polarization; full tier: whole cases 128/128 and 64/64 | `tests/test_top.py`, `make toptest` |
| Whole design fits the device | 69,013 TRELLIS_COMB of 83,640 (82.5 %), flip-flops 67.8 %, DP16KD 176 of 208, MULT18X18D 147 of 156 | `runs/whole_synthesis.md` |
| Whole design placed and routed | seeds 1 to 4 routed completely at 768aec4 and at 42032bd (rows floorplan, router1, 43 to 54 minutes side by side); placement picture `runs/placement_768aec4.png` | `make pnr`, `runs/pnr.md` attempts 10 and 11 |
| Clock crossings bounded from routed delays | every pair on four seeds at 768aec4: unrelated clocks at most 3.19 ns against 6.67 ns, sram to capture 3.06 to 3.30 ns against 4.17 ns, back 1.56 to 1.59 ns against 2.50 ns | `scripts/crossings.py`, `runs/pnr.md` attempt 11 |
| Full-rate runs at 14 kHz, four subswaths, densest accepted grids | N = 256, 129, 65 and 64: no dropped echo, every line of both polarizations bit for bit with the model, worst latency 11.67 ms against 50 ms; SRAM 96.1 to 97.1 M accesses/s at the pins on average (7.9 to 8.9 M/s below 105 M/s), at most 98.5 M/s over one burst; the next denser grid refused at commit | `make fullrate`, `runs/fullrate.md` |
| Reset of each domain alone in mid-traffic | link A/B, chain A/B, SRAM A/B, eth_rx, eth_tx pass with the other polarization exact (full tier, faults case); after control_reset a STATUS read in the first dp cycle is served once, 259 cycles later, and 20 lines of each polarization from bursts closed before the reset match in full (full tier at f04385c, control case again with its final bench) | `make toptest` |
| Link A reset that cuts an echo | cut while the first sample is offered, inside its target return after 2,132 samples and after 3,583 samples: chain A 32/32 lines against the model's cut case, chain B 42/42, every bin of the cut echo zero | `tests/test_top.py` full tier, `runs/link_reset_cut.md` |
| Hold of a first echo at a burst start | at most 332 dp clocks against 609, also with two and three skipped bursts at one start | `tests/test_control.py`, `doc/spec/budgets.rst` |

Open (each is in the known issues below):

| Item | State |
|---|---|
| Timing closure | not met at 768aec4: dp_clock 66.4 to 69.4 MHz against 90, sram_clock 113.3 to 121.5 MHz against 150, link clocks A and B 140.0 and 137.3 MHz on seed 3 (met on seeds 1, 2 and 4); eth_tx, rgmii_rxc and the reference clock met (`runs/pnr.md`, attempt 11) |
| Coverage, netlist smoke test, four-state run, fault planting in CI | not done |
| Flash update path with the golden image | not built |
| Full-rate runs with a 256/64 mix and with link A down | failed: the mix drops 68 echoes per link; with link A down chain A closed no line and did not rejoin, and link B failed 3 CRCs (`runs/fullrate.md`). The link-down cause is fixed and covered by the full tier at 14 kHz (`runs/link_down.md`), and the full-rate runs were not repeated |

## Known issues

1. Timing is not met in the routed whole design (`runs/pnr.md`, attempts
   11 and 12, netlist of 768aec4, four seeds). dp_clock reaches 66.4 to 69.4
   MHz against 90, sram_clock 113.3 to 121.5 MHz against 150, and both link
   clocks miss 150 MHz on seed 3 (140.0 and 137.3 MHz). `scripts/sta.py`
   lists every failing endpoint of attempt 12 (`runs/sta.md`): dp_clock 289
   to 1,027 endpoints (worst -3.29 to -3.96 ns), sram_clock 91 to 130 (-1.57
   to -2.16 ns), link clocks 4 and 3 on seed 3 only. The dp_clock failures
   start at the corner turn's metadata block RAM (4.1 to 4.3 ns
   clock-to-out) and end at the Doppler estimator's owner registers and
   block end, the burst events' owed sum and replaced flags, or start at the
   burst events' order queue and end at the mosaic's line registers and the
   focuser's interpolation queue. The sram_clock failures run from the
   request queue counts into the controller's batch state and command
   register, mostly routing. The link clocks miss on the training timer and
   on the gray decode after the read-pointer synchronizer. The routed runs
   use the rows floorplan (`doc/floorplan.rst`) and router1. Router2
   bottomed out at 1,626 overused wires or more on that placement and at
   27,394 without a floorplan (attempts 1 to 9), and router1 was not tried
   without the floorplan on this netlist.
2. Unit sizes above the specification's estimates (estimates, recorded, not
   targets to pad or cut to), in the whole netlist of 6c84ae3: focuser 7,564
   LUT-equivalents against 5,000 with 31 multipliers against 14 and 12 EBR
   against 10; mosaic 2,605 against 2,200; burst timing, event glue and
   control 6,167 against 1,500 together; range compressor 33 EBR against 32
   and 32 multipliers against 30; corner turn and SRAM controller 12 EBR
   against 6. Multipliers are 147 of 156 and EBR 176 of 208
   (`doc/spec/budgets.rst`).
3. The top-level bench's SRAM board delays (3.5 ns clock, 4.0 ns address,
   control and write data, 0.5 ns read data) are assumed. With no board the
   read capture takes the wrong cycle, so the board must give a clock plus
   read-data round trip of 3.17 to 8.33 ns. The bench checks no setup or
   hold at the SRAM pins.
4. An SRAM reset alone loses the mosaic's in-flight reads and the mosaic
   waits for them (second review, S3). This was found by reading the RTL;
   the bench's SRAM-reset cases pass, so their reset did not meet a read in
   flight. The chain must be reset with its SRAM or the mosaic must discard
   its table on a ring flush.
7. The 48-bit line window (A_lo and A_hi with their upper halves at
   subswath offsets 0xB and 0xC) is checked by the control testbenches, whose
   far set places every window 75,000 echoes ahead of its burst, and by the
   squint scene at 14 kHz in the model (`runs/model_scenes.md`). No
   top-level case uses a window beyond 32,768 echoes; the case files only
   write the new words.
8. The SRAM and RGMII I/O budgets use assumed board and device figures, and
   the 600 Mb/s LVDS capture is not timed.
9. The worst-case line latency may reach about 52 ms against 50 ms when
   readout shares the mosaic queue with updates (`doc/spec/budgets.rst`).
10. A broken corner turn that reads a burst before its last write retires is
    not caught by the SRAM testbench (strict expected failure in
    `tests/test_sram.py`).
11. The flash update path and golden image are not built; the flash pins are
    tied off.
12. The Ethernet receive buffer holds four frames, UDP checksums are not
    checked, and MDIO is not driven (PHY settings from straps).
13. The full-rate runs of harness a7d4707-dirty lost one echo per link to a
    CRC failure. The runs of 3fa975c, with the SRAM board, lost none
    (`runs/fullrate_history.md`), but the cause of the earlier failure was
    not isolated.
14. Write data and its output enable leave on the SRAM capture clock
    (4.17 ns), because an ECP5 I/O cell has one clock. A read right after a
    write would have met the write data on DQ for 3.17 ns, so the controller
    now puts a deselect cycle between them and the SRAM model checks the
    drive windows. The check rests on assumed SRAM figures (tCLZ 1.5 ns,
    tCHZ 3.4 ns) and assumed board delays, and the wait costs about 1.5 % of
    the SRAM cycles in the short case (`doc/spec/budgets.rst`).
15. The top-level control reset case ends at the first echo of cycle 1, so
    it compares the lines of bursts closed before the reset with the model
    in full (20 of each polarization) but no line of a burst opened after
    the restart leaves within it. Such lines would also differ from the
    model of a run without the reset, because the first burst of every
    subswath after a restart uses the host centroid. The model takes the
    reset (`ControlReset` in `model.chain.focus`), but no expected lines
    are made from the times of a run, so the restart is compared with the
    model only at the burst level (`tests/test_control.py`). The access in
    the first cycle after the reset is forced on the register bus by the
    bench, because the Ethernet command engine leaves its reset two cycles
    later. While a chain is stopped, by a control reset or by the host,
    lines that wait for a later burst stay open, and a burst dropped by a
    host write of zero to CHAIN_ENABLE is not flagged missing.
16. With link A down, chain A failed at full rate (`runs/fullrate.md`,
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
17. `make ci` took 21.2 minutes on a clean clone of b2e6bb1 with an empty
    HOME and an idle machine (test suite 20.8 minutes, synthesis and
    packing beside it), just over its twenty-minute budget. The suite is
    paced by the top-level fixture (20.8 minutes: the Verilator build and
    the short case, cut at its first cycle); no other single test takes
    more than 1.5 minutes. A four-thread Verilator build of the top level
    ran that case slower than one thread (stopped after 23 minutes). A
    shorter CI cut would trade lines checked for time and was not made.
    The test target prints the fifteen slowest tests.
18. The flow's carry map (`flow/ccu2c_map.v`), the chain-end rewrite
    (`flow/chain_ends.py`), the constant folding of `flow/tie_offs.py` and
    the range compressor's hand-built carry chains
    (`rtl/range/tw_range_chain.sv`) rely on the CCU2C behaviour of the cell
    models shipped with yosys. They are proved or simulated against those
    models only; no hardware was run. The proof of `flow/tie_offs.py` is
    bounded to four clocks from a zero state and uses the project's own
    combinational MULT18X18D model; multiplier clock, enable and reset pins
    that no register selects are opened on the reading that the block
    ignores them.
19. The synthesized netlist of the whole range compressor was not simulated
    (a first attempt gave a wrong first bin, as did the old netlist in the
    same set-up, so the set-up is suspect). The rotate and stage netlists
    agreed with their RTL on 600,000 and 1,500,000 outputs.
20. The first two forward stages of the range FFT have no saturation. They
    rely on the framer's 16-bit sign extension, which simulation assertions
    check; a change there would be caught in simulation only.
22. The overdue rule of burst timing uses the burst length of the set
    active when the subswath's schedule last advanced, which differs only
    after a commit that changes N mid-run and is not tested. A control
    reset forgets the schedule, so no earlier N is used after it. At a
    control reset the model declares the bursts overdue by the last good
    echo number, and the RTL by its running estimate, so the two can differ
    for a reset within one echo period of an overdue time; no test places
    a reset there.
23. The focuser's two-entry context queue and its shift-register delays
    rest on ordering arguments written in comments (at most two columns hold
    slots; no emission during a second half), not on a proof.
24. The four-state run (`make fourstate`) has never finished. Icarus 13
    cannot elaborate the RTL (named struct assignment patterns, string
    parameters passed down, enum conditionals without a cast, variable
    indices into multi-dimensional packed arrays), and on the netlist vvp
    did not reach the release of reset_n within 6 minutes and 10 GB. Its two
    tests are strict expected failures (`runs/netsim.md`).
25. nextpnr-ecp5 and the Trellis timing data time a MULT18X18D with operand
    and product registers only at its pins, so the multiply inside the range
    compressor's and the focuser's blocks is checked nowhere by the tools.
    `scripts/sta.py` holds the 126 such blocks against a bound of 5.68 ns
    built from the data's INPUT and OUTPUT modes (worst slack 5.43 ns at
    dp_clock in attempt 12). The bound is derived, not measured. Hold is
    checked at every endpoint inside one clock by `scripts/sta.py` (worst
    0.26 ns, none failing); paths to and from pins are not timed by it.
26. Neither the Trellis database nor nextpnr's SDF holds any skew between
    the outputs of one PLL, so the pairs of one VCO are checked by
    `scripts/crossings.py` against their phase offsets without that skew.
27. A schedule of 256- and 64-echo bursts (256, 64, 256, 64) at 14 kHz loses
    68 echoes per link at the start of the second 256-echo burst (CRC_FAILS
    68, ERROR bits 6 and 7, `runs/fullrate.md` run mix). A burst takes its N
    rows when it opens, and 256 + 64 + 256 rows do not fit the 512-row ring
    while the first burst is still read, so the burst start waits and the
    echo FIFO overflows. The grid envelope accepts the schedule, and should,
    because bursts of 64 to 256 echoes in any subswath are required at
    14 kHz and the ring has the room if a burst takes its rows echo by echo.
    The first burst (256) becomes readable 127 us after its last echo and is
    read in 17.28 ms at the guaranteed 45.5 M/s. The third burst writes its
    first row 93 us after its first echo, 64 echo periods after the end of
    the first, and has written about 179 rows when the first is freed, so
    about 256 + 64 + 179 = 499 rows are held at the peak, 13 rows (0.9 ms)
    below 512. The corner turn and its ring model are not changed yet.
28. The full-rate run with link A down for 200 ms simulates about 250 ms and
    took over three hours beside other jobs (about 1.3 ms of simulated time
    per minute), above the 90 minutes aimed at. The other runs took 30 to
    100 minutes.
29. A burst start that must declare more than 16 skipped bursts of its
    subswath itself holds the second echo of the burst beyond the 609 dp
    clocks that the echo FIFO allows, 251 clocks more for every further
    burst, and the link may then drop that echo. This needs an echo-number
    jump or a PRF register below the echo rate, which the overdue scan
    cannot follow (`doc/spec/budgets.rst`, "Burst start hold").
30. A first echo that arrives as an overdue declaration starts is held up to
    597 dp clocks against 609, measured in the burst timing testbench with
    the corner turn's open port always ready. A slot or ring that is not
    ready at the open adds to the hold.
31. After a link reset the next bursts use the host centroid, so the
    top-level runs cannot show in the lines that the estimator skips the
    cut echo. The lines of the cut case do not even change with the cut
    echo's data (only its burst's replaced count does), so the runs check
    the zero bins of the cut echo, and the model shows that a zero row
    gives the same lag sums as a skipped one.
    The ring-flush input of burst timing is simulated only in its unit
    testbench (one flush inside a burst); the top-level SRAM resets relax
    their polarization.
32. The control-reset set of the burst timing testbench, built with real
    echoes (3,584 samples in 6,428 clocks) and 30 % stalls, never declares
    the skipped burst of subswath 3 in cycle 1 that the model declares, on
    the RTL of main as well; without stalls, and in the default build, it
    passes. The cause was not examined, and test_control does not run that
    combination.
