# Finger unit: the despreads on one pair bus

The trims of `runs/2026-12-23-bank-capacity.md` left one unit of A at about
5,200 LUT4, and the bank has to lose some 16,000 cells before the whole
design can route. This round looked for structural cuts. One of them landed,
with a small change beside it, and the unit is still far over its share of
the bank's row.

## Where the cells were

We walked every LUT4, carry cell and LUT RAM of `finger_unit` (synth_ecp5 of
A at 0469473) forward to the registers and block cells it feeds and shared
its cost among them. The held symbol stood out. Its 192-bit whole-symbol copy
with the lane multiplexer in front, the groups' early-sum registers and the
combiner's read of both by lane and antenna pair came to about 560 LUT4 on
top of the group adders. Every group finished all its antennas in one cycle,
so the combiner had to hold them while it took two antennas a cycle.

## The pair bus

Each group now keeps antenna pair k in block RAM k (it already had one block
per pair of antennas) and runs that pair k cycles behind pair 0. Lane l's pair
k then adds its last chip l GAP + k cycles after the lane's turn position and
its middle chip 8 cycles before. With 8 pairs (A and B at four slots) no two
of these 16 events meet in a round, so one 8-way multiplexer takes the pair
at its middle or last chip straight from the adders into `last_word`. The
middle-chip sums come back from an 8-cycle delay line of flip-flops in the
cycle in which the combiner takes the last ones, which is the cycle in which
it read the held copy before. No finished symbol is held any more, and the
groups have no early-sum registers. At six slots there are 12 pairs and 24
events, so the middle chips get a second bus. The combiner's control,
capture and drop logic are unchanged.

A simulation check ties the bus and the delay line to the held symbol's lane
and pair. It was seen to fire once with the bus select planted one pair off
(`p ^ 1`), and the plant was removed. The check that the early sums were not
overwritten before the combiner read them went, because the sums no longer
wait in the group.

A dropped symbol's despreads used to be zeroed at the inputs of the
combiner's `2 E - S` subtractors. They are now zeroed by the sync reset of
the registers behind them (4d611b6), which costs no LUT.

A separate commit keeps each unit's `lms_offset` register, which Yosys had
merged between units 0 and 1 (and 2 and 3). The finger bench gained
`--slots 6`.

## Results

Sizes are `synth_ecp5` of `finger_unit` alone, LUT4 counted as the unit
table counts it (two per carry cell, four per LUT RAM). Fmax is `make ooc
UNIT=finger_unit VARIANT=A|B OOC_TARGET=107 SEEDS="1 2 3" JOBS=3`. Six slots
used `OOC_PARAMS="SLOTS_PER_USER=6" SEEDS=1 JOBS=1`. The other seeds (six
slots 2 and 3, and every seed 4) ran `flow/pnr.sh` with `--freq 107` on the
same netlists.

| unit | RTL | LUT4 | FF | EBR | MULT | Fmax by seed (107) |
|---|---|---|---|---|---|---|
| A, 4 slots | 0469473 | 5,217 | 4,136 | 15 | 12 | |
| A, 4 slots | 7af387e | 4,985 | 4,089 | 15 | 12 | 113.39, 113.78, 116.14 |
| B, 4 slots | 0469473 | 5,843 | 4,440 | 19 | 12 | |
| B, 4 slots | 7af387e | 5,566 | 4,460 | 19 | 12 | 118.88, 115.17, 116.63 |
| A, 6 slots | 0469473 | 6,139 | 4,636 | 21 | 12 | |
| A, 6 slots | 9027fca | 6,139 | 4,506 | 21 | 12 | 113.44, 112.63, 115.41 |
| A, 4 slots | 4d611b6 | 4,895 | 4,089 | 15 | 12 | 112.60, 113.11, 118.69, 118.93 |
| B, 4 slots | 4d611b6 | 5,491 | 4,460 | 19 | 12 | 110.78, 114.55, 117.22, 118.12 |
| A, 6 slots | 4d611b6 | 6,032 | 4,506 | 21 | 12 | 114.00, 114.86, 114.32, 114.34 |

From 0469473 to 4d611b6 A loses 322 LUT4, B 352 and A with six slots 107.
At six slots the two 12-way buses alone cost what the held copy did. No run
had a hold violation. The worst path of A seed 1 is still in the
adaptation's rounding shifter, at 7af387e from `shift_coarse` into
`out_word` and at 4d611b6 from `shift_fine` into `v_q`.

    Info:   clk-to-q  0.40  0.40 Source shift_fine_TRELLIS_FF_Q_2.Q
    Info:      setup  0.00  8.88 Source v_q_TRELLIS_FF_Q_13.DI
    Info: Max frequency for clock 'clk': 112.60 MHz (PASS at 107.00 MHz)

Tests on 4d611b6's RTL, in A and B: `make unit-finger` (and six slots),
`make unit-bank`, `make unit-finger-crowd` and `make lint` pass, and
`tb/unit/finger/run.py --corrupt` fails as it must. The top-level cases
`tb_soft_users` (A 488 s, B 434 s, 0 errors) and `tb_finger_reset` pass,
and they passed on 9027fca as well.

## What did not work

Clearing the finger's combiner sum at its last pair instead of gating it at
its first (the trick the groups use) gave A 4,986 LUT4 against 4,985, so it
was dropped. A registered bus select, set a cycle ahead, cost 39 LUT4 more
than selecting from the registered event flags.

## Not done

The goal of 1,000 LUT4 fewer per unit is not met. The adaptation, about
1,860 LUT4, was not restructured: its job is 97% busy in B, so a more serial
datapath has no cycles there, and the parts we looked at (the rounding
shifter, the operand registers and their adders) are each near their
smallest form for one product a cycle. The replica check on `finger_bank` of
A still lists cells. The sample handshake registers (`ahead`, `prime_state`,
`writing`, `variant`) of every unit reach every other unit through the
bank's shared `word_ready`, and three read-address registers of unit 3's
`chip_offset` LUT RAM carry a name from unit 1, which the check reads as unit
1's. Seed 4 was run only at 4d611b6.
