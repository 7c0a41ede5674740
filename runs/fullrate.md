<!-- fullrate.md : full-rate run record, written by tb/fullrate/report.py -->

# Full-rate runs

Each run drives the whole top level in Verilator from tb/top/tw_top_tb.sv with +full_rate. Both links send frames every 10,714 link clocks (14 kHz), the host configures the design over UDP and collects the image lines, and the harness then waits until every due line has left, or 60 ms at most. The runs are built and started by `make -C tb/fullrate run`, and this record is rewritten by its report step. The harness was built from revision a7d4707-dirty (a -dirty suffix marks uncommitted changes).

The outcome of each run is given below, with the lines that left and the worst line latency against the limit of 50 ms.

| Run     | Outcome | Lines left (A and B of due) | Worst latency (ms) |
|---------|---------|-----------------------------|--------------------|
| n256    | failed  | 32 and 32 of 32             | 10.63              |
| n129    | failed  | 32 and 32 of 32             | 5.50               |
| refused | failed  | 32 and 32 of 32             | 2.75               |

## Findings

The first failure of each run is given below. A failure that stops a run leaves the figures after it empty.

| Run     | First failure                                   |
|---------|-------------------------------------------------|
| n256    | CRC_FAILS A reads 1, 0 frames carry a wrong CRC |
| n129    | CRC_FAILS A reads 1, 0 frames carry a wrong CRC |
| refused | CRC_FAILS B reads 1, 0 frames carry a wrong CRC |

Every frame of the stimulus is encoded by model.link with a good CRC, so a CRC failure at the receiver is an echo lost on the link model or in the receiver. The counters do not tell which frame failed, and the run does not stop there, so its other figures are still measured.

## Run n256

The run sends 1025 echoes per link at 14000 Hz with 256-echo bursts, a cycle of 1024 echoes, a grid pitch of 128 echoes and an envelope mosaic rate of 6.4 M/s. 32 lines of each polarization have every burst sent and must leave.

The harness failed. Its first failure lines are given below.

```
84912200 ns  FAIL  CRC_FAILS A reads 1, 0 frames carry a wrong CRC
84912200 ns  FAIL  ECHOES A reads 1024, 1025 good frames were sent
84912200 ns  FAIL  CRC_FAILS B reads 1, 0 frames carry a wrong CRC
84912200 ns  FAIL  ECHOES B reads 1024, 1025 good frames were sent
FAIL tw_top_tb 4 errors
[84915100001] %Fatal: tw_top_tb.sv:635: Assertion failed in tw_top_tb.finish: testbench failed
%Error: /work/main/tb/top/tw_top_tb.sv:635: Verilog $stop
```

The figures of each polarization are given below. Dropped echoes are frames sent less ECHOES and CRC_FAILS. Efficiency is the share of SRAM clocks with CE# low at the pins, against the 97 M/s that the chain needs and the 105 M/s that 150 MHz gives at 70 %.

| Chain | Echoes sent | Dropped | Ring peak  | SRAM efficiency | Pin accesses | SRAM_ACCESSES | MOSAIC_ACCESSES | SRAM model errors | Lines left | Over 50 ms |
|-------|-------------|---------|------------|-----------------|--------------|---------------|-----------------|-------------------|------------|------------|
| A     | 1025        | 0       | 512 of 512 | 56.9 %          | 85.4 M/s     | 87.8 M/s      | 11.7 M/s        | 0                 | 32 of 32   | 0          |
| B     | 1025        | 0       | 512 of 512 | 56.9 %          | 85.4 M/s     | 87.8 M/s      | 11.7 M/s        | 0                 | 32 of 32   | 0          |

Every line that left is listed below with the echo number of its last echo and its latency from the end of that echo on the link to the end of its last fragment on RGMII.

| Pol. | Subswath | Line | Looks | Missing | Last echo | Latency (ms) | Limit |
|------|----------|------|-------|---------|-----------|--------------|-------|
| 1    | 0        | 1    | 1     | 0       | 1255      | 10.064       | met   |
| 0    | 0        | 1    | 1     | 0       | 1255      | 10.066       | met   |
| 1    | 0        | 2    | 1     | 0       | 1255      | 10.144       | met   |
| 0    | 0        | 2    | 1     | 0       | 1255      | 10.145       | met   |
| 1    | 0        | 3    | 1     | 0       | 1255      | 10.223       | met   |
| 0    | 0        | 3    | 1     | 0       | 1255      | 10.225       | met   |
| 1    | 0        | 4    | 1     | 0       | 1255      | 10.303       | met   |
| 0    | 0        | 4    | 1     | 0       | 1255      | 10.304       | met   |
| 1    | 0        | 5    | 1     | 0       | 1255      | 10.382       | met   |
| 0    | 0        | 5    | 1     | 0       | 1255      | 10.384       | met   |
| 1    | 0        | 6    | 1     | 0       | 1255      | 10.463       | met   |
| 0    | 0        | 6    | 1     | 0       | 1255      | 10.465       | met   |
| 1    | 0        | 7    | 1     | 0       | 1255      | 10.546       | met   |
| 0    | 0        | 7    | 1     | 0       | 1255      | 10.548       | met   |
| 1    | 0        | 8    | 1     | 0       | 1255      | 10.630       | met   |
| 0    | 0        | 8    | 1     | 0       | 1255      | 10.631       | met   |
| 1    | 1        | 3    | 1     | 0       | 1511      | 10.065       | met   |
| 0    | 1        | 3    | 1     | 0       | 1511      | 10.064       | met   |
| 1    | 1        | 4    | 1     | 0       | 1511      | 10.144       | met   |
| 0    | 1        | 4    | 1     | 0       | 1511      | 10.144       | met   |
| 1    | 1        | 5    | 1     | 0       | 1511      | 10.223       | met   |
| 0    | 1        | 5    | 1     | 0       | 1511      | 10.224       | met   |
| 1    | 1        | 6    | 1     | 0       | 1511      | 10.304       | met   |
| 0    | 1        | 6    | 1     | 0       | 1511      | 10.303       | met   |
| 1    | 1        | 7    | 1     | 0       | 1511      | 10.383       | met   |
| 0    | 1        | 7    | 1     | 0       | 1511      | 10.383       | met   |
| 1    | 1        | 8    | 1     | 0       | 1511      | 10.463       | met   |
| 0    | 1        | 8    | 1     | 0       | 1511      | 10.462       | met   |
| 1    | 1        | 9    | 1     | 0       | 1511      | 10.547       | met   |
| 0    | 1        | 9    | 1     | 0       | 1511      | 10.545       | met   |
| 1    | 1        | 10   | 1     | 0       | 1511      | 10.630       | met   |
| 0    | 1        | 10   | 1     | 0       | 1511      | 10.629       | met   |
| 1    | 2        | 5    | 1     | 0       | 1767      | 10.064       | met   |
| 0    | 2        | 5    | 1     | 0       | 1767      | 10.064       | met   |
| 1    | 2        | 6    | 1     | 0       | 1767      | 10.144       | met   |
| 0    | 2        | 6    | 1     | 0       | 1767      | 10.153       | met   |
| 1    | 2        | 7    | 1     | 0       | 1767      | 10.228       | met   |
| 0    | 2        | 7    | 1     | 0       | 1767      | 10.224       | met   |
| 1    | 2        | 8    | 1     | 0       | 1767      | 10.302       | met   |
| 0    | 2        | 8    | 1     | 0       | 1767      | 10.303       | met   |
| 1    | 2        | 9    | 1     | 0       | 1767      | 10.381       | met   |
| 0    | 2        | 9    | 1     | 0       | 1767      | 10.383       | met   |
| 1    | 2        | 10   | 1     | 0       | 1767      | 10.470       | met   |
| 0    | 2        | 10   | 1     | 0       | 1767      | 10.462       | met   |
| 1    | 2        | 11   | 1     | 0       | 1767      | 10.549       | met   |
| 0    | 2        | 11   | 1     | 0       | 1767      | 10.545       | met   |
| 1    | 2        | 12   | 1     | 0       | 1767      | 10.629       | met   |
| 0    | 2        | 12   | 1     | 0       | 1767      | 10.628       | met   |
| 1    | 3        | 7    | 1     | 0       | 2023      | 8.958        | met   |
| 0    | 3        | 7    | 1     | 0       | 2023      | 8.960        | met   |
| 1    | 3        | 8    | 1     | 0       | 2023      | 9.026        | met   |
| 0    | 3        | 8    | 1     | 0       | 2023      | 9.028        | met   |
| 1    | 3        | 9    | 1     | 0       | 2023      | 9.094        | met   |
| 0    | 3        | 9    | 1     | 0       | 2023      | 9.097        | met   |
| 1    | 3        | 10   | 1     | 0       | 2023      | 9.163        | met   |
| 0    | 3        | 10   | 1     | 0       | 2023      | 9.165        | met   |
| 1    | 3        | 11   | 1     | 0       | 2023      | 9.231        | met   |
| 0    | 3        | 11   | 1     | 0       | 2023      | 9.233        | met   |
| 1    | 3        | 12   | 1     | 0       | 2023      | 9.299        | met   |
| 0    | 3        | 12   | 1     | 0       | 2023      | 9.302        | met   |
| 1    | 3        | 13   | 1     | 0       | 2023      | 9.368        | met   |
| 0    | 3        | 13   | 1     | 0       | 2023      | 9.370        | met   |
| 1    | 3        | 14   | 1     | 0       | 2023      | 9.436        | met   |
| 0    | 3        | 14   | 1     | 0       | 2023      | 9.436        | met   |

## Run n129

The run sends 1033 echoes per link at 14000 Hz with 129-echo bursts, a cycle of 516 echoes, a grid pitch of 128 echoes and an envelope mosaic rate of 7.4 M/s. 32 lines of each polarization have every burst sent and must leave.

The harness failed. Its first failure lines are given below.

```
80984300 ns  FAIL  CRC_FAILS A reads 1, 0 frames carry a wrong CRC
80984300 ns  FAIL  ECHOES A reads 1032, 1033 good frames were sent
80984300 ns  FAIL  CRC_FAILS B reads 1, 0 frames carry a wrong CRC
80984300 ns  FAIL  ECHOES B reads 1032, 1033 good frames were sent
FAIL tw_top_tb 4 errors
[80987300001] %Fatal: tw_top_tb.sv:635: Assertion failed in tw_top_tb.finish: testbench failed
%Error: /work/main/tb/top/tw_top_tb.sv:635: Verilog $stop
```

The figures of each polarization are given below. Dropped echoes are frames sent less ECHOES and CRC_FAILS. Efficiency is the share of SRAM clocks with CE# low at the pins, against the 97 M/s that the chain needs and the 105 M/s that 150 MHz gives at 70 %.

| Chain | Echoes sent | Dropped | Ring peak  | SRAM efficiency | Pin accesses | SRAM_ACCESSES | MOSAIC_ACCESSES | SRAM model errors | Lines left | Over 50 ms |
|-------|-------------|---------|------------|-----------------|--------------|---------------|-----------------|-------------------|------------|------------|
| A     | 1033        | 0       | 258 of 512 | 60.6 %          | 90.9 M/s     | 93.5 M/s      | 12.9 M/s        | 0                 | 32 of 32   | 0          |
| B     | 1033        | 0       | 258 of 512 | 60.6 %          | 90.9 M/s     | 93.5 M/s      | 12.9 M/s        | 0                 | 32 of 32   | 0          |

Every line that left is listed below with the echo number of its last echo and its latency from the end of that echo on the link to the end of its last fragment on RGMII.

| Pol. | Subswath | Line | Looks | Missing | Last echo | Latency (ms) | Limit |
|------|----------|------|-------|---------|-----------|--------------|-------|
| 1    | 0        | 1    | 1     | 0       | 1128      | 5.253        | met   |
| 0    | 0        | 1    | 1     | 0       | 1128      | 5.259        | met   |
| 1    | 0        | 2    | 1     | 0       | 1128      | 5.337        | met   |
| 0    | 0        | 2    | 1     | 0       | 1128      | 5.342        | met   |
| 1    | 0        | 3    | 1     | 0       | 1128      | 5.420        | met   |
| 0    | 0        | 3    | 1     | 0       | 1128      | 5.425        | met   |
| 1    | 0        | 4    | 1     | 0       | 1128      | 5.500        | met   |
| 0    | 0        | 4    | 1     | 0       | 1128      | 5.505        | met   |
| 1    | 1        | 2    | 1     | 0       | 1257      | 5.253        | met   |
| 0    | 1        | 2    | 1     | 0       | 1257      | 5.255        | met   |
| 1    | 1        | 3    | 1     | 0       | 1257      | 5.337        | met   |
| 0    | 1        | 3    | 1     | 0       | 1257      | 5.338        | met   |
| 1    | 1        | 4    | 1     | 0       | 1257      | 5.420        | met   |
| 0    | 1        | 4    | 1     | 0       | 1257      | 5.422        | met   |
| 1    | 1        | 5    | 1     | 0       | 1257      | 5.500        | met   |
| 0    | 1        | 5    | 1     | 0       | 1257      | 5.501        | met   |
| 1    | 2        | 3    | 1     | 0       | 1386      | 5.248        | met   |
| 0    | 2        | 3    | 1     | 0       | 1386      | 5.252        | met   |
| 1    | 2        | 4    | 1     | 0       | 1386      | 5.327        | met   |
| 0    | 2        | 4    | 1     | 0       | 1386      | 5.336        | met   |
| 1    | 2        | 5    | 1     | 0       | 1386      | 5.409        | met   |
| 0    | 2        | 5    | 1     | 0       | 1386      | 5.419        | met   |
| 1    | 2        | 6    | 1     | 0       | 1386      | 5.493        | met   |
| 0    | 2        | 6    | 1     | 0       | 1386      | 5.500        | met   |
| 1    | 3        | 4    | 1     | 0       | 1515      | 5.255        | met   |
| 0    | 3        | 4    | 1     | 0       | 1515      | 5.253        | met   |
| 1    | 3        | 5    | 1     | 0       | 1515      | 5.338        | met   |
| 0    | 3        | 5    | 1     | 0       | 1515      | 5.336        | met   |
| 1    | 3        | 6    | 1     | 0       | 1515      | 5.421        | met   |
| 0    | 3        | 6    | 1     | 0       | 1515      | 5.420        | met   |
| 1    | 3        | 7    | 1     | 0       | 1515      | 5.501        | met   |
| 0    | 3        | 7    | 1     | 0       | 1515      | 5.500        | met   |
| 1    | 0        | 5    | 2     | 0       | 1644      | 5.256        | met   |
| 0    | 0        | 5    | 2     | 0       | 1644      | 5.253        | met   |
| 1    | 0        | 6    | 2     | 0       | 1644      | 5.338        | met   |
| 0    | 0        | 6    | 2     | 0       | 1644      | 5.336        | met   |
| 1    | 0        | 7    | 1     | 0       | 1644      | 5.421        | met   |
| 0    | 0        | 7    | 1     | 0       | 1644      | 5.420        | met   |
| 1    | 0        | 8    | 1     | 0       | 1644      | 5.500        | met   |
| 0    | 0        | 8    | 1     | 0       | 1644      | 5.500        | met   |
| 1    | 1        | 6    | 2     | 0       | 1773      | 5.259        | met   |
| 0    | 1        | 6    | 2     | 0       | 1773      | 5.253        | met   |
| 1    | 1        | 7    | 2     | 0       | 1773      | 5.339        | met   |
| 0    | 1        | 7    | 2     | 0       | 1773      | 5.336        | met   |
| 1    | 1        | 8    | 1     | 0       | 1773      | 5.421        | met   |
| 0    | 1        | 8    | 1     | 0       | 1773      | 5.419        | met   |
| 1    | 1        | 9    | 1     | 0       | 1773      | 5.500        | met   |
| 0    | 1        | 9    | 1     | 0       | 1773      | 5.500        | met   |
| 1    | 2        | 7    | 2     | 0       | 1902      | 5.262        | met   |
| 0    | 2        | 7    | 2     | 0       | 1902      | 5.252        | met   |
| 1    | 2        | 8    | 2     | 0       | 1902      | 5.342        | met   |
| 0    | 2        | 8    | 2     | 0       | 1902      | 5.335        | met   |
| 1    | 2        | 9    | 1     | 0       | 1902      | 5.421        | met   |
| 0    | 2        | 9    | 1     | 0       | 1902      | 5.427        | met   |
| 1    | 2        | 10   | 1     | 0       | 1902      | 5.503        | met   |
| 0    | 2        | 10   | 1     | 0       | 1902      | 5.500        | met   |
| 1    | 3        | 8    | 2     | 0       | 2031      | 4.724        | met   |
| 0    | 3        | 8    | 2     | 0       | 2031      | 4.726        | met   |
| 1    | 3        | 9    | 2     | 0       | 2031      | 4.792        | met   |
| 0    | 3        | 9    | 2     | 0       | 2031      | 4.794        | met   |
| 1    | 3        | 10   | 1     | 0       | 2031      | 4.860        | met   |
| 0    | 3        | 10   | 1     | 0       | 2031      | 4.863        | met   |
| 1    | 3        | 11   | 1     | 0       | 2031      | 4.929        | met   |
| 0    | 3        | 11   | 1     | 0       | 2031      | 4.929        | met   |

## Run refused

The run sends 1025 echoes per link at 14000 Hz with 64-echo bursts, a cycle of 256 echoes, a grid pitch of 128 echoes and an envelope mosaic rate of 6.6 M/s. 32 lines of each polarization have every burst sent and must leave.
Before the traffic, a grid with a pitch of 8 echoes is committed and must be refused (subswath 0: mosaic rate 86.02 M/s above 11.00 M/s), leaving the accepted grid active.

The harness failed. Its first failure lines are given below.

```
77941000 ns  FAIL  CRC_FAILS B reads 1, 0 frames carry a wrong CRC
77941000 ns  FAIL  ECHOES B reads 1024, 1025 good frames were sent
FAIL tw_top_tb 2 errors
[77943900001] %Fatal: tw_top_tb.sv:635: Assertion failed in tw_top_tb.finish: testbench failed
%Error: /work/main/tb/top/tw_top_tb.sv:635: Verilog $stop
```

The figures of each polarization are given below. Dropped echoes are frames sent less ECHOES and CRC_FAILS. Efficiency is the share of SRAM clocks with CE# low at the pins, against the 97 M/s that the chain needs and the 105 M/s that 150 MHz gives at 70 %.

| Chain | Echoes sent | Dropped | Ring peak  | SRAM efficiency | Pin accesses | SRAM_ACCESSES | MOSAIC_ACCESSES | SRAM model errors | Lines left | Over 50 ms |
|-------|-------------|---------|------------|-----------------|--------------|---------------|-----------------|-------------------|------------|------------|
| A     | 1025        | 0       | 128 of 512 | 61.8 %          | 92.7 M/s     | 95.4 M/s      | 12.1 M/s        | 0                 | 32 of 32   | 0          |
| B     | 1025        | 0       | 128 of 512 | 61.8 %          | 92.6 M/s     | 95.3 M/s      | 12.1 M/s        | 0                 | 32 of 32   | 0          |

Every line that left is listed below with the echo number of its last echo and its latency from the end of that echo on the link to the end of its last fragment on RGMII.

| Pol. | Subswath | Line | Looks | Missing | Last echo | Latency (ms) | Limit |
|------|----------|------|-------|---------|-----------|--------------|-------|
| 1    | 0        | 1    | 1     | 0       | 1063      | 2.664        | met   |
| 0    | 0        | 1    | 1     | 0       | 1063      | 2.672        | met   |
| 1    | 0        | 2    | 1     | 0       | 1063      | 2.744        | met   |
| 0    | 0        | 2    | 1     | 0       | 1063      | 2.751        | met   |
| 1    | 1        | 1    | 1     | 0       | 1127      | 2.664        | met   |
| 0    | 1        | 1    | 1     | 0       | 1127      | 2.670        | met   |
| 1    | 1        | 2    | 1     | 0       | 1127      | 2.744        | met   |
| 0    | 1        | 2    | 1     | 0       | 1127      | 2.749        | met   |
| 1    | 2        | 2    | 1     | 0       | 1191      | 2.664        | met   |
| 0    | 2        | 2    | 1     | 0       | 1191      | 2.668        | met   |
| 1    | 2        | 3    | 1     | 0       | 1191      | 2.744        | met   |
| 0    | 2        | 3    | 1     | 0       | 1191      | 2.747        | met   |
| 1    | 3        | 2    | 1     | 0       | 1255      | 2.664        | met   |
| 0    | 3        | 2    | 1     | 0       | 1255      | 2.666        | met   |
| 1    | 3        | 3    | 1     | 0       | 1255      | 2.744        | met   |
| 0    | 3        | 3    | 1     | 0       | 1255      | 2.746        | met   |
| 1    | 0        | 3    | 1     | 0       | 1319      | 2.665        | met   |
| 0    | 0        | 3    | 1     | 0       | 1319      | 2.665        | met   |
| 1    | 0        | 4    | 1     | 0       | 1319      | 2.744        | met   |
| 0    | 0        | 4    | 1     | 0       | 1319      | 2.744        | met   |
| 1    | 1        | 3    | 1     | 0       | 1383      | 2.664        | met   |
| 0    | 1        | 3    | 1     | 0       | 1383      | 2.664        | met   |
| 1    | 1        | 4    | 1     | 0       | 1383      | 2.744        | met   |
| 0    | 1        | 4    | 1     | 0       | 1383      | 2.744        | met   |
| 1    | 2        | 4    | 1     | 0       | 1447      | 2.664        | met   |
| 0    | 2        | 4    | 1     | 0       | 1447      | 2.665        | met   |
| 1    | 2        | 5    | 1     | 0       | 1447      | 2.744        | met   |
| 0    | 2        | 5    | 1     | 0       | 1447      | 2.744        | met   |
| 1    | 3        | 4    | 1     | 0       | 1511      | 2.665        | met   |
| 0    | 3        | 4    | 1     | 0       | 1511      | 2.665        | met   |
| 1    | 3        | 5    | 1     | 0       | 1511      | 2.745        | met   |
| 0    | 3        | 5    | 1     | 0       | 1511      | 2.744        | met   |
| 1    | 0        | 5    | 1     | 0       | 1575      | 2.665        | met   |
| 0    | 0        | 5    | 1     | 0       | 1575      | 2.664        | met   |
| 1    | 0        | 6    | 1     | 0       | 1575      | 2.746        | met   |
| 0    | 0        | 6    | 1     | 0       | 1575      | 2.744        | met   |
| 1    | 1        | 5    | 1     | 0       | 1639      | 2.668        | met   |
| 0    | 1        | 5    | 1     | 0       | 1639      | 2.665        | met   |
| 1    | 1        | 6    | 1     | 0       | 1639      | 2.749        | met   |
| 0    | 1        | 6    | 1     | 0       | 1639      | 2.744        | met   |
| 1    | 2        | 6    | 1     | 0       | 1703      | 2.669        | met   |
| 0    | 2        | 6    | 1     | 0       | 1703      | 2.664        | met   |
| 1    | 2        | 7    | 1     | 0       | 1703      | 2.750        | met   |
| 0    | 2        | 7    | 1     | 0       | 1703      | 2.744        | met   |
| 1    | 3        | 6    | 1     | 0       | 1767      | 2.656        | met   |
| 0    | 3        | 6    | 1     | 0       | 1767      | 2.668        | met   |
| 1    | 3        | 7    | 1     | 0       | 1767      | 2.736        | met   |
| 0    | 3        | 7    | 1     | 0       | 1767      | 2.744        | met   |
| 1    | 0        | 7    | 1     | 0       | 1831      | 2.673        | met   |
| 0    | 0        | 7    | 1     | 0       | 1831      | 2.664        | met   |
| 1    | 0        | 8    | 1     | 0       | 1831      | 2.744        | met   |
| 0    | 0        | 8    | 1     | 0       | 1831      | 2.744        | met   |
| 1    | 1        | 7    | 1     | 0       | 1895      | 2.665        | met   |
| 0    | 1        | 7    | 1     | 0       | 1895      | 2.664        | met   |
| 1    | 1        | 8    | 1     | 0       | 1895      | 2.744        | met   |
| 0    | 1        | 8    | 1     | 0       | 1895      | 2.744        | met   |
| 1    | 2        | 8    | 1     | 0       | 1959      | 2.665        | met   |
| 0    | 2        | 8    | 1     | 0       | 1959      | 2.665        | met   |
| 1    | 2        | 9    | 1     | 0       | 1959      | 2.744        | met   |
| 0    | 2        | 9    | 1     | 0       | 1959      | 2.744        | met   |
| 1    | 3        | 8    | 1     | 0       | 2023      | 2.400        | met   |
| 0    | 3        | 8    | 1     | 0       | 2023      | 2.403        | met   |
| 1    | 3        | 9    | 1     | 0       | 2023      | 2.469        | met   |
| 0    | 3        | 9    | 1     | 0       | 2023      | 2.469        | met   |

## Not measured

Frames that the link receiver drops for lack of FIFO space are counted only in its status_drops output, which has no register, so they appear here as frames sent less ECHOES. The SRAM efficiency counts clock edges with CE# low at the pins and does not split reads from writes. The latency is taken from the end of the last echo of the line's last burst on the link, and lines of bursts past the end of the stimulus are not expected. MOSAIC_ACCESSES also counts the clearing of the 524,288 accumulator words at start, which a run of under 0.1 s spreads into several M/s, so it overstates the steady mosaic rate.
