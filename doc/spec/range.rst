.. ============================================================================
.. range.rst : range compressor structure, timing and interface
.. ============================================================================

Range compressor
================

The range compressor (``tw_range_compressor``) turns each committed echo
into 3,072 range bins. It zero-fills the echo to 4,096 points, runs a
streaming forward transform, multiplies each bin by the replica spectrum and
the range-walk rotation, runs a streaming inverse transform and keeps bins 0
to 3,071. The arithmetic is that of the sections "Range compressor", "Range
walk", "Quarter-wave sine table" and "Fast Fourier transform arithmetic".
One sample enters per clock of the dp domain (90 MHz), so an echo occupies
the pipeline input for 4,096 clocks.

Structure
---------

Both transforms are single-path delay-feedback pipelines of twelve radix-2
stages, grouped three by three as radix-2^3. The forward transform is
decimation in frequency with natural-order input and bit-reversed output.
The inverse transform is decimation in time with bit-reversed input and
natural-order output, so the spectrum needs no reorder buffer. The units
along the data path are listed below.

.. list-table:: Data path units
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Framer
     - ``tw_range_compressor``
     - sign-extends samples to 18 bits, appends 512 zeros
   * - Forward transform
     - ``tw_range_fft``
     - 12 stages, 4,096 points, bit-reversed output
   * - Spectrum products
     - ``tw_range_spectrum``
     - replica multiply, then range-walk rotation
   * - Inverse transform
     - ``tw_range_fft``
     - 12 stages, conjugate twiddles, natural output
   * - Range gate and queue
     - ``tw_range_compressor``
     - keeps bins 0 to 3,071, four-entry output queue
   * - Walk offset
     - ``tw_range_walk``
     - d(n) modulo 2^40 by serial shift and add

Each transform stage (``tw_range_stage``) holds a delay of D samples. The
first D samples of a block of 2D are stored, the butterfly runs on the second
D, its sums leave at once and its differences are stored. The stored
differences then leave without waiting for the next block, so a frame drains
even when no further echo follows. A new first-half sample is written only
into a slot whose difference has already left.

An unscaled stage with D of 16 or less, and a scaled stage with D of 2 or
less, holds its delay in registers or one bank of distributed RAM, reads it
without a register and runs the butterfly in the same clock. Every other
stage reads its delay through a register, registers the read once more and
writes two clocks after the read. Its delay is in block RAM from D = 64 and
in distributed RAM below. A slot is read again no sooner than D clocks after
its write, so no read meets a pending write. The read address of every stage
is its emission counter, which also steps on each butterfly, so it equals
the input slot through the second half of a block and is back at 0 when the
differences start to leave.

Each stage takes the position of its input in the block from the unit
before it, which passes the position of every output along with the data.
Only the first inverse stage counts its inputs. A forward factor or twiddle
unit takes the position of its own stage. An inverse one takes the low bits
from the stage before and counts the upper bits itself.

The adders are carry chains of CCU2C cells instantiated through
``tw_range_chain``, with the selections of the data path folded into the
LUT in front of each carry. A stage that is not flying passes the stored
sample through its sum chain: the new sample is dropped from an unscaled
sum, and a scaled sum adds the stored sample to itself and halves. The
rounding of a scaled sum is the carry into the chain, and (p + q + 1) >>> 1
of two 18-bit values always fits 18 bits, so the scaled sum has no limit.
The scaled difference is rounded as (d >>> 1) + d[0] in a second chain that
also selects the sample to store. Only d = 2^18 - 1, from p = 2^17 - 1 and
q = -2^17, would overflow there, so that increment is dropped and 2^17 - 1
remains. The I and Q parts of a unit share one chain as two segments,
because the packer adds a cell at each end of every chain.

The first forward stage sees only 16-bit samples, so its results stay within
2^16 in magnitude and it has no limits. The W8 or quarter turn after it keeps
every part within 92,682, so the second forward stage never meets its
overflow case and neither factor saturates. Simulation assertions stop the
run if any of these bounds is broken.

The stage parameters are given below, listed from the transform input.

.. list-table:: Transform stages
   :header-rows: 1

   * - Stage
     - Forward D
     - Inverse D
     - Forward factor, after the stage
     - Inverse factor, before the stage
   * - 1, 4, 7, 10
     - 2048, 256, 32, 4
     - 1, 8, 64, 512
     - 1, W8, -j, W8^3 by pair position
     - none
   * - 2, 5, 8, 11
     - 1024, 128, 16, 2
     - 2, 16, 128, 1024
     - 1, -j
     - 1, +j
   * - 3, 6, 9, 12
     - 512, 64, 8, 1
     - 4, 32, 256, 2048
     - none
     - conjugates of 1, W8, -j, W8^3

Scaled stages are 2, 4, 6, 8, 10 and 12 in both transforms. The general
twiddle (``tw_range_twiddle``) follows forward stages 3, 6 and 9 with 4,096,
512 and 64 points, and precedes inverse stages 4, 7 and 10 with 64, 512 and
4,096 points. Its exponent a c is accumulated, a step of c = bitrev(u) per
sample within sub-block u. The twiddle is read from the first quadrant of
the 4,096-entry image and turned by exact quarter turns, which reproduces
every entry of the image.

The W8 factor (``tw_range_rotate``) forms w = x_I + x_Q or its counterpart
and multiplies it by 46,341, which is 257 (5 w) + 4,096 (16 w - 5 w). With
five = 5 w and high = floor(257 five / 2^12), the product is
w + floor((high - five + 8) / 16), then saturated. It takes four further
chains (five, high, high - five, and the sum with w that adds bit 3 as its
carry) and equals rnd(46,341 w, 16) for every 19-bit w. A sample without
W8 enters as w = x with weight 0, so it passes the same adders unchanged
and needs no bypass. The unit has a latency of four clocks. A quarter turn
negates one part as ~x + 1 in a chain that also selects the part that is not
turned, and drops the increment for x = -2^17, which leaves 2^17 - 1.

Each complex product (``tw_range_cmul``) uses four MULT18X18D with their
operand and product registers enabled, so the fabric holds only the two sums
and one chain that either rounds or puts out the saturated value. The
increment of 2^17 - 1 is dropped there, because 2^17 - 1 is also its
saturated result. Synthesis instantiates the blocks directly,
because yosys does not move registers into them. Simulation takes a
behavioural branch with the same three registers. The operands reach the
blocks unregistered. In the twiddle units the quarter-turned factor comes
from the twice-registered table read, and the factor sign is applied as
(x ^ mask) + 1, with the increment as the carry of a chain segment per part.
The exponent a c restarts at 0 after the last sample of each sub-block. In the spectrum products the replica
read goes directly to the operand registers, and the replica product goes
unregistered into the operand registers of the rotation multipliers.

Range-walk rotation
-------------------

The spectrum leaves the forward transform in bit-reversed order, j = 0 to
4,095 for bin k = bitrev(j). The rotation phase k d(n) is carried by two
accumulators instead of a multiplier. When j steps to j + 1 with t trailing
ones, k grows by 3 2^(11 - t) - 4,096, so one accumulator adds 3 d 2^(11 - t)
and the other adds 4,096 d. Their difference, less 4,096 d when k is 2,048
or above, is k_s d modulo 2^40. The second accumulator starts at -2^27, so
bits 39 to 28 of the difference are the table index p directly. Both
accumulators restart on the last bin of a frame, so they hold their start
values at j = 0, and t for j + 1 is read from j itself.

The walk unit computes d(n) = w (n - n_ref) - D_b 2^28 modulo 2^40 from the
descriptor fields ``walk``, ``reference_echo`` and ``walk_columns`` and the
header's echo number, and finishes within 45 clocks of the first sample. It
works bit-serially: n - n_ref is formed one bit per clock, the accumulator
starts at ~D_b 2^28 and shifts one product bit out per clock, the + 2^28
that completes -D_b 2^28 enters as the carry with multiplier bit 28, and
3 d(n) is formed from the product bits as they leave. The
offset waits in a four-entry frame table until the frame's spectrum starts,
at least 2,048 clocks later. The table entry also holds the echo index and
burst tag for the range gate.

Pipeline control
----------------

Every data path register moves on one signal, ``advance``, which is
registered from the fill of the four-entry output queue. It is low only when
the queue holds three or more bins, so ``bin_ready`` never reaches the
pipeline combinationally. Each unit of the pipeline registers its own copy
of ``advance`` from the same condition, 57 copies in all, so that no copy
drives more than about 330 enables. Synthesis keeps the copies because each
drives a wire marked ``keep``. The copies of the framer and forward
transform reset low and those of the spectrum products and inverse
transform reset high, and all agree from the first clock after reset.

A chain reset empties the pipeline and the frame table, and frames in flight
are lost. It leaves the replica memory unchanged. While ``reset`` is high
``echo_ready`` and ``bin_valid`` are low and replica writes are refused.

Interface
---------

The ports are listed below. The echo and range bin streams follow section
"Unit boundaries". All ports are in the dp domain.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - clock, reset
     - 1, 1
     - in
     - dp clock, chain reset (synchronous release)
   * - enable
     - 1
     - in
     - chain enabled; a new echo is accepted only while high
   * - echo_valid, echo_ready
     - 1, 1
     - in, out
     - echo stream handshake
   * - echo_data, echo_first, echo_last, echo_header
     - 32, 1, 1, 64
     - in
     - echo stream
   * - echo_abort
     - 1
     - in
     - the sample belongs to an echo that a link reset cut
   * - echo_descriptor, echo_burst_tag
     - 187, 4
     - in
     - burst descriptor and ring slot, valid with echo_first
   * - replica_write
     - 1
     - in
     - one-cycle write of one replica word
   * - replica_address, replica_data
     - 12, 32
     - in
     - natural bin k, I in bits 31:16 and Q in bits 15:0
   * - replica_refused
     - 1
     - out
     - the write in this cycle was dropped
   * - bin_valid, bin_ready
     - 1, 1
     - out, in
     - range bin stream handshake
   * - bin_data, bin_index, bin_echo_index, bin_burst_tag, bin_last
     - 36, 12, 9, 4, 1
     - out
     - range bin stream
   * - busy
     - 1
     - out
     - an echo is being taken or a frame is in flight
   * - echo_error
     - 1
     - out
     - one-cycle pulse on a framing error of the echo stream

An echo starts with the transfer that carries ``echo_first``, and its
header, descriptor and burst tag are sampled on that transfer only. The
compressor then takes samples 1 to 3,583 at up to one per clock and inserts
the 512 zeros itself. ``echo_ready`` stays low during the zeros, while four
frames are in flight and while ``enable`` is low between echoes. A transfer
without ``echo_first`` outside an echo is dropped. That transfer, an
``echo_first`` inside an echo, and an ``echo_last`` that does not fall on
sample 3,583 each raise ``echo_error``. An echo that has started is always
completed, even if ``enable`` falls.

An echo that carries ``echo_abort`` on any of its samples leaves as a zero
echo. Its 3,072 bins carry its echo index and burst tag as usual, and every
bin is zero, the same result as an echo of zero samples. The samples taken
before the flag are already in the forward transform, so the flag is kept
per frame (one bit for each of the four frames in flight) from the echo's
last sample to the range gate, which clears the data of every bin of that
frame. The chain raises ``echo_abort`` from the first sample that it fills
with zeros to the end of the echo (section "Link receiver", "Contract
notes").

The replica is written in natural bin order and stored at address bitrev(k),
so it is read in the order of the forward transform's output. A write is
taken only while ``reset``, ``enable`` and ``busy`` are all low. Otherwise it is
dropped and ``replica_refused`` is asserted in the same cycle, which the
register block returns as ``register_error``.

Bins leave in natural order, 0 to 3,071, and carry the echo index from
header word 1 and the burst tag given with the echo. Bins 3,072 to 4,095 of
the inverse transform are discarded without waiting for ``bin_ready``.

Latency and rate
----------------

The figures below assume ``bin_ready`` held high and no input gaps. The
back-to-back figure is from the Verilator testbench. The single-echo
latencies were not measured on this netlist. They are those of the previous
netlist plus 6 clocks, the change seen in the back-to-back run, because
every unit has a fixed latency. The 6 clocks are the registered reads of the
three scaled stages with D of 4 to 16.

.. list-table:: Latency and rate
   :header-rows: 1

   * - Quantity
     - Clocks
     - At 90 MHz
   * - Echo period at full rate
     - 4,096
     - 45.5 us (21.97 k echoes/s)
   * - First sample in to bin 0 out
     - 8,333
     - 92.6 us
   * - First sample in to bin 3,071 out, single echo
     - 11,404
     - 126.7 us
   * - Four echoes back to back, enable to busy low
     - 24,718
     - 274.6 us

At the specification's PRF of 14 kHz the echo period is 6,428 clocks, so the
compressor is busy for 64 % of the time.

Memory and resources
--------------------

The compressor timed alone on the LFE5U-85F, speed grade 8, uses the
resources below. The run is recorded in runs/range_ooc.md as cut14.

.. list-table:: Resources, out of context
   :header-rows: 1

   * - Resource
     - Used
     - Budget
   * - TRELLIS_COMB after packing
     - 10,970
     -
   * - Flip-flops
     - 9,046
     -
   * - DP16KD
     - 33
     - 32
   * - MULT18X18D
     - 32
     - 30
   * - Fmax, seeds 1 and 2
     - 123.23 MHz, 128.98 MHz
     - 120 MHz

TRELLIS_COMB counts every LUT, both halves of every CCU2C, the cells that the
packer adds at the ends of each carry chain, and four per TRELLIS_DPR16X4.
The block and multiplier counts are above the specification's budget. The
block memory use is given below.

.. list-table:: Block RAM (DP16KD)
   :header-rows: 1

   * - Use
     - Size
     - Blocks
   * - Delay lines D = 2,048, both transforms
     - 2,048 x 36
     - 8
   * - Delay lines D = 1,024
     - 1,024 x 36
     - 4
   * - Delay lines D = 512, 256, 128, 64
     - up to 512 x 36
     - 8
   * - Replica spectrum
     - 4,096 x 32
     - 8
   * - Twiddle quadrant, 4,096 and 512-point units, both transforms
     - 1,024 x 36, two read ports
     - 4
   * - Quarter-wave sine table, sine and cosine ports
     - 1,024 x 18
     - 1

The delays of 32 samples and less are in distributed RAM or registers. The
64-point twiddle unit reads 16 entries and is built from logic. The design
instantiates 32 MULT18X18D: four per general twiddle (six units) and four
for each of the two spectrum products.

Contract notes
--------------

The echo stream of section "Unit boundaries" carries no descriptor. The
compressor therefore takes ``echo_descriptor`` and ``echo_burst_tag`` beside
the stream, valid with ``echo_first``, from the burst timing unit.

The difference n - n_ref is taken as a signed 32-bit value, because echo
numbers count modulo 2^32. Only d(n) modulo 2^40 reaches the rotation, so
the walk unit forms it at 40 bits.

Section "Fast Fourier transform arithmetic" calls a multiplication by -j or
+j exact, but -(-2^17) does not fit 18 bits. The compressor saturates it to
2^17 - 1, as does the model, in line with the 18-bit stage data.

The replica write port (``replica_write``, ``replica_address``,
``replica_data``, ``replica_refused``) is not defined by section "Unit
boundaries". The register block is expected to drive it from its address
decode and to return a refused write as ``register_error``.

Verification
------------

``tests/test_range.py`` writes stimulus and the output of
``model.range_compress.compress_echo`` into build/range/ and runs the
Verilator testbench ``tb/range/tw_range_tb.sv``. The testbench writes the
replica, checks that a write while enabled is refused, drives echoes with
random gaps and pauses, stalls ``bin_ready`` at random and stops at the first
bin that differs from the model, naming the echo and bin. The seven cases are
listed below. The last one is built with ``SYNTHESIS`` defined, so that it
runs the MULT18X18D branch of ``tw_range_cmul`` and the CCU2C branch of
``tw_range_chain`` against the models in ``tb/range/MULT18X18D.v`` and
``tb/range/CCU2C.v``. The first covers only the register settings used, and
the second only cells without INJECT1.

.. list-table:: Test cases
   :header-rows: 1

   * - Case
     - Echoes
     - Replica
     - Stall, gap
   * - Mixed
     - tone, chirps, random, walks of 0, slow, negative, wrapped and random d(n)
     - chirp
     - 30 %, 20 %
   * - Heavy stalls
     - random, chirp, small random
     - random
     - 70 %, 50 %
   * - Back to back
     - four, no pause, rate checked
     - chirp
     - 0 %, 0 %
   * - Saturation corners
     - full-scale blocks and signs that saturate the quarter turns
     - flat
     - 10 %, 5 %
   * - Chain reset
     - five, reset at sample 1,000 of echo 2, which is then sent again
     - chirp
     - 20 %, 10 %
   * - Cut echoes
     - seven, echoes 1, 2, 4 and 5 sent as zeros with echo_abort from sample
       0, 1, 1,792 and 3,583, each expected as a zero echo
     - chirp
     - 20 %, 10 %
   * - Multiplier primitives
     - chirp, random, full-scale blocks, walks of slow, random and negative d(n)
     - chirp
     - 25 %, 10 %

An eighth test checks the W8 adder identity of ``tw_range_rotate`` against
``model.fixed.rnd`` for every 19-bit input. Each memory stage carries a
simulation assertion that stops the run when a slot is read while a write
to it is still in flight, which is the condition that lets the delay
memories omit collision logic. Every stage asserts that a butterfly reads
the slot of its input, and the units of the first two forward stages assert
that none of their results needs the limit they leave out. The
assertions are left out of the build with ``SYNTHESIS`` defined. Register contents are
randomized at start. The tests do not cover a long run at the full echo rate
or a replica rewrite between echoes, and the synthesized netlist is not
simulated.
