<!-- ====================================================================== -->
<!-- model_scenes.md : point-target acceptance, written by model.acceptance -->
<!-- ====================================================================== -->

# Point-target acceptance of the fixed-point model

This record was written by `make scenes`. Each target's peak in the fixed-point chain is
compared with the double-precision reference. A target passes when the model peak
lies within 1 line and 1 column of the reference peak and its power is within 0.5 dB.
Offsets are model minus reference, and looks are given as model / reference.

## 1 low_prf_high_rate (pass)

4 kHz with an azimuth FM rate near 500 Hz/s. The PRF is 4000 Hz with bursts of 256/256/256/256 echoes, a line pitch of 120.0 echoes and a radial velocity of 2.0 m/s, which walks 0.051 bins per burst. The line window spans 0.90 s, and 4 bursts of 1024 echoes in all were simulated.

The peaks of the scene's targets are listed below.

| Target | Model line, column | Reference line, column | Offset | Power difference (dB) | Looks | Result |
|---|---|---|---|---|---|---|
| fast rate | 28, 162 | 28, 162 | +0, +0 | -0.10 | 4 / 4 | pass |

Over the model looks, the reference peak line lay this far from the nearest transform bin: +0.22 to +0.34 bin (fast rate).

## 2 low_prf_walk (pass)

4 kHz with 0.33 bin of range walk per 256-echo burst. The PRF is 4000 Hz with bursts of 256/256/256/256 echoes, a line pitch of 320.0 echoes and a radial velocity of 13.0 m/s, which walks 0.333 bins per burst. The line window spans 0.81 s, and 3 bursts of 768 echoes in all were simulated.

The peaks of the scene's targets are listed below.

| Target | Model line, column | Reference line, column | Offset | Power difference (dB) | Looks | Result |
|---|---|---|---|---|---|---|
| walker | 9, 412 | 9, 412 | +0, +0 | -0.06 | 3 / 3 | pass |

Over the model looks, the reference peak line lay this far from the nearest transform bin: -0.36 to -0.17 bin (walker).

## 3 midway (pass)

Target midway between azimuth bins at N = 256. The PRF is 14000 Hz with bursts of 256/256/256/256 echoes, a line pitch of 2175.0 echoes and a radial velocity of 0.0 m/s, which walks 0.000 bins per burst. The line window spans 0.43 s, and 9 bursts of 2304 echoes in all were simulated.

The peaks of the scene's targets are listed below.

| Target | Model line, column | Reference line, column | Offset | Power difference (dB) | Looks | Result |
|---|---|---|---|---|---|---|
| midway | 4, 250 | 4, 250 | +0, +0 | -0.17 | 5 / 5 | pass |

Over the model looks, the reference peak line lay this far from the nearest transform bin: -0.50 to -0.50 bin (midway).

## 4 pitch_1p5 (pass)

Line pitch of 1.5 azimuth bins at N = 256. The PRF is 14000 Hz with bursts of 256/256/256/256 echoes, a line pitch of 1977.9 echoes and a radial velocity of 0.0 m/s, which walks 0.000 bins per burst. The line window spans 0.31 s, and 9 bursts of 2304 echoes in all were simulated.

The peaks of the scene's targets are listed below.

| Target | Model line, column | Reference line, column | Offset | Power difference (dB) | Looks | Result |
|---|---|---|---|---|---|---|
| on line | 4, 400 | 4, 400 | +0, +0 | -0.03 | 4 / 4 | pass |
| off line | 4, 600 | 4, 600 | +0, +0 | +0.15 | 4 / 4 | pass |

Over the model looks, the reference peak line lay this far from the nearest transform bin: +0.17 to +0.17 bin (on line), -0.31 to -0.31 bin (off line).

## 5 squint (pass)

Squinted beam at 14 kHz, 10 m/s radial velocity, looks over more than 2 s. The PRF is 14000 Hz with bursts of 256/256/256/256 echoes, a line pitch of 1680.0 echoes and a radial velocity of 10.0 m/s, which walks 0.073 bins per burst. The line window spans 2.48 s, and 41 bursts of 10496 echoes in all were simulated.

The peaks of the scene's targets are listed below.

| Target | Model line, column | Reference line, column | Offset | Power difference (dB) | Looks | Result |
|---|---|---|---|---|---|---|
| walker | 22, 610 | 22, 610 | +0, +0 | -0.08 | 32 / 32 | pass |
| far | 26, 1207 | 26, 1207 | +0, +0 | -0.06 | 32 / 32 | pass |

Over the model looks, the reference peak line lay this far from the nearest transform bin: -0.27 to -0.25 bin (walker), -0.28 to -0.27 bin (far).

## 6 swath_four (pass)

Four subswaths at 10 kHz, targets at near, mid and far range of each. The PRF is 10000 Hz with bursts of 64/128/192/256 echoes, a line pitch of 1500.0 echoes and a radial velocity of 0.0 m/s, which walks 0.000 bins per burst. The line window spans 2.29 s, and 125 bursts of 20800 echoes in all were simulated.

The peaks of the scene's targets are listed below.

| Target | Model line, column | Reference line, column | Offset | Power difference (dB) | Looks | Result |
|---|---|---|---|---|---|---|
| s0 near | 17, 240 | 17, 240 | +0, +0 | -0.09 | 25 / 25 | pass |
| s0 mid | 17, 1521 | 17, 1521 | +0, +0 | -0.03 | 25 / 25 | pass |
| s0 far | 17, 2802 | 17, 2802 | +0, +0 | -0.01 | 25 / 25 | pass |
| s1 near | 17, 240 | 17, 240 | +0, +0 | -0.05 | 25 / 25 | pass |
| s1 mid | 17, 1521 | 17, 1521 | +0, +0 | -0.03 | 25 / 25 | pass |
| s1 far | 17, 2802 | 17, 2802 | +0, +0 | -0.02 | 25 / 25 | pass |
| s2 near | 17, 240 | 17, 240 | +0, +0 | +0.03 | 26 / 26 | pass |
| s2 mid | 17, 1521 | 17, 1521 | +0, +0 | +0.03 | 26 / 26 | pass |
| s2 far | 17, 2802 | 17, 2802 | +0, +0 | +0.03 | 26 / 26 | pass |
| s3 near | 17, 240 | 17, 240 | +0, +0 | -0.04 | 32 / 32 | pass |
| s3 mid | 17, 1521 | 17, 1521 | +0, +0 | -0.03 | 32 / 32 | pass |
| s3 far | 17, 2802 | 17, 2802 | +0, +0 | -0.02 | 32 / 32 | pass |

Over the model looks, the reference peak line lay this far from the nearest transform bin: -0.30 to -0.19 bin (s0 near), -0.17 to -0.17 bin (s0 mid), -0.12 to -0.12 bin (s0 far), -0.22 to -0.22 bin (s1 near), -0.17 to -0.17 bin (s1 mid), -0.14 to -0.14 bin (s1 far), -0.27 to -0.27 bin (s2 near), -0.23 to -0.23 bin (s2 mid), -0.20 to -0.20 bin (s2 far), -0.20 to -0.19 bin (s3 near), -0.17 to -0.17 bin (s3 mid), -0.16 to -0.16 bin (s3 far).

## 7 Planted faults

Each fault below replaced one chain function for a single run of the scene that exists to catch it. The figures are those of the worst target (offset, power difference, verdict).

| Planted fault | Scene | Clean chain | Faulty chain |
|---|---|---|---|
| bins written to column r + D_b | squint | +0, +0, -0.08 dB, pass | +0, +4, -7.33 dB, miss |
| walk rotation with unsigned bin index | low_prf_walk | +0, +0, -0.06 dB, pass | +0, +0, -3.74 dB, miss |
| deramp rate with the wrong sign | low_prf_high_rate | +0, +0, -0.10 dB, pass | +0, +0, -1.43 dB, miss |

## 8 Outcome

Every target of every scene passed.

The check compares the fixed-point model with the reference and says nothing
about the RTL. Both sides compensate only the linear range walk of the geometry
registers, so range curvature over the looks is present in both and is not
judged. The scenes are noise-free and hold one target per range block, so the
centroid estimate of a burst follows the Doppler of that target in the previous
burst. The 8-bit line codes are not compared, only the 36-bit power sums. The
test suite runs the scenes that are not marked slow, and swath_four and squint
run only under make scenes.
