<!-- ====================================================================== -->
<!-- focuser_ooc.md : azimuth focuser timed alone                           -->
<!-- ====================================================================== -->

# Azimuth focuser timed alone

One focuser (`tw_azimuth_focuser`, one chain, without the phase generator) was synthesized with yosys 0.69 (`read_slang`, `synth_ecp5`) and placed and routed out of context with nextpnr-ecp5 0.11 on the LFE5U-85F-8BG381 (`--out-of-context --placer static --freq 120`), seeds 1 and 2 side by side. The unit target is 120 MHz, a third above the 90 MHz dp clock. The command is `tb/focuser/run_ooc.sh build/focuser/ooc_runN`. Every RTL change below was run through the focuser testbench against the model before it was timed. Runs 1 to 10 brought the unit to 120 MHz, and runs 11 to 19 reduce its area.

## Timing runs

The figures of the first ten runs are given below. Utilization is from the nextpnr report and is the same for both seeds of a run.

| Run | Change                                                         | Fmax seed 1 | Fmax seed 2 | TRELLIS_COMB | FF     | EBR | MULT18 | LUT RAM |
|-----|----------------------------------------------------------------|-------------|-------------|--------------|--------|-----|--------|---------|
| 1   | first version                                                  | 89.4 MHz    | 89.8 MHz    | 14,545       | 8,358  | 7   | 31     | 329     |
| 2   | delay memories of depth 4 and more read through a register     | 95.3 MHz    | 99.8 MHz    | 13,488       | 9,193  | 9   | 31     | 257     |
| 3   | transfer flags of the deramp registered one transfer ahead     | 86.8 MHz    | 92.1 MHz    | 13,277       | 9,211  | 9   | 31     | 257     |
| 4   | deramp start split off, twiddle exponent registered            | 103.9 MHz   | 98.8 MHz    | 13,466       | 9,385  | 9   | 31     | 257     |
| 5   | second read register, size and scale flags registered          | 102.4 MHz   | 105.7 MHz   | 13,389       | 10,146 | 9   | 31     | 257     |
| 6   | column start values kept in the context, short delays by count | 108.0 MHz   | 113.2 MHz   | 13,399       | 10,146 | 9   | 31     | 263     |
| 7   | delays of depth 1 and 2 held as packed registers               | 130.3 MHz   | 119.9 MHz   | 13,412       | 10,290 | 9   | 31     | 245     |
| 8   | scale flag copies loaded only while a stage is idle            | 123.8 MHz   | 106.2 MHz   | 13,371       | 10,294 | 9   | 31     | 245     |
| 9   | transform start decided one clock ahead                        | 129.7 MHz   | 137.4 MHz   | 13,410       | 10,297 | 9   | 31     | 245     |
| 10  | phase_ready, update_valid and weight writes gated by reset     | 126.2 MHz   | 127.8 MHz   | 13,404       | 10,297 | 9   | 31     | 245     |

Run 10 is the current RTL and meets 120 MHz on both seeds with 6.2 MHz to spare. Seeds 3 and 4 were also placed and routed from the netlists of runs 9 and 10 and reached 128.4 MHz and 130.4 MHz (run 9) and 129.8 MHz and 126.9 MHz (run 10).

## Cause and fix of the timing runs

Run 1 failed in the delay-feedback stages. The delay memory was read without a register, so one clock held the size bypass, the slot select, the LUT RAM read, the 20-bit butterfly, the saturation and the write back. Stages with a delay of 4 or more now read through two registers and write the difference three clocks later. Accesses to one slot are at least a delay apart, so the testbench results did not change. Yosys then placed the 64-deep delay in two block RAMs, whose 4.3 ns clock-to-out was the worst path of run 4 until the second read register took it out of the butterfly.

The stages with a delay of 1 or 2 cannot take a registered read, because a slot is written and read again within two clocks. Their delays were first mapped to LUT RAM with an address multiplexed by in_valid (runs 5 and 6). They are now packed registers, the butterfly reads the slot of the input count and the output reads the emission slot, so no read waits for in_valid.

The remaining failures were control paths. The rotation handshake of the deramp went through a 10-bit subtract and two compares (run 2), so the flags of each transfer are now formed one transfer ahead and a column starts with one clock that forms the flags of transfer 0. The start values p0, the pair count and the last transfer were computed from the LUT RAM context at the start (runs 3 and 6) and are now stored in the context when the column's table entry arrives. Yosys merged the per-stage copies of the scale flag into one register with a large fan-out (run 7, seed 2, from `fft.eighth.halve` into `fft.fourth`), so each copy now loads only while its stage has no input. The start of a column drove the context writes from a LUT RAM read and a compare (run 8, seed 2), so it is decided one clock ahead from registered terms that stay true until the start.

Run 10 only closed the reset rule of the ports and changed no path. Its worst paths are given below.

```
seed 1: Info: Max frequency for clock 'clk': 126.21 MHz (PASS at 120.00 MHz)
        fft.sixth.g_feedback.in_slot -> fft.sixth.g_feedback.g_registers.store, 7.92 ns
seed 2: Info: Max frequency for clock 'clk': 127.84 MHz (PASS at 120.00 MHz)
        fft.second.g_feedback.g_memory.data_1 -> fft.second.g_feedback.g_memory.store (write data), 7.82 ns
```

## Area runs

The whole design does not fit the device with two focusers of the size of run 10, so the targets per focuser are at most 7,500 TRELLIS_COMB and 6,500 TRELLIS_FF, at most 31 MULT18X18D and 12 DP16KD, and 120 MHz out of context. The area was first measured per module with `read_slang --keep-hierarchy` and `synth_ecp5 -abc9 -noflatten`, which prevents optimization across modules and so counts about 1,500 more LUT4 than the flattened netlist. The per-change figures come from the flattened `synth_ecp5 -abc9` netlist (yosys `stat`). The plain `synth_ecp5` of `run_ooc.sh` gives the same cell counts as `-abc9` in yosys 0.69 (6,972 LUT4 and 2,080 CCU2C for run 10 with both). Place and route was run only at the runs that show TRELLIS_COMB.

The split by block before and after is given below (hierarchical synthesis, LUT4 / CCU2C / flip-flops).

| Block                          | Run 10                | Run 19                |
|--------------------------------|-----------------------|-----------------------|
| transform stages (8)           | 4,565 / 726 / 2,455   | 2,567 / 656 / 1,845   |
| W8 and -j rotations (5)        | 865 / 502 / 2,590     | 894 / 454 / 1,262     |
| general twiddles (2)           | 1,142 / 337 / 1,958   | 1,285 / 337 / 1,672   |
| deramp and weighting           | 282 / 207 / 1,204     | 282 / 207 / 1,129     |
| interpolation and detection    | 657 / 205 / 1,025     | 660 / 205 / 634       |
| grid mapping                   | 293 / 147 / 442       | 225 / 116 / 380       |
| spectrum reorder               | 340 / 40 / 246        | 340 / 40 / 246        |
| top level, LUT RAM contexts    | 252 / 23 / 376        | 248 / 23 / 374        |

The runs are given below, each on top of the previous one. EBR stays at 9 and MULT18X18D at 31 in every run.

| Run | Change                                                 | LUT4  | CCU2C | DPR16X4 | FF     | TRELLIS_COMB | Fmax seed 1 | Fmax seed 2 |
|-----|--------------------------------------------------------|-------|-------|---------|--------|--------------|-------------|-------------|
| 10  | before                                                 | 6,972 | 2,080 | 245     | 10,297 | 13,404       | 126.2 MHz   | 127.8 MHz   |
| 11  | fixed scaling per stage (new 128-point split)          | 5,870 | 2,080 | 245     | 10,290 |              |             |             |
| 12  | W8 bypass through the multiplier, no sample delay      | 6,005 | 2,095 | 245     | 9,400  | 12,487       | 105.4 MHz   | 127.8 MHz   |
| 13  | twiddle ROM word registered once, weight read later    | 6,013 | 2,104 | 245     | 9,035  |              |             |             |
| 14  | line tags in LUT RAM, twiddle size decode registered   | 6,021 | 2,104 | 257     | 8,626  | 12,597       | 141.4 MHz   | 137.5 MHz   |
| 15  | mapping factors read from the input context            | 6,022 | 2,104 | 225     | 8,624  |              |             |             |
| 16  | radix-2 mapping multiply                               | 5,948 | 2,073 | 225     | 8,562  | 12,266       | 130.0 MHz   | 139.0 MHz   |
| 17  | one read register for the LUT RAM delays               | 5,930 | 2,073 | 225     | 7,960  | 12,248       | 146.3 MHz   | 119.6 MHz   |
| 18  | squarer operand registered                             | 5,921 | 2,073 | 225     | 7,979  | 12,239       | 150.1 MHz   | 147.0 MHz   |
| 19  | W8 adds two per clock                                  | 5,935 | 1,992 | 225     | 7,541  | 12,063       | 141.9 MHz   | 125.0 MHz   |

## Cause and fix of the area runs

The largest single cost was the run-time scale flag of the transform stages. The 128-point split now scales its stages 1, 3, 5 and 7, so the second, fourth, sixth and eighth pipeline stages are scaled for every size and the flag became a parameter (run 11). This removed 1,102 LUT4, and it also makes the testbench pass for N = 65 to 128, which failed with run 10 after the split changed.

Most of the remaining flip-flops were delay lines. The W8 rotations carried every sample through a six-clock bypass of 36 bits beside the multiply by 46,341. A sample without a W8 factor now goes through the adders as s 2^16 + 2^15 and leaves unchanged, and the rounding constant rides in the (s + 128) 2^8 term (run 12). Run 19 then forms 45 s and (s + 128) 2^8 + 5 s with two adds per clock, which removes one more register level. The general twiddles held the ROM word twice (run 13). The weights were delayed by three registers after their read, and now their address is delayed instead (run 13). The interpolator piped the line number, column and subswath of every tap through nine registers. They are now written at the line start into a ring of four tags in LUT RAM and read when the update is queued (run 14). The delay memories of the second to fifth stages are LUT RAM and need only one read register, where the block RAM of the first stage keeps two (run 17).

The spectrum context was read at two slots, so LUT RAM held a second copy of the mapping fields. The mapping now reads them from the input context, whose slot is held until the column leaves the deramp (run 15). The mapping multiply is radix-2 with 32 steps for the pitch and 48 for the line time (run 16). It takes 84 clocks against 53, which sets the column rate of short bursts. The testbench rate case still passes, and N = 65 now takes 103.3 and 104.3 clocks per column against a budget of 136.0.

Two seeds missed 120 MHz on the way. In run 12, seed 1 failed at 105.4 MHz on the shared `log2_fft` into the front twiddle exponent, which run 14 decodes in a register. In run 17, seed 2 failed at 119.6 MHz from `interp.z_real` through the operand select into the squarer, and run 18 registers the operand. The worst paths of run 19 are given below.

```
seed 1: Info: Max frequency for clock 'clk': 141.94 MHz (PASS at 120.00 MHz)
        fft.sixth.g_feedback.in_slot -> fft.sixth.g_feedback.g_registers.store, 7.05 ns
seed 2: Info: Max frequency for clock 'clk': 124.97 MHz (PASS at 120.00 MHz)
        interp.square_input -> MULT18X18D -> interp.square, 8.00 ns
```

Run 19 was repeated with `tb/focuser/run_ooc.sh` on the RTL now in rtl/focuser and gave the same cell counts, 12,063 TRELLIS_COMB and the same two frequencies.

The testbench was also run on two broken copies of run 19 in a temporary folder. A rounding constant of 127 in place of 128 in the W8 multiply failed all three seeds at their first affected update. A tag ring of two entries in place of four passed all three seeds, so the testbench does not show how many tags are needed. The ring depth rests on the line timing, where a line is queued 18 clocks after its start and lines start at least nine clocks apart.

## Not done or not met

- The area targets are not met. Run 19 has 12,063 TRELLIS_COMB against 7,500 and 7,541 flip-flops against 6,500. EBR (9), MULT18X18D (31) and timing are within their targets.
- About 1,100 flip-flops are the output registers of the 31 multipliers and about 600 more are registers that feed only a multiplier. Yosys 0.69 does not move them into MULT18X18D, and the primitive was not instantiated, because the design has no simulation model for it.
- A transform at one sample per clock would roughly halve the stages, rotations and twiddles, but N = 65 would then need at least 128 transform clocks per column against a budget of 136.0, so it was not tried.
- The latencies in the datasheet section were measured again with a probe in a temporary copy of the testbench, which is not part of the suite. The column rates were read from a run of the rate case's vectors, because the test checks them against the budget without printing them.
- Only seeds 1 and 2 were run, out of context, with no other unit placed beside the focuser. The input and output ports are not timed in this mode.
- No simulation after place and route was run, no Icarus run was made, and the whole-design tests (`tests/test_top.py`) were not run with this RTL.
