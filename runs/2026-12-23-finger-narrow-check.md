# Finger narrowing checked against the specification

The finger path now takes 7-bit samples clipped to +-63, with a pilot shift
of 13, a soft-symbol shift of 10 and the LMS normalization
`N = max(bitlength(E), 13) + LMS_STEP - 13`. We checked the model against the
text of the specification's Fingers section, and measured the soft symbols
of the 7-bit chain against the former 10-bit chain on the same generated
users.

## Tests

`model/tests/test_finger_spec.py` holds its own copy of the Fingers formulas.
A reference finger built from that text, held at one delay from its
assignment, follows the model bit for bit: four fingers of a generated user
over 200,000 samples, 388 pilot steps each, across two user-frame boundaries.
The same reference with the shifts and sample format of the text at 5170bdd
gives the 10-bit chain. The worked examples, every width of the Widths table
at its extreme input and on random samples, and the scales are checked on
these. `python3 -m pytest -q model/tests` at a5c9a62 gives 210 passed and one
failed, the rotation case below.

| test | result at a5c9a62 |
|---|---|
| slot, rotation and LMS examples, LMS floor at `E` = 100 | pass |
| loaded weights `64 c`, pilot output against the text | pass |
| rotation at 45 degrees and within a factor of two (unsaturated weights) | pass, 397 random cases |
| rotation at a weak first pilot | **fail** against the former text, pass against the corrected one |
| LMS step moves `G` by half to all of `e 2^-LMS_STEP` | pass, 200 random cases |
| widths at the extremes (samples at +-63, weights at -2^17) | pass |
| widths on random samples through `run_bank` (weights reach the rails) | pass |
| model against the reference finger, bit for bit | pass |
| scales of `G`, weights and soft symbols against the 10-bit chain | pass |

The scale tests allow 2%. The two chains differ only by the rounding of the
coarser samples, 1/12 LSB^2 against about 88 LSB^2 of noise, and they share
the channel and its seeds, so their scales should agree to a few tenths of a
percent, while a shift off by one is a factor of two. On the test's channel
(user seed 5, channel seed 11) the ratios of 7-bit to 10-bit were:

| quantity | ratio |
|---|---|
| `G` with the loaded weights, 1,556 pilot sums | 1.0003 |
| weights, last half of the pilot steps, per finger | 0.9985 to 1.0012 |
| `G` after adaptation, per finger | 0.9999 to 1.0018 |
| mean `abs(q)` over 6,191 slots with all four fingers in the sum | 1.0008 |

## Findings

**Rotation at a weak first pilot.** The text says the rotation leaves the
next pilot output at 45 degrees and within a factor of two of the reference,
with no condition. A full-scale steering weight `c = (511, 0)` loaded as
`(32704, 0)` with a first pilot sum `p = (25, 125)` gives `G = (100, 499)`.
The rotated weight is `(306089, 203889)` before saturation and
`(131071, 131071)` after it, and the next pilot output is `(2400, 1600)`,
at 33.7 degrees and below 2,048. The claim holds only while the rotated
weights stay within 18 bits. For this weight a sweep of `G` over every
phase saturated at magnitudes from 724 to 1,024, depending on the phase and
on where `abs(G)^2` lies within its bit length. The model follows the formula, so this is a gap in
the text, and the same holds in the 10-bit chain. Either the text states the
condition or the rotation limits its gain. The test stays in and fails.

The specification now states the condition and gives this case as its
example: the weight stays at the rails under further LMS steps on the same
pilot, and eight times the pilot brings the output to `(4096, 4096)` in 40
steps. The test was rewritten to check that text (`test_rotation_saturates_after_a_weak_first_pilot`)
and passes. The rotation's gain was left as it is, because a pilot this weak
cannot reach the reference with any 18-bit weight.

**Widths.** Every stated width holds at the extreme allowed inputs. The
first three rows of the table are exact (126, 2,016 and 32,256). The other
four overstate the largest magnitude by a factor of two, because a sample
with `abs(I) + abs(Q)` at 126 gives `abs(re) + abs(im)` of at most 126 for
the chip product, so the real and imaginary parts of `z` or `p` never reach
their maxima together. Each of these widths therefore has one bit to spare:

| value | stated | largest reached | bits needed |
|---|---|---|---|
| `E`, 8 antennas | 16 x 32,256^2, 34 bits | 8 x 32,256^2 = 8,323,596,288 | 33 |
| `sum_a conj(w_a) p_a` | 16 x 2^17 x 32,256, 37 bits | 8 x 2^17 x 32,256 = 33,822,867,456 | 36 |
| finger output `y` | 16 x 2^17 x 2,016, 33 bits | 8 x 2^17 x 2,016 = 2,113,929,216 | 32 |
| six fingers' `y` | 6 x 2^32, 36 bits | 12,683,575,296 | 35 |

The extreme `y` is reached on both components at once, with every weight at
`(-2^17, -2^17)` and every `z` at `(-2016, 0)`.

**Sample level.** The text gives 9.3 LSB rms and a clip 6.8 times the rms.
With the taps' `sum h^2` of 592,700 the noise of 200 rms gives
`200 x sqrt(592700) / 2^14` = 9.40 LSB, and a noise-only channel measured
9.40, so the clip lies 6.70 times the rms above zero. The 10-bit figure of
the narrowing record (74.5 LSB) is 75.2 by the same arithmetic.

**LMS floor.** The floor of 13 is not the 10-bit floor of 16 scaled down by
the 6 bits that `E` lost, which would be 10. Pilot sums with `E` below 2^13
therefore take smaller steps than in the 10-bit chain. A noise-only channel
gave `E` of 18 bits at the least over 375 pilot sums and 20 bits in the
median, so the floor never acts at the requirement's operating point.

## Soft-symbol SNR

Four users of variant A, each with four paths at -20 dB per-antenna chip SNR
(`channel.random_user` with four paths, power each), one finger per path at
the path's rounded grid delay with the nearest default beam's weights,
`LMS_STEP` 4 and `FILTER_SHIFT` 16. The first 2,048 slots after every finger
has joined are left out. The SNR is per component, from the soft symbols
against the sent data, and the errors are standard errors of 20 batches.

    OMP_NUM_THREADS=1 python3 model/finger_snr.py
    OMP_NUM_THREADS=1 python3 model/finger_snr.py --samples 600000 --snr -5

Both at a610b04, with user seed 5, channel seed 11 and samples from
`sample_time` 300,000:

| user | symbols | 10-bit SNR dB | 7-bit SNR dB | 7-bit less 10-bit dB | bit errors, 10-bit | bit errors, 7-bit |
|---|---|---|---|---|---|---|
| 0 | 60,393 | 2.981 +- 0.026 | 2.979 | -0.0025 +- 0.0009 | 9,536 | 9,543 |
| 3 | 60,393 | 3.106 +- 0.024 | 3.101 | -0.0048 +- 0.0013 | 9,181 | 9,184 |
| 6 | 60,392 | 2.974 +- 0.018 | 2.971 | -0.0030 +- 0.0011 | 9,582 | 9,592 |
| 9 | 60,392 | 2.914 +- 0.017 | 2.910 | -0.0037 +- 0.0009 | 9,726 | 9,732 |

Over 241,570 symbols the 7-bit chain loses 0.0035 dB on average, with 38,051
bit errors against 38,025 (7.876% against 7.870%). That is the loss the
sample rounding predicts (0.1% of the noise power, 0.004 dB), and a 0.1 dB
difference would stand out by more than seventy standard errors of any one
user's difference. The mean `abs(q)` is
8,117 to 8,139 in both chains, the 2,048 per finger of the text. The model's
soft symbols equal the reference's for all 16 fingers.

## Clipping

At -20 dB no sample of the 32,000,000 reached +-63 (largest magnitude 54,
rms 10.08 LSB with the users' signal), and none reached the 10-bit rails
(largest 431). The clip cannot cost anything there.

To see it act we ran the same users at -5 dB per path over 600,000 samples.
Then 0.52% of the 7-bit samples sit at +-63 and 0.43% of the 10-bit ones at
-512 or 511, and the SNR differs by -0.0007 to +0.0016 dB (10.03 to 11.01 dB,
80 and 81 bit errors of 133,140). Both chains clip at nearly the same input,
63.5 x 2^14 against 511.5 x 2^11 = 63.9 x 2^14, so the symmetric clip costs
no measurable SNR beyond the former saturation.

## Planted faults

Each fault was made in a scratch copy of `model/` at a5c9a62 and the new
tests run on it. Every new test failed on at least one. The weak-pilot
rotation test fails without a fault as well and is left out of the table.

| fault | tests that failed |
|---|---|
| `PILOT_SHIFT` 14, and 12 | LMS example, loaded weights, bit for bit, all three scale tests |
| `SYMBOL_SHIFT` 11, and 9 | bit for bit, soft-symbol scale |
| clip to -64..63 | samples never -64, chip product, three extreme-width tests |
| rotation shift one more | rotation example, rotation at 45 degrees, bit for bit, soft-symbol scale |
| LMS offset 10 | LMS example, LMS floor, LMS step fraction, bit for bit, weight and soft-symbol scales |
| LMS floor 10 | LMS floor, random widths (negative shift count) |
| weights 19 bits | two extreme-width tests, random widths |
| frame symbol one later | slot example, bit for bit, weight and soft-symbol scales |
| `SOFT_BITS` 17 | formats, random widths |
| `PILOT_BITS` 19 | loaded weights, formats |
| weight lag 18 slots | bit for bit |

The clip fault left the bit-for-bit test passing, because the generated
channel never reaches the rails.

## Not checked

The RTL was not simulated and `make ci` was not run. Variant B was not
measured. Its fingers have four antennas, so its widths are smaller than
the extremes of A. The fingers in the SNR run were placed by hand at
the paths and never moved or released, and only `LMS_STEP` 4 and
`FILTER_SHIFT` 16 were tried. The reference finger covers one assignment per
finger, so kept records, releases and dropped symbols are checked only by the
existing model tests. The scale tests use one channel.
