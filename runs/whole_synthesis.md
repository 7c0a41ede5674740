<!-- ====================================================================== -->
<!-- whole_synthesis.md : first synthesis of the integrated top level       -->
<!-- ====================================================================== -->

# First synthesis of the whole design

The first top level with both chains and every unit was synthesized with
`yosys` (`read_slang`, `synth_ecp5`) and packed with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --pack-only`. It does not fit
the LFE5U-85F. The packer reported the lines below.

```
Info:     Total LUT4s:     106661/83640   127%
Info: 	          TRELLIS_FF:   75556/  83640    90%
Info: 	        TRELLIS_COMB:  114183/  83640   136%
Info: 	        TRELLIS_RAMW:    1785/  10455    17%
```

The same sources synthesized with `synth_ecp5 -abc9` gave 54,363 LUT4 against
59,123 with the default ABC flow, with the same 18,494 CCU2C and 147
MULT18X18D, so the flow now uses `-abc9`. The cells of each unit of that
netlist are given below (one chain's units; chain B is within 2 % of chain A).
LUT-equivalents are LUT4 plus two per CCU2C.

| Unit                         | LUT4  | CCU2C | LUT-equivalents | FF     | DP16KD | MULT18 | Estimate (LUT) |
|------------------------------|-------|-------|-----------------|--------|--------|--------|----------------|
| Range compressor             | 6,280 | 3,817 | 13,914          | 12,515 | 33     | 32     | 10,000         |
| Azimuth focuser              | 6,045 | 2,607 | 11,259          | 10,292 | 9      | 31     | 5,000          |
| Burst timing                 | 3,499 |   727 |  4,953          |  2,617 | 0      | 0      | 1,500 (shared) |
| Mosaic                       | 2,046 |   396 |  2,838          |  1,985 | 4      | 0      | 2,200          |
| Corner turn                  | 1,919 |   147 |  2,213          |    925 | 2      | 2      | 1,800 (with controller) |
| Doppler estimator            | 1,110 |   268 |  1,646          |  1,308 | 2      | 4      | 1,600          |
| Burst events (glue)          | 1,289 |   205 |  1,699          |    101 | 0      | 0      | none           |
| Link receiver                | 1,034 |   173 |  1,380          |  1,042 | 8      | 0      | 1,400          |
| SRAM controller              |   795 |    92 |    979          |  1,565 | 3      | 0      | see corner turn |
| Phase generator (shared)     | 1,644 |   865 |  3,374          |  4,883 | 5      | 9      | 4,500          |
| Control (shared)             | 2,050 |   207 |  2,464          |  4,071 | 1      | 0      | see burst timing |
| Ethernet (shared)            | 2,232 |   335 |  2,902          |  1,809 | 10     | 0      | 3,500          |

The range compressors and focusers hold 50,000 of the roughly 100,000
LUT-equivalents and 45,600 of the 76,200 flip-flops. The specification's
unit figures are estimates, so neither is padded or cut to meet them, but the
design must fit the device. The next step cuts the range compressor, the
focuser and the control and burst-timing units at the causes their owners
measure: run-time scaling choices in the focuser's transform (removed by
fixing the 128-point scaling at pipeline stages 2, 4, 6 and 8), wide
once-per-burst arithmetic done in parallel in burst timing and control, and
short delay lines and pipeline registers held in flip-flops.

# Second synthesis, after the unit cuts

The range compressor, focuser, control, burst timing, estimator, SRAM
controller, corner turn and phase generator were cut at the causes their
owners measured (runs/range_ooc.md, focuser_ooc.md, control_ooc.md,
sram_ooc.md, phasegen_ooc.md). The whole design was then synthesized twice
with `synth_ecp5 -abc9`, with and without `-nowidelut`, and packed. It still
does not fit. The packer's lines of the run without wide LUTs are given below.

```
Info:     Total LUT4s:     87527/83640   104%
Info:         logic LUTs:  45863/83640    54%
Info:         carry LUTs:  32778/83640    39%
Info:           RAM LUTs:   5924/10455    56%
Info:          RAMW LUTs:   2962/20910    14%
Info:      Total DFFs:     57247/83640    68%
```

The two runs are compared below with the first synthesis.

| Run                          | LUT4   | CCU2C  | DPR16X4 | FF     | TRELLIS_COMB packed | Share  |
|------------------------------|--------|--------|---------|--------|---------------------|--------|
| first, default ABC           | 59,123 | 18,414 | 1,785   | 75,820 | 114,183             | 136.5 % |
| after cuts, abc9             | 46,080 | 16,380 | 1,481   | 57,247 |  94,640             | 113.2 % |
| after cuts, abc9, -nowidelut | 45,863 | 16,389 | 1,481   | 57,247 |  94,445             | 112.9 % |

Flip-flops now fit (68 %). Carry chains are 32,778 of the 87,527 LUTs
before packing, and packing adds about 7,000 more. The largest units per
chain are now the range compressor (5,770 LUT4, 3,473 CCU2C) and the focuser
(5,387 LUT4, 2,271 CCU2C), together 51,000 LUT-equivalents for both chains.
Their adders and saturation are set by the 18-bit arithmetic of the
specification. At least 11,000 more TRELLIS_COMB must go before the design
can be placed, and about 20,000 to leave the router room. The counts per unit
were made with `scripts/unit_area.py`. Place and route was not run.

# Third synthesis, the design fits

Three things changed after the second synthesis. The carry ends that the
packer had filled with CCU2C cells were removed in the flow
(runs/flow_carry.md). The range compressor, the focuser, the mosaic, the
corner turn, burst timing, control and the event glue were cut again, each at
causes measured out of context (runs/range_ooc.md, focuser_ooc.md,
mosaic_ooc.md, sram_ooc.md, control_ooc.md). The SRAM controller gained a
deselect cycle between a write and a read, which costs 12 LUT4. Each step was
synthesized whole with `flow/synth.sh` and packed with the committed LPF.

| Commit  | Change                                            | TRELLIS_COMB | Share   | TRELLIS_FF | DP16KD |
|---------|---------------------------------------------------|--------------|---------|------------|--------|
| 3fa975c | second synthesis, stock flow                      | 94,640       | 113.2 % | 56,983     | 166    |
| 0231c3a | carry map and chain ends in the flow              | 89,020       | 106.4 % | 56,979     | 166    |
| 8c8e2fd | focuser, mosaic and corner turn cut               | 80,299       | 96.0 %  | 61,877     | 174    |
| c88078c | range compressor cut                              | 73,845       | 88.3 %  | 63,997     | 174    |
| 6c84ae3 | burst timing, control and event glue cut          | 69,445       | 83.0 %  | 59,933     | 176    |
| df94f48 | constants tied off locally, enable and reset copies | 69,643     | 83.3 %  | 60,071     | 176    |
| 6abdcf8 | focuser registers in MULT18X18D, LUT4-only mapping | 69,013       | 82.5 %  | 56,747     | 176    |

At df94f48 the 423 local tie cells of `flow/tie_offs.py` and the register
copies of `advance` and the resets add 198 COMB and 138 flip-flops to the packed design
(runs/pnr.md, attempt 6). At 6abdcf8 the focusers' operand and product registers sit in
their MULT18X18D blocks (3,324 fewer fabric flip-flops) and logic is mapped to LUT4 only
(`-nowidelut`, no PFUMX); at 4c9485a the LUT4-only mapping alone gave 69,269 COMB against
69,643. The packer's lines for 6abdcf8 are given below, then those of 6c84ae3.

```
Info:     Total LUT4s:     68447/83640    81%
Info:         logic LUTs:  33523/83640    40%
Info:         carry LUTs:  27574/83640    32%
Info:           RAM LUTs:   4900/10455    46%
Info:      Total DFFs:     57011/83640    68%
Info: 	        TRELLIS_COMB:   69013/  83640    82%
```


```
Info:     Total LUT4s:     68903/83640    82%
Info:         logic LUTs:  33873/83640    40%
Info:         carry LUTs:  27680/83640    33%
Info:           RAM LUTs:   4900/10455    46%
Info:      Total DFFs:     60197/83640    71%
Info: 	        TRELLIS_COMB:   69445/  83640    83%
```

The cells of each unit in the netlist of 6c84ae3 are given below (chain A;
chain B is within 3 % except where noted). LUT-equivalents are LUT4 plus two
per CCU2C, LUT RAM not included; they were counted with
`scripts/unit_area.py`.

| Unit                     | LUT4  | CCU2C | LUT-equivalents | FF    | DP16KD | MULT18 | Estimate (LUT) |
|--------------------------|-------|-------|-----------------|-------|--------|--------|----------------|
| Range compressor         | 3,430 | 2,994 | 9,418           | 9,046 | 33     | 32     | 10,000         |
| Azimuth focuser          | 3,742 | 1,911 | 7,564           | 9,809 | 12     | 31     | 5,000          |
| Mosaic                   | 2,007 |   299 | 2,605           | 2,234 | 4      | 0      | 2,200          |
| Corner turn              | 1,199 |   133 | 1,465           |   546 | 3      | 2      | 1,800 (with controller) |
| SRAM controller          |   564 |    87 |   738           | 1,467 | 9      | 0      | see corner turn |
| Link receiver            | 1,032 |   167 | 1,366           | 1,042 | 8      | 0      | 1,400          |
| Doppler estimator        |   717 |   214 | 1,145           | 1,256 | 2      | 4      | 1,600          |
| Burst timing             | 1,031 |   266 | 1,563           | 1,231 | 0      | 0      | 1,500 (shared) |
| Burst events (glue)      |   430 |   186 |   802           |   117 | 0      | 0      | none           |
| Phase generator (shared) | 1,776 |   737 | 3,250           | 2,993 | 5      | 9      | 4,500          |
| Control (shared)         | 1,019 |   209 | 1,437           | 1,208 | 3      | 0      | see burst timing |
| Ethernet (shared)        | 2,255 |   324 | 2,903           | 1,788 | 10     | 0      | 3,500          |

The design now packs to 83.0 % of the TRELLIS_COMB cells and 71.7 % of the
flip-flops. The range compressors and focusers still hold about 34,000 of the
69,445 cells. A first placement of commit 8c8e2fd (96.0 %) with seed 1 was
stopped after 25 minutes, its static placer holding 13 % COMB overlap. The
place-and-route runs of 6c84ae3 are recorded in runs/pnr.md.
