# Link reset that cuts an echo, and skipped bursts at one start

## Cut echo

A link-domain reset that cut an echo in its read left the samples already
taken in the range compressor, so the echo left as the compression of a
partial echo, and a first sample that the flush withdrew before its
transfer left burst timing waiting in PASS for any later echo. The
compressor now has an abort input, the zero completion flags every zero
sample and completes a withdrawn sample in the clock it is withdrawn, and
the range gate clears every bin of a flagged frame.

The top-level runs cut the last echo of subswath 1, cycle 0 (frame 127,
echo 1127) on link A, with chain A expected to match the model's cut case
and chain B the short case, each cut at the first echo of cycle 1 (257
frames per link).

| Run | Cut | Bench result | Lines A | Lines B |
|---|---|---|---|---|
| cut_first, first build | first sample offered | FAIL, 3,583 samples counted | 32 of 32 | 42 of 42 |
| cut_middle, first build | after 1,792 samples | FAIL, 3,583 samples counted | 32 of 32 | 42 of 42 |
| cut_last, first build | after 3,583 samples | FAIL, 7,167 samples, no abort seen | 32 of 32 | 42 of 42 |
| cut_first | first sample offered | PASS, 0 real samples, 3,584 in all | 32 of 32 | 42 of 42 |
| cut_middle | after 1,792 samples | PASS, 1,792 real samples, 3,584 in all | 32 of 32 | 42 of 42 |
| cut_middle, gate zeroing removed | after 1,792 samples | PASS, every bin zero | 32 of 32 | 42 of 42 |
| cut_middle | after 2,132 samples | PASS, 2,132 real samples, 3,584 in all | 32 of 32 | 42 of 42 |
| cut_last, gate zeroing removed | after 3,583 samples | FAIL, 2,666 of 3,072 bins not zero | 32 of 32 | 42 of 42 |
| cut_last | after 3,583 samples | PASS, 3,583 real samples, 3,584 in all | 32 of 32 | 42 of 42 |

The first build's failures were the bench's own count. It sampled the
handshake only from the falling edge after releasing the forced
echo_ready, so it missed the transfer in the edge right after the release,
and for the last sample it then counted on into the next echo. Every line
matched and all 3,072 bins of the cut echo were zero in all three runs. The
bench now samples the handshake in the clock of the release, and the
second build passed all three runs (831, 2,007 and 868 s of wall time, the
middle one beside two other simulations). A link A reset at frame 40
(reset_link_a, full tier) passed on the same RTL with chain B exact.

A copy of the design without the range gate's zeroing also passed the cut
after 1,792 samples. The cut echo carries its only target return in
samples 2,100 to 2,163, so its first 1,792 samples are zero and the cut
echo compresses to zero bins either way. The middle cut was moved to
sample 2,132, inside the return, where the design passed (853 s). The
lines do not show the cut echo either: replacing the whole echo by zeros
changes only its burst's replaced count in the model, no pixel code, and
the copy without the zeroing still matched every line on the cut after
3,583 samples. The bins check failed it there:

```
11523147 ns  FAIL  2666 of the 3,072 bins of the cut echo are not zero
```

The whole faults case (full tier, 663 frames on link A, with its skipped
burst and link loss) passed on the final RTL with 64 of 64 lines on each
polarization (1,526 s), as did the short and faults cases of the CI tier
(42 and 20 lines on each polarization).

```
11393432 ns  NOTE  echo 1127 of frame 127 held after 0 samples, link A reset
11523147 ns  NOTE  cut echo: 3,072 bins at echo index 63, 0 not zero
polarization 0: lines received 32, matched 32, relaxed 0, skipped 0, extra 0, ...
polarization 1: lines received 42, matched 42, relaxed 0, skipped 0, extra 0, ...
```

After the branch was moved onto the base with the 48-bit line window and
the control reset, the three cut runs passed again (750, 786 and 842 s),
with the same counts and lines, and so did the short and faults cases of
the CI tier (42 and 20 lines of each polarization). The whole faults case
and reset_link_a were not run again on that base. On the later base with
the flash controller only cut_first was run again, and it passed (895 s).

## Skipped bursts at one start

The burst timing testbench was built with real echoes (3,584 samples in
6,428 clocks) and a hold limit of 609 clocks, the time in which the link
fills the echo FIFO's 508 spare entries. The jump set skips cycles 1, 2 and
4 to 6 and lets the echo numbers jump, so that starts must declare two and
three skipped bursts themselves.

| Design | Set, stalls | Longest hold | Result |
|---|---|---|---|
| declarations ahead of the open | burst, 0 % | 349 | pass |
| declarations ahead of the open | jump, 0 % | 849 (two), 1,100 (three) | FAIL |
| declarations ahead of the open | jump, 30 % | 1,104 | FAIL, 8 holds over |
| declarations after the open | burst, 0 % and 30 % | 328, 329 | pass |
| declarations after the open | jump, 0 % and 30 % | 326, 329 | pass |

```
mismatch at clock 1646424: echo 200c0000000006e8 held 849 clocks, limit 609
mismatch at clock 3292243: echo 201c000000000ae8 held 1100 clocks, limit 609
```

The deferred declarations took 533 and 784 clocks after the open for two
and three bursts, inside the first echo. The overdue scan's declaration
took 263 clocks, so a start that meets one is held 593 clocks at most.

On the base with the 48-bit line window, whose load reads 19 words instead
of 17, the same runs gave first-echo holds of 328 to 332 clocks, deferred
loops of 533 and 784 to 787 clocks and a scan declaration of 265 clocks, so
the worst hold is 597 clocks, 12 below the bound. The control-reset set of
that base, built with real echoes and 30 % stalls, fails to declare its
skipped burst (3, 1) with or without these changes. It is not one of the
real-echo runs of test_control, and its cause was not examined.

## Not checked

The top-level runs do not show the estimator's skip in the lines, because
the bursts after a link reset use the host centroid. No run was made at
full rate with a cut, and the designs were not synthesized or placed after
these changes.
