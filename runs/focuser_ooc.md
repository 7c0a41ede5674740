<!-- ====================================================================== -->
<!-- focuser_ooc.md : azimuth focuser timed alone                           -->
<!-- ====================================================================== -->

# Azimuth focuser timed alone

One focuser (`tw_azimuth_focuser`, one chain, without the phase generator) was synthesized with yosys 0.69 (`read_slang`, `synth_ecp5`) and placed and routed out of context with nextpnr-ecp5 0.11 on the LFE5U-85F-8BG381 (`--out-of-context --placer static --freq 120`), seeds 1 and 2 side by side. The unit target is 120 MHz, a third above the 90 MHz dp clock. The command is `tb/focuser/run_ooc.sh build/focuser/ooc_runN`. Every RTL change below was run through the focuser testbench against the model before it was timed.

## Results

The figures of the ten runs are given below. Utilization is from the nextpnr report and is the same for both seeds of a run.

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

## Cause and fix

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

## Not done or not met

- TRELLIS_COMB is 13,404 against the plan's 5,000 LUTs per focuser, 2.7 times over. Most of it is the transform. Its scale flag is set at run time, because 128 points scale other stages than 64 and 256 points, and the rounding, saturation and selection around each butterfly cost about 950 LUT4 per stage against about 300 with a fixed flag. This was measured on one stage and not reduced.
- MULT18X18D is 31 against the plan's 20 (about 14 plus about 6). The two general twiddles take 16 at two samples per clock.
- Only seeds 1 to 4 were run, out of context, with no other unit placed beside the focuser. The input and output ports are not timed in this mode.
- No simulation after place and route was run, and no Icarus run was made.
