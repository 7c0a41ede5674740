<!-- fullrate.md : full-rate run record, written by tb/fullrate/report.py -->

# Full-rate runs

Each run drives the whole top level in Verilator from tb/top/tw_top_tb.sv with +full_rate. Both links send frames every 10,714 link clocks (14 kHz), the host configures the design over UDP and collects the image lines, and the harness then waits until every due line has left, or 60 ms at most. The runs are built and started by `make -C tb/fullrate run`, and this record is rewritten by its report step. The harness was built from revision 768aec4 (a -dirty suffix marks uncommitted changes).

The outcome of each run is given below, with the lines that left and the worst line latency against the limit of 50 ms.

| Run     | Outcome | Lines left (A and B of due) | Worst latency (ms) |
|---------|---------|-----------------------------|--------------------|
| n256    | passed  | 32 and 32 of 32             | 10.78              |
| n129    | passed  | 32 and 32 of 32             | 5.58               |
| refused | passed  | 32 and 32 of 32             | 3.32               |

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
| 1    | 0        | 1    | 1     | 0       | 1255      | 10.142       | met   |
| 0    | 0        | 1    | 1     | 0       | 1255      | 10.144       | met   |
| 1    | 0        | 2    | 1     | 0       | 1255      | 10.228       | met   |
| 0    | 0        | 2    | 1     | 0       | 1255      | 10.230       | met   |
| 1    | 0        | 3    | 1     | 0       | 1255      | 10.314       | met   |
| 0    | 0        | 3    | 1     | 0       | 1255      | 10.316       | met   |
| 1    | 0        | 4    | 1     | 0       | 1255      | 10.419       | met   |
| 0    | 0        | 4    | 1     | 0       | 1255      | 10.421       | met   |
| 1    | 0        | 5    | 1     | 0       | 1255      | 10.505       | met   |
| 0    | 0        | 5    | 1     | 0       | 1255      | 10.507       | met   |
| 1    | 0        | 6    | 1     | 0       | 1255      | 10.592       | met   |
| 0    | 0        | 6    | 1     | 0       | 1255      | 10.593       | met   |
| 1    | 0        | 7    | 1     | 0       | 1255      | 10.686       | met   |
| 0    | 0        | 7    | 1     | 0       | 1255      | 10.688       | met   |
| 1    | 0        | 8    | 1     | 0       | 1255      | 10.783       | met   |
| 0    | 0        | 8    | 1     | 0       | 1255      | 10.784       | met   |
| 1    | 1        | 3    | 1     | 0       | 1511      | 10.142       | met   |
| 0    | 1        | 3    | 1     | 0       | 1511      | 10.143       | met   |
| 1    | 1        | 4    | 1     | 0       | 1511      | 10.228       | met   |
| 0    | 1        | 4    | 1     | 0       | 1511      | 10.229       | met   |
| 1    | 1        | 5    | 1     | 0       | 1511      | 10.316       | met   |
| 0    | 1        | 5    | 1     | 0       | 1511      | 10.315       | met   |
| 1    | 1        | 6    | 1     | 0       | 1511      | 10.418       | met   |
| 0    | 1        | 6    | 1     | 0       | 1511      | 10.415       | met   |
| 1    | 1        | 7    | 1     | 0       | 1511      | 10.505       | met   |
| 0    | 1        | 7    | 1     | 0       | 1511      | 10.506       | met   |
| 1    | 1        | 8    | 1     | 0       | 1511      | 10.594       | met   |
| 0    | 1        | 8    | 1     | 0       | 1511      | 10.592       | met   |
| 1    | 1        | 9    | 1     | 0       | 1511      | 10.685       | met   |
| 0    | 1        | 9    | 1     | 0       | 1511      | 10.682       | met   |
| 1    | 1        | 10   | 1     | 0       | 1511      | 10.782       | met   |
| 0    | 1        | 10   | 1     | 0       | 1511      | 10.784       | met   |
| 1    | 2        | 5    | 1     | 0       | 1767      | 10.142       | met   |
| 0    | 2        | 5    | 1     | 0       | 1767      | 10.142       | met   |
| 1    | 2        | 6    | 1     | 0       | 1767      | 10.231       | met   |
| 0    | 2        | 6    | 1     | 0       | 1767      | 10.228       | met   |
| 1    | 2        | 7    | 1     | 0       | 1767      | 10.322       | met   |
| 0    | 2        | 7    | 1     | 0       | 1767      | 10.314       | met   |
| 1    | 2        | 8    | 1     | 0       | 1767      | 10.419       | met   |
| 0    | 2        | 8    | 1     | 0       | 1767      | 10.413       | met   |
| 1    | 2        | 9    | 1     | 0       | 1767      | 10.505       | met   |
| 0    | 2        | 9    | 1     | 0       | 1767      | 10.505       | met   |
| 1    | 2        | 10   | 1     | 0       | 1767      | 10.600       | met   |
| 0    | 2        | 10   | 1     | 0       | 1767      | 10.591       | met   |
| 1    | 2        | 11   | 1     | 0       | 1767      | 10.686       | met   |
| 0    | 2        | 11   | 1     | 0       | 1767      | 10.680       | met   |
| 1    | 2        | 12   | 1     | 0       | 1767      | 10.783       | met   |
| 0    | 2        | 12   | 1     | 0       | 1767      | 10.783       | met   |
| 1    | 3        | 7    | 1     | 0       | 2023      | 8.958        | met   |
| 0    | 3        | 7    | 1     | 0       | 2023      | 8.960        | met   |
| 1    | 3        | 8    | 1     | 0       | 2023      | 9.026        | met   |
| 0    | 3        | 8    | 1     | 0       | 2023      | 9.029        | met   |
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

The harness passed without a failure line.

The figures of each polarization are given below. Dropped echoes are frames sent less ECHOES and CRC_FAILS. Efficiency is the share of SRAM clocks with CE# low at the pins, against the 97 M/s that the chain needs and the 105 M/s that 150 MHz gives at 70 %.

| Chain | Echoes sent | Dropped | Ring peak  | SRAM efficiency | Pin accesses | SRAM_ACCESSES | MOSAIC_ACCESSES | SRAM model errors | Lines left | Over 50 ms |
|-------|-------------|---------|------------|-----------------|--------------|---------------|-----------------|-------------------|------------|------------|
| A     | 1033        | 0       | 258 of 512 | 60.6 %          | 91.0 M/s     | 93.5 M/s      | 12.9 M/s        | 0                 | 32 of 32   | 0          |
| B     | 1033        | 0       | 258 of 512 | 60.6 %          | 91.0 M/s     | 93.5 M/s      | 12.9 M/s        | 0                 | 32 of 32   | 0          |

Every line that left is listed below with the echo number of its last echo and its latency from the end of that echo on the link to the end of its last fragment on RGMII.

| Pol. | Subswath | Line | Looks | Missing | Last echo | Latency (ms) | Limit |
|------|----------|------|-------|---------|-----------|--------------|-------|
| 1    | 0        | 1    | 1     | 0       | 1128      | 5.297        | met   |
| 0    | 0        | 1    | 1     | 0       | 1128      | 5.302        | met   |
| 1    | 0        | 2    | 1     | 0       | 1128      | 5.383        | met   |
| 0    | 0        | 2    | 1     | 0       | 1128      | 5.388        | met   |
| 1    | 0        | 3    | 1     | 0       | 1128      | 5.483        | met   |
| 0    | 0        | 3    | 1     | 0       | 1128      | 5.488        | met   |
| 1    | 0        | 4    | 1     | 0       | 1128      | 5.574        | met   |
| 0    | 0        | 4    | 1     | 0       | 1128      | 5.579        | met   |
| 1    | 1        | 2    | 1     | 0       | 1257      | 5.297        | met   |
| 0    | 1        | 2    | 1     | 0       | 1257      | 5.299        | met   |
| 1    | 1        | 3    | 1     | 0       | 1257      | 5.383        | met   |
| 0    | 1        | 3    | 1     | 0       | 1257      | 5.385        | met   |
| 1    | 1        | 4    | 1     | 0       | 1257      | 5.483        | met   |
| 0    | 1        | 4    | 1     | 0       | 1257      | 5.485        | met   |
| 1    | 1        | 5    | 1     | 0       | 1257      | 5.574        | met   |
| 0    | 1        | 5    | 1     | 0       | 1257      | 5.576        | met   |
| 1    | 2        | 3    | 1     | 0       | 1386      | 5.297        | met   |
| 0    | 2        | 3    | 1     | 0       | 1386      | 5.297        | met   |
| 1    | 2        | 4    | 1     | 0       | 1386      | 5.383        | met   |
| 0    | 2        | 4    | 1     | 0       | 1386      | 5.384        | met   |
| 1    | 2        | 5    | 1     | 0       | 1386      | 5.483        | met   |
| 0    | 2        | 5    | 1     | 0       | 1386      | 5.481        | met   |
| 1    | 2        | 6    | 1     | 0       | 1386      | 5.574        | met   |
| 0    | 2        | 6    | 1     | 0       | 1386      | 5.574        | met   |
| 1    | 3        | 4    | 1     | 0       | 1515      | 5.297        | met   |
| 0    | 3        | 4    | 1     | 0       | 1515      | 5.298        | met   |
| 1    | 3        | 5    | 1     | 0       | 1515      | 5.385        | met   |
| 0    | 3        | 5    | 1     | 0       | 1515      | 5.384        | met   |
| 1    | 3        | 6    | 1     | 0       | 1515      | 5.483        | met   |
| 0    | 3        | 6    | 1     | 0       | 1515      | 5.482        | met   |
| 1    | 3        | 7    | 1     | 0       | 1515      | 5.574        | met   |
| 0    | 3        | 7    | 1     | 0       | 1515      | 5.575        | met   |
| 1    | 0        | 5    | 2     | 0       | 1644      | 5.297        | met   |
| 0    | 0        | 5    | 2     | 0       | 1644      | 5.297        | met   |
| 1    | 0        | 6    | 2     | 0       | 1644      | 5.388        | met   |
| 0    | 0        | 6    | 2     | 0       | 1644      | 5.384        | met   |
| 1    | 0        | 7    | 1     | 0       | 1644      | 5.483        | met   |
| 0    | 0        | 7    | 1     | 0       | 1644      | 5.481        | met   |
| 1    | 0        | 8    | 1     | 0       | 1644      | 5.574        | met   |
| 0    | 0        | 8    | 1     | 0       | 1644      | 5.575        | met   |
| 1    | 1        | 6    | 2     | 0       | 1773      | 5.298        | met   |
| 0    | 1        | 6    | 2     | 0       | 1773      | 5.298        | met   |
| 1    | 1        | 7    | 2     | 0       | 1773      | 5.383        | met   |
| 0    | 1        | 7    | 2     | 0       | 1773      | 5.384        | met   |
| 1    | 1        | 8    | 1     | 0       | 1773      | 5.483        | met   |
| 0    | 1        | 8    | 1     | 0       | 1773      | 5.482        | met   |
| 1    | 1        | 9    | 1     | 0       | 1773      | 5.574        | met   |
| 0    | 1        | 9    | 1     | 0       | 1773      | 5.575        | met   |
| 1    | 2        | 7    | 2     | 0       | 1902      | 5.300        | met   |
| 0    | 2        | 7    | 2     | 0       | 1902      | 5.297        | met   |
| 1    | 2        | 8    | 2     | 0       | 1902      | 5.383        | met   |
| 0    | 2        | 8    | 2     | 0       | 1902      | 5.384        | met   |
| 1    | 2        | 9    | 1     | 0       | 1902      | 5.483        | met   |
| 0    | 2        | 9    | 1     | 0       | 1902      | 5.481        | met   |
| 1    | 2        | 10   | 1     | 0       | 1902      | 5.574        | met   |
| 0    | 2        | 10   | 1     | 0       | 1902      | 5.574        | met   |
| 1    | 3        | 8    | 2     | 0       | 2031      | 4.724        | met   |
| 0    | 3        | 8    | 2     | 0       | 2031      | 4.726        | met   |
| 1    | 3        | 9    | 2     | 0       | 2031      | 4.792        | met   |
| 0    | 3        | 9    | 2     | 0       | 2031      | 4.795        | met   |
| 1    | 3        | 10   | 1     | 0       | 2031      | 4.860        | met   |
| 0    | 3        | 10   | 1     | 0       | 2031      | 4.863        | met   |
| 1    | 3        | 11   | 1     | 0       | 2031      | 4.929        | met   |
| 0    | 3        | 11   | 1     | 0       | 2031      | 4.929        | met   |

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
| 1    | 0        | 1    | 1     | 0       | 1063      | 3.229        | met   |
| 0    | 0        | 1    | 1     | 0       | 1063      | 3.236        | met   |
| 1    | 0        | 2    | 1     | 0       | 1063      | 3.315        | met   |
| 0    | 0        | 2    | 1     | 0       | 1063      | 3.323        | met   |
| 1    | 1        | 1    | 1     | 0       | 1127      | 3.229        | met   |
| 0    | 1        | 1    | 1     | 0       | 1127      | 3.234        | met   |
| 1    | 1        | 2    | 1     | 0       | 1127      | 3.315        | met   |
| 0    | 1        | 2    | 1     | 0       | 1127      | 3.321        | met   |
| 1    | 2        | 2    | 1     | 0       | 1191      | 3.229        | met   |
| 0    | 2        | 2    | 1     | 0       | 1191      | 3.232        | met   |
| 1    | 2        | 3    | 1     | 0       | 1191      | 3.315        | met   |
| 0    | 2        | 3    | 1     | 0       | 1191      | 3.319        | met   |
| 1    | 3        | 2    | 1     | 0       | 1255      | 3.229        | met   |
| 0    | 3        | 2    | 1     | 0       | 1255      | 3.231        | met   |
| 1    | 3        | 3    | 1     | 0       | 1255      | 3.315        | met   |
| 0    | 3        | 3    | 1     | 0       | 1255      | 3.317        | met   |
| 1    | 0        | 3    | 1     | 0       | 1319      | 3.229        | met   |
| 0    | 0        | 3    | 1     | 0       | 1319      | 3.229        | met   |
| 1    | 0        | 4    | 1     | 0       | 1319      | 3.315        | met   |
| 0    | 0        | 4    | 1     | 0       | 1319      | 3.316        | met   |
| 1    | 1        | 3    | 1     | 0       | 1383      | 3.229        | met   |
| 0    | 1        | 3    | 1     | 0       | 1383      | 3.229        | met   |
| 1    | 1        | 4    | 1     | 0       | 1383      | 3.315        | met   |
| 0    | 1        | 4    | 1     | 0       | 1383      | 3.316        | met   |
| 1    | 2        | 4    | 1     | 0       | 1447      | 3.229        | met   |
| 0    | 2        | 4    | 1     | 0       | 1447      | 3.229        | met   |
| 1    | 2        | 5    | 1     | 0       | 1447      | 3.315        | met   |
| 0    | 2        | 5    | 1     | 0       | 1447      | 3.316        | met   |
| 1    | 3        | 4    | 1     | 0       | 1511      | 3.229        | met   |
| 0    | 3        | 4    | 1     | 0       | 1511      | 3.229        | met   |
| 1    | 3        | 5    | 1     | 0       | 1511      | 3.317        | met   |
| 0    | 3        | 5    | 1     | 0       | 1511      | 3.316        | met   |
| 1    | 0        | 5    | 1     | 0       | 1575      | 3.229        | met   |
| 0    | 0        | 5    | 1     | 0       | 1575      | 3.229        | met   |
| 1    | 0        | 6    | 1     | 0       | 1575      | 3.318        | met   |
| 0    | 0        | 6    | 1     | 0       | 1575      | 3.316        | met   |
| 1    | 1        | 5    | 1     | 0       | 1639      | 3.229        | met   |
| 0    | 1        | 5    | 1     | 0       | 1639      | 3.229        | met   |
| 1    | 1        | 6    | 1     | 0       | 1639      | 3.320        | met   |
| 0    | 1        | 6    | 1     | 0       | 1639      | 3.316        | met   |
| 1    | 2        | 6    | 1     | 0       | 1703      | 3.230        | met   |
| 0    | 2        | 6    | 1     | 0       | 1703      | 3.229        | met   |
| 1    | 2        | 7    | 1     | 0       | 1703      | 3.322        | met   |
| 0    | 2        | 7    | 1     | 0       | 1703      | 3.316        | met   |
| 1    | 3        | 6    | 1     | 0       | 1767      | 3.232        | met   |
| 0    | 3        | 6    | 1     | 0       | 1767      | 3.229        | met   |
| 1    | 3        | 7    | 1     | 0       | 1767      | 3.324        | met   |
| 0    | 3        | 7    | 1     | 0       | 1767      | 3.316        | met   |
| 1    | 0        | 7    | 1     | 0       | 1831      | 3.234        | met   |
| 0    | 0        | 7    | 1     | 0       | 1831      | 3.229        | met   |
| 1    | 0        | 8    | 1     | 0       | 1831      | 3.315        | met   |
| 0    | 0        | 8    | 1     | 0       | 1831      | 3.316        | met   |
| 1    | 1        | 7    | 1     | 0       | 1895      | 3.236        | met   |
| 0    | 1        | 7    | 1     | 0       | 1895      | 3.229        | met   |
| 1    | 1        | 8    | 1     | 0       | 1895      | 3.315        | met   |
| 0    | 1        | 8    | 1     | 0       | 1895      | 3.316        | met   |
| 1    | 2        | 8    | 1     | 0       | 1959      | 3.238        | met   |
| 0    | 2        | 8    | 1     | 0       | 1959      | 3.229        | met   |
| 1    | 2        | 9    | 1     | 0       | 1959      | 3.315        | met   |
| 0    | 2        | 9    | 1     | 0       | 1959      | 3.316        | met   |
| 1    | 3        | 8    | 1     | 0       | 2023      | 3.211        | met   |
| 0    | 3        | 8    | 1     | 0       | 2023      | 3.214        | met   |
| 1    | 3        | 9    | 1     | 0       | 2023      | 3.279        | met   |
| 0    | 3        | 9    | 1     | 0       | 2023      | 3.279        | met   |

## Not measured

Frames that the link receiver drops for lack of FIFO space are counted only in its status_drops output, which has no register, so they appear here as frames sent less ECHOES. The SRAM efficiency counts clock edges with CE# low at the pins and does not split reads from writes. The latency is taken from the end of the last echo of the line's last burst on the link, and lines of bursts past the end of the stimulus are not expected. MOSAIC_ACCESSES also counts the clearing of the 524,288 accumulator words at start, which a run of under 0.1 s spreads into several M/s, so it overstates the steady mosaic rate.
