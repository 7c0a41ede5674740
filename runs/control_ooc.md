# Control units timed alone

The three control units (`tw_control`, `tw_burst_timing`, `tw_doppler`) were synthesized one at a time with yosys 0.69 (`read_slang`, `synth_ecp5`) and placed and routed out of context with nextpnr-ecp5 0.11 on the LFE5U-85F-8BG381 (`--out-of-context --placer static --freq 120`). The unit target is 120 MHz, a third above the 90 MHz dp clock. The command is `tb/control/run_ooc.sh build/control/ooc_runN`, with `SEED=2` for the second seed. Runs 1 to 5 used seed 1 only, and runs 6 onwards both seeds. From run 9 the script passes `-abc9`, as the whole-design flow does, and the runs are kept in `build/control_area`. Run 9 repeats run 8 with it and gives the same netlist figures and frequencies, because yosys 0.69 already maps with abc9. Run 13 times tw_control alone with `UNITS=tw_control`, first on the RTL before the flash region decode was cut to the 72 words of the flash controller and then on the current RTL, on the same day. The unit then had 1,342 LUT4, 233 CCU2C and 1,321 flip-flops against 1,413, 229 and 1,321 before.

The area targets for the units are listed below. TRELLIS_COMB is nextpnr's count, which holds LUT4s, two per CCU2C and the LUT RAM cells.

| Unit                       | TRELLIS_COMB | TRELLIS_FF |
|----------------------------|--------------|------------|
| tw_control                 | 2,000        | 2,000      |
| tw_burst_timing, per chain | 1,500        | 1,200      |
| tw_doppler, per chain      | 1,600        | not set    |

## Results

The maximum frequency of each run is given below, in MHz after routing.

| Run | RTL                                                      | tw_control | tw_burst_timing | tw_doppler |
|-----|----------------------------------------------------------|------------|-----------------|------------|
| 1   | first version                                            | 87.2       | 64.9            | not routed |
| 2   | envelope check and window arithmetic pipelined           | 134.8      | 117.3           | 120.0      |
| 3   | geometry loaded in every DECIDE, CORDIC step in 2 clocks | 134.8      | 102.2           | 154.6      |
| 4   | schedule comparisons registered                          | not run    | 129.2           | not run    |
| 5   | indexed writes into packed arrays rewritten as loops     | 128.5      | 132.1           | 172.4      |
| 6   | geometry RAM output registered once more, seed 1         | 148.3      | 132.1           | 172.4      |
| 6   | the same RTL, seed 2                                     | 149.7      | 130.8           | 163.4      |
| 7   | one subswath index for the geometry copy, seed 1         | 148.3      | 122.6           | 172.4      |
| 7   | the same RTL, seed 2                                     | 149.7      | 124.9           | 163.4      |
| 8   | remainder test registered ahead of the rounding, seed 1  | 148.3      | 136.1           | 172.4      |
| 8   | the same RTL, seed 2                                     | 149.7      | 129.1           | 163.4      |
| 9   | run 8 with `-abc9`, seed 1                               | 148.3      | 136.1           | 172.4      |
| 9   | the same RTL, seed 2                                     | 149.7      | 129.1           | 163.4      |
| 10  | area changes, counter update in one clock, seed 1        | 110.0 FAIL | 134.4           | 134.4      |
| 10  | the same RTL, seed 2                                     | 114.8 FAIL | 154.5           | 132.7      |
| 11  | counter update split over two clocks, seed 1             | 141.8      | not run         | not run    |
| 11  | the same RTL, seed 2                                     | 146.6      | not run         | not run    |
| 12  | counter read shares the write adder, seed 1              | 147.0      | as run 10       | as run 10  |
| 12  | the same RTL, seed 2                                     | 146.6      | as run 10       | as run 10  |
| 13  | RTL before the flash decode change, seed 1               | 159.1      | not run         | not run    |
| 13  | the same RTL, seed 2                                     | 160.3      | not run         | not run    |
| 13  | flash region decoded to its 72 words, seed 1             | 161.6      | not run         | not run    |
| 13  | the same RTL, seed 2                                     | 167.1      | not run         | not run    |

The utilization before and after the area work is given below from the nextpnr reports. It is the same on both seeds. The budget column is the specification's estimate, in which one line covers burst timing, control and status together, and the estimator has its own line per chain.

| Unit                       | COMB run 9 | COMB run 12 | FF run 9 | FF run 12 | RAMW | EBR | MULT18 | Budget (LUT, EBR, MULT)             |
|----------------------------|------------|-------------|----------|-----------|------|-----|--------|-------------------------------------|
| tw_control                 | 3,094      | 2,007       | 4,081    | 3,772     | 8    | 1   | 0      | 1,500, 2, 0 with both burst timings |
| tw_burst_timing, per chain | 4,890      | 4,116       | 3,109    | 2,518     | 24   | 0   | 0      | (in the line above)                 |
| tw_doppler, per chain      | 1,941      | 1,424       | 1,308    | 1,256     | 0    | 2   | 4      | 1,600, 2, 4                         |

Each change was measured in yosys before it was taken, with `synth_ecp5 -abc9` and `stat` on the unit alone. The figures are given below. Each step passed the tests of its own unit in `tests/test_control.py` on a copy of the tree, and all 23 tests passed before the files were moved in.

| Step | Unit            | Change                                                        | LUT4  | CCU2C | DPR16X4 | FF    |
|------|-----------------|---------------------------------------------------------------|-------|-------|---------|-------|
| 0    | tw_control      | run 8 RTL                                                     | 2,110 | 431   | 0       | 4,081 |
| C1   | tw_control      | envelope operands read from the geometry block RAM            | 1,728 | 431   | 0       | 4,133 |
| C2   | tw_control      | event counters in LUT RAM, one entry updated a clock          | 1,507 | 281   | 8       | 3,790 |
| C3   | tw_control      | counter read and write-back in separate clocks                | 1,499 | 284   | 8       | 3,838 |
| C4   | tw_control      | read shares the write adder, 10-bit peaks, 42 P on multiplier | 1,455 | 213   | 8       | 3,772 |
| 0    | tw_burst_timing | run 8 RTL                                                     | 3,234 | 732   | 0       | 3,109 |
| B1   | tw_burst_timing | window numerators one at a time, product in 33-bit adds       | 2,954 | 628   | 0       | 2,772 |
| B2   | tw_burst_timing | schedule of the four subswaths in LUT RAM                     | 2,536 | 628   | 24      | 2,518 |
| 0    | tw_doppler      | run 8 RTL                                                     | 1,275 | 290   | 0       | 1,308 |
| D1   | tw_doppler      | normalizing shift in one direction, 53-bit sums               | 1,245 | 279   | 0       | 1,302 |
| D2   | tw_doppler      | CORDIC step shift one bit a clock, signed full-scale test     | 890   | 230   | 0       | 1,256 |

Two further steps were measured and dropped. A two-clock trail of the copy address in place of the subtraction in `tw_control` raised the count to 2,033 TRELLIS_COMB on both seeds (140.3 and 134.4 MHz). Forming the window width straight from the block RAM word saved 33 flip-flops but added 14 LUT4.

## Cause and fix

Run 1 left every derived value combinational. In `tw_burst_timing` the path ran from the burst length through n_ctr, the centre echo, the 52-bit window numerator and its magnitude into the divider (15.4 ns). In `tw_control` it ran from the subswath index of the envelope check through the window width, the span and the 50-bit compare (11.5 ns). Both were cut into registered steps, which the sequencers wait for. The doppler unit was not routed in run 1, because the script stopped at the first failing unit. `wait -n || true` fixed that.

Runs 2 and 3 moved the worst paths to the load enables of the 313-bit geometry copy, which depended on the DECIDE outcome, and to the schedule comparison in ORDER (9.8 ns). The copy now loads in every DECIDE clock, and the comparisons are registered, with two settle clocks before ORDER. The CORDIC step was split into a registered shift and an add, which took `tw_doppler` from 120.0 to 154.6 MHz.

Run 5 found the largest area waste. Writes like `staged.subswath[region_subswath].walk <= data` into a packed array with a variable index were built as a shift and mask of the whole array. Writing them as a loop over constant indices took `tw_control` from 4,430 to 2,147 LUT4 in yosys (5,408 to 3,107 TRELLIS_COMB after packing). In `tw_burst_timing` the same rewrite, one subswath index for the geometry copy and one shared adder for the schedule took it from 4,142 to 3,195 LUT4 (5,870 to 4,851 TRELLIS_COMB). Run 6 registers the block RAM output once more, because its 4.26 ns clock-to-out left 3.5 ns for the read mux. Run 7 changed the geometry copy of `tw_burst_timing` without a timing aim, and its margin fell to 2 %. Its worst path ran from the divider remainder through the 32-bit zero test into the 53-bit rounding adder (8.2 ns). Run 8 registers the zero test one clock ahead.

### Area, runs 10 to 12

In `tw_control` the envelope check took its operands through a 372-bit multiplexer between the staged and active registers and then a 4-to-1 subswath multiplexer. The same words are already in the geometry block RAM, so the check now reads them there, the staged half for a geometry commit and the active half for a grid commit (C1). The 14 event counters were 32-bit incrementers with a 16-to-1 read multiplexer. They now sit in LUT RAM, and each entry is read, added to its pending count and written back once in 16 clocks. A register read waits for its entry's turn, so a counter read takes 5 to 20 clocks instead of 4 (C2). Run 10 failed at 110.0 MHz on the path from the LUT RAM read through both adders into the write data. Run 11 splits it over two clocks (C3). In C4 the read shares the write adder, the RING_PEAK registers are 10 bits wide, the pending counts are 4 bits except for the SRAM accesses, and 42 P is formed on the check's own multiplier. The commit check is 48 clocks longer. A copy of the register testbench with a wait counter added, kept outside the tree, measured at most 358 clocks for a geometry commit and 276 for a grid commit over the 180 commits of the vectors, against 310 and 228 for the run 8 RTL.

In `tw_burst_timing` the three window numerators and their magnitudes were six registered 52-bit adders that ran in every clock. One adder now forms them in turn, j_lo first, then the closing line as the j_lo numerator plus C 2^16, then j_hi, and the divider takes the magnitude of that one value. The walk product uses the low half of the product register as the multiplier, so it adds 33 bits in each step instead of 64 (B1). The next expected cycle and first echo of the four subswaths moved to LUT RAM, with a second copy of the first echoes for the overdue scan (B2). The first echo of a burst is now held three clocks longer, about 285 clocks, and a missing declaration about 195. In 285 clocks the link writes about 235 entries, against 508 entries left in the echo FIFO beside one whole echo, and the hold with the compressor's 4,096 clocks per echo takes 4,381 of the 6,428 clocks of an echo period at 14 kHz.

In `tw_doppler` the normalization shifted the sums left and then right by up to 29 bits. Both sums now shift left only, in 53 bits, until either magnitude reaches 2^51, and the vector is taken from bit 29 up (D1). The stop test is made on the signed values, which removes the two 52-bit magnitudes, and the CORDIC step shift is made one bit a clock instead of through two 27-bit barrel shifters (D2). A block takes at most 405 clocks against at least 6,144 between blocks. The new normalization was compared with the old one for 294,856 pairs (every ±2^k, ±2^k ± 1 and 200,000 random pairs) with a short Python script outside the tree. The script failed on (0, -1) when the test for exactly -2^51 was left out.

The 313-bit subswath select of the geometry is the largest single item left in `tw_burst_timing`. Tying the select to subswath 0 in a copy took the unit from 2,954 to 2,019 LUT4, so each chain spends about 935 LUT4 on it. It is there because the port carries the whole active set as flip-flops, which is also why `tw_control` holds 1,340 active and 1,332 staged flip-flops.

The worst paths of run 8 are listed below.

```
tw_control      seed 1  address -> copy_word (LSR), 6.74 ns
tw_control      seed 2  envelope.reasons -> copy_word (LSR), 6.68 ns
tw_burst_timing seed 1  work_subswath -> next_cycle, 7.35 ns
tw_burst_timing seed 2  state -> next_cycle (CE), 7.75 ns
tw_doppler      seed 1  later_q -> product_qi (MULT18X18D input), 5.80 ns
tw_doppler      seed 2  angle_state -> estimate_epoch (CE), 6.12 ns
```

The worst paths of runs 10 and 12 are listed below.

```
tw_control      seed 1  address -> staged (CE), 6.80 ns (run 12)
tw_control      seed 2  address -> staged (CE), 6.82 ns (run 12)
tw_burst_timing seed 1  state -> cycle_memory (LUT RAM write data), 7.44 ns
tw_burst_timing seed 2  work_first -> numerator, 6.47 ns
tw_doppler      seed 1  vector_real -> vector_real (LSR), full-scale test, 7.44 ns
tw_doppler      seed 2  vector_real -> vector_real (LSR), full-scale test, 7.54 ns
```

The script exits with an error when a unit's last timing line is not a pass. It was run once with `FREQUENCY=400 UNITS=tw_doppler`, and it reported `tw_doppler: no passing timing report` and exited with 1. Run 10 failed in the same way on `tw_control`.

## Not done or not met

- `tw_doppler` meets its 1,600 with 1,424 TRELLIS_COMB. `tw_control` is at 2,007 TRELLIS_COMB, 7 over its 2,000, and at 3,772 flip-flops against 2,000. `tw_burst_timing` is at 4,116 and 2,518 against 1,500 and 1,200. Together the changes remove about 3,670 TRELLIS_COMB and 1,600 flip-flops from the whole design, which does not make it fit the LFE5U-85F.
- The flip-flop targets cannot be met with the present ports. The active set leaves `tw_control` as a 1,340-bit port, and a commit must change it in one clock, so the staged set is held in flip-flops as well. Each `tw_burst_timing` must select 313 bits of it by subswath. A read port into a double-buffered active set in block RAM, read by each chain at the burst start, would remove both, but it changes the ports of both units, `tw_chain`, `tw_top` and the burst testbench, and was not made.
- The remaining logic of `tw_burst_timing` is mostly its 628 CCU2C of 32- to 53-bit arithmetic. Reaching 1,500 would need it to run on one shared adder with its operands in LUT RAM. This was not tried.
- Only two seeds were run, out of context, with no other unit placed beside these. The units have not been timed in the full design, and the whole design was not synthesized again.
- The RTL was checked against the model in Verilator only. No Icarus run and no simulation after place and route were made. `tests/test_top.py` was not run.

# Active geometry in block RAM and one accumulator

The whole design packed above the LFE5U-85F, and burst timing, the control block and the burst event glue were far over the specification's estimate. Their cause was the active geometry. `tw_control` held the 1,340-bit active set and the staged set in flip-flops, each `tw_burst_timing` selected a subswath's 313 bits and many fields from it with wide multiplexers, and the window, schedule and walk arithmetic ran on a dozen dedicated 32- to 53-bit adders with a multiplexer in front of each register. The event glue chose every field of its order entry between the open and the missing record.

Every count below is the packer's TRELLIS_COMB for the unit synthesized alone (`synth_ecp5 -abc9`, then `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --pack-only`), with the script kept outside the tree. Each step passed the burst and register testbenches of `tests/test_control.py` on a copy of the tree before the next one was made.

| Step | Change                                                                 | tw_burst_timing | tw_control | tw_burst_events |
|------|------------------------------------------------------------------------|-----------------|------------|-----------------|
| 0    | run 12 RTL                                                             | 4,116           | 2,007      | 993             |
| 1    | active set in one block RAM per chain with two banks, read by address  | 2,820           | 2,054      | 993             |
| 2    | one record for open and missing bursts, lost burst declared by its close | 2,820         | 2,054      | 876             |
| 3    | signed walk product from 2^27, one rounding adder, one window adder    | 2,499           |            |                 |
| 4    | program on one 52-bit accumulator with a 32-word LUT RAM of operands   | 2,534           |            |                 |
| 5    | step decode registered ahead of the operand read                       | 1,934           |            |                 |
| 6    | accumulator cleared for a load, operand inverted for a subtraction     | 1,866           |            |                 |
| 7    | overdue echo numbers stored per subswath, burst-length port removed    | 1,808           | 2,075      |                 |
| 8    | grid words in the chain copies and in the control RAM                  | 1,774           | 1,941      | 876             |
| 9    | first echo number formed on the accumulator                            | 1,735           |            |                 |

The flip-flops and block RAMs before and after are given below.

| Unit            | FF step 0 | FF step 9 | DP16KD step 0 | DP16KD step 9 | DPR16X4 step 9 |
|-----------------|-----------|-----------|---------------|---------------|----------------|
| tw_burst_timing | 2,518     | 1,371     | 0             | 0             | 24             |
| tw_control      | 3,772     | 1,218     | 1             | 3             | 8              |
| tw_burst_events | 97        | 113       | 0             | 0             | 67             |

Together the three units pack to 7,163 TRELLIS_COMB for both chains against 12,225 before, 5,062 fewer. The unit targets (1,800 for burst timing, 900 for the event glue, 2,000 for control with its envelope check) are met with 65, 24 and 59 to spare. The 6,000 asked of the three units together is not reached.

## Cause and fix

In step 1 each chain reads its own block RAM copy of the active set through an 8-bit address, with the bank in bit 7 and the data three clocks later. A commit writes the idle bank and flips geometry_bank in the clock in which it writes the version. Burst timing latches the bank on its decision edge and reads 17 words within 20 clocks, and `tw_control` does not start a copy into a bank that a chain is reading. A simulation check in `tw_control` stops on any write into a bank that a chain reads. It was seen to fail once: a copy of `tw_control` with the wait removed stopped the register testbench (`geometry bank 0 written while chain 0 reads it`) when chain A held the old bank for 1,000 clocks from each flip, and `test_control` now repeats this. With the wait in place the longest geometry commit of that run took 889 clocks, against 358 without the long hold.

In step 2 burst timing drives one record for an opened and a missing burst, so the order entry of the event glue needs no select. A burst lost while open is no longer sent as a second record. Its close carries close_missing, and the glue releases the burst's own open entry as the missing event.

Step 4 replaced the dedicated adders by a program of 32 steps on one accumulator, with every operand in a LUT RAM, and gained nothing. The step number went straight into the 52-bit operand select, so each bit's select took the step decode with it (266 L6MUX21). Registering the decode ahead of the operand read (step 5) removed 600 TRELLIS_COMB. A step now takes three clocks and a division 59, so a burst start holds its first echo for 346 clocks (349 measured in the burst testbench) against about 285 before. Forming the window width and the line count on the accumulator as well saved 4 more TRELLIS_COMB and cost 12 clocks, which would have taken a burst start with one skipped burst past the echo FIFO margin, so it was not kept. Steps 7 and 8 take the burst length and the grid out of the wide operand select and off the ports. A negative numerator is divided as its ones' complement, which removes the 52-bit negation, and the overdue test compares the estimate with echo numbers precomputed for both link states.

## Whole design

The whole design was synthesized with `flow/synth.sh` of the current flow (`-cmp2softlogic`, the carry map and the chain-end rewrite) on the committed tree (d90bd39) and on the same tree with the step 9 files, and both netlists were packed with `nextpnr-ecp5 --lpf constraints/tarwhine.lpf --pack-only`. The packer's lines are given below.

```
committed tree   TRELLIS_COMB: 80398/ 83640    96%   TRELLIS_FF: 61879   DP16KD: 174
with this work   TRELLIS_COMB: 75675/ 83640    90%   TRELLIS_FF: 57813   DP16KD: 176
```

The design packs to 4,723 fewer TRELLIS_COMB. The same comparison on the earlier commit 0231c3a with the step 8 files gave 88,780 and 84,175 (4,605 fewer). The cells of each unit in the two d90bd39 netlists, from `scripts/unit_area.py`, are given below as LUT4 plus two per CCU2C.

| Unit                 | LUT-equivalents before | LUT-equivalents after |
|----------------------|------------------------|-----------------------|
| chain A burst timing | 3,629                  | 1,537                 |
| chain B burst timing | 3,549                  | 1,570                 |
| chain A events       | 1,204                  | 796                   |
| chain B events       | 1,219                  | 790                   |
| control              | 1,617                  | 1,587                 |
| sum                  | 11,218                 | 6,280                 |

On 0231c3a the events rows counted about 1,000 cells more than the unit packs to alone. In chain A 1,372 LUT4 and PFUMX cells carried the names of the order memory's read nets, and of 300 of them that were followed forward, 177 reached registers of the mosaic within six cells, so much of the row was mosaic logic named after the net that feeds it. With the mosaic of d90bd39 the rows are close to the unit's own count. Why they changed was not examined.

## Timing

`tb/control/run_ooc.sh` now also times `tw_burst_events` and takes PARALLEL for the number of place and route jobs. It was run with `--placer static --freq 120` and PARALLEL=1 on two seeds, on the step 8 RTL for `tw_control` and `tw_burst_events` and on the step 9 RTL for `tw_burst_timing`.

| Unit            | Seed 1 MHz | Seed 2 MHz |
|-----------------|------------|------------|
| tw_burst_timing | 152.3      | 160.7      |
| tw_control      | 151.9      | 158.1      |
| tw_burst_events | 134.9      | 149.3      |

```
tw_burst_timing seed 1  state -> step (LUT input), 1.76 ns logic, 4.80 ns routing
tw_burst_timing seed 2  load_count -> file_write_address (carry input), 2.61 ns logic, 3.61 ns routing
tw_control      seed 1  envelope.demand -> envelope.reasons (CE), 1.48 ns logic, 5.11 ns routing
tw_burst_events seed 1  done_pop -> done_owed (LUT RAM write), 1.96 ns logic, 5.46 ns routing
```

## Top level

`/usr/bin/python3 -m pytest -q tests/test_top.py` (CI tier) passed on the working tree with the step 8 files, with the step 9 files, and on a copy of commit d90bd39 with the step 9 files: 5 passed, 15 skipped (full tier) each time, with the short case (680 checks, 42 lines of each polarization matched) and the faults case (477 checks, 20 lines each). Run with `-n 4` the same command failed at the build (4 errors, `c++: internal compiler error` and invalid precompiled headers), because every xdist worker builds into the one folder `build/top/top`. It passed without `-n`. `tests/test_review_cases.py` and `tests/test_control.py` passed (31 tests), and `tests/test_lint.py` passed.

## Not done or not met

- The 6,000 TRELLIS_COMB asked of the three units is not met, neither out of context (5,062) nor in the whole design (4,723 fewer packed TRELLIS_COMB, 4,938 fewer LUT-equivalents in the three units). The largest items left in burst timing are the echo number estimate (about 140), the walk multiplier (about 125) and the line time adder (about 100), and in the event glue the replaced-echo and owed-update counts (about 170 and 150).
- Two or more missing bursts declared at one burst start would hold its first echo longer than the echo FIFO allows. The overdue scan normally declares them a cycle earlier, but no testbench forces this case.
- The overdue time now uses the N of the set with which the subswath's schedule last moved on. It differs from the set active at the time only after a commit that changes N during a run, which no testbench covers.
- `tw_doppler` was not changed and not timed again.
- The full tier of the top-level testbench (`make -C tb/top toptest`) was not run. The units were not timed in the placed whole design.


# Control reset and 48-bit line window

`tw_control` gained the held chain settings (pitch, detection shift and
output offset of the last active grid) and reads the upper halves of A_lo
and A_hi in its envelope check. `tw_burst_timing` gained the flag that marks
a control reset, the drop of echoes while its chain is disabled, and two
48-bit window registers with their operand source. Both units were run with
`UNITS='tw_control tw_burst_timing' PARALLEL=1 tb/control/run_ooc.sh`, seed
1 only, on the main tree and on this RTL with the same tools.

| Unit            | TRELLIS_COMB before | after | TRELLIS_FF before | after | MHz before | after |
|-----------------|---------------------|-------|-------------------|-------|------------|-------|
| tw_control      | 1,941               | 1,914 | 1,218             | 1,321 | 151.9      | 148.4 |
| tw_burst_timing | 1,735               | 1,813 | 1,371             | 1,469 | 152.3      | 150.6 |

Both units still meet 120 MHz. The 103 flip-flops added to `tw_control` are
the 56 bits of held chain settings and the wider window operands of the
envelope check, and the 98 of `tw_burst_timing` are the two window registers
and two control bits. Seed 2 was not run, and the units were not timed in the
whole design.


# Registered head of the event order

In attempt 13 of the whole design (bf42096, `runs/pnr_timing_notes.md`)
the only failing dp_clock endpoints were the owed_reached flop of each
event unit, 14 LUT levels from the order queue's read pointer through the
LUT RAM, the slot flags of the head, head_focused and done_pop. Three
changes in `rtl/top/tw_burst_events.sv` take that read out of the clock
in which the unit decides:

- The head entry is a 159-bit register, loaded every clock from the LUT
  RAM at the read pointer. After a pop, a reset or a write into an empty
  queue the register is one entry behind for one clock (head_stale), and
  the head is not offered in that clock.
- The skip, lost and flushed flags of the head's slot are registered from
  the same read and the next state of the flags. An open of the same slot
  clears them in the last LUT, because it arrives late from burst timing.
- owed_reached no longer selects on done_pop. It is wrong in the clock
  after a pop, in which the head is stale and the focused event waits in
  the event register and holds the fence on its own. While the head is
  stale the fence also holds on done_valid and owed_reached, in case the
  next head is a burst whose updates are complete.

Each pop and each write into an empty queue costs the event order one
clock, so an event leaves one clock later than before.

## Proof

`tests/test_burst_events.py` proves with `yosys sat -seq 2` from any state
and any inputs that, one clock later, the head register equals the queue
entry at the read pointer unless head_stale is set, the registered flags
equal the flags of the head's slot, head_stale is set after a done pop,
and owed_reached equals the compare of the update count with the head
entry except in the clock after a pop that left the focused event waiting.
The proof is run against three planted wrong selects and must fail on each
(a match instead of a step compare on an update, head_stale without the
write into an empty queue, a skip flag from the current instead of the
next state), and it ended in `proof did fail` on each. The simulation checks of the unit hold the same three properties. The
bench `tb/top/tw_burst_events_tb.sv` drives every input at random for
200,000 clocks (6 focused and 3,759 missing events), and no check fires on
this RTL. Each of the three planted selects stops it with `$fatal`. All
eight tests of `tests/test_burst_events.py` passed in 31 s with `-n 4`.
Random inputs reach few focused events, because the owed counts are large,
so the bench checks the invariants and not the event order.

## Timing alone

The unit was run with `UNITS=tw_burst_events SEED=<seed> PARALLEL=1
tb/control/run_ooc.sh` (static placer, 120 MHz) on seeds 1 and 2, on this
RTL and on main at b05ed48 with the same tools. The frequencies and the
packed cells of seed 1 are given below.

| RTL          | Seed 1 MHz | Seed 2 MHz | TRELLIS_COMB | TRELLIS_FF | DPR16X4 |
|--------------|------------|------------|--------------|------------|---------|
| main b05ed48 | 92.44      | 86.94      | 964          | 344        | 72      |
| this RTL     | 152.37     | 151.47     | 1,099        | 505        | 72      |

```
main seed 1  order_read -> order_memory -> head_focused -> done_pop, update handshake -> owed_reached, 3.11 ns logic, 7.71 ns routing
main seed 2  the same path, 3.13 ns logic, 8.37 ns routing
seed 1       order_write -> order_room -> open_push -> slot_cut write address, 1.85 ns logic, 4.71 ns routing
seed 2       order_write -> order_count != 0 -> head_focused -> event_load -> event register CE, 2.07 ns logic, 4.53 ns routing
```

Both worst paths now start at the order count, which is formed from the
two pointers with a carry chain. The head register needs no second LUT RAM
read port, because it reads at the read pointer as the old head did.

## Attempt 13 with a shorter period

To see which paths follow the event unit, the attempt-13 SDFs of seeds 1
and 3 were analysed again with a local copy of `scripts/sta.py` in which
the dp_clock period was 3 ns shorter. Most event unit paths within 3 ns of
the limit start at the read pointer and pass the LUT RAM read and the head
flags, among them those into the focuser's interpolation queue (+0.83 and
+1.02 ns), into the event registers' enables (+1.23 to +2.28 ns) and into
the update count, so the change above removes them as well. The others
are the writes into the unit's LUT RAMs from burst timing and the focuser
(+2.65 to +2.92 ns) and the event registers into the mosaic's line
registers (+1.90 ns and more), which the change does not touch. The next
paths in dp_clock are outside the unit.

| Seed | Slack | Path |
|------|-------|------|
| 1 | +0.094 ns | u_control.address -> memory_read_address -> refused -> u_clocks.software_reset_chain_a (LSR), 9 levels |
| 1 | +0.108 ns | u_control.address -> refused -> staged_prf (CE), 130 endpoints, 9 levels |
| 1 | +0.327 ns | u_chain_b.sram -> u_chain_b.corner_turn (CE), 12 levels |
| 3 | +0.382 ns | u_chain_a.sram.row_fifo.write_state -> compressor.queue_pop -> factor_advance, 8 levels |
| 3 | +0.717 ns | u_chain_b.sram -> u_chain_b.corner_turn (CE), 13 levels |

With the event unit out of the way, attempt 13 would therefore reach about
90.8 MHz on seed 1 and 93.2 MHz on seed 3, on the control unit's host
register read and the compressor's queue pop. A new placement will move
these figures.

## Top level

`TW_TOP_JOBS=2 /usr/bin/python3 -m pytest -q tests/test_top.py` (CI tier)
passed on 145245c in 21.7 minutes: 5 passed and 16 full-tier cases
skipped, every line compared with the model. The later commits of this
work change only the formal checks, comments, the unit bench and this
record, so the simulated RTL is the same. `make lint` and
`tests/test_lint.py` (7 passed) are clean.

## Not done or not met

- The whole design was not placed and routed with this RTL, so the
  routed dp_clock figure and the next limits above are estimates from
  attempt 13.
- The full tier of the top-level testbench was not run.
- The one-clock bubble after each pop was not measured in the full-rate
  runs. It delays every event by one clock.
- The order count is still formed from the two pointers with a carry
  chain, and it starts both worst paths of the unit alone (6.6 ns).


# Estimates complete at the burst's last sample

`tw_doppler` chose between the stored estimates and the host centroid at
the first sample of a burst's column 0, from a per-subswath flag that the
angle unit set when it wrote block 31, up to about 405 clocks after the
previous burst's last sample. After a start the accumulator clear holds the
first burst back until the second is readable, so the second burst's reads
follow within 0.3 us and the flag was still clear. The flag and its epoch
are now set by the last sample of column 3,071. Every angle is written
within 410 clocks of its block's last sample, and the next burst of the
subswath looks that block up at least 190,464 clocks later.

The unit was run alone at the dp clock with
`FREQUENCY=90 UNITS=tw_doppler PARALLEL=1 tb/control/run_ooc.sh`, and with
`SEED=2`, on 0921f32 and on d74ce2c with the same tools. The figures are
given below.

| Seed | MHz before | MHz after | TRELLIS_COMB before | after | TRELLIS_FF before | after |
|------|------------|-----------|---------------------|-------|-------------------|-------|
| 1    | 146.8      | 167.1     | 1,373               | 1,381 | 1,304             | 1,288 |
| 2    | 162.9      | 169.0     | 1,373               | 1,381 | 1,304             | 1,288 |

```
before seed 1  earlier_q -> product_qq (MULT18X18D), 3.46 ns logic, 3.35 ns routing
before seed 2  vector_imag -> vector_real (LSR), full-scale test, 2.09 ns logic, 4.05 ns routing
after  seed 1  earlier_i -> product_qi (MULT18X18D), 3.46 ns logic, 2.52 ns routing
after  seed 2  estimates (DP16KD) -> centroid, 4.57 ns logic, 1.35 ns routing
```

The 16 flip-flops removed are the epoch of the block owner and of the
angle unit. No worst path touches the new enable. It is formed from the
column stream ports in about three LUT levels, as the burst start's is, and
paths from ports are not timed out of context, so its delay in the whole
design is checked only by the next place and route of the whole design,
which was not run here.

`/usr/bin/python3 -m pytest -q tests/test_control.py` passed on d74ce2c
(48 passed), and `/usr/bin/python3 -m pytest -q tests/test_top.py` (CI
tier) passed in 42.2 minutes beside other jobs, 6 passed and 22 full-tier
cases skipped. `make lint` and the `read_slang` check of the whole RTL are
clean. The full tier of the top-level testbench was not run, and no
top-level case was added that reads two bursts of one subswath without a
gap.

# Echo decision of burst timing registered ahead

In attempt 15 of the whole design (`runs/pnr.md`) seeds 3 and 4 missed
dp_clock in `tw_burst_timing`. The decision on a committed echo (the echo
index against the burst length, the burst and refusal compares and the
ring flush) fed the state register in the same clock, and with the
whole-design options (`-nowidelut -cmp2softlogic`) each compare became a
LUT tree, so the burst registers' enables and the step reset sat behind it.
The unit now registers the compares with the header in IDLE
(header_inside, header_same, header_refused), registers the first echo's
index test (index_fits) and the empty-window test (line_empty) a clock or
more before they are read, and loads the registers of the open burst under
the open handshake alone, because open_valid is high only in OPEN. The end
of the geometry read compares load_count with a constant. In simulation
the unit stops when a registered flag differs from the compare it replaces.
Every set of the burst testbench gives the same holds as before (330, 334,
328 and 776 clocks), so no echo moves by a clock.

The unit was run with `UNITS=tw_burst_timing PARALLEL=1 SEED=<seed>
tb/control/run_ooc.sh` (static placer, 120 MHz) on main at 0921f32 and on
this RTL. It was also synthesized with the options of `flow/synth.sh` (carry
map, `-nowidelut -cmp2softlogic`) and placed out of context on seed 1 with
the same nextpnr options, by a script kept outside the tree. The results
are given below.

| RTL     | Synthesis     | Seed | MHz    | TRELLIS_COMB | TRELLIS_FF | Worst path                                                          |
|---------|---------------|------|--------|--------------|------------|---------------------------------------------------------------------|
| 0921f32 | run_ooc.sh    | 1    | 144.03 | 1,869        | 1,474      | line -> empty-window compare -> window_lines LSR, 3.25 + 3.69 ns     |
| 0921f32 | run_ooc.sh    | 2    | 133.83 | 1,869        | 1,474      | line -> empty-window compare -> window_line_time CE, 3.14 + 4.33 ns  |
| 0921f32 | flow options  | 1    | 146.82 | 1,849        | 1,474      | acc -> missing_work LSR, 1.94 + 4.87 ns                              |
| this    | run_ooc.sh    | 1    | 146.18 | 1,879        | 1,480      | step -> step CE (program sequencer), 1.67 + 5.17 ns                  |
| this    | run_ooc.sh    | 2    | 152.72 | 1,879        | 1,480      | state -> operand LUT RAM write address, 1.60 + 4.95 ns               |
| this    | flow options  | 1    | 148.72 | 1,857        | 1,480      | state -> window_lines LSR, 1.94 + 4.78 ns                            |

A netlist walk of the flow-option netlists counts the LUT levels in front
of each register pin. The enables of the open burst's registers (the echo
descriptor, burst number, length and tag) fell from 3 to 2 levels, and the
state register's next value from 7 to 5 levels, with no compare of the
echo header left in it. Each of the two flag checks was seen to stop the
testbench once, on a copy that forms header_inside from the previous
header and on a copy that forms line_empty only in LOAD
(`test_control::test_flag_checks_fail_on_stale_flags`).

Not done: the whole design was not placed and routed with this RTL, so
the dp_clock figure of attempt 15 is not yet replaced. The out-of-context
runs hold no placement of the event glue, the corner turn or the
compressor, which drive open_ready, echo_ready and link_echo_valid into
this unit in the whole design.

## Script with the options of the whole-design flow

`tb/control/run_ooc.sh` now synthesizes with the steps of `flow/synth.sh`
(keep attributes, the project's carry map, `-nowidelut -cmp2softlogic`).
It was run on seed 1 at 120 MHz at the RTL of 0692477 (unchanged since)
with the script of the commit after 2d56aa2. Every unit passes.

| Unit            | Seed 1     | TRELLIS_COMB |
|-----------------|------------|--------------|
| tw_control      | 139.66 MHz | 1,864        |
| tw_burst_timing | 148.72 MHz | 1,857        |
| tw_burst_events | 141.38 MHz | 1,153        |
| tw_doppler      | 152.00 MHz | 1,386        |
