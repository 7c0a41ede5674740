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
