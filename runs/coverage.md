# Line coverage of the RTL

Written by `scripts/coverage.py` from the run of `make coverage` at 686f521. The tests gave 161 passed, 0 failed, 0 expected failures and 23 skipped. Instrumented builds: 17, coverage files written by their runs: 91, builds of planted copies left uninstrumented: 28.

## 1 Result

The testbenches cover 4510 of 4570 coverable lines of the RTL (98.7 %), which meets the target of 90 %.

The figures per unit are given below.

| Unit     | Lines covered | Lines |     % |
|----------|---------------|-------|-------|
| common   |            90 |    90 | 100.0 |
| control  |          1016 |  1023 |  99.3 |
| ethernet |           654 |   669 |  97.8 |
| flash    |           222 |   226 |  98.2 |
| focuser  |           502 |   502 | 100.0 |
| link     |           411 |   415 |  99.0 |
| mosaic   |           405 |   414 |  97.8 |
| phasegen |           212 |   217 |  97.7 |
| range    |           365 |   371 |  98.4 |
| sram     |           408 |   418 |  97.6 |
| top      |           225 |   225 | 100.0 |
| total    |          4510 |  4570 |  98.7 |

## 2 Counting rule

A line counts when Verilator placed a line or branch point on it and the synthesis flow compiles it (SYNTHESIS defined, FORMAL and VERILATOR not). Declarations, `end` lines and other lines without a point are not counted. The lines that only simulation compiles (`ifndef SYNTHESIS` checks, the behavioural `else` arms of the multiplier blocks, the `ifdef VERILATOR` table load) are kept apart: 52 of 52 of them are covered. A line whose points were reached in any instance by any run of any build counts as covered.

## 3 Results per file

Every file of `rtl/files.f` is given below, least covered first.

| File                                   | Covered | Lines |        % | Simulation only |
|----------------------------------------|---------|-------|----------|-----------------|
| `rtl/ethernet/tw_eth_mac_rx.sv`        |      34 |    39 |     87.2 |          0 of 0 |
| `rtl/range/tw_range_rotate.sv`         |      30 |    34 |     88.2 |          4 of 4 |
| `rtl/sram/tw_corner_turn.sv`           |     240 |   249 |     96.4 |          0 of 0 |
| `rtl/phasegen/tw_phasegen_chain.sv`    |     147 |   152 |     96.7 |          0 of 0 |
| `rtl/range/tw_range_stage.sv`          |      61 |    63 |     96.8 |        11 of 11 |
| `rtl/ethernet/tw_eth_mac_tx.sv`        |      68 |    70 |     97.1 |          0 of 0 |
| `rtl/ethernet/tw_eth_packetizer.sv`    |     155 |   159 |     97.5 |          0 of 0 |
| `rtl/mosaic/tw_mosaic.sv`              |     350 |   359 |     97.5 |          0 of 0 |
| `rtl/control/tw_control.sv`            |     279 |   286 |     97.6 |          3 of 3 |
| `rtl/ethernet/tw_eth_udp_header.sv`    |      93 |    95 |     97.9 |          0 of 0 |
| `rtl/link/tw_link_train.sv`            |     191 |   195 |     97.9 |          0 of 0 |
| `rtl/flash/tw_flash_spi.sv`            |      55 |    56 |     98.2 |          0 of 0 |
| `rtl/flash/tw_flash.sv`                |     167 |   170 |     98.2 |          0 of 0 |
| `rtl/ethernet/tw_eth_control.sv`       |     258 |   260 |     99.2 |          0 of 0 |
| `rtl/sram/tw_sram_controller.sv`       |     153 |   154 |     99.4 |          0 of 0 |
| `rtl/common/tw_async_fifo.sv`          |      86 |    86 |    100.0 |          0 of 0 |
| `rtl/common/tw_sync.sv`                |       4 |     4 |    100.0 |          0 of 0 |
| `rtl/control/tw_burst_timing.sv`       |     437 |   437 |    100.0 |          4 of 4 |
| `rtl/control/tw_control_divider.sv`    |      15 |    15 |    100.0 |          0 of 0 |
| `rtl/control/tw_control_envelope.sv`   |     108 |   108 |    100.0 |          0 of 0 |
| `rtl/control/tw_doppler.sv`            |     177 |   177 |    100.0 |          0 of 0 |
| `rtl/ethernet/tw_eth_async_fifo.sv`    |      23 |    23 |    100.0 |          0 of 0 |
| `rtl/ethernet/tw_eth_packet_ram.sv`    |       5 |     5 |    100.0 |          0 of 0 |
| `rtl/ethernet/tw_eth_rgmii.sv`         |      18 |    18 |    100.0 |          0 of 0 |
| `rtl/focuser/tw_azimuth_focuser.sv`    |     118 |   118 |    100.0 |          2 of 2 |
| `rtl/focuser/tw_focuser_cmul.sv`       |      12 |    12 |    100.0 |          0 of 0 |
| `rtl/focuser/tw_focuser_deramp.sv`     |      70 |    70 |    100.0 |          0 of 0 |
| `rtl/focuser/tw_focuser_fft.sv`        |       8 |     8 |    100.0 |          0 of 0 |
| `rtl/focuser/tw_focuser_interp.sv`     |      90 |    90 |    100.0 |          0 of 0 |
| `rtl/focuser/tw_focuser_mapping.sv`    |      38 |    38 |    100.0 |          0 of 0 |
| `rtl/focuser/tw_focuser_reorder.sv`    |      25 |    25 |    100.0 |          0 of 0 |
| `rtl/focuser/tw_focuser_rotate.sv`     |      41 |    41 |    100.0 |          0 of 0 |
| `rtl/focuser/tw_focuser_stage.sv`      |      79 |    79 |    100.0 |          4 of 4 |
| `rtl/focuser/tw_focuser_twiddle.sv`    |      21 |    21 |    100.0 |          0 of 0 |
| `rtl/link/tw_link_clock.sv`            |      40 |    40 |    100.0 |          0 of 0 |
| `rtl/link/tw_link_core.sv`             |      33 |    33 |    100.0 |          0 of 0 |
| `rtl/link/tw_link_crc.sv`              |       5 |     5 |    100.0 |          0 of 0 |
| `rtl/link/tw_link_framer.sv`           |     104 |   104 |    100.0 |          0 of 0 |
| `rtl/link/tw_link_reader.sv`           |      38 |    38 |    100.0 |          0 of 0 |
| `rtl/mosaic/tw_mosaic_line_out.sv`     |      55 |    55 |    100.0 |          0 of 0 |
| `rtl/phasegen/tw_phasegen_rate.sv`     |      65 |    65 |    100.0 |          0 of 0 |
| `rtl/range/tw_range_chain.sv`          |      23 |    23 |    100.0 |          9 of 9 |
| `rtl/range/tw_range_cmul.sv`           |      10 |    10 |    100.0 |          5 of 5 |
| `rtl/range/tw_range_compressor.sv`     |      84 |    84 |    100.0 |          2 of 2 |
| `rtl/range/tw_range_fft.sv`            |      15 |    15 |    100.0 |          0 of 0 |
| `rtl/range/tw_range_spectrum.sv`       |      76 |    76 |    100.0 |          0 of 0 |
| `rtl/range/tw_range_table.sv`          |      10 |    10 |    100.0 |          0 of 0 |
| `rtl/range/tw_range_twiddle.sv`        |      27 |    27 |    100.0 |          0 of 0 |
| `rtl/range/tw_range_walk.sv`           |      29 |    29 |    100.0 |          0 of 0 |
| `rtl/sram/tw_sram_head.sv`             |      15 |    15 |    100.0 |          0 of 0 |
| `rtl/top/tw_burst_events.sv`           |     119 |   119 |    100.0 |          4 of 4 |
| `rtl/top/tw_chain.sv`                  |      34 |    34 |    100.0 |          0 of 0 |
| `rtl/top/tw_clocks.sv`                 |      14 |    14 |    100.0 |          0 of 0 |
| `rtl/top/tw_echo_complete.sv`          |      20 |    20 |    100.0 |          0 of 0 |
| `rtl/top/tw_reset_sync.sv`             |       8 |     8 |    100.0 |          0 of 0 |
| `rtl/top/tw_top.sv`                    |      30 |    30 |    100.0 |          0 of 0 |
| `rtl/common/tw_pkg.sv`                 |       0 |     0 | no point |          0 of 0 |
| `rtl/control/tw_control_pkg.sv`        |       0 |     0 | no point |          0 of 0 |
| `rtl/ethernet/tw_eth_core.sv`          |       0 |     0 | no point |          0 of 0 |
| `rtl/ethernet/tw_eth_pkg.sv`           |       0 |     0 | no point |          0 of 0 |
| `rtl/ethernet/tw_ethernet.sv`          |       0 |     0 | no point |          0 of 0 |
| `rtl/focuser/tw_focuser_multiplier.sv` |       0 |     0 | no point |          4 of 4 |
| `rtl/focuser/tw_focuser_pkg.sv`        |       0 |     0 | no point |          0 of 0 |
| `rtl/link/tw_link_lane.sv`             |       0 |     0 | no point |          0 of 0 |
| `rtl/link/tw_link_rx.sv`               |       0 |     0 | no point |          0 of 0 |
| `rtl/phasegen/tw_phasegen.sv`          |       0 |     0 | no point |          0 of 0 |
| `rtl/top/tw_ecp5_cells.v`              |       0 |     0 | no point |          0 of 0 |

The runs per instrumented build are given below.

| Build                        | Runs |
|------------------------------|------|
| tw_burst_events_tb_4002f1b2  |    1 |
| tw_burst_timing_tb_0dab737d  |   29 |
| tw_burst_timing_tb_a7b3ac74  |    4 |
| tw_control_tb_dba46a37       |    4 |
| tw_doppler_tb_eb02dd4d       |    5 |
| tw_echo_complete_tb_0583eec9 |    3 |
| tw_eth_tb_8a5a24c3           |    1 |
| tw_flash_tb_90d1441a         |    1 |
| tw_focuser_tb_60a7ef2b       |   10 |
| tw_focuser_tb_8ef0c029       |    1 |
| tw_link_rx_tb_a1efe229       |    7 |
| tw_mosaic_tb_17afae90        |   10 |
| tw_phasegen_tb_18655b7e      |    6 |
| tw_range_tb_2933e5eb         |    1 |
| tw_range_tb_3db5cced         |    6 |
| tw_top_tb_9cacfd60           |    2 |
| tw_top_tb_f8e84830           |    0 |

<!-- The sections below are written by hand and kept by scripts/coverage.py. -->

## 4 Runs and their limits

`make coverage` runs the CI tier of `tests/test_top.py` first and alone (its two instrumented builds and two simulations at a time), then the unit files `test_burst_events`, `test_control`, `test_ethernet`, `test_flash`, `test_focuser`, `test_link`, `test_mosaic`, `test_phasegen` and `test_range` on two workers. Every Verilator build of a testbench in those files goes through `tests/sim_coverage.py`, which adds `--coverage-line` only when `TW_COVERAGE` is set, so the commands of `make ci` are unchanged. Builds of planted copies of the RTL are left uninstrumented, because their runs are meant to fail. In the run recorded here the CI tier of the top level took 25.6 minutes and the unit files 8.5 minutes, beside other work on the machine.

The following was not run under coverage:

- The full tier of the top-level testbench (22 tests: the whole short and faults cases, the flash update, the resets of every domain alone, the link resets that cut an echo, the SRAM resets with mosaic reads in flight and link A lost), because it takes about three hours. The CI tier cuts the short and faults cases at the first echo of cycle 1.
- `make fullrate` and `make netsim`.
- The Icarus benches: `tests/test_sram.py` (SRAM controller and corner turn), `tests/test_clocks.py` (clock and reset block, primitive models) and the FIFO bench of `tests/test_link.py`. Icarus writes no coverage data. No RTL file is reached only by these benches, because the top-level build reaches every one of their files, but the drop and flush lines of `tw_corner_turn.sv` listed below are reached in simulation only by `test_sram` and the full tier.
- The stand-in build of the top-level bench writes no coverage file, because its three CI-tier runs are planted bench faults that end in `$fatal`. It models the design by a stand-in and adds no RTL line.
- Toggle coverage of the top level. Section 7 gives a toggle figure of the unit benches alone.

## 5 Lines not reached

The lines that no run reached are listed below with the cause. Default arms of state machines whose every state is named cannot be reached and are left in the count.

| File | Lines | Cause |
|---|---|---|
| `rtl/ethernet/tw_eth_mac_rx.sv` | 72-73, 80, 96-97 | A preamble cut short by RX_DV and a preamble byte other than 0x55 or 0xD5. The bench's PHY sends only whole preambles. Default arm. |
| `rtl/range/tw_range_rotate.sv` | 141-144 | Body of the `limit` function. Verilator 5.046 counts the call of a function but never the arms inside its body (shown on a small case in which both arms were taken and both counted zero). The saturation is compared bit for bit in `test_range::test_saturation_corners`. |
| `rtl/range/tw_range_stage.sv` | 99-100 | As above, the `limit` function. |
| `rtl/phasegen/tw_phasegen_chain.sv` | 61-64, 93 | As above, the `multiple` function. Default arm. |
| `rtl/sram/tw_corner_turn.sv` | 212, 377, 419-421, 522, 585, 589, 599 | Ring flush and a burst closed as dropped. Reached by the SRAM reset and drop cases of `test_sram` (Icarus) and by the full tier only. |
| `rtl/mosaic/tw_mosaic.sv` | 463-469 | An event whose line loop must wait, either for a line slot (a grid outside the envelope ends in the overflow error, which the register bus prevents) or for the readout while it writes a line record or header. No run places a burst event beside a readout record. |
| `rtl/mosaic/tw_mosaic.sv` | 484-485, 620-621 | Default arms. |
| `rtl/control/tw_control.sv` | 366 | A write to the read-only words 0x20 to 0x2F of the control region, which no bench makes. |
| `rtl/control/tw_control.sv` | 397-402 | A grid commit while no geometry set is active. The register bench always commits a geometry set first. |
| `rtl/ethernet/tw_eth_packetizer.sv` | 295, 299, 324-325 | A line that ends short of 3,072 pixels (known issue 31), the return from PIXELS to CLAIM before any pixel of the packet arrives, and the default arm. |
| `rtl/link/tw_link_train.sv` | 210, 322, 385-386 | Alignment with no retry left, an eye too small after centring, and a lane fault while the deskew decides. The link bench's scenarios train within their retries. |
| `rtl/flash/tw_flash.sv` | 324-326 | Time-out of a status poll. The NOR model always finishes. |
| `rtl/flash/tw_flash_spi.sv`, `rtl/ethernet/tw_eth_mac_tx.sv`, `tw_eth_udp_header.sv`, `tw_eth_control.sv` | 126, 139-140, 163-164, 508-509 | Default arms. |
| `rtl/sram/tw_sram_controller.sv` | 628 | Count of read responses that found their port not ready. Every consumer takes responses at once. |

The first run at 3e424b1 gave 4,506 of 4,570 lines (98.6 %). Burst timing then missed lines 259 to 263 of `tw_burst_timing.sv`, the FFT length and centre index of bursts longer than 64 echoes, because every unit and CI-tier run uses 64-echo bursts. `test_control::test_descriptors_of_long_bursts` now gives it bursts of 65, 128, 129 and 256 echoes and compares each descriptor with the model, and `test_testbench_fails_on_a_wrong_fft_length` shows that the bench fails on a wrong FFT length in those vectors.

## 6 Weaknesses of the figure

- Verilator places no line point on a continuous assignment, so the 619 `assign` statements of the RTL are outside the count, and so are the files marked "no point" in section 3: the packages, the wrapper modules (`tw_eth_core.sv`, `tw_ethernet.sv`, `tw_link_lane.sv`, `tw_link_rx.sv`, `tw_phasegen.sv`) and the primitive instances of `tw_focuser_multiplier.sv` and `tw_ecp5_cells.v`. Only toggle coverage would measure them.
- A line is covered when any instance reached it, so a block with two instances (the two chains) counts as covered if one chain alone reached it.
- Arms inside function bodies are never counted as reached by this Verilator, so those lines stay in the missed list whatever the tests do.
- The lines in `ifdef SYNTHESIS` branches (multiplier blocks and carry chains) are reached only by the `-DSYNTHESIS` builds of `test_range` and `test_focuser`, against the project's own primitive models.

## 7 Toggle coverage of the unit benches

The unit files were run once more at 686f521 with `TW_COVERAGE_TOGGLE=1`, which adds `--coverage-toggle` to every instrumented build (13.5 minutes on two workers, against 8.5 minutes for lines alone, and 36 against 40 s for the flash bench by itself, so toggle points cost little in a unit build). The top level was not built with toggle points. The data were merged with `verilator_coverage --write` and `--filter-type toggle --write-info`, and the BRDA entries of the `rtl/` files were counted. Each entry is one transition (0 to 1 or 1 to 0) of one bit in one instance, so a bit of a block with two instances counts twice. `scripts/coverage.py` does not take this figure, and it is not held against a target.

The figures per unit are given below.

| Unit     | Transitions seen | Transitions |    % |
|----------|------------------|-------------|------|
| common   |              933 |         994 | 93.9 |
| control  |           12,160 |      17,260 | 70.5 |
| ethernet |            6,775 |      11,760 | 57.6 |
| flash    |              988 |       1,162 | 85.0 |
| focuser  |           35,304 |      37,876 | 93.2 |
| link     |            2,764 |       3,668 | 75.4 |
| mosaic   |            6,534 |       6,692 | 97.6 |
| phasegen |           15,564 |      16,152 | 96.4 |
| range    |           84,126 |      87,544 | 96.1 |
| top      |            3,523 |       4,988 | 70.6 |
| total    |          168,671 |     188,096 | 89.7 |

The SRAM unit does not appear, because its only unit bench runs in Icarus. The bits behind the low figures of the Ethernet, control and top units were not examined.
