<!-- ====================================================================== -->
<!-- phasegen_ooc.md : phase generator timing and area, out of context      -->
<!-- ====================================================================== -->

# Phase generator timed alone

The phase generator (`tw_phasegen`, both chains and the shared reciprocal) was synthesized with yosys 0.69 (`read_slang`, `synth_ecp5`) and placed and routed out of context with nextpnr-ecp5 0.11 on the LFE5U-85F-8BG381 (`--out-of-context --placer static --freq 90`), seeds 1 and 2 side by side. The unit target is 120 MHz, a third above the 90 MHz dp clock. The command is `tb/phasegen/run_ooc.sh build/phasegen/ooc_runN`.

## Results

The figures of the three runs are given below. Utilization is from the nextpnr report and is the same for both seeds of a run.

| Run | RTL                                   | Fmax seed 1 | Fmax seed 2 | TRELLIS_COMB | FF    | EBR | MULT18 | LUT RAM |
|-----|---------------------------------------|-------------|-------------|--------------|-------|-----|--------|---------|
| 1   | first version, F held in 48 bits      | 102.8 MHz   | 100.2 MHz   | 4,619        | 4,792 | 5   | 9      | 62      |
| 2   | step held as G = F / 2                | 101.7 MHz   | 98.7 MHz    | 4,628        | 4,804 | 5   | 9      | 62      |
| 3   | seed ROM output registered            | 146.1 MHz   | 147.6 MHz   | 4,625        | 4,883 | 5   | 9      | 62      |

Run 3 is the current RTL and meets 120 MHz on both seeds with about 26 MHz to spare.

## Cause and fix

In runs 1 and 2 the worst path went from the seed ROM output through the multiplier of the Newton step (`rate.seed_table` to `rate.excess_low`, 9.7 ns to 10.1 ns). The EBR clock-to-out and the MULT18X18D did not fit one clock. Run 3 adds one register stage after the ROM, so the shared rate pipeline is 17 clocks long. A chain still takes one request every 31 clocks, so 64-echo columns still stream without a gap.

The change from run 1 to run 2 was a correctness fix, not a timing change. Halving a 48-bit F loses its top bit, so the odd sample could be off by half a cycle. The generator now holds G = F / 2 in 48 bits and adds 2G to the phase. The unit test that compares the recurrence with f m + c m^2 found this, and the model changed with the RTL.

The accumulators were split into 24-bit halves from run 1 on, so they never were the worst path. In run 3 the worst path is the column-start loop (radix-4 digit select and 48-bit add):

```
Info: Max frequency for clock 'clk': 146.13 MHz (PASS at 90.00 MHz)
Info:   clk-to-q  0.40  0.40 Source chains[0].context_unit.step_TRELLIS_FF_Q_1.Q
Info:      logic  0.35  5.59 Source chains[0].context_unit.linear_..._CCU2C_S1_8$CCU2_COMB1.F
seed 1: chains[0].context_unit.step -> chains[0].context_unit.centroid_term, 6.84 ns
seed 2: chains[1].context_unit.step -> chains[1].context_unit.centroid_term, 6.77 ns
```

## Not done or not met

- TRELLIS_COMB is 4,625 against the 4,500 LUT estimate, 3 % over. The flip-flop count (4,883) is high because every stage carries c(r) and the rate pipeline carries K. Both can be cut, which was not tried.
- Only two seeds were run, out of context, with no other unit placed beside the generator. The placement next to the range compressors and their DSP columns has not been timed.
- No simulation after place and route was run. The RTL was checked against the model in Verilator only, with no Icarus run.

# Area cut for the whole-design fit

The whole design does not fit the LFE5U-85F, and the generator was cut toward
3,000 LUT-equivalents and 3,000 flip-flops. LUT-equivalents are LUT4 plus two
per CCU2C plus six per TRELLIS_DPR16X4. The flow is the same as above with
`synth_ecp5 -abc9`, which the whole-design flow uses, and `run_ooc.sh` now
passes that option. Every step passed tests/test_phasegen.py (14 cases,
including the bit-exact comparison with the model under stalls and a chain
reset, and the stream without gaps) before it was moved into rtl/phasegen/.

The steps and their cells are given below. Fmax is after routing, seeds 1 and
2, where a step was placed and routed.

| Step | Change                                                        | LUT4  | CCU2C | DPR16X4 | LUT-eq | FF    | Fmax s1 | Fmax s2 |
|------|---------------------------------------------------------------|-------|-------|---------|--------|-------|---------|---------|
| 0    | run 3 RTL                                                     | 2,269 | 875   | 62      | 4,391  | 4,883 | 146.1   | 147.6   |
| 1    | request fields read from the chain, rate queued at issue      | 2,282 | 875   | 62      | 4,404  | 3,983 | 127.3   | 141.6   |
| 2    | P0 formed as u (c u - f), no f u accumulator                  | 1,896 | 781   | 62      | 3,830  | 3,791 | not run | not run |
| 3    | pending register removed, index rounding folded into P0       | 1,890 | 757   | 62      | 3,776  | 3,479 | not run | not run |
| 4    | one tripling adder, start values read at the first pair, odd offset formed a stage earlier | 1,990 | 709 | 62 | 3,780 | 3,047 | 144.9 | 148.2 |
| 5    | 12-bit delay stage before the table address removed           | 1,986 | 709   | 62      | 3,776  | 2,993 | 139.4   | 143.3   |

The figures of step 5 from the nextpnr report are below.

```
Info:           TRELLIS_FF:    2993/  83640     3%
Info: Max frequency for clock 'clk': 139.39 MHz (PASS at 90.00 MHz)    seed 1
Info: Max frequency for clock 'clk': 143.29 MHz (PASS at 90.00 MHz)    seed 2
seed 1: rate.chain[1] -> rate.bin select -> rate.offset_high
```

## Cause and fix

Most flip-flops carried values that never change during their trip. The
rate pipeline carried K for 12 stages and R0 for 3, although the requesting
chain holds them in its request registers until the rate returns. They are
now read there, by the chain tag of the stage. Each chain carried c(r)
through six stages into its output queue. It is now written into a separate
16-entry queue at issue, at the slot that the pair reaches five clocks
later, which is free because fewer than 16 pairs are in flight or queued.
The pending register duplicated the start registers, so a finished column
now waits in the start registers, with the same 31-clock request loop.

Most adders were in the column start. P0 = c u^2 - f u is now formed as
u (c u - f), so the f u pass and its tripled operand are gone, and the one
tripling adder serves c in the first pass and c u - f in the second. The
second pass starts from 2^27, which adds 2^35 to P0 and turns the rounded
table index into bits 47 to 36, so both 12-bit rounding adders are gone.

The worst path of seed 1 moved to the select of the request fields in front
of the range multiplier (rate.chain to offset_high). Seed 2 still ends in the
column start.

## Not met or not run

- The LUT-equivalents reach 3,776 out of context against the 3,000 target,
  so the target is missed. The whole-design table in runs/whole_synthesis.md
  gives 3,746 for step 0 in context against 4,391 here, all of the
  difference in LUT4. If the 615 LUT-equivalents cut here carry over, the
  in-context figure is about 3,130, still over. This was not checked with a
  whole-design synthesis.
- The flip-flop target is met (2,993).
- A column of one pair now leaves one idle clock after it, because a column
  never loads in the clock after its first pair issues. Such columns are
  outside the specification's burst lengths and are not in the test vectors.
- The latency of the first transfer was not measured directly. The stream
  vectors of test_rtl_streams_without_gaps (60 columns per chain, no gaps)
  finish in 1,959 cycles against 1,961 before, which matches the two clocks
  taken out of the path, so the section now gives 37 clocks instead of 39.
- Steps 2 and 3 were not placed and routed on their own.
