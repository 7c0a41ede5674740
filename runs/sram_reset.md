<!-- ====================================================================== -->
<!-- sram_reset.md : SRAM reset alone with mosaic reads in flight           -->
<!-- ====================================================================== -->

# SRAM reset with mosaic reads in flight

The full-tier scenarios `reads_sram_a` and `reads_sram_b` of tests/test_top.py run the short case whole and force the SRAM reset of one chain for 2 us from the first dp clock after frame 40 in which that chain's mosaic has a read of its table and at least two reads in flight. The bench counts the mosaic's reads at its ports until sram_ready returns, and the count left is the number of reads that the reset lost. It then needs lines flagged missing, a later line with looks and no missing burst in a flagged subswath, and the other polarization exact. Each run was built with Verilator 5.046 on this machine, two build jobs, and the times are wall-clock times with up to four simulations side by side.

## Before the fix

On the tree of 16ab00f with the new bench, both runs hung. The mosaic lost three reads and its in-flight table waited for them, so the chain sent no further line.

```
6950882 ns  NOTE  sram_a forced with 2 mosaic reads in flight
6953053 ns  NOTE  sram_a reset lost 3 mosaic reads
30000000 ns  FAIL  time-out after 30 ms: frames sent A 389 B 389, lines received 0 and 40
```

`reads_sram_b` gave the same with the polarizations exchanged (lines received 40 and 0). These two runs used a time-out of 30 ms instead of the scenario's 150 ms, to end the hang sooner.

## First fix, and what it showed

The mosaic was made to repair its accesses on the ring flush (table emptied, line in readout read and zeroed again, events only after confirmed write-backs, words zeroed only after their reads return). Both runs then got past the reset and stopped at the first line of subswath 2 whose only burst started after the reset:

```
21882764 ns  FAIL  polarization 0 subswath 2 line 11 column 1: code 00, expected 1e
```

The flush had cut a column in the focuser. Its context and its phase generator rotations then stood in front of every later column. The flush now drops the corner turn's output sample and holds the focuser, the centroid estimator and the chain's phase generator context in reset while ring_flush is high.

The runs then went on to 32.9 ms and stopped at line 17 of subswath 0, whose only burst was the first of its subswath after the rejoin:

```
32919988 ns  FAIL  polarization 0 subswath 0 line 17 column 0: code 28, expected 29
```

That burst is focused with the host's centroid, because the rejoin starts a new chain epoch, while the reference run used the estimate of the burst that the reset dropped. The header matched, so the bench compared codes. This is the specified outcome of a rejoin, and the bench now accepts a relaxed line with the model's header within `+nearest_codes` codes.

## Result

The runs below were made on the tree of commit 799ef2b with the bench of 2981c14, and with `+nearest_codes=255` so that the largest difference would be reported instead of stopping the run. The limit of 32 in tests/test_top.py was set from these figures. The fence-read change of 4598c0f came after them.

| Run          | Reads lost | Lines (reset chain) | Flagged missing | Rejoined | Within the limit | Largest difference | Other polarization | Time   |
|--------------|------------|---------------------|-----------------|----------|------------------|--------------------|--------------------|--------|
| reads_sram_a | 2          | 117 of 128 expected | 16              | 16       | 96               | 22 codes           | 128 of 128 matched | 2307 s |
| reads_sram_b | 2          | 117 of 128 expected | 16              | 16       | 96               | 23 codes           | 128 of 128 matched | 2314 s |

```
6950882 ns  NOTE  sram_a reset lost 2 mosaic reads
counter MISSING          A 2 B 0
counter LINES            A 117 B 128
polarization 0 after the SRAM reset: 16 lines flagged missing, 16 lines rejoined, 96 lines within 255 codes, largest difference 22
PASS tw_top_tb 1744 checks
```

The whole short and faults cases passed on the tree of a72592a and 799ef2b (128 of 128 and 64 of 64 lines per polarization, 2781 s and 1939 s).

The bench counts a relaxed line within the limit as near, not as matched, so the reset chain shows 0 lines matched even where a line is exact. The limit is loose: a centroid change moved codes by up to 23, and the focuser fault of the first fix differed by 30 codes in the first column it was seen in.

## Fence read

The existing full-tier scenario reset_sram_a (SOFT_RESET bit 4, cut at the first echo of subswath 2) then failed on the tree of 799ef2b, with no line wrong but one error from each SRAM model, SRAM B included:

```
tw_nobl_sram_model: ERROR 16718268245 read of address 1a17ff with its write in flight
```

The fence read took the word at the table's issue pointer, which a write-back may just have written. After 4598c0f the fence reads a word past the 42 slots of subswath 0, which only the clear writes, and reset_sram_a and reset_sram_b passed (11 and 21 lines matched, 0 model errors, 505 s and 511 s).

## Not run

On the final tree (4598c0f with the bench of 2981c14) reset_sram_a and reset_sram_b of the full tier and the short and faults runs of the default tier (cut at the first echo of subswath 0, cycle 1) were run before this record was written, and passed (short 42 of 42 and faults 20 of 20 lines per polarization, 782 s and 642 s). The SRAM-reset runs with reads in flight were then repeated on the final tree with the limit of 32 and passed (1866 s and 1848 s, figures as in the table above). The whole short and faults cases and the other resets of the full tier were run on the earlier trees named above and not repeated. The stand-in runs were not run on this branch. Every run above has the assertions of the focuser compiled in (--assert), and none fired.
