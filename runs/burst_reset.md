# Overdue burst lost at a control reset

## 1 Cause

The control-reset set of the burst timing testbench skips the burst of
subswath 3 in cycle 1 (first echo 1,448, N = 64), so it is overdue once the
echo number estimate reaches 1,448 + 64 + 2 = 1,514 with the link up. The
control reset follows echo 1,596. At the reset the model declares every
burst that is overdue by the last good echo (1,596), this one included.
Built with real echoes (`-GECHO_CLOCKS=6428 -GECHO_SAMPLES=3584`) and run
with 30 % stalls, the RTL at 2d56aa2 never declared it.

```
mismatch at clock 8371301: missing burst 1 never declared: 300000001000000120000002110ffffff4800000000001d0018000000000000000000f69d0303b600000080000000
mismatch at clock 8371301: 1 missing, expected 2
FAIL 4 errors
```

A monitor bound into `tw_burst_timing` for these runs only, kept outside
the tree, logged the lines below (clocks counted from time zero).

```
30 % stalls, 2d56aa2
trace 3304786: DECIDE echo 1514, estimate 1514
trace 3857876: LOST at control reset, estimate 1597, missing_due(3) seen 138332 times, 53 of them in IDLE, 84 echo boundaries since overdue, longest IDLE 7 clocks
no stalls, 2d56aa2
trace 3307836: missing declared (scan), estimate 1514
trace 3837524: LOST at control reset, estimate 1596, ... longest IDLE 2843 clocks
```

The scan found the burst due from echo 1,514 on, 84 echoes before the reset,
but was never trusted when it did. The quiet count was reloaded to 7 in
every state other than IDLE and counted down only in IDLE, so a declaration
needed eight IDLE clocks in a row. With both the echo valid and the ready
stalled 30 % of the time, a real echo takes 6,600 to 7,000 clocks against
the 6,428 of an echo period. The bench then falls behind its schedule and
presents each echo within a few clocks of the one before, and IDLE never
lasted more than 7 clocks. Without stalls the gap is 2,843 clocks, and in
the default build (8 samples in 40 clocks) about 30.

The RTL is at fault. The specification makes the set of missing bursts that
of the model and lets only the time of a declaration differ, and its control
reset table says that a burst already overdue was declared before the reset.
It sets no minimum gap between echoes, and echoes that follow one another
closely are a normal case at the echo FIFO after the compressor has been
stalled (`doc/spec/budgets.rst`, "Burst start hold"). The model and the
testbench's expectation are correct. The difference of known issue 18
(last good echo against running estimate) is not involved, because both
numbers passed 1,514 long before the reset.

## 2 Fix

Passing or dropping an echo changes neither the schedule nor the step of
the estimate, so the quiet count now also runs down in PASS and DROP. A due
subswath is held in a flag until IDLE takes it, because the scan names one
subswath a clock and IDLE may last only a clock or two. IDLE takes the flag
in the first clock in which no first sample waits, which the two header
entries of the echo reader give between every two echoes. The priority of
an arriving first echo over a declaration is unchanged.

## 3 Results

The results before and after the fix are given below. The simulations use
the vectors of `tb/control/make_vectors.py`, with `+hold_limit=609`.

| Run                                          | 2d56aa2                 | b4b906e                        |
|----------------------------------------------|-------------------------|--------------------------------|
| reset set, real echoes, 30 % stalls          | FAIL, 1 of 2 missing    | PASS, 2 missing, hold 331      |
| reset set, real echoes, no stalls            | PASS, hold 328          | PASS, hold 328                 |
| short case, real echoes, 0 and 30 % stalls   | PASS, hold 330 and 331  | PASS, hold 330 and 332         |
| jump set, real echoes, 0 and 30 % stalls     | PASS, hold 328 and 332  | PASS, hold 328 and 331         |

An echo of the open burst can now wait for a declaration. The monitor
measured 264 to 268 clocks for such echoes in the jump set and 266 clocks
for echo 1,514 in the reset set, both with 30 % stalls. In the jump set
the scan now declares the skipped bursts of the other subswaths one per
echo boundary, where the starts declared them before, and the testbench
matches the missing bursts in any order.

The unit was timed alone with `UNITS=tw_burst_timing PARALLEL=1 SEED=1`
and `SEED=2` (yosys 0.69, nextpnr-ecp5 0.11.1, static placer, 120 MHz) on
both RTLs, with two versions of `tb/control/run_ooc.sh`. The script of
2d56aa2 runs plain `synth_ecp5 -abc9`. The script of main at ef0ed74
synthesizes with the steps of `flow/synth.sh` (`-nowidelut
-cmp2softlogic` and the carry map). The results are given below, each from
a copy of `rtl/`, `flow/` and the script, all on the same day.

| Script  | RTL     | Seed 1 MHz | Seed 2 MHz | TRELLIS_COMB | TRELLIS_FF |
|---------|---------|------------|------------|--------------|------------|
| 2d56aa2 | 2d56aa2 | 146.18     | 152.72     | 1,879        | 1,480      |
| 2d56aa2 | b4b906e | 157.11     | 159.39     | 1,875        | 1,483      |
| ef0ed74 | 2d56aa2 | 148.72     | 147.06     | 1,857        | 1,480      |
| ef0ed74 | b4b906e | 143.80     | 145.56     | 1,859        | 1,483      |

The fix adds three flip-flops. The spread between the seeds is placement
noise, and no worst path ends in the changed logic.

```
2d56aa2 script, b4b906e seed 1  excess -> line DI, 2.98 ns logic, 3.44 ns routing
2d56aa2 script, b4b906e seed 2  step -> file_memory write address, 1.30 ns logic, 4.99 ns routing
ef0ed74 script, b4b906e seed 1  state -> product_low CE, 1.48 ns logic, 5.48 ns routing
ef0ed74 script, b4b906e seed 2  step -> file_memory write address, 1.66 ns logic, 5.24 ns routing
```

`test_control::test_control_reset_with_real_echoes` failed at 30 % stalls
on 2d56aa2 and passes on b4b906e.
`test_control::test_reset_set_fails_with_the_scan_quiet_outside_idle`
builds a copy with the old quiet rule and requires that test's run to fail.
`tests/test_control.py` and `tests/test_burst_events.py` passed on
b4b906e (68 passed, `pytest -n 2`, 4.0 minutes).

## 4 Not checked

- The whole design was not synthesized, placed or routed with this RTL, and
  `tests/test_top.py` was not run.
- No testbench presents the next first sample in the clock after a last
  sample, which would still hold a declaration off. The echo reader cannot
  do so, because two header entries lie between echoes.
- A control reset that arrives during the echo in which a burst becomes
  overdue still leaves that burst undeclared, because the loss is taken at
  the echo boundary ahead of the declaration, while the model declares it
  (known issue 18).

## Outcome in the whole design

The whole design was placed and routed with this repair and the MDIO
buffer (`runs/pnr.md`, attempt 17, 8d226bd) and closed timing on no seed,
so both were reverted. The RTL is again that of 0692477, and the reset set
with real echoes and 30 % stalls is kept in test_control as a strict
expected failure (README known issue 28).
