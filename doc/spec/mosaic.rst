.. ============================================================================
.. mosaic.rst : mosaic accumulator, line closing, grid envelope, line out
.. ============================================================================

Mosaic and line out
===================

Each chain sums the looks of its bursts in its own SRAM accumulator and sends
every finished line as 8-bit codes. The function ``model.mosaic`` with
``model.chain.focus`` is the executable form of this section.

Mosaic accumulator
------------------

Each subswath owns one quarter of the accumulator region, 131,072 words, as a
ring of 42 line slots of 3,072 words. Line j of subswath s, column x is at

1,572,864 + 131,072 s + 3,072 (j mod 42) + x

Every pixel update of section "Detection and update" is one read-modify-write
that adds the power with usat(., 36). Updates to one word that are in flight
together are merged in the pipeline, so the result equals the updates applied
one after the other. A line is open from its first update until its readout
completes. Readout reads each word and writes zero back, so the next line in
the slot starts from zero. The whole region is cleared once at start, so a
word that no look reached is sent as zero.

Burst schedule
--------------

The burst of subswath s in cycle k starts at echo number

n_first(s, k) = SCHEDULE_ORIGIN + k C + BURST_OFFSET(s)

and its centre is n_c(s, k) = n_first(s, k) + n_ctr. A burst whose first echo
number is not on this schedule is refused and counted as missing. The line
window of every burst, and so the set of bursts that reach a line, follows
from the schedule and the active geometry alone.

Line closing
------------

The last burst of subswath s whose window holds line j is the one of cycle

k_last(j) = floor((T_j - A_lo - n_c(s, 0) 2^16) / (C 2^16))

A line closes when every burst of its subswath up to cycle k_last(j) has been
focused or declared missing. Bursts of one subswath are focused in schedule
order, so after burst k of subswath s is done every line with
k_last(j) <= k is read out, in increasing j. The first line of a subswath
after start is j_lo of its first burst, focused or missing. From then on
every line is sent once, including lines that no window reaches, which leave
with zero pixels and a look count of zero.

The burst timing unit of each chain keeps an echo-number estimate, which is
set by every committed echo and advances at the PRF in between. Once
subswath s has had a burst since the chain was enabled, a later burst of it
in cycle k that has not opened is declared missing in the cases below. A
burst that is open when the link is lost is dropped and declared missing at
once. A burst dropped by a ring flush is declared missing in the same way,
but the overdue rule of a flush is the one of a link that is up. Every
burst in the ring at an SRAM reset is declared missing. The lines that such
a reset can leave with part of a look are given in section "Mosaic
pipeline", "Ring flush".

- An echo of a later burst of the same subswath is committed first.
- The estimate reaches n_first(s, k) + N_s + 2 while the link is up, which
  is two echo periods after the end of the burst's schedule.
- The estimate reaches n_first(s, k) + 2 while the link is down, so a burst
  whose first echo has passed is declared as soon as the link goes down.

The time-out is needed because the next burst of a subswath can come a
whole cycle later (73 ms for four bursts of 256 echoes at 14 kHz), and a
line waiting for it would leave after the specification's 50 ms. No burst is
declared missing while the chain is disabled. A missing burst closes lines
like a focused one and adds one to the missing count of every line of its
window.

After retraining the chain rejoins at the first good echo that carries the
first-echo flag, and echoes before it are ignored. A change of centroid never
moves a window, so it can neither reopen a closed line nor put a look into a
line that has left.

Grid envelope
-------------

Two limits bound the grid, and both are checked at every geometry commit and
every grid commit. The checks use W = A_hi - A_lo and the pitch P, both in
2^-16 echoes, for each subswath s with burst length N_s.

Mosaic rate
   A burst updates at most floor(W / P) + 1 lines, which the check bounds by
   (W + P) / P. Every line costs one read and one write in each of 3,072
   columns, or 6,144 accesses. A burst is read from the ring in about N_s
   echo periods, the time its echoes took to arrive, so its update rate is
   6,144 PRF (W + P) / (N_s P). Readout and clearing of the four subswaths
   add 6,144 accesses per line at 2^16 PRF / P lines per second each. The
   sum must fit the specification's mosaic share of 11 M accesses per
   second:

   6,144 PRF (W + P + 4 N_s 2^16) <= 11,000,000 N_s P

   Both sides are compared as exact integers of up to 80 bits.

Line slots
   While burst k is focused, its own window is open and the lines that burst
   k - 1 closed may still await readout. Those lines span
   W + C 2^16 in time, and a span of that length holds at most
   floor((W + C 2^16) / P) + 1 lines. That count must not exceed 42:

   W + C 2^16 < 42 P

Every burst length must also lie in 64 to 256, every window must satisfy
0 <= W < 2^32 (a width below 65,536 echoes, 4.68 s at 14 kHz), and PRF, C
and P must be nonzero. The ENVELOPE register names
the limit that refused a commit. Examples of the rate check are given below,
with the line window W given as a number of pitches.

.. list-table:: Grid envelope examples
   :header-rows: 1

   * - N
     - PRF (Hz)
     - P (echoes)
     - W (pitches)
     - Mosaic rate (M/s)
     - Open lines
     - Result
   * - 64
     - 14,000
     - 8
     - 31
     - 86.0
     - 64
     - refused
   * - 256
     - 14,000
     - 8
     - 31
     - 53.8
     - 160
     - refused
   * - 256
     - 14,000
     - 128
     - 10
     - 6.4
     - 19
     - accepted
   * - 64
     - 14,000
     - 128
     - 4
     - 9.4
     - 7
     - accepted
   * - 64
     - 1,000
     - 24
     - 16
     - 2.7
     - 27
     - accepted (short test case)

The first row is the 64-echo case with the 32-line grid of a 256-echo burst.
Its updates alone come to 43 M accesses per second. The rate falls as the
pitch grows, so at 14 kHz a grid of about 20 lines per 256-echo burst with a
pitch of 128 echoes is near the densest accepted.

Line out
--------

A line's 8-bit pixel is a logarithm of the power sum. With e the index of the
most significant set bit of the sum and m the three bits below it (zero-filled
for e < 3), code = 8 e + m - o_out, clamped to 0 to 255, where o_out is the
OUTPUT_OFFSET register of the chain. A zero sum gives code 0. One code step is
0.376 dB.

Image lines
-----------

Every line leaves as a 128-bit header followed by 3,072 codes, column 0 first.
Within a subswath lines leave in increasing j. The order between subswaths
and between polarizations is free. The header fields are listed below.

.. list-table:: Line header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 127:96
     - line
     - grid line j
   * - 95:94
     - subswath
     - 0 to 3
   * - 93
     - polarization
     - 0 for chain A (H), 1 for chain B (V)
   * - 92:88
     - reserved
     - zero
   * - 87:80
     - looks
     - bursts focused into the line, saturating at 255
   * - 79:72
     - missing
     - missing bursts whose window holds the line, saturating at 255
   * - 71:56
     - replaced
     - replaced echoes in the focused bursts of the line, saturating at 65,535
   * - 55:48
     - version
     - geometry version of the last burst focused into the line, zero when
       the line has no look
   * - 47:32
     - reserved
     - zero
   * - 31:0
     - line echo
     - floor(T_j / 2^16) modulo 2^32

Limits of the model
-------------------

The model follows a geometry commit during a run only when the commit keeps
the schedule and every line window, and it runs one grid for a whole case.
Other commits during a run have no bit-exact reference yet. The model
declares a burst missing only when a later burst of its subswath arrives or
when its link is lost, without the time-out of section "Line closing". The
content of every line is the same either way, but the model closes some
lines later than the RTL may, so the test cases leave out the lines that are
still open at the end of the stimulus.
