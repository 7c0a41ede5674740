<!-- fullrate.md : full-rate run record, written by tb/fullrate/report.py -->

# Full-rate runs

Each run drives the whole top level in Verilator from tb/top/tw_top_tb.sv with +full_rate. Both links send frames every 10,714 link clocks (14 kHz), the host configures the design over UDP and collects the image lines, and the harness then waits until every due line has left, or 60 ms at most. The runs are built and started by `make -C tb/fullrate run`, and this record is rewritten by its report step. The harness was built from revision 3fa975c (a -dirty suffix marks uncommitted changes).

The outcome of each run is given below, with the lines that left and the worst line latency against the limit of 50 ms.

| Run     | Outcome | Lines left (A and B of due) | Worst latency (ms) |
|---------|---------|-----------------------------|--------------------|
| n256    | passed  | 32 and 32 of 32             | 10.62              |
| n129    | passed  | 32 and 32 of 32             | 5.50               |
| refused | passed  | 32 and 32 of 32             | 3.31               |

## Findings

The first failure of each run is given below. A failure that stops a run leaves the figures after it empty.

| Run     | First failure |
|---------|---------------|
| n256    | none          |
| n129    | none          |
| refused | none          |

## Run n256

The run sends 1025 echoes per link at 14000 Hz with 256-echo bursts, a cycle of 1024 echoes, a grid pitch of 128 echoes and an envelope mosaic rate of 6.4 M/s. 32 lines of each polarization have every burst sent and must leave.

The harness passed without a failure line.

The figures of each polarization are given below. Dropped echoes are frames sent less ECHOES and CRC_FAILS. Efficiency is the share of SRAM clocks with CE# low at the pins, against the 97 M/s that the chain needs and the 105 M/s that 150 MHz gives at 70 %.

| Chain | Echoes sent | Dropped | Ring peak  | SRAM efficiency | Pin accesses | SRAM_ACCESSES | MOSAIC_ACCESSES | SRAM model errors | Lines left | Over 50 ms |
|-------|-------------|---------|------------|-----------------|--------------|---------------|-----------------|-------------------|------------|------------|
| A     | 1025        | 0       | 512 of 512 | 57.0 %          | 85.5 M/s     | 87.9 M/s      | 11.7 M/s        | 0                 | 32 of 32   | 0          |
| B     | 1025        | 0       | 512 of 512 | 57.0 %          | 85.5 M/s     | 87.9 M/s      | 11.7 M/s        | 0                 | 32 of 32   | 0          |

Every line that left is listed below with the echo number of its last echo and its latency from the end of that echo on the link to the end of its last fragment on RGMII.

| Pol. | Subswath | Line | Looks | Missing | Last echo | Latency (ms) | Limit |
|------|----------|------|-------|---------|-----------|--------------|-------|
| 1    | 0        | 1    | 1     | 0       | 1255      | 10.063       | met   |
| 0    | 0        | 1    | 1     | 0       | 1255      | 10.065       | met   |
| 1    | 0        | 2    | 1     | 0       | 1255      | 10.141       | met   |
| 0    | 0        | 2    | 1     | 0       | 1255      | 10.143       | met   |
| 1    | 0        | 3    | 1     | 0       | 1255      | 10.220       | met   |
| 0    | 0        | 3    | 1     | 0       | 1255      | 10.222       | met   |
| 1    | 0        | 4    | 1     | 0       | 1255      | 10.299       | met   |
| 0    | 0        | 4    | 1     | 0       | 1255      | 10.301       | met   |
| 1    | 0        | 5    | 1     | 0       | 1255      | 10.378       | met   |
| 0    | 0        | 5    | 1     | 0       | 1255      | 10.379       | met   |
| 1    | 0        | 6    | 1     | 0       | 1255      | 10.457       | met   |
| 0    | 0        | 6    | 1     | 0       | 1255      | 10.458       | met   |
| 1    | 0        | 7    | 1     | 0       | 1255      | 10.538       | met   |
| 0    | 0        | 7    | 1     | 0       | 1255      | 10.540       | met   |
| 1    | 0        | 8    | 1     | 0       | 1255      | 10.621       | met   |
| 0    | 0        | 8    | 1     | 0       | 1255      | 10.622       | met   |
| 1    | 1        | 3    | 1     | 0       | 1511      | 10.063       | met   |
| 0    | 1        | 3    | 1     | 0       | 1511      | 10.062       | met   |
| 1    | 1        | 4    | 1     | 0       | 1511      | 10.141       | met   |
| 0    | 1        | 4    | 1     | 0       | 1511      | 10.142       | met   |
| 1    | 1        | 5    | 1     | 0       | 1511      | 10.220       | met   |
| 0    | 1        | 5    | 1     | 0       | 1511      | 10.221       | met   |
| 1    | 1        | 6    | 1     | 0       | 1511      | 10.299       | met   |
| 0    | 1        | 6    | 1     | 0       | 1511      | 10.299       | met   |
| 1    | 1        | 7    | 1     | 0       | 1511      | 10.379       | met   |
| 0    | 1        | 7    | 1     | 0       | 1511      | 10.378       | met   |
| 1    | 1        | 8    | 1     | 0       | 1511      | 10.458       | met   |
| 0    | 1        | 8    | 1     | 0       | 1511      | 10.457       | met   |
| 1    | 1        | 9    | 1     | 0       | 1511      | 10.538       | met   |
| 0    | 1        | 9    | 1     | 0       | 1511      | 10.537       | met   |
| 1    | 1        | 10   | 1     | 0       | 1511      | 10.621       | met   |
| 0    | 1        | 10   | 1     | 0       | 1511      | 10.619       | met   |
| 1    | 2        | 5    | 1     | 0       | 1767      | 10.063       | met   |
| 0    | 2        | 5    | 1     | 0       | 1767      | 10.062       | met   |
| 1    | 2        | 6    | 1     | 0       | 1767      | 10.141       | met   |
| 0    | 2        | 6    | 1     | 0       | 1767      | 10.142       | met   |
| 1    | 2        | 7    | 1     | 0       | 1767      | 10.224       | met   |
| 0    | 2        | 7    | 1     | 0       | 1767      | 10.221       | met   |
| 1    | 2        | 8    | 1     | 0       | 1767      | 10.306       | met   |
| 0    | 2        | 8    | 1     | 0       | 1767      | 10.299       | met   |
| 1    | 2        | 9    | 1     | 0       | 1767      | 10.386       | met   |
| 0    | 2        | 9    | 1     | 0       | 1767      | 10.378       | met   |
| 1    | 2        | 10   | 1     | 0       | 1767      | 10.465       | met   |
| 0    | 2        | 10   | 1     | 0       | 1767      | 10.457       | met   |
| 1    | 2        | 11   | 1     | 0       | 1767      | 10.544       | met   |
| 0    | 2        | 11   | 1     | 0       | 1767      | 10.537       | met   |
| 1    | 2        | 12   | 1     | 0       | 1767      | 10.623       | met   |
| 0    | 2        | 12   | 1     | 0       | 1767      | 10.619       | met   |
| 1    | 3        | 7    | 1     | 0       | 2023      | 8.957        | met   |
| 0    | 3        | 7    | 1     | 0       | 2023      | 8.960        | met   |
| 1    | 3        | 8    | 1     | 0       | 2023      | 9.025        | met   |
| 0    | 3        | 8    | 1     | 0       | 2023      | 9.028        | met   |
| 1    | 3        | 9    | 1     | 0       | 2023      | 9.094        | met   |
| 0    | 3        | 9    | 1     | 0       | 2023      | 9.096        | met   |
| 1    | 3        | 10   | 1     | 0       | 2023      | 9.162        | met   |
| 0    | 3        | 10   | 1     | 0       | 2023      | 9.165        | met   |
| 1    | 3        | 11   | 1     | 0       | 2023      | 9.230        | met   |
| 0    | 3        | 11   | 1     | 0       | 2023      | 9.233        | met   |
| 1    | 3        | 12   | 1     | 0       | 2023      | 9.299        | met   |
| 0    | 3        | 12   | 1     | 0       | 2023      | 9.301        | met   |
| 1    | 3        | 13   | 1     | 0       | 2023      | 9.367        | met   |
| 0    | 3        | 13   | 1     | 0       | 2023      | 9.370        | met   |
| 1    | 3        | 14   | 1     | 0       | 2023      | 9.435        | met   |
| 0    | 3        | 14   | 1     | 0       | 2023      | 9.435        | met   |

## Run n129

The run sends 1033 echoes per link at 14000 Hz with 129-echo bursts, a cycle of 516 echoes, a grid pitch of 128 echoes and an envelope mosaic rate of 7.4 M/s. 32 lines of each polarization have every burst sent and must leave.

The harness passed without a failure line.

The figures of each polarization are given below. Dropped echoes are frames sent less ECHOES and CRC_FAILS. Efficiency is the share of SRAM clocks with CE# low at the pins, against the 97 M/s that the chain needs and the 105 M/s that 150 MHz gives at 70 %.

| Chain | Echoes sent | Dropped | Ring peak  | SRAM efficiency | Pin accesses | SRAM_ACCESSES | MOSAIC_ACCESSES | SRAM model errors | Lines left | Over 50 ms |
|-------|-------------|---------|------------|-----------------|--------------|---------------|-----------------|-------------------|------------|------------|
| A     | 1033        | 0       | 258 of 512 | 60.6 %          | 91.0 M/s     | 93.5 M/s      | 12.9 M/s        | 0                 | 32 of 32   | 0          |
| B     | 1033        | 0       | 258 of 512 | 60.6 %          | 91.0 M/s     | 93.5 M/s      | 12.9 M/s        | 0                 | 32 of 32   | 0          |

Every line that left is listed below with the echo number of its last echo and its latency from the end of that echo on the link to the end of its last fragment on RGMII.

| Pol. | Subswath | Line | Looks | Missing | Last echo | Latency (ms) | Limit |
|------|----------|------|-------|---------|-----------|--------------|-------|
| 1    | 0        | 1    | 1     | 0       | 1128      | 5.252        | met   |
| 0    | 0        | 1    | 1     | 0       | 1128      | 5.257        | met   |
| 1    | 0        | 2    | 1     | 0       | 1128      | 5.334        | met   |
| 0    | 0        | 2    | 1     | 0       | 1128      | 5.339        | met   |
| 1    | 0        | 3    | 1     | 0       | 1128      | 5.416        | met   |
| 0    | 0        | 3    | 1     | 0       | 1128      | 5.422        | met   |
| 1    | 0        | 4    | 1     | 0       | 1128      | 5.496        | met   |
| 0    | 0        | 4    | 1     | 0       | 1128      | 5.501        | met   |
| 1    | 1        | 2    | 1     | 0       | 1257      | 5.252        | met   |
| 0    | 1        | 2    | 1     | 0       | 1257      | 5.254        | met   |
| 1    | 1        | 3    | 1     | 0       | 1257      | 5.335        | met   |
| 0    | 1        | 3    | 1     | 0       | 1257      | 5.336        | met   |
| 1    | 1        | 4    | 1     | 0       | 1257      | 5.417        | met   |
| 0    | 1        | 4    | 1     | 0       | 1257      | 5.419        | met   |
| 1    | 1        | 5    | 1     | 0       | 1257      | 5.496        | met   |
| 0    | 1        | 5    | 1     | 0       | 1257      | 5.498        | met   |
| 1    | 2        | 3    | 1     | 0       | 1386      | 5.252        | met   |
| 0    | 2        | 3    | 1     | 0       | 1386      | 5.252        | met   |
| 1    | 2        | 4    | 1     | 0       | 1386      | 5.334        | met   |
| 0    | 2        | 4    | 1     | 0       | 1386      | 5.334        | met   |
| 1    | 2        | 5    | 1     | 0       | 1386      | 5.417        | met   |
| 0    | 2        | 5    | 1     | 0       | 1386      | 5.417        | met   |
| 1    | 2        | 6    | 1     | 0       | 1386      | 5.496        | met   |
| 0    | 2        | 6    | 1     | 0       | 1386      | 5.497        | met   |
| 1    | 3        | 4    | 1     | 0       | 1515      | 5.252        | met   |
| 0    | 3        | 4    | 1     | 0       | 1515      | 5.252        | met   |
| 1    | 3        | 5    | 1     | 0       | 1515      | 5.335        | met   |
| 0    | 3        | 5    | 1     | 0       | 1515      | 5.334        | met   |
| 1    | 3        | 6    | 1     | 0       | 1515      | 5.417        | met   |
| 0    | 3        | 6    | 1     | 0       | 1515      | 5.416        | met   |
| 1    | 3        | 7    | 1     | 0       | 1515      | 5.496        | met   |
| 0    | 3        | 7    | 1     | 0       | 1515      | 5.497        | met   |
| 1    | 0        | 5    | 2     | 0       | 1644      | 5.254        | met   |
| 0    | 0        | 5    | 2     | 0       | 1644      | 5.250        | met   |
| 1    | 0        | 6    | 2     | 0       | 1644      | 5.334        | met   |
| 0    | 0        | 6    | 2     | 0       | 1644      | 5.333        | met   |
| 1    | 0        | 7    | 1     | 0       | 1644      | 5.417        | met   |
| 0    | 0        | 7    | 1     | 0       | 1644      | 5.415        | met   |
| 1    | 0        | 8    | 1     | 0       | 1644      | 5.496        | met   |
| 0    | 0        | 8    | 1     | 0       | 1644      | 5.496        | met   |
| 1    | 1        | 6    | 2     | 0       | 1773      | 5.259        | met   |
| 0    | 1        | 6    | 2     | 0       | 1773      | 5.252        | met   |
| 1    | 1        | 7    | 2     | 0       | 1773      | 5.337        | met   |
| 0    | 1        | 7    | 2     | 0       | 1773      | 5.334        | met   |
| 1    | 1        | 8    | 1     | 0       | 1773      | 5.416        | met   |
| 0    | 1        | 8    | 1     | 0       | 1773      | 5.417        | met   |
| 1    | 1        | 9    | 1     | 0       | 1773      | 5.496        | met   |
| 0    | 1        | 9    | 1     | 0       | 1773      | 5.497        | met   |
| 1    | 2        | 7    | 2     | 0       | 1902      | 5.252        | met   |
| 0    | 2        | 7    | 2     | 0       | 1902      | 5.251        | met   |
| 1    | 2        | 8    | 2     | 0       | 1902      | 5.340        | met   |
| 0    | 2        | 8    | 2     | 0       | 1902      | 5.333        | met   |
| 1    | 2        | 9    | 1     | 0       | 1902      | 5.419        | met   |
| 0    | 2        | 9    | 1     | 0       | 1902      | 5.423        | met   |
| 1    | 2        | 10   | 1     | 0       | 1902      | 5.498        | met   |
| 0    | 2        | 10   | 1     | 0       | 1902      | 5.496        | met   |
| 1    | 3        | 8    | 2     | 0       | 2031      | 4.723        | met   |
| 0    | 3        | 8    | 2     | 0       | 2031      | 4.725        | met   |
| 1    | 3        | 9    | 2     | 0       | 2031      | 4.791        | met   |
| 0    | 3        | 9    | 2     | 0       | 2031      | 4.794        | met   |
| 1    | 3        | 10   | 1     | 0       | 2031      | 4.860        | met   |
| 0    | 3        | 10   | 1     | 0       | 2031      | 4.862        | met   |
| 1    | 3        | 11   | 1     | 0       | 2031      | 4.928        | met   |
| 0    | 3        | 11   | 1     | 0       | 2031      | 4.928        | met   |

## Run refused

The run sends 1025 echoes per link at 14000 Hz with 64-echo bursts, a cycle of 256 echoes, a grid pitch of 128 echoes and an envelope mosaic rate of 6.6 M/s. 32 lines of each polarization have every burst sent and must leave.
Before the traffic, a grid with a pitch of 8 echoes is committed and must be refused (subswath 0: mosaic rate 86.02 M/s above 11.00 M/s), leaving the accepted grid active.

The harness passed without a failure line.

The figures of each polarization are given below. Dropped echoes are frames sent less ECHOES and CRC_FAILS. Efficiency is the share of SRAM clocks with CE# low at the pins, against the 97 M/s that the chain needs and the 105 M/s that 150 MHz gives at 70 %.

| Chain | Echoes sent | Dropped | Ring peak  | SRAM efficiency | Pin accesses | SRAM_ACCESSES | MOSAIC_ACCESSES | SRAM model errors | Lines left | Over 50 ms |
|-------|-------------|---------|------------|-----------------|--------------|---------------|-----------------|-------------------|------------|------------|
| A     | 1025        | 0       | 128 of 512 | 61.1 %          | 91.7 M/s     | 94.4 M/s      | 12.0 M/s        | 0                 | 32 of 32   | 0          |
| B     | 1025        | 0       | 128 of 512 | 61.1 %          | 91.7 M/s     | 94.4 M/s      | 12.0 M/s        | 0                 | 32 of 32   | 0          |

Every line that left is listed below with the echo number of its last echo and its latency from the end of that echo on the link to the end of its last fragment on RGMII.

| Pol. | Subswath | Line | Looks | Missing | Last echo | Latency (ms) | Limit |
|------|----------|------|-------|---------|-----------|--------------|-------|
| 1    | 0        | 1    | 1     | 0       | 1063      | 3.221        | met   |
| 0    | 0        | 1    | 1     | 0       | 1063      | 3.228        | met   |
| 1    | 0        | 2    | 1     | 0       | 1063      | 3.300        | met   |
| 0    | 0        | 2    | 1     | 0       | 1063      | 3.307        | met   |
| 1    | 1        | 1    | 1     | 0       | 1127      | 3.221        | met   |
| 0    | 1        | 1    | 1     | 0       | 1127      | 3.227        | met   |
| 1    | 1        | 2    | 1     | 0       | 1127      | 3.300        | met   |
| 0    | 1        | 2    | 1     | 0       | 1127      | 3.305        | met   |
| 1    | 2        | 2    | 1     | 0       | 1191      | 3.221        | met   |
| 0    | 2        | 2    | 1     | 0       | 1191      | 3.225        | met   |
| 1    | 2        | 3    | 1     | 0       | 1191      | 3.300        | met   |
| 0    | 2        | 3    | 1     | 0       | 1191      | 3.304        | met   |
| 1    | 3        | 2    | 1     | 0       | 1255      | 3.221        | met   |
| 0    | 3        | 2    | 1     | 0       | 1255      | 3.223        | met   |
| 1    | 3        | 3    | 1     | 0       | 1255      | 3.300        | met   |
| 0    | 3        | 3    | 1     | 0       | 1255      | 3.302        | met   |
| 1    | 0        | 3    | 1     | 0       | 1319      | 3.221        | met   |
| 0    | 0        | 3    | 1     | 0       | 1319      | 3.221        | met   |
| 1    | 0        | 4    | 1     | 0       | 1319      | 3.300        | met   |
| 0    | 0        | 4    | 1     | 0       | 1319      | 3.300        | met   |
| 1    | 1        | 3    | 1     | 0       | 1383      | 3.221        | met   |
| 0    | 1        | 3    | 1     | 0       | 1383      | 3.221        | met   |
| 1    | 1        | 4    | 1     | 0       | 1383      | 3.300        | met   |
| 0    | 1        | 4    | 1     | 0       | 1383      | 3.300        | met   |
| 1    | 2        | 4    | 1     | 0       | 1447      | 3.221        | met   |
| 0    | 2        | 4    | 1     | 0       | 1447      | 3.221        | met   |
| 1    | 2        | 5    | 1     | 0       | 1447      | 3.300        | met   |
| 0    | 2        | 5    | 1     | 0       | 1447      | 3.300        | met   |
| 1    | 3        | 4    | 1     | 0       | 1511      | 3.221        | met   |
| 0    | 3        | 4    | 1     | 0       | 1511      | 3.221        | met   |
| 1    | 3        | 5    | 1     | 0       | 1511      | 3.301        | met   |
| 0    | 3        | 5    | 1     | 0       | 1511      | 3.300        | met   |
| 1    | 0        | 5    | 1     | 0       | 1575      | 3.221        | met   |
| 0    | 0        | 5    | 1     | 0       | 1575      | 3.221        | met   |
| 1    | 0        | 6    | 1     | 0       | 1575      | 3.303        | met   |
| 0    | 0        | 6    | 1     | 0       | 1575      | 3.300        | met   |
| 1    | 1        | 5    | 1     | 0       | 1639      | 3.221        | met   |
| 0    | 1        | 5    | 1     | 0       | 1639      | 3.221        | met   |
| 1    | 1        | 6    | 1     | 0       | 1639      | 3.304        | met   |
| 0    | 1        | 6    | 1     | 0       | 1639      | 3.300        | met   |
| 1    | 2        | 6    | 1     | 0       | 1703      | 3.222        | met   |
| 0    | 2        | 6    | 1     | 0       | 1703      | 3.221        | met   |
| 1    | 2        | 7    | 1     | 0       | 1703      | 3.306        | met   |
| 0    | 2        | 7    | 1     | 0       | 1703      | 3.300        | met   |
| 1    | 3        | 6    | 1     | 0       | 1767      | 3.224        | met   |
| 0    | 3        | 6    | 1     | 0       | 1767      | 3.221        | met   |
| 1    | 3        | 7    | 1     | 0       | 1767      | 3.308        | met   |
| 0    | 3        | 7    | 1     | 0       | 1767      | 3.300        | met   |
| 1    | 0        | 7    | 1     | 0       | 1831      | 3.226        | met   |
| 0    | 0        | 7    | 1     | 0       | 1831      | 3.229        | met   |
| 1    | 0        | 8    | 1     | 0       | 1831      | 3.300        | met   |
| 0    | 0        | 8    | 1     | 0       | 1831      | 3.300        | met   |
| 1    | 1        | 7    | 1     | 0       | 1895      | 3.228        | met   |
| 0    | 1        | 7    | 1     | 0       | 1895      | 3.227        | met   |
| 1    | 1        | 8    | 1     | 0       | 1895      | 3.300        | met   |
| 0    | 1        | 8    | 1     | 0       | 1895      | 3.300        | met   |
| 1    | 2        | 8    | 1     | 0       | 1959      | 3.229        | met   |
| 0    | 2        | 8    | 1     | 0       | 1959      | 3.226        | met   |
| 1    | 2        | 9    | 1     | 0       | 1959      | 3.300        | met   |
| 0    | 2        | 9    | 1     | 0       | 1959      | 3.300        | met   |
| 1    | 3        | 8    | 1     | 0       | 2023      | 3.211        | met   |
| 0    | 3        | 8    | 1     | 0       | 2023      | 3.213        | met   |
| 1    | 3        | 9    | 1     | 0       | 2023      | 3.279        | met   |
| 0    | 3        | 9    | 1     | 0       | 2023      | 3.279        | met   |

## Not measured

Frames that the link receiver drops for lack of FIFO space are counted only in its status_drops output, which has no register, so they appear here as frames sent less ECHOES. The SRAM efficiency counts clock edges with CE# low at the pins and does not split reads from writes. The latency is taken from the end of the last echo of the line's last burst on the link, and lines of bursts past the end of the stimulus are not expected. MOSAIC_ACCESSES also counts the clearing of the 524,288 accumulator words at start, which a run of under 0.1 s spreads into several M/s, so it overstates the steady mosaic rate.
