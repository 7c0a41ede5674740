<!-- fullrate.md : full-rate run record, written by tb/fullrate/report.py -->

# Full-rate runs

Each run drives the whole top level in Verilator from tb/top/tw_top_tb.sv with +full_rate. Both links send frames every 10,714 link clocks (14 kHz) across four subswaths, the host configures the design over UDP, and every image line of both polarizations is compared bit for bit with the lines of model.chain. The harness waits until every expected line has left, or 60 ms after the last frame at most. The runs are built and started by `make fullrate` (tb/fullrate), and this record is rewritten by its report step. The harness was built from revision 16ab00f-dirty (a -dirty suffix marks uncommitted changes).

The outcome of each run is given below, with the lines matched, the worst line latency against the limit of 50 ms and the SRAM accesses at the pins of chains A and B.

| Run    | Outcome | Lines matched (A and B of expected) | Worst latency (ms) | SRAM at pins (M/s) |
|--------|---------|-------------------------------------|--------------------|--------------------|
| n256   | passed  | 64 and 64 of 64 and 64              | 11.67              | 97.07 and 97.10    |
| n64    | passed  | 28 and 28 of 28 and 28              | 3.51               | 96.05 and 96.05    |
| mix    | failed  | 13 and 13 of 18 and 18              | 10.22              | 93.35 and 93.40    |
| n65    | passed  | 29 and 29 of 29 and 29              | 4.03               | 96.66 and 96.69    |
| n129   | passed  | 30 and 30 of 30 and 30              | 6.00               | 96.06 and 96.09    |
| outage | failed  | 15 and 170 of 191 and 191           | 3.51               | 7.02 and 95.74     |
| lost   | failed  | 32 and 57 of 57 and 57              | 3.51               | 56.49 and 96.11    |

## Findings

The first failure of each run is given below.

| Run    | First failure                                                                                             |
|--------|-----------------------------------------------------------------------------------------------------------|
| n256   | none                                                                                                      |
| n64    | none                                                                                                      |
| mix    | polarization 1 subswath 2 line 0: looks 1 missing 0 replaced 68 version 1 echo 0, expected 1 0 0 1 0      |
| n65    | none                                                                                                      |
| n129   | none                                                                                                      |
| outage | polarization 1 subswath 1 line 6: looks 1 missing 0 replaced 1 version 1 echo 1282, expected 1 0 0 1 1282 |
| lost   | 25 and 0 expected lines outstanding 60 ms after the last frame                                            |

## Run n256

The run sends 1025 echoes on link A and 1025 on link B at 14000 Hz with N = 256, a cycle of 1024 echoes. The grid pitch is 64.528 echoes, the smallest at which every subswath accepts a line window of one cycle, and each window is then the widest that the mosaic rate accepts at that pitch. A pitch one step (2^-16 echoes) smaller is refused.

The envelope of each subswath is given below. The mosaic rate share is the left side of the rate check over its right side, and the slot share is W + C 2^16 over 42 P.

| Subswath | N   | Window W (echoes) | Mosaic rate (M/s) | Share of 11 M/s | Open lines | Share of 42 slots |
|----------|-----|-------------------|-------------------|-----------------|------------|-------------------|
| 0        | 256 | 1024.00           | 11.0000           | 99.999999 %     | 32         | 75.6 %            |
| 1        | 256 | 1024.00           | 11.0000           | 99.999999 %     | 32         | 75.6 %            |
| 2        | 256 | 1024.00           | 11.0000           | 99.999999 %     | 32         | 75.6 %            |
| 3        | 256 | 1024.00           | 11.0000           | 99.999999 %     | 32         | 75.6 %            |

The harness passed without a failure line.

ERROR read 00000000 at the end.

The figures of each chain are given below. Dropped echoes are the frames sent less ECHOES and the echoes that a rejoining chain must skip until the first echo of a burst. Every frame is sent with a good CRC, so a CRC failure is a dropped echo as well. Lines matched are the model's lines received with the same header and codes. Extra lines left after the model's last line of their subswath and are not compared.

| Chain | Echoes sent | Skipped at rejoin | Dropped | CRC failures | Ring peak  | BURSTS | MISSING | Lines expected | Matched | Extra | Worst latency (ms) | Over 50 ms |
|-------|-------------|-------------------|---------|--------------|------------|--------|---------|----------------|---------|-------|--------------------|------------|
| A     | 1025        | 0                 | 0       | 0            | 512 of 512 | 4      | 0       | 64             | 64      | 0     | 11.665             | 0          |
| B     | 1025        | 0                 | 0       | 0            | 512 of 512 | 4      | 0       | 64             | 64      | 0     | 11.665             | 0          |

The SRAM accesses of each chain are given below in M/s, averaged over 54.0 ms from the first echo of the second burst to the end of the last frame on link B. The classes are requests taken at the controller's ports, and the pins count clocks with CE# low. The efficiency is the pin rate over the 150 M/s of the clock, and the margin is taken against the 105 M/s that the specification allows at 70 % (the budget needs 97 M/s). The peak is the busiest 18.3 ms (one burst of 256 echoes) at the pins, and busy efficiency is the share of accesses among the clocks in which work waited.

| Chain | Row writes | Column reads | Mosaic reads | Mosaic writes | Sum at ports | At pins | Efficiency | Margin to 105 M/s | Peak burst | Busy efficiency |
|-------|------------|--------------|--------------|---------------|--------------|---------|------------|-------------------|------------|-----------------|
| A     | 43.01      | 43.20        | 5.43         | 5.43          | 97.07        | 97.07   | 64.7 %     | 7.93 (7.6 %)      | 97.16      | 80.0 %          |
| B     | 43.05      | 43.19        | 5.43         | 5.43          | 97.10        | 97.10   | 64.7 %     | 7.90 (7.5 %)      | 97.20      | 79.9 %          |

The lines that left are summarized below by subswath. The latency runs from the end of the last echo of the line's last burst on the link to the end of the line's last fragment on RGMII. Where that burst was missed, its last echo is taken at the time it arrived on the other link (last column).

| Pol. | Subswath | Lines | Line numbers | Looks  | No look | With missing bursts | Worst latency (ms) | Worst from a missed burst (ms) |
|------|----------|-------|--------------|--------|---------|---------------------|--------------------|--------------------------------|
| A    | 0        | 16    | 1 to 16      | 1 to 1 | 0       | 0                   | 11.665             | -                              |
| A    | 1        | 16    | 5 to 20      | 1 to 1 | 0       | 0                   | 11.664             | -                              |
| A    | 2        | 16    | 9 to 24      | 1 to 1 | 0       | 0                   | 11.663             | -                              |
| A    | 3        | 16    | 13 to 28     | 1 to 1 | 0       | 0                   | 9.984              | -                              |
| B    | 0        | 16    | 1 to 16      | 1 to 1 | 0       | 0                   | 11.663             | -                              |
| B    | 1        | 16    | 5 to 20      | 1 to 1 | 0       | 0                   | 11.665             | -                              |
| B    | 2        | 16    | 9 to 24      | 1 to 1 | 0       | 0                   | 11.663             | -                              |
| B    | 3        | 16    | 13 to 28     | 1 to 1 | 0       | 0                   | 9.984              | -                              |

## Run n64

The run sends 513 echoes on link A and 513 on link B at 14000 Hz with N = 64, a cycle of 256 echoes. The grid pitch is 71.264 echoes, the smallest at which every subswath accepts a line window of one cycle, and each window is then the widest that the mosaic rate accepts at that pitch. A pitch one step (2^-16 echoes) smaller is refused. Before the traffic, two grids are committed and must be refused, leaving the densest grid active: a pitch of 8.00000 echoes (87.3600051 M/s, 8 reasons) and a pitch of 71.26428 echoes (11.0000018 M/s, 4 reasons).

The envelope of each subswath is given below. The mosaic rate share is the left side of the rate check over its right side, and the slot share is W + C 2^16 over 42 P.

| Subswath | N  | Window W (echoes) | Mosaic rate (M/s) | Share of 11 M/s | Open lines | Share of 42 slots |
|----------|----|-------------------|-------------------|-----------------|------------|-------------------|
| 0        | 64 | 256.00            | 11.0000           | 99.999998 %     | 8          | 17.1 %            |
| 1        | 64 | 256.00            | 11.0000           | 99.999998 %     | 8          | 17.1 %            |
| 2        | 64 | 256.00            | 11.0000           | 99.999998 %     | 8          | 17.1 %            |
| 3        | 64 | 256.00            | 11.0000           | 99.999998 %     | 8          | 17.1 %            |

The harness passed without a failure line.

ERROR read 00000000 at the end.

The refused commits left these registers: ERROR 00000002, ENVELOPE 0000000f.

The figures of each chain are given below. Dropped echoes are the frames sent less ECHOES and the echoes that a rejoining chain must skip until the first echo of a burst. Every frame is sent with a good CRC, so a CRC failure is a dropped echo as well. Lines matched are the model's lines received with the same header and codes. Extra lines left after the model's last line of their subswath and are not compared.

| Chain | Echoes sent | Skipped at rejoin | Dropped | CRC failures | Ring peak  | BURSTS | MISSING | Lines expected | Matched | Extra | Worst latency (ms) | Over 50 ms |
|-------|-------------|-------------------|---------|--------------|------------|--------|---------|----------------|---------|-------|--------------------|------------|
| A     | 513         | 0                 | 0       | 0            | 128 of 512 | 8      | 0       | 28             | 28      | 0     | 3.515              | 0          |
| B     | 513         | 0                 | 0       | 0            | 128 of 512 | 8      | 0       | 28             | 28      | 0     | 3.508              | 0          |

The SRAM accesses of each chain are given below in M/s, averaged over 31.5 ms from the first echo of the second burst to the end of the last frame on link B. The classes are requests taken at the controller's ports, and the pins count clocks with CE# low. The efficiency is the pin rate over the 150 M/s of the clock, and the margin is taken against the 105 M/s that the specification allows at 70 % (the budget needs 97 M/s). The peak is the busiest 4.6 ms (one burst of 64 echoes) at the pins, and busy efficiency is the share of accesses among the clocks in which work waited.

| Chain | Row writes | Column reads | Mosaic reads | Mosaic writes | Sum at ports | At pins | Efficiency | Margin to 105 M/s | Peak burst | Busy efficiency |
|-------|------------|--------------|--------------|---------------|--------------|---------|------------|-------------------|------------|-----------------|
| A     | 43.00      | 43.69        | 4.68         | 4.68          | 96.05        | 96.05   | 64.0 %     | 8.95 (8.5 %)      | 98.45      | 81.5 %          |
| B     | 43.01      | 43.68        | 4.68         | 4.68          | 96.05        | 96.05   | 64.0 %     | 8.95 (8.5 %)      | 98.51      | 81.5 %          |

The lines that left are summarized below by subswath. The latency runs from the end of the last echo of the line's last burst on the link to the end of the line's last fragment on RGMII. Where that burst was missed, its last echo is taken at the time it arrived on the other link (last column).

| Pol. | Subswath | Lines | Line numbers | Looks  | No look | With missing bursts | Worst latency (ms) | Worst from a missed burst (ms) |
|------|----------|-------|--------------|--------|---------|---------------------|--------------------|--------------------------------|
| A    | 0        | 7     | 1 to 7       | 1 to 1 | 0       | 0                   | 3.515              | -                              |
| A    | 1        | 7     | 2 to 8       | 1 to 1 | 0       | 0                   | 3.513              | -                              |
| A    | 2        | 7     | 3 to 9       | 1 to 1 | 0       | 0                   | 3.511              | -                              |
| A    | 3        | 7     | 4 to 10      | 1 to 1 | 0       | 0                   | 3.422              | -                              |
| B    | 0        | 7     | 1 to 7       | 1 to 1 | 0       | 0                   | 3.508              | -                              |
| B    | 1        | 7     | 2 to 8       | 1 to 1 | 0       | 0                   | 3.508              | -                              |
| B    | 2        | 7     | 3 to 9       | 1 to 1 | 0       | 0                   | 3.508              | -                              |
| B    | 3        | 7     | 4 to 10      | 1 to 1 | 0       | 0                   | 3.421              | -                              |

## Run mix

The run sends 641 echoes on link A and 641 on link B at 14000 Hz with N = 256, 64, 256, 64 in subswaths 0 to 3, a cycle of 640 echoes. The grid pitch is 124.713 echoes, the smallest at which every subswath accepts a line window of one cycle, and each window is then the widest that the mosaic rate accepts at that pitch. A pitch one step (2^-16 echoes) smaller is refused.

The envelope of each subswath is given below. The mosaic rate share is the left side of the rate check over its right side, and the slot share is W + C 2^16 over 42 P.

| Subswath | N   | Window W (echoes) | Mosaic rate (M/s) | Share of 11 M/s | Open lines | Share of 42 slots |
|----------|-----|-------------------|-------------------|-----------------|------------|-------------------|
| 0        | 256 | 2934.14           | 11.0000           | 99.999999 %     | 29         | 68.2 %            |
| 1        | 64  | 640.00            | 11.0000           | 99.999999 %     | 11         | 24.4 %            |
| 2        | 256 | 2934.14           | 11.0000           | 99.999999 %     | 29         | 68.2 %            |
| 3        | 64  | 640.00            | 11.0000           | 99.999999 %     | 11         | 24.4 %            |

The harness failed. Its first failure lines are given below.

```
53104339 ns  FAIL  polarization 1 subswath 2 line 0: looks 1 missing 0 replaced 68 version 1 echo 0, expected 1 0 0 1 0
53104339 ns  FAIL  polarization 1 subswath 2 line 0 column 0: code 36, expected 3c
53120802 ns  FAIL  polarization 0 subswath 2 line 0: looks 1 missing 0 replaced 68 version 1 echo 0, expected 1 0 0 1 0
53120802 ns  FAIL  polarization 0 subswath 2 line 0 column 0: code 46, expected 44
53228989 ns  FAIL  polarization 1 subswath 2 line 1: looks 1 missing 0 replaced 68 version 1 echo 124, expected 1 0 0 1 124
53228989 ns  FAIL  polarization 1 subswath 2 line 1 column 0: code 37, expected 3d
53245460 ns  FAIL  polarization 0 subswath 2 line 1: looks 1 missing 0 replaced 68 version 1 echo 124, expected 1 0 0 1 124
53245460 ns  FAIL  polarization 0 subswath 2 line 1 column 0: code 47, expected 45
53354054 ns  FAIL  polarization 1 subswath 2 line 2: looks 1 missing 0 replaced 68 version 1 echo 249, expected 1 0 0 1 249
53354054 ns  FAIL  polarization 1 subswath 2 line 2 column 0: code 39, expected 3f
53369926 ns  FAIL  polarization 0 subswath 2 line 2: looks 1 missing 0 replaced 68 version 1 echo 249, expected 1 0 0 1 249
53369926 ns  FAIL  polarization 0 subswath 2 line 2 column 0: code 48, expected 47
```

ERROR read 000000c0 at the end.

The figures of each chain are given below. Dropped echoes are the frames sent less ECHOES and the echoes that a rejoining chain must skip until the first echo of a burst. Every frame is sent with a good CRC, so a CRC failure is a dropped echo as well. Lines matched are the model's lines received with the same header and codes. Extra lines left after the model's last line of their subswath and are not compared.

| Chain | Echoes sent | Skipped at rejoin | Dropped | CRC failures | Ring peak  | BURSTS | MISSING | Lines expected | Matched | Extra | Worst latency (ms) | Over 50 ms |
|-------|-------------|-------------------|---------|--------------|------------|--------|---------|----------------|---------|-------|--------------------|------------|
| A     | 641         | 0                 | 68      | 68           | 320 of 512 | 4      | 0       | 18             | 13      | 0     | 10.222             | 0          |
| B     | 641         | 0                 | 68      | 68           | 320 of 512 | 4      | 0       | 18             | 13      | 0     | 10.221             | 0          |

The SRAM accesses of each chain are given below in M/s, averaged over 27.0 ms from the first echo of the second burst to the end of the last frame on link B. The classes are requests taken at the controller's ports, and the pins count clocks with CE# low. The efficiency is the pin rate over the 150 M/s of the clock, and the margin is taken against the 105 M/s that the specification allows at 70 % (the budget needs 97 M/s). The peak is the busiest 18.3 ms (one burst of 256 echoes) at the pins, and busy efficiency is the share of accesses among the clocks in which work waited.

| Chain | Row writes | Column reads | Mosaic reads | Mosaic writes | Sum at ports | At pins | Efficiency | Margin to 105 M/s | Peak burst | Busy efficiency |
|-------|------------|--------------|--------------|---------------|--------------|---------|------------|-------------------|------------|-----------------|
| A     | 35.27      | 48.13        | 4.98         | 4.98          | 93.35        | 93.35   | 62.2 %     | 11.65 (11.1 %)    | 94.53      | 77.9 %          |
| B     | 35.28      | 48.15        | 4.98         | 4.98          | 93.40        | 93.40   | 62.3 %     | 11.60 (11.0 %)    | 94.54      | 77.9 %          |

The lines that left are summarized below by subswath. The latency runs from the end of the last echo of the line's last burst on the link to the end of the line's last fragment on RGMII. Where that burst was missed, its last echo is taken at the time it arrived on the other link (last column).

| Pol. | Subswath | Lines | Line numbers | Looks  | No look | With missing bursts | Worst latency (ms) | Worst from a missed burst (ms) |
|------|----------|-------|--------------|--------|---------|---------------------|--------------------|--------------------------------|
| A    | 0        | 3     | 0 to 2       | 1 to 1 | 0       | 0                   | 10.108             | -                              |
| A    | 1        | 5     | 8 to 12      | 1 to 1 | 0       | 0                   | 8.522              | -                              |
| A    | 2        | 5     | 0 to 4       | 1 to 1 | 0       | 0                   | 10.222             | -                              |
| A    | 3        | 5     | 11 to 15     | 1 to 1 | 0       | 0                   | 8.354              | -                              |
| B    | 0        | 3     | 0 to 2       | 1 to 1 | 0       | 0                   | 10.125             | -                              |
| B    | 1        | 5     | 8 to 12      | 1 to 1 | 0       | 0                   | 8.522              | -                              |
| B    | 2        | 5     | 0 to 4       | 1 to 1 | 0       | 0                   | 10.221             | -                              |
| B    | 3        | 5     | 11 to 15     | 1 to 1 | 0       | 0                   | 8.358              | -                              |

## Run n65

The run sends 521 echoes on link A and 521 on link B at 14000 Hz with N = 65, a cycle of 260 echoes. The grid pitch is 71.112 echoes, the smallest at which every subswath accepts a line window of one cycle, and each window is then the widest that the mosaic rate accepts at that pitch. A pitch one step (2^-16 echoes) smaller is refused.

The envelope of each subswath is given below. The mosaic rate share is the left side of the rate check over its right side, and the slot share is W + C 2^16 over 42 P.

| Subswath | N  | Window W (echoes) | Mosaic rate (M/s) | Share of 11 M/s | Open lines | Share of 42 slots |
|----------|----|-------------------|-------------------|-----------------|------------|-------------------|
| 0        | 65 | 260.00            | 11.0000           | 99.999997 %     | 8          | 17.4 %            |
| 1        | 65 | 260.00            | 11.0000           | 99.999997 %     | 8          | 17.4 %            |
| 2        | 65 | 260.00            | 11.0000           | 99.999997 %     | 8          | 17.4 %            |
| 3        | 65 | 260.00            | 11.0000           | 99.999997 %     | 8          | 17.4 %            |

The harness passed without a failure line.

ERROR read 00000000 at the end.

The figures of each chain are given below. Dropped echoes are the frames sent less ECHOES and the echoes that a rejoining chain must skip until the first echo of a burst. Every frame is sent with a good CRC, so a CRC failure is a dropped echo as well. Lines matched are the model's lines received with the same header and codes. Extra lines left after the model's last line of their subswath and are not compared.

| Chain | Echoes sent | Skipped at rejoin | Dropped | CRC failures | Ring peak  | BURSTS | MISSING | Lines expected | Matched | Extra | Worst latency (ms) | Over 50 ms |
|-------|-------------|-------------------|---------|--------------|------------|--------|---------|----------------|---------|-------|--------------------|------------|
| A     | 521         | 0                 | 0       | 0            | 130 of 512 | 8      | 0       | 29             | 29      | 0     | 4.026              | 0          |
| B     | 521         | 0                 | 0       | 0            | 130 of 512 | 8      | 0       | 29             | 29      | 0     | 4.019              | 0          |

The SRAM accesses of each chain are given below in M/s, averaged over 32.0 ms from the first echo of the second burst to the end of the last frame on link B. The classes are requests taken at the controller's ports, and the pins count clocks with CE# low. The efficiency is the pin rate over the 150 M/s of the clock, and the margin is taken against the 105 M/s that the specification allows at 70 % (the budget needs 97 M/s). The peak is the busiest 4.6 ms (one burst of 65 echoes) at the pins, and busy efficiency is the share of accesses among the clocks in which work waited.

| Chain | Row writes | Column reads | Mosaic reads | Mosaic writes | Sum at ports | At pins | Efficiency | Margin to 105 M/s | Peak burst | Busy efficiency |
|-------|------------|--------------|--------------|---------------|--------------|---------|------------|-------------------|------------|-----------------|
| A     | 42.99      | 43.68        | 4.99         | 4.99          | 96.66        | 96.66   | 64.4 %     | 8.34 (7.9 %)      | 97.53      | 81.4 %          |
| B     | 43.03      | 43.68        | 4.99         | 4.99          | 96.69        | 96.69   | 64.5 %     | 8.31 (7.9 %)      | 97.56      | 81.4 %          |

The lines that left are summarized below by subswath. The latency runs from the end of the last echo of the line's last burst on the link to the end of the line's last fragment on RGMII. Where that burst was missed, its last echo is taken at the time it arrived on the other link (last column).

| Pol. | Subswath | Lines | Line numbers | Looks  | No look | With missing bursts | Worst latency (ms) | Worst from a missed burst (ms) |
|------|----------|-------|--------------|--------|---------|---------------------|--------------------|--------------------------------|
| A    | 0        | 8     | 1 to 8       | 1 to 1 | 0       | 0                   | 4.026              | -                              |
| A    | 1        | 7     | 2 to 8       | 1 to 1 | 0       | 0                   | 4.024              | -                              |
| A    | 2        | 7     | 3 to 9       | 1 to 1 | 0       | 0                   | 4.022              | -                              |
| A    | 3        | 7     | 4 to 10      | 1 to 1 | 0       | 0                   | 4.021              | -                              |
| B    | 0        | 8     | 1 to 8       | 1 to 1 | 0       | 0                   | 4.019              | -                              |
| B    | 1        | 7     | 2 to 8       | 1 to 1 | 0       | 0                   | 4.019              | -                              |
| B    | 2        | 7     | 3 to 9       | 1 to 1 | 0       | 0                   | 4.019              | -                              |
| B    | 3        | 7     | 4 to 10      | 1 to 1 | 0       | 0                   | 4.019              | -                              |

## Run n129

The run sends 517 echoes on link A and 517 on link B at 14000 Hz with N = 129, a cycle of 516 echoes. The grid pitch is 66.594 echoes, the smallest at which every subswath accepts a line window of one cycle, and each window is then the widest that the mosaic rate accepts at that pitch. A pitch one step (2^-16 echoes) smaller is refused.

The envelope of each subswath is given below. The mosaic rate share is the left side of the rate check over its right side, and the slot share is W + C 2^16 over 42 P.

| Subswath | N   | Window W (echoes) | Mosaic rate (M/s) | Share of 11 M/s | Open lines | Share of 42 slots |
|----------|-----|-------------------|-------------------|-----------------|------------|-------------------|
| 0        | 129 | 516.00            | 11.0000           | 99.999999 %     | 16         | 36.9 %            |
| 1        | 129 | 516.00            | 11.0000           | 99.999999 %     | 16         | 36.9 %            |
| 2        | 129 | 516.00            | 11.0000           | 99.999999 %     | 16         | 36.9 %            |
| 3        | 129 | 516.00            | 11.0000           | 99.999999 %     | 16         | 36.9 %            |

The harness passed without a failure line.

ERROR read 00000000 at the end.

The figures of each chain are given below. Dropped echoes are the frames sent less ECHOES and the echoes that a rejoining chain must skip until the first echo of a burst. Every frame is sent with a good CRC, so a CRC failure is a dropped echo as well. Lines matched are the model's lines received with the same header and codes. Extra lines left after the model's last line of their subswath and are not compared.

| Chain | Echoes sent | Skipped at rejoin | Dropped | CRC failures | Ring peak  | BURSTS | MISSING | Lines expected | Matched | Extra | Worst latency (ms) | Over 50 ms |
|-------|-------------|-------------------|---------|--------------|------------|--------|---------|----------------|---------|-------|--------------------|------------|
| A     | 517         | 0                 | 0       | 0            | 258 of 512 | 4      | 0       | 30             | 30      | 0     | 6.000              | 0          |
| B     | 517         | 0                 | 0       | 0            | 258 of 512 | 4      | 0       | 30             | 30      | 0     | 5.999              | 0          |

The SRAM accesses of each chain are given below in M/s, averaged over 27.5 ms from the first echo of the second burst to the end of the last frame on link B. The classes are requests taken at the controller's ports, and the pins count clocks with CE# low. The efficiency is the pin rate over the 150 M/s of the clock, and the margin is taken against the 105 M/s that the specification allows at 70 % (the budget needs 97 M/s). The peak is the busiest 9.2 ms (one burst of 129 echoes) at the pins, and busy efficiency is the share of accesses among the clocks in which work waited.

| Chain | Row writes | Column reads | Mosaic reads | Mosaic writes | Sum at ports | At pins | Efficiency | Margin to 105 M/s | Peak burst | Busy efficiency |
|-------|------------|--------------|--------------|---------------|--------------|---------|------------|-------------------|------------|-----------------|
| A     | 42.99      | 43.23        | 4.92         | 4.92          | 96.06        | 96.06   | 64.0 %     | 8.94 (8.5 %)      | 96.74      | 79.5 %          |
| B     | 43.03      | 43.23        | 4.92         | 4.92          | 96.09        | 96.09   | 64.1 %     | 8.91 (8.5 %)      | 96.80      | 79.5 %          |

The lines that left are summarized below by subswath. The latency runs from the end of the last echo of the line's last burst on the link to the end of the line's last fragment on RGMII. Where that burst was missed, its last echo is taken at the time it arrived on the other link (last column).

| Pol. | Subswath | Lines | Line numbers | Looks  | No look | With missing bursts | Worst latency (ms) | Worst from a missed burst (ms) |
|------|----------|-------|--------------|--------|---------|---------------------|--------------------|--------------------------------|
| A    | 0        | 7     | 1 to 7       | 1 to 1 | 0       | 0                   | 5.877              | -                              |
| A    | 1        | 7     | 3 to 9       | 1 to 1 | 0       | 0                   | 5.873              | -                              |
| A    | 2        | 8     | 4 to 11      | 1 to 1 | 0       | 0                   | 6.000              | -                              |
| A    | 3        | 8     | 6 to 13      | 1 to 1 | 0       | 0                   | 5.203              | -                              |
| B    | 0        | 7     | 1 to 7       | 1 to 1 | 0       | 0                   | 5.872              | -                              |
| B    | 1        | 7     | 3 to 9       | 1 to 1 | 0       | 0                   | 5.871              | -                              |
| B    | 2        | 8     | 4 to 11      | 1 to 1 | 0       | 0                   | 5.999              | -                              |
| B    | 3        | 8     | 6 to 13      | 1 to 1 | 0       | 0                   | 5.204              | -                              |

## Run outage

The run sends 593 echoes on link A and 3393 on link B at 14000 Hz with N = 64, a cycle of 256 echoes. The grid pitch is 71.264 echoes, the smallest at which every subswath accepts a line window of one cycle, and each window is then the widest that the mosaic rate accepts at that pitch. A pitch one step (2^-16 echoes) smaller is refused. Link A stops before frame 292 (echo 1292) and misses 2800 echoes, 200.0 ms, before it is trained again. Link B runs at full rate throughout.

The envelope of each subswath is given below. The mosaic rate share is the left side of the rate check over its right side, and the slot share is W + C 2^16 over 42 P.

| Subswath | N  | Window W (echoes) | Mosaic rate (M/s) | Share of 11 M/s | Open lines | Share of 42 slots |
|----------|----|-------------------|-------------------|-----------------|------------|-------------------|
| 0        | 64 | 256.00            | 11.0000           | 99.999998 %     | 8          | 17.1 %            |
| 1        | 64 | 256.00            | 11.0000           | 99.999998 %     | 8          | 17.1 %            |
| 2        | 64 | 256.00            | 11.0000           | 99.999998 %     | 8          | 17.1 %            |
| 3        | 64 | 256.00            | 11.0000           | 99.999998 %     | 8          | 17.1 %            |

The harness failed. Its first failure lines are given below.

```
32900693 ns  FAIL  polarization 1 subswath 1 line 6: looks 1 missing 0 replaced 1 version 1 echo 1282, expected 1 0 0 1 1282
32900693 ns  FAIL  polarization 1 subswath 1 line 6 column 0: code 3b, expected 37
32987065 ns  FAIL  polarization 1 subswath 1 line 7: looks 1 missing 0 replaced 1 version 1 echo 1354, expected 1 0 0 1 1354
32987065 ns  FAIL  polarization 1 subswath 1 line 7 column 0: code 3c, expected 38
33091468 ns  FAIL  polarization 1 subswath 1 line 8: looks 1 missing 0 replaced 1 version 1 echo 1425, expected 1 0 0 1 1425
33091468 ns  FAIL  polarization 1 subswath 1 line 8 column 0: code 3c, expected 38
51182747 ns  FAIL  polarization 1 subswath 1 line 9 column 4: code 3f, expected 3e
51269319 ns  FAIL  polarization 1 subswath 1 line 10 column 3: code 30, expected 31
51374233 ns  FAIL  polarization 1 subswath 1 line 11 column 3: code 30, expected 31
51459821 ns  FAIL  polarization 1 subswath 1 line 12 column 3: code 30, expected 31
106026349 ns  FAIL  polarization 1 subswath 1 line 20: looks 1 missing 0 replaced 1 version 1 echo 2280, expected 1 0 0 1 2280
106026349 ns  FAIL  polarization 1 subswath 1 line 20 column 0: code 49, expected 47
```

ERROR read 00000050 at the end.

The figures of each chain are given below. Dropped echoes are the frames sent less ECHOES and the echoes that a rejoining chain must skip until the first echo of a burst. Every frame is sent with a good CRC, so a CRC failure is a dropped echo as well. Lines matched are the model's lines received with the same header and codes. Extra lines left after the model's last line of their subswath and are not compared.

| Chain | Echoes sent | Skipped at rejoin | Dropped | CRC failures | Ring peak  | BURSTS | MISSING | Lines expected | Matched | Extra | Worst latency (ms) | Over 50 ms |
|-------|-------------|-------------------|---------|--------------|------------|--------|---------|----------------|---------|-------|--------------------|------------|
| A     | 593         | 44                | 257     | 0            | 128 of 512 | 4      | 0       | 191            | 15      | 0     | 3.515              | 0          |
| B     | 3393        | 0                 | 3       | 3            | 128 of 512 | 53     | 0       | 191            | 170     | 0     | 3.508              | 0          |

The SRAM accesses of each chain are given below in M/s, averaged over 237.5 ms from the first echo of the second burst to the end of the last frame on link B. The classes are requests taken at the controller's ports, and the pins count clocks with CE# low. The efficiency is the pin rate over the 150 M/s of the clock, and the margin is taken against the 105 M/s that the specification allows at 70 % (the budget needs 97 M/s). The peak is the busiest 4.6 ms (one burst of 64 echoes) at the pins, and busy efficiency is the share of accesses among the clocks in which work waited.

| Chain | Row writes | Column reads | Mosaic reads | Mosaic writes | Sum at ports | At pins | Efficiency | Margin to 105 M/s | Peak burst | Busy efficiency |
|-------|------------|--------------|--------------|---------------|--------------|---------|------------|-------------------|------------|-----------------|
| A     | 2.95       | 3.30         | 0.39         | 0.39          | 7.02         | 7.02    | 4.7 %      | 97.98 (93.3 %)    | 98.45      | 81.9 %          |
| B     | 42.98      | 43.03        | 4.86         | 4.86          | 95.74        | 95.74   | 63.8 %     | 9.26 (8.8 %)      | 98.52      | 81.5 %          |

The lines that left are summarized below by subswath. The latency runs from the end of the last echo of the line's last burst on the link to the end of the line's last fragment on RGMII. Where that burst was missed, its last echo is taken at the time it arrived on the other link (last column).

| Pol. | Subswath | Lines | Line numbers | Looks  | No look | With missing bursts | Worst latency (ms) | Worst from a missed burst (ms) |
|------|----------|-------|--------------|--------|---------|---------------------|--------------------|--------------------------------|
| A    | 0        | 4     | 1 to 4       | 1 to 1 | 0       | 0                   | 3.515              | -                              |
| A    | 1        | 4     | 2 to 5       | 1 to 1 | 0       | 0                   | 3.513              | -                              |
| A    | 2        | 4     | 3 to 6       | 1 to 1 | 0       | 0                   | 3.511              | -                              |
| A    | 3        | 3     | 4 to 6       | 1 to 1 | 0       | 0                   | 3.348              | -                              |
| B    | 0        | 50    | 1 to 50      | 1 to 1 | 0       | 0                   | 3.508              | -                              |
| B    | 1        | 47    | 2 to 48      | 1 to 1 | 0       | 0                   | 3.508              | -                              |
| B    | 2        | 47    | 3 to 49      | 1 to 1 | 0       | 0                   | 3.508              | -                              |
| B    | 3        | 47    | 4 to 50      | 1 to 1 | 0       | 0                   | 3.508              | -                              |

## Run lost

The run sends 612 echoes on link A and 1025 on link B at 14000 Hz with N = 64, a cycle of 256 echoes. The grid pitch is 71.264 echoes, the smallest at which every subswath accepts a line window of one cycle, and each window is then the widest that the mosaic rate accepts at that pitch. A pitch one step (2^-16 echoes) smaller is refused. Link A stops before frame 612 (echo 1612) and stays down to the end of the run. Link B runs at full rate throughout.

The envelope of each subswath is given below. The mosaic rate share is the left side of the rate check over its right side, and the slot share is W + C 2^16 over 42 P.

| Subswath | N  | Window W (echoes) | Mosaic rate (M/s) | Share of 11 M/s | Open lines | Share of 42 slots |
|----------|----|-------------------|-------------------|-----------------|------------|-------------------|
| 0        | 64 | 256.00            | 11.0000           | 99.999998 %     | 8          | 17.1 %            |
| 1        | 64 | 256.00            | 11.0000           | 99.999998 %     | 8          | 17.1 %            |
| 2        | 64 | 256.00            | 11.0000           | 99.999998 %     | 8          | 17.1 %            |
| 3        | 64 | 256.00            | 11.0000           | 99.999998 %     | 8          | 17.1 %            |

The harness failed. Its first failure lines are given below.

```
135469800 ns  FAIL  25 and 0 expected lines outstanding 60 ms after the last frame
135487900 ns  FAIL  STATUS 0000033f at the end, link A reads trained with its clock stopped
FAIL tw_top_tb 2 errors
[135487900001] %Fatal: tw_top_tb.sv:738: Assertion failed in tw_top_tb.finish: testbench failed
%Error: /tmp/wt_fullrate/tb/top/tw_top_tb.sv:738: Verilog $stop
```

ERROR read 00000010 at the end.

The figures of each chain are given below. Dropped echoes are the frames sent less ECHOES and the echoes that a rejoining chain must skip until the first echo of a burst. Every frame is sent with a good CRC, so a CRC failure is a dropped echo as well. Lines matched are the model's lines received with the same header and codes. Extra lines left after the model's last line of their subswath and are not compared.

| Chain | Echoes sent | Skipped at rejoin | Dropped | CRC failures | Ring peak  | BURSTS | MISSING | Lines expected | Matched | Extra | Worst latency (ms) | Over 50 ms |
|-------|-------------|-------------------|---------|--------------|------------|--------|---------|----------------|---------|-------|--------------------|------------|
| A     | 612         | 0                 | 0       | 0            | 128 of 512 | 9      | 0       | 57             | 32      | 0     | 3.515              | 0          |
| B     | 1025        | 0                 | 0       | 0            | 128 of 512 | 16     | 0       | 57             | 57      | 0     | 3.508              | 0          |

The SRAM accesses of each chain are given below in M/s, averaged over 68.0 ms from the first echo of the second burst to the end of the last frame on link B. The classes are requests taken at the controller's ports, and the pins count clocks with CE# low. The efficiency is the pin rate over the 150 M/s of the clock, and the margin is taken against the 105 M/s that the specification allows at 70 % (the budget needs 97 M/s). The peak is the busiest 4.6 ms (one burst of 64 echoes) at the pins, and busy efficiency is the share of accesses among the clocks in which work waited.

| Chain | Row writes | Column reads | Mosaic reads | Mosaic writes | Sum at ports | At pins | Efficiency | Margin to 105 M/s | Peak burst | Busy efficiency |
|-------|------------|--------------|--------------|---------------|--------------|---------|------------|-------------------|------------|-----------------|
| A     | 24.74      | 25.97        | 2.89         | 2.89          | 56.49        | 56.49   | 37.7 %     | 48.51 (46.2 %)    | 98.46      | 81.5 %          |
| B     | 43.04      | 43.32        | 4.88         | 4.88          | 96.11        | 96.11   | 64.1 %     | 8.89 (8.5 %)      | 98.51      | 81.6 %          |

The lines that left are summarized below by subswath. The latency runs from the end of the last echo of the line's last burst on the link to the end of the line's last fragment on RGMII. Where that burst was missed, its last echo is taken at the time it arrived on the other link (last column).

| Pol. | Subswath | Lines | Line numbers | Looks  | No look | With missing bursts | Worst latency (ms) | Worst from a missed burst (ms) |
|------|----------|-------|--------------|--------|---------|---------------------|--------------------|--------------------------------|
| A    | 0        | 11    | 1 to 11      | 1 to 1 | 0       | 0                   | 3.515              | -                              |
| A    | 1        | 7     | 2 to 8       | 1 to 1 | 0       | 0                   | 3.513              | -                              |
| A    | 2        | 7     | 3 to 9       | 1 to 1 | 0       | 0                   | 3.511              | -                              |
| A    | 3        | 7     | 4 to 10      | 1 to 1 | 0       | 0                   | 3.508              | -                              |
| B    | 0        | 15    | 1 to 15      | 1 to 1 | 0       | 0                   | 3.508              | -                              |
| B    | 1        | 14    | 2 to 15      | 1 to 1 | 0       | 0                   | 3.508              | -                              |
| B    | 2        | 14    | 3 to 16      | 1 to 1 | 0       | 0                   | 3.508              | -                              |
| B    | 3        | 14    | 4 to 17      | 1 to 1 | 0       | 0                   | 3.508              | -                              |

## Not measured

Dropped echoes are not told apart by cause beyond CRC_FAILS and ERROR bits 6 and 7 (a frame dropped at a full echo FIFO). The line latency of a line whose last burst was missed is taken from the time that burst's last echo arrived on the other link, because no echo of it was received. Lines after the model's last line of a subswath, which the design closes after the last frame, are listed as extra and not compared. The class counts are taken where the controller accepts a request, and the pins show the same accesses later, so the two differ by the queued requests at the ends of the window.
