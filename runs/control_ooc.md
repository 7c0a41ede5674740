# Control units timed alone

The three control units (`tw_control`, `tw_burst_timing`, `tw_doppler`) were synthesized one at a time with yosys 0.69 (`read_slang`, `synth_ecp5`) and placed and routed out of context with nextpnr-ecp5 0.11 on the LFE5U-85F-8BG381 (`--out-of-context --placer static --freq 120`). The unit target is 120 MHz, a third above the 90 MHz dp clock. The command is `tb/control/run_ooc.sh build/control/ooc_runN`, with `SEED=2` for the second seed. Runs 1 to 5 used seed 1 only, and runs 6 to 8 both seeds. Run 8 is the current RTL.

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

The utilization of run 8 is given below from the nextpnr report. It is the same on both seeds. The budget column is the specification's estimate, in which one line covers burst timing, control and status together, and the estimator has its own line per chain.

| Unit                       | TRELLIS_COMB | TRELLIS_FF | EBR | MULT18 | Budget (LUT, EBR, MULT)             |
|----------------------------|--------------|------------|-----|--------|-------------------------------------|
| tw_control                 | 3,094        | 4,081      | 1   | 0      | 1,500, 2, 0 with both burst timings |
| tw_burst_timing, per chain | 4,890        | 3,109      | 0   | 0      | (in the line above)                 |
| tw_doppler, per chain      | 1,941        | 1,308      | 2   | 4      | 1,600, 2, 4                         |

## Cause and fix

Run 1 left every derived value combinational. In `tw_burst_timing` the path ran from the burst length through n_ctr, the centre echo, the 52-bit window numerator and its magnitude into the divider (15.4 ns). In `tw_control` it ran from the subswath index of the envelope check through the window width, the span and the 50-bit compare (11.5 ns). Both were cut into registered steps, which the sequencers wait for. The doppler unit was not routed in run 1, because the script stopped at the first failing unit. `wait -n || true` fixed that.

Runs 2 and 3 moved the worst paths to the load enables of the 313-bit geometry copy, which depended on the DECIDE outcome, and to the schedule comparison in ORDER (9.8 ns). The copy now loads in every DECIDE clock, and the comparisons are registered, with two settle clocks before ORDER. The CORDIC step was split into a registered shift and an add, which took `tw_doppler` from 120.0 to 154.6 MHz.

Run 5 found the largest area waste. Writes like `staged.subswath[region_subswath].walk <= data` into a packed array with a variable index were built as a shift and mask of the whole array. Writing them as a loop over constant indices took `tw_control` from 4,430 to 2,147 LUT4 in yosys (5,408 to 3,107 TRELLIS_COMB after packing). In `tw_burst_timing` the same rewrite, one subswath index for the geometry copy and one shared adder for the schedule took it from 4,142 to 3,195 LUT4 (5,870 to 4,851 TRELLIS_COMB). Run 6 registers the block RAM output once more, because its 4.26 ns clock-to-out left 3.5 ns for the read mux. Run 7 changed the geometry copy of `tw_burst_timing` without a timing aim, and its margin fell to 2 %. Its worst path ran from the divider remainder through the 32-bit zero test into the 53-bit rounding adder (8.2 ns). Run 8 registers the zero test one clock ahead.

The worst paths of run 8 are listed below.

```
tw_control      seed 1  address -> copy_word (LSR), 6.74 ns
tw_control      seed 2  envelope.reasons -> copy_word (LSR), 6.68 ns
tw_burst_timing seed 1  work_subswath -> next_cycle, 7.35 ns
tw_burst_timing seed 2  state -> next_cycle (CE), 7.75 ns
tw_doppler      seed 1  later_q -> product_qi (MULT18X18D input), 5.80 ns
tw_doppler      seed 2  angle_state -> estimate_epoch (CE), 6.12 ns
```

The script exits with an error when a unit's last timing line is not a pass. It was run once with `FREQUENCY=400 UNITS=tw_doppler`, and it reported `tw_doppler: no passing timing report` and exited with 1.

## Not done or not met

- Area is over the estimate. `tw_control` and two `tw_burst_timing` come to 12,874 TRELLIS_COMB against 1,500. Most of it is the 52-bit window arithmetic and the divider of each chain, the 313-bit geometry copy, the 370-bit burst records and the register file's 2,680 staging and active flip-flops with their envelope check. `tw_doppler` is 21 % over its 1,600. No further reduction was tried.
- Only two seeds were run, out of context, with no other unit placed beside these. The units have not been timed in the full design.
- The RTL was checked against the model in Verilator only. No Icarus run and no simulation after place and route were made.
