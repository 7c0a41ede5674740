# Link A down at 14 kHz

## Cause

The full-rate runs lost and outage (`runs/fullrate.md`) stop the forwarded
clock of link A in cycle 1 and keep it stopped to the end or for 200 ms.
The link clock stops with it, so the link domain keeps every register as it
was, the trained flag included. The watchdog in dp declared the clock lost
and counted the loss (ERROR bit 4), but STATUS and the link_up input of burst
timing follow the synchronized trained flag, which stayed high. Burst timing
therefore never acted on the loss. The burst open at the stop stayed open,
and its entry stayed at the head of the ordered burst events. Bursts that
became overdue on the link-up rule were declared, but their missing events
queued behind that entry and no line closed.

The outage run then stalls for good. The missing entries may fill half of the
16-entry order queue, so the eighth declaration waits in burst timing for
room that never comes. Burst timing acts on a loss only when it is idle, so
when link A returned and retrained, the loss was never handled, no echo was
taken from the echo FIFO, and every later frame was dropped at the full FIFO
(ECHOES A 292, ERROR bit 6). This last step is read from the RTL and the
counters of the full-rate run, and was not simulated again.

A reproduction cut from the same stimuli shows the first steps. The signals
below were logged by a monitor bound into `tw_link_core`, `tw_burst_timing`
and `tw_burst_events` for these runs only (run lost_short, 14 kHz, N = 64,
link A stopped before frame 300).

```
23706020 ns  NOTE  link A stopped before frame 300
23706733 ns  u_chain_a.link.core   clock_lost 1 trained_seen 1 status_trained 1 read_valid 1
23915020 ns  FAIL  STATUS 0000033f 200 us after link A stopped, the link reads trained
29899267 ns  u_chain_a.timing      missing declared, estimate 1386
29899278 ns  u_chain_a.events      order_count 2
32000000 ns  FAIL  time-out after 32 ms: frames sent A 300 B 417, lines received 15 and 18
```

No event of chain A left after the stop, and link_up never fell. This run
used a first form of lost_short with 513 frames on link B, the same up to
frame 400.

## Fix

The link receiver now treats its synchronized trained flag as stale from a
clock loss until it has been seen low, which the restart of the link domain
ensures once the clock runs again. STATUS and link_up fall once no committed
entry is left in the echo FIFO, so the echo committed before the stop is
still passed on as part of its burst, as the model expects. With the fix the
same stimulus gives the sequence below (run outage_short, link A stopped
before frame 300 for 40 echoes).

```
23706733 ns  u_chain_a.link.core   clock_lost 1 trained_seen 1 status_trained 1 read_valid 1
23722387 ns  u_chain_a.link.core   clock_lost 1 trained_seen 1 status_trained 0 read_valid 0
23722410 ns  u_chain_a.timing      LOST burst_open 1 sub 0
23722421 ns  u_chain_a.timing      close drop missing 1
23915020 ns  NOTE  STATUS 0000033e 200 us after link A stopped
25328074 ns  u_chain_a.timing      missing declared, estimate 1322
26263020 ns  NOTE  link A started again
26563090 ns  u_chain_a.timing      link_up 1 estimate 1339
29754397 ns  u_chain_a.timing      waiting 0
```

The open burst is closed as missing 16 us after the stop, when the last
committed echo has left, the burst of subswath 1 is declared missing on the
link-down rule, and chain A rejoins at the first echo of subswath 2 (frame
384).

## Runs

Both stimuli come from `tb/fullrate/make_stimulus.py` (lost_short and
outage_short), with the densest grid of the N = 64 runs. The full tier of
`tests/test_top.py` runs them as `test_link_a_down`.

| Run | Design | Bench result | Lines A | Lines B | MISSING A | STATUS at the end |
|---|---|---|---|---|---|---|
| lost_short with 513 frames on link B, cut at 32 ms | before | FAIL, STATUS trained 200 us after the stop, time-out | 15 received | 18 received | no event left after the stop | not read |
| outage, full-rate stimulus cut at 31 ms | before | FAIL, STATUS trained 200 us after the stop, time-out | 15 received | 18 received | no event left after the stop | not read |
| lost_short | after | PASS, 337 checks | 21 of 21, 3 extra | 21 of 21 | 3 | 0000033e |
| outage_short | after | PASS, 349 checks | 18 of 18, 6 extra | 24 of 24 | 2 | 0000033f |

The rows after the fix come from the build with the monitor, before the
branch was moved onto the ring-flush and abort changes of burst timing. On
that base (26d5c94) `test_link_a_down` passed again for both runs without
the monitor, with the same counters and line counts (1,418 s of wall time
for the two runs side by side).

Lines received with a missing burst that the model has not yet declared
are extra, because the model declares a missing burst only when a later
burst of its subswath arrives. In outage_short chain A committed 365 of the
409 frames sent, the 44 frames 340 to 383 being skipped until the first echo
of subswath 2, and its 7 lines of subswath 2 include the 3 of the burst
after the rejoin, which the model focuses with the host centroid. Neither
run saw a CRC failure (CRC_FAILS 0 on both links). The two runs took 19 and
23 minutes of wall time for 33 and 38 ms.

The outage_short stimulus was not run on the old design. Its first check
after the stop is the same STATUS read as in the two runs before the fix,
which failed in both.

The whole faults case of the full tier (link A lost for 5 us in subswath
2, cycle 1, with CRC failures) passed on the same base as the link-down
tests, with 64 of 64 lines of each polarization (1,796 s).

The link testbench has a scenario 7 that stops the forwarded clock for good
while a committed echo is read. On the old link core it fails with the link
trained 100 us after the stop and at the end, and with the fix it passes and
the trained flag never falls while a committed entry is readable.

## Chain B

In the full-rate outage run link B failed the CRC of 3 frames while link A
was down, the first in frames 320 to 383. The first 31 ms of that run were
simulated again on the old design with the monitor above (frames 0 to 402 of
link B, with link A stopped before frame 292 as before). A monitor on the
CRC error and drop events of both framers reported none, so the failure was
not reproduced and its cause is not isolated. That monitor was not seen to
fire on a bad frame in these runs, and the lines of the failing burst leave
only at 32.9 ms, after the cut, so the line compare does not cover it. A
further monitor in every IDDRX2F model counted data edges inside the model's
60 ps setup or hold window, but printed only the first 20 of each lane, all
during the tap search, so it shows nothing about later edges. A run of the
harness sources of 16ab00f with the original registers was not a
reproduction either, because that bench has no outage time and restarted
link A after 5 us.

No path from link A into link B's capture, training or framing was found
in the design (separate clocks, resets and FIFOs, with the start sequence of
each link acting on its own primitives). Chain B's pace does depend on chain
A through the shared phase generator, Ethernet output and control block,
and so may the read timing of link B's echo FIFO, which was not examined.
In the bench, the two transmitter models and the capture models draw their
jitter and metastable bits from one random sequence, so stopping link A
changes every later draw of link B. Neither was shown to cause the failure.

## Not run

The full-rate runs lost and outage were not run again, so the 200 ms outage
and the rejoin after it are covered only by the 40-echo outage above, and
the stall of the order queue after eight declarations was not simulated.
The other scenarios of the full tier and the CI tier of the top level were
not run on this branch. On the final base (4e8c719) only lint and the link
testbench were run. The 256/64 mix is unchanged.
