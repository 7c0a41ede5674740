<!-- ====================================================================== -->
<!-- pnr_gate.md : exit code and clock targets of the place-and-route gate  -->
<!-- ====================================================================== -->

# Place-and-route gate: nextpnr exit code and clock targets

Two small runs of nextpnr-ecp5 0.11.1 (`--85k --package CABGA381 --speed 8`)
decided how `scripts/pnr.py` judges a seed and which clock targets it
accepts. The whole design was not placed and routed with the new checks.

## 1. Exit code of a missed clock

A registered 8 x 8 multiply-accumulate was placed and routed with its clock
constrained to 900 MHz and no allow-fail option. nextpnr finished, wrote its
report, and exited with code 1.

```
ERROR: Max frequency for clock '$glbnet$clk$TRELLIS_IO_IN': 151.17 MHz (FAIL at 900.09 MHz)
33 warnings, 1 error
Info: Program finished normally.
```

A fatal error (an LPF site that is not a package pin) ended the same design
with code 125, two ERROR lines and no "Program finished normally". The
nextpnr source reports a missed clock, or a missed pair of related clocks,
with a non-fatal error and returns 1 at the end when any non-fatal error
was logged.

`scripts/pnr.py` counted every seed with a non-zero exit code as a flow
failure, so the verdict needed all four seeds to meet. Its log is now read.
Frequency errors alone make a seed a timing result (it has missed), and any
other error, a log without its normal end, an error count that disagrees with
the ERROR lines or an exit code that does not follow from them fail the run.
`tests/test_pnr.py` reads canned log tails. Against the previous
behaviour 8 of its 22 cases failed, among them the timing-only exit of
attempt 15's committed seed taken for a flow failure, and all pass now.
Because a missed clock must stay an error, `scripts/pnr.py` also refuses
`--timing-allow-fail`, `--lpf-allow-unconstrained` and `--ignore-rel-clk`
in its experiment options, and fails a log that passes a missed clock as a
warning (four more cases, which failed on the previous script).

## 2. Clock targets

nextpnr times each PLL output at the frequency it derives from the LPF
constraint on the reference pin and the PLL dividers, and each link clock at
the forwarded clock's constraint through CLKDIVF. A wrapper holding tw_clocks,
both tw_link_clock instances and a counter in every domain was synthesized
(`read_slang`, `synth_ecp5`) and placed and routed with the committed LPF
(`--lpf-allow-unconstrained`, because the wrapper lacks most ports). The
wrapper has no IDDRX2F lanes to place the dividers, so a pre-pack script
bound each CLKDIVF and ECLKSYNCB to the bank of its link. The run was then
repeated with the reference pin constrained to 24 MHz.

```
Info:     Derived frequency constraint of 144.0 MHz for net sram_clock
Info:     Derived frequency constraint of 120.0 MHz for net eth_tx_clock
Info:     Derived frequency constraint of 86.4 MHz for net dp_clock
Info: Max frequency for clock '$glbnet$sram_clock': 585.82 MHz (PASS at 144.01 MHz)
```

The clock constraints of the two reports are given below in MHz. Both runs
exited with code 0.

| Clock | Required | Committed LPF | Reference at 24 MHz |
|---|---|---|---|
| dp_clock | 90 | 90.001 | 86.408 |
| sram_clock | 150 | 150.015 | 144.009 |
| link_clock[0], link_clock[1] | 150 | 150.015 | 150.015 |
| eth_tx_clock | 125 | 125.000 | 120.005 |
| rgmii_rxc | 125 | 125.000 | 125.000 |
| reference_clock | 25 | 25.000 | 24.000 |

nextpnr keeps a period in whole picoseconds, so 150 MHz is timed at 6,666 ps.
The clock net names are those of the whole design in `runs/pnr.md` and
`runs/sta.md`. sram_capture_clock and eth_txc_clock clock no fabric register
and were not timed, as in the whole design.

The 24 MHz LPF passed `scripts/check_pins.py`, which only counts one
FREQUENCY line per clock port, and every clock passed in nextpnr. The new
`scripts/check_clocks.py` fails it twice: before a run on the frequencies
that it derives from the LPF and the RTL, and after the run on the report.

```
check_clocks: error: dp_clock runs at 86.400 MHz, 90 MHz is required
check_clocks: error: .../wrong_report.json: dp_clock is timed at 86.408 MHz, 90 MHz is required
```

`scripts/pnr.py` now runs the first check before starting nextpnr and the
second on every seed's report. `tests/test_clock_targets.py` holds the
constraints of both reports and plants wrong LPF lines, PLL and CLKDIVF
dividers and reports.

## 3. Not checked

- `make pnr` and `make release` were not run with these changes. The
  commands of `make release` were read from its dry run (`make -n`), which
  `tests/test_release.py` checks for every full-size target and for ecppack
  and ecpmulti after place and route. Against the previous release target 6
  of its 13 cases failed.
- The classification of a whole-design log rests on canned tails written
  after the attempt 15 figures and on the two small runs above. An error
  line that the whole design prints and that these runs never showed will
  fail the run until it is judged.
- The Python derivation of the PLL outputs covers dividers and the feedback
  output only, which is all that tw_clocks uses. It agreed with nextpnr on
  the two runs above.
