.. ============================================================================
.. budgets.rst : rate, memory, latency and resource budgets
.. ============================================================================

Budgets
=======

Every budget below is derived from the device and from the specification's
figures at its highest PRF of 14 kHz, where the echo period is 71.43 us. Rates
are given per polarization unless stated, because the two chains share no
path except the phase generator, the register bus and the Ethernet output.
Where two figures of the specification disagree, the external figure is kept
and the arithmetic is recorded in "Figures of the specification".

Link rate
---------

Each link carries 16 bits per 150 MHz link clock on four lanes of 600 Mb/s.
The frame of section "Link format" holds 7,176 words, of which 7,168 are
payload. The link figures are given below.

.. list-table:: Link rate at 14 kHz
   :header-rows: 1
   :widths: 40 20 40

   * - Quantity
     - Value
     - Derivation
   * - Line rate
     - 2.4 Gb/s
     - 4 lanes x 600 Mb/s
   * - Frame time
     - 47.84 us
     - 7,176 words at 150 MHz
   * - Echo period
     - 10,714 link clocks
     - 71.43 us at 150 MHz
   * - Frame occupancy
     - 67.0 %
     - 47.84 us of 71.43 us
   * - Idle gap between frames
     - 3,538 words
     - 10,714 - 7,176
   * - Payload rate
     - 1.61 Gb/s
     - 3,584 samples x 32 bits x 14,000
   * - Framing overhead
     - 0.11 %
     - 8 of 7,176 words (sync, header, CRC)
   * - Highest echo rate
     - 20.9 kHz
     - 150 MHz / 7,176, frames back to back with no idle word

At 14 kHz the link therefore has 49 % more capacity than it needs. The
highest echo rate leaves no idle word, so training could not run at it, and
the transmitter must keep gaps.

Echo FIFO depth
---------------

The FIFO of each receiver holds 4,096 entries, of which 4,094 are usable
because the full flag blocks two entries early. One echo takes 3,586 entries
(two header entries and 3,584 samples). When an echo is committed the FIFO
holds at least its 3,586 entries, and the next frame writes 3,586 more within
one echo period. Had nothing been read, the FIFO would then hold 7,172
entries, so it overflows unless the compressor has taken

7,172 - 4,094 = 3,078 entries per echo period,

which is 43.1 M entries/s or 47.9 % of the dp clocks. The compressor takes
one sample per clock for 3,584 clocks and then inserts 512 zeros by itself,
so while the range bin stream is not stalled it takes an echo every 45.5 us,
64 % of the echo period, and the FIFO never holds more than two echoes.

Burst start hold
----------------

While burst timing decides on an echo it holds the echo's first sample, and
the echo FIFO is not read. The hold must fit even when the whole held echo
is in the FIFO and the next frame is arriving, which is the case whenever
the compressor has fallen behind, for example after the range bin stream
was stalled. The link writes 75 M entries/s during a frame, 0.833 entries
per dp clock at 90 MHz, and the FIFO has 4,094 - 3,586 = 508 entries beside
the held echo, so no echo may be held longer than

508 / 0.833 = 609 dp clocks.

The holds are given below. The first two rows are measured in the burst
timing testbench with echoes of 3,584 samples in 6,428 clocks, with the open
port always ready and starts that declare none, two and three skipped
bursts. The third row adds the longest overdue declaration (265 clocks) to
the longest start.

.. list-table:: Hold of one echo
   :header-rows: 1
   :widths: 50 20 30

   * - Case
     - Clocks
     - Margin to 609
   * - Echo of the open burst
     - 2
     - 607
   * - First echo of a burst
     - 328 to 332
     - 277
   * - First echo presented as an overdue declaration starts
     - 597
     - 12

Skipped bursts that a start must declare itself are declared after the open
while its first echo passes, at 21 + 251 m clocks for m of them. The first
echo takes at least 3,584 clocks, so the declarations end inside it for
m up to 14. For m of 15 and 16 the second echo waits 204 and 455 clocks.
From m = 17 on it would wait more than 609 clocks, 251 clocks more for
every further burst, so the FIFO can overflow and the link drop the frame
that is arriving, which the line headers then count as a replaced echo. A
start has
more than one skipped burst to declare only when the overdue scan could
not see the bursts, that is when the echo numbers jump ahead or the PRF
register is below the echo rate, because the scan declares every burst two
echo periods after its scheduled end.

Range load
----------

Each compressor occupies 4,096 dp clocks per echo, 3,584 samples and 512
inserted zeros. Its load is given below.

.. list-table:: Range compressor load
   :header-rows: 1
   :widths: 40 20 40

   * - Quantity
     - Value
     - Derivation
   * - Samples per second through the FFT
     - 57.3 MS/s
     - 4,096 x 14,000
   * - Load on the dp clock
     - 63.7 %
     - 57.3 MS/s of 90 MHz
   * - Headroom
     - 36.3 %
     - 1 - 0.637
   * - Highest echo rate
     - 21.97 kHz
     - 90 MHz / 4,096
   * - Both polarizations
     - 114.7 MS/s
     - two compressors, one per chain

Azimuth load
------------

A burst of N echoes is zero-padded to N_fft, the smallest of 64, 128 and 256
not below N. Every burst brings 3,072 columns, and bursts arrive at PRF / N
per second, so the padded sample rate is 3,072 N_fft PRF / N. The focuser
carries two samples per clock. Its load at 14 kHz is given below for the
burst lengths that bound it.

.. list-table:: Azimuth load at 14 kHz
   :header-rows: 1

   * - N
     - N_fft
     - Padded rate (MS/s)
     - dp clocks per second
     - Load at two samples per clock
     - Load at one sample per clock
   * - 64
     - 64
     - 43.0
     - 21.5 M
     - 23.9 %
     - 47.8 %
   * - 65
     - 128
     - 84.7
     - 42.3 M
     - 47.1 %
     - 94.1 %
   * - 129
     - 256
     - 85.3
     - 42.7 M
     - 47.4 %
     - 94.8 %
   * - 256
     - 256
     - 43.0
     - 21.5 M
     - 23.9 %
     - 47.8 %

At the guaranteed 45.5 M reads/s a column of N echoes arrives in 1.98 N dp
clocks. The transform needs N_fft / 2 clocks, which is less than N for every
N from 64 to 256, so the focuser keeps pace with the guaranteed read rate
with about half of its capacity spare, and it can hold back the reads only
when they run above that rate. The phase generator takes one request every
31 clocks and a column of 64 echoes lasts 32 clocks at two samples per
clock, so the rotations keep pace with the shortest burst.

The interpolator spends 9 clocks per window line of a column. The rate check
of the grid envelope bounds the lines per burst L by
L < 11,000,000 N / (6,144 PRF), which is 8.2 lines for N = 64 at 14 kHz,
while a column lasts 90 MHz N / (3,072 PRF) clocks at the average echo rate.
The interpolator therefore needs at most 55 % of the column time at any PRF
that the envelope accepts.

SRAM access rate
----------------

Each SRAM serves three queues. The average and peak rates at 14 kHz are
given below, against the specification's figure of 105 M accesses/s at 70 %
efficiency and against the controller's design efficiency of 90 %.

.. list-table:: SRAM access budget at 14 kHz
   :header-rows: 1
   :widths: 34 14 14 38

   * - Queue
     - Average (M/s)
     - Peak (M/s)
     - Derivation
   * - Row writes
     - 43.0
     - 43.0
     - 3,072 bins x 14,000 echoes
   * - Column reads
     - 43.0
     - 45.5
     - every written bin is read once. The peak is the guaranteed read
       rate while a burst is read
   * - Mosaic
     - 11.0
     - 11.0
     - the mosaic share, held by the grid envelope
   * - Total
     - 97.0
     - 99.5
     -
   * - Capacity at 70 % of 150 MHz
     - 105.0
     - 105.0
     - the specification's figure
   * - Margin at 70 %
     - 8.0 (7.6 %)
     - 5.5 (5.2 %)
     -
   * - Capacity at 90 % of 150 MHz
     - 135.0
     - 135.0
     - the controller's design efficiency
   * - Margin at 90 %
     - 38.0
     - 35.5
     -

A NoBL SRAM needs no bus-turnaround cycle of its own. The write data of
this design leaves on the capture clock, however, and must be off DQ before
the SRAM drives it, so the controller spends one deselect cycle between a
write and a following read (section "Bus turnaround"). These waits and the
cycles in which no request waits at the arbiter are the losses of the
controller, and they must stay within the 30 % that the specification's
efficiency leaves. The cost of the waits is given below.

.. list-table:: Cost of the turnaround waits
   :header-rows: 1
   :widths: 30 30 20 20

   * - Traffic
     - Reads in the cycle after a write, before the change
     - Share of accesses
     - Efficiency, before and after
   * - Worst-case schedule, every queue full
     - 18 per 288 accesses
     - 6.25 %
     - 100 % and 94.1 %
   * - Controller testbench, saturated
     - 1,109 in 22,385
     - 5.0 %
     - 99.8 % and 95.3 %
   * - Controller testbench, full-rate pattern
     - 1,435 in 34,684
     - 4.1 %
     - 81.1 % and 80.8 %
   * - Top-level short case, SRAM A and B
     - 173,362 and 195,186 in 2,556,789
     - 6.8 % and 7.6 %
     - not counted

Each of these reads waits one cycle after the change. In the top-level
short case the bus carried 2,556,789 accesses in 3,950,748 cycles (64.7 %)
before the change, and the waits add at most 7.6 % of the accesses, which
brings the bus to 69.7 %. With the change, the same accesses took
4,009,251 cycles instead of 3,950,748 from the first access to the last
line (26.73 ms against 26.34 ms, 1.5 % longer). The full-rate run at
N = 256 on the densest grid that the envelope accepts (runs/fullrate.md)
measured 97.1 M accesses/s at the pins with the change in place, 64.7 % of
the cycles and 7.9 M/s below the 105 M/s. The waits themselves were not
counted there. At the short case's share they add about 7.4 M/s, so the
bus is busy about 104.5 M cycles/s (69.7 %) and the controller runs at
about 93 % under that load, above the specification's 70 % and the design
efficiency of 90 %. Charged instead against the 105 M/s as accesses, the
waits would take 7.4 of the 7.9 M/s margin. The worst-case shares of section "SRAM controller" (62.7,
62.7 and 15.7 M/s) still cover every need in the table. The 80.8 % of the
testbench at the full-rate pattern (81.1 % before) counts the idle cycles
of a controller that is waiting for work, so it is not a limit.

Ring slack
----------

The ring holds 512 rows. A burst takes its rows echo by echo (section "Echo
ring"), so after the last echo of a burst A every further echo takes one
more row, whichever burst it belongs to. With A of 256 echoes the ring is
full after 256 further echoes, and the next echo needs a row of A, which is
freed only when the last column of A has been read. The slack is given
below for any mix of burst lengths after A.

.. list-table:: Ring slack behind a 256-echo burst
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Time
     - Derivation
   * - 256 further echoes arrive
     - 18.29 ms
     - 256 echo periods
   * - Burst A is read
     - 17.28 ms
     - 786,432 column reads at 45.5 M/s
   * - Slack
     - 1.00 ms
     - 18.29 - 17.28

The compressor latency shifts both ends. Burst A becomes readable 127 us
after its last echo, its 256 row-valid bits are cleared in 2.8 us after the
read, and the row of the next echo is written 93 us after that echo, one
echo period after the 256th. Together these add 0.03 ms, for a slack of
1.04 ms. A shorter burst A leaves more slack, because 512 - N later echoes
then fit beside it. The 16 burst slots are the limit only for bursts shorter
than 32 echoes.

At 14 kHz 242 echoes are written while burst A waits to be freed, so at most
256 + 242 = 498 rows are in use, whatever the lengths of the bursts after
A. The schedule of 256, 64, 256 and 64 echoes reaches that peak with 178
rows of its third burst.

A burst is read in 67.5 us per echo and arrives in 71.4 us per echo, so the
reader gains 3.9 us per echo on the arrivals. A burst is read only after the
burst before it is freed, which costs at most 2.8 us per burst, less than the
250 us that the reader gains over a burst of 64 echoes. The reading of any
burst therefore ends at most 17.28 ms after it becomes readable, whatever
the mix of burst lengths before it.

Line latency
------------

The specification requires each mosaic line to leave within 50 ms of its
last echo. The last echo of a line is the last echo of the last burst whose
window holds it. The chain of steps from that echo to the end of the line's
last packet is given below for 256-echo bursts at 14 kHz on the grids that
the envelope accepts.

.. list-table:: Worst-case line latency, N = 256 at 14 kHz
   :header-rows: 1
   :widths: 40 14 46

   * - Step
     - Bound (ms)
     - Derivation
   * - Last echo to its last range bin
     - 0.17
     - one echo of 45.5 us ahead of it in the compressor, then 127.0 us from
       first sample to bin 3,071
   * - Last row write retired
     - 0.001
     - a row write waits at most 640 ns at the controller
   * - Burst read from the ring
     - 17.28
     - bound of section "Ring slack", earlier bursts included
   * - Last column focused and its event taken
     - 0.01
     - 308 clocks to the spectrum, 21 to the first update and 9 per line
       for 31 lines, from the focuser latencies, and one mosaic round trip
       of at most 2.9 us to confirm the last write-back
   * - Readout of the lines that the burst closes
     - 19.6
     - derived below
   * - Readout of the previous burst's lines still running
     - 1.3
     - derived below
   * - Line out, packetizer and wire
     - 0.06
     - three packets of 8.98 us, each possibly behind one of the other
       polarization
   * - Total
     - 38.4
     - margin 11.6 ms

The readout bound follows from the grid envelope and the request rule of the
mosaic (section "Mosaic pipeline", "Request port"). The lines closed by one
burst cost A = 6,144 accesses each, and the updates of one burst cost B. The
envelope holds A + B to 11 M/s over the burst period of 18.29 ms, that is
A + B <= 201,143. The controller serves the mosaic queue at no less than its
worst-case share S = 15.7 M/s of section "SRAM controller" while the queue
holds requests. Two bounds then hold for the time t that the readout of one
burst's lines takes.

- While table requests wait, readout takes two requests for every table
  read, and every table read brings its write-back, so readout keeps at
  least half of the requests and t <= 2A / S.
- The queue never idles while readout work is left, and the table can add
  at most the updates of one burst already focused and of the bursts read
  from the ring during t. The corner turn reads a 256-echo burst in no less
  than 8.74 ms (786,432 reads at 90 M/s), so t <= (A + B + B t / 8.74 ms) / S.

The larger of the two minima over the envelope is 19.6 ms, at B = 47,400 and
A = 153,700 (25 lines closed per burst, a window of about 8 lines). That is
1.3 ms longer than the burst period, so the lines of the next burst may wait
that long for the readout to free. The wait does not build up, because in
every burst period readout gets at least S x 18.29 ms - B >= A + 86,000
accesses. At the densest grid of 31.7 lines per burst the updates are small
(B = 6,144) and the second bound gives 13.1 ms.

The earlier request rule gave readout one request for every table read, and
so a third of the requests while table requests wait. The first bound is then
3A / S, and the maximum is 25.4 ms at B = 68,000, 7.1 ms longer than the
burst period. With the other steps the total came to 50.1 ms, over the
specification. A unit test checks that the readout keeps half of the
requests while table requests wait (test_mosaic::test_readout_keeps_half_of_the_port,
50.0 % against 33.2 % with the earlier rule).

The table keeps a quarter of the requests for its reads while a readout runs,
7.85 M/s of accesses with the write-backs. Where the updates of a burst need
more than that, the focuser falls behind the column reads for the length of
the readout. Over the envelope this costs at most 0.82 ms (B = 165,000, a
readout of 4.6 ms), inside the ring slack of 1.04 ms of section "Ring
slack". With the earlier rule it cost at most 0.10 ms.

The full-rate runs of runs/fullrate.md measured at most 11.7 ms at N = 256
on the densest accepted grid with the earlier rule. Whether they were
repeated with the new rule is stated in that record.

A line whose last burst is missing closes when the burst timing unit declares
that burst missing, by the rule of section "Line closing". With the link up
this is two echo periods after the burst's scheduled end, 18.43 ms after its
first echo for N = 256 at 14 kHz, and the steps after the ring read then
follow as above. With the link down it is no later than two echo periods
after the scheduled first echo.

Ethernet rate
-------------

A line leaves as three UDP packets of 1,122 bytes on the wire, 3,366 bytes
or 27.0 us in all. The readout of a line costs 6,144 mosaic accesses, so the
11 M/s mosaic share bounds each polarization to 11,000,000 / 6,144 = 1,790
lines per second, updates aside. The resulting rates are given below.

.. list-table:: Ethernet output at the envelope limit
   :header-rows: 1
   :widths: 40 20 40

   * - Quantity
     - Value
     - Derivation
   * - Lines per second, one polarization
     - 1,790
     - 11 M/s / 6,144
   * - Wire rate, one polarization
     - 48.2 Mb/s
     - 1,790 x 3,366 bytes
   * - Wire rate, both polarizations
     - 96.4 Mb/s
     - 9.6 % of the link
   * - Pixel payload, both polarizations
     - 88.0 Mb/s
     - 2 x 1,790 x 3,072 bytes, against the specification's 200 Mb/s
   * - Packetizer capacity, one polarization
     - 26,900 lines/s
     - 1,115 dp clocks per fragment

Acknowledgements add one frame per host command and are negligible.

Densest accepted grids
----------------------

The grid envelope of section "Grid envelope" holds the mosaic traffic to
its share. At 14 kHz with four subswaths of equal length the rate check
binds before the line-slot check in every case below. The densest grids
that it accepts are given below, with the window given as a number of lines.

.. list-table:: Densest accepted grids at 14 kHz
   :header-rows: 1

   * - N
     - Lines per window
     - Smallest pitch (echoes)
     - Lines per second, one polarization
     - Lines closed per burst
   * - 256
     - 1
     - 32.3
     - 1,736
     - 31.7
   * - 256
     - 8
     - 41.4
     - 1,353
     - 24.7
   * - 256
     - 16
     - 61.2
     - 915
     - 16.7
   * - 256
     - 24
     - 117.2
     - 478
     - 8.7
   * - 64
     - 1
     - 35.6
     - 1,572
     - 7.2
   * - 64
     - 4
     - 61.2
     - 915
     - 4.2

A window of 8 lines at N = 64 needs a pitch of 1,387 echoes, so short bursts
at 14 kHz support only windows of a few lines.

Resource use
------------

The whole design is synthesized with ``flow/synth.sh`` (``synth_ecp5 -abc9 -nowidelut
-cmp2softlogic`` with the project's carry map, and the chain ends opened for
the packer, constants tied off locally) and packed by nextpnr with the
committed LPF. At commit 6abdcf8 it fits the LFE5U-85F
(runs/whole_synthesis.md). The packed totals are given below against the
device and the specification's unit estimates.

.. list-table:: Whole design, commit 6abdcf8
   :header-rows: 1
   :widths: 28 16 18 18 20

   * - Resource
     - Device
     - Used
     - Share
     - Estimate
   * - TRELLIS_COMB (packed)
     - 83,640
     - 69,013
     - 82.5 %
     - 53,500 LUTs
   * - TRELLIS_FF
     - 83,640
     - 56,747
     - 67.8 %
     - not estimated
   * - MULT18X18D
     - 156
     - 147
     - 94.2 %
     - 110
   * - DP16KD
     - 208
     - 176
     - 84.6 %
     - 146

The packed count holds 33,523 logic LUTs, 27,574 carry LUTs and 4,900 LUT
RAM cells before packing. The multipliers are 32 per range compressor, 31 per
focuser, 4 per estimator, 2 per corner turn and 9 in the phase generator,
which leaves 9 of the device's 156 free.

The figures of each unit are given below, per instance: its share of the
whole netlist of 6c84ae3 (LUT4 plus two per CCU2C, counted with
scripts/unit_area.py) and its latest run alone (TRELLIS_COMB after packing).

.. list-table:: Resources per unit
   :header-rows: 1
   :widths: 22 6 16 12 12 8 6 6 18

   * - Unit
     - Count
     - Estimate (LUT, EBR, MULT)
     - Whole netlist
     - Alone
     - FF
     - EBR
     - MULT
     - Run alone
   * - Link receiver, deskew, framing
     - 2
     - 1,400, 8, 0
     - 1,366
     - 1,614
     - 1,042
     - 8
     - 0
     - runs/link_ooc.md
   * - Range compressor
     - 2
     - 10,000, 32, 30
     - 9,418
     - 10,970
     - 9,046
     - 33
     - 32
     - runs/range_ooc.md
   * - Corner turn
     - 2
     - 1,800, 6, 0 with the controller
     - 1,465
     - 2,249
     - 735
     - 3
     - 2
     - runs/sram_ooc.md
   * - SRAM controller
     - 2
     - (in the line above)
     - 738
     - not run after the turnaround change
     - 1,467
     - 9
     - 0
     - runs/sram_ooc.md
   * - Deramp phase generator
     - 1
     - 4,500, 6, 10
     - 3,250
     - 3,776 LUT-eq.
     - 2,993
     - 5
     - 9
     - runs/phasegen_ooc.md
   * - Azimuth focuser
     - 2
     - 5,000, 10, 14
     - 7,564
     - 9,134
     - 9,809
     - 12
     - 31
     - runs/focuser_ooc.md, run 32
   * - Doppler-centroid estimator
     - 2
     - 1,600, 2, 4
     - 1,145
     - 1,424
     - 1,256
     - 2
     - 4
     - runs/control_ooc.md
   * - Mosaic and look summation
     - 2
     - 2,200, 6, 2
     - 2,605
     - 3,403
     - 2,234
     - 4
     - 0
     - runs/mosaic_ooc.md
   * - Ethernet, register bus, image packetizer
     - 1
     - 3,500, 10, 0
     - 2,903
     - 4,049
     - 1,788
     - 10
     - 0
     - runs/ethernet_ooc.md
   * - Burst timing
     - 2
     - 1,500, 2, 0 with control
     - 1,563
     - 1,735
     - 1,231
     - 0
     - 0
     - runs/control_ooc.md
   * - Burst events (glue)
     - 2
     - none
     - 802
     - 876
     - 117
     - 0
     - 0
     - runs/control_ooc.md
   * - Control and status
     - 1
     - (with burst timing)
     - 1,437
     - 1,941
     - 1,208
     - 3
     - 0
     - runs/control_ooc.md

The counts alone are higher than the shares of the whole netlist, because a
unit placed alone keeps logic that the whole design optimizes across its
boundaries, and because the packer adds feed cells to its carry chains.

The budgets below are missed.

- The LUT estimates of the focuser (7,564 against 5,000 in the whole
  netlist), the mosaic (2,605 against 2,200) and of burst timing with
  control (two burst timing units, the event glue and control, 6,167 against
  1,500) are exceeded.
- The block RAM estimates of the range compressor (33 against 32), of the
  corner turn and controller (12 against 6) and of the focuser (12 against
  10) are exceeded.
- The multipliers reach 147 against the estimate of 110 and fit the device
  with 9 to spare. The excess lies in the range compressors (32 against 30
  each) and the focusers (31 against 14 each).

Pin count
---------

The pin plan of section "Pins and banks" uses 170 of the 205 user I/O. Its
use by side is given below.

.. list-table:: Pins by side
   :header-rows: 1

   * - Side
     - Banks
     - Available
     - Used
     - Spare
   * - Left
     - 6, 7
     - 65
     - 65
     - 0
   * - Right
     - 2, 3
     - 67
     - 67
     - 0
   * - Top
     - 0, 1
     - 60
     - 34
     - 26
   * - Bottom
     - 8
     - 13
     - 4
     - 9
   * - Total
     -
     - 205
     - 170
     - 35

I/O timing figures
------------------

Each external interface is timed by a budget at its pins in the three
sections below. The FPGA figures of these budgets come from two sources.
The routed delays between every I/O cell and the register behind it are
read from the SDF that nextpnr writes for each seed. nextpnr writes only
fixed estimates for the I/O logic itself (500 ps clock to output and 100 ps
setup) and nothing for the pad buffers or the clock trees, so the I/O cell
and pad buffer figures are taken from the Trellis timing database of speed
grade 8 (``ECP5/timing/speed_8/cells.json``). The insertion delay of a
clock tree is common to every I/O cell on one clock net and cancels, and
only the skew between cells and between nets is charged. Every other figure
is assumed, because no SRAM part, PHY, link transmitter or board has been
chosen.

The routed figures of every table below come from the run of commit
b2dbabf (seeds 1 to 4, rows floorplan, router1, timing closed on seeds 1, 3
and 4), attempt 18 of runs/pnr.md. On every seed its address and control
pins leave ODDRX1F cells with an output delay of 60 taps, and its RGMII
receive DELAYFs hold 39 taps. The script gave every table of the four seeds
without a negative margin (runs/io_budget.md). ``scripts/io_budget.py``
rebuilds every table from the SDFs of a run and keeps the worst case over
the seeds that it is given. It reads the taps of the RGMII receive DELAYFs
and of the address and control output delays from the ``tw_top.config``
beside each SDF, and MINIMUM_EYE from tw_link_train. It rejects the SDFs of
16ab00f, whose address cells are OREG cells and whose ADV/LD# has no I/O
cell.

.. code-block:: none

   scripts/io_budget.py build/pnr/seed_*/tw_top.sdf [--address-delay-taps N] [--rgmii-taps N]
                        [--minimum-eye N]

The script stops with an error when an I/O cell of the table below is
missing, unregistered, clocked by another net or in another mode, when a
line of an SDF cannot be parsed and when the database lacks an entry. It
exits with status 2 when a margin is negative. The I/O cells that it checks
are given below.

.. list-table:: I/O cells of the budgets
   :header-rows: 1

   * - Interface
     - Pins
     - Cell
     - Clock
     - Cells
   * - SRAM A and B
     - clock
     - ODDRX1F
     - sram_clock
     - 1 each
   * - SRAM A and B
     - address, CE#, WE#, ADV/LD#, OE#
     - ODDRX1F with an output delay
     - sram_clock
     - 25 each
   * - SRAM A and B
     - DQ
     - OREG, TSREG and IREG
     - sram_capture_clock
     - 36 each
   * - RGMII
     - RXD, RX_CTL
     - IDDRX1F behind DELAYF
     - rgmii_rxc
     - 5
   * - RGMII
     - TXD, TX_CTL
     - ODDRX1F
     - eth_tx_clock
     - 5
   * - RGMII
     - TXC
     - ODDRX1F
     - eth_txc_clock
     - 1
   * - Link A and B
     - lanes
     - IDDRX2F behind DELAYF
     - link_clock, edge clock
     - 4 each

The device figures taken from the database are given below as minimum and
maximum, in ns. The database has no figure for the output delay, which is
counted as its taps alone.

.. list-table:: I/O cell and buffer figures, speed grade 8
   :header-rows: 1

   * - Cell
     - Path or check
     - Minimum
     - Maximum
   * - ODDRX1F
     - clock to output
     - 0.739
     - 0.743
   * - OREG
     - clock to output
     - 1.018
     - 1.018
   * - TSREG
     - clock to output enable
     - 0.763
     - 0.763
   * - IREG
     - setup, hold
     - 0.317
     - 0.258
   * - IREG
     - clock to fabric
     - 0.364
     - 0.364
   * - IDDRX1F
     - setup, hold
     - 0.305
     - 0.197
   * - IDDRX2F
     - setup, hold on ECLK
     - 0.284
     - 0.098
   * - IDDRX2F
     - ECLK pulse width
     - 1.250
     -
   * - LVCMOS25 buffer
     - output
     - 1.736
     - 1.766
   * - LVCMOS25 buffer
     - output enable
     - 1.747
     - 1.940
   * - LVCMOS25 buffer
     - input
     - 0.826
     - 0.876
   * - LVDS buffer
     - input pulse width
     - 1.250
     -

The SDF adds fixed hops of 0.10 ns from an I/O cell to its output buffer,
0.05 ns to its output enable and 0.05 ns from the input buffer. The
assumed figures are given below. They must be replaced by the figures of
the chosen parts and board before release.

.. list-table:: Assumed figures
   :header-rows: 1

   * - Figure
     - Value (ns)
     - Basis
   * - SRAM trace delay, every net
     - 0.50 +- 0.05
     - about 75 mm, nets matched within 7 mm
   * - SRAM tCO, tDOH
     - 3.40, 1.50
     - 2M x 36 pipelined NoBL SRAM, 167 MHz grade, run at 150 MHz
   * - SRAM tS, tH
     - 1.50, 0.50
     - same part
   * - SRAM tCLZ, tCHZ
     - 1.50, 3.40
     - same part
   * - PLL output jitter, peak
     - 0.10
     - both PLLs
   * - Phase error between outputs of one VCO
     - 0.10
     - PLL 1
   * - Clock skew between I/O cells or between two global nets
     - 0.15
     - not given by nextpnr or the database
   * - Duty-cycle distortion of a DDR output
     - 0.20
     - ODDRX1F on a PLL output
   * - RGMII trace mismatch
     - 0.05
     - nets matched within 7 mm
   * - RGMII PHY output, receive delay on
     - 1.20 before and after RXC
     - usual value of the RGMII specification v2.0 (delayed clock)
   * - RGMII PHY output, receive delay off
     - data within 0.50 of RXC
     - usual value of the RGMII specification v2.0
   * - RGMII PHY input setup and hold
     - 1.00
     - usual value of the RGMII specification v2.0
   * - RXC clock tree insertion against 39 DELAYF taps
     - 0.35
     - either way, the tree is in neither the SDF nor the database
   * - Link transmitter data jitter, peak to peak
     - 0.15
     - transmitter not chosen
   * - Forwarded clock jitter, peak to peak
     - 0.10
     - same
   * - Forwarded clock and edge tree duty cycle
     - 0.10
     - same
   * - Link channel, intersymbol interference and crosstalk
     - 0.05
     - board not designed
   * - Sampling point drift between trainings
     - 0.10
     - voltage and temperature in flight
   * - DELAYF and DELAYG tap step
     - 0.025
     - 128 taps, no insertion delay counted

SRAM I/O timing
---------------

Each SRAM bus runs on the sram clock and its capture clock, both from
PLL 1. The forwarded clock and the address and control pins leave ODDRX1F
cells on the sram clock, and every address and control cell has a fixed
output delay of 60 taps (DELAYG, DEL_VALUE 60) in the same I/O cell. The
DQ cells run on the capture clock, 4.167 ns (SRAM_CAPTURE_STEPS = 25) after
the sram clock, with the write data in an OREG, the output enable in a
TSREG and the read data in an IREG.
Times are counted from an sram clock edge at the I/O cells, and the capture
clock is charged 0.35 ns against it for skew, phase error and jitter. The
FPGA paths to and from the pins are given below.

.. list-table:: SRAM paths at the FPGA pins
   :header-rows: 1

   * - Path
     - Minimum (ns)
     - Maximum (ns)
   * - sram clock to the forwarded clock pin
     - 2.575
     - 2.609
   * - sram clock to address and control pins, 60 taps of 25 ps
     - 4.075
     - 4.109
   * - capture clock to write data valid at the DQ pins
     - 2.560
     - 2.884
   * - DQ pin to the IREG
     - 0.876
     - 0.926

The address and control budget at the SRAM is given below. The address
that leaves at one edge is taken by the SRAM at the next edge of the
forwarded clock. The clock and the address leave the same cell type, so
the output delay alone sets the hold margin.

.. list-table:: SRAM address and control
   :header-rows: 1

   * - Item
     - Setup (ns)
     - Hold (ns)
   * - clock period
     - 6.67
     -
   * - forwarded clock path less address path, traces included
     - -1.63
     - 1.37
   * - SRAM tS, tH
     - -1.50
     - -0.50
   * - clock skew between I/O cells
     - -0.15
     - -0.15
   * - PLL jitter
     - -0.10
     -
   * - margin
     - 3.28
     - 0.72

Both margins stay positive for any tap step from 13.1 ps to 79.7 ps. With
the address and control in OREG cells and no delay, as in the routed
16ab00f, the forwarded clock left its ODDRX1F 0.28 ns before an address
left its OREG and the hold margin was -0.51 ns (setup 4.51 ns). The SRAM
model of the testbenches takes the address at the clock edge with no hold
time, and the DELAYG model passes its input straight through, so neither
testbench checks these margins.

The fixed delay is placed by nextpnr in the I/O cell of the ODDRX1F
(MODE IDDRX1_ODDRX1, DELAY.OUTDEL enabled, DEL_VALUE 60), on the side
banks and on the top bank alike. The ODDRX1F cells power up with their
outputs low, so the forwarded clock is held low for two sram cycles after
configuration, until CE#, WE# and OE# have left their cells high.

A read issued at edge E0 is driven by the SRAM after edge E2 and taken by
the capture clock after edge E3. The read capture budget is given below.

.. list-table:: SRAM read capture at the FPGA
   :header-rows: 1

   * - Item
     - Setup (ns)
     - Hold (ns)
   * - capture edge after E2, and after E3 for the next data
     - 10.83
     - -4.17
   * - forwarded clock to its pin
     - -2.61
     - 2.58
   * - clock trace
     - -0.55
     - 0.45
   * - SRAM tCO, tDOH
     - -3.40
     - 1.50
   * - data trace
     - -0.55
     - 0.45
   * - DQ pin to the IREG
     - -0.93
     - 0.88
   * - IREG setup, hold
     - -0.32
     - -0.26
   * - sram against capture clock
     - -0.35
     - -0.35
   * - margin
     - 2.13
     - 1.08

A write issued at E0 has its data driven from the capture edge after E2
and taken by the SRAM at E3. The write data budget at the SRAM is given
below. The data path sets the setup. The output enable, which can turn
off 2.56 ns after the capture edge, sets the hold.

.. list-table:: SRAM write data at the SRAM
   :header-rows: 1

   * - Item
     - Setup (ns)
     - Hold (ns)
   * - E3 less the capture edge after E2, and that capture edge
     - 2.50
     - 4.17
   * - forwarded clock to the SRAM
     - 3.03
     - -3.16
   * - write data and output enable to the SRAM
     - -3.43
     - 3.01
   * - SRAM tS, tH
     - -1.50
     - -0.50
   * - sram against capture clock
     - -0.35
     - -0.35
   * - margin
     - 0.24
     - 3.17

The write drive ends 2.75 ns after a capture edge at the FPGA pins, late
in the next bus cycle, so the controller puts one deselect cycle between a
write and a following read. The bus turnaround at the SRAM pins is given
below, with the SRAM outputs on from tCLZ after the edge that starts a read
data cycle until tCHZ after the edge that ends it.

.. list-table:: SRAM bus turnaround
   :header-rows: 1

   * - Sequence
     - Margin (ns)
   * - write, then read in the next cycle
     - -3.30 (overlap, not issued)
   * - write, deselect cycle, read
     - 3.37
   * - read, then write in the next cycle
     - 0.27

The transfers between the sram clock and the capture clock are not timed
by nextpnr. Each is counted from the clock to output of its flop (0.395 ns)
or of the IREG (0.364 ns) through the routed net to the setup of the I/O
cell (0.113 ns for OREG, 0.155 ns for TSREG) or of the sram flop
(0.232 ns), and is held against the capture delay or the rest of the
period, less the 0.35 ns between the two clocks. The worst case of every
seed is given below.

.. list-table:: SRAM transfers inside the FPGA, commit b2dbabf
   :header-rows: 1

   * - Seed
     - sram flop to DQ cell (ns)
     - DQ cell to sram flop (ns)
   * - 1
     - 3.32
     - 1.86
   * - 2
     - 3.28
     - 1.89
   * - 3
     - 3.21
     - 1.74
   * - 4
     - 3.21
     - 1.72
   * - bound
     - 3.82
     - 2.15
   * - margin, worst seed
     - 0.50
     - 0.26

Each budget above holds for a range of capture delays. The ranges and
their overlap are given below.

.. list-table:: Capture delay window
   :header-rows: 1

   * - Budget
     - From (ns)
     - To (ns)
   * - read capture
     - 2.04
     - 5.24
   * - write data
     - 1.00
     - 4.41
   * - read, then write
     - 3.90
     -
   * - transfers inside the FPGA, worst seed
     - 3.67
     - 4.43
   * - all
     - 3.90
     - 4.41

The capture delay of 4.167 ns lies in the window, 0.27 ns above its lower
end and 0.24 ns below its upper end. One step of 0.167 ns either way stays
inside, so SRAM_CAPTURE_STEPS keeps its value of 25 and READ_LATENCY its
value of 5. Every SRAM margin is positive.

RGMII I/O timing
----------------

Transmit data leaves ODDRX1F cells on eth_tx, and TXC leaves an ODDRX1F on
the TXC clock, 90 degrees (2.0 ns) later, so each TXC edge falls in the
middle of its data half. The PHY must have its transmit clock delay
disabled. Receive data enters IDDRX1F cells on RXC, each behind a DELAYF in
SCLK_CENTERED mode, and the PHY must have its receive clock delay enabled.
The transmit budget at the PHY pins is given below for each half cycle.

.. list-table:: RGMII transmit at the PHY
   :header-rows: 1

   * - Item
     - Setup (ns)
     - Hold (ns)
   * - TXC edge after the data change
     - 2.00
     - 2.00
   * - TXC path less data path, ODDRX1F and buffer
     - -0.03
     - -0.03
   * - PLL phase error between CLKOS2 and CLKOS3
     - -0.10
     - -0.10
   * - PLL jitter
     - -0.10
     - -0.10
   * - skew between the eth_tx and TXC clock nets
     - -0.15
     - -0.15
   * - duty-cycle distortion of the DDR output
     - -0.20
     - -0.20
   * - board trace mismatch
     - -0.05
     - -0.05
   * - PHY setup and hold
     - -1.00
     - -1.00
   * - margin
     - 0.37
     - 0.37

SCLK_CENTERED stands for the delay that matches the insertion delay of the
RXC clock tree, for which nextpnr sets 39 taps (0.975 ns). nextpnr takes an
explicit DEL_VALUE over the delay of the mode, however, and read_slang
passes DEL_VALUE 0 to every DELAYF, so the inputs of the routed 16ab00f had
no delay (every DEL_VALUE word of its tw_top.config is 0). A one-cell design
placed through read_slang shows 0 taps without the value and 39 with it.
tw_eth_rgmii sets DEL_VALUE 39 explicitly, and the five inputs of every
seed of b2dbabf have 39 taps. The clock tree itself is in neither the SDF
nor the database, so it is taken as the 39 taps, within 0.35 ns. The
receive budget at the IDDRX1F is given below for the 0 taps of 16ab00f and
the 39 taps of b2dbabf, both with the PHY's receive delay on.

.. list-table:: RGMII receive at the FPGA
   :header-rows: 1

   * - Item
     - 0 taps, setup (ns)
     - 0 taps, hold (ns)
     - 39 taps, setup (ns)
     - 39 taps, hold (ns)
   * - data valid around RXC at the PHY
     - 1.20
     - 1.20
     - 1.20
     - 1.20
   * - board trace mismatch
     - -0.05
     - -0.05
     - -0.05
     - -0.05
   * - input buffers, RXC against data
     - -0.05
     - -0.05
     - -0.05
     - -0.05
   * - RXC tree insertion less DELAYF delay
     - 0.98
     - -0.98
     - 0.00
     - 0.00
   * - mismatch of the two
     - -0.35
     - -0.35
     - -0.35
     - -0.35
   * - IDDRX1F setup, hold
     - -0.31
     - -0.20
     - -0.31
     - -0.20
   * - margin
     - 1.42
     - -0.42
     - 0.45
     - 0.55

Without the PHY's receive delay the data changes within 0.50 ns of the RXC
edge, and the margins with 39 taps fall to -1.26 ns and -1.15 ns. A DELAYF
could shift the data by 2.0 ns more (80 taps beyond the 39), but the
IDDRX1F would then pair the falling half of one cycle with the rising half
of the next, which the RTL does not handle. The register paths behind the
cells are timed by nextpnr in their own clocks, and their routed worst case
is given below.

.. list-table:: RGMII transfers inside the FPGA, commit b2dbabf
   :header-rows: 1

   * - Transfer
     - Worst (ns)
     - Bound (ns)
   * - eth_tx flop to ODDRX1F
     - 2.21
     - 8.00
   * - IDDRX1F to eth_rx flop
     - 1.91
     - 8.00

Every RGMII margin of the routed b2dbabf is positive. The 0 receive taps of
the routed 16ab00f gave a hold margin of -0.42 ns.

Link I/O timing
---------------

Each lane of a link enters an IDDRX2F behind its own DELAYF. The forwarded
300 MHz clock drives the edge clock through ECLKSYNCB, both of its edges
sample, and CLKDIVF divides it into the 150 MHz link clock. Training
steps every lane's DELAYF until the lane is centred in its own eye (section
"Training"), so every static delay is taken out, whether it lies in the
board, the input buffers, the DELAYF insertion or the edge clock tree. Skew
between pairs is taken out by the taps, the bit slip and the lane delays,
up to the bound of doc/interface.rst ("Link at the pins"). What remains is
the eye of each lane against the capture window, given below per bit.

.. list-table:: Link eye at each IDDRX2F
   :header-rows: 1

   * - Item
     - Width (ns)
   * - bit time at 600 Mb/s
     - 1.667
   * - IDDRX2F setup and hold on ECLK
     - -0.382
   * - transmitter data jitter
     - -0.150
   * - forwarded clock jitter
     - -0.100
   * - forwarded clock duty cycle, both edges sample
     - -0.100
   * - channel
     - -0.050
   * - centring error, one tap
     - -0.025
   * - drift after training
     - -0.100
   * - margin, split evenly around the sampling point
     - 0.760

Training sees an eye of 0.885 ns, about 35 taps. The checks on the tap
search and on the clocking are given below, and none of their margins is
negative.

.. list-table:: Link training and clocking
   :header-rows: 1

   * - Check
     - Value
     - Bound
     - Margin
   * - tap range against one bit time plus an eye without jitter
     - 3.175 ns
     - 2.951 ns
     - 0.224 ns
   * - edge clock half period, less duty cycle, against the ECLK pulse width
     - 1.617 ns
     - 1.250 ns
     - 0.367 ns
   * - shortest data pulse against the LVDS buffer pulse width
     - 1.467 ns
     - 1.250 ns
     - 0.217 ns
   * - passing run that drift and centring need, against MINIMUM_EYE
     - 10 taps
     - 10 taps
     - 0 taps
   * - IDDRX2F to link flop, routed worst case
     - 2.653 ns
     - 6.667 ns
     - 4.014 ns

The tap range holds a whole eye only for a tap step of 23.2 ps or more, so
the assumed 25 ps leaves 7 %. With a smaller step the longest passing run
can be an eye cut off by either end of the search, and the lane is then
centred off the middle of its eye. A lane that drifts by 0.10 ns and is
centred within one tap needs a passing run of 2 x (0.100 + 0.025) ns, or
10 taps, so training accepts no shorter run (MINIMUM_EYE of tw_link_train
is 10). The bound has no spare tap, and a lane whose eye is below 10 taps
is retrained rather than used. The six scenarios of the link receiver
testbench train and pass with it, but their lanes find passing runs of 60
to 62 taps, so no test brings a lane near the threshold.

Figures of the specification
----------------------------

The figures of the specification were recomputed as listed below. None of
them contradicts another, and each is kept as written.

.. list-table:: Checked figures
   :header-rows: 1
   :widths: 30 42 28

   * - Figure
     - Arithmetic
     - Result
   * - Unit totals of 53,500 LUTs, 146 RAMs, 110 multipliers
     - sums of count x each over the nine rows
     - agree
   * - 1.61 Gb/s of payload on 2.4 Gb/s
     - 3,584 x 32 x 14,000 = 1.606 Gb/s, 4 x 600 Mb/s = 2.4 Gb/s
     - agree
   * - 57.3 MS/s with about 35 % headroom at 90 MHz
     - 4,096 x 14,000 = 57.34 MS/s, 1 - 57.34 / 90 = 36.3 %
     - agree, with headroom taken as the idle share of the clock. Taken as
       spare capacity over load it would be 57 %
   * - 115 MS/s for both polarizations
     - 2 x 57.34 = 114.7 MS/s
     - agree, carried by two compressors
   * - About 97 M accesses against 105 M
     - 43.0 + 43.0 + 11.0 = 97.0, 150 x 0.70 = 105.0
     - agree. The 11.0 holds only because the grid envelope limits the
       mosaic traffic, which reaches 43 M/s for 64-echo bursts on the grid
       of a 256-echo burst
   * - Two frames and the accumulator in 2M words
     - 2 x 786,432 + 524,288 = 2,097,152
     - agree
   * - About 180 of the 205 user I/O
     - the pin plan uses 170, 10 fewer, with both side pairs full
     - the specification's 205 is kept, and the plan lies within its
       estimate
   * - Link domains of 150 MHz from 600 Mb/s geared by four
     - 600 / 4 = 150
     - agree
   * - Image lines under 200 Mb/s
     - at most 88.0 Mb/s of pixels for both polarizations
     - agree
