# Array path searcher

An array path searcher for the uplink of a CDMA base station, on a Lattice
LFE5U-85F-8BG381. It takes 12-bit I/Q samples of eight antennas from two LVDS
groups, despreads every antenna at every half-chip delay for each user, forms
beams with calibrated steering weights, accumulates a delay-by-beam power grid
over 20 pilot symbols, reports the grid peaks and seeds four fingers per user.
The host reaches registers, peak reports and grid dumps over gigabit Ethernet.

Two variants are built from one SystemVerilog source over one shell:

| | A | B |
|---|---|---|
| antennas per engine | 8 | 4 (one sector) |
| beams | 16 | 8 per sector |
| half-chip delays | 512 | 1,024 |
| users | 32 | 64 |
| grid refresh limit | 20 ms | 40 ms |
| soft-symbol payload | 320 Mb/s | 640 Mb/s |

The design is described in `doc/`: `specification.rst` (every number the
model, RTL and testbench share), `interface.rst` (ports, registers, frames and
what happens where requests meet), `rtl_structure.rst` (module boundaries),
`budgets.rst` (the derivations of sizes and margins), `pins.rst`,
`clocks.rst`, `floorplan.rst`, `design_review.rst`, `test_plan.rst` and
`finger_rework.rst` (the finger bank's reworked plan, not yet built, with the
sizing sketches in `doc/sketch/`).

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `pkg`, `lib` (clock crossings), `shell`, `eth`, `core`, and `sim` (ECP5 primitive models for simulation only) |
| `constraints/` | the LPF and its pin check against the Trellis device database |
| `model/` | bit-exact Python model, stimulus and channel generator, detection statistics |
| `formal/` | Murphi model of the register replay protocol |
| `tb/` | top-level testbench and checker, unit testbenches, full-length runs and the release checks (four-state, netlist, coverage) |
| `flow/` | synthesis, place and route, reports, planted bugs |
| `tests/cases/` | test inputs written for this project |
| `runs/` | records of runs that decided something |

## Building and testing

The tools are Yosys (with `read_slang`), nextpnr-ecp5, ecppack, Verilator,
Icarus Verilog, Python 3 with NumPy and pytest, and rumur for the Murphi model.

The test command, which `.ci/run` calls after installing what it needs:

    make ci

It lints both variants, runs the model's unit tests, checks the pins and
that every document parses, runs the shell comparison, the timing sign-off,
the crossing check and the RGMII budget on their fixtures and the
carry-chain rewrite and the replica check on their test designs,
synthesizes the shell once and each variant's core, checks that no
register of an engine or chip filter drives another copy of its unit,
rewrites and proves the core's carry chains and packs both stitched
netlists, runs the top-level testbench cases, the unit testbenches and the
planted-bug table. Other targets:

| target | what it does |
|---|---|
| `make full VARIANT=A` | full-size placement on four seeds with the LPF and the shell bound to `constraints/shell.place` and `constraints/shell_eco.place`, a path estimate of each placement, then router2 with timing-driven ripup (a route still running after 3,600 s is routed again without it), the timing sign-off, the shell checked against its placement, the committed seed's clock crossings and RGMII margins read from its SDF file (`doc/clocks.rst`, `doc/budgets.rst`), and the placement picture and bitstream of the committed seed |
| `make release` | `make full` of A and B, then the shell of the two routed builds compared site by site |
| `make long VARIANT=A` | full-length top-level run of A or B outside CI: every user with four fingers, soft symbols and a grid dump through a fill round and one refresh limit, with block counts, payload rate, framing and refresh checked; `VARIANT=sdram` fills the whole SDRAM twice, at 10 Msps and as fast as the controller writes |
| `make shell-placement` | places the shell once around the core of A and rewrites `constraints/shell.place` |
| `make ooc UNIT=name` | one unit alone, out of context, on four seeds |
| `make units VARIANT=A` | every built unit of `flow/units.tsv` alone, and its LUT4, flip-flops, EBR, multipliers and Fmax beside its budget row |
| `make unit` | every unit testbench (`make unit-<name>` for one) |
| `make unit-finger-crowd` | the finger unit with every finger ending its pilot within two samples (outside CI) |
| `make stats` | detection statistics, 500 grids per variant, records in `runs/` |
| `make model` | Murphi model of the register replay protocol (outside CI) |
| `make four-state` | a short four-state run of the whole design in Icarus, from a Yosys elaboration of the RTL, failing on any unknown pin or core strobe after reset (outside CI, about 4.5 minutes a variant) |
| `make netlist-smoke VARIANT=A` | the stitched netlist of the whole design under the top-level cases `tb_link`, `tb_basic` and `tb_snapshot` in Verilator (`netlist-smoke-plant` must fail on a broken LUT in `tb_link`); with `FINGER_BANK=1 SMOKE_CASES=tests/cases/tb_soft_users.json` the netlist with the finger bank under its soft-symbol case |
| `make coverage` | line coverage of the RTL by every CI case of both variants, merged, against the 90% floor (about an hour) |

Seed 1, the first of `SEEDS`, is the committed seed, and seeds 2 to 4 are
the others that `make full` routes beside it. The timing sign-off passes when
the committed seed and at least one of the others meet every clock of the
clock plan with no hold violation, and all four seeds are reported, so a seed
that nextpnr did not finish fails the build. `make full` deletes the old
`stps.bit` and `placement.png` of its variant first and makes them again from
the committed seed only after the sign-off and the shell check have passed.
`make release` still builds the second variant and compares the shells when
the first fails, and fails if any of the three steps failed.

`build/` holds every generated file. Stages are redone when the content of
their inputs changes.

## Status

The full-size figures below come from run b36 of
`runs/2026-12-26-full-b36.md` (RTL of 2f1d785, without the finger bank, on
the shell placement made at ca2445f with the two lock changes of `lvds_rx`
patched in as an ECO, four seeds per variant, routed with timing-driven
ripup) and the earlier runs b17 to b35. HEAD's RTL is that of 2f1d785. The
finger bank's
figures come from the packs at 46e0fb4, 007a88c and 13982a4, the probes of
`runs/2026-12-23-bank-capacity.md`, `runs/2026-12-25-bank-capacity-probe.md`
and `runs/2026-12-23-router-weights.md`, and the plan of
`doc/finger_rework.rst`. The unit tables come from `make units` of A and B on
the RTL of f866392, with the Ethernet row from `make ooc` at 1e0d5fa.
`make four-state` and the full-length runs of A and B were made on HEAD's
RTL, and the netlist smoke runs on the netlists of 2f1d785. The snapshot's
whole-device run and `make coverage` were not. The 75 top-level case runs,
each from random power-on content, passed in `.ci/run` on a clean clone of
e7cfda7, HEAD's RTL and testbench (75 of 75 cases, 4 of 4 planted bugs and
the one listed unit miss, in 17 minutes 43 seconds).
Rows that name another commit or run come from it.

### Met

- Both variants lint, synthesize and pack for the LFE5U-85F-8BG381 from one
  source (`make ci`). The shell is synthesized once and stitched to each
  variant's core.
- Both variants place and route to the end at full size with every shell cell
  bound to `constraints/shell.place` (`make full`, runs b7 to b36). Routed in
  b36, A takes 46,690 LUT4 cells (56%, carry and distributed RAM included),
  34,987 flip-flops (42%), 123 EBR and 96 multipliers, and B 45,691 LUT4
  cells, 34,374 flip-flops, 124 EBR and 60 multipliers. These builds leave
  out the finger bank (see Open).
- The timing sign-off passes in both variants in b36: the committed seed 1
  and at least one of seeds 2 to 4 meet every clock with no hold violation.
  A meets on seeds 1, 3 and 4 (`clk_core` 122.53, 124.77 and 122.76 MHz
  against 120) and misses on seed 2 (117.76 MHz). B meets on seeds 1, 2
  and 4 (123.18, 122.64 and 122.32 MHz) and misses on seed 3 (119.27 MHz).
  No seed printed a hold violation. The routed seed 1 of A and of B have
  all 13,132 cells of the shell placement and its ECO sites on their sites.
  b35, the same core with the shell before the buffer fill, met on A seeds
  1, 3 and 4 and on every seed of B, and b34 on A seeds 1 to 3 and B seeds
  1 and 3.
  The routes use nextpnr's timing-driven ripup, which on the placements of
  b17 raised `clk_core` from 91.37 to 108.79 MHz to 117.19 to 120.67 MHz
  (b17t).
- The core's carry chains are rewritten after synthesis so that nextpnr adds
  no feed-in or feed-out cell to them, which had cost four LUT cells on every
  one of about 1,700 chains. The rewrite is proven equivalent by SAT in every
  synthesis, fails its proof on a planted wrong generator
  (`make carry-chains-test`), and a testbench written apart from it
  simulates a rewritten test design against its synthesized netlist for
  24,000 cycles (`make unit-carry_chains`). It takes A with the bank from
  80,827 LUT cells (96%) to 75,454 (90%), B from 82,876 (99%) to 77,559
  (92%), and the builds without the bank from 64% to 58%
  (`doc/budgets.rst`, run b10).
- `clk_sdram`, `clk_finger`, both LVDS group clocks and the RGMII receive
  clock meet their goals on every routed seed of b7 to b36, but LVDS group 0
  on b23 B seed 2 (119.89 MHz, see Known issues). `clk_sys` meets 125 MHz on
  every seed of b17t to b36 but b34 B seed 2 (122.73 MHz, see Known issues;
  134.43 to 153.63 MHz on the seeds of b36).
  nextpnr printed no hold/min-time violation on any seed. It prints that
  section only when it finds a violation.
- The release check passes: the routed seed 1 of A and of B in b18, b19,
  b21, b23, b27, b31, b34, b35 and b36 have all the shell cells (global
  buffers included) on the same sites, and every seed of those runs has the
  cells of the shell placement on their sites (13,094 up to b31, 13,098 with
  the ECO's first four in b32 to b35, 13,132 with the buffer fill's 34 in
  b36, `flow/check_shell.py`), and the check fails on its planted fixtures
  (`make shell-check-test`).
- A small shell change goes in as a netlist ECO on the placed shell
  (`doc/floorplan.rst`), so the shell keeps its placement. The two lock
  changes of `lvds_rx` go in this way, the wait for a clock edge since the
  core reset and the buffer fill (a group reports its lock only once all 64
  alignment-buffer entries have been written since it). `flow/shell_eco.py`
  proves in every synthesis that the patched netlist differs from the placed
  one in exactly their 38 added and 4 changed cells and that their functions
  are the RTL's over every input and count, and fails on a planted LUT of
  either change (`make shell-eco-test`).
- On seed 1 of b34, b35 and b36 every listed clock crossing meets its routed bound in A
  and B (71 checks, and no register reached across clocks otherwise,
  `flow/check_crossings.py`), and the RGMII budget leaves a receive setup
  margin of 0.945 ns, a hold margin of 0.653 ns and a transmit skew margin
  of 0.366 ns (`flow/check_rgmii.py`, `doc/budgets.rst`). Both checks fail
  on their planted fixtures (`make crossing-check-test`, `make
  rgmii-check-test`).
- The search path and the finger bank run end to end at full width in the
  top-level testbench: LVDS pins driven bit by bit, receivers, alignment,
  chip filters, sample buffers, both engines (correlator with its EBR
  despread store, code generator, crossbar, power, grid), the serial path
  detector, the finger allocator, the four finger units, the register
  endpoint, the SDRAM snapshot and Ethernet. Every peak report, finger slot,
  grid dump, soft-symbol block, snapshot frame and register response is
  compared bit for bit with the model. All 75 case runs pass in A and B
  (`.ci/run` on a clean clone of e7cfda7), each from random power-on content,
  among them the restart at two synchronizer depths, the SDRAM snapshot
  cases, the soft-symbol cases (`tb_soft_users`, `tb_soft_upper`,
  `tb_soft_pause`, `tb_finger_reset`), the commit near both engines'
  boundaries (R14) and both engines finishing grids in the same cycle at
  `ACCUM_COUNT_MIN` (R13).
- Full-length runs with every user active and holding four fingers, a grid
  dump running and no PAUSE, with both front-end groups at their nominal
  rate (`make long` on HEAD's RTL, and with the figures of
  `runs/2026-12-24-pll-long.md` at 71b45db, 3a8a193, f2ac10c and eb61c00
  but 320.011 Mb/s in A): A over
  43.1 ms carried 320.005 Mb/s of soft-symbol payload at 4.88% framing, B
  over 79.4 ms 640.007 Mb/s at 4.88%, measured over windows of 25.3 ms and
  44.9 ms in which every user held four fingers. Every block (1,657 in A,
  6,163 in B) equals the model, the block counts run without a gap, and the
  worst user refresh is 16.81 ms in A and 33.81 ms in B.
- The finger samples are 7 bits, clipped to +-63, with the pilot and
  soft-symbol shifts moved so that weights and soft symbols keep their scale.
  On the same generated users at -20 dB per path the soft symbols lose
  0.0025 to 0.0048 dB of SNR against the former 10-bit chain, and no sample
  reached the clip (`runs/2026-12-23-finger-narrow-check.md`). Tests written
  from the specification's text check its worked examples and every stated
  width at the extreme inputs (`model/tests/test_finger_spec.py`).
- Each finger unit meets 107 MHz alone on four seeds of four at 71b45db,
  with the code ring's bookkeeping: A 117.88 to 124.47 MHz (5,014 LUT
  cells) and B 110.75 to 116.17 MHz (5,923)
  (`runs/2026-12-25-power-on-content.md`), and at 13982a4 A 114.01 to
  118.67 MHz and B 110.83 to 118.13 MHz (`runs/2026-12-24-finger-cut.md`). A with six slots per user meets on
  three seeds of three at 13982a4, 107.75 to 117.45 MHz, where it had 114.00
  to 114.86 MHz on four seeds at 4d611b6 (`runs/2026-12-23-finger-pair-bus.md`).
- Every unit of A meets its goal alone on four seeds of four (`make units
  VARIANT=A` on the RTL of f866392, table in Open), the finger bank's
  modules at 114.0 MHz or more against 107, and every unit of B but one
  seed of the bank's record links (see Known issues).
- The SDRAM snapshot controller meets 133 MHz alone on four seeds (144.36 to
  149.95 MHz) within its row (1,461 LUT4, 1,096 flip-flops, 2 EBR), and the
  core registers 160 MHz (217.58 to 250.44 MHz in A and B)
  (`runs/2026-12-23-sdram-regs-timing.md`). With the project's SDRAM model the
  controller fills the whole 64 MB device at 10 Msps in 279.6 ms at
  1.920 Gb/s, and as fast as it writes at 3.138 Gb/s, with refresh every
  7.50 us and every word read back correct (`make long VARIANT=sdram`, at
  915f0b3), against the 2.2 Gb/s floor.
- The whole design runs four-state in Icarus in both variants with no
  unknown pin or core strobe after reset (`make four-state` on the RTL of
  2f1d785),
  and the check fails on a planted unknown. The synthesized
  netlist of each variant, with its carry chains rewritten as for nextpnr,
  passes the top-level cases `tb_link` and `tb_basic`, in which both engines
  search, and its 14 peak reports, grid dump and 303 (A) or 111 (B) frames
  equal the model (`make netlist-smoke` on the netlists of 2f1d785, with the
  ECO'd shell, whose crossbar drain relies on its RAMs' initial zeros). The
  same netlists pass `tb_r2_core_reset_group0`, the core reset while group
  0's clock is lost, with 35 (A) and 43 (B) peak reports equal to the model,
  so the patched shell behaves as the RTL does; the checker leaves out its
  COMMIT and hand-off latency checks on a netlist. It fails `tb_link`
  with one LUT of the transmitter's CRC inverted (`make
  netlist-smoke-plant` at ca2445f). The netlist of A with the finger bank
  (RTL of 9d5a3b0) passes `tb_soft_users`, in which fingers are assigned,
  moved and released, with its 272 soft-symbol blocks, 20 peak reports and
  594 frames equal to the model (`make netlist-smoke VARIANT=A
  FINGER_BANK=1 SMOKE_CASES=tests/cases/tb_soft_users.json`, 20 minutes of
  simulation), and so does it on the RTL of ed72003, which has the bank's
  shared front and two-multiplier adaptation. The netlist of B with the bank
  passes it on the RTL of ed72003 with its 543 blocks, 20 peak reports and
  673 frames (37 minutes of simulation). Both netlists without the bank also
  pass `tb_snapshot`, a capture of 300 samples while both engines search,
  read back over Ethernet four times word for word (`make netlist-smoke` at
  2f1d785, 391 frames in A and 199 in B). Line
  coverage of the RTL by the 53 CI case runs is 97.93% against the 90% floor
  (`make coverage` at 3e6ff69, whose RTL is ed72003's, with the register map
  case `tb_reg_map`; 97.44% before it, 97.14% at 42bdbb1 and 96.67% at
  5170bdd, `runs/2026-12-23-release-checks.md`). Coverage was not run on
  this round's RTL and its 75 case runs.
- Every top-level RTL run and every finger-bench run starts each variable
  without a reset or an initial value, memories among them, from random
  content drawn from its seed, so a case fails where content that the RTL
  does not give acts on control. `tb_retime_code_load` and
  `tb_retime_code_load_forward` (a `RETIME` in either direction while a
  finger unit still loads the code of a user whose records wait across the
  jump) stopped on the finger unit's pilot-sum check in both variants until
  the code ring read its unwritten words as zero (9909fd1), and still stop
  on the finger unit before it, but for the backward case in A (see Known
  issues), and the finger
  bench's `run.py --loading` (a kept move while the user's code loads)
  stopped on the unwritten-state check until the move dropped no symbol
  before the finger's first (3a8a193). Both pass in A and B now.
- A group that locks again passes no alignment-buffer entry written before
  its lock. The checker holds every strobe of every case to the front end's
  current sample of its stamp, or zero while the group is blanked.
  `tb_rejoin_stale` (group 0 back after a 700 us stop across a front-end
  count restart, `RETIME` and a whole-device capture) passed 30 entries from
  before the stop in A and B, and the shell test `outage` (a 79,818 us stop)
  15, until the receiver reported its lock only after all 64 entries had
  been written since it (2f1d785). Both pass now, and group 0 rejoins
  185.7 us after the long stop.
- The simulation checks of the rework hold in every run: no despread-store
  bank written twice in a cycle or read while written, no grid bank updated
  twice in a cycle, every pass of a grid combined with the grid's table
  version, and no finger-unit port used twice or operand read stale. Each was
  seen to fire on a planted fault.
- Detection statistics of the model with 4-bit search samples, 500 grids per
  variant at -20 dB per-antenna chip SNR per path: 99.92% of paths found in A
  and 99.84% in B, no false peak in any grid (`runs/stats.md`).
- The register replay protocol is model-checked in Murphi (3,779,993 states,
  no violation, `make model`, run at an earlier commit), and each
  counterexample is a unit test case.
- The pin plan passes its check against the Trellis database, the documents
  parse, and the planted bugs of `tests/cases/planted_bugs.tsv` are each
  caught by their check.
- Worst user refresh in the model's schedule with every user active: 16.98 ms
  in A and 33.91 ms in B, inside 20 ms and 40 ms (`doc/budgets.rst`).
- The power and grid stage, the chip filters with their sample buffers and
  the SDRAM snapshot controller are within their budget rows, and so is the
  crossbar in both variants (`doc/budgets.rst`). The detector with the
  allocator meets 160 MHz alone on four seeds of four in A and B (`make
  units` on the RTL of f866392).
- The transmitter loses no word of a source that is flushed at any offset of
  its frame, and its bench fails on the former transmitter (`tb_mac_tx` of
  `make unit-eth`, `runs/2026-12-22-timing-round4.md`).

### Open

- `clk_core` has 1.9% to 4.0% of margin on the met seeds of b36. Two of its
  eight seeds miss by 1.9% and 0.6%, one of b35's by 1.2% and three of b34's
  by up to 1%, each on another path with about 7 ns of routing (see Known
  issues, `runs/2026-12-26-full-b36.md`). The sign-off
  passes, but a change anywhere in the core can move the committed seed
  either way.
- The finger bank is in the simulated design and both variants pass the pack
  check with it, but it is in no routed build. The whole design of A packs
  at 69,363 LUT4 cells (82%), 191 EBR and 136 multipliers with it, and B at
  72,267 (86%), 204 EBR and 100 multipliers (`make synth pack FINGER_BANK=1`
  at 46e0fb4, before the core registers' cut of about 900 cells, with the path round's register copies; 68,794 and 71,535 at
  13982a4, A 70,163 at 7406470,
  B 73,016 at 007a88c, and 74,816 and 76,945 at ac2857d). Router2 stalled on every seed of b9 and b10 and on A at 83% in b20, and a
  probe with two and three of A's four finger units shows that this design
  does not route at 75% of the LUT cells and does at 58%
  (`runs/2026-12-23-bank-capacity.md`, and with router2's alternate weights
  `runs/2026-12-23-router-weights.md`), so the whole design with the bank
  must come down to about 59,000 LUT cells in A, some 10,000 below its pack.
  That needs the budget rows for the bank (11,000 LUT4) and the correlator,
  not trims. Probed again on the present RTL, two units at 71% came within
  15 overused wires and lost them, and three units at 76% stalled
  (`runs/2026-12-25-bank-capacity-probe.md`). `doc/finger_rework.rst` plans
  the bank again as one control plane, four antenna-pair slices and one
  shared adaptation engine, reviewed (R17 to R22 of `doc/design_review.rst`),
  at about 11,950 LUT4 in A and 13,960 in B. Its estimate for the whole design
  is about 60,200 LUT cells in A and 61,000 in B, still above the 59,000 that
  routes, and none of it is built. `make full` therefore still synthesizes the
  core with `FINGER_BANK=0`.
- Five of the nine budget rows are exceeded in each variant, each by the
  causes in `doc/budgets.rst`, and every unit meets its goal alone on four
  seeds of four in both variants, but for one seed of B's record links (see
  Known issues). The budget rows are not raised. Units of A alone (`make
  units VARIANT=A` on the RTL of f866392, four seeds a unit, the worst Fmax
  over the row's modules, LUT4 as the plan counts it; the Ethernet row's LUT4
  and flip-flops from `make ooc` of `core_regs` and `eth_unit` at 1e0d5fa,
  whose core registers have their zero sweep):

  | unit (instances) | estimate LUT | budget LUT4 / FF / EBR / MULT | measured LUT4 / FF / EBR / MULT | nextpnr LUT cells | worst Fmax of seeds (goal) |
  |---|---|---|---|---|---|
  | LVDS receive and alignment (2) | 1,200 | 1,700 / 2,000 / 2 / 0 | 2,070 / 2,052 / 2 / 0 (over: LUT4, FF) | 2,140 | 172.8 MHz, 4 of 4 seeds met (160) |
  | chip filter and sample buffer (8) | 7,200 | 7,000 / 3,500 / 16 / 16 | 6,304 / 3,376 / 8 / 16 | 6,784 | 175.0 MHz, 4 of 4 seeds met (160) |
  | correlator, code generator and sequencer (2) | 14,000 | 20,000 / 12,000 / 64 / 0 | 24,692 / 17,396 / 32 / 0 (over: LUT4, FF) | 25,104 | 175.5 MHz, 4 of 4 seeds met (160) |
  | crossbar with steering store (2) | 5,000 | 5,500 / 5,000 / 4 / 72 | 5,428 / 4,972 / 4 / 72 | 6,328 | 201.9 MHz, 4 of 4 seeds met (160) |
  | power and grid (2) | 3,000 | 4,000 / 3,400 / 64 / 8 | 958 / 1,080 / 64 / 8 | 970 | 242.6 MHz, 4 of 4 seeds met (160) |
  | path detector and allocator (1) | 2,500 | 2,000 / 1,500 / 4 / 0 | 2,639 / 2,291 / 3 / 0 (over: LUT4, FF) | 2,779 | 180.4 MHz, 4 of 4 seeds met (160) |
  | finger bank (4) | 10,000 | 11,000 / 8,000 / 24 / 16 | 19,623 / 18,114 / 68 / 40 (over: LUT4, FF, EBR, MULT) | 20,921 | 114.0 MHz, 4 of 4 seeds met (107) |
  | Ethernet, register bus and framing (1) | 3,000 | 3,300 / 3,000 / 8 / 0 | 3,078 / 3,332 / 8 / 0 (over: FF), at 1e0d5fa | not measured at 1e0d5fa (3,565 at f866392) | 180.4 MHz, 4 of 4 seeds met (167) |
  | SDRAM snapshot controller (1) | 1,800 | 1,800 / 1,600 / 4 / 0 | 1,487 / 1,144 / 2 / 0 | 1,549 | 147.4 MHz, 4 of 4 seeds met (133) |
  | measured units |  | 56,300 / 40,000 | 66,279 / 53,757 / 191 / 136 | 70,140 at f866392 |  |

  Units of B alone (`make units VARIANT=B`, the same RTL):

  | unit (instances) | estimate LUT | budget LUT4 / FF / EBR / MULT | measured LUT4 / FF / EBR / MULT | nextpnr LUT cells | worst Fmax of seeds (goal) |
  |---|---|---|---|---|---|
  | LVDS receive and alignment (2) | 1,200 | 1,700 / 2,000 / 2 / 0 | 2,070 / 2,052 / 2 / 0 (over: LUT4, FF) | 2,140 | 172.8 MHz, 4 of 4 seeds met (160) |
  | chip filter and sample buffer (8) | 7,200 | 7,000 / 3,500 / 16 / 16 | 6,304 / 3,376 / 8 / 16 | 6,784 | 173.7 MHz, 4 of 4 seeds met (160) |
  | correlator, code generator and sequencer (2) | 14,000 | 20,000 / 12,000 / 64 / 0 | 25,574 / 17,668 / 32 / 0 (over: LUT4, FF) | 26,134 | 180.4 MHz, 4 of 4 seeds met (160) |
  | crossbar with steering store (2) | 5,000 | 5,500 / 5,000 / 4 / 36 | 3,808 / 3,972 / 4 / 36 | 4,384 | 230.0 MHz, 4 of 4 seeds met (160) |
  | power and grid (2) | 3,000 | 4,000 / 3,400 / 64 / 8 | 958 / 1,080 / 64 / 8 | 970 | 234.7 MHz, 4 of 4 seeds met (160) |
  | path detector and allocator (1) | 2,500 | 2,000 / 1,500 / 4 / 0 | 2,795 / 2,404 / 4 / 0 (over: LUT4, FF) | 2,945 | 178.8 MHz, 4 of 4 seeds met (160) |
  | finger bank (4) | 10,000 | 11,000 / 8,000 / 24 / 16 | 23,225 / 18,955 / 80 / 40 (over: LUT4, FF, EBR, MULT) | 25,143 | 110.8 MHz, 3 of 4 seeds met (107) |
  | Ethernet, register bus and framing (1) | 3,000 | 3,300 / 3,000 / 8 / 0 | 3,198 / 3,417 / 8 / 0 (over: FF), at 1e0d5fa | not measured at 1e0d5fa (4,214 at f866392) | 180.4 MHz, 4 of 4 seeds met (167) |
  | SDRAM snapshot controller (1) | 1,800 | 1,800 / 1,600 / 4 / 0 | 1,487 / 1,144 / 2 / 0 | 1,549 | 147.4 MHz, 4 of 4 seeds met (133) |
  | measured units |  | 56,300 / 40,000 | 69,419 / 54,068 / 204 / 100 | 74,263 at f866392 |  |

- A snapshot of the whole device through the whole design and its Ethernet
  readout was not run at full length (about 2.5 hours of simulation); the
  controller alone was.

## Known issues

| issue | reason |
|---|---|
| `clk_core` below 120 MHz on some seeds | b36, the release run, meets on A seeds 1, 3 and 4 and on B seeds 1, 2 and 4, and misses on A seed 2 at 117.76 MHz in the chip filter of antenna 1 (`shift_first` into the shifter's LUTs, 8.49 ns with 7.06 ns of routing) and on B seed 3 at 119.27 MHz in the core registers (`copy_busy_q` into `read_pending`, 8.38 ns with 7.08 ns of routing, `runs/2026-12-26-full-b36.md`). b35 met on A seeds 1, 3 and 4 and on every seed of B, and missed on A seed 2 at 118.57 MHz on the crossbar's drain (`read_idle` through a drain RAM and `saturate_high` into `pair_q`, 8.43 ns with 7.21 ns of routing, `runs/2026-12-25-full-b35.md`), the path of b27's A seed 4 below. b34 meets on A seeds 1 to 3 and B seeds 1 and 3 and misses on A seed 4 at 118.88 MHz (the correlator's `diff_uv` into a lane accumulator), B seed 2 at 119.36 MHz (a sequencer's `candidate` into `next_code`) and B seed 4 at 118.95 MHz (the dump FIFO's handshake `ready_q` into the dump slice's enable), each with 6.9 to 7.3 ns of routing (`runs/2026-12-25-full-b34.md`). b33 missed A's committed seed at 119.01 MHz on the allocator's index into `table_read_valid`, which the two-step index copy of c2900ed took off that path. The earlier history: b31 meets on all three seeds of A and of B (121.07 to 125.64 and 120.90 to 122.76 MHz), with the shell placement of ca2445f. On the two shell placements made this round A met on none and one seed of four (b28, b29) and on one of three with b31's core (b30), each miss within 9% and most within 2%, on paths of the shell's `clk_core` logic, the crossbar drain and the chip filters' shifter (`runs/2026-12-25-full-b31.md`). b27 met on A seeds 1 to 3 and on every seed of B, and missed on A seed 4 at 118.67 MHz on the crossbar's drain path, a drain RAM's read row through the lane OR into `pair_q`, 8.43 ns with 7.31 ns of routing (`runs/2026-12-24-full-b27.md`). That path is the worst of `xbar_beams` alone too (4.58 to 4.95 ns). The worst paths of the other seeds are a few LUTs or a 32-bit compare between registers with 5.0 to 7.4 ns of routing: the snapshot's word select into its capture FIFO, the detector's list compare into `above`, the core reset into a sequencer. Run to run the count of met seeds has moved between three and seven of eight with changes that each made their unit faster alone (b21 6, b22 5, b23 7, b24 4, b25 3, b26 6, b27 7 of eight; b28 3 and b29 4 of eight on new shell placements; b30 6 of six on the old placement and 4 of six on the new one; b31 6 of six), so a seed's result still turns on where the placer puts a handful of short paths. b23 missed on B seed 2 in engine 0's sequencer (`load_live` through the live-job search), which the sequencer change of b845ec7 took off that path. Before the timing-driven ripup every seed missed, at 91.37 to 108.79 MHz in b17 and 83.40 to 111.37 MHz in b14 to b16. |
| LVDS group clock missed on one seed | b23 B seed 2 reached 119.89 MHz on the group 0 clock, in the tap search: `tap_index` through five LUTs of the `best_length` compare into `best_first`, 8.34 ns with 2.83 ns on the first net. The shell's cells were on their committed sites, so the routing alone made the difference. Every other seed of b7 to b31 met both group clocks. A scan that shifts its flags instead of indexing them (aa4f58a, with a simulation check that fires on a planted shift) was taken out again with the shell placements made for it (see the next rows). |
| Timing-driven routes that end at the iteration limit | With `--tmg-ripup`, nextpnr 0.11.1's router2 rips up the arcs that fail their slack until none does or until its 1,500th iteration, where it stops and finishes the route. Where the placement cannot meet a clock that takes 20 to 27 minutes: b21 A seed 2 ended at 1,633 s with 112 arcs failing, and the placement of b19 A seed 1 at 1,319 s and 116.80 MHz, where the route without the option had given 101.31 MHz. `flow/pnr.sh` cuts a route only after `RIPUP_SECONDS` (3,600 s) and then routes the placement again without the option, which no seed of b21 needed; b18 and b19 had been cut at 900 s, before the limit was known (`runs/2026-12-24-full-b21.md`). |
| Finger bank shares registers across units | With `FINGER_BANK=1`, `flow/check_replicas.py` finds 62 cells of one unit driving another copy in the core of A at 13982a4 (44 at 007a88c, 69 at ac2857d). Since the units take their samples and rounds from one `finger_front`, the sample writer is no longer among them. The 58 cells of the finger units are registers fed only by the shared rounds (the round number at the first turn stages, `start_history`, `sweep_done` and a few turn and lane stage bits), which Yosys merges between units, and 4 are engine 0's steering detector address driving engine 1's detector copy. Each unit's `lms_offset` and `LMS_STEP` are kept apart (9027fca, 64d89f9). `make synth` runs the check only without the bank. |
| `clk_sys` missed on one seed | b34 B seed 2 reached 122.73 MHz on `clk_sys`, on the Ethernet registers' `reg_addr` into `request_bits`, 6.85 ns of routing; every other seed of b17t to b36 met. Earlier, `clk_sys` met at 125.60 MHz on b18 A seed 4, routed without the ripup. The soft-symbol FIFO's read side takes the transmitter's take through a register of its own (03fb2d1), which mended the 8.05 ns path of b16 B seed 2. |
| `clk_sdram` reset at the pins | b13 B seed 2 missed at 96.54 MHz on the `clk_sdram` reset's way from the clock block to the `sdram_we_n` output register. The SDRAM pins now take their own copy of the reset's last stage (02b5d45), and `clk_sdram` met on every seed of b14 to b18 (108.73 to 128.55 MHz in b18). The copy sits where the shell placement put it, which no constraint holds near the pins. |
| Finger bank not in a routed build | Five attempts have not routed it. The fifth, A with the bank at 7e01538 (70,163 LUT cells, 83%), placed legally and router2 with the timing-driven ripup stalled at 35,923 overused wires at iteration 7 and rose again (b20, `runs/2026-12-24-full-b18.md`). In b9 the whole design of A packed at 80,827 LUT4 cells (96%) and router2 stalled at 109,137 and 134,266 overused wires. The carry-chain rewrite then took A to 75,454 cells (90%) and B to 77,559 (92%), and in b10 router2 stalled at 74,200 to 100,785 overused wires (`runs/2026-12-23-full-bank-b10.md`). The fourth attempt measured the limit instead (`runs/2026-12-23-bank-capacity.md`): the congestion of b10 covers 93% of the tiles, with no unit a hot spot, and A built with two of its four finger units (75% of the LUT cells) got down to 2,937 overused wires on the static placer and then rose again, while three units (83%) stalled at 23,783. The design without the bank routes at 58%. So the whole design with the bank must come down to about 70% of the LUT cells, some 16,000 cells below its pack at ac2857d (74,816 in A, 89%; 76,945 in B, 91%). The bank took 24,279 LUT4 in A at c1eefc3 (each unit 194 fewer since bc07a8a) against its row of 11,000, and the correlator 26,450 against 20,000, so the plan's rows, not trims, are what a route needs. The finger unit's adaptation takes about 1,860 LUT4 of each unit, its group adders 384 and the held symbol's multiplexers about 480; the correlator's operand selects 5 LUT4 a lane (3,840 in both engines) and its store's write multiplexers 2,496 LUT4 an engine, none of which the carry cells can absorb. A fifth round cut the correlator's write path, the finger unit's held symbol and the bank's own logic (`runs/2026-12-23-correlator-carriers.md`, `-finger-pair-bus.md`, `-bank-logic.md`): the whole design with the bank now packs at 70,031 LUT cells (83%) in A and 73,016 (87%) in B (`make synth pack FINGER_BANK=1` at 007a88c), against 74,816 and 76,945 at ac2857d, still some 11,000 cells above what routes. A sixth round shared the units' sample writer and round engine in one front and halved the adaptation's multipliers (`runs/2026-12-24-finger-cut.md`): A packs at 68,794 LUT cells (82%) against 70,163 at 7406470, and B at 71,535 (85%), still some 10,000 cells above what routes in A. Router2's alternate weights did not route the two-unit probe at 75% either (fewest 1,959 overused wires, `runs/2026-12-23-router-weights.md`). Probed again on the RTL of f866392, A with two units (59,551 LUT cells, 71%) came within 15 overused wires and lost them, and three units (64,212, 76%) stalled at 14,537 (`runs/2026-12-25-bank-capacity-probe.md`). `doc/finger_rework.rst` plans the bank again as one control plane, four antenna-pair slices and one adaptation engine, at about 11,950 LUT4 in A and 13,960 in B, and about 60,200 and 61,000 LUT cells for the whole design, still some 1,200 and 2,000 above the 59,000 that routes. Its six faults found in review (R17 to R22 of `doc/design_review.rst`) are fixed in the plan. None of it is built. `make full` builds the core with `FINGER_BANK=0`; simulation always has the bank. |
| Finger unit over its budget share | One unit of A takes 4,387 LUT4, 3,835 flip-flops, 15 EBR and 10 multipliers (B 5,012, 4,257, 19, 10) at 13982a4, against a quarter of the bank's row (2,750, 2,000, 6 and 4). The bank's shared front (`finger_front`) took the sample writer and round engine out of the units, B's user sums lost their forward, and the adaptation's product went from four multipliers to two: 568 LUT4 fewer a unit of A and 459 of B alone, and 1,340 and 1,353 fewer in the bank synthesized whole (`runs/2026-12-24-finger-cut.md`), short of the 800 a unit that was aimed at. Its despreading reads block-RAM sample windows (four EBRs per group of 16 fingers in A, two in B), the combiner takes each symbol on two multiplier lanes, and the adaptation with its pilot sums and finger state takes about 1,850 LUT4 in A and 2,000 in B. The adaptation keeps its structure, because B's is 97% busy at one product a cycle and its operand selects, which the walk had put at 600 LUT4, take 165. The code ring's bookkeeping of 71b45db, which reads unwritten ring words as zero, took B's unit alone from 5,475 to 5,923 packed LUT cells (`make ooc`, `runs/2026-12-25-power-on-content.md`). |
| Adaptation deadline in B | With every slot active the adaptation is 97% busy in B. The budget's bound, in which every job waits at both ends, has the last weight switch a round late if all 64 fingers of a unit end their pilots within the same two samples, and 45 rounds late if every one of those jobs is its finger's first after an assignment (`doc/budgets.rst`). A bench case that makes the second case, every finger of unit 0 on delays 100 and 101 and assigned at one sample, passes bit for bit in A and B (`make unit-finger-crowd` at 5f7f14a's RTL, 2,688 pilot steps in B), so the bound was not reached there. The allocator never puts a user's fingers closer than two half-chips, and no top-level case makes it. |
| B's long run uses `THRESHOLD` 28 | With 128 paths per sector the model puts a user's paths at 2.2 to 3.9 times the noise floor, and at the default of 40 some users lost one or two of their four paths. |
| Six finger slots per user not assigned by the allocator | The six-slot unit meets 107 MHz alone (113.80 to 118.92 MHz, 6,334 LUT4, 21 EBR at 836c6a4, `runs/2026-12-23-finger-timing.md`). Records carry a 3-bit slot, and `tb/unit/finger/run.py --slots 6` (part of `make unit-finger`) assigns, moves and releases fingers 4 and 5 of several users of the six-slot unit, 9 fingers of those slots in A and 18 in B, and every soft symbol equals the model in both variants. The allocator still assigns slots 0 to 3 only. The bank and the top-level cases run four-slot units, whose record crossing and queues carry two slot bits. The six-slot bench keeps no more fingers active at once than four slots give, because with every slot active the adaptation would be 120% busy in A and 145% in B. A bank built with `SLOTS_PER_USER=6` lints in both variants and A's record queues pass their bench with six slots (`make unit-bank`), but that bank was neither synthesized nor simulated whole. |
| Bank record links in B alone | `make units VARIANT=B` timed `finger_links` at 156.81 MHz in `clk_finger` on one seed of four, against the single target of 160 MHz that `make ooc` sets for every clock of a unit. The links' own goal in `clk_finger` is 107 MHz, so the row counts three of four seeds met where the clock's own goal is met on all four. |
| Four-state run covers reset and idle only | The Icarus run lasts 40 us, in which the front end does not lock, so the search path and the fingers only idle. Icarus cannot parse the core, so the run simulates Yosys's elaboration of the RTL, in which an `if` becomes a multiplexer (`runs/2026-12-23-release-checks.md`). |
| Netlist runs with the release shell not made | `make netlist-smoke` runs `tb_link`, `tb_basic` and `tb_snapshot` on `make synth`'s netlist, without the finger bank. The bank's netlist passes `tb_soft_users` in A and B on the RTL of ed72003, outside the make target's default cases. B's took 37 minutes to simulate, past the 1,200 s limit of a case, so the case gives netlist runs 7,200 s. The shell is synthesized again with a 1,250-cycle PHY reset, and the release shell with its 10 ms reset was not simulated as a netlist. The block RAM model is the project's (`tb/release/DP16KD.sv`), because Yosys's cell model of DP16KD has no behaviour (`runs/2026-12-23-release-checks.md`). |
| Coverage counts procedural lines, and three register modules under 90% | Verilator's line coverage counts lines of procedural blocks only, so continuous assignments are not in the 97.93% (`make coverage` at 3e6ff69, 53 case runs). Three modules stay under 90%, each on lines that no host request can reach: `core_regs` 86.9% (the status 5 refusals while a commit is pending, which the endpoint never lets through, exercised by the unit bench `tb_core_regs`), `reg_bridge` 76.0% and `snapshot_regs` 79.3% (the waits of up to 32 cycles for the core link or the snapshot controller after a reset, and the status 2 that follows a timeout; a request right behind a `RESET` write arrives about 0.77 us later, after both have come back). The bridge's timeout is exercised by the unit bench `tb_bridge`, and the snapshot registers' wait, its status 2 and a request in the first cycle after each release by the unit bench `tb_snapshot_regs` (`make unit-snapshot_regs`), under which `snapshot_regs` reaches all 29 of its lines. |
| Ethernet row over its budget | `eth_unit` with `core_regs` takes 3,078 LUT4 and 3,332 flip-flops in A (3,198 and 3,417 in B) against 3,300 and 3,000 (`make ooc` at 1e0d5fa, `doc/budgets.rst`). The core registers' zero sweep took 333 LUT4 and 333 flip-flops out of A and 774 and 518 out of B, but `eth_unit` alone holds 3,004 flip-flops. Its lean crossings and FIFOs (ebc8e04, 3f8917c) brought the row to 2,912 and 2,902 in A and 3,032 and 2,987 in B, and were taken out again with the shell placements made for them. |
| Snapshot command lost at a controller reset | `snapshot_regs` gives a command a cycle after it sees `command_ready`, so a controller reset that drops `command_ready` in that cycle loses the command while the host is answered 0. The bench `tb_snapshot_regs` fails on it, and the check is listed in `tests/cases/unit_known_misses.txt`, so the bench passes only while that is its one failure. The fix (8c6aaa8) gives the command in the cycle in which `command_ready` is seen, and passes the bench, but it changes the shell and was taken out with the shell placements made for it. It could go in as an ECO like the lock fix, which has not been written. |
| Carry-chain rewrite checked in simulation models only | The rewrite is proven equivalent by SAT over Yosys's CCU2C model in every synthesis, simulated on a test design (`make unit-carry_chains`) and simulated in the whole netlists of A and B (`tb_link` and `tb_basic`). A generator half reads no carry in, like nextpnr's own feed-in cell, and the chain's first carry input is left open, so the rewrite relies on that model of the CCU2C. Like every build of this project, the rewritten netlists were routed (b10) but never run on a device. |
| Shell carry chains keep their feed cells | The shell's placement is bound by cell name, and nextpnr numbers the feed cells it adds, so the shell's chains are left as synthesized. |
| Hold figures read from the absence of a violation list | nextpnr 0.11.1 prints its hold/min-time section only when it finds violations, so `flow/timing_report.py` counts the lines it prints and reads none as zero. `make timing-report-test` (part of `make ci`) runs the sign-off on sets of seed fixtures (`tests/cases/timing`), in which a seed fails on the count line, on a path line alone, on a missed clock and on a clock timed at another frequency, and a set fails when its committed seed misses while the others meet, when only its committed seed meets, when a seed is unfinished and when it has three seeds. No real hold violation has been made to appear on this device: a small out-of-context test with a divided clock kept off the global network (`noglobal`) gave 0.24 ns of clock skew and no violation. |
| Reports dropped by a `clk_sys` reset | A sys reset empties the report and dump FIFOs, so a report waiting whole in its FIFO is lost. The specification states it and that the host sees a gap in the grid count; the checker models the dropped grid (`tb_snapshot_sys` A drops one). |
| Correlator over its row | The 384 13-bit lane accumulators take 7,296 LUT4 and 4,992 flip-flops per engine. The store's write multiplexers fell from 2,496 to 1,248 LUT4 an engine once slots 0, 3 and 6 carry the final sums of the others through their own carry cells (5ef1b95, one engine 11,620 to 10,433 LUT4 in A, `runs/2026-12-23-correlator-carriers.md`), and the two operand parity registers of each slot added about 320 LUT4 an engine for timing, which leaves the row at 24,692 LUT4 in A and 25,574 in B against 20,000 (`make units` at f866392, `doc/budgets.rst`). The operand select needs one input more than a carry cell has free. A cut of the sample window, slot addresses and write schedule took 453 LUT4 off an engine but missed `clk_core` on three seeds of A in b24 and was reverted (`runs/2026-12-24-correlator-cut.md`). The row is not raised. |
| Detector over its row | 2,639 LUT4 and 2,291 flip-flops in A (2,795 and 2,404 in B) with the allocator, against 2,000 LUT4 and 1,500 flip-flops (`make units` on the RTL of f866392): the sorted list of eight peaks (about 630 LUT4), the report select (320) and the weight select (160 in A), the crossing registers to the engines, the register copies of the last rounds and the report's four group registers and word queue. The offer copies and slot copies of the path rounds added about 210 flip-flops. Alone it meets 160 MHz on four seeds of four in both variants (180.4 MHz in A and 178.8 MHz in B at worst). |
| A larger shell change or a Yosys change needs a new shell placement | The binding goes by cell name, and Yosys renames cells when the shell's RTL or the tool changes (2,829 new names of 12,388 for one flip-flop added to `lvds_rx`, because ABC maps the whole shell again). A small change goes in as a netlist ECO (`flow/shell_eco.py`, `doc/floorplan.rst`), as the lock changes of `lvds_rx` did in b32 to b36, but each ECO is written and proven by hand for its cells. The two placements made for the shell changes of b28 and b29 met `clk_core` on none and one of four seeds of A, against all seeds on the placement of ca2445f (b30), and a partial binding that kept the surviving names crashed nextpnr's placer three times (`runs/2026-12-25-full-b31.md`). The snapshot command fix, the tap scan shift and the Ethernet unit's lean crossings therefore stay out. |
| Undefined grids after `RETIME` assign fingers | The detector and allocator do not know about `RETIME`, so every grid of the old table version still assigns and releases fingers until the user's first grid after the next commit. The specification states it and the checker follows it (`runs/2026-12-22-restart-depths.md`). |
| Dumps whole only from `ACCUM_COUNT` 9 | The serial detector holds a grid for about 8,800 cycles, so a dump at a smaller count can be cut when the engine's next grid follows at once (`doc/specification.rst`). |
| Steering tables survive a core reset | The specification asks the host to rewrite them after a core reset. |
| Region floorplan unusable | Region constraints hung the static placer and left the heap placer without a legal site (`runs/2026-12-21-floorplan-regions.md`), so `make full` runs without them. |
| RGMII receive clock network not timed | nextpnr gives the primary clock network from the DCC to the I/O cells no delay, and the Trellis timing database has no figure for it, so the receive hold margin of 0.653 ns (`flow/check_rgmii.py` on seed 1 of A and of B, `runs/2026-12-25-crossings-rgmii.md`) is the most that delay may take, and nothing shows that it does not take more. The data sheet's pin-referenced figures for a generic DDRX1 input on a PCLK pin would settle it and are not entered (`doc/budgets.rst`). |
| `tb_retime_code_load` in A no longer reaches the code-ring fault | The case shows the fault of the finger unit before 9909fd1 only where the unit's code ring comes up from random content with both pilot edges set in the words it reads. With the receivers' buffer fill (2f1d785) every relock comes 6.4 us later, and on the finger unit before 9909fd1 the backward case in A passed at seeds 1 to 13 and at six `RETIME` times from 6.4 us earlier to 12.8 us later, where it had stopped at seed 6 before. The same case in B and the forward case in A and B still stop on the pilot-sum check there, and all four pass on the present RTL. |
| Finger record epoch wraps at four jumps | A finger unit notes a two-bit epoch with each record it takes, and a record of an earlier epoch takes effect at its finger's next turn. Four jumps of the sample times within one finger's turn of 16 rounds (32 samples) would make a stale record look current. Read from the RTL, not simulated. |
| Placement estimate is rough | `flow/placed_timing.py` uses nextpnr's distance model and typical cell delays; it ranks paths but its figures are not timing results. |
| SDRAM data registers in the fabric | The pack report has 46 I/O logic cells, which the LVDS, RGMII and SDRAM command DDR cells account for, so the 32 DQ output, input and enable registers of `sdram_io` sit in the fabric rather than in the I/O cells (`runs/2026-12-22-snapshot-shell.md`). The read capture window assumed below does not include that routing. |
| A flushed source's last word | The transmitter takes a source's word only when its registered valid is up, but a flush in the cycle of a take is noticed a word late, so the cut frame can end in one stale word with a wrong FCS, which the host drops (`tb_mac_tx` allows exactly that). |
| SDRAM read timing assumed | The read word is taken seven cycles after the READ on the assumption that the clock out and the data back take 3 to 8 ns together. No routed or board figure checks it (`doc/interface.rst`). |
| SNR reading | The target reads -20 dB as each path's SNR. Read as the whole user's SNR shared among its paths, B finds 21.5% and A 62.2% (`runs/stats.md`). |
