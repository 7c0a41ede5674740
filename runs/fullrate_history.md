<!-- ====================================================================== -->
<!-- fullrate_history.md : earlier full-rate runs and what followed         -->
<!-- ====================================================================== -->

# Full-rate runs, history

runs/fullrate.md is rewritten by the report step of every full-rate run, so
the runs that it replaced are kept here.

## Harness a7d4707-dirty, before the SRAM board

The three runs (n256, n129, refused) were made with the SRAM models wired
straight to the pins. Every line left within 10.63 ms, but each run lost one
echo per link to a CRC failure at the receiver, which the harness reported
as its first failure.

```
84912200 ns  FAIL  CRC_FAILS A reads 1, 0 frames carry a wrong CRC
84912200 ns  FAIL  ECHOES A reads 1024, 1025 good frames were sent
```

The counters do not say which frame failed, and the cause was not found.

## Harness 3fa975c, with the SRAM board

The same three runs were made again with tb/top/tw_top_board.sv between the
design and the SRAM models (3.5 ns out, 4.0 ns back, 0.5 ns skew). All three
passed: no CRC failure, no dropped echo, every due line left, the worst
latency 10.62 ms (n256), 5.50 ms (n129) and 3.31 ms (refused). The earlier
CRC failure did not recur. Between the two harness revisions the top level,
several units and the testbench changed, the link receiver did not, and no
run isolated which change removed the failure, so its cause stays unknown.

| Run     | a7d4707-dirty                   | 3fa975c            |
|---------|---------------------------------|--------------------|
| n256    | failed, 1 CRC failure per link  | passed, 10.62 ms   |
| n129    | failed, 1 CRC failure per link  | passed, 5.50 ms    |
| refused | failed, 1 CRC failure on link B | passed, 3.31 ms    |

## Harness 6c84ae3, after the area cuts and the SRAM deselect cycle

The three runs were repeated on the RTL of 6c84ae3, which carries this
round's area cuts and the deselect cycle between a write and a following
read. All three passed again, with no CRC failure, no dropped echo and no
DQ overlap at the SRAM model (187,793 and 187,644 write-to-read turns in
the refused run, each spaced by the deselect cycle). The worst line latency
rose slightly, from 10.62 to 10.78 ms (n256), 5.50 to 5.58 ms (n129) and
3.31 to 3.32 ms (refused), from the longer burst start of burst timing and
the deselect cycles.

## Harness d94d29d, with register copies of the enables and resets

The three runs were repeated on the RTL of d94d29d, in which the range
compressor's pipeline enable and the dp-domain resets are built as one
flip-flop copy per unit. The copies are identical registers, and the runs
gave the same figures as 6c84ae3: all three passed, no dropped echo, no CRC
failure, worst line latency 10.78 ms (n256), 5.58 ms (n129) and 3.32 ms
(refused). Each run took about 61 minutes of wall time, three side by side.

## Harness d27ff28, with the focuser's products in the multiplier blocks

The three runs were repeated on the RTL of d27ff28, in which the focuser's
operand and product registers are those of MULT18X18D (the behavioural
branch in simulation, with the same two registers). All three passed with
the figures of d94d29d: no dropped echo, no CRC failure, worst line latency
10.78 ms (n256), 5.58 ms (n129) and 3.32 ms (refused). The full tier of the
top-level testbench at the same revision gave 19 passed and the strict
expected failure of the control reset, in 56.7 minutes.

## Harness 768aec4, with the TXC output cell without reset

The three runs and the full tier were repeated on the RTL of 768aec4, whose
TXC output cell no longer takes eth_tx_reset. All three runs passed with
the same figures (no dropped echo, no CRC failure, worst line latency
10.78 ms, 5.58 ms and 3.32 ms), and the full tier gave 19 passed and the
strict expected failure of the control reset, in 66 minutes beside the
place-and-route runs.

## Harness 481a674, densest grids and link A down, on the RTL of 16ab00f

The harness was built before its commit, so runs/fullrate.md names it
16ab00f-dirty. Its bench and stimulus are those of 481a674. The three runs
above were replaced by seven, each on the densest grid that
the envelope accepts at 14 kHz, with every line of both polarizations
compared bit for bit with model.chain and the SRAM accesses counted by
class at the controller ports: N = 256, 129, 65 and 64, a 256/64 mix, link
A down for 200 ms and link A down for good. The record of 768aec4 used
grids of a pitch of 128 echoes, compared no line and counted only CE# at
the pins.

The shake-out found three faults of the harness. The model declares the
bursts of a long outage missing all at once when the link returns and then
holds more than 42 lines open, so make_stimulus.py closes lines after every
missing burst, as the design does on its time-outs, and collects the lines
of a link that stays down up to the last cycle sent. A detection shift of 8
with an offset of 40 left most codes below 45, and the runs use 4 and 20.
The frame limit of the harness was raised to 4,096 for the outage run.
After the runs, the outage stimulus was found to leave the link loss out of
the model's echo list, so the model's lines of A after the loss were wrong.
The expected lines were written again with the loss in place. Link A's
frames and the 15 lines that chain A sent, all before the loss, are the
same in both, so the run was not repeated.

| Run     | 768aec4 record               | This harness                                   |
|---------|------------------------------|------------------------------------------------|
| n256    | passed, 10.78 ms, pitch 128  | passed, 11.67 ms, pitch 64.53, 97.1 M/s        |
| n129    | passed, 5.58 ms, pitch 128   | passed, 6.00 ms, pitch 66.59, 96.1 M/s         |
| n64     | refused run, pitch 128       | passed, 3.51 ms, pitch 71.26, 96.1 M/s         |
| n65     | not run                      | passed, 4.03 ms, pitch 71.11, 96.7 M/s         |
| mix     | not run                      | failed, 68 echoes lost per link                |
| lost    | not run                      | failed, 25 lines of A never left               |
| outage  | not run                      | failed, A does not rejoin, 3 CRC failures on B |

The mix, lost and outage runs fail on the design, as listed in the README
known issues. The runs took 30 to 100 minutes each beside other jobs, four
at a time, and the outage run over three hours.

## Harness 0692477, rows taken echo by echo, and the CRC failure at N = 256

At 0692477 the mix, lost, n129, n64 and n65 runs pass (`runs/fullrate.md`),
and n256 again lost one echo of link A to a CRC failure (CRC_FAILS A 1,
lines 1 to 16 of subswath 0 carry a replaced echo), as at 4e8c719. A
harness built with bound monitors (kept outside the tree) saved the words
of the failing frame and timed every lane edge of link A against its
capture clock. The failing frame is frame 80 of link A, and it differs from
the sent frame in one bit (word 4,365, bit 4, lane 0). Training had centred
every lane (lane 0 at tap 90 of a 59-tap eye from tap 61), and the only
sample inside the model's 60 ps window after training was that bit, with
the data edge 45 ps before the clock edge.

```
8018488781  link_a.lane_pads[0] = 0, lane 2 changes at the same time
8018489599  lanes[0] DELAYF input A = 0 (818 ps after the pad)
8018491949  IDDRX2F D = 0, 2,350 ps later as set by tap 90
8018491994  ECLK edge, D changed 45 ps before it: random bit
```

On every other edge the DELAYF input changes in the same picosecond as the
transmitter's pad. Here lanes 2 and 0 had equal delays once jitter was
added (90 + 30 and 150 - 30 ps), so the serializer wrote lane 0 after a
zero delay, and under Verilator `--timing` that write reached the design
only at the next event of the simulation, 818 ps later. The failure is the
bench's, not the design's. The serializer of `tb/top/tw_top_link_tx.sv`
now writes lane edges that fall in one picosecond without a delay between
them. The same coincidence can explain the earlier single CRC failures of
a7d4707-dirty and of the outage run at 16ab00f, which were not
reproduced with the monitors.

## Harness bdbfc63, corrected transmitter

The n256 and outage runs were built from bdbfc63 (RTL of 0692477, the
transmitter that writes lane edges of one picosecond without a delay) and
run side by side beside other work. Both passed, with no CRC failure on
either link.

| Run    | Outcome | Lines matched (A and B) | CRC_FAILS A, B | MISSING A, B | Worst latency | Wall time |
|--------|---------|-------------------------|----------------|--------------|---------------|-----------|
| n256   | passed  | 64 and 64 of 64 and 64  | 0, 0           | 0, 0         | 11.63 ms      | 47 min    |
| outage | passed  | 191 and 191 of 191 and 191 | 0, 0        | 45, 0        | 3.55 ms       | 101 min   |

```
n256:   counter CRC_FAILS        A 0 B 0
n256:   PASS tw_top_tb 668 checks
outage: counter MISSING          A 45 B 0
outage: register ERROR 00000010
outage: PASS tw_top_tb 1691 checks
```

The outage run at 16ab00f had failed the CRC of 3 frames of link B while
link A was down. None failed here, which agrees with the bench fault found
at N = 256 as its cause, although that run was not repeated with the old
transmitter to show it.

## Harness 429e12e, all seven runs

All seven runs were rebuilt and run side by side at harness 429e12e (RTL
of 0692477, the corrected transmitter, the top-level build split at 2,000
statements with its runtime library at -O2). Every run passed with no CRC
failure on either link (`runs/fullrate.md`). The outage run took 88
minutes (46.9 us of simulated time per second) and N = 256 36 minutes of
CPU time.
