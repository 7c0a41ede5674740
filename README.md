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
the pins in `doc/pinout.rst` and the review findings in
`doc/design_review.rst`.

## Test command

```
make ci
```

`make ci` lints the whole RTL with Verilator, runs the pytest suite on eight
workers (model, scene subset, pin check, clock and unit testbenches, lint
checks, top-level testbench), synthesizes the whole design with Yosys
(`read_slang`, `synth_ecp5 -abc9`) and packs it for the device with
nextpnr-ecp5, printing the packed utilization. `.ci/run` installs what it
needs from Debian's packages and calls it.

Full-size runs are outside CI:

| Target          | What it runs                                                                 |
|-----------------|------------------------------------------------------------------------------|
| `make model`    | Murphi models of the echo ring and the mosaic read-modify-write pipeline     |
| `make scenes`   | every point-target scene of the model against the double-precision reference |
| `make fullrate` | whole top level in Verilator at 14 kHz, N = 256 and N = 129, refused grid    |
| `make pnr`      | place and route on seeds 1 to 4 side by side; refuses a design that does not fit |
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
synthesis and packing figures are from commit dce38bc (`make ci` on later
commits reproduces them: 94,640 TRELLIS_COMB with wide LUTs); the top-level
bench figures are from commit 040a5d6; unit figures are from the
commits of their run records.

Met:

| Item | Figure | Run |
|---|---|---|
| Pin and bank plan against iodb.json | 170 pins, left 65 of 65, right 67 of 67, top 34 of 60; 19 bad LPFs rejected | `tests/test_pins.py` |
| Model against double-precision reference | 21 targets in 6 scenes on the reference pixel, worst 0.17 dB | `runs/model_scenes.md` |
| Grid interpolation kernel | worst peak error 0.043 dB over N = 64 to 256 | `doc/spec/azimuth.rst`, `tests/test_model_tables.py` |
| Echo ring model | 312,504 states with SRAM reset, no error, liveness proved; 3 variants fail | `make model`, `runs/murphi_ring.md` |
| Mosaic pipeline model | 310,136 states with reset, no error; 6 variants fail | `make model`, `runs/murphi_mosaic.md` |
| Units bit-exact to the model alone | range compressor, phase generator, focuser, control and estimator, mosaic | `tests/test_range.py`, `test_phasegen.py`, `test_focuser.py`, `test_control.py`, `test_mosaic.py` |
| Units at a third above their clock alone | every unit; sram domain 174 to 178 MHz against 150 | `runs/*_ooc.md` |
| Link receiver with skew, jitter and drift | six scenarios bit for bit | `tests/test_link.py`, `runs/link_ooc.md` |
| Top level against the model, bit for bit | CI tier: short and faults cases cut at the first cycle, 42/42 and 20/20 lines per polarization; full tier: whole cases 128/128 and 64/64 | `tests/test_top.py`, `make toptest` |
| Full-rate runs at 14 kHz, four subswaths | N = 256, N = 129 and 64-echo bursts with a refused grid: no dropped echo, every line within 10.62 ms of its last echo against 50 ms (harness 3fa975c) | `make fullrate`, `runs/fullrate.md` |
| Reset of each domain alone in mid-traffic | link A/B, chain A/B, SRAM A/B, eth_rx, eth_tx pass with the other polarization exact (full tier, faults case) | `make toptest` |

Open (each is in the known issues below):

| Item | State |
|---|---|
| Whole design fits the device | no: 94,445 TRELLIS_COMB of 83,640 (112.9 %), flip-flops 68 % (`runs/whole_synthesis.md`) |
| Place and route, four seeds, placement picture | not run, because the design does not fit |
| Timing closure, crossings bounded from routed delays | not run |
| Coverage, netlist smoke test, four-state run, fault planting in CI | not done |
| Flash update path with the golden image | not built |

## Known issues

1. The whole design does not fit the LFE5U-85F. After the unit cuts it packs
   to 94,445 TRELLIS_COMB (112.9 %) with flip-flops at 68 %
   (`runs/whole_synthesis.md`). Attempts so far: the abc9 flow (-4,760 LUT4);
   unit cuts at measured causes in the range compressor, focuser, control,
   burst timing, estimator, SRAM controller, corner turn and phase generator
   (114,183 to 94,445 COMB); `-nowidelut` (no gain). The range compressors
   and focusers hold about 51,000 LUT-equivalents, mostly adders and
   saturation of the 18-bit arithmetic. At least 11,000 COMB must go before
   placement.
2. Unit sizes above the specification's estimates (estimates, recorded, not
   targets to pad or cut to): range compressor 13,711 LUT-equivalents against
   10,000, 33 EBR against 32, 32 multipliers against 30; focuser 12,063
   against 5,000 with 31 multipliers against 14; burst timing 4,116 per chain
   and control 2,007 against 1,500 together; mosaic 4,519 against 2,200;
   Ethernet 4,049 against 3,500; link 1,614 against 1,400; phase generator
   3,776 against 4,500 (met). Multipliers are 147 of 156.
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
5. The range compressor has no abort input. A link-domain reset that cuts an
   echo is completed with zeros by glue and flagged replaced, but the start of
   that echo keeps its real data and the centroid estimator does not skip it.
6. Burst timing has no ring-flush input; a flush is taken as link down.
7. The line window registers A_lo and A_hi (32 bits, 2^-16 echoes) reach
   only 32,768 echoes, 2.34 s at 14 kHz, so a 10 m/s squint at 14 kHz does
   not fit; the squint scene runs at 5 kHz.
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
15. The outcome of a control-domain reset while the chains run is not
    specified: the grid and geometry are cleared, and lines in flight carry
    a wrong line echo (888 against 936). The case is a strict expected
    failure in the full tier of `tests/test_top.py`.
17. The CI tier of the top-level bench takes about 10 minutes on its own
    worker, beside synthesis, so `make ci` is close to its twenty-minute
    budget.
16. The full-rate runs report SRAM pin occupancy (57 to 62 %), not the
    controller's efficiency against the 105 M/s budget.
