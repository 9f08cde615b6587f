# Finger samples narrowed to 7 bits

With four finger units the whole design of A packed at 99% of the LUTs and
221 of 208 EBRs (`runs/2026-12-22-finger-bank.md`). Most of a unit's EBRs
hold words whose width follows from the 10-bit finger sample: the sample
windows (22 bits per antenna), the open and finished pilot sums (80-bit
words) and the user sums (80-bit words). We narrowed the finger sample to
7 bits and carried the narrower widths through the model and the RTL
together.

## Change

The chip filter now gives `f[t] = clip63((y[t] + 2^(S-3)) >>> (S-2))`, three
bits coarser than before and clipped symmetrically. With the generator's
noise of 200 rms per component the 10-bit samples carried 75.2 LSB rms and the
7-bit ones carry 9.4, so the clip sits at 6.8 and 6.7 times the rms
(`runs/2026-12-23-finger-narrow-check.md`). The
pilot output shift goes from 16 to 13 and the soft-symbol shift from 13 to
10, so the weights, the reference `R` and the soft symbols keep their scale.
The rotation and the loaded weights `64 c` do not change, because `G` keeps
its scale.

Three of the planned figures did not hold when we checked them:

- The planned normalization `N = max(bitlength(E), 10) + LMS_STEP - 10`
  makes every LMS step 8 times smaller than before. An LMS step changes `G`
  by `E e / 2^(N + 13)`, so the offset in `N` must equal the pilot shift,
  and the model keeps its form `N = max(bitlength(E), PILOT_SHIFT) +
  LMS_STEP - PILOT_SHIFT` with 13. The floor of 13 also keeps `N` at or
  above zero.
- With a plain 7-bit saturation a sample can be -64, one chip can then give
  `conj(c) f` of 128, and `z`, `pi` and the pilot sums reach 2,048 and
  32,768, one past 12 and 16 bits. The finger path therefore clips to +-63,
  as the search path does to +-7, and the widths hold exactly.
- The adaptation's operands do not all fit 18 bits. `R - G` reaches
  4,096 + 2^17, the rotation factor `G_re + G_im` 2^18 and `-w_q` 2^17, so
  the 20 x 20 product stays split into four partial products.

The widths that follow are derived in the specification's Fingers section:
window parts of 8 bits, despreads of 12, pilot sums of 16 (both antennas of
a group in one 64-bit word), finger outputs of 33 and user sums of 36 bits
per component (72-bit words). The finger FIFO word into `clk_finger` is 144
bits instead of 192.

## Sizes

`synth_ecp5` and `stat` of `finger_unit` alone, LUT4 counted as
`flow/unit_table.py` counts it, before at 5170bdd and after at 2c15180:

| one unit, 4 slots | LUT4 | FF | EBR | MULT18X18D |
|---|---|---|---|---|
| A, 10-bit samples | 5,945 | 5,378 | 24 | 12 |
| A, 7-bit samples | 5,341 | 4,746 | 19 | 12 |
| B, 10-bit samples | 6,418 | 5,367 | 29 | 12 |
| B, 7-bit samples | 5,737 | 4,823 | 22 | 12 |

The EBRs are as expected: in A the windows go from 10 to 8, each pilot
memory from 3 to 2 and the user sums from 3 to 2, and in B the windows go
from 12 to 8, the pilot memories from 3 to 2 and the user sums from 5 to 4.

`make synth pack VARIANT=A FINGER_BANK=1`, and the same for B, which the
pack check measures against the device:

PACK_TABLE

## Tests

TEST_TABLE

## Not run

NOT_RUN
