.. ============================================================================
.. azimuth.rst : azimuth focuser, grid mapping and centroid estimate
.. ============================================================================

Azimuth focuser
===============

The focuser reads each range column of a finished burst from the echo ring,
deramps and weights it, transforms it, and interpolates the spectrum onto the
output grid lines that the burst covers. Interpolation replaces the mapping
of whole bins to lines, which loses up to 3.9 dB on a target midway between
bins and leaves stripes where the line pitch is not a whole number of bins.
The function ``model.azimuth.focus_burst`` is the executable form of this
section.

Burst placement
---------------

A burst of N echoes (64 to 256) uses the transform size N_fft, the smallest
of 64, 128 and 256 not below N, with L = log2 N_fft. Echo index n (0 to N - 1)
is placed at transform input i = n + p0 with p0 = (N_fft - N) >> 1, and the
other inputs are zero. The burst centre is echo index
n_ctr = N_fft / 2 - p0, and the burst centre echo number is
n_c = n_first + n_ctr, where n_first is the echo number of echo index 0.
Transform input i therefore carries echo offset m = i - N_fft / 2 from the
burst centre.

Column processing
-----------------

For column r the focuser forms, for every echo index n,

1. y = cmul(s(n, r), (cos p, -sin p), 17, 18), the deramp of section
   "Deramp phase" with m = n - n_ctr;
2. z = (sat(rnd(yI a[n], 17), 18), sat(rnd(yQ a[n], 17), 18)), where a[n] is
   the azimuth weighting of the subswath, 18-bit unsigned at most 131,071,
   written by the host;
3. X = the N_fft-point forward transform of section "Fast Fourier transform
   arithmetic" (bit-reversed output);
4. Xc[k] = (-1)^k X[k] for natural bin index k, with -(-2^17) saturated to
   2^17 - 1. This moves the time origin to the burst centre, so a point
   target's spectrum has no alternating sign and can be interpolated.

Replaced and missing echoes enter as zero samples. The centroid f of the
deramp is the value in use for range block floor(r / 96), which section
"Doppler-centroid estimate" defines.

Grid mapping
------------

Output line j of the grid has azimuth time T_j = T_0 + j P in echo numbers,
with T_0 (48 bits) and P (32 bits) in units of 2^-16 echoes. A target whose
zero-Doppler time is T appears after the deramp at the frequency
Ka(r) (T - n_c) / PRF^2 - f cycles per echo, with f the centroid in use. In
the units of section "Deramp phase" the frequency of line j is

U_j = wrap(U_lo + (j - j_lo) S, 48)

U_lo = wrap(rnd(-2 c(r) (T_{j_lo} - n_c 2^16), 16) - f, 48)

S = rnd(-2 c(r) P, 16)

where j_lo is the burst's first line. U_j is a frequency in units of 2^-48
cycles per echo and is read modulo one cycle. Only bits 63:0 of the two
products reach the 48-bit results, so a 64-bit product that wraps gives the
exact value. The bin position of line j in the transform is

v_j = wrap(rnd(U_j, 42 - L), L + 6), q_j = v_j >> 6, phi_j = v_j[5:0]

so q_j is the bin (natural index) below the line and phi_j the fraction in
64ths of a bin.

Interpolation
-------------

Line j of column r gets

Z_j = sum over t = 0 to 7 of h[phi_j][t] Xc[wrap(q_j - 3 + t, L)]

with both parts of the sum accumulated at full width and then reduced with
sat(rnd(., 17), 18). The kernel table h holds 64 phases by 8 taps of 18-bit
signed coefficients (ROM image rtl/tables/interp_kernel.hex, address
8 phi + t). Tap t of phase phi sits at the offset x = t - 3 - phi / 64 bins
from the interpolation point and holds a Kaiser-windowed sinc:

g(x) = sinc(x) I0(4 sqrt(1 - (x / 4)^2)) / I0(4)

h[phi][t] = floor(131,072 g(x) / sum over t of g(x) + 0.5)

The rounding residue of every phase is added to its largest tap, so each
phase sums to exactly 131,072. Phase 0 is the exception. Its centre tap
would be 131,072, one more than an 18-bit coefficient holds, so it is
131,071 and that phase sums to 131,071.

The window parameter (beta = 4) was chosen by sweeping beta for the default
weighting. A point target at a frequency between bins is interpolated at its
own frequency, and the result is compared with the true peak of the weighted
spectrum. The largest error over every N from 64 to 256 and 128 positions per
bin is given below, with the quantized kernel.

.. list-table:: Largest peak error of the interpolated spectrum, Hann weighting
   :header-rows: 1

   * - Kaiser beta
     - Largest error (dB)
   * - 2
     - 0.305
   * - 3
     - 0.129
   * - 3.5
     - 0.077
   * - 4
     - 0.043
   * - 4.5
     - 0.061
   * - 5
     - 0.090
   * - 6
     - 0.136

The kernel is held to 0.1 dB of the 0.5 dB peak-power allowance. ``test_model_tables`` repeats the check for
nine burst lengths.

Azimuth weighting
-----------------

The default weighting, written by the host, is a Hann weighting over the N
echoes of the burst:

a[n] = floor(131,071 (0.5 - 0.5 cos(2 pi (n + 0.5) / N)) + 0.5)

Hann is chosen because an 8-tap kernel can only reproduce the peak of a
spectrum whose weighting falls to zero at the burst edges. With the same
sweep of the kernel window, the best largest error is 0.118 dB for a Hamming
weighting (beta = 3.5) and 0.467 dB for uniform weighting (beta = 2), against
0.043 dB for Hann. The Hann weighting also keeps the first azimuth sidelobe at
-31 dB. A host that writes another weighting must repeat the sweep with it
(``python3 -m model.tables --sweep``).

Line window
-----------

Each burst updates exactly the lines j_lo to j_hi of its window: the lines
with n_c 2^16 + A_lo <= T_j <= n_c 2^16 + A_hi, where A_lo and A_hi (signed,
48 bits, 2^-16 echoes) are part of the subswath's geometry. With integer
division rounding toward minus infinity,

j_lo = max(0, ceil((n_c 2^16 + A_lo - T_0) / P))

j_hi = floor((n_c 2^16 + A_hi - T_0) / P)

and the window is empty when j_hi < j_lo. The window is derived from the
geometry and the burst schedule alone, never from the centroid estimate, so
the set of bursts that touch a line is known before the first of them
arrives. Every column of the burst updates every line of the window.

Detection and update
--------------------

The pixel power is pw = usat(rnd(ZI^2 + ZQ^2, s_det), 36) for a
per-polarization shift s_det (0 to 15, host register; s_det = 0 means no
rounding). The update of column r goes to line j and output column r - D_b.
Columns outside 0 to 3,071 are dropped. The accumulator adds pw to the word
with usat(., 36).

The sign of the column offset follows from the range walk. A target at range
bin r_T at echo n_ref sits at r_T + w (n - n_ref) 2^-28 in echo n. The
compressor moves echo n by d(n) toward bin 0, which leaves the target at
r_T + D_b for every echo of the burst. Writing column r to r - D_b puts
every look of the target on column r_T.

Doppler-centroid estimate
-------------------------

The estimator taps the column reads before the deramp. For each range block
b (bins 96 b to 96 b + 95, 32 blocks) it sums over the burst

R_b = sum over r in block b and n = 0 to N - 2 of s(n + 1, r) s*(n, r)

with the real part sI(n + 1) sI(n) + sQ(n + 1) sQ(n) and the imaginary part
sQ(n + 1) sI(n) - sI(n + 1) sQ(n), exact. A product whose echo n or n + 1 is
replaced or missing is skipped. At the burst end the angle of R_b is taken as
follows.

1. Both parts are shifted by the same amount, left or right (arithmetic),
   so that the larger of their magnitudes has exactly 23 significant bits.
2. If the real part is negative, both parts are negated and the angle starts
   at 2^31, otherwise at 0.
3. Twenty-four CORDIC vectoring steps i = 0 to 23 follow. When the imaginary
   part is not negative, (x, y, z) becomes (x + (y >>> i), y - (x >>> i),
   z + alpha_i), otherwise (x - (y >>> i), y + (x >>> i), z - alpha_i), with
   alpha_i = floor(2^32 atan(2^-i) / (2 pi) + 0.5).
4. The estimate is f_b = wrap(z 2^16, 48) in units of 2^-48 cycles per echo.

A block whose sums are both zero keeps the centroid that was in use. The
estimate of a subswath's burst is used by that subswath's next burst, and it
is latched when that next burst's first column is read, however soon that
read follows the end of the previous burst. The first burst of a subswath
after start or rejoin uses the host centroid of the active geometry for
every block.

Model checks
------------

The checks below are run by ``tests/test_model_azimuth.py``,
``tests/test_model_tables.py`` and ``tests/test_model_chain.py`` and pass.

.. list-table:: Focuser checks in the model tests
   :header-rows: 1

   * - Check
     - Limit
   * - CORDIC angle of random 51-bit vectors against double precision
     - 2^-20 cycles
   * - Estimate of a tone of 0.1 and 0.7 cycles per echo
     - 10^-5 cycles
   * - Point target on a grid line, power against the weighted sum
     - 0.2 dB
   * - Point targets of the short chain case, peak against the scene
     - one line and one column
