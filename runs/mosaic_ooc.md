<!-- ====================================================================== -->
<!-- mosaic_ooc.md : mosaic timed alone, out of context                     -->
<!-- ====================================================================== -->

# Mosaic timed alone

The mosaic (`tw_mosaic` with `tw_mosaic_line_out`, one chain) was synthesized with yosys 0.69 (`read_slang`, `synth_ecp5`) and placed and routed out of context with nextpnr-ecp5 0.11 on the LFE5U-85F-8BG381 (`--out-of-context --placer static --freq 120`). The unit target is 120 MHz, a third above the 90 MHz dp clock. The command is `tb/mosaic/run_ooc.sh build/mosaic/ooc_runN`, with `SEEDS="3 4"` for the last two seeds.

## Results

The runs are given below. Utilization is from the nextpnr report and is the same for every seed of a run. Run 14 is the current RTL.

| Run | Change before the run                                                   | Seed 1 (MHz) | Seed 2 (MHz) | TRELLIS_COMB | FF    |
|-----|-------------------------------------------------------------------------|--------------|--------------|--------------|-------|
| 1   | first version                                                           | 96.63        | 92.08        | 4,757        | 1,717 |
| 2   | stage B checks registered, deltas and keys in LUT RAM, event check state | 102.21       | 101.82       | 4,411        | 1,732 |
| 3   | checks formed for stage S and stage B apart, then selected              | 113.06       | 110.12       | 4,663        | 1,730 |
| 4   | match index by OR, pending reads counted, readout address registered    | 116.63       | 112.49       | 4,702        | 1,758 |
| 5   | port fields loaded on every free clock, slot by `% 21`                  | 97.76        | 96.28        | 4,779        | 1,754 |
| 6   | slot by a loop of compares                                              | 107.34       | 111.07       | 4,731        | 1,754 |
| 7   | slot by a table, code pipeline split                                    | 98.14        | 101.53       | 4,630        | 1,803 |
| 8   | line number folded in two stages                                        | 120.73       | 122.70       | 4,660        | 1,919 |
| 9   | output register on the line record RAM                                  | 120.93       | 119.22       | 4,669        | 1,960 |
| 10  | line advance one clock after the last zero write                        | 117.33       | 117.44       | 4,652        | 1,961 |
| 11  | slot by compare and subtract in its own stage                           | 127.81       | 121.40       | 4,711        | 1,956 |
| 12  | lint fixes                                                              | 126.15       | 128.29       | 4,743        | 1,956 |
| 13  | subswath registers written in a loop by index (taken back)              | 122.23       | 125.17       | 4,850        | 1,956 |
| 14  | stage B checks formed once, used from the second clock in stage B       | 130.28       | 128.45       | 4,519        | 1,957 |

Run 12 with seeds 3 and 4 gave 129.10 MHz and 121.76 MHz, and run 14 with seeds 3 and 4 gave 137.38 MHz and 135.61 MHz. All four seeds of run 14 meet 120 MHz, the worst with 8.4 MHz to spare. Run 14 uses 4 DP16KD (line buffer and line records), 64 LUT RAM cells and no multiplier.

```
seed 1: Info: Max frequency for clock 'clock': 130.28 MHz (PASS at 120.00 MHz)
seed 2: Info: Max frequency for clock 'clock': 128.45 MHz (PASS at 120.00 MHz)
seed 3: Info: Max frequency for clock 'clock': 137.38 MHz (PASS at 120.00 MHz)
seed 4: Info: Max frequency for clock 'clock': 135.61 MHz (PASS at 120.00 MHz)
seed 1: next_line -> b_fits, 2.76 ns logic, 4.91 ns routing
seed 2: next_line -> readout_subswath, 2.55 ns logic, 5.24 ns routing
```

## Cause and fix

Run 1 failed on the slot check of stage B. The subswath mux of next_line, a 32-bit subtract and the compare drove b_move, and b_move enables every stage register. The checks were registered from the line that stage B holds after the edge (run 2), which is safe because next_line only grows and close_line changes only while the pipeline is empty. In run 2 the check register fed its own select through b_move, so run 3 forms the checks for both candidates and selects after the subtractors.

Runs 3 and 4 then showed the table compare (a priority encoder after the 16 compares) and the request port (pointer compare, turn, source select, data mux). The index became an OR of the matches, which is exact because at most one open entry holds a key, and the pending read count, the readout address and the line buffer credit became registers.

Runs 5 to 7 went backwards on the slot arithmetic. A `% 21` became a divider, a loop of compares became a priority chain, and a table let yosys move the address register behind the ROM, which put the fold adders and the table in one clock. Run 8 split the fold into two stages and run 11 forms the remainder by compare and subtract in its own stage. Run 7 also split the code pipeline (leading one, then the three bits below it).

Run 14 forms the stage B checks once, from the update that stage B holds, and lets the update act on them from its second clock in the stage. Stage C takes two clocks per update, so the throughput is unchanged, and the second set of subtractors and the select went away.

Run 8 showed the block RAM clock-to-out of the line records (4.1 ns) followed by the replaced-echo adder, and run 9 adds the RAM output register with one wait state in the event and readout engines. Run 10 moved the line advance one clock after the last zero write, and the readout starts no line in that clock.

A bug was found while the timing changed. The new stage of the code pipeline in run 7 had no reset, and with random initial values (`--x-initial unique`) it wrote a code into the line buffer before the first line. The testbench failed on column 0 of the first line and the reset was added.

## Not done or not met

- TRELLIS_COMB is 4,519 against the estimate of 2,200, about twice. Cutting parts out in synthesis alone (run 12 RTL) gave their share: the stage B checks for two candidate lines took about 600 LUT4 and 94 CCU2C, of which run 14 saved about 180 LUT4 and 95 CCU2C, and the 16-entry compare takes about 460 LUT4. The rest is mostly the 32-bit line numbers and 48-bit line times of four subswaths with their muxes, adders and compares. Writing the subswath registers in a loop by index (run 13) gave no gain and was taken back. Narrower line offsets per subswath were not tried.
- Only the unit alone was timed, with no other logic placed beside it, and no simulation after place and route was run.

# Area cut for the whole-design fit

The whole design packs to 94,445 TRELLIS_COMB against the 83,640 of the LFE5U-85F, so the mosaic was cut toward 1,900 TRELLIS_COMB per chain with the ports unchanged. Each step was synthesized alone (`synth_ecp5 -abc9`), counted with `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --pack-only`, and passed tests/test_mosaic.py in a copy of the tree before it was moved in. Timing used seeds 1 and 2 side by side (`--placer static --freq 120`).

## Cause and fix

Before the cut the unit packed 2,991 LUT4, 459 CCU2C and 64 DPR16X4. The 32-bit line compare (`earlier`) was used eight times and took 128 CCU2C: four times in the readout pick, and once each for the late check, the end of an event window and the start and finish of an event. The per-subswath registers (next line, close line, line time, next slot) were each written from two places under different subswath indices, so every bit of every subswath had a multiplexer of its own. The event engine also repeated the fits and stuck checks of stage B.

Step 1 gives each per-subswath field one write per clock. The line advance and the first event of a subswath share that write, and an event is taken only when no line advance follows in the next clock. The event engine runs only while the pipeline is empty, so it keeps its line in b_line and its subswath in b_subswath and uses the registered checks of stage B. The readout pick tests next_line != close_line, which is exact because next_line never passes close_line. The testbench now checks that invariant on every clock.

Step 2 tests the slot bound (line - next_line < 42) as a zero top of 26 bits and a 6-bit compare. The compare of the whole difference against a constant had cost a second carry chain of 15 CCU2C.

Step 3 keeps the two queued headers in registers. In LUT RAM they took 27 DPR16X4, which cost more than the 106 LUTs of the two-way read multiplexer.

## Results

The packed counts and the timing of each step are given below. Step 0 is run 14 above.

| Step | Change                                                   | LUT4  | CCU2C | DPR16X4 | FF    | TRELLIS_COMB | Seed 1 (MHz) | Seed 2 (MHz) |
|------|----------------------------------------------------------|-------|-------|---------|-------|--------------|--------------|--------------|
| 0    | before                                                   | 2,991 | 459   | 64      | 1,957 | 4,519        | 130.28       | 128.45       |
| 1    | one write per subswath field, shared checks, pick by !=  | 2,561 | 364   | 64      | 1,925 | 3,875        | not run      | not run      |
| 2    | slot bound by zero top and 6-bit compare                 | 2,191 | 351   | 64      | 1,925 | 3,479        | 131.34       | 138.41       |
| 3    | queued headers in registers                              | 2,277 | 351   | 37      | 2,137 | 3,403        | 137.99       | 133.64       |

The cut is 1,116 TRELLIS_COMB per chain out of context, for no block RAM. The DP16KD count stays at 4. The line compare is left in four places (64 CCU2C): the late check, the end of the window, and the start and finish of an event.

```
seed 1: Info: Max frequency for clock 'clock': 137.99 MHz (PASS at 120.00 MHz)
seed 2: Info: Max frequency for clock 'clock': 133.64 MHz (PASS at 120.00 MHz)
Info: 	        TRELLIS_COMB:    3403/  83640     4%
Info: 	          TRELLIS_FF:    2137/  83640     2%
```

The changes below were tried on top of step 3 and taken back, because each packed larger.

| Change                                                                   | TRELLIS_COMB |
|--------------------------------------------------------------------------|--------------|
| readout reads shared by header and advance, one start and finish compare | 3,472        |
| readout reads shared by header and advance only                          | 3,446        |
| slot j mod 42 from a table of the 256 folded values                      | 3,945        |
| event_state recoded by synthesis (one-hot, binary)                       | 3,461, 3,453 |

To find where the rest goes, parts were cut out of a copy and the unit was packed again. The 16-entry key compare with the merge path behind it takes 646 TRELLIS_COMB, the log code pipeline 201 and the header queue 90.

An event now waits one clock at its start, and the first event of a subswath one clock at its slot, when a line advance is due. The six cases of tests/test_mosaic.py were run on the RTL before and after the cut with the same stimulus and seeds, and every case gave the same clock count and the same hazard counters (for example merges 1,437 in 1,386,362 clocks, and 304 lines in 3,435,066 clocks with 2,247,653 slot stalls). Step 3 was also run with `tb/mosaic/run_ooc.sh`, which gave the same counts and frequencies as the table.

The new invariant check was run once on a broken copy in which the start of a subswath set close_line one line below its first line. All six tests of tests/test_mosaic.py failed on it with `tw_mosaic_tb: next line 15 passed close line 14` (the slot case gave line 60 and 59).

## Not met or not run

- The unit reaches 3,403 TRELLIS_COMB against the target of 1,900. Most of the rest is the 16-entry compare and merge path, the four line compares, the 48-bit line times with their adder, and the log code. Fewer table entries would cost mosaic throughput and were not tried.
- The cut was measured out of context only. No whole-design synthesis was run, so the share that reaches the packed design is not known.
- tests/test_mosaic.py gives 6 passed, and tests/test_lint.py gives 7 passed. Of the top-level tests only `test_short_case` of tests/test_top.py was run, and it passed. No simulation after place and route was run.

# Missing first burst

The mosaic now starts a subswath at its first event, focused or missing, and the flags of subswaths that had taken updates went away. The unit was timed alone before and after with `tb/mosaic/run_ooc.sh` (seeds 1 and 2, 120 MHz). The run before is the RTL of the ring flush and the write confirmation, which had not been timed alone.

| RTL    | Seed 1 (MHz) | Seed 2 (MHz) | TRELLIS_COMB | FF    | DP16KD | LUT RAM |
|--------|--------------|--------------|--------------|-------|--------|---------|
| before | 126.74       | 126.84       | 3,809        | 2,226 | 4      | 37      |
| after  | 134.05       | 133.28       | 3,727        | 2,221 | 4      | 37      |

```
seed 1: Info: Max frequency for clock 'clock': 134.05 MHz (PASS at 120.00 MHz)
seed 2: Info: Max frequency for clock 'clock': 133.28 MHz (PASS at 120.00 MHz)
before, seed 1: head_pointer -> reads_issued CE, 2.12 ns logic, 5.76 ns routing
after, seed 1:  read_column -> flight_room, 2.91 ns logic, 4.55 ns routing
after, seed 2:  b_subswath -> close_line CE, 2.45 ns logic, 5.05 ns routing
```

Both seeds meet 120 MHz with 13 MHz to spare. The change removes 82 TRELLIS_COMB and 5 flip-flops. The worst path before passes the drain flags, whose update lost its ignored-event term, but whether the gain comes from that or from placement was not examined. Seeds 3 and 4 were not run, and the unit was not timed beside other logic.
