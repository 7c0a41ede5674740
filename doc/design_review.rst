.. ============================================================================
.. design_review.rst : review findings on the plan and their coverage
.. ============================================================================

Design review
=============

1 Scope
-------

The plan was reviewed twice before design work. Each finding below was shown
with a concrete failing case. The first round gave R1 to R11, the second
round S1 to S6. Every finding that held for the plan has a fix in the
specification and a test or run that covers it. A test or run that does not
exist yet is named as missing, and the finding is then also in the known
issues of the README.

2 First round
-------------

The first round's findings are listed below with the tests and runs that
cover them.

.. list-table:: Findings R1 to R11
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - serious
     - 64-echo bursts at 14 kHz with the grid of the 256-echo case need
       43 M mosaic accesses per second, so the SRAM needs 129 M/s against
       105 M/s.
     - The grid envelope is derived from the 11 M/s mosaic share at the
       configured PRF and burst lengths. A grid write or geometry commit
       outside it is refused (section "Grid envelope").
     - test_model_geometry::test_dense_grid_refused_for_short_bursts,
       test_control::test_register_file (commits at every limit and one
       past it), runs/fullrate.md runs n64, n65 and n129 at 4e8c719 and
       runs/fullrate_history.md run n256 at 16ab00f (14 kHz on the densest
       accepted grid, mosaic rate at 99.99999 % of its share, 96.1 to
       97.1 M SRAM accesses/s, every line matched; in n64 the grid one pitch
       step denser and the R1 grid refused at commit). At 4e8c719 run n256
       lost one echo of link A to a CRC failure (README, known issues). The
       line-slot limit cannot be reached at the same time without gaps
       between bursts (at most 75.6 % of the slots at N = 256).
   * - R2
     - serious
     - Link lost while the compressor is 1,100 samples into a committed
       echo: a FIFO reset cuts the frame and every later frame straddles
       two echoes.
     - Link loss resets only the link side and the uncommitted part of the
       echo FIFO. A link-domain reset ends a cut echo with echo_abort, the
       glue completes it with zeros, also when only its first sample was
       offered, and the compressor sends the whole echo as a zero echo at
       its echo index, counted as replaced. Output is tagged by burst and
       the corner turn drops a dropped burst's rows.
     - test_link::test_link_scenario (loss during the compressor's read,
       clock stop mid-echo, link reset alone), test_range::test_cut_echoes_leave_as_zero_echoes,
       test_sram::test_drop_with_rows_in_flight,
       test_sram::test_drop_between_rows,
       test_top::test_link_reset_cuts_an_echo (full tier: link A reset on
       the last echo of a burst while its first sample is offered, after
       2,132 and after 3,583 samples, chain A against the model's cut case
       and chain B exact), test_top::test_reset_alone[link_a] and [link_b]
       (full tier, the other polarization exact), test_top::test_link_a_down
       (full tier: link A lost for good and for 40 echoes at 14 kHz, both
       chains against the model). The full-rate run outage at 16ab00f
       (link A down for 200 ms) failed before the link fix: link B failed
       the CRC of 3 frames while link A was down, and chain A did not
       rejoin; it was not run again (README, known issues).
   * - R3
     - serious
     - Link A down for 200 ms: lines whose last burst is missing are never
       completed, and lines with no look carry stale accumulator content.
     - The accumulator is cleared at start and on readout. A burst is
       declared missing when its chain is down or its time has passed, and
       its lines are closed and flagged.
     - test_model_mosaic::test_missing_burst_is_counted_and_closes_lines,
       test_model_chain::test_fault_case_headers,
       test_control::test_burst_descriptors (a cycle with the link down).
       test_link::test_link_scenario (a stopped forwarded clock reads as
       untrained), test_top::test_link_a_down (full tier, link A lost for
       good and for 40 echoes at 14 kHz, missing bursts flagged, chain A
       rejoins). The full-rate runs outage (200 ms) and lost failed at
       16ab00f, before the link fix, and were not run again
       (runs/link_down.md, README, known issues).
   * - R4
     - serious
     - Two 256-echo bursts: reading burst A at 43.0 M/s takes as long as
       writing burst B, so the ring slack is zero.
     - Row writes have strict priority, column reads are guaranteed
       45.5 M/s (1.04 ms of slack), the controller is designed for 90 %
       efficiency, and a burst takes its ring rows echo by echo.
     - test_sram::test_full_rate_pattern, test_sram::test_saturated_efficiency
       (99.8 % with every queue full, 95.3 % with the write-to-read
       deselect cycle), test_sram::test_long_short_long_schedule,
       runs/murphi_ring.md, runs/sram_ooc.md, runs/fullrate.md (at
       0692477 the 256/64 mix at 14 kHz committed every echo, RING_PEAK
       400, 101.0 M/s at the pins; N = 256 on the densest grid read 97.1 M/s
       at the pins and lost one echo of link A to a CRC failure, README
       known issues).
   * - R5
     - serious
     - N = 129 at 14 kHz pads to 256, 85.4 M samples/s, 95 % of a
       one-sample-per-clock path.
     - The azimuth path carries two samples per clock.
     - test_focuser::test_column_rate_meets_the_burst_budget,
       runs/fullrate.md runs n65 and n129 at 4e8c719 (14 kHz, no dropped
       echo, every line matched, within 4.00 and 5.97 ms).
   * - R6
     - serious
     - One sine-table port per chain gives half a sample per clock and the
       ring overflows after seven bursts.
     - Each chain owns two quarter-wave 1,024 x 18 tables and gets sine and
       cosine for both samples every clock.
     - test_phasegen::test_rtl_streams_without_gaps, runs/phasegen_ooc.md
       (146 and 148 MHz alone).
   * - R7
     - serious
     - A squinted target seen by 21 bursts moves 8 range bins between its
       first and last look and the looks smear (about 9 dB low).
     - The walk is counted from the reference echo n_ref, its integer part
       D_b per burst is removed in the compressor and added back as a
       column offset, so every look lands on the column of the target's
       range at n_ref.
     - test_scenes::test_scene[squint] (10 m/s, looks over 2.48 s, 0 pixel
       offset, 0.05 dB), runs/model_scenes.md.
   * - R8
     - moderate
     - The host rewrites R0 during burst k, and a lost second packet leaves
       a half-written set active.
     - Geometry is staged and made active by a commit register. A
       descriptor latched at each burst start travels with the burst.
     - test_model_chain::test_geometry_commit_reaches_next_burst,
       test_control::test_commit_at_a_burst_start, test_control::test_register_file
       (lost commit).
   * - R9
     - moderate
     - Echo 37 of 64 fails its CRC, so later rows shift or a stale row
       enters every column and the centroid estimate.
     - A failed echo becomes a zero row at its echo index through the row
       mask, the estimator skips its lag products and the line header
       counts it.
     - test_sram::test_replaced_first_and_last_echo,
       test_model_chain::test_fault_case_headers,
       test_control::test_centroid_estimator (replaced echoes).
   * - R10
     - moderate
     - An unsigned bin index in the walk phase gives bins of 2,048 and above
       an extra 2 pi d(n), 1.2 dB low at 4 kHz with 0.33 bin of walk.
     - The signed bin index k - 4,096 is used for k of 2,048 and above.
     - test_scenes::test_scene[low_prf_walk] (0.333 bin per burst, 0.06 dB),
       test_model_range_compress::test_signed_bin_index,
       test_range::test_mixed_echoes_with_stalls (walk offsets),
       test_scenes::test_check_fails_on_planted_fault.
   * - R11
     - moderate
     - A deramp FM term with the sign of the centroid term drops the peak
       4.3 dB at 4 kHz and 500 Hz/s, but only 0.05 dB at 14 kHz.
     - The sample convention is fixed in the link format and the deramp
       sign follows it.
     - test_scenes::test_scene[low_prf_high_rate] (0.10 dB),
       test_scenes::test_positive_doppler_advances_phase,
       test_scenes::test_check_fails_on_planted_fault.

3 Second round
--------------

The second round's cases were worked through the plan by hand. Each held for
the plan and is listed below with its fix and coverage.

.. list-table:: Findings S1 to S6
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - S1
     - serious
     - Whole FFT bins mapped to grid lines: a target midway between two
       bins of a 256-point transform is 3.9 dB low on either line, and a
       line 1.5 bins wide receives 1, 2, 1, 2 bins (3 dB stripes).
     - The burst is Hann-weighted and centred, and its complex spectrum is
       interpolated onto every grid line of the burst's window with an
       8-tap Kaiser-windowed sinc (64 phases) before detection. The
       reference evaluates each line at its exact frequency.
     - test_model_tables::test_kernel_reproduces_peak_within_tenth_db
       (0.043 dB worst), test_scenes::test_scene[midway] (0.17 dB),
       test_scenes::test_scene[pitch_1p5] (0.15 dB),
       test_focuser::test_rtl_matches_model.
   * - S2
     - serious
     - A 0.5 degree yaw moves the centroid by 58 Hz after line L has been
       sent, and the next burst adds looks to L's recycled words.
     - Each burst's line window comes from the geometry and schedule alone,
       and the same window closes lines and selects what is interpolated.
       An update to a closed line is refused.
     - test_review_cases::test_centroid_step_keeps_the_line_window,
       test_review_cases::test_update_to_a_closed_line_is_refused.
   * - S3
     - serious
     - SRAM A alone is reset with column reads outstanding and row writes
       queued, or chain A alone is reset with partial looks in the
       accumulator.
     - A reset of either side of a shared FIFO restarts both sides through
       a flush handshake. An SRAM reset discards outstanding accesses and
       every ring burst, and the chain rejoins at the next burst start.
       The ring model checks this. The mosaic empties its table on the ring
       flush and reads and zeroes its line in readout again. It takes an
       event only when its write-backs are confirmed by a later read, and
       zeroes a word only after its read returned, so the flush loses only
       updates of a burst that is declared missing.
     - runs/murphi_ring.md (SRAM reset in the model),
       test_sram::test_sram_reset_mid_traffic,
       test_sram::test_access_in_first_cycle_after_reset,
       test_link::test_fifo_random_resets, test_mosaic::test_reset_in_mid_traffic,
       test_mosaic::test_flush_with_readout_in_flight,
       test_top::test_reset_alone (full tier: SRAM A/B and chain A/B),
       test_top::test_sram_reset_with_mosaic_reads (full tier: SRAM A/B
       reset with mosaic reads in flight).
   * - S4
     - moderate
     - The centroid estimate of a 256-echo burst is ready 17.3 ms after its
       end, later than the next burst of the subswath starts (13.7 ms).
     - The estimate is latched when the next burst's first column is read,
       which follows the last column read of the previous burst. Each block's
       angle is written long before the next burst reaches that block.
     - test_model_chain::test_centroid_latch,
       test_control::test_centroid_estimator.
   * - S5
     - serious
     - A live geometry commit of 64-echo bursts with the grid accepted for
       256-echo bursts raises mosaic traffic to 43 M/s.
     - The envelope check is repeated at every geometry commit with the
       staged geometry and the active grid, and a refused commit leaves the
       active set unchanged.
     - test_review_cases::test_commit_with_short_bursts_fails_the_envelope,
       test_control::test_register_file.
   * - S6
     - serious
     - 7 kHz, 256-echo bursts, 52 lines per burst: the access rate fits but
       the open lines need 639,000 words against 524,288.
     - The envelope's second limit: the open lines of every subswath,
       including those awaiting readout, fit its 42 line slots.
     - test_review_cases::test_open_lines_beyond_the_slots_are_refused,
       test_model_geometry::test_line_slot_boundary,
       test_control::test_register_file.
