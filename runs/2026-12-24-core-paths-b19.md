# The clk_core paths of b19

Run b19 (`runs/2026-12-24-full-b18.md`) missed `clk_core` by 0.3 to 1.6 MHz
on five seeds, and the worst path of every seed was a register driving one
to three LUTs or a short carry chain into flip-flops far from it:

| seed | delay (routing) | from | to |
|---|---|---|---|
| A 2 | 8.35 ns (7.09) | correlator `shift` | a `diff_uv` copy, through the window select and the u/v adder |
| A 3 | 8.33 ns (7.57) | `rst_core` | the register bridge's `target_wdata` enables |
| A 4 | 8.37 ns (7.61) | correlator `shift` | a `diff_uv` copy, the same path as A 2 |
| B 1 | 8.32 ns (7.01) | allocator `state` | `pair_delay` |
| B 2 | 8.45 ns (7.51) | sequencer `table_write` | a code RAM's write address |
| B 3 | 8.36 ns (7.33) | report `slot` | `slot_word`, through the slot select |
| B 4 | 8.31 ns (5.19) | detector `offer_value` | `above`, the peak list's insertion compare |

Each is mended below, in 1f7d02a, 8a4b681, 9e860f1, 1d9dfd8, 64947af with
b71af0f, and 6f8dde1. The behaviour at the ports is unchanged.

## Correlator operands (A seeds 2 and 4)

    routing  2.79  3.19 Net u_correlator.shift[4] (78,76) -> (78,77)
    routing  3.28  6.65 Net ...sum_uv_TRELLIS_FF_Q_70_DI_CCU2C_S1_1_B0 (78,77) -> (34,77)
    routing  1.02  8.36 Net ...CCU2C_B1_S1[3] (34,77) -> (34,86)

A slot keeps four copies of `u` and `v`, one for each group of four store
banks, but only the registers were four. The copies' pair selects and
adders were identical, so Yosys merged them: the 320 `diff_uv` flip-flops of
the netlist of A took their data from 80 nets. The sums of a slot were made
in one place and carried to bank groups 44 columns apart. Each copy now
selects its pair on a kept parity register of its own, so it keeps its own
select and adders, and `shift`, which still enables the window, is kept
apart from them. This costs about 960 LUT cells per correlator. With
`PARITY_COPIES = 2` two neighbouring copies share one adder, for about 310,
and that is the form kept, because the correlator is already over its row
and the finger bank needs LUT cells. Alone it reached 195.62, 199.76 and
187.16 MHz in A (table below, before it was chosen).

## Sequencer table RAMs (B seed 2)

    routing  2.53  2.93 Net u_seq.table_write (45,16) -> (77,16)
    routing  3.87  8.38 Net ...code_ram.0.3_DO_3_LUT4_B_Z_LUT4_D_Z[3] (77,16) -> (79,20)

The RAM write address was the choice between the register write-through
and the copy that follows a swap, three LUTs from `table_write` to the write
address of every RAM slice. Each RAM now takes its enable, address and data
from registers, a cycle later. Both writers only write the shadow bank, and
a swap comes at least two cycles after a write-through, so no read sees the
delay.

The idle commit still takes `commit_req` in its last LUT, for the reason
given in `runs/2026-12-24-core-paths-b16.md`.

## Allocator pair select (B seed 1)

`pair_delay` and `slot_live` took `delay[slot_next]`, and `slot_next` held
the `KEEP` decode of the 4-bit state, five LUTs in all. `judged` is only
set in `KEEP`, and the one cycle outside it whose pair is used is `MATCH`,
where the slot is already 0. The slot of the next pair is now worked out
from `judged`, the target and the slot alone. The target read keeps the
state, since it leaves the allocator.

## Report slot select (B seed 3)

    routing  2.59  2.98 Net u_report.slot[0] (30,25) -> (6,24)
    routing  2.67  6.33 Net ...slot_word_TRELLIS_FF_Q_5_DI_LUT4_Z_C[1] (6,24) -> (46,18)

The slot register reached the allocator's slot registers across the
detector and the selected fields came back. The report now copies the
action, beam and delay of the four slots every cycle and selects from the
copy. The entries are held from `start`, and the first slot word is word
23, so the copy is never stale.

## Peak list compare (B seed 4)

`offer_value` fed nine 32-bit compares, those of the candidate and of the
eight entries, spread over the list, and it was the worst path of
`path_detector` alone on four of six seeds before. Three kept copies now
serve the candidate with entries 0 and 1, entries 2 to 4, and 5 to 7.

## Bridge request registers (A seed 3)

    routing  4.46  4.86 Net ...core_reg_done_LUT4_A_1_Z_PFUMX_BLUT_Z_LUT4_Z_1_C[3] (24,33) -> (35,11)
    routing  2.46  8.33 Net ...target_valid_TRELLIS_FF_Q_LSR_LUT4_D_Z[4] (35,13) -> (30,30)

The bridge loaded its 49 request flip-flops and the shell's copy of them on
an enable that took `rst_core` from the clock block. Both sets now load on
the handshake alone. Their valid flags still take the reset, and
`core_regs` and `snapshot_regs` read neither set without its flag. With
the same enable the two sets were merged in synthesis (39 flip-flops fewer
in `eth_unit`), so the request process is kept as the copy already was.
This is a change of the shell, so its placement would have to be made
again (`make shell-placement`) before the next full build. The change was
therefore not kept: run b21 met every clock on the committed shell
placement in both variants (`runs/2026-12-24-full-b21.md`), and its A seed
3, which had ended on this path in b19, met at 122.88 MHz. The path stays
as it was.

## Assertions and planted faults

Each change has a simulation check, and each fired once on a fault planted
by hand, which was then removed:

| check | plant | run | message |
|---|---|---|---|
| no delayed table write lands in the live bank | write address with `live_bank` for `!live_bank` | `seq-A` | `delayed table RAM write into the live bank 0` |
| every parity copy equals `shift` | copy 2 of slot 5 inverted | `correlator-A` | `slot 5 parity copy 2 is 1, not 0` |
| the pair's slot equals the old select in `MATCH` and `KEEP` | select without `judged` | `unit-detect` A | `pair slot 1, but the state gives slot 0` |
| the report's slot copy equals the entries at every slot word | delay copy rotated by one slot | `unit-detect` A | `slot copy out of step with the entries at slot 0` |
| every offer copy equals `offer_value` at each judge | copy 2 loaded from `offer_value` | `unit-detect` A | `offer copy 2 holds 0, not 1777` |

The bridge change had no check of its own, because no decision moved.

## Timing alone

    make ooc UNIT=<module> VARIANT=<v> SEEDS="1 2 3" JOBS=3
    make ooc UNIT=eth_unit VARIANT=A OOC_TARGET=167 SEEDS="1 2 3" JOBS=3

"Before" is b246b84, whose RTL is that of b19. No seed printed a hold
violation. LUT and FF are nextpnr's `TRELLIS_COMB` and `TRELLIS_FF`.
`path_detector` holds the allocator and the report.

| unit | before (MHz) | after (MHz) | LUT / FF before | after |
|---|---|---|---|---|
| `correlator` A | 195.47, 168.72, 196.19 | 197.75, 203.75, 194.17 | 10,451 / 7,492 | 11,411 / 7,524 |
| `correlator` B | 195.66, 203.00, 183.12 | 185.08, 201.69, 207.94 | 10,443 / 7,492 | 11,387 / 7,524 |
| `engine_seq` A | 195.05, 205.59, 195.66 | 185.36, 188.25, 199.12 | 1,571 / 965 | 1,569 / 1,017 |
| `engine_seq` B | 188.29, 179.99, 181.79 | 194.33, 188.36, 196.89 | 2,141 / 1,099 | 2,138 / 1,153 |
| `path_detector` A | 183.92, 178.38, 203.54 | 200.36, 192.68, 184.33 | 2,853 / 2,126 | 2,840 / 2,286 |
| `path_detector` B | 175.01, 171.09, 172.35 | 184.47, 176.27, 189.50 | 3,008 / 2,238 | 3,067 / 2,398 |
| `eth_unit`, `clk_core` (167) | 229.41, 219.93, 226.65 | 209.47, 239.81, 228.78 | 2,719 / 3,004 | 2,636 / 3,004 |
| `eth_unit`, `clk_sys` (167) | 189.18, 180.86, 188.61 | 182.82, 190.62, 191.09 | | |

Alone, a unit is placed compactly, so the far-apart paths of the full build
hardly show, and the spread between seeds is as wide as the change. Before,
`path_detector` ended in `offer_value` into `above` on four seeds (5.61 to
5.84 ns), in the report's `taken` into the `slot` enable and in the
allocator's `state` into `active`. After, it ends in the list's compares
from an offer copy, the candidate or an entry (4.99 to 5.43 ns), or in the
allocator, `target_delay` into `moved` and `state` into the `slot_beam`
enable (5.67 ns, 4.56 of routing). The correlator ends in the write
schedule, `step` into the `next_select` reset, or in the job acceptance
into `code_go`, as before. Only B seed 2 ended in the operands before
(`window` into `sum_uv`, 4.93 ns), and no seed does after. The sequencer ends
in the `next_start` adder or `jobs_done` into `next_last`, as in b16, and in
no seed in the table writes.

The flip-flops grew by 32 in each correlator (the parity copies), by 52 and
54 in the sequencers (the write registers of two RAMs), and by 160 in the
detector (96 offer copies and 64 slot copies). The correlator's LUT cells
grew by 960 in A and 944 in B, which the full build without the finger bank
takes easily. It counts against the bank, which does not fit yet
(`README.md`). A single run of A with two parity registers packed 10,762 LUT
cells and met 195.62, 199.76 and 187.16 MHz.

## Tests

`make lint` is clean and adds no warning. `make docs` passes.
`correlator-A`, `correlator-B`, `seq-A`, `seq-B` and `lane-adder` of
`make unit-engine_front`, `make unit-detect` in A and B and `make unit-eth`
pass. All 51 top-level cases of `tb/top/run_all.sh` pass in the variants
that they list, among them `tb_basic`, `tb_r14_commit`, `tb_r13_min_count`,
`tb_r13_refusal`, `tb_link`, `tb_r4_resets`, `tb_r5_replay`, `tb_r6_steer`,
`tb_finger_reset`, `tb_dump_idle`, `tb_snapshot_resets` and the restart
cases. `make model-test`, `pins`, `shell-check-test`, `carry-chains-test`,
`replica-check-test`, `synth-pack-A`, `synth-pack-B` and `unit` pass, so the
replica and carry-chain checks of both stitched netlists pass too. A packs
at 48,985 LUT cells and 36,455 flip-flops (b19 46,856 and 36,127), B at
48,113 and 36,209 (46,581 and 35,877).

## Not run

`make ci` was not run in one go, but each of its targets was run on the
final RTL, `make mutants` last (4 of 4 planted bugs caught). Full-size place
and route was not run, so whether `clk_core` now meets is
not known. The tests above ran with the bridge change and with four parity
registers. After the bridge change was dropped and two parity registers
chosen, `correlator-A`, `correlator-B`, lint and the top-level cases were
run again (see the run record of b22).
The same shape remains in the allocator (`state` into the `active` and
`slot_beam` enables, and the target select through the state) and in the
report's issue logic (`taken` into the `slot` enable), which were left for
the full build to rank.

## Not kept

Run b22 (`runs/2026-12-24-full-b21.md`) built these fixes, without the
bridge change and with two parity registers. A met every clock on seeds 1, 3
and 4, but B missed `clk_core` on its committed seed 1 at 118.91 MHz (and
on seed 3 at 118.99), on the allocator's `state` through five LUTs into the
`active` enables, the shape left in the allocator above. b21, on the RTL
before this round, had met the release's rule in both variants, so the
round was reverted and the release stays on b21's RTL. The fixes are in the
history, each with its assertion, for the round that also mends the
allocator's `active` and `slot_beam` enables. They were brought back
together with that round, which `runs/2026-12-24-allocator-paths.md`
records.
