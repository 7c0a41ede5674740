<!-- ====================================================================== -->
<!-- README.md : tarwhine-sar ScanSAR quicklook processor                   -->
<!-- ====================================================================== -->

# tarwhine-sar

Production image of an airborne ScanSAR quicklook processor for one
LFE5U-85F-8BG381. Two polarizations arrive on their own LVDS links, each
chain corner-turns through its own 2M x 36 NoBL SRAM, the SPECAN chain
focuses bursts of 64 to 256 echoes at PRFs up to 14 kHz, and 8-bit image
lines leave over gigabit Ethernet (RGMII).

## Test command

```
make ci
```

`make ci` lints the RTL with Verilator, runs the test suite with pytest (model
tests, scene acceptance subset, pin check, unit testbenches), synthesizes the
whole design with Yosys (`read_slang`, `synth_ecp5`) and packs it for the
device with nextpnr-ecp5. `.ci/run` installs what it needs and calls it.

Full-size runs are outside CI:

| Target | What it runs |
|---|---|
| `make model` | Murphi models of the echo ring and the mosaic read-modify-write pipeline |
| `make scenes` | all point-target scenes of the model against the double-precision reference |
| `make fullrate` | whole top level in Verilator at 14 kHz, N = 256 and N = 129, refused-grid case |
| `make pnr` | place and route on seeds 1 to 4 side by side, with the JSON reports |
| `make release` | all of the above from a clean checkout |

`build/` may be a link to a cache folder. Every stage is keyed on the content
of its inputs, so a clean clone reuses earlier results of the same content.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one folder per unit; `rtl/files.f` lists the design |
| `model/` | bit-exact fixed-point model, double-precision reference, scenes |
| `tb/` | testbenches and behavioural models (ECP5 primitives, NoBL SRAM, link, PHY) |
| `tests/` | pytest suite; `tests/cases/` holds inputs the project writes |
| `formal/` | Murphi protocol models |
| `constraints/` | LPF pin and clock constraints |
| `doc/` | specification, interface, pinout, design review |
| `runs/` | records of runs that decided something, with report excerpts |
| `flow/`, `scripts/` | synthesis script and flow helpers |

## Status

The status below is filled from the runs named with each figure.

## Known issues

The list is kept in one place, here.
