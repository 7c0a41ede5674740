<!-- ====================================================================== -->
<!-- murphi_mosaic.md : model check of the mosaic read-modify-write pipeline -->
<!-- ====================================================================== -->

# Mosaic pipeline model check

The model is formal/mosaic.m, run with rumur v2025.02.02 by `make -C formal mosaic` (`--deadlock-detection off --threads 2`, C compiled with `cc -O2 -mcx16`). One rule instance is one dp clock for one choice of the environment (64 instances), and one more rule is the chain reset. The size is 2 columns, 2 slots, 3 lines, 2 bursts of 2 updates, a table of 2 entries, a controller queue of 2 and a response pipe of 2, with a wait of at most 2 clocks (`DELAY`) and a clear of 5 writes. Variants 2 and 3 and one design run use a wait of 3 clocks and a clear of 6 writes. A state is about 290 bits. formal/README.rst lists what the model holds and leaves out.

## Results

The last run of the target is given below. It passed, in 8 minutes 28 seconds for all nine models. The state counts of a failing variant change from run to run, because the two threads stop at the first error that either finds.

| Model                                 | States  | Rules fired | Time  | Result                                                            |
|---------------------------------------|---------|-------------|-------|-------------------------------------------------------------------|
| design                                | 310,136 | 19,976,459  | 149 s | no error, liveness holds                                          |
| design without reset                  | 127,755 | 8,176,320   | 67 s  | no error, liveness holds                                          |
| design, DELAY 3, without reset        | 283,060 | 18,115,840  | 149 s | no error, liveness holds                                          |
| variant 1                             | 74,521  | 4,168,279   | 7 s   | line does not hold exactly the sum of its updates (41 clocks)     |
| variant 2, DELAY 3, clear of 6        | 111,164 | 5,990,119   | 11 s  | line does not hold exactly the sum of its updates (44 clocks)     |
| variant 3, DELAY 3, clear of 6        | 499,803 | 30,807,326  | 59 s  | line does not hold exactly the sum of its updates (47 clocks)     |
| variant 4                             | 15,794  | 952,315     | 2 s   | line does not hold exactly the sum of its updates (34 clocks)     |
| variant 5                             | 3,958   | 188,178     | 0 s   | response of a read from before the reset was taken (15 clocks)    |
| variant 6                             | 13,831  | 781,758     | 2 s   | line uses a slot before the readout of its old line completed (27 clocks) |

A copy whose drain mark never latches was also run once to show that the liveness property can fail. It reported `liveness property "every line leaves" violated` after 48,406 states.

## Counterexamples and the tests made from them

Each variant weakens one rule of section "Mosaic pipeline", and its trace became a directed case of tests/test_mosaic.py. The RTL counterpart of each variant was then planted in a copy of the tree (`TW_MOSAIC_SOURCE=<copy> pytest tests/test_mosaic.py`), and the cases below failed on it.

| Variant | Weakened rule                                   | Directed case                                                        | Cases failed by the planted RTL fault                       |
|---------|-------------------------------------------------|----------------------------------------------------------------------|-------------------------------------------------------------|
| 1       | stage C merges without checking the entry again | test_write_back_races (repeats 0 to 8 apart, short latency)          | merges, races, slots, reset (data mismatch)                 |
| 2       | write-back formed while stage C merges into it  | test_write_back_races                                                | merges, races, reset (data mismatch)                        |
| 3       | update moves into stage C while C acts          | test_back_to_back_without_stalls (repeats 0 apart)                   | five of six cases (data mismatch)                           |
| 4       | readout does not wait for the drain mark        | test_readout_waits_for_the_last_updates (last updates on columns 0 to 3, latency up to 80) | that case (a low column read before its last update), and merges on its count of drain waits |
| 5       | clear ends one write early                      | test_reset_in_mid_traffic (reset with reads in flight)               | reset, with responses taken while clearing (error bit 2)    |
| 6       | no slot rule                                    | test_slot_reuse_under_line_stalls (line stream held until the focuser waits 3,000 clocks) | slots (a word of a new line holding an old line's sum) |

## Runs that decided something

The first design run (234,891 states, 97 s) ended the clear only when no request from before the reset was left in the controller, a guard that stood for the length of the real clear. A variant without the guard passed as well, because the clear then ended one clock after its last write. When the model was made to end the clear on the clock of its last write, as the RTL does, the design failed after 3,350 states: a response of a read issued before the reset arrived after a clear of 4 writes and was taken for a table read. The guard was removed and the clear made a parameter. At this size 4 writes fail and 5 pass, and 6 are needed once a response may wait 3 clocks. The RTL clears 524,288 words, and its specification states that the responses of reads from before a reset must arrive before the clear ends.

A seventh variant put new reads ahead of write-backs at the request port. It passed at this size (243,097 states), because the window needs the port register blocked for two clocks while an update to the same word arrives, so it was not kept. The rule stays in the RTL and the specification.

The RTL testbench then showed that readout, which had priority over new table reads, held the table off for a whole line, so the focuser stalled for thousands of clocks on every line. Readout and new reads now take turns, in the RTL and in the model. Timing closure then registered the slot check of stage B, added a check state to the event engine and moved the line advance one clock after the last zero write. The model took all three. After that variant 3 stopped failing at DELAY 2. The slower event engine lets the responses of a burst return before the next burst can fill the table. Variant 3 fails at DELAY 3 with a clear of 6 writes, where the design passed with the reset (643,722 states, 286 s).

The last timing change lets an update in stage B act on its checks from its second clock in the stage. Variant 2 then passed at DELAY 2 (310,136 states), and the design at DELAY 3 with the reset grew to 755,485 states and 332 s, past five minutes. Variants 2 and 3 are now run at DELAY 3 with the reset, where both fail, and the design at DELAY 3 is run without the reset.

| Change                                      | Before                                      | After                                             |
|---------------------------------------------|---------------------------------------------|---------------------------------------------------|
| clear ends with its last write              | guarded, 234,891 states, pass               | 4 writes fail after 3,350 states, 5 pass          |
| readout and new reads take turns            | readout first, focuser stalled per line     | both progress, 294,930 states, pass               |
| registered checks and event check state     | variant 3 fails at DELAY 2                  | variant 3 passes at DELAY 2, fails at 3           |
| checks used from the second clock in B      | variant 2 fails at DELAY 2                  | variant 2 passes at DELAY 2, fails at 3           |
| same, design at DELAY 3 with the reset      | 643,722 states, 286 s                       | 755,485 states, 332 s, run without the reset now  |

## Ring flush and write confirmation

The mosaic now repairs its accesses when an SRAM reset flushes the ring, takes an event only when its write-backs are confirmed by a later read (a fence read where none follows), zeroes a readout word only after its read returns, and gives readout two requests for every table read. The model took all four. The confirmation is held as the reads in flight and, for each target, the responses still due. A rule "ring flush" empties the controller's queue and response pipe, repairs the mosaic and restarts the focuser, and the lines of a burst dropped while it was focused are exempt from the data check. The runs below used one thread (`THREADS=1`).

The last run of the target passed in 8 minutes 6 seconds. Its figures are given below, with the runs outside the target that decided the sizes.

| Model                                            | States    | Time       | Result                                                        |
|--------------------------------------------------|-----------|------------|---------------------------------------------------------------|
| design with the chain reset                      | 181,098   | 150 s      | no error, liveness holds                                      |
| design without reset                             | 74,569    | 89 s       | no error, liveness holds                                      |
| design, DELAY 3, clear of 6, without reset       | 105,438   | 134 s      | no error, liveness holds                                      |
| ring flush alone, DELAY 1, bursts of one update  | 38,098    | 34 s       | no error, liveness holds                                      |
| variant 1, bursts of three updates, no reset     | 10,907    | 2 s        | line does not hold exactly the sum of its updates             |
| variant 2, bursts of three updates, no reset     | 13,500    | 3 s        | line does not hold exactly the sum of its updates             |
| variant 5                                        | 3,431     | 1 s        | response of a read from before the reset was taken            |
| variant 6                                        | 5,848     | 1 s        | line uses a slot before the readout of its old line completed |
| variant 7, flush size                            | 3,325     | 1 s        | line does not hold exactly the sum of its updates             |
| variant 8, flush size                            | 11,620    | 3 s        | line does not hold exactly the sum of its updates             |
| outside the target: ring flush alone, DELAY 2    | 630,000 explored | over 300 s | no error while exploring, liveness proof not finished |
| outside the target: reset and flush, DELAY 2     | 1,410,000 explored | over 600 s | no error while exploring, liveness proof not finished |
| outside the target: design, bursts of three      | 440,000 explored | over 300 s | no error while exploring, not finished              |
| outside the target: variant 1, DELAY 2 and 3     |           |            | passes (DELAY 3 not finished in 300 s)                        |
| outside the target: variants 2 and 3, DELAY 3    | 260,000 explored | over 300 s | no error found                                       |
| outside the target: variant 3, bursts of three   | 900,000 explored | over 300 s | no error found                                       |
| outside the target: variant 4                    |           |            | passes                                                        |

Because an event now waits for the write-backs of its burst, the updates of the next burst never meet an entry of the last one, and the merge races of variants 1 to 3 need three updates to one word within a burst. Variants 1 and 2 fail that way, but the design at that size did not finish in five minutes (440,000 states explored with no error). Variant 3 was not made to fail at a size that runs in time. Variant 4 passes because the drain mark is always reached when an event ends. Variants 3 and 4 stay in the model and are no longer run by the target, and tests/test_mosaic.py keeps their directed cases. Variants 7 and 8 have RTL counterparts, and a copy of the RTL with each fails the flush cases of tests/test_mosaic.py.

## Missing first burst

The design and its reference started a subswath only at a focused event, unless the subswath had taken updates since reset, so a missing event that came first was ignored. The specification wants the first line of a subswath to be j_lo of its first burst, focused or missing. Both parts of the model now start the subswath at its first event, and the touched flag is gone. The start state with a missing first burst (`first_missing`) covers the case at every size of the target.

A copy of the model with the old rule in the design and the new reference, run without the reset at the size of the target, failed with `line out of order` after 1,834 states. The target then passed in 8 minutes 48 seconds with two threads. Its figures are given below.

| Model                                            | States before | States after | Time after | Result after                |
|--------------------------------------------------|---------------|--------------|------------|-----------------------------|
| design with the chain reset                      | 181,098       | 186,762      | 135 s      | no error, liveness holds    |
| design without reset                             | 74,569        | 79,553       | 90 s       | no error, liveness holds    |
| design, DELAY 3, clear of 6, without reset       | 105,438       | 112,685      | 139 s      | no error, liveness holds    |
| ring flush alone, DELAY 1, bursts of one update  | 38,098        | 40,772       | 34 s       | no error, liveness holds    |
| variants 1, 2, 5, 6, 7 and 8                     |               |              | 0 to 3 s   | each fails as before        |

## Not checked

The model has 2 slots, 2 table entries and 3 lines, and one chain reset or one ring flush per run, never both at once. Saturation at 36 bits, the fold and slot stages, the block RAM latency of the line records and the readout limit of 47 reads are not in it and are covered by the RTL testbench only. The delay bound of the controller is an assumption of the model, and the RTL relies on it through the length of the clear.
