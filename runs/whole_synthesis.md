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
