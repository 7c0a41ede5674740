# Echo ring model check

The corner-turn protocol was checked with rumur 2025.02.02 (formal/ring.m,
`make -C formal ring`) before the corner turn was written.

## Runs

The first model (4 rows, 3 slots, identities modulo 4, queues of 2) kept
the SRAM word of every row after the row was freed. It was cut at 600 s with
137 million states explored and 4.7 million still queued. With 2 slots and
identities modulo 3 it still ran past 300 s. Marking the words of a freed row
undefined removed the stale data from the state, and the model then closed
in seconds. A read of a freed row is an error in that form, so no check was
lost.

| Configuration | States | Rules fired | Time | Result |
|---|---|---|---|---|
| design, SRAM reset on (2 slots) | 312,504 | 1,257,744 | 5 s | no error, liveness proved |
| design, SRAM reset off (2 slots) | 110,328 | 277,800 | 1 s | no error, liveness proved |
| design, SRAM reset on, 3 slots, identities modulo 4 | 3,052,560 | 13,580,592 | 65 s | no error |
| variant 1, rows freed at the last read issue | 3,391 | 9,150 | 0 s | "valid row read back unwritten" |
| variant 2, burst readable at its last write accepted | 218 | 369 | 0 s | "write into a row of a finished burst" |
| variant 3, dropped burst closed when its queued writes left | 107 | 153 | 0 s | "bin for a slot that is not open" |

The 3-slot run was made by hand with the sizes edited in a copy. The make
target runs the first two rows and the three variants.

## Counterexamples and decisions

Variant 3 is the rule as first written in the plan: a dropped burst's rows
are freed once its last tagged write has left the controller. Its trace is
five steps long. A burst opens with its first echo in the compressor, the
link is lost, the slot closes at once because no write is queued, and the
echo then arrives under a tag that is free. The corner turn cannot know from
the writes alone whether more bins will come, so the close message carries
the number of echoes committed to the compressor, and a slot closes only
when that many rows have arrived (ring rule 1).

Variant 2 opens a burst for reading when its last write enters the
controller queue. The model lets the read queue be served before that write,
and the write then lands in a row whose burst is being read. The corner turn
waits for the retired count of the controller instead (ring rule 2).

Variant 1 frees the rows when the last column read is issued. The read is
still queued when the rows are freed, and it returns a freed row. The rows
are freed when the last response has returned (ring rule 3).

An SRAM reset alone needed no rule of its own beyond rule 1. The flushed
bursts are closed by the close messages that the burst source sends anyway,
and their rows drain in order. The model showed that the burst source must
still send the committed count for the burst it drops at the flush.

## Rows taken echo by echo

The model above placed a burst on N free rows at its open, as the corner turn
did then. That rule made a 256-echo burst after 256 and 64 wait at its open
while the first burst was read, and the full-rate mix run lost echoes
(runs/fullrate.md). The model now opens a burst on any rows and lets a bin
take its row only when the bursts ahead of it leave room (ring rule 6), and
it reads a burst only when it is the oldest in the ring (ring rule 7). With 4
rows two bursts of 2 never overlap, so the ring was cut to 3 rows. The runs
below are from rumur 2025.02.02 at that size.

| Configuration | States | Rules fired | Time | Result |
|---|---|---|---|---|
| design, SRAM reset on (2 slots) | 159,030 | 639,684 | 4 s | no error, liveness proved |
| design, SRAM reset off (2 slots) | 58,338 | 144,486 | 2 s | no error, liveness proved |
| design, SRAM reset on, 3 slots, identities modulo 4 | 4,036,860 | 17,984,736 | 125 s | no error, liveness proved |
| variant 1, rows freed at the last read issue | 5,763 | 16,752 | 0 s | "valid row read back unwritten" |
| variant 2, burst readable at its last write accepted | 218 | 369 | 0 s | "write into a row of a finished burst" |
| variant 3, dropped burst closed when its queued writes left | 107 | 153 | 0 s | "bin for a slot that is not open" |
| variant 4, burst read before the bursts ahead are freed | 33,510 | 117,129 | 1 s | "column read returned another burst's row" |
| variant 5, row taken without waiting for room | 438 | 829 | 0 s | "row taken while another burst holds it" |

Variant 5 is the new rule without its wait. Its trace is five steps long. A
burst of 2 opens on rows 0 and 1, writes echo 0 and is dropped by a link loss
with its count of 1. The next burst of 2 opens on rows 2 and 0 at its echo 1,
whose bin takes row 0 while the dropped burst still holds it.

Variant 4 reads a burst as soon as it is written. In its trace the first
burst is dropped after writing row 0 and is not yet freed. The second burst,
on rows 2 and 0, writes echo 0 in row 2 and loses echo 1. It is read at
once, and the read of row 0 finds the row-valid bit and the word of the
dropped burst. The corner turn therefore starts a read only when the burst
is the oldest in the ring.

## Directed tests

Each counterexample is a directed test in tests/test_sram.py:
test_drop_with_rows_in_flight and test_drop_between_rows (variant 3),
test_read_right_after_last_write (variant 2), test_rows_reused_after_last_read
(variant 1), test_row_waits_for_its_room (variant 5), and
test_sram_reset_mid_traffic with test_access_in_first_cycle_after_reset for
the SRAM reset. Variant 4 has no failing test, for the reason given in
section "Verification" of the ring specification.

With rule 2 removed from a copy of the corner turn, the directed test for
variant 2 and the full-rate test still pass. The scan, the reader start and
the crossing to the controller take longer than a row write needs to leave
the controller behind its priority, so the rule is not shown by a failing
test in this testbench. It stays in the RTL because the model shows the
fault under other batch orders.

## Left out

The model has one word per row, one read per row, no mosaic queue, no
dp-side reset and no crossing delays. A drop that cuts a row in half is not
in the model, and it is covered only by test_drop_with_rows_in_flight.
