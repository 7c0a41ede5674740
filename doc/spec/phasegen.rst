.. ============================================================================
.. phasegen.rst : deramp phase generator datasheet section
.. ============================================================================

Deramp phase generator
======================

The phase generator (``tw_phasegen``) supplies the deramp rotations of both
focusers. For every column it derives the chirp rate c(r) of the column's
range bin from the host's constants with a shared reciprocal pipeline, forms
the column's start values, and then runs one phase context per chain that
delivers (cos, sin) for two echo offsets every clock. The model function
``model.phasegen`` is the executable form of this section and the RTL matches
it bit for bit.

Host constants
--------------

Each subswath's geometry holds three constants for the generator. They are
unsigned register values, listed below.

.. list-table:: Chirp-rate constants
   :header-rows: 1

   * - Name
     - Bits
     - Unit
     - Value
   * - K (scale)
     - 32
     - 2^-24 m
     - V^2 / (lambda PRF^2)
   * - R0 (near range)
     - 32
     - 2^-14 m
     - slant range of bin 0
   * - dR (spacing)
     - 32
     - 2^-24 m
     - slant range bin spacing

``model.phasegen.host_constants`` converts physical values to these
registers. With them c(r) = -Ka(r) / (2 PRF^2) = -K / R(r) cycles per
echo^2, so no division by the PRF is done on chip.

Chirp rate
----------

The rate of range bin r (0 to 4,095) is computed in the following steps.
All intermediate values are unsigned unless stated.

1. Slant range R = R0 2^10 + r dR in units of 2^-24 m, clamped to
   [2^33, 2^42 - 1] (512 m to 262 km).
2. With e the position of the leading one of R (33 to 41) and s = e - 24, the
   mantissa is X = R >> s (25 bits, 1.24 format, truncated).
3. The seed is Y0 = S[X[23:14]] from a 1,024-entry ROM with
   S[i] = floor(2^28 / (2,049 + 2 i) + 0.5), 17 bits.
4. The excess E = signed(wrap(X Y0, 32), 32) >>> 14 is an 18-bit signed
   value, because x y0 - 1 stays below 2^-10.
5. One Newton-Raphson step gives Y1 = Y0 2^11 - rnd(Y0 E, 16), the
   reciprocal 1/x in units of 2^-28 (28 bits).
6. c = -rnd(K Y1, s + 4), signed, in units of 2^-48 cycles per echo^2.

The seed ROM image rtl/phasegen/reciprocal_seed.hex is written by
``python3 -m model.phasegen``. Bounds in steps 4 and 5 hold for every one of
the 2^24 mantissas, which the unit tests check exhaustively.

The accuracy of c(r) against double precision is given below for bins 0 to
3,071 and near ranges from 1 km to 100 km. The error comes from the single
Newton step (at most 2^-22 relative) and the final rounding of c to half a
unit. At the largest useful rate, 2^-9 cycles per echo^2, it moves the phase
at an echo offset of 128 by less than 10^-5 cycles, far below the 2^-12 cycle step of the
sine table.

.. list-table:: Chirp-rate error over 1 km to 100 km
   :header-rows: 1

   * - K
     - dR
     - Largest relative error
   * - 0.01 m
     - 1.0 m, 7.5 m, 30 m
     - 2.41e-7, 2.43e-7, 2.43e-7
   * - 1 m
     - 1.0 m, 7.5 m, 30 m
     - 2.41e-7, 2.41e-7, 2.41e-7
   * - 100 m
     - 1.0 m, 7.5 m, 30 m
     - 2.41e-7, 2.41e-7, 2.41e-7

Column start and recurrence
---------------------------

A column request names the range bin, the range block's centroid f and the
burst centre index n_ctr of section "Burst placement", so m_0 = -n_ctr. With
u = n_ctr the start values are

P_0 = wrap(c u^2 - f u, 48), G_0 = wrap(f + 2 c (1 - u), 48)

where G = F / 2 is half the step of section "Deramp phase". Each chain runs

P_{k+1} = wrap(P_k + 2 G_k, 48), G_{k+1} = wrap(G_k + 4 c, 48)

and gives echo offset m_0 + 2k the phase P_k and offset m_0 + 2k + 1 the
phase wrap(P_k + G_k - c, 48). The table index is
p = wrap(rnd(phase, 36), 12) and the output is (cos p, sin p) from the
quarter-wave table of section "Number formats and arithmetic". The focuser
applies the conjugate.

The RTL forms P_0 as u (c u - f) in two radix-4 passes over the 8-bit u,
the first giving c u and the second the product with c u - f. The second
pass starts from 2^27 instead of zero, so the register ends at P_0 + 2^35.
Every phase of the column then carries the 2^35, and the rounded table index
is simply bits 47 to 36.

Holding G rather than F is needed for exactness. F is known only modulo
2^48, so F >>> 1 is right only modulo 2^47 and would put half a cycle on
about half of the odd samples. ``model.phasegen.column_start`` returns F_0
modulo 2^49 for this reason.

Interface
---------

Every port except the clock is doubled, index 0 for chain A and index 1 for
chain B, and the chains share no handshake. The ports are listed below.

.. list-table:: Ports of tw_phasegen
   :header-rows: 1

   * - Signal
     - Width per chain
     - Meaning
   * - clk
     - 1
     - dp clock
   * - chain_reset
     - 1
     - synchronous reset of the chain's context, active high
   * - request_valid, request_ready
     - 1, 1
     - column request handshake
   * - request_bin
     - 12
     - range bin r
   * - request_centroid
     - 48
     - f in units of 2^-48 cycles per echo
   * - request_centre
     - 8
     - n_ctr, 0 to 255
   * - request_echoes
     - 9
     - N, 1 to 511
   * - request_scale, request_near_range, request_spacing
     - 32 each
     - K, R0 and dR of the burst's geometry
   * - phase_valid, phase_ready
     - 1, 1
     - rotation handshake, one pair of echo offsets per transfer
   * - phase_even
     - 36
     - cos in bits 35:18 and sin in bits 17:0 for offset m
   * - phase_odd
     - 36
     - the same for offset m + 1
   * - phase_first, phase_last
     - 1, 1
     - first and last pair of the column
   * - phase_rate
     - 48
     - c(r) of the column, signed, for the grid mapping

A column gives ceil(N / 2) transfers. For an odd N the odd half of the last
transfer belongs to offset m_0 + N and is not used. The request carries the
burst's own constants, so a geometry change never reaches a burst recorded
with an older set.

Timing
------

A request is accepted when the chain's start slot is free. Its rate leaves
the shared pipeline 17 clocks later, and the start values take 11 more
clocks, so a chain takes one request every 31 clocks. A finished column
waits in the start registers and becomes active when the previous column's
last pair issues, with no idle clock between columns. The next request is
accepted in the clock after that. Columns of 64 echoes (32 transfers)
therefore stream at two samples per clock, provided the focuser offers the
next request as soon as request_ready is high. Shorter columns are outside
the specification's burst lengths and leave gaps. A column of one pair is
always followed by one idle clock, because a column never becomes active in
the clock after the first pair of the previous column issues. The first
transfer of a chain leaves 37 clocks after its first request is accepted.

The output queue holds 16 transfers. A pair issues only while fewer than 16
are in flight or queued, so phase_ready may be held low for any time
without loss.

Each chain owns two quarter-wave ROMs of 1,024 x 18 in dual-port EBR, one
for the even and one for the odd offset, and every port reads one of cos or
sin. The reciprocal uses one EBR for the seed and nine MULT18X18D.

Reset
-----

A chain reset clears the chain's start slot and active column, pipeline
and queue in one clock, and drops that chain's requests in the shared
pipeline. The other chain keeps running at full rate. request_ready is low
while the chain is in reset.

Timing closure
--------------

The accumulators are split into 24-bit halves. The lower halves update at
issue, and the upper halves one clock later with the lower carries taken
from registers. Each loop therefore closes a 24-bit add and a two-way select
in one clock, and the outputs are reassembled exactly in the next stage.

The shared rate pipeline does not carry the request fields along its
stages. It reads bin, dR and R0 from the requesting chain's request
registers at stages 1 and 3, and K at stage 12. This is exact because a
chain holds those registers from acceptance until its rate returns, and a
request dropped by a chain reset returns no rate. The phase rate is written
into its own 16-entry queue when a pair issues, at the slot that the pair
reaches six clocks later, so it does not ride through the phase pipeline.
