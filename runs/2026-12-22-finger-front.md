# Finger unit front in block RAM

The chip-rate front of `finger_unit` held the running, early and finished
chip sums of every finger and antenna in distributed RAM, two lanes of 16
slots in A, and one lane alone took about 3,200 LUT4-equivalents. We replaced
the lanes by despreader groups (`rtl/core/finger_group.sv`) that read a
block-RAM sample window and despread one finger's whole data symbol in 16
cycles, with the early and whole-symbol sums in registers. The window holds
each sample four times, once per chip value, as `conj(c) f` with negative
parts as one's complements, so a chip is a single add with a carry in. Each
user's code is generated once per symbol into a ring of 36-bit words (chips
and pilot edges), and the control words of all fingers sit in one block RAM.
The interface to the combiner is unchanged, apart from the timing of the
capture, which now happens in the cycle a symbol leaves its group.

## Size

Counted from `synth_ecp5` as the plan counts it, LUT4-equivalent = LUT4 + 2 x
CCU2C + 4 x TRELLIS_DPR16X4. The front is everything before the combiner
(sample writer, round engine, user table, code engine and loader, records,
control, groups and capture) without the weight banks. It was synthesized
alone by cutting `finger_unit.sv` at the combiner and bringing the capture
signals, `running`, `position`, `round_now`, the user table and the record
state out as ports (`read_slang --top` the cut module, `synth_ecp5`, `stat`).

| build | LUT4 | CCU2C | DPR16X4 | LUT4-eq | FF | EBR | MULT |
|---|---|---|---|---|---|---|---|
| front A, 4 slots, 73f2baa (lanes) | 3,994 | 713 | 598 | 7,812 | 2,649 | 2 | 0 |
| front A, 4 slots, 3581d69 | 1,016 | 533 | 34 | 2,218 | 2,277 | 12 | 0 |
| front A, 6 slots, 3581d69 | 1,115 | 671 | 34 | 2,593 | 2,906 | 17 | 0 |
| front B, 4 slots, 73f2baa (lanes) | 5,605 | 911 | 678 | 10,139 | 3,451 | 4 | 0 |
| front B, 4 slots, 3581d69 | 1,268 | 491 | 34 | 2,386 | 2,490 | 15 | 0 |
| front B, 6 slots, 3581d69 | 1,405 | 693 | 34 | 2,927 | 3,227 | 21 | 0 |
| `finger_group` alone, A | 79 | 131 | 0 | 341 | 605 | 5 | 0 |
| whole `finger_unit`, A, 4 slots, 3581d69 | 4,891 | 1,347 | 73 | 7,877 | 5,612 | 27 | 12 |

The whole unit of A was 13,441 LUT4 by the same count at 192d6f3
(`doc/budgets.rst`). The front of A meets its 12 EBRs but not its 1,500
LUT4-equivalents. Of its 2,218, the 32 sum registers of 16 bits take 512 (8
carry cells each), the `I + Q` and `I - Q` adders of the sample writer 192,
the writer's four chip variants 176 and the two groups' addressing and chip
select 170. The rest, about 1,170, is the control decision, the code engine
and loader, the round engine with its frame reduction, the user table and
the record processor. The six-slot build lost the multiplier it had taken for the record's first finger
(`record_user * 6`), which is now a table.

## Tests

All at 3581d69 unless stated.

    PASS finger A        7340 symbols compared, 4617 of them nonzero
                         32 fingers, 32 in a sum, 1168 pilot steps, 15 symbols dropped by moves
    PASS finger B        16423 symbols compared, 10544 of them nonzero
                         64 fingers, 64 in a sum, 2703 pilot steps, 31 symbols dropped by moves

`tb/unit/finger/run.py --corrupt` fails in both variants, as it must (FAIL
finger A, FAIL finger B, with the symbols after the flipped bit differing).

`make unit-bank` passes all six runs (normal, finger reset and core reset in A
and B), so `tb/unit/bank/known_misses.txt` lists nothing:

    PASS bank normal A     run: 124 blocks, 31040 entries compared, 4045 nonzero
    PASS bank normal B     run: 280 blocks, 69248 entries compared, 4940 nonzero
    PASS bank core-reset B after: 216 blocks, 55296 entries compared, 1429 nonzero

The top-level soft-symbol cases, `python3 tb/top/run_case.py
tests/cases/<case>.json --variant A|B --jobs 2`, pass in both variants
(`tb_soft_upper` is a B case only):

| case | A | B |
|---|---|---|
| `tb_soft_users` | PASS, 594 frames | PASS, 673 frames |
| `tb_soft_upper` | | PASS, 364 frames |
| `tb_soft_pause` | PASS, 418 frames | PASS, 335 frames |
| `tb_finger_reset` | PASS, 507 frames | PASS, 513 frames |
| `tb_basic` | PASS, 301 frames | PASS, 109 frames |

`make lint-A` reports no blocking message. The whole CI set of top-level
cases (`tb/top/run_all.sh`) was not run.

## Timing

`make ooc UNIT=finger_unit VARIANT=A OOC_TARGET=107 JOBS=2`, four seeds.

| RTL | seed 1 | seed 2 | seed 3 | seed 4 | worst path |
|---|---|---|---|---|---|
| a2f4a60 | 96.1 | 98.1 | 106.95 | 100.4 | adaptation `job_first` to `length` (1, 2), loader target (3), code engine's pick of the next user into its state memory (4) |
| 09dc639 | 102.1 | 100.6 | 107.8 | 102.1 | the combiner's `held_group` through `combiner_free` and the capture grant into `held_*` (1 to 3), adaptation (4) |
| 3581d69 | 112.8 | 117.9 | 121.6 | 102.5 | adaptation `job_first` to `length` (1, 4), `shifted_q` into the adaptation weight RAM (2), `held_finger` into the weight bank (3) |

The first run failed on two front paths. The code engine chose its next user
through a priority encoder that fed the state memory's read address in the
same cycle, and the loader formed its target from the chip offset memory in
one cycle. The engine now claims the next user a cycle before its burst, and
the target is formed over two cycles, with the hand-over held off three
cycles after each round start. The second run failed on the capture, whose
grant waited on the combiner's combinational free signal. The front now
counts the combiner's busy cycles itself, and `combiner_free` only flags a
lost symbol. At 3581d69 every worst path lies in the combiner and the
adaptation, and seed 4 misses by 4% on the adaptation's bit-length path.

    seed1: ... TRELLIS_COMB 8565, TRELLIS_FF 5612, DP16KD 27, MULT18X18D 12
      clk                                        112.80 MHz  goal  107.00  met
    seed4: ...
      clk                                        102.52 MHz  goal  107.00  MISSED
    3 of 4 seeds meet every clock

With six slots per user (`OOC_PARAMS="SLOTS_PER_USER=6"`, `JOBS=4`) the unit
reaches 91.2, 96.8, 97.8 and 92.2 MHz on seeds 1 to 4, with 10,006 logic
cells, 6,244 flip-flops, 34 EBRs and 12 multipliers. Every seed's worst path
runs from the combiner's `finger3` through the division by six that finds the
user into the address of the user sums, in the combiner's part of the unit.

## What failed on the way

The first group built its sums with the reset after the last chip written as
a multiplexer in front of the register, 256 LUT4 per group, because the
register's own reset could not take the combined condition. With the clear
as one reset signal the group fell from 334 to 79 LUT4. The code ring first
carried a read-during-write bypass of 36 LUT4, which `no_rw_check` removed,
since a slot is written 15 rounds before its first read. A loader that walked
the frame position beside the chip failed the unit bench in A (it could wait
at a position that was not a symbol boundary and hand over there) and saved
nothing, so it was dropped. The six-slot builds were synthesized but not
simulated, as before, and no six-slot or B build was placed.
