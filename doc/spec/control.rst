.. ============================================================================
.. control.rst : register file, burst timing and centroid estimator
.. ============================================================================

Control and burst timing
========================

The control block is made of three units in the dp domain. ``tw_control``
holds the register file of section "Register map" on the register bus,
stages and commits the geometry and the grid with the envelope check of
section "Grid envelope", and keeps the status, error flags and counters.
Each chain has its own ``tw_burst_timing``, which sits between the echo FIFO
of its link and its range compressor, computes the burst descriptor at the
first committed echo of every burst, follows the burst schedule of every
subswath and declares missing bursts. Each chain also has its own
``tw_doppler``, which taps the column stream and keeps the centroid in use
for every range block. The active geometry and grid are held in one block
RAM per chain, written by ``tw_control`` and read by that chain alone, so
the descriptor path of one chain never waits for the other.

The functions ``model.geometry.envelope_problems``, ``model.chain.open_burst``,
``model.geometry.window_lines`` and ``model.azimuth.estimate_centroids`` are
the executable form of the values that these units compute, and the
testbenches compare the RTL with them bit for bit.

Register file
-------------

A request on the register bus is held until it completes, because the bus
has no ready. The master must wait for ``register_done`` before its next
request. The completion times are listed below, counted in dp clocks from
the clock in which ``register_request`` is high.

.. list-table:: Register access times
   :header-rows: 1

   * - Access
     - Clocks to register_done
   * - Control, status and RING_PEAK registers
     - 4
   * - Event counters
     - 5 to 20
   * - Geometry and grid words, staged or active
     - 4 for a write, 6 for a read
   * - Grid commit, checked
     - at most 310
   * - Geometry commit, checked
     - at most 380
   * - Replica, weighting and flash regions
     - 5 plus the answer time of the unit, at most 1,028

The replica regions, the weighting and the flash controller are reached
through a forward port. The port carries one request at a time, and a unit
that does not answer within 1,023 clocks ends the access with
``register_error``. The forward port is listed below.

.. list-table:: Forward port of tw_control
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - forward_request
     - 1
     - one-clock request
   * - forward_region
     - 2
     - 0 replica A, 1 replica B, 2 weighting, 3 flash
   * - forward_write, forward_address, forward_write_data
     - 1, 12, 32
     - access within the region
   * - forward_done
     - 1
     - one-clock answer, at least one clock after the request
   * - forward_read_data, forward_error
     - 32, 1
     - valid with forward_done

The outcome of every access that the register map leaves open is given
below. A refused write changes nothing.

.. list-table:: Refused and unchecked accesses
   :header-rows: 1

   * - Access
     - Outcome
     - ERROR bits set
   * - CHAIN_ENABLE sets a bit while no geometry or no grid is active
     - refused
     - none
   * - Replica write while its chain is enabled
     - refused
     - 2
   * - Weighting write while either chain is enabled
     - refused
     - 2
   * - Weighting read
     - refused
     - none
   * - Grid word write while either chain is enabled
     - refused
     - 2
   * - GRID_COMMIT while either chain is enabled
     - refused, no check is run
     - 1 and 2
   * - GEOMETRY_COMMIT while no grid is active
     - accepted without the check
     - none
   * - GRID_COMMIT while no geometry is active
     - accepted if P is nonzero, else refused with ENVELOPE bit 10
     - 1 when refused
   * - Write to a read-only register or to the active copies
     - refused
     - none
   * - Read or write of an unmapped address
     - refused
     - 3
   * - Read of a write-only register (SOFT_RESET excepted)
     - reads zero
     - none

The status and event inputs of ``tw_control`` are listed below. Every event
is a one-clock pulse in dp, and bit 0 belongs to chain A.

.. list-table:: Status and event inputs of tw_control
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - domain_reset
     - 6
     - the resets of link A, link B, chain A, chain B, SRAM A and SRAM B,
       taken through two flip-flops
   * - link_trained, sram_ready
     - 2, 2
     - levels for STATUS, taken through two flip-flops
   * - link_lost, ring_overflow
     - 2, 2
     - events for ERROR bits 4 to 7. ring_overflow marks a frame that the
       link receiver dropped at a full echo FIFO, not an overflow of the
       echo ring
   * - echo_committed, crc_failed, burst_focused, burst_missing, line_sent,
       mosaic_access
     - 2 each
     - events for the counters
   * - sram_accesses
     - 2 x 2
     - SRAM accesses of each chain in the clock, 0 to 3
   * - ring_rows
     - 2 x 10
     - echo ring rows in use (512 less the corner turn's free_rows), for
       RING_PEAK

The 14 event counters are kept in LUT RAM, one entry per counter. Every
entry is read once in 16 clocks, and the events that arrived since its last
turn are added and written back in the next clock. They wait in a pending
count of 6 bits for the SRAM accesses and 4 bits for the other events. A
counter read waits for the entry's turn and returns every event up to that
turn, so the value can include events that arrived up to 16 clocks after
the request. The two RING_PEAK values are kept in flip-flops, because a
peak that lasts one clock must not be missed.

An ERROR bit that is set by an event in the same clock in which the host
clears it stays set, so no event is lost. SOFT_RESET bit n reads 1 while the
reset of its domain is asserted, as seen through two flip-flops in dp.
STATUS bit 2 (3) reads 1 while CHAIN_ENABLE bit 0 (1) is set and chain A
(B) is out of reset.

Geometry and grid commit
------------------------

The staged and active sets are held in one block RAM of 256 words, the
staged words at 0x00 and the active words at 0x80, with the words of a
subswath and the shared words at the offsets of the staging registers. The
grid words are kept at offsets 0x43 (origin, low word), 0x44 (origin, high
half) and 0x45 (pitch). Only the PRF, the pitch, the version and the active
flags are held in flip-flops as well, because the chains and the mosaic use
them in every clock.

Each chain has a copy of the active set in a block RAM of its own, with two
banks of 128 words at the same offsets and the version at offset 0x4F. The
output geometry_bank names the active bank. An accepted geometry commit
copies the staged words into the readable active half and into the idle
bank of both chain copies, one word a clock, and flips geometry_bank on the
clock in which the version is written. The grid words of the new bank are
copied from the active half, so both banks always hold the active grid. A
commit that the check refuses writes nothing.

A copy never writes a bank that a chain is reading. A chain latches
geometry_bank on its decision edge and raises geometry_reading on the same
edge, with the latched bank in bit 7 of its read address. A geometry copy
starts only while no chain reads the idle bank, and waits otherwise. This
is enough because a chain that starts to read while a copy runs latches the
active bank, and the banks change roles only at the end of a copy. The wait
is at most the 20 clocks of one chain read. A grid commit is accepted only
while both chains are disabled. It waits until no chain reads at all and
then writes its three words into both banks. In simulation ``tw_control``
stops with an error on any write into a bank that a chain is reading.

The ports of the chain copies are listed below. Bit 0 of each two-bit signal
and the first word of each pair belong to chain A.

.. list-table:: Active geometry ports of tw_control
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - geometry_active, grid_active
     - 1, 1
     - a geometry set and a grid are active
   * - geometry_bank
     - 1
     - active bank of both chain copies
   * - geometry_prf, grid_pitch
     - 16, 32
     - PRF and pitch of the active set
   * - geometry_reading
     - 2
     - a chain reads its copy, with the bank in bit 7 of its address
   * - geometry_address
     - 2 x 8
     - bank and word of each chain's read
   * - geometry_data
     - 2 x 32
     - word read, two clocks after its address

The check is sequential. It reads its operands from the block RAM, the
staged half for a geometry commit and the active half for a grid commit,
and the pitch from the other half, so no wide multiplexer selects between
the two sets. It takes one subswath at a time and forms 42 P and both sides
of the mosaic rate limit with one shift-and-add multiplier, as exact
integers of up to 66 bits. A_lo and A_hi are read as 48-bit values, and a
window of 2^32 or more is refused before any product, so the products take
the width in 33 bits. Its verdict and the ENVELOPE bits equal those of
``model.geometry.envelope_problems``, with the model's reasons mapped as
below.

.. list-table:: ENVELOPE bits and the model's reasons
   :header-rows: 1

   * - Bits
     - Reason in the model
   * - 3:0
     - mosaic rate of subswath 0 to 3 above the share
   * - 7:4
     - open lines of subswath 0 to 3 above the 42 slots
   * - 8
     - burst length outside 64 to 256 (its subswath is not checked further)
   * - 9
     - empty line window, or one of 65,536 echoes or wider (its subswath is
       not checked further)
   * - 10
     - zero P, PRF or C (no other bit is set)

Because a geometry commit is checked against the active grid and a grid
commit against the active geometry, a host can meet two pairs that each pass
but do not pass crosswise. A grid of pitch 2^32 - 1 passes with every
geometry whose burst lengths are valid, whose windows are not empty, whose
PRF is at most 56 kHz and whose cycle is below 2,686,976 echoes. The host
moves from one pair to the other by committing that grid first, then the new
geometry, then the new grid.

Burst timing
------------

One ``tw_burst_timing`` serves each chain. Its ports are listed below. The
echo data, echo_first, echo_last and echo_header go from the echo FIFO to the
compressor directly, and the unit gates only the handshake.

.. list-table:: Ports of tw_burst_timing
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - enable, link_up
     - 1, 1
     - CHAIN_ENABLE bit of the chain, and status_trained of the link
       receiver in dp
   * - ring_flush
     - 1
     - the corner turn flushes its ring
   * - geometry_active, geometry_bank, geometry_prf
     - 1, 1, 16
     - active set of tw_control
   * - geometry_reading, geometry_address, geometry_data
     - 1, 8, 32
     - read port into the chain's copy
   * - link_echo_valid, link_echo_ready, echo_first, echo_last, echo_header
     - 1, 1, 1, 1, 64
     - echo stream from the echo FIFO
   * - echo_valid, echo_ready, echo_descriptor, echo_burst_tag
     - 1, 1, 187, 4
     - echo stream to the compressor, with the burst's descriptor and slot
   * - open_valid, open_ready, open_descriptor, open_tag
     - 1, 1, 187, 4
     - slot request to the corner turn
   * - open_defer, open_release
     - 1, 1
     - to the event glue: the open's event waits for skipped bursts, and a
       one-clock pulse when they are declared
   * - close_valid, close_tag, close_drop, close_missing, close_echoes
     - 1, 4, 1, 1, 9
     - end of the burst's echoes to the corner turn, close_missing to the
       event glue only
   * - missing_valid, missing_ready
     - 1, 1
     - missing bursts to the mosaic
   * - burst_record
     - 370
     - record of the burst, valid with open_valid and with missing_valid
   * - echo_committed, burst_refused
     - 1, 1
     - events for the counters

The unit holds the first sample of every echo until it has decided what to
do with the echo. An echo of the open burst passes to the range compressor
two clocks after its first sample is presented, and the first echo of a new
burst passes from the clock after its open handshake. The rules are applied to
every echo in the order below, which is the order of ``model.chain.focus``.

.. list-table:: Echo rules, first match applies
   :header-rows: 1

   * - Condition
     - Action
   * - Chain disabled
     - echo dropped
   * - No geometry active, or waiting after a loss and the echo has no
       first-echo flag
     - echo dropped
   * - Echo of the burst last refused
     - echo dropped
   * - Echo of another burst while a burst is open
     - open burst closed, then the echo is taken as a new burst
   * - Echo of the open burst
     - passed, dropped if its index is N or more
   * - First echo of a new burst whose n_first is off the schedule, or whose
       cycle is below the next expected cycle of its subswath
     - burst refused, its echoes dropped
   * - First echo of a new burst on the schedule
     - burst opened, then the bursts of its subswath skipped on the schedule
       declared missing while the echo passes

The burst closes after an echo with the last-echo flag, or when an echo of
another burst arrives. Its close carries the number of echoes passed to the
compressor.

The descriptor and the burst record are computed from the bank that was
active on the decision edge, the clock edge that ends the cycle after the
first sample of the burst's first echo is presented. A commit whose bank
flip is on that edge or earlier reaches this burst, and a later one reaches
the next burst. As seen by the host, a burst that starts after the commit's
``register_done`` always carries the new set. From the decision edge the
unit reads 19 words of its bank (the 13 words of the subswath, CYCLE,
SCHEDULE_ORIGIN, the version and the three grid words). The line window goes
to two 48-bit registers, and the other words go into a LUT RAM of 32 words,
which also holds the running values and the schedule of the four subswaths. A short program then forms every value of the descriptor and
the record on one 52-bit accumulator and one serial divider. Each program
step takes three clocks (decode, operand, accumulate) and each division 59.
The descriptor fields are computed as follows.

1. n_first = echo number - echo index, modulo 2^32.
2. The cycle k = (n_first - SCHEDULE_ORIGIN - BURST_OFFSET) / C, with a
   34-bit signed numerator. A nonzero remainder refuses the burst.
3. n_c = n_first + n_ctr, modulo 2^32.
4. D_b = rnd(w signed(n_c - n_ref, 32), 28), from a signed shift-and-add
   product that starts at 2^27. The descriptor keeps its low 16 bits.

The divider takes the magnitude of a nonnegative numerator and the ones'
complement (the magnitude less one) of a negative one. For a negative numerator the floor of
n / d is then the complement of the quotient, the ceiling is at most 0 and
is taken as line 0, and n / d is exact when d minus the remainder is 1.

The times of one decision are given below, counted from the decision edge
at a dp clock of 90 MHz.

.. list-table:: Decision times
   :header-rows: 1

   * - Work
     - Clocks
   * - Read of the 19 words
     - 22
   * - First echo, cycle number and place on the schedule
     - 87
   * - Line window, closing line and D_b (three divisions)
     - 215
   * - Open handshake
     - 2
   * - First echo held from its decision edge to its first transfer
     - 327 (328 to 332 measured)
   * - Schedule update after the open, while the first echo passes
     - 21
   * - Each skipped burst declared after the open, while the first echo
       passes
     - 251 (533 and 784 to 787 clocks measured for two and three)
   * - Missing burst declared by the overdue scan, from IDLE to IDLE
     - 265 measured

A burst start holds its first echo only for the work that the open needs.
Skipped bursts are declared after the open, so the hold does not depend on
how many there are. The bound on the hold and on the number of skipped
bursts that one start can declare without holding a later echo is derived
in section "Burst start hold" of the budgets.

The burst record (``burst_info_t`` in ``tw_control_pkg``) carries what later
stages need beyond the descriptor. The unit drives one record for an opened
and for a missing burst alike, valid with open_valid or missing_valid, from
registers that each have a single source. The top level keeps the record of
an opened burst per ring slot next to the corner turn's descriptor table.
The fields are listed below.

.. list-table:: Burst record
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - subswath
     - 2
     - 0 to 3
   * - cycle_number
     - 32
     - k
   * - first_line, last_line
     - 32, 32
     - j_lo and j_hi of section "Line window", j_hi signed
   * - lines
     - 8
     - j_hi - j_lo + 1, zero for an empty window
   * - line_time
     - 48
     - T_{j_lo} - n_c 2^16, also for an empty window
   * - close_line
     - 32
     - lines below it close once this burst is done
   * - pitch
     - 32
     - P of the active grid
   * - host_centroid, rate, near_range, bin_spacing
     - 48, 32, 32, 32
     - the subswath's CENTROID, RATE, NEAR_RANGE and BIN_SPACING
   * - chain_epoch
     - 8
     - as in the descriptor

The focuser's inputs descriptor_first_line, descriptor_lines,
descriptor_line_time, descriptor_pitch, descriptor_scale,
descriptor_near_range and descriptor_spacing are the fields first_line,
lines, line_time, pitch, rate, near_range and bin_spacing of the record.

The window and the closing line are divisions by P with the numerators
below, rounded as in section "Line window". All three are 52-bit signed
values. They are formed one at a time on the accumulator, in the order j_lo,
close_line, j_hi, because the closing numerator is the j_lo numerator plus
C 2^16. The next expected cycle and first echo of each subswath are kept in
the LUT RAM.

.. list-table:: Window numerators
   :header-rows: 1

   * - Value
     - Numerator
     - Rounding
   * - j_lo
     - n_c 2^16 + A_lo - T_0
     - up, then at least 0
   * - j_hi
     - n_c 2^16 + A_hi - T_0
     - down
   * - close_line
     - (n_c + C) 2^16 + A_lo - T_0
     - up, then at least 0

The closing line follows from section "Line closing". Line j closes after
the burst of cycle k when k_last(j) <= k, that is when
T_j < n_c(s, k + 1) 2^16 + A_lo, so exactly the lines below j_lo of the
next burst of the subswath close. ``test_control`` checks this against
``model.geometry.last_cycle_of_line``. The mosaic reads out, in increasing
j, every line below close_line once the burst is done and every earlier
burst of the subswath is done or missing.

Missing bursts
--------------

Every subswath that has had a burst since the chain was enabled has a next
expected cycle and its first echo n_first(s, k). A burst is declared missing
in three cases:

- An echo of a later burst of its subswath opens. The bursts between are
  declared first, in cycle order.
- The link is lost, or the control block is reset, while the burst is
  open. The burst is closed with its rows dropped and close_missing set.
- Its time has passed while no echo of it has opened it.

The time is the echo number estimate. It is set to the echo number of every
committed echo and advances by one every 1 / PRF seconds in between, using
the PRF of the active set and the dp clock rate. While the link is up a
burst is overdue when the estimate reaches n_first + N + 2, so a burst whose
first echoes failed their CRC still opens at its first good echo. While the
link is down it is overdue at n_first + 2. The link counts as down while
link_up is low, which includes a forwarded clock that has stopped for good,
because the link receiver holds its trained flag low from a clock loss until
the link has trained again. Both echo numbers are stored per
subswath when its schedule moves on, with the N of the set that moved it.
Each declaration leaves as a record with missing_valid and takes 265
clocks. A burst start that finds a declaration in progress waits for it.

Bursts that a new burst of the same subswath skipped, and that the scan has
not declared, are declared by the start itself. It opens the burst first
with open_defer high and passes the echo, then declares them one at a time,
updates the schedule and pulses open_release. ``tw_burst_events`` gives the
corner turn its slot at the open, but keeps the open's entry out of the
event order until the release, so the missing bursts reach the mosaic ahead
of the burst that follows them. No other burst is opened or declared before
the release.

A burst lost while open is not sent as a record. ``tw_burst_events`` turns
the entry of its open into the missing event when the close carries
close_missing, in the place that the burst held in the event order, so its
record is the one computed when it opened. A burst dropped because
CHAIN_ENABLE was cleared by the host is closed without close_missing and
leaves no event.

The model declares a burst missing only when a later burst of its subswath
arrives or when its link is lost. The set of missing bursts is the same, and
only the time of the declaration differs. The testbench therefore matches
the missing records in any order, and takes the record of a lost burst from
its open.

After a link loss or at the start of a ring flush the chain waits for an
echo with the first-echo flag, and the chain epoch is incremented. Echoes
decided while the flush lasts are dropped. After a new CHAIN_ENABLE or a
control reset the first good echo opens a burst, with or without the flag,
as in the model. After a chain reset the chain waits for an echo with the
first-echo flag, because the corner turn leaves its reset with a ring flush.
Clearing CHAIN_ENABLE closes the open burst with its rows dropped and
declares nothing. The clear is acted on at the next echo boundary, and it
is remembered until then, so the outcome is the same when CHAIN_ENABLE has
been set again before that boundary.

Doppler-centroid estimator
--------------------------

The ports of ``tw_doppler`` are listed below. The column signals are the
column stream between the corner turn and the focuser, which the unit only
observes.

.. list-table:: Ports of tw_doppler
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - column_valid, column_ready, column_data, column_index,
       column_echo_index, column_first, column_last
     - 1, 1, 36, 12, 9, 1, 1
     - column stream
   * - burst_subswath, burst_epoch, burst_host_centroid
     - 2, 8, 48
     - record of the column's burst, valid with the first sample of column 0
   * - centroid_block, centroid
     - 5, 48
     - lookup of the focuser

``tw_doppler`` forms the lag-one products of section "Doppler-centroid
estimate" from consecutive samples of each column with four multipliers, and
sums them per range block in two 52-bit accumulators. The largest sum,
96 columns of 255 products of at most 2^35 each, stays below 2^50. A
replaced or missing echo arrives as a zero sample, so its products are zero
and no separate skip is needed.

At the end of each block the sums go to a serial angle unit. It shifts both
sums left one bit a clock, in 53 bits, until either magnitude is at least
2^51, which it tests on the signed values. The vector is then taken from
bit 29 up, which equals the shift of the larger magnitude to 23 bits. The
unit folds the left half plane and runs the 24 CORDIC steps, and the shift
of step k is made one bit a clock, so step k takes k + 3 clocks. A block
takes at most 405 clocks, against at least 6,144 clocks between the ends of
two blocks.

The estimates are kept in one block RAM of 4 subswaths by 32 blocks. The
record of the burst (subswath, epoch and host centroid) is taken with the
first sample of column 0. The burst uses the stored estimates of its
subswath when the previous burst of that subswath was read to its last
sample in the same chain epoch, and the host centroid otherwise. That last
sample marks the estimates complete before the angle of block 31 is
written, so a next burst that starts in the following clock uses them. The
estimate of block b is written only after the last sample of block b, when
every column of the block has already looked its centroid up, so the burst
keeps the value that was in use at its start. An empty block keeps the
value that was in use. The focuser's lookup (centroid_block to centroid) is
registered twice, in the block RAM and at the output, with the value valid
two clocks after the block number.

The estimator relies on the columns of every burst being read in increasing
index, from 0 to 3,071, and on no other property of the column stream. The
next burst of a subswath can start its reads in the clock after the previous
one ends, for example after a start or an enable, when the accumulator clear
holds the first burst back until the second is readable, or at full rate
with one subswath. The angle of block b is written within 410 clocks of the
last sample of block b. The next burst of the subswath reads 2,976 columns
of at least 64 samples, at least 190,464 clocks, before it looks block b
up, so it always finds that angle written.

Resets
------

``control_reset`` returns the register file to its reset values. The staged
and active sets, the settings, ERROR, ENVELOPE, the event counters and both
RING_PEAK values are cleared, and the geometry RAM is cleared in the 256
clocks after the release. No request is taken while the reset is asserted.
A request that arrives after it, in the first clock after the reset
included, is held and completes once the RAM is clear, at most 260 clocks
after the release. The reset of a chain clears its ``tw_burst_timing``, its
``tw_doppler`` and its counters, and leaves the other chain and the register
file running.

The chains take DETECT_SHIFT, OUTPUT_OFFSET and the pitch of the active grid
from registers of their own (``chain_shift``, ``chain_offset`` and
``chain_pitch``), which follow the register file while a grid is active and
keep their value otherwise. They have no reset and hold zero after
configuration. Because a control reset clears the grid, these registers keep
the values of the bursts already in the chains until the next grid commit,
while DETECT_SHIFT and OUTPUT_OFFSET read zero. Lines read out after that
commit use the new values.

A control reset while the chains run stops both chains in the way a write of
zero to CHAIN_ENABLE does, except that the open burst is declared missing and
the chains keep their settings. ``tw_burst_timing`` tells the two apart by
the active set, which falls in the same clock as the enable only at a control
reset. The outcome for each part of the design is given below.

.. list-table:: Control reset while the chains run
   :header-rows: 1

   * - Part
     - Outcome
   * - Echo in the range compressor
     - completes, and the chain stops at the echo boundary after it
   * - Open burst
     - closed with its rows dropped and declared missing, so every line in
       its window carries one more missing burst
   * - Bursts already closed
     - focused with their own descriptor and record and summed as usual
   * - Lines whose bursts are all closed or missing
     - read out with the pitch, detection shift and output offset in use at
       the reset, so each equals the line of a run without the reset
   * - Lines that wait for a later burst
     - stay open while the chain is stopped, and leave with the looks they
       have when a burst of the new schedule closes them
   * - Schedule and overdue scan
     - stop with the chain. A burst already overdue was declared before the
       reset, no later burst of the old schedule is declared, and the
       schedule of every subswath starts again from its first burst after
       the restart, with the N of the new set
   * - Echoes while the chain is stopped
     - dropped by ``tw_burst_timing``, so the echo FIFO keeps draining
   * - Centroid estimates
     - not used again, because the chain epoch is incremented. The first
       burst of every subswath after the restart uses the host centroid
   * - Geometry copies of the chains
     - not cleared. No chain reads them while no set is active, and the
       first geometry commit and the first grid commit after the reset write
       every word that a chain reads
   * - Forward port
     - a forwarded access in flight is abandoned and its answer is ignored
   * - Image output
     - the Ethernet block forgets the host, drops lines until the next valid
       command and restarts its packet numbers at zero, so lines that leave
       the mosaic in that time are lost. The line that the reset cut in the
       middle is dropped up to its last pixel, so no short image packet
       leaves

No burst starts until the host has committed a geometry and a grid and has
set CHAIN_ENABLE again. The first good echo after that opens a burst, with
or without its first-echo flag, and the echoes of that burst before it are
counted as replaced.

A control reset aborts a flash operation as given in section "Flash update
path", "Control reset".

``model.chain.focus`` takes a ``ControlReset`` marker at the point of the
reset, with the set that the host commits before the restart. At the marker
the model declares the open burst missing, and every burst whose overdue time
has passed by the echo number of the last good echo, and closes the lines
that these declarations close. It then forgets the schedule and the
estimates. The caller leaves out the echoes that arrive while the chain is
stopped.

Departures from the other sections
----------------------------------

The points below extend or tighten other sections of this specification.

- ``burst_desc_t`` has no field for the cycle number, the line window or the
  host constants. They travel in the burst record of ``tw_control_pkg``,
  which leaves with the descriptor, and the top level keeps it per ring
  slot.
- The overdue time of a burst uses the N of the geometry set with which
  its subswath's schedule last moved on, not the N of the set active when
  the time passes. The two differ only after a commit that changes N while
  the chain runs. A control reset or a cleared CHAIN_ENABLE forgets the
  schedule, so no N of an earlier set is used after the chain is enabled
  again.
- Section "Register map" refuses only GRID_COMMIT while a chain is enabled.
  Here the grid words are refused as well, so a staged grid can never differ
  from the one that a later commit checks.
- A burst whose cycle is below the next expected cycle of its subswath, one
  already declared missing or repeated, is refused. The model has no such
  case and would open the burst again.
- D_b is kept in the descriptor's 16 bits. Echo numbers and grid times must
  not wrap within a run, because the model forms the schedule with integers
  that do not wrap.

Verification
------------

The testbenches in tb/control run in Verilator against vectors that
``tb/control/make_vectors.py`` writes from the model, and
``tests/test_control.py`` runs them. The checks are listed below.

.. list-table:: Control testbench checks
   :header-rows: 1

   * - Testbench
     - Checks
   * - tw_control_tb
     - 11,292 bus operations: map errors, field widths, staging and active
       readback, 191 commits with the model's verdict and ENVELOPE bits
       (each limit met with equality and exceeded by one, and line windows
       across the full 48 bits and around the 2^32 width), a lost commit,
       refusals while enabled, the forward port and its time-out, status,
       software reset pulses, both counter sets and their chain reset. A
       control reset while both chains are enabled and events arrive, with
       a STATUS read in its first clock after, the counters and the register
       file read back as zero and the chain settings held until the next
       grid commit, and a second control reset after a disable.
       The active words are read through both chain copies. Two modelled
       chains read their copies, chain A for 17 clocks (or 1,000 clocks)
       from every bank flip and chain B at random, and the 1,000-clock run
       must make a commit wait
   * - tw_burst_timing_tb
     - the short case with CRC failures at the start and end of bursts, a
       skipped burst, a link loss inside a burst, a ring flush inside a
       burst, a link down for a whole cycle, an off-schedule burst, an echo
       index beyond N and a commit during the run, with and without 30 %
       stalls on every port; every descriptor, record and close, and the
       seven missing bursts. The same
       run again with the grid origin 20 pitches later, so that the first
       windows start below line 0 or hold no line
   * - tw_burst_timing_tb, far set
     - the burst stimulus 200,000 echoes later with every line window moved
       75,000 echoes ahead of its burst centre, so that A_lo and A_hi need
       their upper halves, with and without 30 % stalls
   * - tw_burst_timing_tb, reset set
     - the short case with a skipped burst and a control reset in the
       middle of a burst, echoes sent on while the chain is stopped, and a
       restart in the middle of a later burst with the second set, with and
       without 30 % stalls. The cut burst and the overdue burst are the two
       missing bursts, and the run fails on a time-out if an echo is never
       taken
   * - tw_burst_timing_tb, jump set
     - the short case with no burst sent in cycles 1, 2 and 4 to 6 and the
       echo numbers jumping over the gaps, so that starts must declare two
       and three skipped bursts themselves; 12 opens and closes and 20
       missing bursts, with and without 30 % stalls
   * - tw_burst_timing_tb, all sets
     - no burst's event is queued (at an open without open_defer, or at
       open_release) while a skipped burst of an earlier cycle of its
       subswath is still undeclared
   * - tw_burst_timing_tb, real echoes
     - the short case and the jump set with echoes of 3,584 samples in
       6,428 clocks (``-GECHO_CLOCKS=6428 -GECHO_SAMPLES=3584``); no echo
       held longer than 609 clocks
   * - tw_burst_timing_tb, switch mode
     - a bank flip that reaches the unit two clocks before to three clocks
       after the burst start, with the whole descriptor compared
   * - tw_burst_timing_tb, sparse set
     - the burst stimulus on a grid of 48 echoes with line windows of a
       quarter pitch between two grid lines, so that 11 opens and 6 missing
       bursts hold no line, with and without 30 % stalls
   * - tw_burst_timing_tb, toggle set
     - CHAIN_ENABLE cleared and set again for two clocks while an echo
       passes, while a first echo passes and for one clock between two
       echoes. Each open burst closes with its rows dropped and no
       declaration, and the next echo, without the first-echo flag, opens a
       burst. 19 opens and closes and no missing burst, with and without
       30 % stalls
   * - tw_doppler_tb
     - nine bursts of model range-compressed columns plus a tone per
       block, with replaced echoes, empty blocks, a rejoin and three bursts
       of one subswath in a row, with and without 25 % stalls. Each burst's
       first sample follows the previous burst's last in the next clock, or
       27 clocks (0.3 us) later. The centroid is looked up at every column,
       and no lookup may reach a block whose angle from the previous burst
       of the subswath is not yet written

Each testbench also fails on a vector with one changed digit and on a
missing vector folder, which ``test_control`` checks. ``test_control`` also
undoes each of the three RTL lines of the control reset outcome in a copy
(the held chain settings, the missing declaration of the cut burst and the
drop of echoes while the chain is stopped), and the upper half of A_lo in
the burst timing, and checks that the testbench that covers it fails. ``test_control`` also
builds a copy of ``tw_control`` without the wait for a chain read and
checks that its bank check stops the register testbench. It also builds a
copy of ``tw_burst_timing`` that declares skipped bursts ahead of the open,
as the unit did before, whose jump set fails the hold check with holds of
849 and 1,100 clocks, and a copy with open_defer tied low, which fails the
order check. Two copies of ``tw_doppler`` check its testbench. One marks the
estimates complete at the angle of block 31 and must fail when bursts follow
in the next clock and pass when 1,000 clocks lie between them. The other
never takes block 31 into the angle unit, and the lookup check must report
it. The echo decision of ``tw_burst_timing`` uses comparisons registered a
clock or more ahead, and in simulation the unit stops when one differs from
the comparison that it replaces. Two copies with a stale flag (the burst
length test and the empty-window test) are stopped by that check. The units
were not simulated together with the link receiver, the compressor, the corner turn
or the focuser except in the top-level testbench, and the forward port was
driven by a behavioural responder.
