# Finger unit adaptation memories

After the narrowing and the split user sums, one finger unit of A took 18
EBRs and one of B 22, and `make synth pack VARIANT=B FINGER_BANK=1` needed
216 of the device's 208 (a4fcdfc, with B's units unchanged since). Three of
a unit's blocks held only what the adaptation reads: the finished pilot sums
(2 EBR) and the adaptation's own weight copy (1 EBR). Both now sit in the
unused halves of memories that the combiner already has, and the adaptation
reads them in the cycles that the combiner leaves free. A unit of A takes 15
EBRs and one of B 19, with the arithmetic and the model unchanged.

## Change

The open pilot sums use the lower half of their two blocks and the finished
sums the upper half (256 of 512 rows of 72 bits). A pilot's last symbol
writes its sum into the upper half in place of the open sum. That open sum
is never launched again, because the next symbol with a pilot edge is the
next pilot's first, which restarts it, so the write port does exactly the
work it did before and no bank bit per finger is needed.

The two combiner weight memories (512 x 36 each) keep the two banks in their
lower half and the adaptation's copy in their upper half: copy 0 holds the
newest weights and copy 1 the record's, with antenna `a` in memory `a mod 2`
at group `a / 2`, as in the banks. Every new weight is written to the target
bank and to copy 0 in the two cycles after its rounding, from registers,
because both writes go to the same memory. The next antenna's weight goes to
the other memory four cycles later, and records write copy 1 in the cycles
left over.

The adaptation reads through the combiner's ports. A position is one group
of the job's finger, the finished pilot word and the two weights of that
group. A job uses its `GAP` positions in the pilot pass and again in the
update pass (8 reads per job in A, 4 in B). A fetch reads the pilot sums in a
cycle in which the combiner holds no symbol (`held` low) and the weights in
the next cycle, whose combiner read would have been addressed by that same
`held`. The word lands in a next register and moves to a head register,
from which the job takes it, once the head's position has been used by both
of its antennas. Neither register has a data multiplexer, so the fetch
costs flip-flops rather than LUTs. As soon as a job has used its last
position, the next job's first two are fetched from copy 0, because the next
job's finger state has not been read yet. A job that finds the record's
weights in force at its state check (`latest` = 2) fetches again from
copy 1. A job whose position has not arrived waits at its latch.

A first version used two registers addressed by position with a read
multiplexer. It cost 62 LUT4 more in A for the multiplexer alone (5,386 LUT4
for the pilot fold only, against 5,272 for the shifting version), so it was
not kept.

## Port use

Per pilot symbol of 4,096 cycles with every slot active:

| port | combiner | adaptation | records |
|---|---|---|---|
| pilot sums, read | 8 of every 16 cycles (12 with six slots) | 32 x 8 = 64 x 4 = 256 reads (6.3%) | |
| pilot sums, write | 8 of every 16 cycles, as before | | |
| weights, read (each memory) | 8 of every 16 cycles, one cycle after the pilot read | 256 reads, with the pilot read | |
| weights, write (each memory) | | 2 x 128 writes (6.3%), bank and copy | 4 (A) or 2 (B) per assignment |

The combiner holds the pilot port for one run of 8 cycles a round (two
lanes of 4 cycles in A, four of 2 in B). A dropped symbol is captured in the
free part and can add `GAP` cycles to a run, 12 in A and 10 in B. A position
`p + 2` can be fetched from the cycle in which position `p` is used. It must
be issued at least four cycles before its first latch (landing, weights and
the move into the head register), so it has `3P - 3` cycles in which to find
a free one, where `P` is the antenna period: 9 in the update pass (`P` = 4)
and 15 in the pilot pass (`P` = 6). The next job's first position has 10
cycles in which to be issued, between the current job's last latch and four
cycles before its own first latch. Every window is longer than the
combiner's run of 8, so a job that was queued never waits for an operand. A
run lengthened by a dropped symbol can make it wait 4 cycles in A and 2 in
B.

A job taken by an idle adaptation waits for its first position up to a
combiner run and one cycle more. A job whose finger has the record's weights
in force finds that out only at its state check, fetches again from copy 1
and waits up to a run and three cycles more. An idle adaptation has no queue
behind it, so its wait matters only when a burst of jobs follows. In the
worst case of the budgets (every finger of a unit ending its pilot in the
same round, every job waiting a cycle at both ends) the last job of B
finished 64 x 64 = 4,096 cycles after the first capture, against the 4,080
(255 rounds) before its weights apply, so its switch could come a round
late. It now finishes at 4,096 + 9 = 4,105 cycles, in the same round. If
every one of those 64 jobs were also its finger's first after an
assignment, each would wait up to 11 cycles and the last would finish at
64 x 75 = 4,800 cycles, 45 rounds late. A, at 32 x (104 + 15) = 3,808
cycles (238 rounds), keeps its margin in both cases.

A probe in a scratch copy of a7b70b8 (not committed) counted the waits in
the finger bench:

| bench | jobs | queued | record's weights | waits at the first latch | waits later | longest wait |
|---|---|---|---|---|---|---|
| A | 1,186 | 721 | 34 | 1,293 cycles | 0 | 11 cycles |
| B | 2,780 | 2,148 | 66 | 1,874 cycles | 0 | 9 cycles |

No queued job without the record's weights waited.

## Checks

Four simulation checks stop a run: an adaptation read of the pilot sums in
a cycle with `held` high, an adaptation weight read in a cycle in which the
combiner reads the weights (`valid1`), and a finished pilot half or a weight
taken by the job that differs from what the memory holds at that moment
(stale or missing). Each was seen to fire on a fault planted in a scratch
copy of a7b70b8, with `tb/unit/finger/run.py --variant B`:

| planted fault | message |
|---|---|
| `!held` removed from `fetch_issue` | `adaptation read of the pilot sums met a combiner read` |
| as above, with the pilot check removed | `adaptation read of the weights met a combiner read` |
| `head_valid` removed from `operand_latch` | `adaptation took a stale or missing finished pilot sum` |
| `fetch_copy` held at 0 | `adaptation took a stale or missing weight` |

## Figures

`synth_ecp5` and `stat` of `finger_unit` alone, LUT4 counted as
`flow/unit_table.py` counts it (LUT4, two per CCU2C, four per
TRELLIS_DPR16X4):

| one unit | RTL | LUT4 | FF | EBR | MULT18X18D |
|---|---|---|---|---|---|
| A, before | 05c0aa3 | 5,298 | 4,611 | 18 | 12 |
| A, pilot sums folded | d7eaae1 | 5,272 | 4,751 | 16 | 12 |
| A, weight copy folded as well | a7b70b8 | 5,276 | 4,893 | 15 | 12 |
| B, before | 05c0aa3 | 5,860 | 4,822 | 22 | 12 |
| B, pilot sums folded | d7eaae1 | 5,813 | 4,962 | 20 | 12 |
| B, weight copy folded as well | a7b70b8 | 5,808 | 5,104 | 19 | 12 |

The LUT4 fell by 22 in A and 52 in B, because the separate memories' read
paths went away with them and the fetch registers need no multiplexer. The
flip-flops rose by 282 in both: the two pilot words (128), the two weight
pairs (144) and the delayed weight write.

EBRs by memory:

| memory | A before | A after | B before | B after |
|---|---|---|---|---|
| sample windows | 8 | 8 | 8 | 8 |
| code ring | 1 | 1 | 2 | 2 |
| control words | 1 | 1 | 1 | 1 |
| combiner weights and copy | 2 + 1 | 2 | 2 + 1 | 2 |
| pilot sums, open and finished | 2 + 2 | 2 | 2 + 2 | 2 |
| user sums | 1 | 1 | 4 | 4 |
| total | 18 | 15 | 22 | 19 |

`make synth pack FINGER_BANK=1`, whole design, as the pack check prints it:

| pack | A, a4fcdfc | A, a7b70b8 | B, a4fcdfc | B, d7eaae1 | B, a7b70b8 |
|---|---|---|---|---|---|
| EBR | 201 (96%) | 185 (88%) | 216 (over) | 208 (100%) | 204 (98%) |
| LUT4 cells (TRELLIS_COMB) | 80,462 (96%) | 80,106 (95%) | 81,945 (97%) | 81,766 (97%) | 82,309 (98%) |
| flip-flops | 54,189 (64%) | 54,816 (65%) | 54,225 (64%) | 54,820 (65%) | 55,388 (66%) |
| multipliers | 144 (92%) | 144 (92%) | 108 (69%) | 108 (69%) | 108 (69%) |

The a4fcdfc columns are those of the budgets, whose units of B are the same
as at 05c0aa3 (A's units have lost the user-sum EBR since). The d7eaae1
column, with only the pilot sums folded, was built from a scratch copy of
that commit. Both packs pass the pack check. The rest of the design takes
128 EBRs in B, so B fits with the pilot fold alone only with no block to
spare, and the weight fold leaves it 4.

In B the whole design has 547 more LUT4 (42,788 against 42,241) and 543
more TRELLIS_COMB cells at a7b70b8 than at d7eaae1, although the unit alone
has 5 fewer. `synth_ecp5` of `finger_bank` alone for B, four units and the
bank's own logic, gives 25,917 LUT4 at d7eaae1 and 25,852 at a7b70b8, so the
difference is not in the units. We take it as the variation of a synthesis
of the flattened whole design and did not trace it further.

## Tests

At a7b70b8:

| command | result |
|---|---|
| `tb/unit/finger/run.py` (`make unit-finger`) | PASS in A and B, 7,340 and 16,423 symbols compared |
| `tb/unit/finger/run.py --corrupt` | FAIL in A and B, as it must |
| `tb/unit/finger/run.py --fixed` | PASS in A and B |
| `make unit-bank` | PASS, normal, finger reset and core reset in A and B |
| `make lint` | no blocking messages, the same warnings in `finger_unit.sv` as at 05c0aa3 |
| `tb/top/run_case.py ... --jobs 2`, `tb_soft_users`, `tb_soft_pause`, `tb_finger_reset` | PASS in A and B |
| the same, `tb_soft_upper` | PASS in B |

The unit benches, `unit-bank` and the top-level cases `tb_soft_users` and
`tb_finger_reset` in A also passed at d7eaae1.

## Timing alone

`make ooc UNIT=finger_unit VARIANT=B OOC_TARGET=107 JOBS=4` at a7b70b8
reaches 104.19, 103.90, 99.35 and 107.75 MHz on seeds 1 to 4, so one seed of
four meets the goal, with no hold violation and 6,408 TRELLIS_COMB cells.
Every seed ends in the finger state's read-modify-write from `held_finger`
or `held_start` through the state's distributed RAM into its write data, as
before this change (99.97 to 103.87 MHz at c51f1ef, `SUM_BITS` 40). For
example, on seed 1:

    Info:   clk-to-q  0.40  0.40 Source held_finger_TRELLIS_FF_Q_2.Q
    Info:                          Sink finger_state.0.4$DPRAM_COMB1.WD
    Info: 2.43 ns logic, 7.17 ns routing
    ERROR: Max frequency for clock 'clk': 104.19 MHz (FAIL at 107.00 MHz)

No path through the fetch or the folded memories limits a seed. A was not
timed alone.

## Not checked

The worst case of the adaptation's deadline is derived, and no test makes
it. The waits of a queued job next to a dropped symbol are derived too, and
the probe saw none. Six slots per user were neither simulated nor
synthesized with this change. With six slots the combiner's runs are 12
cycles (16 in A with a dropped symbol), longer than a fetch's 9-cycle window,
so queued jobs would wait, on top of an adaptation that does not keep up
with six slots anyway. A record that rewrites a finger's copy 1 after that finger's job has fetched
it and before the job has used it would now give the job the older weights,
where the job read them at each latch before, and the stale-weight check
would stop the run. That needs a new assignment while the first job of the
previous one runs, and no bench makes it. The whole-design LUT4 difference
in B was not traced.
The other top-level cases, the four-state run and the netlist smoke test
were not run, and A was not packed at 05c0aa3. `doc/rtl_structure.rst`
still describes separate memories for the finished pilot sums and the
adaptation's weights and was not changed here.
