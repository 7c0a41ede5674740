.. ============================================================================
.. focuser.rst : azimuth focuser datasheet section
.. ============================================================================

Focuser structure
=================

Each chain owns one focuser (``tw_azimuth_focuser``). It takes the columns of
a finished burst from the corner turn one sample per transfer, holds a whole
column, and then deramps, weights, pads and transforms it at two samples per
clock. The spectrum is centred and reordered into natural bin order, and the
interpolator forms every grid line of the burst's window, detects it and
sends one pixel update per line. The arithmetic is that of section "Azimuth
focuser", and the testbench compares every update with
``model.azimuth.focus_burst`` bit for bit. The rotations come from the
chain's own context of the phase generator, which is a separate unit.

The blocks of the data path are listed below in stream order.

.. list-table:: Focuser blocks
   :header-rows: 1

   * - Block
     - Module
     - Rate
   * - Column buffer, two column slots
     - ``tw_azimuth_focuser``
     - one sample per clock in
   * - Deramp, weighting, placement and zero padding
     - ``tw_focuser_deramp``
     - two samples per clock
   * - Transform of 64, 128 or 256 points
     - ``tw_focuser_fft``
     - two samples per clock
   * - Centring and reorder, four spectrum slots
     - ``tw_focuser_reorder``
     - two samples per clock in
   * - Grid frequency of the first line and line step
     - ``tw_focuser_mapping``
     - one column in 84 clocks
   * - Interpolation, detection and update queue
     - ``tw_focuser_interp``
     - one line in 9 clocks

Interface
---------

All ports are in the dp domain. The column and update streams follow section
"Unit boundaries", and the phase generator ports are those of one chain of
``tw_phasegen``. The ports are listed below.

.. list-table:: Ports of tw_azimuth_focuser
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - clk, reset
     - 1, 1
     - dp clock and the chain's synchronous reset, active high
   * - column_valid, column_ready, column_data, column_index, column_echo_index, column_first, column_last, column_burst_tag
     - 1, 1, 36, 12, 9, 1, 1, 4
     - column stream of section "Unit boundaries"
   * - descriptor_tag
     - 4
     - burst tag of the column being looked up
   * - descriptor
     - ``burst_desc_t``
     - descriptor of that burst (subswath, echoes, log2_fft and walk_columns are used)
   * - descriptor_first_line
     - 32
     - first line j_lo of the burst's window
   * - descriptor_lines
     - 8
     - number of window lines j_hi - j_lo + 1, zero for an empty window
   * - descriptor_line_time
     - 48
     - T_{j_lo} - n_c 2^16, signed, in 2^-16 echoes
   * - descriptor_pitch
     - 32
     - grid pitch P in 2^-16 echoes
   * - descriptor_scale, descriptor_near_range, descriptor_spacing
     - 32 each
     - K, R0 and dR of the burst's geometry
   * - centroid_block, centroid
     - 5, 48
     - range block floor(r / 96) of the column and the burst's centroid in use for it
   * - weight_write, weight_subswath, weight_index, weight_value
     - 1, 2, 8, 18
     - host write of a[n] of one subswath
   * - detection_shift
     - 4
     - s_det of the polarization
   * - request_valid, request_ready, request_bin, request_centroid, request_centre, request_echoes, request_scale, request_near_range, request_spacing
     - 1, 1, 12, 48, 8, 9, 32, 32, 32
     - column request to the phase generator
   * - phase_valid, phase_ready, phase_even, phase_odd, phase_first, phase_last, phase_rate
     - 1, 1, 36, 36, 1, 1, 48
     - rotations from the phase generator
   * - update_valid, update_ready, update_power, update_line, update_column, update_subswath
     - 1, 1, 36, 32, 12, 2
     - pixel update stream of section "Unit boundaries"

The burst table is read by tag. The focuser holds descriptor_tag and
centroid_block from the first sample of a column and samples every descriptor
and centroid input on the third clock edge after, so the table may register
its read and the estimator its output. The window fields are not part of ``burst_desc_t``. They are
derived from the geometry and the burst schedule as in section "Line window"
and must be stored in the burst table beside the descriptor.

Column input
------------

A column is written into the column buffer by echo index, even echoes in one
bank and odd echoes in the other, so that a pair of echoes can be read in one
clock. There are two column slots. column_ready is high while a column is
being received, and at a column's first sample it also requires a free slot
and a finished lookup of the previous column. On the first sample the
focuser reads the burst table and then sends the column's request to the
phase generator with n_ctr = N_fft / 2 - p0. The request is sent while the
column is still arriving, so its first rotation is normally waiting when the
column is complete.

Transform input
---------------

A complete column starts the transform when a spectrum slot is free and the
mapping unit is idle. A column of another transform size also waits until
the transform is empty. Transfer t carries transform inputs 2t and 2t + 1,
which hold echoes 2t - p0 and 2t + 1 - p0, and an input outside 0 to N - 1
is zero. The rotations come in echo pairs (2k, 2k + 1). For an even p0 both
samples of a transfer come from one pair. For an odd p0 (N = 65 or 129, for example)
lane 0 takes the odd echo of the previous pair, which is held in a register. A
transfer that needs a pair waits for phase_valid, and a transfer of padding
never waits.

Each sample is multiplied by (cos p, -sin p) with cmul(., ., 17, 18) and then
by a[n] with sat(rnd(., 17), 18). Both samples of a transfer are multiplied
every clock. The weighting RAM holds 256 weights for each of the four
subswaths, with the weights of an even and an odd echo in one word that is
written a half at a time. Only bits 16:0 of a weight are used, because the
specification's weights are at most 131,071.

Transform
---------

The transform is a pipeline of eight radix-2 delay-feedback stages with two
lanes. Lane 0 carries the even inputs and lane 1 the odd inputs, so every
stage except the last pairs samples within a lane, and the last stage pairs
the two lanes of one transfer. The stages, the small factors and the general
twiddles follow the group splits of section "Fast Fourier transform
arithmetic" and are listed below. The shorter sizes skip the first stages,
and with the group splits of that section the second, fourth, sixth and
eighth stages are the scaled ones for every size. The scaling of a stage is
therefore fixed at synthesis (parameter SCALED of ``tw_focuser_stage``).

.. list-table:: Transform stages
   :header-rows: 1

   * - Stage
     - Span (inputs)
     - Delay per lane
     - Factor after the stage
     - Used for
     - Scaled
   * - first
     - 128
     - 64
     - -j (group of 2)
     - 256
     - no
   * - second
     - 64
     - 32
     - W_256^(a c), or W_128^(a c) for 128 points
     - 256, 128
     - yes
   * - third
     - 32
     - 16
     - W8, -j, W8^3
     - all
     - no
   * - fourth
     - 16
     - 8
     - -j
     - all
     - yes
   * - fifth
     - 8
     - 4
     - W_64^(a c)
     - all
     - no
   * - sixth
     - 4
     - 2
     - W8, -j, W8^3 (lane 1 only for W8)
     - all
     - yes
   * - seventh
     - 2
     - 1
     - -j (lane 1)
     - all
     - no
   * - eighth
     - 1
     - none
     - none
     - all
     - yes

Every butterfly except the last registers its unsaturated results
together with two select terms for each result. In the next clock one LUT
per bit forms the saturated result, or passes the word that the stage sends
instead (the emitted difference or the first-half sample). A scaled sum
(p + q + 1) >> 1 of two 18-bit values lies in [-2^17, 2^17 - 1], so it is
never saturated, and its +1 enters as the carry of the adder. A scaled
difference is formed from it as ((p + q + 1) >> 1) - q, which equals
(p - q + 1) >> 1 without an adder layer in front of the carry chain.

The delays are held as listed below.

.. list-table:: Stage delays
   :header-rows: 1

   * - Stage
     - Delay held in
     - Read into the butterfly
     - Difference written after its read
   * - first
     - block RAM
     - through two registers
     - 4 clocks
   * - second
     - LUT RAM, two banks
     - through one register
     - 3 clocks
   * - third
     - LUT RAM
     - unregistered
     - 2 clocks
   * - fourth
     - LUT RAM
     - through one register
     - 3 clocks
   * - fifth, sixth
     - two shift registers
     - head of the input line
     - enters the difference line 1 clock later
   * - seventh
     - pair registers
     - held pair
     - none

Accesses to one slot of a delay memory are at least a delay apart, so a
write never meets a later read of the same slot. The read slot follows the
half of the block, not in_valid, because no emission runs during a second
half. In the fifth and sixth stages every input shifts the input line, so at
a second-half input its head is the input a delay earlier. The differences
enter a second line and leave from its head, and the emission starts two
clocks after the last input of a block. The seventh stage holds a pair when
its second sample arrives and forms the sum and then the difference with one
carry chain.

These orders, and the order of the column contexts, are checked by the
simulation assertions listed below. They are left out of synthesis
(SYNTHESIS defined), and they run in the focuser testbench and in the
top-level testbench.

.. list-table:: Ordering assertions
   :header-rows: 1

   * - Block
     - Assertion
     - Order it checks
   * - tw_azimuth_focuser
     - a context never enters a full tail that does not move up in that
       clock
     - at most two columns hold slots
   * - tw_azimuth_focuser
     - a full head has its column slot busy
     - the head context belongs to the column in the transform slot
   * - tw_focuser_stage, fifth and sixth stages
     - no difference enters the difference line while it emits
     - one shift of the difference line per clock
   * - tw_focuser_stage, first to fourth stages
     - no emission in a second half of a block
     - the read slot may follow the half of the block

The W8 factor multiplies by 46,341 over two clocks as
45 s 2^10 + (s + 128) 2^8 + 5 s, which includes the rounding constant 2^15.
A sample that takes no W8 factor passes the product in the select that also
saturates it, so it needs no delay line of its own. Each lane of a general
twiddle reads the whole of rtl/tables/twiddle_256.hex from its own block
RAM, so no quadrant is folded and no factor is negated.

Spectrum buffer
---------------

Output t of lane 0 is bin bitrev(2t) and output t of lane 1 is that bin plus
N_fft / 2, so the lower half of the spectrum goes to one bank and the upper
half to the other, each at address bitrev(t). Bins with an odd index are
negated on the write (Xc = (-1)^k X), with -(-2^17) held at 2^17 - 1. The
negation is formed as a - x with a = -1 for x = -2^17 and 0 otherwise. Each
bank holds four spectrum slots of 128 bins. A slot is taken when its column
enters the transform and released when the interpolator has read its last
tap.

Grid mapping and interpolation
------------------------------

The mapping unit starts when the column's first rotation arrives with c(r)
on phase_rate. It forms both products -2 c P and -2 c (T_{j_lo} - n_c 2^16)
with one radix-2 shift-and-add accumulator of 64 bits (32 steps for P and 48
for the line time), and writes U_lo and S into the column's spectrum slot. A
negative line time is taken unsigned and corrected by subtracting the
multiplicand at bit 48, which gives bits 63:0 of the signed product. P, the
line time and the centroid are read from the column's input slot, which is
held until the column has left the deramp.

The interpolator works on one spectrum slot at a time. A column whose output
column r - D_b lies outside 0 to 3,071, or whose window is empty, is
released without updates. Otherwise every line of the window takes nine
clocks: one to form q_j and phi_j from U_j (and step U_j by S) and eight to
read the taps Xc[wrap(q_j - 3 + t, L)] and h[phi_j][t] and accumulate both
parts at full width. The sum is reduced with sat(rnd(., 17), 18). One
multiplier squares I and Q on consecutive clocks, and the power is rounded by
s_det. The line number, output column and subswath of a line are held in a
ring of four tags from the line's start until its update is queued.

Pixel updates
-------------

Updates leave in column order, and within a column in increasing line order.
The update queue holds 16 updates. A line starts only while the lines in
flight and the queued updates are fewer than 16, so update_ready may be held
low for any time without loss. A held update stream backs up through the
spectrum slots and the column slots to column_ready. The phase generator
contexts of the two chains are separate, so a held chain never stalls the
other chain.

Throughput
----------

A column takes the largest of the following times, in clocks: N to receive
it, N_fft / 2 + 3 to feed the transform, 9 lines + 3 to interpolate it and
about p0 / 2 + 87 for the mapping unit, which starts with the column's first
rotation and takes 84 clocks. The rate check of section "Grid envelope"
bounds the lines L that a burst updates by L < 11,000,000 N / (6,144 PRF),
which is 0.128 N at 14 kHz and more at lower PRFs. The budget is
90 MHz N / (3,072 PRF) clocks per column, so the 9 L clocks of the
interpolator take at most 55 % of it at any accepted PRF. The rates measured
in the testbench with no gaps, no stalls and N / 8 lines in every burst, just
below the bound at 14 kHz, are given below (``test_focuser``, 60 columns per
burst).

.. list-table:: Column rate per burst length
   :header-rows: 1

   * - N
     - N_fft
     - Budget at 14 kHz (clocks)
     - Measured, chain a (clocks)
     - Measured, chain b (clocks)
   * - 64
     - 64
     - 133.9
     - 86.7
     - 89.3
   * - 65
     - 128
     - 136.0
     - 103.3
     - 104.3
   * - 128
     - 128
     - 267.9
     - 129.8
     - 142.7
   * - 129
     - 256
     - 269.9
     - 136.3
     - 148.8
   * - 256
     - 256
     - 535.7
     - 268.6
     - 268.4

Latency
-------

The latencies measured in the testbench are given below for a free
transform and a free interpolator. A change of transform size first waits
for the previous column to leave the transform.

.. list-table:: Latency in clocks
   :header-rows: 1

   * - Step
     - 64 points
     - 128 points
     - 256 points
   * - Last sample of a column to transform start
     - 2
     - 2
     - 2
   * - Transform start to first transform input
     - 10
     - 10
     - 10
   * - First transform input to first transform output
     - 62
     - 103
     - 172
   * - Transform start to spectrum written
     - 104
     - 177
     - 310
   * - Spectrum written to first update of the column
     - 22
     - 22
     - 22
   * - Each further line
     - 9
     - 9
     - 9

Memories and multipliers
------------------------

The memories of one focuser are listed below.

.. list-table:: Memories
   :header-rows: 1

   * - Memory
     - Size
     - Mapped to
   * - Column buffer, even and odd echoes
     - 2 x 256 x 36
     - 2 EBR
   * - Weighting, even and odd echoes in one word
     - 512 x 36
     - 1 EBR
   * - Spectrum buffer, lower and upper half
     - 2 x 512 x 36
     - 2 EBR
   * - Interpolation kernel
     - 512 x 18
     - 1 EBR
   * - Delay memory of the first stage
     - 64 x 72
     - 2 EBR
   * - Delay memories of the second to fourth stages
     - 32 x 72, 16 x 72, 8 x 72
     - LUT RAM
   * - Delays of the fifth and sixth stages, input and difference lines
     - 2 x 4 x 72, 2 x 2 x 72
     - flip-flops
   * - Pair registers of the seventh stage
     - 3 x 72
     - flip-flops
   * - Twiddle tables, one copy per lane
     - 4 x 256 x 36
     - 4 EBR
   * - Line tags
     - 4 x 46
     - LUT RAM
   * - Update queue
     - 16 x 82
     - LUT RAM

The multipliers of one focuser are listed below. The plan allows about 14 per
chain plus about 6 for two samples per clock. The two general twiddles alone
need 16 at two samples per clock, so the budget cannot be met with this
structure. Both focusers take 62 of the device's 156 MULT18X18D.

.. list-table:: Multipliers (MULT18X18D)
   :header-rows: 1

   * - Use
     - Count
   * - Deramp, two complex products
     - 8
   * - Weighting, two samples
     - 4
   * - General twiddle after the front group, two lanes
     - 8
   * - General twiddle after the middle group, two lanes
     - 8
   * - Interpolation, I and Q
     - 2
   * - Detection
     - 1
   * - Total
     - 31

Every multiplier is a MULT18X18D with both operand registers and the output
register on CLK0. The pipelines have no enable, so CE0 is tied high and
RST0 low. A multiplier takes unregistered operands and puts out the 36-bit
signed product two clocks later, so the pipeline registers listed below are
held in the blocks and not in the fabric.

.. list-table:: Pipeline registers held in the multipliers
   :header-rows: 1

   * - Use
     - Operand registers
     - Output registers
   * - General twiddle
     - sample and block RAM word of W_256
     - the four terms of cmul(x, W, 16, 18)
   * - Deramp
     - column word and rotation
     - the four terms of cmul(s, (cos p, -sin p), 17, 18)
   * - Weighting
     - rounded deramp result and the weight read
     - I a[n] and Q a[n]
   * - Interpolation
     - selected tap and kernel word
     - I h and Q h
   * - Detection
     - z_I or z_Q, selected
     - the square

The complex products add their terms in a fabric register and round each
part with one carry chain whose carry in is bit SHIFT - 1 of the sum. An
overflow of the kept bits selects the limit inside the same chain. This
gives round_limit(., 16) and round_limit(., 17) exactly, which a SAT proof
over every 37-bit sum (tb/focuser/round_check.sh) shows for the focuser's
complex product and for the range compressor's. The deramp takes the
conjugate form, with the real part I cos p + Q sin p and the imaginary part
Q cos p - I sin p, so no factor is negated.

Resources and timing
--------------------

One focuser placed and routed alone (runs/focuser_ooc.md, run 33) uses the
resources below and reaches 127.8 MHz and 134.2 MHz on seeds 1 and 2 against
the unit target of 120 MHz. TRELLIS_COMB and TRELLIS_FF are the packer's
counts.

.. list-table:: Resources of one focuser
   :header-rows: 1

   * - Resource
     - Used
     - Budget per focuser
   * - TRELLIS_COMB
     - 8,926
     - 9,500
   * - TRELLIS_FF
     - 8,191
     -
   * - LUT RAM (TRELLIS_RAMW)
     - 148
     -
   * - EBR (DP16KD)
     - 12
     - 12
   * - MULT18X18D
     - 31
     - 31

The flip-flops have no budget of their own, because the device has room for
them. The butterflies register their results, the delays of 4 and 2 are
shift registers and the input contexts are registers. The operand and
product registers of the multipliers are in the blocks, which took 1,662
flip-flops out of the fabric beside the multiplier rows.

Besides the registered delay reads, the flags of a transform input are
formed one transfer ahead, so a column spends one clock forming the flags of
its first transfer. The transform start is decided one clock ahead, and the
size decodes of the transform and of the general twiddles are registered.
The block RAM words of the twiddles, the column buffer, the weights and
the spectrum enter the operand registers of the multipliers directly. Only
the bank select of the spectrum and the collision bypass of the weights lie
on the way, and these paths are the worst of the unit.

Reset
-----

reset clears the slots, the transform, the interpolator and the update
queue in one clock. column_ready, phase_ready and update_valid are low and
weight writes are ignored while reset is high. The weighting RAM keeps its
contents through a reset. The phase
generator context of the chain must be reset with it, because rotations of
an abandoned column would otherwise reach the next one. The chain also holds
the focuser and its phase generator context in reset while the corner turn
flushes the ring after an SRAM reset, because every column they hold then
belongs to a dropped burst. The testbench resets
chain a in mid-traffic, presents a column in the first clock after the
reset, and checks that chain b continues unchanged.

Verification
------------

``tests/test_focuser.py`` builds the testbench tb/focuser/tw_focuser_tb.sv in
Verilator with both focusers and ``tw_phasegen``. tb/focuser/make_vectors.py
draws five bursts per chain (N = 64, 65, 128, 129 and 256, in opposite orders
for the two chains) with random geometry, centroids, weights and column data
from 32 to full scale, runs ``model.azimuth.focus_burst`` on all 3,072
columns and feeds a chosen set of columns (range bins at the block edges and
at both ends of the output range among them). Every update is compared with
the model, and the run stops at the first mismatch with the column, line and
values. The cases run are listed below. A copy of the RTL that takes the
centring sign from the wrong bit for 256 points was also run once and failed
at its first update, and so did a copy whose W8 multiply adds 127 in place of
128. A copy whose scaled sums lose their rounding carry and a copy whose
seventh stage loses the carry of its subtraction failed the first seed at
updates 0 and 4. A copy of tw_focuser_cmul whose conjugate form subtracts
the terms of its imaginary part in the wrong order failed every case that
compares updates. The RTL that still chose the scaled stages at run time fails
the other burst lengths case since the 128-point split changed. A tag ring of two
entries passes every case, so the depth of the ring is not checked by the
testbench.

.. list-table:: Testbench cases
   :header-rows: 1

   * - Case
     - Stimulus
   * - Three seeds
     - random column gaps and update_ready stalls (20 and 30 %, 50 and 70 %, 5 and 90 %)
   * - Other burst lengths
     - N = 66, 67, 130, 200 and 255, where N = 66 has an odd p0 with an even N
   * - Detection without rounding
     - s_det = 0
   * - Held chain
     - chain b update_ready low for 150,000 clocks, and chain a must finish before its release
   * - Reset
     - chain a reset at clock 15,000 and fed again from the start
   * - Column rate
     - no gaps or stalls and N / 8 lines, with every rate within the budget above
   * - Wrong vector
     - one expected power changed, and the testbench must fail at that update
   * - No vectors
     - missing vector folder, and the testbench must fail
   * - Damaged copies, one per assertion
     - a third column taken while two hold slots, both slots freed by one
       transform, the fifth and sixth stages emitting a clock early, and the
       first four stages emitting from the first second-half input. Each copy
       must stop on its own assertion.

The suite simulates the behavioural branch of tw_focuser_multiplier and of
the rounding chain. The branch with MULT18X18D and CCU2C was simulated only
outside the suite, against the models in tb/range, and its twiddle, deramp
and update streams matched those of the behavioural branch clock for clock.

Contract notes
--------------

The output column is r - D_b, as in section "Detection and update" and in
the model. The window and the line time of the first line are read from the
burst table, as described under "Interface", because ``burst_desc_t`` does
not carry them. Lines per burst are limited to 255 by the width of
descriptor_lines, far above what the grid envelope allows.
