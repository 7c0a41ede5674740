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
line (26.73 ms against 26.34 ms, 1.5 % longer). At the full-rate runs of
runs/fullrate.md (85.5 M pin accesses/s, 57.0 % of the cycles at N = 256)
the same share adds about 6.5 M/s, for about 61.3 %. At the need of
97.0 M/s it adds 7.4 M/s, so the bus is busy 104.4 M cycles/s (69.6 %) and
the controller runs at 92.9 % under that load, above the specification's
70 % and the design efficiency of 90 %. Charged instead against the 105 M/s
as accesses, the waits would take 7.4 of the 8.0 M/s margin. The figures
for the full-rate runs are scaled from the short case and were not measured
with the change. The worst-case shares of section "SRAM controller" (62.7,
62.7 and 15.7 M/s) still cover every need in the table. The 80.8 % of the
testbench at the full-rate pattern (81.1 % before) counts the idle cycles
of a controller that is waiting for work, so it is not a limit.

Ring slack
----------

The ring holds 512 rows, two bursts of 256 echoes. While burst A is read,
burst B is written, and the first echo of burst C needs a row of A, which is
freed only when the last column of A has been read. The slack is given
below.

.. list-table:: Ring slack behind a 256-echo burst
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Time
     - Derivation
   * - Burst B arrives
     - 18.29 ms
     - 256 echo periods
   * - Burst A is read
     - 17.28 ms
     - 786,432 column reads at 45.5 M/s
   * - Slack
     - 1.00 ms
     - 18.29 - 17.28

The compressor latency shifts both ends. Burst A becomes readable 127 us
after its last echo, and the first row of burst C is written 93 us after its
first echo, one echo period after the end of B. Together these add 0.04 ms to
the slack. Shorter bursts leave more slack, because the ring then holds more
than two bursts, and the 16 burst slots are the limit only for bursts shorter
than 32 echoes.

A burst is read in 67.5 us per echo and arrives in 71.4 us per echo, so the
reader gains 3.9 us per echo on the arrivals. The reading of any burst
therefore ends at most 17.28 ms after it becomes readable, whatever the mix
of burst lengths before it.

Line latency
------------

The specification requires each mosaic line to leave within 50 ms of its
last echo. The last echo of a line is the last echo of the last burst whose
window holds it. The chain of steps from that echo to the end of the line's
last packet is given below for 256-echo bursts at 14 kHz on the densest
accepted grid, which closes up to 31.7 lines per burst.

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
   * - Last column focused
     - 0.01
     - 308 clocks to the spectrum, 21 to the first update and 9 per line
       for 31 lines, from the focuser latencies
   * - Readout of the closed lines
     - 11.7
     - 31.7 lines x 6,144 accesses at the mosaic share of 16.7 M/s
   * - Line out, packetizer and wire
     - 0.06
     - three packets of 8.98 us, each possibly behind one of the other
       polarization
   * - Total
     - 29.2
     - margin 20.8 ms, with the mosaic pipeline not counted

The readout step assumes that the readout has the mosaic share to itself.
The mosaic unit gives readout and new update reads alternate turns, and every
update read is followed by its write-back, so while updates of the next burst
wait the readout gets one access in three. At that rate the readout step
would take 35 ms and the total would pass 50 ms. Whether the grid envelope
keeps the update traffic low enough during a readout has not been derived.
The full-rate runs of runs/fullrate.md stopped before any traffic, so the
line latency has not been measured.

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
     - 1,933
     - 546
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

Interface timing
----------------

The RGMII budgets of section "RGMII I/O timing" leave 0.30 ns (transmit)
and 0.55 ns (receive) on assumed figures. The SRAM I/O budget and the link
I/O budget have not been derived. Until they are, the SRAM capture phase of
4.167 ns and the DELAYF tap step of 25 ps remain assumed values, and the
margin of neither interface is known. The routed transfers between the sram
and capture clocks alone confine the capture delay to 3.0 ns to 5.3 ns
(runs/sram_ooc.md), and 4.167 ns is the centre of that window. The
write-to-read turnaround on DQ is derived with the assumed SRAM and board
figures in section "Bus turnaround".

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
