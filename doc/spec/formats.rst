.. ============================================================================
.. formats.rst : number formats, link format and fixed-point arithmetic
.. ============================================================================

Number formats and arithmetic
=============================

This section fixes every format and rounding step that the model and the RTL
share. The RTL must match the model bit for bit, so any arithmetic not stated
here is a defect of this section.

Conventions
-----------

All signed values are two's complement. The rounding and saturation operators
below are used throughout.

.. list-table:: Arithmetic operators
   :header-rows: 1

   * - Operator
     - Definition
   * - ``rnd(x, s)``
     - ``(x + 2^(s-1)) >>> s`` for s > 0, round half up, arithmetic shift
   * - ``sat(x, w)``
     - x clamped to [-2^(w-1), 2^(w-1) - 1]
   * - ``usat(x, w)``
     - x clamped to [0, 2^w - 1]
   * - ``wrap(x, w)``
     - x modulo 2^w (two's complement wrap)
   * - ``cmul(a, b, s, w)``
     - complex product with one rounding: re = sat(rnd(ar br - ai bi, s), w),
       im = sat(rnd(ar bi + ai br, s), w)

A complex sample is written (I, Q). Sample n of a sequence at rate PRF that
carries a positive Doppler frequency f has phase +2 pi f n / PRF, so the
sample is (cos, sin) of that phase. Every stage below follows this
convention, including the sign of the deramp.

Link format
-----------

Each link has four data lanes and a forwarded clock of 300 MHz. Data is
double data rate at 600 Mb/s per lane. The receiver gears each lane by four
(IDDRX2F) and assembles one 16-bit word per 150 MHz link clock. In bit time t
(t = 0 first, t = 0 to 3) lane l carries word bit 4 (3 - t) + l, so the first
bit time carries bits 15 to 12 with bit 15 on lane 3.

The stream is a sequence of 16-bit words. The idle word, sent whenever no
frame is in progress, is also the training pattern.

.. list-table:: Link words
   :header-rows: 1

   * - Word
     - Value
     - Use
   * - Idle and training
     - 0xFF00
     - each lane sees 1100 per word, which fixes bit and word alignment
   * - Sync 0, sync 1
     - 0x1ACF, 0xFC1D
     - start of frame
   * - Header 0 to 3
     - see below
     - echo identification
   * - Payload
     - 7,168 words
     - 3,584 samples, I then Q, 16-bit signed each
   * - CRC high, CRC low
     - CRC-32
     - over header and payload words

One frame is 7,176 words (47.84 us at 150 MHz). The echo period at 14 kHz is
71.43 us, or 10,714 link clocks. The header fields are given below.

.. list-table:: Frame header
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 15:14
     - subswath, 0 to 3
   * - 0
     - 13
     - first echo of burst
   * - 0
     - 12
     - last echo of burst
   * - 0
     - 11:0
     - burst number, modulo 4,096
   * - 1
     - 15:9
     - reserved, zero
   * - 1
     - 8:0
     - echo index within the burst, 0 to N - 1
   * - 2, 3
     - 31:0
     - echo number, the transmitter's absolute pulse count, word 2 high

The CRC is CRC-32 with polynomial 0x04C11DB7, initial value 0xFFFFFFFF, no
reflection and no final XOR, computed over the 16-bit words most significant
bit first (the CRC-32/MPEG-2 variant). The frame is good when the CRC
computed over header and payload equals the transmitted CRC.

Range compressor
----------------

Input frame
   x[i] for i = 0 to 4,095 is the echo's sample i for i < 3,584 and zero
   after. The 16-bit components are sign-extended to 18 bits without shift.

Transform definition
   Both transforms are radix-2^3 transforms of size 4,096, split into four
   groups of three radix-2 stages. The forward transform is decimation in
   frequency with natural-order input and bit-reversed output. The inverse
   transform is decimation in time with bit-reversed input and natural-order
   output and uses the conjugate twiddle factors. Section "Fast Fourier
   transform arithmetic" gives the exact operation order and rounding.

Scaling
   Each transform scales by one half at stages 2, 4, 6, 8, 10 and 12 (counted
   from 1 at the input), a total of 1/64. Every stage output is saturated to
   18 bits.

Spectrum multiply
   Bin k (natural index, 0 to 4,095) of the forward transform is multiplied
   by the replica spectrum H[k] and by the range-walk rotation r[k, n] of the
   echo n:

   Z[k] = cmul(X[k], H[k], 15, 18)

   Y[k] = cmul(Z[k], r[k, n], 17, 18)

   H[k] is written by the host in natural bin order as 16-bit I and Q (1.15
   format). The rotation is defined in "Range walk".

Range gate
   The inverse transform's outputs 0 to 3,071 are kept as the echo's range
   bins, each 18-bit I and Q, one SRAM word per bin.

Range walk
   The host gives, per subswath, the walk w in units of 2^-28 range bins per
   echo (signed 32 bits) and the reference echo number n_ref (32 bits). The
   walk of echo number n is counted from n_ref, and the integer part that
   belongs to the whole burst is removed so that the shift applied inside
   the compressor stays small:

   D_b = rnd(w (n_c - n_ref), 28), computed with 64-bit intermediates and
   latched in the burst descriptor, where n_c is the burst centre echo number
   (section "Azimuth focuser").

   d(n) = w (n - n_ref) - D_b 2^28, in units of 2^-28 bins.

   With the signed bin index k_s = k for k < 2,048 and k - 4,096 otherwise,
   the rotation phase in units of 2^-40 cycles is
   theta = wrap(k_s d(n), 40), its 12-bit table index is
   p = wrap(rnd(theta, 28), 12), and r[k, n] = (cos p, sin p) from the
   quarter-wave table below. A positive d(n) advances the echo, moving a
   target d(n) bins toward range bin 0.

   The output image's range coordinate is the slant range at echo n_ref.
   After the rotation a target sits at bin r_T + D_b for every echo of the
   burst, where r_T is its bin at echo n_ref. Bin r of the burst is therefore
   written to output column r - D_b, so looks from all bursts of a target land
   on one column and no per-line range shift is needed.

Quarter-wave sine table
   One table format serves the compressor and the deramp. The table holds
   T[i] = floor(131071 sin(2 pi (i + 0.5) / 4096) + 0.5) for i = 0 to 1,023,
   18-bit signed. For a 12-bit phase p with quadrant q = p[11:10] and
   index i = p[9:0]:

   sin p = T[i], T[1023 - i], -T[i], -T[1023 - i] for q = 0, 1, 2, 3

   cos p = sin(wrap(p + 1024, 12))

   The half-step offset makes the quarter-wave symmetry exact and adds a
   constant phase of 2 pi / 8,192, which cancels in every detected output.

Fast Fourier transform arithmetic
---------------------------------

The same arithmetic serves the range transforms (4,096 points) and the
azimuth transform (64, 128 or 256 points). Data between stages is 18-bit
signed I and Q.

Twiddle factors
   W_M^m = exp(-j 2 pi m / M) is stored as the integer pair
   (floor(65536 cos(2 pi m / M) + 0.5), floor(-65536 sin(2 pi m / M) + 0.5)),
   18-bit signed (2.16 format). The inverse transform uses the conjugate.
   Multiplication by a twiddle factor is cmul(x, W, 16, 18). Multiplication
   by 1 and by -j (or +j in the inverse) needs no multiplier. It is exact
   except that a negated -2^17 saturates to 2^17 - 1, as every other 18-bit
   result does.

W8 factors
   Multiplication by exp(-j pi / 4) is
   (sat(rnd((xr + xi) 46341, 16), 18), sat(rnd((xi - xr) 46341, 16), 18)),
   and by exp(-j 3 pi / 4) it is the same product followed by a
   multiplication by -j. The inverse transform uses the conjugates,
   exp(+j pi / 4) = (rnd((xr - xi) 46341, 16), rnd((xr + xi) 46341, 16)),
   saturated the same way.

Decimation-in-frequency group
   A block of M = 2^L inputs is processed by a group of g radix-2 stages
   (g = 1, 2 or 3). Write the inputs as x[a + b M / 2^g] with
   a = 0 to M / 2^g - 1 and b = 0 to 2^g - 1. For every a the group computes
   the 2^g-point DFT over b by g radix-2 DIF stages. In each stage the
   butterfly forms u = p + q and v = p - q at full width, halves both with
   rnd(., 1) if the stage is a scaled stage, saturates both to 18 bits, and
   multiplies v by the stage's small twiddle factor W_{2^h}^e (h the number
   of stages left in the group including this one, e the position of the
   pair within its sub-block): for h = 3 these are 1, W8, -j, W8^3; for
   h = 2 they are 1, -j; for h = 1 there is none. Output c of the small DFT
   (c in natural order, 0 to 2^g - 1) is then multiplied by the general
   twiddle W_M^(a c) with cmul(., ., 16, 18); a c = 0 is exact. The 2^g
   sub-blocks of M / 2^g points (fixed c, all a) are transformed by the next
   group in the same way. The output is in bit-reversed order.

Decimation-in-time group
   The inverse transform is the transpose of the forward one: the groups are
   taken in reverse order, the general twiddle (conjugated) is applied to a
   group's inputs before its small DFT, and inside the small DFT each stage
   multiplies its second input by the conjugated small twiddle before the
   butterfly. Scaling and saturation apply to the butterfly outputs exactly
   as in the forward transform, with stages counted from the inverse
   transform's input.

Group split
   The transforms use these group sizes, listed from the input side.

.. list-table:: Radix-2^3 group split
   :header-rows: 1

   * - Points
     - Groups
     - Scaled stages
   * - 4,096
     - 3, 3, 3, 3
     - 2, 4, 6, 8, 10, 12
   * - 256
     - 2, 3, 3
     - 2, 4, 6, 8
   * - 128
     - 1, 3, 3
     - 1, 3, 5, 7
   * - 64
     - 3, 3
     - 2, 4, 6

The azimuth transforms run on one pipeline of eight stages, and the shorter
sizes skip its first stages. With the splits above, pipeline stages 2, 4, 6
and 8 are the scaled ones for every size, so no stage needs a run-time
scaling choice. The 128-point transform therefore scales by 1/16 rather than
by the 1/8 that the square root of its size would suggest.

The model's function ``model.fft`` is the executable form of this section.
Where the text and that function disagree the text governs, and the
difference is a defect to be fixed in both.

SRAM word formats
-----------------

.. list-table:: SRAM words
   :header-rows: 1

   * - Region
     - Bits 35:18
     - Bits 17:0
   * - Echo ring
     - range bin I, 18-bit signed
     - range bin Q, 18-bit signed
   * - Mosaic accumulator
     - power sum bits 35:18
     - power sum bits 17:0, 36-bit unsigned, saturating

Deramp phase
------------

For range bin r of a burst the deramp multiplies column sample n by
exp(-j 2 pi phi(m, r)), with m = n - n_ctr the echo offset from the burst
centre (n_ctr is defined in "Azimuth focuser") and phi in cycles:

phi(m, r) = f m + c(r) m^2

where f = f_dc / PRF is the Doppler centroid of the range block in cycles
per echo and c(r) = -Ka(r) / (2 PRF^2), Ka(r) = 2 V^2 / (lambda R(r)). All
three are held in units of 2^-48 cycles in 48-bit registers. The generator
runs at a stride of two echoes per clock:

- G_0 = f + c (2 m_0 + 2) and P_0 = f m_0 + c m_0^2, where m_0 is the first
  echo offset of the column;
- P_{k+1} = wrap(P_k + 2 G_k, 48) and G_{k+1} = wrap(G_k + 4 c, 48);
- phase of echo offset m_0 + 2k is P_k, and of m_0 + 2k + 1 it is
  wrap(P_k + G_k - c, 48).

G_k is half the stride-two phase step. It is held instead of the step itself
because the step is known only modulo 2^48, so halving it would lose its top
bit and put half of the odd samples half a cycle off.

Each phase is reduced to the 12-bit table index
p = wrap(rnd(phase, 36), 12) and the sample is multiplied by
(cos p, -sin p) from the quarter-wave table with cmul(., ., 17, 18). The
derivation of c(r) from slant range is given in section "Deramp phase
generator".
