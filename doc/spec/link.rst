.. ============================================================================
.. link.rst : LVDS link receiver
.. ============================================================================

Link receiver
=============

Each polarization has one receiver (``tw_link_rx``). It takes the four data
lanes and the forwarded 300 MHz clock of one link, centres every lane in its
eye, aligns and deskews the lanes, checks each frame of section "Link format"
and passes the good echoes to the range compressor as the echo stream of
section "Echo stream". An echo is written into a 4,096 x 36 FIFO as it
arrives and is committed to the dp side only after its CRC has passed, so the
compressor never sees part of a bad or cut echo.

The receiver has two clock domains. The link domain runs at 150 MHz on the
forwarded clock after ECLKSYNCB and CLKDIVF, and holds training, framing and
the write side of the FIFO. The dp domain (90 MHz) holds the read side, the
echo stream, the status counters and the clock start sequence. The divided
link clock leaves the unit as ``link_clock``, and ``link_reset_n`` is
expected synchronous to it.

Ports
-----

The ports of ``tw_link_rx`` are listed below. The echo stream follows the
stream rules of section "Unit boundaries".

.. list-table:: Link receiver ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Domain
     - Meaning
   * - forwarded_clock
     - in
     - 1
     - pad
     - forwarded clock, LVDS, on a PCLK pin
   * - lane_pads
     - in
     - 4
     - pad
     - data lanes 0 to 3, LVDS
   * - link_clock
     - out
     - 1
     - link
     - divided 150 MHz clock, for the reset generator
   * - link_reset_n
     - in
     - 1
     - link
     - link domain reset, low active
   * - dp_clock, dp_reset_n
     - in
     - 1, 1
     - dp
     - dp clock and its reset, low active
   * - echo_valid, echo_ready
     - out, in
     - 1, 1
     - dp
     - echo stream handshake
   * - echo_data
     - out
     - 32
     - dp
     - I in bits 31:16, Q in bits 15:0
   * - echo_first, echo_last
     - out
     - 1, 1
     - dp
     - sample 0 and sample 3,583 of the echo
   * - echo_header
     - out
     - 64
     - dp
     - header words 0 to 3, word 0 in bits 63:48, valid with echo_first
   * - echo_fail
     - out
     - 1
     - dp
     - one pulse per failed echo, in stream order
   * - echo_fail_subswath, echo_fail_burst
     - out
     - 2, 12
     - dp
     - subswath and burst of the last good echo, valid with echo_fail
   * - echo_abort
     - out
     - 1
     - dp
     - the echo in progress will not be completed
   * - status_trained
     - out
     - 1
     - dp
     - training complete and the forwarded clock running, see "Trained flag"
   * - status_lane_delay
     - out
     - 4 x 7
     - dp
     - DELAYF tap of each lane, lane 0 in bits 6:0
   * - status_echoes
     - out
     - 16
     - dp
     - committed echoes, wrapping
   * - status_crc_errors
     - out
     - 16
     - dp
     - frames dropped for a CRC error, wrapping
   * - status_drops
     - out
     - 16
     - dp
     - good frames dropped for lack of FIFO space or by a flush, wrapping
   * - status_link_losses
     - out
     - 16
     - dp
     - link losses of every cause, wrapping

The counters are cleared by the dp reset only, so a link loss or a link
reset does not clear them.

Clocking
--------

The forwarded clock drives ECLKSYNCB as the edge clock of the four IDDRX2F
cells, and CLKDIVF divides it by two into the link clock. A start sequence
in the dp domain holds CLKDIVF and IDDRX2F in reset and the edge clock
stopped for 16 dp clocks, releases the resets, and starts the edge clock 16
dp clocks later. The sequence runs from configuration and is not reset by
``dp_reset_n``, because restarting the link clock would disturb the link
domain.

A watchdog in the dp domain follows a heartbeat that the link domain toggles
every eight link clocks. When the heartbeat stays still for 64 dp clocks
(711 ns), the forwarded clock is declared stopped, a link loss is counted and
the start sequence is run again until the heartbeat returns. The link domain
is held in restart until four heartbeat edges have been seen.

Training
--------

Training runs after every reset and every link loss, on the idle word 0xFF00,
which shows 1100 on every lane. It uses the idle gaps between frames and
needs no action from the transmitter. Its steps are given below.

.. list-table:: Training steps
   :header-rows: 1

   * - Step
     - Action
   * - Tap search
     - All lanes start at tap 0 and step together through taps 0 to 127. At
       each tap the lane passes when 16 words, taken 8 clocks after the step,
       are equal and are a rotation of 1100.
   * - Centring
     - Each lane goes back to tap 0 and steps to the middle of its longest
       run of passing taps. A run shorter than 10 taps on any lane restarts the
       search.
   * - Word alignment
     - For each lane the bit slip (0 to 3) that shows 1100 is chosen, and 16
       words must then read 1100 on every lane.
   * - Deskew
     - After 16 idle words on every lane, the receiver waits for the first
       sync word. Each lane is delayed by 0 to 3 words so that its part of
       0x1ACF meets those of the other lanes, and that first frame is kept.

A check at which every lane fails is taken as a frame passing through the
idle pattern, because the lane skews spread the eye edges. Such a check is
repeated after 128 clocks, up to 64 times, which spans more than one frame.
The tap step of DELAYF is taken as 25 ps (assumed), so the search covers
3.2 ns, or 1.9 bit times, and always contains one whole eye.

A lane departs when it leaves the idle pattern, and it must depart with its
nibble of sync 0. The deskew decision is registered in the link clock after
the last lane departs, and the lane delays are set and the trained flag
raised one clock later, so the first sync word reaches the framer three link
clocks after the last lane's sync nibble enters the lane history. A lane
that departs with another nibble, or more than three words ahead of the last
lane, sends the receiver back to wait for 16 idle words and the next sync
word.

Word alignment is done in the fabric on a window of two successive IDDRX2F
words. ALIGNWD of IDDRX2F and CLKDIVF is tied low.

Framing
-------

The framer follows the link format. Between frames every word must be the
idle word or sync 0, and sync 0 must be followed by sync 1. Any other word is
a framing error, after which the framer waits for 16 idle words before it
looks for sync again. The CRC is computed one word per clock over the four
header words and the 7,168 payload words, and is compared with the two CRC
words. A good frame is committed two clocks after its last CRC word. The
framer does not need an idle word after a frame, and a sync word right after
the CRC starts the next frame.

A bad frame is discarded and counted, and a fail entry is written into the
FIFO after it. The entry holds the number of failed frames and the subswath
and burst of the last good frame, and the read side turns it into that many
``echo_fail`` pulses, after the echoes committed before it. A frame that
starts while a fail entry is still waiting for space is dropped as well.

Echo FIFO
---------

The FIFO holds 4,096 entries of 36 bits. Its entries are given below.

.. list-table:: FIFO entries
   :header-rows: 1

   * - Bits 35:34
     - Bit 32
     - Bits 31:0
     - Entry
   * - 01
     - 0
     - header words 0 and 1, then words 2 and 3
     - header, two per echo
   * - 00
     - last sample
     - I in 31:16, Q in 15:0
     - sample
   * - 10
     - 0
     - count in 31:24, subswath in 13:12, burst in 11:0
     - fail

Bit 33 is zero. One echo takes 3,586 entries, which leaves 510 free. A frame
lasts 7,176 link clocks (47.84 us) and writes its samples at 75 M entries/s.
At 14 kHz the next frame starts 3,538 link clocks (23.6 us) after a commit,
and at the end of that frame the FIFO would hold 7,172 entries if nothing had
been read. With 4,094 usable entries the compressor must take at least 3,078
entries in the 71.43 us echo period, an average of 43.1 M entries/s or 48 %
of dp clocks. A frame that finds the FIFO full is dropped and counted in
``status_drops``.

The write side keeps a write pointer and a commit pointer. Only the commit
pointer is passed to the read side, in gray code through two flops, so
entries of a frame in progress are never visible. A commit publishes every
entry written so far, and a discard returns the write pointer to the commit
pointer. The full flag is registered from pointers one clock old and blocks
two entries early, so 4,094 entries are usable. On the read side the block
RAM output is copied into a fabric register before the stream logic sees it.

The FIFO module (``tw_async_fifo``) is generic in width and depth and is
meant for reuse. A user that needs no commit ties ``write_commit`` high and
``write_discard`` low. Both of its reset inputs are active low and must be
synchronous to their clocks in assertion as well as release (for example
through ``tw_sync``), because they gate the ports directly. The receiver
passes its resets through two flops before they reach the FIFO.

Resets and link loss
--------------------

A link loss restarts training and framing and discards the uncommitted
entries, and nothing else. Committed echoes drain to the compressor as usual,
even while the forwarded clock is stopped, so the range transform never sees
a cut echo. The causes of a link loss are given below.

.. list-table:: Link loss causes
   :header-rows: 1

   * - Cause
     - Detection
   * - Forwarded clock stopped
     - no heartbeat edge for 64 dp clocks
   * - Framing errors
     - 4 framing errors without a good frame in between
   * - Training lost
     - 8,192 words after a framing error without 16 idle words in a row

Trained flag
------------

``status_trained`` is the trained flag of the link domain taken into dp
through two flops, with two corrections made in dp. A stopped forwarded
clock also stops the link domain, so its trained flag keeps the value that
it had when the clock stopped. The flag is therefore taken as stale from the
clock loss until the synchronized flag has been seen low, which the restart
of the link domain ensures once the clock runs again. A stale flag counts as
low. The fall of ``status_trained`` is further held until no committed entry
is left in the FIFO, because burst timing takes the fall as the point of the
loss and closes the open burst at the next echo boundary. Echoes committed
before the loss are therefore passed on as echoes of their burst. The rise
is not held. The rules are given below, in order of priority.

.. list-table:: status_trained in each dp clock
   :header-rows: 1

   * - Condition
     - status_trained
   * - dp reset
     - 0, and the stale flag is cleared
   * - synchronized trained high, not stale, clock not lost
     - 1
   * - otherwise, no committed entry readable
     - 0
   * - otherwise
     - unchanged

With the clock stopped for good, STATUS shows the link untrained after the
711 ns of the watchdog and the time that the compressor takes for the one
committed echo that the FIFO can still hold (about 40 us).

A reset of either side flushes the whole FIFO. The two pointers are cleared
together by a handshake, so a reset of one side can never leave a pointer
mid-range against a cleared one. The handshake runs as follows.

#. A reset of the write side, or a request from the read side, blocks the
   write port and raises ``flush_request``.
#. The read side sees the request, closes its port, clears its pointer and
   raises its acknowledge.
#. The write side sees the acknowledge, clears its pointers, waits until the
   synchronized read pointer reads zero and its own reset has ended, and
   lowers the request.
#. The read side waits until the synchronized commit pointer reads zero and
   lowers the acknowledge. The write side reopens when it sees the
   acknowledge fall.

A reset of the read side raises a request that the write side serves with the
same sequence, and the read port stays closed until a flush that started
after the reset has ended. Neither reset clears a pointer directly, and both
resets are synchronous to their clocks, so nothing in the FIFO changes
between clock edges. A pointer only moves to zero while the other port is closed, and a
synchronized pointer that reads zero has settled, because every bit of it can
only move toward zero.

While its side is in reset or a flush runs, a port accepts nothing.
``echo_valid`` is also masked by ``dp_reset_n`` directly, because the reset
synchronizer takes two clocks. The flush needs both clocks. While the
forwarded clock is stopped a dp reset leaves the read port closed, and a link
reset leaves committed echoes readable, until the clock returns.

An echo cut by a link reset is ended with one ``echo_abort`` pulse, and the
next echo starts with ``echo_first``. A dp reset resets the compressor as
well, so it sends no abort. ``echo_valid`` may fall with ``echo_ready``
low only in that case or in reset.

Clock crossings
---------------

Every crossing of the receiver is listed below. nextpnr does not time paths
between clocks. In the routed whole design (runs/pnr.md, attempt 10) every
net between a link clock and dp_clock stayed below 3.2 ns on four seeds,
within the smallest bound of the table (6.67 ns).

.. list-table:: Clock crossings
   :header-rows: 1

   * - Signal
     - From
     - To
     - Method
   * - commit pointer, 13 bits
     - link
     - dp
     - gray code, two flops
   * - read pointer, 13 bits
     - dp
     - link
     - gray code, two flops
   * - flush_request
     - link
     - dp
     - level, two flops, four-phase handshake
   * - read request and acknowledge
     - dp
     - link
     - level, two flops, four-phase handshake
   * - echo, CRC error, drop and loss events
     - link
     - dp
     - stretched to 8 link clocks, two flops, counted on the rising edge
   * - trained
     - link
     - dp
     - level, two flops
   * - lane delays, 28 bits
     - link
     - dp
     - taken while synchronized trained is high
   * - heartbeat
     - link
     - dp
     - toggle every 8 link clocks, two flops
   * - clock lost
     - dp
     - link
     - level, two flops
   * - link_reset_n, dp_reset_n
     - reset generator
     - link, dp
     - two flops each
   * - start sequence (STOP, RST)
     - dp
     - ECLKSYNCB, CLKDIVF, IDDRX2F
     - asynchronous primitive inputs

Events of one kind are at least one frame apart, far more than the 16 link
clocks that the stretch needs. The lane delays change only during centring,
thousands of clocks away from either edge of ``trained``.

Verification
------------

The testbench (``tb/link/tw_link_rx_tb.sv``, run by ``tests/test_link.py``
under Verilator) drives the pads from a transmitter model at 600 Mb/s with
lane skews of 90 to 1,310 ps, 30 ps of random jitter per edge and the
forwarded clock 370 ppm away from the dp clock. It sends frames from
``model.link.encode_frame`` with idle gaps of 3,538 words and checks every
delivered echo bit for bit against its frame, by echo number, in increasing
order. Each frame that was sent whole, after training, away from every
disturbance and without an injected error must be delivered. The scenarios
are given below.

.. list-table:: Testbench scenarios
   :header-rows: 1

   * - Scenario
     - Disturbance
     - Further checks
   * - 1
     - one payload bit flipped in frame 3
     - frame 3 never delivered, one CRC error, one echo_fail with the last
       good header, no link loss
   * - 2
     - forwarded clock stopped for 5 us in the middle of frame 3
     - one link loss, retraining, later frames delivered
   * - 3
     - forwarded clock stopped while frame 2 is being read
     - frame 2 delivered whole, one link loss
   * - 4
     - link reset alone, in the middle of frame 2 and of a read
     - cut echo ended by echo_abort, no stale entry, later frames delivered
   * - 5
     - dp reset alone, in the middle of frame 2 and of a read
     - no transfer in reset, later frames delivered
   * - 6
     - sync word broken in frames 2 to 5
     - one link loss, no echo_fail, later frames delivered
   * - 7
     - forwarded clock stopped for good while frame 2 is being read
     - frame 2 delivered whole, one link loss, ``status_trained`` low within
       100 us and to the end, never falling while a committed entry is
       readable

In every scenario the consumer holds ``echo_ready`` high for the first eight
cycles after either reset ends, and the stream rule is checked on every
cycle. The FIFO has its own testbench (``tb/link/tw_async_fifo_tb.sv``,
Icarus) with a depth of 16, random resets of either side or both, write
clock stops, random clock ratios with either clock the faster, and a full
FIFO. A scoreboard follows commits, discards
and flushes, and every read must return the oldest committed entry.

Training must absorb a lane that arrives up to 11.5 bit times (19.2 ns)
after another, at any phase of the lanes against the link clock. The deskew
takes lanes up to three words apart after word alignment, but the delays
chosen in centring move the sampled bits of each lane, so the bound is the
largest skew that ``tb/link/skew_sweep.py`` found to pass at every phase. The
sweep runs scenario 1 with lane 3 delayed on lane 1 in quarter bits and all
lanes shifted together over one word, and at the worst phase the first
failure was at 11.75 bits. Lanes that are all in phase within a tap fail the
tap check together at every eye edge, so each edge tap is retried, and
training then takes longer than the 150 us that the testbench waits.

A structural test synthesizes the training logic alone with the flow's
mapping and requires that no deskew flag (departed, age, sync_miss,
lane_idle) reaches the timer or the state, and that no register is more
than four LUT levels deep. The testbench checks on every link clock that the
training flags registered a clock ahead (all_idle, none_passed, run_empty)
match their sources where the sequence reads them, and that the deskew is
never decided before every lane has departed.

Contract notes
--------------

The echo stream of section "Echo stream" does not name the ports that carry
the fail fields, nor a way to end an echo that a reset has cut. The ports
``echo_fail_subswath``, ``echo_fail_burst`` and ``echo_abort`` above fill
both gaps. On ``echo_abort`` the chain completes the partial echo with zero
samples (``tw_echo_complete``) before the burst timing unit and the
compressor see it, and flags every zero sample with ``echo_abort`` on its
side. The compressor turns such an echo into a zero echo at its echo index,
the same as a failed echo, and the chain counts it as replaced in its
burst's lines when its last sample reaches the compressor. An echo that
burst timing drops is not counted.

A flush takes back a sample that is offered but not taken one clock before
the abort pulse, and for a first sample the reader sends no abort at all.
Burst timing may already have decided on the echo's header. The chain
therefore completes an echo from the clock in which an offered sample is
withdrawn, from sample 0 with the offered header when it was the first
sample. The stream towards burst timing and the compressor thus keeps
``echo_valid`` high from every offer until its transfer, also across a link
reset, and a withdrawn sample stays offered as a zero.
