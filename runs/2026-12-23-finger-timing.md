# Finger unit at 107 MHz alone

The finger unit must close out of context a third above `clk_finger`, at
107 MHz, in A and B with four slots per user and in A with six. At 5170bdd
(finger unit RTL unchanged since a391452) no build met on all four seeds.
Three structures were the cause, and cc18002 mends all three. Every build then
meets on four seeds, and most seeds now end in the adaptation's rounding
shifter, which this change does not touch.

All runs are `make ooc UNIT=finger_unit VARIANT=A|B OOC_TARGET=107 JOBS=4`,
with `OOC_PARAMS="SLOTS_PER_USER=6"` for six slots, seeds 1 to 4. The runs
before the change were made from an export of 5170bdd and reproduce the
figures recorded at a391452 and f9261bd.

## Fmax by seed

| build | RTL | seed 1 | seed 2 | seed 3 | seed 4 | seeds met |
|---|---|---|---|---|---|---|
| A, 4 slots | 5170bdd | 105.34 | 104.56 | 105.40 | 106.52 | 0 of 4 |
| A, 4 slots | cc18002 | 111.19 | 116.43 | 113.79 | 111.59 | 4 of 4 |
| B, 4 slots | 5170bdd | 103.70 | 102.22 | 102.47 | 108.28 | 1 of 4 |
| B, 4 slots | cc18002 | 114.16 | 108.26 | 110.42 | 109.55 | 4 of 4 |
| A, 6 slots | 5170bdd | 85.39 | 84.14 | 97.68 | 97.24 | 0 of 4 |
| A, 6 slots | cc18002 | 114.98 | 111.84 | 114.74 | 115.49 | 4 of 4 |

No run had a hold violation.

## Causes and fixes

### Finger state read-modify-write

Every seed of A before the change, three of B and two of A with six slots
ended here. In a symbol's first cycle the combiner read the finger state
through the shared port's address multiplexer, updated it (the switch test is
an 8-bit subtraction) and wrote it back into the same distributed RAM, all in
one cycle. From seed 2 of A at 5170bdd:

    Info:   clk-to-q  0.40  0.40 Source held_start_TRELLIS_FF_Q.Q
    Info:      logic  0.18  1.98 Source state_address_LUT4_Z_1.F
    Info:      logic  0.18  3.09 Source finger_state.0.9$DPRAM_COMB2.F
    Info:      logic  0.29  5.66 Source start_bank_LUT4_Z_B_..._CCU2C_S1$CCU2_COMB1.F
    Info:      logic  0.18  8.48 Source start_bank_LUT4_Z_B_LUT4_B_Z_LUT4_Z_10.F
    Info:      setup  0.00  9.56 Source finger_state.0.3$DPRAM_COMB3.WD
    ERROR: Max frequency for clock 'clk': 104.56 MHz (FAIL at 107.00 MHz)

We now read the combiner's state a cycle earlier, in the capture cycle, into a
register (`captured_state`). The combiner reads its own copy of the RAM, which
takes every write of the job's copy, so the job keeps its port and waits on
exactly the cycles it waited on before. The copy is split per lane, 16 fingers
each, and every lane reads at its own finished or waiting slot. The lane is
then chosen from the group finishes and waiting drops alone, since a capture
takes the finishing group if there is one and otherwise the first waiting
drop. The read therefore never waits on the combiner's busy count. A first
form in the working tree read one flat copy at `capture_finger`, after the
lane select. With it, A with six slots reached 103.06, 101.80, 97.57 and
100.03 MHz, and two seeds ran from `combiner_busy` through the drop select
and the copy into `captured_state`.

The only write that can land in the capture cycle is a job's finish, because
captures are at least GAP cycles apart. A job's write of the captured finger
is forwarded into `captured_state`. A capture in the cycle after another one
would be a group finishing while the combiner is busy, which raises
`symbol_lost`, and the finger bench fails on that flag. With the forward
removed (working copy, not committed), `tb/unit/finger/run.py` fails in both
variants, for example at user 5 slot 9,866 in A and user 13 slots 10,079 to
10,085 in B.

### Division by six into the user-sum address

Seeds 1 and 2 of A with six slots ended here. `finger3 / FPU` became a divider
of 46 logic steps, mostly carry cells, ending at the user-sum block RAM's
address (11.89 ns on seed 2). The combiner's last stage now registers
`user_of(finger_pair)`, the comparison table that the code ring's address
already uses, and the address takes that register (`user3`).

### Capture enable of the held symbol

With the first two fixes in the working tree, A with six slots reached 100.36,
99.55, 108.31 and 98.96 MHz. Every path ran from `combiner_busy` and the
groups' finish signals through the drop select into `capturing`, and from
there into the enables of the 512 held data flip-flops or into the combiner's
counters, with 7.4 to 8.3 ns of routing and under 2.4 ns of logic. The held
data now load on any group's finish. A drop's data are never used, because the
combiner zeroes them through `held_zero`, so their enable and lane select no
longer depend on the drop or count logic. In the working tree, A with six
slots then met on four seeds at 108.80 to 112.93 MHz.

## What limits the unit now

Ten of the twelve seeds at cc18002 end in the adaptation's rounding
shifter, from `shift_coarse` or `shift_fine` through the rounding add and the
saturation of `out_word` into `v_i` or `v_q` in the solve step. It has about
3.5 ns of logic and 5.2 to 5.8 ns of routing. From seed 2 of B, the worst
seed of cc18002:

    Info:   clk-to-q  0.40  0.40 Source shift_coarse_TRELLIS_FF_Q_38.Q
    Info:      logic  0.33  5.77 Source out_word_CCU2C_S1_S0_CCU2C_S1_2$CCU2_COMB0.F
    Info:      logic  0.18  7.58 Source out_word_L6MUX21_Z_10_D1_..._ALUT_LUT4_Z.OFX
    Info:      setup  0.00  9.24 Source v_q_TRELLIS_FF_Q_10.M
    Info: Max frequency for clock 'clk': 108.26 MHz (PASS at 107.00 MHz)

Its margin is thin. The working tree of the third fix, which has the same
logic as cc18002 but wrote the lane copy's write decode as a shift,
synthesized to a slightly different netlist. On it this path missed on one
seed of A (106.86 MHz) and one of B (106.01 MHz), and seed 1 of B already
ended there before the change (103.70 MHz). A register between `out_word`
and `v_i`/`v_q` would remove it. We expect that to move the |G|^2 products a
step later and to add a solve cycle to every job, which B's adaptation, 97%
busy, would have to absorb, so it was left to the adaptation's own rework.
The other two seeds end in the new state read, B seed 4 (109.55 MHz) from a
group's finish through the lane copy and the forward into `captured_state`,
and A seed 3 (113.79 MHz) from `job_finger` through the job's copy and the
forward.

## Size

From the `stat` of each run's synthesis, LUT4-equivalent = LUT4 + 2 x CCU2C +
4 x TRELLIS_DPR16X4 as `flow/unit_table.py` counts it. The six-slot figure
before the change comes from a separate synthesis of 5170bdd.

| build | RTL | LUT4 | CCU2C | DPR16X4 | LUT4-eq | FF | EBR | MULT |
|---|---|---|---|---|---|---|---|---|
| A, 4 slots | 5170bdd | 3,781 | 976 | 53 | 5,945 | 5,378 | 24 | 12 |
| A, 4 slots | cc18002 | 3,893 | 976 | 67 | 6,113 | 5,405 | 24 | 12 |
| B, 4 slots | 5170bdd | 4,244 | 937 | 75 | 6,418 | 5,367 | 29 | 12 |
| B, 4 slots | cc18002 | 4,433 | 937 | 103 | 6,719 | 5,394 | 29 | 12 |
| A, 6 slots | 5170bdd | 4,343 | 1,148 | 75 | 6,939 | 6,008 | 30 | 12 |
| A, 6 slots | cc18002 | 4,604 | 1,126 | 96 | 7,240 | 6,029 | 30 | 12 |

The second copy of the state and its lane select cost 168 LUT4-equivalents in
A and 301 in B and in A with six slots, which deepens the unit's excess over
its budget share. The divider's carry cells are gone from the six-slot build.

## Tests at cc18002

| test | A | B |
|---|---|---|
| `make unit-finger` | PASS, 7,340 symbols | PASS, 16,423 symbols |
| `tb/unit/finger/run.py --corrupt` | FAIL, as it must | FAIL, as it must |
| `tb/unit/finger/run.py --fixed` | PASS | PASS |
| `make unit-bank` (plain, finger reset, core reset) | PASS | PASS |
| `make lint` | no blocking message | no blocking message |
| `tb_soft_users` | PASS, 594 frames, 382 s | PASS, 673 frames, 206 s |
| `tb_finger_reset` | PASS, 507 frames, 186 s | PASS, 513 frames, 155 s |
| `tb_soft_upper` | not a case of A | PASS, 364 frames, 236 s |
| `tb_soft_pause` | PASS, 418 frames, 124 s | PASS, 335 frames, 108 s |
| `tb_basic` | PASS, 301 frames, 65 s | PASS, 109 frames, 54 s |

The top-level cases ran with `tb/top/run_case.py`, the last two with
`--jobs 1` and four at a time, the others with `--jobs 2`. A first launch
of the B cases beside those of A left no log for `tb_soft_users` and
`tb_finger_reset` (the latter returned 1). Both were launched again on their
own and passed, and the cause of the first failure was not found.

Six slots were simulated with a copy of the finger bench, kept out of the
repository, that passes `SLOTS_PER_USER=6` to the unit. The model needs no
change, since it computes each finger and user sum without slot numbers. The
copy passes in A (three lanes, 7,340 symbols) and B (six lanes, 16,423
symbols) and fails in both with `--corrupt`. It passes on 5170bdd too. The
records carry a 2-bit slot, so fingers 4 and 5 of a user are never assigned,
and the run covers the six-slot finger numbering, lane count and user-sum
address but not a user with more than four active fingers.

## Not run

No full-size build was made, and the bank bench was not run with six slots. The README's known issue on the
finger unit's timing still gives the figures before this change.

## After the merges

The unit was timed again once the narrowed datapath, the split user sums and
the folded adaptation memories had joined it, with the same command and goal
on four seeds each. B at 3657009 missed on three seeds, every one from the
finger state's read port through `job_epoch` into the job's take and fetch
(`finger_state.0.0_DOB8` was a block RAM output). Only the jobs read that
memory after this change, and with 64 words in B yosys had moved it into a
DP16KD, whose output delay took the path over. 836c6a4 keeps it in
distributed RAM as in A (`ram_style`), one EBR less per unit of B for about
200 LUT4. A's netlist keeps its distributed RAM either way.

| build | RTL | seeds 1 / 2 / 3 / 4 (MHz) | met | LUT4 / FF / EBR / MULT |
|---|---|---|---|---|
| A, 4 slots | 3657009 | 118.01 / 123.55 / 115.17 / 116.27 | 4 of 4 | 5,415 / 4,925 / 15 / 12 |
| B, 4 slots | 3657009 | 110.71 / 102.92 / 101.06 / 97.97 | 1 of 4 | 5,877 / 5,159 / 20 / 12 |
| B, 4 slots | 836c6a4 | 115.49 / 119.79 / 115.51 / 114.69 | 4 of 4 | 6,083 / 5,137 / 19 / 12 |
| A, 6 slots | 836c6a4 | 116.55 / 113.80 / 116.93 / 118.92 | 4 of 4 | 6,334 / 5,424 / 21 / 12 |

No seed printed a hold violation. The six-slot build was not simulated at
this commit.
