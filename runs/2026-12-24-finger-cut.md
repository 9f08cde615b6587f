# Finger unit: one front for the bank, and a smaller adaptation multiplier

The finger bank takes about twice its row of 11,000 LUT4, and the whole
design with the bank must lose some 11,000 LUT cells before it routes. This
round looked for structural cuts of at least 800 LUT4 a unit in A and B. It
found one large cut and two small ones, about 570 LUT4 a unit of A and 460 of
B when the unit is synthesized alone, and about 335 a unit of either variant
when the bank is synthesized whole. The goal of 800 is not met.

## Where the cells were

We synthesized `finger_unit` alone at 7406470 and walked every LUT4, carry
cell and LUT RAM forward to the registers, block RAMs and multipliers it
feeds, sharing its cost among them (a script in /tmp, not committed). Stub
builds then checked the larger shares, because the walk splits a shared
cone among all its sinks. One unit of A, 4,955 LUT4:

| part | LUT4 | how it was found |
|---|---|---|
| adaptation with its finger state and pilot sums | about 1,900 | `ADAPT=0` build: 3,048 |
| despreading groups and the pair bus | about 770 | walk (the bus 192, the 32 sum registers 384) |
| sample writer and round engine | about 525 | walk, and the cut below |
| code generator, loader and ring | about 460 | walk |
| combiner products and sums | about 470 | walk |
| capture, turn pipeline, records, user table and sums | about 850 | walk |

Inside the adaptation the operand registers and their selects took only 165
LUT4 (a build with the select tied off), the rounding shifter with the sums
behind it about 400, and the finger state with its two copies and their
logic about 300 in A and 500 in B (walk; a build that read the job's copy in
place of the combiner's was 73 LUT4 smaller in A). The walk first put 600 LUT4 on the operands, because the shifter's
output feeds them, and the stub build corrected it.

The four units write the same samples into their windows and run their rounds
in the same cycles. Yosys merged only about 90 LUT4 of that logic between
units when the bank was synthesized whole (units 1 to 3 came out 71 to 92
LUT4 smaller than unit 0), so most of the 525 LUT4 was there four times.

## What changed

**One front for the bank** (478cc18). The sample writer (`I + Q`, `I - Q`,
the four chip variants of every sample and the window writes) and the round
engine (priming, the reduction modulo a frame, the round counter, `ahead` and
the sample-gap flag) moved into `finger_front`, once in the bank. It forms
the window words of all eight antennas, and a unit of B takes the 64 bits of
its sector. It starts the first round once every unit reports its sum memory
cleared, which is the same condition each unit had. The unit testbench
instantiates the front beside the unit, and `flow/units.tsv` counts the front
in the bank's row.

**No forward in the user sums of B** (cdd1f56). A dropped symbol now adds
nothing to its user's sum, which changes no soft symbol because its data are
zero. With four slots a user's fingers sit in one group, which finishes one
symbol a round, so two adds to one entry are 16 cycles apart, and B no longer
needs the forward of a write made two cycles before an add. The six-slot unit
of B keeps it, because a user's fingers can sit in two groups.

**Two multipliers in the adaptation** (13982a4). The 20 x 20 product on four
MULT18X18D is now 19 x 18 on two, split at bit 17 of the first operand. Every
19-bit value (`-w_q`, the rotation factor and `e`) goes into `u`, and `v`
holds a pilot sum, a weight or `G`. The rotation therefore takes `u = c` and
`v = w`, and the LMS step `u = conj(e)`. The order of the four products of an
antenna keeps the I part's last product ahead of the Q part's, so the
shifter, the writes and the job's length are unchanged.

A fixed generation round per user, which would have removed the per-user
phase compare of the code generator, was built and tested and then left out.
Its loader target needed a second increment and a wrap, and the unit came out
30 LUT4 smaller in A and 36 larger in B.

## Checks

A simulation check in the unit stops on a user-sum add that reads an entry
written two cycles before without the forward. With `user3` taken from the
finger's low bits, which puts fingers of several groups on one entry, the B
bench stopped on it (`finger_unit.sv:1840`, "user-sum add read an entry
written two cycles before"), and the plant was removed. Forcing the forward
off in the six-slot bench of B, or letting drops add again, did not fire it:
the benches never put two adds to one entry two cycles apart. The code-ring
check written for the fixed generation round fired with the loader's target
planted two symbols late, and went with that change.

## Results

Sizes are `synth_ecp5` of one `finger_unit`, LUT4 counted as the unit table
counts it (two per carry cell, four per LUT RAM), and of `finger_bank`
synthesized whole as the top (front, links, queues and blocks included).

| build | RTL | LUT4 | FF | EBR | MULT |
|---|---|---|---|---|---|
| A, 4 slots | 7406470 | 4,955 | 4,089 | 15 | 12 |
| A, 4 slots | 478cc18 | 4,430 | 3,842 | 15 | 12 |
| A, 4 slots | cdd1f56 | 4,378 | 3,842 | 15 | 12 |
| A, 4 slots | 13982a4 | 4,387 | 3,835 | 15 | 10 |
| B, 4 slots | 7406470 | 5,471 | 4,460 | 19 | 12 |
| B, 4 slots | 478cc18 | 5,106 | 4,276 | 19 | 12 |
| B, 4 slots | cdd1f56 | 5,020 | 4,264 | 19 | 12 |
| B, 4 slots | 13982a4 | 5,012 | 4,257 | 19 | 10 |
| A, 6 slots | 7406470 | 6,107 | 4,506 | 21 | 12 |
| A, 6 slots | 13982a4 | 5,472 | 4,252 | 21 | 10 |
| bank of A | 7406470 | 20,677 | 18,815 | 68 | 48 |
| bank of A | 13982a4 | 19,337 | 17,803 | 68 | 40 |
| bank of B | 7406470 | 23,925 | 19,184 | 80 | 48 |
| bank of B | 13982a4 | 22,572 | 18,329 | 80 | 40 |
| `finger_front` alone, A | 478cc18 | 547 | 244 | 0 | 0 |

One unit alone loses 568 LUT4 in A (11%) and 459 in B (8%), and 2 of its 12
multipliers. The bank loses 1,340 LUT4 in A and 1,353 in B, 335 and 338 a
unit, and 8 multipliers. Run to run, ABC's mapping moves a unit by about 50
LUT4, which is why the user-sum change shows a small cut in A as well.

The whole design with the bank (`make synth pack VARIANT=A|B FINGER_BANK=1`;
the row at 7406470 was built from an export of that commit):

| pack | LUT cells | flip-flops | EBR | MULT18X18D |
|---|---|---|---|---|
| A, 7406470 | 70,163 (83%) | 54,583 | 191 | 144 |
| A, 13982a4 | 68,794 (82%) | 53,571 | 191 | 136 |
| B, 13982a4 | 71,535 (85%) | 53,931 | 204 | 100 |

B was not packed at 7406470; it packed at 73,016 LUT cells at 007a88c. A
with the bank must still lose about 10,000 LUT cells to reach the 70% at which
`runs/2026-12-23-bank-capacity.md` expects it to route. `make synth-pack-A
synth-pack-B`, without the bank, pass at 46,784 and 46,166 LUT cells, as in
b21.

With the bank, `flow/check_replicas.py` on the stitched netlist of A now
lists 62 cells (44 at 007a88c). The sample writer is gone from the list, and
58 of the cells are registers that the units feed from the shared rounds
alone (the round number at the first turn stages, `start_history`,
`sweep_done`), which Yosys merges between units. They were not kept apart,
because the bank is not in a routed build.

Fmax is `make ooc UNIT=finger_unit VARIANT=A|B OOC_TARGET=107 SEEDS="1 2 3"
JOBS=3` on 13982a4, and seed 4 ran `flow/pnr.sh` with `--freq 107` on the
same netlists. No seed had a hold violation.

| unit | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| A, 4 slots | 116.16 | 118.12 | 114.01 | 118.67 |
| B, 4 slots | 118.13 | 116.97 | 117.66 | 110.83 |
| A, 6 slots | 116.01 | 107.75 | 117.45 | |

The six-slot unit ran `OOC_PARAMS="SLOTS_PER_USER=6"` on seeds 1 to 3 only.
Its seed 2 met with 0.7% to spare, on the same shifter path into `v_i` (9.28
ns, most of it from the coarse shift through the rounding add and the
saturation's multiplexers), which the earlier rounds had already named as the
unit's limit.

The worst path of A seed 3 is still the adaptation's rounding shifter, from
`shift_fine` through the rounding add and the saturation into `v_q`:

    Info:      setup  0.00  8.77 Source v_q_TRELLIS_FF_Q_1.DI
    Info: Max frequency for clock 'clk': 114.01 MHz (PASS at 107.00 MHz)

Tests on the final RTL, A and B: `make unit-finger` (four and six slots),
`tb/unit/finger/run.py --crowd` and `make unit-bank` pass, and
`tb/unit/finger/run.py --corrupt` fails in both variants, as it must. `make
lint` passes, and Verilator lints `finger_unit` and `finger_bank` with
`SLOTS_PER_USER=6` in both variants without an error. All 51 top-level
cases pass (`JOBS=3 tb/top/run_all.sh`, about 20 minutes), among them
`tb_soft_users` (A 169 s, B 146 s), `tb_soft_upper`, `tb_soft_pause` and
`tb_finger_reset`. Each step's commit lists the unit benches it passed.

## Not done

The adaptation keeps its structure. It is 80% busy in A and 97% in B at one
product a cycle, so it cannot serve two units, and its parts measured above
leave about a hundred LUT4 for any rework short of a different arithmetic. The
combiner's four adders a lane stay in the fabric, because moving them into
ALU54B would need simulation models of that cell and nextpnr's timing of it,
which we did not trust unchecked. Seed 4 of the six-slot unit was not run. `make units`, and with it `finger_front`
timed alone, was not run. The netlist smoke test and the four-state run were
not repeated.
