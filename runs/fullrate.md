<!-- fullrate.md : full-rate run record, written by tb/fullrate/report.py -->

# Full-rate runs

Each run drives the whole top level in Verilator from tb/top/tw_top_tb.sv with +full_rate. Both links send frames every 10,714 link clocks (14 kHz) across four subswaths, the host configures the design over UDP, and every image line of both polarizations is compared bit for bit with the lines of model.chain. The harness waits until every expected line has left, or 60 ms after the last frame at most. The runs are built and started by `make fullrate` (tb/fullrate), and this record is rewritten by its report step. The harness was built from revision e82e557-dirty (a -dirty suffix marks uncommitted changes).

The outcome of each run is given below, with the lines matched, the worst line latency against the limit of 50 ms and the SRAM accesses at the pins of chains A and B.

| Run          | Outcome | Lines matched (A and B of expected) | Worst latency (ms) | SRAM at pins (M/s) |
|--------------|---------|-------------------------------------|--------------------|--------------------|
| n256         | passed  | 64 and 64 of 64 and 64              | 11.63              | 97.08 and 97.10    |
| n64          | passed  | 28 and 28 of 28 and 28              | 3.48               | 96.05 and 96.06    |
| mix          | passed  | 18 and 18 of 18 and 18              | 10.95              | 100.96 and 101.00  |
| n65          | passed  | 29 and 29 of 29 and 29              | 4.00               | 96.66 and 96.70    |
| n129         | passed  | 30 and 30 of 30 and 30              | 5.97               | 96.06 and 96.09    |
| outage       | passed  | 191 and 191 of 191 and 191          | 3.55               | 17.54 and 95.78    |
| lost         | passed  | 57 and 57 of 57 and 57              | 3.48               | 58.68 and 96.11    |
| lost_short   | not run | -                                   | -                  | -                  |
| outage_short | not run | -                                   | -                  | -                  |

## Findings

The first failure of each run is given below.

| Run          | First failure |
|--------------|---------------|
| n256         | none          |
| n64          | none          |
| mix          | none          |
| n65          | none          |
| n129         | none          |
| outage       | none          |
| lost         | none          |
| lost_short   | not run       |
| outage_short | not run       |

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
| A     | 1025        | 0                 | 0       | 0            | 398 of 512 | 4      | 0       | 64             | 64      | 0     | 11.629             | 0          |
| B     | 1025        | 0                 | 0       | 0            | 398 of 512 | 4      | 0       | 64             | 64      | 0     | 11.627             | 0          |

The SRAM accesses of each chain are given below in M/s, averaged over 54.0 ms from the first echo of the second burst to the end of the last frame on link B. The classes are requests taken at the controller's ports, and the pins count clocks with CE# low. The efficiency is the pin rate over the 150 M/s of the clock, and the margin is taken against the 105 M/s that the specification allows at 70 % (the budget needs 97 M/s). The peak is the busiest 18.3 ms (one burst of 256 echoes) at the pins, and busy efficiency is the share of accesses among the clocks in which work waited.

| Chain | Row writes | Column reads | Mosaic reads | Mosaic writes | Sum at ports | At pins | Efficiency | Margin to 105 M/s | Peak burst | Busy efficiency |
|-------|------------|--------------|--------------|---------------|--------------|---------|------------|-------------------|------------|-----------------|
| A     | 43.01      | 43.20        | 5.43         | 5.43          | 97.08        | 97.08   | 64.7 %     | 7.92 (7.5 %)      | 97.15      | 80.1 %          |
| B     | 43.05      | 43.19        | 5.43         | 5.43          | 97.10        | 97.10   | 64.7 %     | 7.90 (7.5 %)      | 97.20      | 80.1 %          |

The lines that left are summarized below by subswath. The latency runs from the end of the last echo of the line's last burst on the link to the end of the line's last fragment on RGMII. Where that burst was missed, its last echo is taken at the time it arrived on the other link (last column).

| Pol. | Subswath | Lines | Line numbers | Looks  | No look | With missing bursts | Worst latency (ms) | Worst from a missed burst (ms) |
|------|----------|-------|--------------|--------|---------|---------------------|--------------------|--------------------------------|
| A    | 0        | 16    | 1 to 16      | 1 to 1 | 0       | 0                   | 11.629             | -                              |
| A    | 1        | 16    | 5 to 20      | 1 to 1 | 0       | 0                   | 11.624             | -                              |
| A    | 2        | 16    | 9 to 24      | 1 to 1 | 0       | 0                   | 11.625             | -                              |
| A    | 3        | 16    | 13 to 28     | 1 to 1 | 0       | 0                   | 9.990              | -                              |
| B    | 0        | 16    | 1 to 16      | 1 to 1 | 0       | 0                   | 11.627             | -                              |
| B    | 1        | 16    | 5 to 20      | 1 to 1 | 0       | 0                   | 11.625             | -                              |
| B    | 2        | 16    | 9 to 24      | 1 to 1 | 0       | 0                   | 11.625             | -                              |
| B    | 3        | 16    | 13 to 28     | 1 to 1 | 0       | 0                   | 9.990              | -                              |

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
| A     | 513         | 0                 | 0       | 0            | 106 of 512 | 8      | 0       | 28             | 28      | 0     | 3.483              | 0          |
| B     | 513         | 0                 | 0       | 0            | 106 of 512 | 8      | 0       | 28             | 28      | 0     | 3.476              | 0          |

The SRAM accesses of each chain are given below in M/s, averaged over 31.5 ms from the first echo of the second burst to the end of the last frame on link B. The classes are requests taken at the controller's ports, and the pins count clocks with CE# low. The efficiency is the pin rate over the 150 M/s of the clock, and the margin is taken against the 105 M/s that the specification allows at 70 % (the budget needs 97 M/s). The peak is the busiest 4.6 ms (one burst of 64 echoes) at the pins, and busy efficiency is the share of accesses among the clocks in which work waited.

| Chain | Row writes | Column reads | Mosaic reads | Mosaic writes | Sum at ports | At pins | Efficiency | Margin to 105 M/s | Peak burst | Busy efficiency |
|-------|------------|--------------|--------------|---------------|--------------|---------|------------|-------------------|------------|-----------------|
| A     | 42.99      | 43.69        | 4.68         | 4.68          | 96.05        | 96.05   | 64.0 %     | 8.95 (8.5 %)      | 98.45      | 81.2 %          |
| B     | 43.01      | 43.69        | 4.68         | 4.68          | 96.06        | 96.06   | 64.0 %     | 8.94 (8.5 %)      | 98.51      | 81.2 %          |

The lines that left are summarized below by subswath. The latency runs from the end of the last echo of the line's last burst on the link to the end of the line's last fragment on RGMII. Where that burst was missed, its last echo is taken at the time it arrived on the other link (last column).

| Pol. | Subswath | Lines | Line numbers | Looks  | No look | With missing bursts | Worst latency (ms) | Worst from a missed burst (ms) |
|------|----------|-------|--------------|--------|---------|---------------------|--------------------|--------------------------------|
| A    | 0        | 7     | 1 to 7       | 1 to 1 | 0       | 0                   | 3.483              | -                              |
| A    | 1        | 7     | 2 to 8       | 1 to 1 | 0       | 0                   | 3.482              | -                              |
| A    | 2        | 7     | 3 to 9       | 1 to 1 | 0       | 0                   | 3.480              | -                              |
| A    | 3        | 7     | 4 to 10      | 1 to 1 | 0       | 0                   | 3.417              | -                              |
| B    | 0        | 7     | 1 to 7       | 1 to 1 | 0       | 0                   | 3.476              | -                              |
| B    | 1        | 7     | 2 to 8       | 1 to 1 | 0       | 0                   | 3.476              | -                              |
| B    | 2        | 7     | 3 to 9       | 1 to 1 | 0       | 0                   | 3.476              | -                              |
| B    | 3        | 7     | 4 to 10      | 1 to 1 | 0       | 0                   | 3.418              | -                              |

## Run mix

The run sends 641 echoes on link A and 641 on link B at 14000 Hz with N = 256, 64, 256, 64 in subswaths 0 to 3, a cycle of 640 echoes. The grid pitch is 124.713 echoes, the smallest at which every subswath accepts a line window of one cycle, and each window is then the widest that the mosaic rate accepts at that pitch. A pitch one step (2^-16 echoes) smaller is refused.

The envelope of each subswath is given below. The mosaic rate share is the left side of the rate check over its right side, and the slot share is W + C 2^16 over 42 P.

| Subswath | N   | Window W (echoes) | Mosaic rate (M/s) | Share of 11 M/s | Open lines | Share of 42 slots |
|----------|-----|-------------------|-------------------|-----------------|------------|-------------------|
| 0        | 256 | 2934.14           | 11.0000           | 99.999999 %     | 29         | 68.2 %            |
| 1        | 64  | 640.00            | 11.0000           | 99.999999 %     | 11         | 24.4 %            |
| 2        | 256 | 2934.14           | 11.0000           | 99.999999 %     | 29         | 68.2 %            |
| 3        | 64  | 640.00            | 11.0000           | 99.999999 %     | 11         | 24.4 %            |

The harness passed without a failure line.

ERROR read 00000000 at the end.

The figures of each chain are given below. Dropped echoes are the frames sent less ECHOES and the echoes that a rejoining chain must skip until the first echo of a burst. Every frame is sent with a good CRC, so a CRC failure is a dropped echo as well. Lines matched are the model's lines received with the same header and codes. Extra lines left after the model's last line of their subswath and are not compared.

| Chain | Echoes sent | Skipped at rejoin | Dropped | CRC failures | Ring peak  | BURSTS | MISSING | Lines expected | Matched | Extra | Worst latency (ms) | Over 50 ms |
|-------|-------------|-------------------|---------|--------------|------------|--------|---------|----------------|---------|-------|--------------------|------------|
| A     | 641         | 0                 | 0       | 0            | 400 of 512 | 4      | 0       | 18             | 18      | 0     | 10.948             | 0          |
| B     | 641         | 0                 | 0       | 0            | 400 of 512 | 4      | 0       | 18             | 18      | 0     | 10.944             | 0          |

The SRAM accesses of each chain are given below in M/s, averaged over 27.0 ms from the first echo of the second burst to the end of the last frame on link B. The classes are requests taken at the controller's ports, and the pins count clocks with CE# low. The efficiency is the pin rate over the 150 M/s of the clock, and the margin is taken against the 105 M/s that the specification allows at 70 % (the budget needs 97 M/s). The peak is the busiest 18.3 ms (one burst of 256 echoes) at the pins, and busy efficiency is the share of accesses among the clocks in which work waited.

| Chain | Row writes | Column reads | Mosaic reads | Mosaic writes | Sum at ports | At pins | Efficiency | Margin to 105 M/s | Peak burst | Busy efficiency |
|-------|------------|--------------|--------------|---------------|--------------|---------|------------|-------------------|------------|-----------------|
| A     | 43.01      | 48.02        | 4.97         | 4.97          | 100.96       | 100.96  | 67.3 %     | 4.04 (3.8 %)      | 105.84     | 82.5 %          |
| B     | 43.02      | 48.04        | 4.97         | 4.97          | 101.00       | 101.00  | 67.3 %     | 4.00 (3.8 %)      | 105.85     | 82.5 %          |

The lines that left are summarized below by subswath. The latency runs from the end of the last echo of the line's last burst on the link to the end of the line's last fragment on RGMII. Where that burst was missed, its last echo is taken at the time it arrived on the other link (last column).

| Pol. | Subswath | Lines | Line numbers | Looks  | No look | With missing bursts | Worst latency (ms) | Worst from a missed burst (ms) |
|------|----------|-------|--------------|--------|---------|---------------------|--------------------|--------------------------------|
| A    | 0        | 3     | 0 to 2       | 1 to 1 | 0       | 0                   | 10.948             | -                              |
| A    | 1        | 5     | 8 to 12      | 1 to 1 | 0       | 0                   | 9.364              | -                              |
| A    | 2        | 5     | 0 to 4       | 1 to 1 | 0       | 0                   | 10.089             | -                              |
| A    | 3        | 5     | 11 to 15     | 1 to 1 | 0       | 0                   | 8.390              | -                              |
| B    | 0        | 3     | 0 to 2       | 1 to 1 | 0       | 0                   | 10.944             | -                              |
| B    | 1        | 5     | 8 to 12      | 1 to 1 | 0       | 0                   | 9.364              | -                              |
| B    | 2        | 5     | 0 to 4       | 1 to 1 | 0       | 0                   | 10.089             | -                              |
| B    | 3        | 5     | 11 to 15     | 1 to 1 | 0       | 0                   | 8.394              | -                              |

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
| A     | 521         | 0                 | 0       | 0            | 114 of 512 | 8      | 0       | 29             | 29      | 0     | 4.001              | 0          |
| B     | 521         | 0                 | 0       | 0            | 114 of 512 | 8      | 0       | 29             | 29      | 0     | 3.994              | 0          |

The SRAM accesses of each chain are given below in M/s, averaged over 32.0 ms from the first echo of the second burst to the end of the last frame on link B. The classes are requests taken at the controller's ports, and the pins count clocks with CE# low. The efficiency is the pin rate over the 150 M/s of the clock, and the margin is taken against the 105 M/s that the specification allows at 70 % (the budget needs 97 M/s). The peak is the busiest 4.6 ms (one burst of 65 echoes) at the pins, and busy efficiency is the share of accesses among the clocks in which work waited.

| Chain | Row writes | Column reads | Mosaic reads | Mosaic writes | Sum at ports | At pins | Efficiency | Margin to 105 M/s | Peak burst | Busy efficiency |
|-------|------------|--------------|--------------|---------------|--------------|---------|------------|-------------------|------------|-----------------|
| A     | 42.99      | 43.68        | 4.99         | 4.99          | 96.66        | 96.66   | 64.4 %     | 8.34 (7.9 %)      | 97.95      | 80.7 %          |
| B     | 43.03      | 43.68        | 4.99         | 4.99          | 96.70        | 96.70   | 64.5 %     | 8.30 (7.9 %)      | 98.00      | 80.7 %          |

The lines that left are summarized below by subswath. The latency runs from the end of the last echo of the line's last burst on the link to the end of the line's last fragment on RGMII. Where that burst was missed, its last echo is taken at the time it arrived on the other link (last column).

| Pol. | Subswath | Lines | Line numbers | Looks  | No look | With missing bursts | Worst latency (ms) | Worst from a missed burst (ms) |
|------|----------|-------|--------------|--------|---------|---------------------|--------------------|--------------------------------|
| A    | 0        | 8     | 1 to 8       | 1 to 1 | 0       | 0                   | 4.001              | -                              |
| A    | 1        | 7     | 2 to 8       | 1 to 1 | 0       | 0                   | 3.999              | -                              |
| A    | 2        | 7     | 3 to 9       | 1 to 1 | 0       | 0                   | 3.997              | -                              |
| A    | 3        | 7     | 4 to 10      | 1 to 1 | 0       | 0                   | 3.995              | -                              |
| B    | 0        | 8     | 1 to 8       | 1 to 1 | 0       | 0                   | 3.994              | -                              |
| B    | 1        | 7     | 2 to 8       | 1 to 1 | 0       | 0                   | 3.994              | -                              |
| B    | 2        | 7     | 3 to 9       | 1 to 1 | 0       | 0                   | 3.994              | -                              |
| B    | 3        | 7     | 4 to 10      | 1 to 1 | 0       | 0                   | 3.994              | -                              |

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
| A     | 517         | 0                 | 0       | 0            | 201 of 512 | 4      | 0       | 30             | 30      | 0     | 5.965              | 0          |
| B     | 517         | 0                 | 0       | 0            | 201 of 512 | 4      | 0       | 30             | 30      | 0     | 5.967              | 0          |

The SRAM accesses of each chain are given below in M/s, averaged over 27.5 ms from the first echo of the second burst to the end of the last frame on link B. The classes are requests taken at the controller's ports, and the pins count clocks with CE# low. The efficiency is the pin rate over the 150 M/s of the clock, and the margin is taken against the 105 M/s that the specification allows at 70 % (the budget needs 97 M/s). The peak is the busiest 9.2 ms (one burst of 129 echoes) at the pins, and busy efficiency is the share of accesses among the clocks in which work waited.

| Chain | Row writes | Column reads | Mosaic reads | Mosaic writes | Sum at ports | At pins | Efficiency | Margin to 105 M/s | Peak burst | Busy efficiency |
|-------|------------|--------------|--------------|---------------|--------------|---------|------------|-------------------|------------|-----------------|
| A     | 42.99      | 43.23        | 4.92         | 4.92          | 96.06        | 96.06   | 64.0 %     | 8.94 (8.5 %)      | 96.75      | 79.6 %          |
| B     | 43.03      | 43.23        | 4.92         | 4.92          | 96.09        | 96.09   | 64.1 %     | 8.91 (8.5 %)      | 96.79      | 79.6 %          |

The lines that left are summarized below by subswath. The latency runs from the end of the last echo of the line's last burst on the link to the end of the line's last fragment on RGMII. Where that burst was missed, its last echo is taken at the time it arrived on the other link (last column).

| Pol. | Subswath | Lines | Line numbers | Looks  | No look | With missing bursts | Worst latency (ms) | Worst from a missed burst (ms) |
|------|----------|-------|--------------|--------|---------|---------------------|--------------------|--------------------------------|
| A    | 0        | 7     | 1 to 7       | 1 to 1 | 0       | 0                   | 5.867              | -                              |
| A    | 1        | 7     | 3 to 9       | 1 to 1 | 0       | 0                   | 5.863              | -                              |
| A    | 2        | 8     | 4 to 11      | 1 to 1 | 0       | 0                   | 5.965              | -                              |
| A    | 3        | 8     | 6 to 13      | 1 to 1 | 0       | 0                   | 5.206              | -                              |
| B    | 0        | 7     | 1 to 7       | 1 to 1 | 0       | 0                   | 5.862              | -                              |
| B    | 1        | 7     | 3 to 9       | 1 to 1 | 0       | 0                   | 5.862              | -                              |
| B    | 2        | 8     | 4 to 11      | 1 to 1 | 0       | 0                   | 5.967              | -                              |
| B    | 3        | 8     | 6 to 13      | 1 to 1 | 0       | 0                   | 5.207              | -                              |

## Run outage

The run sends 593 echoes on link A and 3393 on link B at 14000 Hz with N = 64, a cycle of 256 echoes. The grid pitch is 71.264 echoes, the smallest at which every subswath accepts a line window of one cycle, and each window is then the widest that the mosaic rate accepts at that pitch. A pitch one step (2^-16 echoes) smaller is refused. Link A stops before frame 292 (echo 1292) and misses 2800 echoes, 200.0 ms, before it is trained again. Link B runs at full rate throughout.

The envelope of each subswath is given below. The mosaic rate share is the left side of the rate check over its right side, and the slot share is W + C 2^16 over 42 P.

| Subswath | N  | Window W (echoes) | Mosaic rate (M/s) | Share of 11 M/s | Open lines | Share of 42 slots |
|----------|----|-------------------|-------------------|-----------------|------------|-------------------|
| 0        | 64 | 256.00            | 11.0000           | 99.999998 %     | 8          | 17.1 %            |
| 1        | 64 | 256.00            | 11.0000           | 99.999998 %     | 8          | 17.1 %            |
| 2        | 64 | 256.00            | 11.0000           | 99.999998 %     | 8          | 17.1 %            |
| 3        | 64 | 256.00            | 11.0000           | 99.999998 %     | 8          | 17.1 %            |

The harness passed without a failure line.

ERROR read 00000010 at the end.

The figures of each chain are given below. Dropped echoes are the frames sent less ECHOES and the echoes that a rejoining chain must skip until the first echo of a burst. Every frame is sent with a good CRC, so a CRC failure is a dropped echo as well. Lines matched are the model's lines received with the same header and codes. Extra lines left after the model's last line of their subswath and are not compared.

| Chain | Echoes sent | Skipped at rejoin | Dropped | CRC failures | Ring peak  | BURSTS | MISSING | Lines expected | Matched | Extra | Worst latency (ms) | Over 50 ms |
|-------|-------------|-------------------|---------|--------------|------------|--------|---------|----------------|---------|-------|--------------------|------------|
| A     | 593         | 44                | 0       | 0            | 106 of 512 | 8      | 45      | 191            | 191     | 0     | 3.555              | 0          |
| B     | 3393        | 0                 | 0       | 0            | 106 of 512 | 53     | 0       | 191            | 191     | 0     | 3.477              | 0          |

The SRAM accesses of each chain are given below in M/s, averaged over 237.5 ms from the first echo of the second burst to the end of the last frame on link B. The classes are requests taken at the controller's ports, and the pins count clocks with CE# low. The efficiency is the pin rate over the 150 M/s of the clock, and the margin is taken against the 105 M/s that the specification allows at 70 % (the budget needs 97 M/s). The peak is the busiest 4.6 ms (one burst of 64 echoes) at the pins, and busy efficiency is the share of accesses among the clocks in which work waited.

| Chain | Row writes | Column reads | Mosaic reads | Mosaic writes | Sum at ports | At pins | Efficiency | Margin to 105 M/s | Peak burst | Busy efficiency |
|-------|------------|--------------|--------------|---------------|--------------|---------|------------|-------------------|------------|-----------------|
| A     | 6.20       | 5.78         | 2.78         | 2.78          | 17.54        | 17.54   | 11.7 %     | 87.46 (83.3 %)    | 98.46      | 74.1 %          |
| B     | 43.02      | 43.03        | 4.86         | 4.86          | 95.78        | 95.78   | 63.9 %     | 9.22 (8.8 %)      | 98.61      | 81.3 %          |

The lines that left are summarized below by subswath. The latency runs from the end of the last echo of the line's last burst on the link to the end of the line's last fragment on RGMII. Where that burst was missed, its last echo is taken at the time it arrived on the other link (last column).

| Pol. | Subswath | Lines | Line numbers | Looks  | No look | With missing bursts | Worst latency (ms) | Worst from a missed burst (ms) |
|------|----------|-------|--------------|--------|---------|---------------------|--------------------|--------------------------------|
| A    | 0        | 50    | 1 to 50      | 0 to 1 | 43      | 43                  | 3.484              | -1.146                         |
| A    | 1        | 47    | 2 to 48      | 0 to 1 | 39      | 39                  | 3.482              | -4.027                         |
| A    | 2        | 47    | 3 to 49      | 0 to 1 | 39      | 39                  | 3.480              | -4.023                         |
| A    | 3        | 47    | 4 to 50      | 0 to 1 | 40      | 40                  | 3.555              | -4.022                         |
| B    | 0        | 50    | 1 to 50      | 1 to 1 | 0       | 0                   | 3.477              | -                              |
| B    | 1        | 47    | 2 to 48      | 1 to 1 | 0       | 0                   | 3.477              | -                              |
| B    | 2        | 47    | 3 to 49      | 1 to 1 | 0       | 0                   | 3.477              | -                              |
| B    | 3        | 47    | 4 to 50      | 1 to 1 | 0       | 0                   | 3.477              | -                              |

## Run lost

The run sends 612 echoes on link A and 1025 on link B at 14000 Hz with N = 64, a cycle of 256 echoes. The grid pitch is 71.264 echoes, the smallest at which every subswath accepts a line window of one cycle, and each window is then the widest that the mosaic rate accepts at that pitch. A pitch one step (2^-16 echoes) smaller is refused. Link A stops before frame 612 (echo 1612) and stays down to the end of the run. Link B runs at full rate throughout.

The envelope of each subswath is given below. The mosaic rate share is the left side of the rate check over its right side, and the slot share is W + C 2^16 over 42 P.

| Subswath | N  | Window W (echoes) | Mosaic rate (M/s) | Share of 11 M/s | Open lines | Share of 42 slots |
|----------|----|-------------------|-------------------|-----------------|------------|-------------------|
| 0        | 64 | 256.00            | 11.0000           | 99.999998 %     | 8          | 17.1 %            |
| 1        | 64 | 256.00            | 11.0000           | 99.999998 %     | 8          | 17.1 %            |
| 2        | 64 | 256.00            | 11.0000           | 99.999998 %     | 8          | 17.1 %            |
| 3        | 64 | 256.00            | 11.0000           | 99.999998 %     | 8          | 17.1 %            |

The harness passed without a failure line.

ERROR read 00000010 at the end.

The figures of each chain are given below. Dropped echoes are the frames sent less ECHOES and the echoes that a rejoining chain must skip until the first echo of a burst. Every frame is sent with a good CRC, so a CRC failure is a dropped echo as well. Lines matched are the model's lines received with the same header and codes. Extra lines left after the model's last line of their subswath and are not compared.

| Chain | Echoes sent | Skipped at rejoin | Dropped | CRC failures | Ring peak  | BURSTS | MISSING | Lines expected | Matched | Extra | Worst latency (ms) | Over 50 ms |
|-------|-------------|-------------------|---------|--------------|------------|--------|---------|----------------|---------|-------|--------------------|------------|
| A     | 612         | 0                 | 0       | 0            | 106 of 512 | 9      | 8       | 57             | 57      | 3     | 3.484              | 0          |
| B     | 1025        | 0                 | 0       | 0            | 106 of 512 | 16     | 0       | 57             | 57      | 0     | 3.477              | 0          |

The SRAM accesses of each chain are given below in M/s, averaged over 68.0 ms from the first echo of the second burst to the end of the last frame on link B. The classes are requests taken at the controller's ports, and the pins count clocks with CE# low. The efficiency is the pin rate over the 150 M/s of the clock, and the margin is taken against the 105 M/s that the specification allows at 70 % (the budget needs 97 M/s). The peak is the busiest 4.6 ms (one burst of 64 echoes) at the pins, and busy efficiency is the share of accesses among the clocks in which work waited.

| Chain | Row writes | Column reads | Mosaic reads | Mosaic writes | Sum at ports | At pins | Efficiency | Margin to 105 M/s | Peak burst | Busy efficiency |
|-------|------------|--------------|--------------|---------------|--------------|---------|------------|-------------------|------------|-----------------|
| A     | 24.67      | 25.97        | 4.02         | 4.02          | 58.68        | 58.68   | 39.1 %     | 46.32 (44.1 %)    | 98.45      | 80.1 %          |
| B     | 43.04      | 43.32        | 4.88         | 4.88          | 96.11        | 96.11   | 64.1 %     | 8.89 (8.5 %)      | 98.61      | 81.3 %          |

The lines that left are summarized below by subswath. The latency runs from the end of the last echo of the line's last burst on the link to the end of the line's last fragment on RGMII. Where that burst was missed, its last echo is taken at the time it arrived on the other link (last column).

| Pol. | Subswath | Lines | Line numbers | Looks  | No look | With missing bursts | Worst latency (ms) | Worst from a missed burst (ms) |
|------|----------|-------|--------------|--------|---------|---------------------|--------------------|--------------------------------|
| A    | 0        | 18    | 1 to 18      | 0 to 1 | 7       | 7                   | 3.484              | -4.049                         |
| A    | 1        | 14    | 2 to 15      | 0 to 1 | 7       | 7                   | 3.482              | -0.862                         |
| A    | 2        | 14    | 3 to 16      | 0 to 1 | 7       | 7                   | 3.480              | -4.051                         |
| A    | 3        | 14    | 4 to 17      | 0 to 1 | 7       | 7                   | 3.476              | -4.050                         |
| B    | 0        | 15    | 1 to 15      | 1 to 1 | 0       | 0                   | 3.477              | -                              |
| B    | 1        | 14    | 2 to 15      | 1 to 1 | 0       | 0                   | 3.476              | -                              |
| B    | 2        | 14    | 3 to 16      | 1 to 1 | 0       | 0                   | 3.477              | -                              |
| B    | 3        | 14    | 4 to 17      | 1 to 1 | 0       | 0                   | 3.477              | -                              |

## Run lost_short

The stimulus of this run was not generated.

## Run outage_short

The stimulus of this run was not generated.

## Not measured

Dropped echoes are not told apart by cause beyond CRC_FAILS and ERROR bits 6 and 7 (a frame dropped at a full echo FIFO). The line latency of a line whose last burst was missed is taken from the time that burst's last echo arrived on the other link, because no echo of it was received. Lines after the model's last line of a subswath, which the design closes after the last frame, are listed as extra and not compared. The class counts are taken where the controller accepts a request, and the pins show the same accesses later, so the two differ by the queued requests at the ends of the window.
