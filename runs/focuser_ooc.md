<!-- ====================================================================== -->
<!-- focuser_ooc.md : azimuth focuser timed alone                           -->
<!-- ====================================================================== -->

# Azimuth focuser timed alone

One focuser (`tw_azimuth_focuser`, one chain, without the phase generator) was synthesized with yosys 0.69 (`read_slang`, `synth_ecp5`) and placed and routed out of context with nextpnr-ecp5 0.11 on the LFE5U-85F-8BG381 (`--out-of-context --placer static --freq 120`), seeds 1 and 2 side by side. The unit target is 120 MHz, a third above the 90 MHz dp clock. The command is `tb/focuser/run_ooc.sh build/focuser/ooc_runN`. Every RTL change below was run through the focuser testbench against the model before it was timed. Runs 1 to 10 brought the unit to 120 MHz, runs 11 to 19 reduce its area, runs 20 to 32 bring its packed logic below 9,500 TRELLIS_COMB, and run 33 moves the multiplier pipeline registers into the MULT18X18D blocks.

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

## Logic runs

The whole design packs to more TRELLIS_COMB than the device has, so one focuser must pack to at most 9,500 TRELLIS_COMB out of context, within 12 DP16KD and 31 MULT18X18D, and still reach 120 MHz. These runs count with the packer itself, `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --pack-only`, on the flattened `synth_ecp5` netlist, and place and route seeds 1 and 2 as before. The full focuser test (`tests/test_focuser.py`, 11 cases) passed on a copy of the RTL at every run, except that runs 23 and 24 were tested only together with run 25.

The packer count is not the LUT4 count of yosys. Every LUT4 is one TRELLIS_COMB, a CCU2C is two, a DPR16X4 is six (four LUT RAM halves and two RAMW halves), and nextpnr 0.11 adds two CCU2C to every carry chain, because the chains start from a constant carry. A 20-bit adder therefore packs to 24 TRELLIS_COMB, and run 19 spent 792 on chain ends alone. Three findings of the first measurement set the course:

- A scaled difference (p - q + 1) >> 1 was built as a LUT adder layer of 36 LUT4 in front of its carry chain, because yosys turns an add of three terms into a carry-save stage. The scaled sum (p + q + 1) >> 1 takes its +1 as the carry in.
- A saturation followed by a select (the butterfly outputs and the write data of the delay memories) was mapped as a 5-input function, two LUT4 and a PFUMX per bit. Marking the select terms `(* keep *)` did not change the mapping.
- 225 DPR16X4 cost 1,350 TRELLIS_COMB, 372 of them for the two-entry input contexts.

The runs are given below, each on top of the previous one. EBR is 9 in run 20 and 12 from run 21, and MULT18X18D stays at 31. Runs without frequencies were not placed and routed.

| Run | Change                                                        | LUT4  | CCU2C | DPR16X4 | FF    | TRELLIS_COMB | Fmax seed 1 | Fmax seed 2 |
|-----|---------------------------------------------------------------|-------|-------|---------|-------|--------------|-------------|-------------|
| 19  | before                                                        | 5,935 | 1,992 | 225     | 7,541 | 12,063       | 141.9 MHz   | 125.0 MHz   |
| 20  | scaled sum unsaturated, scaled difference from the sum        | 5,489 | 1,992 | 225     | 7,541 | 11,617       | 128.5 MHz   | 137.0 MHz   |
| 21  | whole twiddle tables in block RAM, weight pairs in one        | 4,723 | 1,929 | 225     | 7,349 | 10,697       | 128.4 MHz   | 130.6 MHz   |
| 22  | butterfly results and select terms registered, stages 1 to 5  | 4,306 | 1,929 | 225     | 8,286 | 10,280       | 107.0 MHz   | 109.7 MHz   |
| 23  | rounding half starts the sum, input contexts in flip-flops    | 4,545 | 1,905 | 166     | 8,753 | 10,109       |             |             |
| 24  | unneeded collision bypasses dropped, centring in one chain    | 4,372 | 1,909 | 166     | 8,514 | 9,960        |             |             |
| 25  | input contexts as a two-entry queue                           | 4,138 | 1,900 | 166     | 8,447 | 9,704        | 105.2 MHz   | 109.8 MHz   |
| 26  | W8 bypass and saturation in one select                        | 4,042 | 1,910 | 166     | 8,549 | 9,632        |             |             |
| 27  | seventh stage forms sum and difference with one chain         | 3,951 | 1,869 | 166     | 8,774 | 9,443        |             |             |
| 28  | detection rounding as (({p, 0} >> s) + 1) >> 1                | 3,884 | 1,860 | 166     | 8,774 | 9,354        |             |             |
| 29  | delays of 4 and 2 in shift registers                          | 3,702 | 1,869 | 148     | 9,501 | 9,086        |             |             |
| 30  | read slot by block half, read register for depth 32           | 3,701 | 1,869 | 148     | 9,655 | 9,085        | 129.1 MHz   | 133.4 MHz   |
| 31  | collision bypass kept for the weights                         | 3,758 | 1,869 | 148     | 9,703 | 9,142        | 121.1 MHz   | 128.6 MHz   |
| 32  | read register for the scaled LUT RAM stage                    | 3,750 | 1,869 | 148     | 9,853 | 9,134        | 144.0 MHz   | 151.7 MHz   |

The split by block before and after is given below as TRELLIS_COMB / flip-flops. The TRELLIS_COMB figure is estimated from hierarchical synthesis (`--keep-hierarchy`, `-noflatten`) as LUT4 + 2 CCU2C + 4 per carry chain + 6 DPR16X4, which counts 580 to 770 more than the packer does on the flat netlist.

| Block                          | Run 19           | Run 32           |
|--------------------------------|------------------|------------------|
| transform stages (8)           | 4,639 / 1,845    | 3,409 / 4,039    |
| W8 and -j rotations (5)        | 1,990 / 1,262    | 1,888 / 1,364    |
| general twiddles (2)           | 2,075 / 1,672    | 1,012 / 1,528    |
| deramp and weighting           | 780 / 1,129      | 780 / 1,129      |
| interpolation and detection    | 1,348 / 634      | 1,243 / 634      |
| grid mapping                   | 481 / 380        | 481 / 380        |
| spectrum reorder               | 440 / 246        | 252 / 91         |
| top level and size selects     | 1,076 / 377      | 645 / 693        |

## Cause and fix of the logic runs

In a scaled stage (p + q + 1) >> 1 of two 18-bit values lies in [-2^17, 2^17 - 1], so the saturation of the sum was removed. The difference is formed as ((p + q + 1) >> 1) - q, which equals (p - q + 1) >> 1 and replaces the LUT adder layer with a second plain carry chain (run 20). The unscaled stages keep both saturations, because their sums and differences can overflow.

The general twiddles held the first quadrant of W_256 in logic, 64 entries of 36 bits for each lane, and turned it by quarter turns with two negations and a four-way select. Each lane now reads the whole table from its own block RAM (run 21), 2 EBR for each twiddle. The even and odd weights share one block RAM word with half-word writes, which frees one EBR, so the focuser uses 12.

The saturation of a butterfly result and the select of the word a stage sends instead took two LUT4 and a PFUMX per bit, because abc maps them as one function of five inputs for depth. The butterflies of the first five stages now register the raw 19-bit result together with two select terms (forced, chosen), and one LUT4 per bit forms the word in the next clock (run 22). The seventh stage pairs two consecutive inputs and forms the sum and then the difference with one carry chain, p + (q ^ s) + s, so its slot store, its saturating selects and half of its adders went (run 27). The fifth and sixth stages hold their delays in two shift registers, an input line whose head is the input a delay earlier and a difference line that the emission reads from its head (run 29). This removes the read and write selects and 18 DPR16X4, at 727 flip-flops.

Run 22 failed timing in the second stage, where the size decode into in_valid, the read slot, the LUT RAM, the bank select and the two chains of the scaled difference were in one clock (9.3 ns). Run 30 takes the read slot from the half of the block instead of in_valid, because no emission runs during a second half, and reads the 32-deep LUT RAM through one register. The scaled stage of depth 8 then had the same path with one bank (8.26 ns on seed 1 of run 31), and run 32 reads it through a register as well.

The two input contexts were 62 DPR16X4 (372 TRELLIS_COMB) for two words of 245 bits. They became registers (run 23) and then a queue of two entries (run 25). A context enters at the tail, the tail moves up at the end of the head column's transform or at once into an empty head, and a column starts only with a full head, so the head is read without a select. The column buffer and the spectrum banks are never read and written at one word in the same clock, because a column slot stays busy until its transform is done and the interpolator reads only a written spectrum slot. `(* no_rw_check *)` drops the bypass that yosys built for that case (run 24). Runs 21 to 30 also carried the attribute on the weights, where the host may write the word that the deramp reads, and run 31 restores the old-word read of that collision at 57 TRELLIS_COMB.

Smaller changes are given below.

- The centring sat(-x) is formed as a - x with a = -1 for x = -2^17 and 0 otherwise, and an even bin as a + x, which halves its LUTs (run 24).
- The W8 path selects the sample of a non-W8 position in the register after the product, together with the saturation, instead of a select on the 36-bit product (run 26).
- The interpolation sum starts from the rounding half 2^16, so the second adder of sat(rnd(., 17), 18) went (run 23).
- The detection rounding rnd(p, s) is formed as (({p, 0} >> s) + 1) >> 1, which needs no decode of 2^(s - 1) and gives p for s = 0 (run 28).

The changes added 4 clocks to the 64-point transform, 5 to the 128-point transform and 6 to the 256-point transform, measured from the first transform input to the first output with a probe in a temporary copy of the testbench. The column rates of the rate case were read from the same run and moved by at most 0.1 clock.

The worst paths of run 32 are given below.

```
Info: Device utilisation:
Info:               DP16KD:      12/    208     5%
Info:           MULT18X18D:      31/    156    19%
Info:           TRELLIS_FF:    9853/  83640    11%
Info:         TRELLIS_COMB:    9134/  83640    10%
Info:         TRELLIS_RAMW:     148/  10455     1%
seed 1: Info: Max frequency for clock 'clk': 144.01 MHz (PASS at 120.00 MHz)
        deramp.first_echo -> deramp.lane_1_echo, 6.94 ns
seed 2: Info: Max frequency for clock 'clk': 151.70 MHz (PASS at 120.00 MHz)
        reorder.write_data -> reorder.lower (block RAM write data), 6.59 ns
```

The testbench was run on two broken copies of run 31 in a temporary folder. Scaled sums without their rounding carry failed seed 1 at chain a update 0, and a seventh stage whose subtraction lost its carry failed seed 1 at chain a update 4.

## Multiplier register run

The whole design with both chains does not route, and the congestion sits around the three multiplier rows. Yosys 0.69 maps each focuser product to a MULT18X18D without its registers, so the operand and product registers of all 31 multipliers were fabric flip-flops placed next to the rows. Run 33 instantiates the primitive under `SYNTHESIS` in `tw_focuser_multiplier`, with REG_INPUTA, REG_INPUTB and REG_OUTPUT on CLK0, CE0 tied high and RST0 low, and keeps a behavioural model with the same two registers in the other branch. The register that fed a product now drives nothing but the block input, and the product register is the block output, so every latency is unchanged.

The complex products of the twiddles and the deramp use `tw_focuser_cmul`, which has four of these multipliers, the sum registers and the rounding chain of `tw_range_cmul`, with a CONJUGATE parameter for the deramp (real I cos + Q sin, imaginary Q cos - I sin). The weighting takes the rounded deramp result and the weight read straight into its operand registers, the interpolation takes the selected spectrum word and the kernel word, and the squarer takes the z_I or z_Q select in both operand registers. `tb/focuser/run_ooc.sh` now reads the ECP5 black boxes (`read_slang -v cells_bb.v`) and runs the packer count (`--pack-only`) before the two seeds.

The rounding of `tw_focuser_cmul` and of `tw_range_cmul` was compared with `round_limit` by a SAT proof over every 37-bit sum (`tb/focuser/round_check.sh`, yosys `sat -seq 1` with the sum registers free), for shifts 16 and 17 and both forms. All six proofs pass. A copy without the guard against incrementing 2^17 - 1 failed with real_sum = 0x1FFFF8000 at shift 16, where the chain gave 0x20000 and `round_limit` 0x1FFFF.

The figures are given below, seeds 1 and 2 side by side. LUT4, CCU2C, DPR16X4 and FF are the yosys counts, and TRELLIS_COMB is the packer's.

| Run | Change                                   | LUT4  | CCU2C | DPR16X4 | FF    | TRELLIS_COMB | EBR | MULT18 | Fmax seed 1 | Fmax seed 2 |
|-----|------------------------------------------|-------|-------|---------|-------|--------------|-----|--------|-------------|-------------|
| 32  | before                                   | 3,750 | 1,869 | 148     | 9,853 | 9,134        | 12  | 31     | 144.0 MHz   | 151.7 MHz   |
| 33  | operand and product registers in blocks  | 3,640 | 1,834 | 148     | 8,191 | 8,926        | 12  | 31     | 127.8 MHz   | 134.2 MHz   |

Run 33 has 1,662 fewer flip-flops in the fabric. TRELLIS_COMB fell by 208, because the rounding chain replaces the 26-bit add and the limit of `round_limit` in the six complex products. Seeds 3 and 4 of run 33 reached 139.1 MHz and 140.7 MHz.

The margin fell by 16 MHz on seed 1 and 18 MHz on seed 2. The block RAM words used to land in a fabric register next to the RAM, and now travel from the RAM across to the multiplier row in the same clock as the RAM clock-to-out. The worst paths are given below.

```
run 32 seed 1: 144.01 MHz, deramp.first_echo -> deramp.lane_1_echo, 2.92 ns logic, 4.03 ns routing
run 32 seed 2: 151.70 MHz, reorder.write_data -> reorder.lower.0.0.DIA17, 2.39 ns logic, 4.20 ns routing
run 33 seed 1: 127.75 MHz, weights.0.0.DOB16 (clk-to-q 4.26 ns) -> weight collision bypass
               -> deramp.g_lane[1].real_weighting.multiplier.B16 (setup 0.04 ns), 4.49 ns logic, 3.34 ns routing
run 33 seed 2: 134.16 MHz, reorder.lower.0.0.DOA10 (clk-to-q 4.10 ns) -> bank select
               -> interp.imag_tap.multiplier.A10 (setup 0.04 ns), 4.32 ns logic, 3.13 ns routing
```

nextpnr-ecp5 0.11 times a fully registered MULT18X18D only at its pins. The report shows a setup of 0.04 ns at the A and B inputs and a clock-to-out of 0.58 ns at the P outputs, measured on one registered multiplier placed alone between flip-flops. The multiply from the operand registers to the output register inside the block does not appear in any path, so its speed was not checked. An unregistered block is timed with 3.07 ns from A to P. Hold at the block pins is not reported.

The test suite (`tests/test_focuser.py`, then 11 cases) passed on run 33 unchanged, and its lint case passed (`verilator --lint-only -Wall`, no message outside rtl/common/tw_pkg.sv). A copy whose conjugate product takes the imaginary part as I sin - Q cos failed 9 of the 11 cases (seed 1 at chain a update 0, range bin 1643, power 99,024 against 162,427), and only the lint and missing-vector cases passed. The suite builds only the behavioural branch. The branch with MULT18X18D was built in Verilator with `-DSYNTHESIS` and the models tb/range/MULT18X18D.v and tb/range/CCU2C.v, and passed the eight vector cases of the suite. Probes bound to every twiddle, the deramp and the interpolator wrote each valid output with its time, and run 32, run 33 and the `SYNTHESIS` branch of run 33 gave the same 809,753 lines on those eight cases. The probes are not part of the suite.

## Not done or not met

- The per-focuser budget of 9,500 TRELLIS_COMB is met with 9,134. The earlier targets of 7,500 TRELLIS_COMB and 6,500 TRELLIS_FF are not, and the flip-flops grew from 7,541 to 9,853 in runs 20 to 32.
- Runs 23, 24 and 26 to 29 were not placed and routed. They carry the second-stage path of run 22, which run 30 removed.
- The figures are for one focuser out of context. The whole design was not synthesized or packed with this RTL, and the whole-design tests (`tests/test_top.py`) were not run.
- Run 33 moved the multiplier registers into the blocks. Its figures are for one focuser out of context. rtl/files.f lists the two new files, and tests/test_focuser.py now also builds the `SYNTHESIS` branch against the cell models (one vector case) and runs the rounding proof. The whole-design effect is recorded in runs/pnr.md.
- The multiply inside a registered MULT18X18D is not timed by nextpnr-ecp5, and the paths from the block RAM outputs into the operand registers are now the worst of the unit. The netlist of run 33 was not simulated with the cell models.
- The W8 products still take four adders and a rounding chain each, and a search of adder graphs found no form of 46,341 with three adders. The -j turn after them keeps its own negation.
- The stages keep their own input and emission counters. A stage sends its differences as a burst after the last input of a block, so the valid pattern after a stage is not a delayed copy of the one before it, and one shared counter was not tried.
- The -j turns (`times_minus_j`) keep the negation with its test of -2^17. The select and negation written as one add or subtract saved about 8 LUT4 per lane in a trial outside the design, and was not taken.
- The detection shift and its rounding take about 220 LUT4, most of them the 37-bit barrel shifter. A serial shift over the nine clocks of a line was not tried.
- A transform at one sample per clock would roughly halve the stages, rotations and twiddles, but N = 65 would then need at least 128 transform clocks per column against a budget of 136.0, so it was not tried.
- The latencies in the datasheet section were measured with a probe in a temporary copy of the testbench, which is not part of the suite. The column rates were read from a run of the rate case's vectors, because the test checks them against the budget without printing them.
- Only seeds 1 and 2 were run, out of context, with no other unit placed beside the focuser. The input and output ports are not timed in this mode.
- No simulation after place and route was run, and no Icarus run was made.
