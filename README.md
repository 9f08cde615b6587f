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
model, RTL and testbench share), `interface.rst` (ports, registers, frames),
`rtl_structure.rst` (module boundaries), `pins.rst`, `clocks.rst`,
`floorplan.rst`, `design_review.rst` and `test_plan.rst`.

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

It lints both variants, runs the model's unit tests, checks the pins,
synthesizes and packs both variants, runs the top-level testbench cases and the
planted-bug table. Other targets:

| target | what it does |
|---|---|
| `make full VARIANT=A` | full-size place and route on four seeds with the LPF, every clock with setup and hold |
| `make ooc UNIT=name` | one unit alone, out of context, on four seeds |
| `make stats` | detection statistics, 500 grids per variant, records in `runs/` |
| `make model` | Murphi model of the register replay protocol (outside CI) |

`build/` holds every generated file. Stages are redone when the content of
their inputs changes.

## Status

Figures below come from commit (filled in when the first results land).

### Met

### Open

## Known issues
