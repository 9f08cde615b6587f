# The allocator's state decode

Run b22 (`runs/2026-12-24-full-b21.md`) built the path round of
`runs/2026-12-24-core-paths-b19.md` and missed `clk_core` in B on seeds 1
and 3 (118.91 and 118.99 MHz) on the allocator's `state` through five LUTs
into the `active` flags, 8.41 ns with 7.10 ns of routing. Its other seeds
ended in the same allocator, on `state` into the `slot_beam` enable, on the
target select through the state and on `target_delay` into `moved`. That
round is back in this branch unchanged (RTL of e7b0d60), with the allocator
mended on top of it.

## Cause

Every slot register of `finger_alloc` (`active`, `delay`, `slot_beam`,
`slot_action`, `moved`) was loaded in the state machine's `case`, so its
enable was the decode of the 4-bit state combined with the pair's decision,
the target and slot compares and, for `active`, the release condition
(`judged`, `keep`, `target == 3`, `slot_live`, `slot_kept`). Yosys shared
that logic with the next-state terms of the abort, start and table-valid
branches, and the enables ended four to five LUTs from the state register.
Alone the same shape showed in B seed 2:

    clk-to-q  0.40  0.40 Source u_alloc.state_TRELLIS_FF_Q_2.Q
     routing  1.00  2.22 Net record_LUT4_Z_1_C[3] (62,68) -> (63,61)
     routing  1.26  4.20 Net u_alloc.slot_live_LUT4_A_Z_PFUMX_BLUT_Z[1] (63,61) -> (61,50)
     routing  1.29  5.67 Net u_alloc.slot_live_LUT4_A_Z_PFUMX_BLUT_Z_LUT4_D_Z (61,50) -> (61,66)
       setup  0.00  5.67 Source u_alloc.slot_beam_TRELLIS_FF_Q_2.CE

`moved` took the 10-bit compare of `target_delay` and `pair_delay` in the
same cycle it was written, and `busy` (the state compared with `IDLE`)
reached the detector's sequence through `grid_end`.

## Fix

The next state is now formed apart, and LOAD, KEEP and PLACE are kept as
flags (`loading`, `keeping`, `placing`) registered from it, as is `busy`.
The keep and release decisions are each one register, set in the pair's
first cycle, and `shifted` registers whether a kept target moves the finger
in the same cycle. In the second cycle each slot decodes the slot number
against them, so the slot registers take enable and data from flip-flops
through at most two LUTs. Placing uses `placing`, the registered target
flag and the one-hot `free_slot`. The target read select takes the flags in
place of the state. Nothing in the pair's two cycles changes the target,
the slot, or the slot's live and kept flags, so the early registers act on
the values the old decode saw. The decisions are cleared under reset,
because the allocator is idle in the cycle after it.

A first version registered keep and release for each slot. That put the
distance test in front of eight flip-flops, and it became the worst path of
`path_detector` alone on four seeds (5.26 to 5.60 ns, `target_delay` into
`kept` and `released`), and B seed 3 ended on `state` into the detector's
sequence through `busy` (5.97 ns). The slot decode was therefore moved
behind the two registers, and `busy` was registered.

The report's `issue` was the compare of the issue and take pointers, which
drove every issue enable (the `taken` into `slot` path of b19). `room` is
now registered from the pointers' next values, and `issue` is `busy` and
`room`.

No output changes in any cycle, so the record's departure and the budget of
`doc/budgets.rst` are as before. A side-by-side simulation of the old and
new allocator (not kept in the repository) ran 400,000 random cycles in B
with 69 resets, 473 finger resets during a grid and a random `record_ready`
(7,818 grids, 752 keeps of which 485 moved, 3,152 releases, 17,261
placements) and four more seeds and A alike, with no output differing in
any cycle. A run with a reset about every 150 cycles (2,648 resets) also
matched. Inverting `shifted` in the new allocator gave a difference at cycle
876, and leaving the reset out of `keep` gave four in the run with frequent
resets.

## Timing alone

    make ooc UNIT=path_detector VARIANT=<v> SEEDS="1 2 3" JOBS=3

"Before" is 89a21a3, the b19 round back on b21's RTL, which gives the same
figures as the "after" column of `runs/2026-12-24-core-paths-b19.md`. "First"
is 28e5c08 with per-slot decision registers, and "after" is abef18e. No seed
printed a hold violation.

| unit | before (MHz) | first (MHz) | after (MHz) | LUT / FF before | first | after |
|---|---|---|---|---|---|---|
| `path_detector` A | 200.36, 192.68, 184.33 | 180.96, 190.26, 188.75 | 190.73, 188.71, 181.65 | 2,840 / 2,286 | 2,876 / 2,297 | 2,780 / 2,291 |
| `path_detector` B | 184.47, 176.27, 189.50 | 178.60, 180.73, 167.56 | 170.24, 175.19, 169.75 | 3,067 / 2,398 | 3,006 / 2,409 | 2,964 / 2,403 |

Worst path of each seed:

| seed | before | after |
|---|---|---|
| A 1 | `offer_copy` into `above` (4.99 ns) | `dump_tx` `all_read` into `in_flight` (5.24 ns, 3.92 routing) |
| A 2 | `candidate` into `above` (5.19 ns) | report `room` into the `slot` reset (5.30 ns, 3.72) |
| A 3 | `peaks[1]` into `above` (5.43 ns) | `candidate` into `above` (5.51 ns) |
| B 1 | allocator `target_delay` into `moved` (5.42 ns, 3.69) | `peaks[1]` into `above` (5.87 ns) |
| B 2 | allocator `state` into `slot_beam` enable (5.67 ns, 4.56) | `offer_copy` into `above` (5.71 ns) |
| B 3 | `offer_copy` into `above` (5.28 ns) | `peaks[1]` into `above` (5.89 ns) |

After the change no seed ends in the allocator. B's worst seeds now end in
the peak list's insertion compares, which are untouched here, and alone a
unit is placed compactly, so the spread between seeds is as wide as the
change. In B the list compares ended seed 3 at 189.50 MHz before and end
all three at 169.75 to 175.19 MHz after, with their logic untouched. Whether
`clk_core` now meets in the full build is not known until `make full` runs.

## Checks

The new registers are compared with the decode they replace in every cycle
of simulation. Each check fired once on a fault planted by hand, which was
then removed:

| check | plant | run | message |
|---|---|---|---|
| `busy` and the three flags equal the state decode | `placing` registered from `state` (28e5c08) | `unit-detect` A | `flags 000 in state PLACE` |
| | `busy` registered from `state` | `unit-detect` A | `flags 0100 in state LOAD` |
| the per-slot keep and release equal the decode in `KEEP` | release without `!slot_kept` | `unit-detect` A | `kept 0000 released 0010, but the state gives 0000 and 0000` |
| | `keep` without the reset term | side-by-side bench, frequent resets | `kept 0001 released 0000, but the state gives 0000 and 0000` |
| `shifted` equals the delay compare when a slot is kept | `shifted` inverted (28e5c08) | `unit-detect` A | `moved flag 1 registered for delays 263 and 263` |
| `room` equals the pointer compare | `room` without the issue term | `unit-detect` A | `room flag 1 with 5 words issued and 1 taken` |

Plants without a commit were made on abef18e. `unit-detect` never resets
the allocator during a grid, so it passes with the reset left out of
`keep`. Only the side-by-side bench, which is not in the repository, covers
that case.

## Tests

`make lint` is clean and adds no warning, and `make docs` passes. `make
unit` passes, among them `correlator-A`, `correlator-B`, `seq-A`, `seq-B`,
`engine-A`, `engine-B` and `lane-adder` of `unit-engine_front` and
`unit-detect` in A and B. All 51 top-level cases of `tb/top/run_all.sh`
pass at abef18e (no listed miss), among them `tb_basic`, `tb_r13_min_count`,
`tb_r14_commit`, `tb_finger_reset`, `tb_soft_users` and `tb_dump_idle`.
`synth-pack-A` and `synth-pack-B` pass with their replica and carry-chain
checks. A packs at 47,453 LUT cells and 35,772 flip-flops (b22 47,631), B at
46,676 and 35,526 (47,296). `make mutants` catches 4 of 4 planted bugs.

## Not run

`make full` was not run, so the full-size `clk_core` of this RTL is not
known. `make four-state`, `make netlist-smoke` and `make coverage` were not
run.
