# The clk_core paths of b13, mended in the core and timed alone

Run b13 ended every seed of `clk_core` in a path between cells placed far
apart (`runs/2026-12-23-full-b12.md`). Three of the four worst paths start
and end in the core and are mended here. The fourth, on B seed 1, runs from
the alignment reader's `settle_count` into group 1's `sample_q`, and both
of its ends are in `rtl/shell/align_read.sv`. It was mended in the shell (02b5d45), with a kept flag per group that is
set and cleared with the count and checked against it by a simulation
assertion, and the shell was placed again for it (bbb3bac).

| seed | delay (routing) | from | to | commit |
|---|---|---|---|---|
| A 1 | 9.07 ns (8.45) | crossbar `tag` | a crossbar multiplier | e5bce19 |
| A 2 | 9.23 ns (8.80) | crossbar `weight` | a crossbar multiplier | 0d21e4c |
| B 1 | 9.19 ns (8.08) | alignment reader `settle_count` | group 1 `sample_q` | 02b5d45 (shell) |
| B 2 | 10.56 ns (8.85) | allocator `state` | detector `report_stage` | 4bfaa5b |

## Crossbar step select

The step of pipeline stage 4 (`tag[4].step`) chooses each unit's store word
in front of its `a + b` adder and the A inputs of its three multipliers.
That one flip-flop reached every unit, and the units sit by their DSP sites
all along the die. Alone, the same register was still the worst path of
seed 1:

    seed 1  5.53 ns  tag[18] -> g_unit[9].g_product[0] a input (3.95 of routing)

Each unit that selects between banks now takes its own kept copy of the step
from stage 3. These are units 8 to 11 in A, because units 0 to 7 read the
same bank in both steps, and all six units in B.

## Crossbar weight

The weight word from the live bank was registered once and fed the B inputs
of all 36 multipliers of an engine in A (18 in B), which is pure routing
from one flip-flop to DSP sites across the die. We now address the live bank
from the next pass count, so the word arrives a cycle earlier and passes one
more register, a kept copy for every two units, placed by their multipliers.
The store's word and the weight copies still meet at stage 4, and every
product is as before.

The read a cycle earlier must stay inside the pass. At a pass start the
address of count 0 carries the waiting pass's parity, and a copy never
writes the bank of a running pass, which `xbar_pass_check` already checks.
The check of the weight parity now compares in the cycle of the address
(`weight_read` is `running`). Two faults were planted by hand in A: a read
that took the running pass's parity at a start fired the version rule twice,
and a read at the current count instead of the next was caught by the grid
compare (4,160 cells differ). The selftest's "other parity on one pass"
plant follows the new address line.

## Allocator index into the report

The detector read its one peak table at the allocator's target index in
`ALLOCATE` and at the report's index otherwise. The allocator's state decodes
its target index, so a path ran through the table and the report's word
select into the report stage. Alone it was the worst path of seed 1:

    seed 1  6.38 ns  u_alloc.target[1] -> table_index -> peak_table -> source_data -> report_stage

The allocator now reads a table of its own, holding the delay and beam of the
four best peaks. It is written in the same unload cycles with the same
entries as the report's table, so the allocator reads exactly what it read
before, and the report's table is addressed by the report alone.

## Timing alone

    make ooc UNIT=<module> VARIANT=<v> OOC_TARGET=160 SEEDS="1 2" JOBS=2

"Before" is 0469473. No seed printed a hold violation. In B the detector's
seed 1 ended in the very path of b13 B seed 2, `u_alloc.state` through
`table_index` and `peak_table` into `report_stage` (6.83 ns, 5.21 of
routing), and both crossbar seeds in the step register.

| unit | before, seeds 1 and 2 (MHz) | after (MHz) | worst path after |
|---|---|---|---|
| `xbar_beams` A, step copies (e5bce19) | 180.86, 191.94 | 189.90, 208.90 | `drain_pair` into `pair_q`, `unit_step` into a multiplier |
| `xbar_beams` A, with the weight copies (0d21e4c) | 189.90, 208.90 | 196.54, 193.87 | `unit_step` into a multiplier (5.09 ns), `drain_pair` into `pair_q` |
| `xbar_beams` B, both (0d21e4c) | 180.38, 189.97 | 213.63, 215.01 | `unit_step` into a multiplier |
| `path_detector` A (4bfaa5b) | 156.64, 161.50 | 173.82, 173.31 | the report's `word` into its `source` |
| `path_detector` B (4bfaa5b) | 146.33, 160.05 | 175.28, 182.08 | the report's `word` into its `source` |

## Cost

Yosys cells of one instance, from the same runs and from a synthesis alone of
B (`flow/synth.tcl`, `TOP=<module> VARIANT=B OOC_IO=1`):

| change | A, LUT4 / FF | B, LUT4 / FF |
|---|---|---|
| step copies, per engine | +2 / +3 | not counted alone |
| weight copies, per engine | +5 / +201 | with the step copies, +10 / +111 |
| allocator's table | -49 / +3, 4 more 16 x 4 LUT RAMs | +48 / +3, 4 more 16 x 4 LUT RAMs |

Over both engines and the detector, A has 35 fewer LUT4 and 411 more
flip-flops, and B 68 more LUT4 and 225 more flip-flops. nextpnr counts the
detector at 2,795 LUT cells instead of 2,818 in A and at 3,056 instead of
2,984 in B, and one crossbar at 2,653 instead of 2,646 in A and 1,606
instead of 1,596 in B. Synthesis maps the report's word select of B to 40
more L6MUX21 cells after the change, which was not traced further.

## Checks

At 4bfaa5b `make lint` passes in A and B with the same 134 warnings as
before, `make unit-engine_back` and `make unit-detect` pass in A and B, and
`tb/unit/engine_back/run.py --selftest --variant A --variant B` catches every
plant. `make synth VARIANT=A` passes, with no cell of a replicated unit
driving another copy of it (`flow/check_replicas.py`), and its core without
the finger bank has 21,020 LUT4, 600 LUT RAMs of 16 x 4, 8,804 carry cells
and 28,807 flip-flops. The top-level cases match the model with no error:

| case | variant | frames | peak reports |
|---|---|---|---|
| `tb_basic` | A | 301 | 14 |
| `tb_basic` | B | 109 | 14 |
| `tb_soft_users` | A | 594 | 20 |
| `tb_soft_users` | B | 673 | 20 |
| `tb_r14_commit` | A | 308 | 19 |

No full-size build was run, so the routed effect of the three fixes is not
known. The `settle_count` path of B seed 1 is not mended.
