.. ============================================================================
.. ring.rst : echo ring, corner turn and SRAM controller
.. ============================================================================

Corner turn and SRAM controller
===============================

Each polarization writes its range-compressed echoes as rows into an echo
ring in its own SRAM and reads finished bursts back as columns. The corner
turn (tw_corner_turn) runs in the dp domain and owns the ring. The SRAM
controller (tw_sram_controller) runs in the sram domain, serves three request
queues and drives the SRAM pins. The two meet at the SRAM request ports of
section "Unit boundaries".

Echo ring
---------

The ring holds 512 rows of 3,072 words, words 0 to 1,572,863 of the SRAM.
Range bin b of the echo in ring row r is at word 3,072 r + b. A burst of N
echoes is placed on N consecutive rows (modulo 512) when it opens, and echo
index n goes to row (base + n) mod 512. Bursts are placed and freed in the
same order, so the rows in use always form one contiguous run.

A burst opens whatever the number of free rows. It takes each row when the
first bin of that row is written, and that write waits until every older
burst that held the row has been freed. The corner turn counts ring
positions modulo 2^14 for this. Each slot keeps the position of its first
row, the free position is the first row of the oldest burst not yet freed,
and the row at position p may be written once p + 1 - free position is at
most 512. A bin that must wait stays in the write register with bin_ready
low. The room flag is registered, so the first bin of every row waits one
cycle. The ring can then hold the rows of one burst and of every echo that
arrives while that burst is read, whatever the burst lengths (section "Ring
slack" of the budgets).

Each open burst holds one of 16 slots, and its slot number is the burst tag
that travels with its bins and columns. Slots are used in turn, 0 to 15 and
round again. A slot stores the base row, N, the descriptor, the count of
rows received, the committed count from the close message and the sequence
number of its last row write. These fields are held in LUT RAM with one
write port each. An open therefore does not clear the count of rows
received or the last-write number. It clears a flag of the slot instead,
and the field reads as zero until the slot's first row or first write sets
the flag again. A slot with no write since its open, or since a flush threw
its writes away, does not wait for the retired count.

A mask holds one bit per ring row. The bit is set when the last bin of a row
is written and cleared when the row is freed. A column read of a row whose
bit is clear returns zero, so replaced and missing echoes read as zero. The
burst timing unit opens a burst at its first good echo index, and the rows
of earlier indices simply stay clear. After a reset of the dp side the whole
mask is swept clear (512 cycles) before the first burst opens. A row that no
echo of a burst wrote may still carry the bit of an older burst until that
burst is freed, so a burst is read only once it is the oldest burst in the
ring.

The column reader keeps up to 64 column reads in flight in a response
buffer. The mask and the data and metadata of the buffer are placed in
block RAM, three DP16KD per corner turn. The row-valid bit of each buffer
entry is also kept in LUT RAM, because it selects the zero fill of
column_data in the clock in which the entry is read.

Burst life cycle
----------------

A slot passes through the states below. Every transition is made by the
corner turn itself, from the messages of the burst timing unit, the bin
stream and the retired count of the controller.

.. list-table:: Slot states
   :header-rows: 1

   * - State
     - Entered when
     - Left when
   * - free
     - the last row of the burst is freed
     - an open is accepted
   * - open
     - an open is accepted
     - closed, all committed rows received and all row writes retired (to
       written), or a drop or flush (to dropped)
   * - written
     - see above
     - the column reader starts on the burst
   * - reading
     - the column reader starts on the burst
     - the response of the last column read has returned (to done)
   * - dropped
     - a drop message or a flush
     - closed, all committed rows received and all row writes retired (to done)
   * - done
     - see above
     - its rows are freed, in allocation order

Columns are read in the order in which the bursts opened. Dropped bursts are
skipped. Column r is read for n = 0 to N - 1, then column r + 1, up to column
3,071.

Ring rules
----------

The ring protocol was model-checked before the RTL was written (formal/ring.m,
with its results in runs/murphi_ring.md). The rules below are those that the
model needed. Each of rules 1 to 3, 6 and 7 fails in the model when it is
weakened, and the weakened form is kept in the model as a variant.

1. A slot counts as closed only when its end or drop message has arrived
   and the number of rows received under its tag, kept or discarded, equals
   the committed count in that message. A drop message alone is not enough,
   because committed echoes of a dropped burst still drain through the
   range compressor. If the slot were freed and its tag reused, those rows
   would land in a later burst.
2. A burst becomes readable only when it is closed and its last row write
   has left the controller, which the corner turn learns from the retired
   count. A column read queued at the controller could otherwise be served
   before that write.
3. Rows are freed when the response of the last column read has returned,
   not when that read is issued. A row freed earlier can be given to a new
   burst whose writes overtake the reads still queued.
4. A bin whose tag is neither open nor dropped, and an end or drop message
   for a slot that is not open, or a second one, are protocol errors. They
   set protocol_error and are otherwise ignored.
5. A reset of the sram domain alone restarts both sides of every crossing
   FIFO, discards every request and response in flight and drops every burst
   in the ring (see "Resets"). The burst timing unit drops the burst it has
   open, still sending the committed count, and rejoins at the next burst
   start.
6. A row is written only after every older burst that held it has been
   freed. Otherwise the write lands in a row whose burst is still read.
7. A burst is read only when every older burst has been freed. A row that
   the burst never wrote could otherwise return the data of an older burst
   whose row-valid bit is still set.

Rule 1 has a cost when the last echoes of a burst fail. The slot then waits
for the close message, which the burst timing unit sends once the fate of
the last echo index is known, so the burst becomes readable no later than
after its last echo period.

Burst control port
------------------

The burst timing unit opens and closes bursts through the port below. All
signals are in the dp domain.

.. list-table:: Burst control port
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - open_valid, open_ready
     - 1, 1
     - open a burst. Ready is low while the next slot is in use, during a
       flush and during the mask sweep.
   * - open_descriptor
     - 187
     - burst_desc_t, N taken from field echoes (1 to 256)
   * - open_tag
     - 4
     - slot of the burst, valid with open_ready
   * - close_valid
     - 1
     - one-cycle message, always accepted
   * - close_tag, close_drop
     - 4, 1
     - slot, and 1 for a drop
   * - close_echoes
     - 9
     - echoes committed to the range compressor for this burst
   * - ring_flush
     - 1
     - high while a flush lasts. Every burst that was open at its rise is
       dropped.
   * - descriptor_tag, descriptor
     - 4, 187
     - descriptor of a slot, combinational read, valid until the slot is
       freed

The corner turn also reports free_rows (10 bits), dropped_rows (rows of
dropped bursts discarded, 16 bits, wrapping) and protocol_error (sticky
until reset). free_rows is 512 less the rows in use, which run from the
first row of the oldest burst not yet freed to the last row written.

SRAM controller
---------------

The controller takes three request queues across from the dp domain in
gray-code FIFOs (tw_async_fifo), keeps two entries of each at its arbiter and
issues at most one access per sram cycle. The queues are row writes (64
entries), column reads (64) and mosaic accesses (128). Read data returns
through two response FIFOs of 128 entries. Responses have no back-pressure,
so every client keeps its reads in flight to at most 64.

All five FIFOs are placed in block RAM, nine DP16KD per controller. The
mosaic and response FIFOs are 128 entries deep because at 64 entries the
synthesis tool places them in LUT RAM, where they would cost 34 to 44
DPR16X4 each.

Accesses are served in batches. A batch keeps to one queue until that queue
is empty or the batch has made 64 accesses. A mosaic batch also ends after 32
accesses when row writes wait. A read is never issued in the cycle after a
write. It waits one cycle, which leaves a deselect cycle on the pins (see
"Bus turnaround"), and the wait does not count toward the batch. At the end
of a batch the next queue is chosen in a cycle that issues no access, so
that the access path depends on registers only. After a write batch this
cycle is also the deselect cycle in front of the reads. The next queue is
chosen in this order:

1. mosaic, if its oldest request has waited 256 cycles,
2. column reads, if the batch that just ended was a full batch of 64 row
   writes,
3. row writes,
4. column reads,
5. mosaic.

With every queue full this gives the shares below. One period holds two
full write batches, two full read batches and a 32-access mosaic batch,
288 accesses in all. Each of the five batches starts after a choice cycle,
and a mosaic batch that alternates writes and reads waits before every
read, 16 times at most. The period is therefore 309 cycles.

.. list-table:: Worst-case shares at 150 MHz
   :header-rows: 1

   * - Queue
     - Cycles per 309
     - Rate
     - Need
   * - Row writes
     - 128
     - 62.1 M/s
     - 43.0 M/s
   * - Column reads
     - 128
     - 62.1 M/s
     - 45.5 M/s
   * - Mosaic
     - 32
     - 15.5 M/s
     - 11.0 M/s
   * - Choice cycles and turnaround waits
     - 21
     - 10.2 M/s
     -

A row write waits at most one read batch and one mosaic batch with their
choice cycles (98 cycles, 653 ns). The bins arrive at most at the dp rate,
so at most 59 writes arrive meanwhile, within the 64 entries of the row
write FIFO.

The controller counts the accesses of each queue, the bus turnarounds
(changes between read and write) and the idle cycles (cycles in which a
request waited in a FIFO or at the arbiter and none was issued, turnaround
waits included). The counters are in the sram domain and are cleared by its
reset.

.. list-table:: Controller counters
   :header-rows: 1

   * - Counter
     - Width
     - Counts
   * - count_row_writes
     - 32
     - row writes issued
   * - count_column_reads
     - 32
     - column reads issued
   * - count_mosaic
     - 32
     - mosaic reads and writes issued
   * - count_turnarounds
     - 32
     - accesses whose direction differs from the access before
   * - count_idle
     - 32
     - cycles with a request waiting and no access issued
   * - count_dropped_responses
     - 32
     - read data lost because its response FIFO was restarting

The retired count (row_retired, 16 bits, dp domain) is the number of row
writes whose data cycle has passed the pins, taken across in gray code. It
is copied once after its synchronizer and decoded into a register, so it
lags the synchronized code by two dp clocks, which only holds a burst
back longer. The corner turn compares it with the sequence number of a
burst's last row write (rule 2).

Bus timing
----------

The SRAM is a pipelined NoBL device with a read latency of two cycles and no
turnaround cycles. Write data is taken by the SRAM two clock edges after its
address, and read data is driven in the cycle after the address edge and
taken by the FPGA at the next edge. A read followed by a write therefore uses
the bus back to back, while a write followed by a read needs one deselect
cycle in this design (see "Bus turnaround"). Every pin is registered in its
I/O cell. The clock is forwarded by an ODDRX1F in phase with the sram
clock. The address and control pins leave ODDRX1F cells that take the same
value in both halves of the cycle, each followed by a fixed output delay of
60 taps (about 1.5 ns) in the same I/O cell, because the address would
otherwise change at the SRAM inside its hold time (section "SRAM I/O
timing" of the budgets). The DQ registers are I/O flip-flops (syn_useioff,
and OFS1P3DX for the tristate registers). ADV/LD# is a constant low, so
every access loads its own address.

The ODDRX1F cells power up with their outputs low, which asserts CE#, WE#
and OE# at the SRAM until the first sram edge and the delay after it. The
forwarded clock is therefore held low for the first two sram clock cycles
after configuration, and its first rising edge reaches the SRAM with the
device deselected. An SRAM reset does not stop the forwarded clock and
holds CE#, WE# and OE# high.

An ECP5 I/O cell has one clock for its input, output and tristate registers.
The DQ cells therefore run wholly on the capture clock, write data as well
as read data. Write data then leaves 4.167 ns after the sram edge
(SRAM_CAPTURE_STEPS = 25 in tw_clocks), which puts the forwarded clock edge
inside the data window. Address and control stay on the sram clock.

.. list-table:: Pipeline from the command register (cycle 0)
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - command register loaded by the arbiter
   * - 1
     - address, CE#, WE# in the ODDRX1F pin cells (sram clock), at the
       pins 1.5 ns later
   * - 2
     - SRAM takes the address
   * - 3
     - write data and tristate leave the pins (capture clock, 4.167 ns late),
       read data leaves the SRAM
   * - 4
     - SRAM takes write data. Read data taken by the capture clock
       (4.167 ns late)
   * - 5
     - read data in the sram domain (READ_LATENCY = 5)

The transfers between the sram and capture clocks are not timed by nextpnr.
With the capture delay of 4.167 ns the sram to capture transfer has
4.167 ns and the capture to sram transfer 2.500 ns. The routed delays were
2.35 ns and 1.30 ns at the pins (runs/sram_ooc.md), which confines the
capture delay to 3.0 to 5.3 ns once clock skew is counted. In the routed
whole design (runs/pnr.md, attempt 10) the two transfers took 3.11 to
3.32 ns and 1.52 to 1.76 ns on four seeds. The capture delay
and READ_LATENCY are fixed by the SRAM I/O budget, which this section does
not derive.

Bus turnaround
--------------

Because write data leaves on the capture clock, it stays on DQ for 4.167 ns
of the next bus cycle. A read issued in the cycle after a write has that
next cycle as its data cycle, so the SRAM turns its outputs on while the
FPGA still drives. The controller therefore waits one cycle before a read
that follows a write, and the pins show one deselect cycle (CE# high)
between the two. A read followed by a write needs no wait.

The SRAM figures used are given below. They are assumed values of a
2M x 36 pipelined NoBL part in its 167 MHz grade, the grade run at 150 MHz,
and are not taken from a chosen part. The board delays are those of the
testbench (3.5 ns clock, 4.0 ns address, control and write data, 0.5 ns
read data), also assumed, and are taken to include the FPGA output buffer.

.. list-table:: Assumed SRAM output timing
   :header-rows: 1

   * - Symbol
     - Meaning
     - Value
   * - tCLZ
     - clock to output on, minimum
     - 1.5 ns
   * - tCHZ
     - clock to output off, maximum
     - 3.4 ns
   * - tOELZ
     - OE# low to output on, minimum
     - 0 ns
   * - tOEHZ
     - OE# high to output off, maximum
     - 3.4 ns
   * - tOEV
     - OE# low to data valid, maximum
     - 3.4 ns

Times below are taken from sram edge 0 of the FPGA, at which the address of
the write leaves its pin register, with T = 6.667 ns. The SRAM edges arrive
3.5 ns after the FPGA edges, so the SRAM takes the write address at 1T + 3.5
and its data at 3T + 3.5 ns. The arithmetic of the three cases is given
below.

.. list-table:: Turnaround arithmetic at the SRAM pins
   :header-rows: 1

   * - Case
     - FPGA drive at the SRAM
     - SRAM outputs on
     - Margin
   * - write, then read in the next cycle
     - until 3T + 4.167 + 4.0 = 3T + 8.167 ns
     - from 3T + 3.5 + tCLZ = 3T + 5.0 ns
     - overlap of 3.167 ns
   * - write, deselect cycle, read
     - until 3T + 8.167 ns
     - from 4T + 5.0 = 3T + 11.667 ns
     - 3.5 ns
   * - read, then write in the next cycle
     - from 3T + 8.167 ns
     - until 3T + 3.5 + tCHZ = 3T + 6.9 ns
     - 1.267 ns

In the first case the read's data cycle starts at the SRAM edge 3T + 3.5,
which is the edge that takes the write data. In the last case the read's
address leaves at edge 0 and the write's at edge 1, so the read data cycle
ends at the same SRAM edge.

OE# cannot replace the deselect cycle. OE# leaves on the sram clock and
reaches the SRAM 4.0 ns after an edge, so the first edge at which it may
fall without an overlap is 4T, which reaches the SRAM at 4T + 4.0 ns. The
read data is then valid at 4T + 7.4 ns at the SRAM and 4T + 7.9 ns at the
FPGA, after the capture edge at 4T + 4.167 ns that was to take it. The read
is lost, so OE# costs the same cycle as the deselect cycle and is kept low.

Resets
------

A reset of the sram domain alone reaches the controller through two flops of
the sram clock, so CE# rises on a clock edge and never cuts an access in
half. An access already on the pins keeps its data cycle. The crossing FIFOs
restart on both sides, every request and response in flight is lost and the
request ports hold ready low until the restart is over. The controller
reports sram_ready low in the dp domain for that time.

The corner turn starts a flush when sram_ready falls. Every open, written or
reading burst becomes dropped, the column reader stops, the response buffer
is emptied, and a column sample already in the output register is dropped
with the sample fetched from the buffer behind it. The column outputs leave
from fabric registers one stage after the block RAM that holds the buffered
metadata, so the stream takes one dp clock more from a response to its
consumers than the buffer read alone. The focuser, the centroid estimator
and the chain's phase generator context are reset for as long as
ring_flush is high, because every column they hold belongs to a dropped
burst. A column cut by the flush would otherwise leave its context and its
rotations in front of the next column. While the flush lasts the issued-write count follows the retired
count, so a new write is never matched against a write that the reset threw
away. The flush ends one cycle after sram_ready returns, and a request can be
taken in the first cycle after that. The mosaic takes ring_flush too and
repairs its own accesses (section "Mosaic pipeline", "Ring flush").

Burst timing takes ``ring_flush`` on an input of its own. On its rise the
burst that it has open is dropped at the next echo boundary, with the
committed count in the drop message, and is declared missing. While the
flush lasts no burst is opened and every echo is dropped, so the echo path
never waits for open_ready during a flush. Afterwards the chain rejoins at
the next first echo of a burst with the host centroid, as after a link
loss. The link is not taken as down, so the overdue rule keeps the link-up
time-out of section "Line closing".

A reset of the dp side (chain reset) clears the corner turn, restarts the
crossing FIFOs from the dp side and sweeps the mask. The sram side keeps
running and finishes what it has already taken from the FIFOs.

Verification
------------

The testbench (tb/sram/tw_sram_tb.sv, run by tests/test_sram.py under
Icarus) connects the corner turn and the controller to a behavioural 2M x 36
NoBL SRAM (tb/sram/tw_nobl_sram_model.sv) through board delays of 4.0 ns out,
3.5 ns for the forwarded clock and 0.5 ns in, with the capture clock
4.167 ns after the sram clock. The model takes write data two edges after
its address, drives read data from 2.5 ns after the following edge until
1.0 ns after the next one, and reports unknown control pins, a burst
continue on ADV/LD#, undriven write data, a read of a word whose write is in
flight and bus contention. For the contention check the SRAM outputs count
as on from tCLZ after the edge that starts a read's data cycle to tCHZ after
the edge that ends it, and while OE# is low within tOELZ and tOEHZ (table
"Assumed SRAM output timing"). The FPGA enable is taken from the tristate
registers, delayed by the board, and any overlap of the two fails the run.
The top-level testbench uses the same model behind its own board model.
Rows are shortened to 96 words in a ring of
32 rows, which keeps the ratio of two 256-echo bursts to 512 rows, and one
14 kHz echo period becomes 201 dp cycles at the same write rate. The column
stream is checked word for word, replaced rows included, with the order of
bursts, columns and echoes. In the paced runs the echoes arrive at fixed
times with no gap between bursts, and the column sink takes columns at a
fixed rate instead of stalling at random. The echo FIFO in front of the
compressor holds one echo, so a row that is not taken in full before the
next echo arrives counts as late.

The tests and their results are given below.

.. list-table:: Corner turn and controller tests
   :header-rows: 1

   * - Test
     - Case
     - Result
   * - test_random_traffic (3 seeds)
     - replaced echoes, column stalls, mosaic traffic
     - pass
   * - test_replaced_first_and_last_echo
     - burst opens at echo 1, last row missing
     - pass
   * - test_rows_reused_after_last_read
     - every burst waits for the rows of the burst before last
     - pass
   * - test_read_right_after_last_write
     - short bursts under heavy mosaic traffic
     - pass
   * - test_last_write_retires_before_read
     - rows of 32 words, sram clock at a quarter rate, bursts of 2 and 3
       echoes
     - pass, closed bursts waited for retirement in 227 dp cycles
   * - test_drop_with_rows_in_flight, test_drop_between_rows
     - link lost inside a row and between rows
     - pass
   * - test_sram_reset_mid_traffic (2 seeds)
     - three SRAM resets with reads outstanding and writes queued
     - pass
   * - test_access_in_first_cycle_after_reset
     - mosaic write held through each reset, read back
     - pass
   * - test_full_rate_pattern
     - 14 kHz pattern, mosaic share of 11 M/s
     - pass, no open waited, efficiency 80.8 %
   * - test_long_short_long_schedule
     - bursts of 16, 4, 16, 4, 16 and 4 rows back to back at the 14 kHz
       pace, columns taken at 45.5 M/s
     - pass, every row taken within its echo period, 31 of 32 rows in use
       at the peak
   * - test_row_waits_for_its_room
     - the same schedule with columns taken at 30 M/s
     - pass, rows of the third burst wait for the first to be freed, 32 of
       32 rows in use
   * - test_saturated_efficiency
     - every queue kept full
     - pass, efficiency 95.3 %
   * - test_broken_copy_fails (7 faults)
     - write data a cycle early, read in the cycle after a write, slot
       closed before its rows, burst read before its last write retired,
       forwarded clock from the first cycle, mask ignored, row written
       without room
     - every fault fails the testbench
   * - test_pins_in_io_cells
     - packing on the SRAM A pins
     - pass, 62 of 62 pins registered, address and control in ODDRX1F
       cells with 60 taps of output delay

Efficiency is accesses divided by accesses plus idle cycles, and the
turnaround waits count as idle. At the full-rate pattern most idle cycles
are the one cycle that a request needs from the FIFO to the queue head when
the controller is otherwise empty, so that figure understates the bus. The
saturated run gives the efficiency that the access budget assumes. Its
losses are mostly turnaround waits, because the mosaic stimulus mixes reads
and writes at random. A reset of the dp side alone and full-size rows were
not simulated.

Rule 2 needs its own stimulus. A burst's last write is to the last bin of
its last row, which the column reader reads last, and with rows of 96 words
and the sram clock at its rate every write of that row has retired before
the reader reaches it. A run with the retired-count check removed passes
there. The testbench is therefore also built with rows of 32 words
(ROW_WORDS) and run with the sram clock at a quarter of its rate
(+sram_period=26668). A whole row of the last echo then stays queued behind
a full write batch while the column reads of its burst take the next batch.
The copy without the check reads unwritten words of the last echo, for
example "burst 1 column 0 echo 2 read xxxxxxxxx, expected 01010001b", on
six seeds out of six, and the design passes.

Rule 7 is not shown by a failing test. A burst can overlap only the rows of
the burst read just before it, and that burst's mask bits are cleared one
per cycle from its first row, which is the row that the later burst reaches
last, so the clear stays ahead of the reader. The rule is kept because the
model shows the fault when a dropped burst is still waiting to be freed.
