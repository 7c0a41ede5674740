.. ============================================================================
.. mosaic_pipeline.rst : mosaic read-modify-write pipeline and line out
.. ============================================================================

Mosaic pipeline
===============

Each chain owns one mosaic (tw_mosaic, rtl/mosaic/tw_mosaic.sv) in the dp
domain. It adds every pixel update of the focuser to its accumulator word by
a read-modify-write through the mosaic queue of the SRAM controller, merges
updates to one word that are in flight together, closes lines on burst
events from the control unit, reads every closed line with a write of zero
behind each read, and sends the line as 8-bit codes with its header. The
accumulator layout, the closing rule, the code and the header are those of
section "Mosaic and line out". The pipeline rules below were model-checked
before the RTL was written, and the model follows the RTL as built
(formal/mosaic.m, run record runs/murphi_mosaic.md).

Ports
-----

The ports of tw_mosaic are listed below. The update, request and line ports
are those of section "Unit boundaries". The event port is defined in this
section.

.. list-table:: tw_mosaic ports
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Meaning
   * - clock, reset
     - in
     - 1, 1
     - dp clock and the chain reset, active high
   * - ring_flush
     - in
     - 1
     - high while the corner turn flushes the ring after an SRAM reset
       (section "Ring flush")
   * - grid_pitch
     - in
     - 32
     - P of the active grid, 2^-16 echoes
   * - output_offset
     - in
     - 8
     - o_out of the chain
   * - update_valid, update_ready, update_power, update_line, update_column,
       update_subswath
     - in, out, in
     - 1, 1, 36, 32, 12, 2
     - pixel update stream
   * - event_valid, event_ready
     - in, out
     - 1, 1
     - burst event handshake; ready is a one-clock pulse at the end of the
       event's processing
   * - event_missing
     - in
     - 1
     - 1 for a missing burst, 0 for a focused one
   * - event_subswath
     - in
     - 2
     - subswath of the burst
   * - event_first_line, event_last_line
     - in
     - 32, 32
     - j_lo and j_hi of the burst's window; j_hi below j_lo for an empty
       window
   * - event_close_line
     - in
     - 32
     - j_lo of the next burst of the subswath; every line below it closes
   * - event_line_time
     - in
     - 48
     - T of line j_lo, 2^-16 echoes
   * - event_replaced, event_version
     - in
     - 16, 8
     - replaced echoes and geometry version of a focused burst
   * - request_valid ... response_tag
     - out, in
     - as the SRAM request port
     - mosaic queue of the SRAM controller
   * - line_valid ... line_header
     - out, in
     - as the image line stream
     - image lines to the packetizer
   * - clearing
     - out
     - 1
     - high from reset until the clear of the accumulator is confirmed
   * - errors
     - out
     - 3
     - sticky until reset: bit 0 an update to a closed line or past the
       slots was dropped, bit 1 a window reached past the slots, bit 2 a
       read response matched no read in flight

Burst events
------------

The control unit sends one event per burst of the chain, focused or missing,
in the order in which the bursts are focused or declared missing. The event
of a focused burst is presented only after the last pixel update of the
burst has been transferred, and the focuser starts the next burst of the
chain only after that event has been transferred. A missing event may be
presented between any two bursts.

After burst k of subswath s is done, section "Line closing" closes every
line j with k_last(j) <= k. That condition is equivalent to
T_j < n_c(s, k + 1) 2^16 + A_lo, that is j < j_lo(k + 1), with j_lo taken
before its clamp at zero. The control unit therefore sends j_lo of burst
k + 1 as event_close_line, and the mosaic needs no geometry arithmetic. Line
numbers are compared by their 32-bit difference, so an empty window at the
start of the grid (j_lo = 0, j_hi = -1) is sent as it is.

The first event of a subswath after reset, focused or missing, starts the
subswath. Its j_lo becomes the next line to send and event_line_time gives
that line's time, which then grows by grid_pitch per line. Because a
missing event can start a subswath, its line time is used too, also when its
window is empty.

An event is taken only while the update pipeline and the in-flight table
are empty and the last write-back of the table is confirmed (section
"Write confirmation"). update_ready is held low while event_valid is high,
so a line closes with every earlier update counted and written. The fields
that a ring flush can change while an event is presented (event_missing,
event_replaced, event_version) are taken when the event starts. For every line of the window from
max(j_lo, close line) to j_hi the line record is updated. A focused burst
adds one look (saturating at 255), adds its replaced echoes (saturating at
65,535) and sets the version. A missing burst adds one to the missing count
(saturating at 255). Each line waits for the slot rule below. Finally the
close line is raised to event_close_line and a drain mark is set.

The per-subswath line state takes one write per clock. An event therefore
waits one clock at its start when a line advance is due in that clock, and
the first event of a subswath waits one clock at its slot for the same
reason.

Update pipeline
---------------

An update passes six stages. The input register (A) is followed by two
stages that fold the line number (F, G), one that forms the slot j mod 42
(S), the compare stage (B) and the act stage (C). The slot uses
j mod 21 from the sum of the 6-bit digits of j (64 is 1 modulo 21) and
j mod 2. Stage B passes an update to stage C only when stage C is empty,
so stage C takes an update every second clock, and so does the pipeline.
That is 45 M updates per second at 90 MHz against 5.5 M read-modify-writes
per second in the 11 M/s mosaic share.

Stage B holds an update until its line satisfies the slot rule
j < next line + 42, where the next line is the oldest line whose readout
has not completed. An update below the close line is dropped and flagged,
and so is an update past the slots when every closed line has been read
out, because no readout can then make room. The slot and late checks are
registered, so an update acts on them from its second clock in stage B. This
costs no throughput, because stage C takes an update every second clock
anyway.
The next line only grows and the close line only changes while the pipeline
is empty, so a check one clock old can only delay an update.

In-flight table
---------------

The table has 16 entries, used in allocation order. An entry holds the word
key (subswath, slot and column), the summed power of its updates and an open
flag. It opens when stage C allocates it, its read is issued in allocation
order, and it closes when its write-back is formed. Sixteen reads in flight
carry 5.5 M reads per second up to a round trip of 2.9 us. The controller
serves a mosaic request that has waited 256 sram clocks after at most one
batch of 64 accesses, 2.1 us, which leaves 0.8 us for the two crossings.

Stage B compares its key with every open entry. Stage C then merges the
update into the matching entry, adding with usat(., 36), or allocates a new
entry, or waits while all 16 are in use. The result equals the updates
applied one after the other, because every power is positive. The rules
below make this hold for every timing of the responses.

.. list-table:: Merge and order rules
   :header-rows: 1

   * - Rule
     - Failure without it (model variant)
   * - Stage C checks again that the entry found by stage B is open and
       allocates a new entry if it closed on the same edge
     - the update is added to a write-back that has already formed and is
       lost (variant 1)
   * - A write-back is not formed in a clock in which stage C merges into
       the head entry
     - the merge misses the sum that is written (variant 2)
   * - An update moves into stage C only when stage C is empty
     - two updates to one word both allocate, and the second read returns
       the word before the first write (variant 3)
   * - A write-back enters the request port ahead of every read that is
       issued after it formed
     - a new read of the same word sees the old value
   * - The readout of lines closed by an event waits until the head of the
       table reaches the drain mark (the allocation count at the event)
     - the readout takes a word before its last update is written, and the
       update then lands in the next line of the slot (variant 4, which no
       longer fails since an event waits for its write-backs)
   * - A line uses its slot only after the last zero write of the line 42
       below it has been confirmed, for updates and line records alike
     - the new line adds to words of an old line that has not been sent
       (variant 6)
   * - An event is taken only when the table is empty and its last
       write-back is confirmed
     - a ring flush loses a write-back of a burst whose look is already
       counted, and the line leaves with part of that look (variant 7)
   * - A word is written with zero only after its readout read has returned
     - a ring flush loses the read of a word whose zero write was performed,
       and the line leaves with a zero pixel (variant 8)

The write-back forms usat(sum + read data, 36) one clock after the response
of the head entry arrived. Response data is stored per entry, and a response
whose tag is not the next entry in flight sets error bit 2 and is dropped.

Request port
------------

The request register is loaded in the order below whenever it is free.

1. Clear writes, while clearing.
2. The formed write-back.
3. Readout requests and new table reads. When both wait, readout takes two
   requests for every new table read.
4. A fence read (tag 40h), only when a confirmation waits for a read.

The controller performs the requests of the mosaic queue in order, so a read
after a write of the same word returns the written value and read responses
return in request order. Every table read is followed by its write-back, so
while both wait the readout keeps half of the requests and the table a
quarter for reads and a quarter for write-backs. The half bounds the line
latency (section "Budgets", "Line latency"), and the table is never held
off for a whole line. The controller returns at most 64
reads per client, so readout keeps at most 47 reads in flight beside the 16
of the table and one fence read.

Write confirmation
------------------

The controller gives no answer to a write. Because the mosaic queue is
performed in order, a returned read confirms every write that entered the
request register before it. The mosaic counts the reads that it issues and
the responses that return, and keeps three targets, each the number of the
first read after a write:

.. list-table:: Confirmation targets
   :header-rows: 1

   * - Target
     - Set when
     - Waited for by
   * - table_target
     - a write-back enters the request register
     - an event
   * - zero_target
     - the last zero write of a line enters the request register
     - the line advance
   * - clear_target
     - the last clear write enters the request register
     - the end of the clear

A target is reached when the response count reaches it. When no read has
been issued after the write and a confirmation waits, a fence read of an
accumulator word is sent. Its response only counts. At most one fence read
is in flight, and it costs one read per burst event and one per line.

Readout and line out
--------------------

A subswath is ready for readout when it has started, its next line is below
its close line and its drain mark has been reached. The lowest ready
subswath is served one line at a time. The line record is read for the
header and written back as zero, and then each of the 3,072 words is read
and written with zero. The line advances one clock after its last zero write
enters the request port, and no readout starts in that clock. The header
follows section "Image lines", with the line echo taken from bits 47:16 of
the line time.

Readout reads run ahead of the zero writes. A word is written with zero only
after its read has returned, zero writes go ahead of further readout reads,
and the line advances when the last zero write is confirmed. The line then
never leaves its slot before its words are zero.

Read data of the readout passes a four-stage code pipeline (leading one,
three bits below it, offset and clamp) into a line buffer of 4,096 codes,
one line and a third. Every readout read reserves its place in the buffer
before it is issued, because responses cannot be held back. Two headers are
queued. A line leaves as 3,072 transfers with line_header valid on the first,
and line_ready can stall it at any transfer.

Reset and clear
---------------

A chain reset clears every register of the mosaic. While reset is high,
update_ready, event_ready, request_valid and line_valid are held low. When
reset ends the mosaic writes zero to all 524,288 words of the accumulator
and to the 256 line records, with update_ready and event_ready low, and
then starts with no subswath started once the last clear write is
confirmed. Partial looks of lines that were open at the reset therefore
never reach a new line. The clear takes at least 524,288 dp clocks
(5.8 ms). An update or an event may be presented in the first clock after
reset ends. It waits at ready low until the clear is done.

Read responses that arrive while clearing are dropped. The sram side of the
controller finishes the requests that it took before the reset, and their
responses arrive within a few microseconds, long before the clear ends. The
mosaic relies on this. A response of a read from before the reset that
arrived after the clear would be taken for a new read (model variant 5,
which ends the clear one write early).

Ring flush
----------

An SRAM reset alone loses every request and response in flight (section
"Corner turn and SRAM controller", "Resets"), and the corner turn raises
ring_flush until the crossings have restarted. The mosaic keeps its line
state and line records, which are in the dp domain, and repairs what the
SRAM side may have lost. While ring_flush is high it issues no request and
ignores every response, and in every clock of the flush:

- the in-flight table, the write-back register, the request register and
  the read counts are emptied, and every drain mark counts as reached,
- a line in readout is read again from the first column whose read did not
  return and is zeroed again from column 0, and the line buffer gives back
  the places of the lost reads,
- a clear in progress, or one waiting for its confirmation, starts again
  from word 0.

The rules of section "Update pipeline" make this enough. Every update in
the table belongs to a burst whose event has not been taken, and the flush
drops that burst, so its event arrives as a missing one. A line in readout
has lost no word, because a word is zeroed only after its read returned,
and every earlier line advanced only after its zero writes were confirmed.
The outcome of an SRAM reset alone is therefore as follows.

- Every line that had been sent, or is being sent, is exact.
- The bursts in the ring at the reset are declared missing, and every line
  of their windows leaves with its missing count raised.
- A burst dropped while it was focused leaves the updates that were written
  before the reset in the words of its window. The focuser restarts with
  the flush and sends no further update of it. Those lines carry its
  missing count, so a line with a missing count may hold part of a look.
- The chain rejoins at the next burst start, and lines whose windows hold
  no dropped burst are exact again.


Resources and timing
--------------------

The unit was synthesized and placed alone (runs/mosaic_ooc.md). Its
figures are given below. Seeds 1 and 2 reach 134.05 and 133.28 MHz.

.. list-table:: tw_mosaic alone on the LFE5U-85F-8BG381
   :header-rows: 1

   * - Item
     - Value
   * - Clock target
     - 120 MHz (dp 90 MHz plus a third)
   * - TRELLIS_COMB
     - 3,727 (estimate 2,200)
   * - TRELLIS_FF
     - 2,221
   * - DP16KD
     - 4 (line buffer 2, line records 2)
   * - LUT RAM
     - 37 cells (response data, deltas and keys of the table)
   * - MULT18X18D
     - 0

The logic is over its estimate. Cutting parts out of a copy, before the ring
flush and the write confirmation were added, showed the 16-entry key compare
and merge path at 646 TRELLIS_COMB, the log code at 201 and the header queue
at 90.

Verification
------------

The Murphi model and the testbench are run as listed below.

.. list-table:: Mosaic checks
   :header-rows: 1

   * - Check
     - Command
   * - Pipeline model, design, ring flush and eight failing variants
     - ``make -C formal mosaic`` (outside CI)
   * - RTL against model.mosaic, ten cases
     - ``pytest tests/test_mosaic.py``
   * - Unit timed alone, four seeds
     - ``tb/mosaic/run_ooc.sh``, with ``SEEDS="3 4"`` for the last two

The testbench drives the event and update ports in the order the contract
above allows, with random gaps. Its SRAM queue model accepts requests with
random ready, performs them in order with random service and returns read
data after a random delay of up to 80 clocks. It stalls the line stream at
random and, in one case, until the mosaic refuses the focuser for 3,000
clocks. The reset case asserts the chain reset halfway through its first
traffic, with reads in flight, and presents the first item of the new
traffic, a missing event that starts subswath 0, in the first clock after
the reset ends. The first-missing case starts every subswath but one with a
missing event, two of them in a row in subswath 2, and every window of
subswath 1 is empty. The flush cases stop the
updates after a burst event, wait until the readout has at least four reads
in flight, and raise ring_flush for 20 clocks. Every word of their windows
gets a look. The queue model performs a random part of its queue at the
flush and loses the rest with every response, so the flush must lose at
least one read. The previous mosaic, without ring_flush, fails both flush
cases (a wrong code, and error bit 2), and so does a copy that takes an
event before its write-backs are confirmed or that zeroes a word before its
read returns (wrong codes). A mosaic that ignores a missing event ahead of
the first focused event of its subswath fails the first-missing, reset and
slots cases (a header with the wrong line). Lines are compared, header and
codes, with model.mosaic. Each case reports how often the hazards
of the rule table occurred and fails when the one it targets did not occur.
The share case replays the dense case and requires that readout takes at
least 49 % of the requests loaded while table requests wait (50.0 % in the
last run, 33.2 % with the earlier one-for-one turns). The counts of the last
run are given below. A confirmation wait is a clock
in which an event waits only for the table to empty and its write-backs to
be confirmed. The response of the fence read that confirms the clear
arrives while clearing is high and is counted there in every case.

.. list-table:: Testbench cases and hazard counts
   :header-rows: 1

   * - Case
     - Lines
     - Clocks
     - Merges
     - Checked again
     - Write-back held
     - Confirmation waits
     - Slot stalls
     - Responses while clearing
     - Reads lost in a flush
   * - merges
     - 48
     - 1,387,792
     - 1,501
     - 15
     - 29
     - 1,527
     - 0
     - 1
     - 0
   * - races
     - 32
     - 914,012
     - 4,051
     - 31
     - 32
     - 633
     - 0
     - 1
     - 0
   * - drain
     - 48
     - 2,063,792
     - 286
     - 0
     - 0
     - 2,978
     - 0
     - 1
     - 0
   * - dense
     - 32
     - 736,191
     - 2,161
     - 0
     - 0
     - 487
     - 0
     - 1
     - 0
   * - slots
     - 320
     - 3,583,758
     - 692
     - 0
     - 0
     - 2,052
     - 2,389,327
     - 1
     - 0
   * - reset
     - 48
     - 2,280,716
     - 2,491
     - 31
     - 40
     - 2,251
     - 0
     - 19
     - 0
   * - flush, seed 7
     - 48
     - 1,495,219
     - 5,462
     - 3
     - 6
     - 1,453
     - 0
     - 1
     - 18
   * - flush, seed 8
     - 48
     - 1,494,366
     - 5,487
     - 5
     - 3
     - 1,537
     - 0
     - 1
     - 13
   * - first missing
     - 20
     - 1,090,702
     - 477
     - 0
     - 0
     - 1,563
     - 0
     - 1
     - 0

Because an event now waits for its write-backs, the drain mark is reached
when the event ends in every case, and the readout never waits for it.

The event engine never had to wait for the slot rule in these cases, so that
wait is checked by the model only.
