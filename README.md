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
`clocks.rst`, `floorplan.rst`, `design_review.rst` and `test_plan.rst`.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `pkg`, `lib` (clock crossings), `shell`, `eth`, `core`, and `sim` (ECP5 primitive models for simulation only) |
| `constraints/` | the LPF and its pin check against the Trellis device database |
| `model/` | bit-exact Python model, stimulus and channel generator, detection statistics |
| `formal/` | Murphi model of the register replay protocol |
| `tb/` | top-level testbench and checker, unit testbenches |
| `flow/` | synthesis, place and route, reports, planted bugs |
| `tests/cases/` | test inputs written for this project |
| `runs/` | records of runs that decided something |

## Building and testing

The tools are Yosys (with `read_slang`), nextpnr-ecp5, ecppack, Verilator,
Icarus Verilog, Python 3 with NumPy and pytest, and rumur for the Murphi model.

The test command, which `.ci/run` calls after installing what it needs:

    make ci

It lints both variants, runs the model's unit tests, checks the pins and
that every document parses, runs the shell comparison on its fixtures, synthesizes the shell once and each
variant's core and packs both stitched netlists, runs the top-level testbench
cases and the planted-bug table. Other targets:

| target | what it does |
|---|---|
| `make full VARIANT=A` | full-size placement on four seeds with the LPF and the shell bound to `constraints/shell.place`, a path estimate of each placement, then router2 and every clock with setup and hold, and the shell checked against its placement |
| `make release` | `make full` of A and B, then the shell of the two routed builds compared site by site |
| `make shell-placement` | places the shell once around the core of A and rewrites `constraints/shell.place` |
| `make ooc UNIT=name` | one unit alone, out of context, on four seeds |
| `make units VARIANT=A` | every built unit of `flow/units.tsv` alone, and its LUT4, flip-flops, EBR, multipliers and Fmax beside its budget row |
| `make unit` | every unit testbench (`make unit-<name>` for one) |
| `make stats` | detection statistics, 500 grids per variant, records in `runs/` |
| `make model` | Murphi model of the register replay protocol (outside CI) |

`build/` holds every generated file. Stages are redone when the content of
their inputs changes.

## Status

The figures below come from the RTL of commit 894902e (merged into main as
a9afea9), where `.ci/run` passed on a clean clone, unless a row names another
commit or run. Two RTL changes came after it: the SDRAM snapshot controller
connected in the shell (27a4ee1) and the shorter core paths of 408b30e
(374297a). With both in, `.ci/run` passed on a clean clone of 05bf914 in
21 minutes on the shared machine, so they pass every case and unit
testbench, but neither has been placed at full size. Later commits change
only documents and run records. Run records are in `runs/`.

### Met

- Both variants lint, synthesize and pack for the LFE5U-85F-8BG381 from one
  source (`make ci`). The shell is synthesized once and stitched to each
  variant's core. Packed, A takes 51,862 LUT4 cells (62%, carry and
  distributed RAM included), 32,611 flip-flops (38%), 117 EBR and 96
  multipliers, and B 52,016 LUT4 cells, 34,956 flip-flops, 118 EBR and 60
  multipliers (`runs/2026-12-22-full-size.md`). Before the rework of the
  search path A took 66,388 LUT4 cells and 60,105 flip-flops (06ad86b).
- The search path runs end to end at full width in the top-level testbench:
  LVDS pins driven bit by bit, receivers, alignment, chip filters, sample
  buffers, both engines (correlator with its EBR despread store, code
  generator, crossbar, power, grid), the serial path detector, the finger
  allocator, the register endpoint and Ethernet. Every peak report, finger
  slot, grid dump and register response is compared bit for bit with the
  model, and all 44 case runs pass in A and B, among them the restart at two
  synchronizer depths, the SDRAM snapshot cases, the commit near both
  engines' boundaries (R14) and both engines finishing grids in the same
  cycle at `ACCUM_COUNT_MIN` (R13).
- The simulation checks of the rework hold in every run: no despread-store
  bank written twice in a cycle or read while written, no grid bank updated
  twice in a cycle, every pass of a grid combined with the grid's table
  version. Each was seen to fire on a planted fault (`make unit-engine_front`,
  `make unit-engine_back`).
- Detection statistics of the model with 4-bit search samples, 500 grids per
  variant at -20 dB per-antenna chip SNR per path: 99.92% of paths found in A
  and 99.84% in B, no false peak in any grid (`runs/stats.md`).
- The SDRAM snapshot runs end to end in the top-level testbench against the
  behavioral SDRAM model: captures of 200 to 400 samples while both engines
  search, a readout waiting behind a capture and a capture waiting behind a
  readout, a capture cut by `rst_sdram` and by a core reset with a new
  capture written right behind, and a readout cut by `rst_sys` and read again.
  Every snapshot frame is compared word for word with the samples that the
  testbench drove, in both variants (`tb_snapshot`, `tb_snapshot_resets`,
  `tb_snapshot_sys`).
- The register replay protocol is model-checked in Murphi (3,779,993 states,
  no violation, `make model`, run at an earlier commit), and each
  counterexample is a unit test case.
- The pin plan passes its check against the Trellis database, the documents
  parse, and the four planted bugs of `tests/cases/planted_bugs.tsv` are
  each caught by their check.
- Worst user refresh in the model's schedule with every user active: 16.98 ms
  in A and 33.91 ms in B, inside 20 ms and 40 ms (`doc/budgets.rst`).
- Out of context, the correlator meets 160 MHz on every seed run in both
  variants (four seeds at 1c6c732, 166.0 to 183.7 MHz, and two after the path
  changes of 408b30e, 175.3 to 194.6 MHz), and the crossbar and grid on all
  four (170.6 to 193.8 MHz) (`runs/2026-12-22-correlator-store.md`,
  `runs/2026-12-22-core-paths.md`, `runs/2026-12-22-crossbar-grid.md`).
- The power and grid stage (2,844 LUT4, 1,154 flip-flops, 64 EBR and 8
  multipliers for both engines) and the SDRAM snapshot controller (1,376
  LUT4, 1,091 flip-flops, 2 EBR) are within their budget rows, counted as
  the plan counts LUT4 (`make units VARIANT=A`, `doc/budgets.rst`).
- The SDRAM snapshot controller sustains 3.14 Gb/s of writes with refresh,
  against the 2.2 Gb/s floor and the 1.92 Gb/s a capture needs (`rate` test
  of `make unit-sdram`).
- The finger unit matches the model bit for bit in both variants, with
  adaptation and the new-finger rule (`make unit-finger`).
- The shell keeps its sites: every full-size placement of A and B this round
  bound all 9,288 shell cells to the shell placement of the time, and the
  group clocks then pass 120 MHz in the placement estimate (136.5 and
  131.0 MHz, no endpoint over the period) where free placements gave 60 to
  101 MHz. The shell was placed again with the snapshot controller (12,144
  cells, `runs/2026-12-22-snapshot-shell.md`), and no full-size placement
  has bound that file yet.

### Open

- No full-size run has finished routing, so no clock has a routed setup or
  hold figure. Without the shell bound, router2 reached 10,813 overused wires
  on A seed 1 after ten iterations and then rose again, and 27,700 to 31,000
  on the other seeds, a spread placement included. router1 on the A and B
  placements of seed 1 had not finished when this was written. With the shell
  bound, routing stops at once on an arc that it cannot route
  (`runs/2026-12-22-full-size.md`).
  nextpnr's post-placement estimate of `clk_core` is 72 to 90 MHz in A and
  72 to 75 MHz in B without the shell bound, 62 to 71 MHz with it.
- Seven of the nine budget rows are exceeded in A (`make units VARIANT=A`
  at 894902e, `doc/budgets.rst`): the correlator with code generator and
  sequencer (26,048 LUT4 and 16,346 flip-flops against 20,000 and 12,000),
  the crossbar (5,818 LUT4 against 5,500), the path detector (2,557 against
  2,000), the finger bank (four units of 13,441 LUT4 each against 11,000 for
  all four), the receivers (2,017 LUT4 against 1,700), the chip filters and
  sample buffers (3,640 flip-flops against 3,500) and the Ethernet unit with
  the core registers (4,057 LUT4 and 4,328 flip-flops against 3,300 and
  3,000). In B, `make units` at 374297a measured two rows before the stop,
  both over: the correlator row (27,872 LUT4, 18,558 flip-flops) and the
  Ethernet row (5,346 LUT4, 5,768 flip-flops, the core registers holding 64
  users' tables).
- The finger bank of four units with its crossings, and the soft-symbol
  stream, are not built. The finger unit is built and tested alone.
- The release runs of `make full` beyond place and route (full-length
  Verilator runs at the stated rates, coverage, the netlist smoke test and the
  Icarus four-state run of the whole design) are not built. The shell alone
  has a four-state Icarus run (`make -C tb/unit/shell four-state`).

## Known issues

| issue | reason |
|---|---|
| Full-size routing does not finish | At 62% of the LUTs and 38% of the flip-flops the congestion is far lower than in the first build (69,000 overused wires at the first iteration, 10,813 at the tenth on A seed 1, against 45,000 to 67,000 at best before), but router2 stops improving there. Three different attempts did not route this round: free heap placement on two seeds per variant, the bound shell, and a spread placement (`--placer-heap-beta 0.7`, seed 3) whose result is in the run record. The best figure is 10,813 overused wires (A, seed 1). |
| Bound shell unroutable | In a bound build a pass-through LUT in front of a receiver counter's flip-flop is absent from the placement file and was not seen by the binding script, so it appears to be made after the binding runs. The flip-flop is held at its site but the LUT is placed freely, and a flip-flop's data input can only come from its own slice, so router2 stops on that arc. `flow/shell_bind.py` needs to hold such packer-made cells next to their flip-flops. |
| `clk_core` far from 120 MHz at full size | nextpnr estimates 62 to 90 MHz after placement. The worst paths are the sequencer's candidate search, the engine-to-detector descriptor, the correlator's pass counter into far slot controls, the alignment reader, and each slot's operands into its 24 lanes. With the shell bound, the core's links to the shell stretch across the die, because the shell sites come from a placement around a stand-in core. |
| Correlator over its row | The 384 13-bit lane accumulators take 7,296 LUT4 and 4,992 flip-flops per engine and the 16 bank write multiplexers 2,496 LUT4, which is the whole row before the sequencer (`doc/budgets.rst`). The row is not raised. |
| Detector over its row and below its clock goal | The sorted list of eight peaks (about 630 LUT4), the report select (320) and the weight select (160 in A) (`runs/2026-12-22-serial-detector.md`). After the crossing registers of 408b30e it misses 160 MHz on seed 1 of two in both variants (150.9 MHz in A, 145.9 MHz in B), inside the finger allocator (`runs/2026-12-22-core-paths.md`). |
| Finger unit far over its budget share | One unit of A takes 13,441 LUT4 as the plan counts them (15,343 nextpnr cells), 6,028 flip-flops, 17 EBR and 12 multipliers against a quarter of the bank's row (2,750, 2,000, 6 and 4): the chip sums of 256 finger-antennas fill 32 kbit of distributed RAM, the combiner needs two multiplier lanes, the adaptation four more. Four units would take 64% of the device by that count, so the bank as designed does not fit. |
| Finger unit timing and load | At 107 MHz A with four slots per user meets the goal on three seeds of four (99.0 to 109.5 MHz); six slots reach 75.9 to 90.9 MHz. The adaptation is 98% busy in B with every slot active. |
| Shell placement made around a stand-in core | `constraints/shell.place` comes from the shell placed with the stand-in core of its unit bench, so `clk_sys` is at 99.3 MHz after placement in every bound build, on the request FIFO's valid flag into the link counter by the bank 3 LEDs. |
| Shell RTL or Yosys change needs a new shell placement | The binding goes by cell name, and Yosys renames cells when the shell's RTL or the tool changes. `flow/shell_bind.py` then stops the build, and `make shell-placement` must be run again. |
| SDRAM controller at its clock goal | `clk_sdram` met 133 MHz on all four seeds in its own run (133.0 to 140.8 MHz, `runs/2026-12-22-sdram-unit-timing.md`) and on three of four in `make units` (131.8 MHz worst). |
| Core registers below their out-of-context goal | 130.6 to 133.1 MHz against 160 MHz on the read-data multiplexer over the user table (`runs/2026-12-22-register-rules.md`). |
| `clk_sys` of the Ethernet unit below its goal on two seeds of four | 155.8 and 161.4 MHz against 167 MHz, on the response FIFO's full flag through the endpoint checks (not re-run since). |
| Undefined grids after `RETIME` assign fingers | The detector and allocator do not know about `RETIME`, so every grid of the old table version still assigns and releases fingers until the user's first grid after the next commit. The specification states it and the checker follows it (`runs/2026-12-22-restart-depths.md`). |
| Dumps whole only from `ACCUM_COUNT` 9 | The serial detector holds a grid for about 8,800 cycles, so a dump at a smaller count can be cut when the engine's next grid follows at once (`doc/specification.rst`). |
| Steering tables survive a core reset | The specification asks the host to rewrite them after a core reset. |
| Region floorplan unusable | Region constraints hung the static placer and left the heap placer without a legal site (`runs/2026-12-21-floorplan-regions.md`), so `make full` runs without them. |
| Placement estimate is rough | `flow/placed_timing.py` uses nextpnr's distance model and typical cell delays; it ranks paths but its figures are not timing results. |
| SDRAM data registers in the fabric | The pack report has 46 I/O logic cells, which the LVDS, RGMII and SDRAM command DDR cells account for, so the 32 DQ output, input and enable registers of `sdram_io` sit in the fabric rather than in the I/O cells (`runs/2026-12-22-snapshot-shell.md`). The read capture window assumed below does not include that routing. |
| Snapshot readout into the transmitter | The readout FIFO's read side feeds `mac_tx` without a register stage, and the shell placement estimate puts 22 `clk_sys` endpoints on it up to 9.25 ns against 8 ns (`runs/2026-12-22-snapshot-shell.md`). Not routed. A plain register stage is not enough, because after `rst_sdram` flushes the FIFO it would still hold the first word of a frame, and the transmitter could start that frame. |
| SDRAM read timing assumed | The read word is taken seven cycles after the READ on the assumption that the clock out and the data back take 3 to 8 ns together. No routed or board figure checks it (`doc/interface.rst`). |
| SNR reading | The target reads -20 dB as each path's SNR. Read as the whole user's SNR shared among its paths, B finds 21.5% and A 62.2% (`runs/stats.md`). |
