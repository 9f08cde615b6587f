# Full-size runs b9: both variants without the bank, and A with the finger bank

The shell's RTL changed after b8 (the SDRAM engine's bank-flag copies, the
registered full flags of the report and dump FIFOs and a power-on value on
the alignment reader's relock flag), which renames its cells, so the shell
was placed again first. `make shell-placement FINGER_BANK=1` (the shell
around A with its finger bank) did not finish: the static placer sat in
"Strict legalising 57740 cells" for more than 40 minutes at 96% of the LUTs
and was stopped. The same placement with the heap placer finished in 982 s
of analytic placement plus refinement and was legal, but it was not used.
The committed placement (0a32c7a, 12,714 cells) was made around A without
the bank, as before, so that one placement serves every build of this run.

Every build below is the RTL of 3657009 with the shell bound to the
placement of 0a32c7a, two seeds side by side, on a machine that was also
running a clean-clone CI, two full-length simulations and unit timing runs.

## Without the finger bank

`make full VARIANT=A BUILD=build/nobank SEEDS="1 2"` and the same for B
(static placer, router2).

| | A | B |
|---|---|---|
| TRELLIS_COMB (LUT4, carry and RAM cells) | 53,267 (64%) | 52,485 (63%) |
| TRELLIS_FF | 33,365 (40%) | 33,298 (40%) |
| DP16KD | 123 (59%) | 124 (60%) |
| MULT18X18D | 96 (62%) | 60 (38%) |

Every seed routed to the end, router2 in 235 to 302 s. `flow/check_shell.py`
found all 12,714 shell cells on their bound sites in seed 1 of each variant,
and 12,722 (global buffers included) on the same sites in the routed seed 1
of A and of B. nextpnr printed no hold/min-time violation on any seed.

| variant | seed | `clk_core` (120) | `clk_sys` (125) | `clk_sdram` (100) | `clk_finger` (80) | `lvds0` / `lvds1` (120) | `rgmii_rxc` (125) |
|---|---|---|---|---|---|---|---|
| A | 1 | 107.87 | 126.36 | 111.23 | 132.45 | 161.45 / 162.76 | 151.29 |
| A | 2 | 100.52 | 130.16 | 114.81 | 131.22 | 174.40 / 173.28 | 154.11 |
| B | 1 | 110.44 | 132.29 | 118.44 | 134.97 | 142.51 / 188.75 | 155.52 |
| B | 2 | 98.75 | 123.79 | 109.42 | 130.75 | 160.00 / 178.64 | 155.13 |

`clk_core` is higher than in any earlier run (91.74 to 98.90 MHz in b8) but
still misses 120 MHz on every seed. `clk_sys` misses on B seed 2 by 1%.
The worst path of each miss:

| seed | clock | delay (routing) | from | to |
|---|---|---|---|---|
| A 1 | `clk_core` | 9.27 ns (7.45) | correlator `diff_uv` (engine 0) | correlator accumulator `acc_re` |
| A 2 | `clk_core` | 9.95 ns (8.83) | snapshot `words_left` | capture FIFO block RAM |
| B 1 | `clk_core` | 9.05 ns (4.61) | group 1 receive buffer block RAM | alignment reader `load_stamp` |
| B 2 | `clk_core` | 10.13 ns (9.55) | core registers `filter_shift` | chip filter 6 `shift_amount` |
| B 2 | `clk_sys` | 8.08 ns (6.40) | response FIFO `read_gray_sync` | register bridge `sys_target` |

As in b8, each seed ends in a different unit, and most of each path is
routing between units placed far apart: the filter shift register fans out
to all eight chip filters, the snapshot controller's count runs into the
capture FIFO across the shell, and the correlator's operand reaches an
accumulator at the far end of its lane array. The clk_sys paths on every
seed start in the Ethernet unit's request and response hand-offs with more
than 6 ns of routing.

## A with the finger bank

`PLACER=heap make full VARIANT=A FINGER_BANK=1 BUILD=build/bank SEEDS="1 2"`,
the heap placer because the static one had not legalised this netlist in the
shell placement attempt above.

| cell | A with the bank | A without |
|---|---|---|
| TRELLIS_COMB (LUT4, carry and RAM cells) | 80,827 (96%) | 53,267 (64%) |
| logic LUT4 in nextpnr's count | 73,740 (88%) | |
| TRELLIS_FF | 54,946 (65%) | 33,365 (40%) |
| DP16KD | 185 (88%) | 123 (59%) |
| MULT18X18D | 144 (92%) | 96 (62%) |

Both seeds placed legally, in 2,320 s and 2,006 s of analytic placement
before refinement, with all 12,714 shell cells on their bound sites in seed
1. The placement estimate (`flow/placed_timing.py`, rough by design) gave
`clk_core` 58.4 MHz and `clk_finger` 46.1 MHz on seed 1, against 71.7 MHz
and 121.5 MHz for the build without the bank. The worst estimated
`clk_finger` paths run from one unit's sample writer state to the writers of
the other three units across 30 to 60 tiles, because synthesis shares the
identical sample-writer logic of the four units. `clk_core`'s worst runs
from the sample link into the committed user table of the bank's crossing,
from one end of the die to the other.

router2 did not converge, and both routers were stopped after iteration 4,
about 45 minutes in:

| iteration | seed 1 overused wires | seed 2 overused wires | A without the bank, seed 2 |
|---|---|---|---|
| 1 | 145,771 | 153,679 | 58,967 |
| 2 | 115,265 | 130,045 | 30,742 |
| 3 | 106,568 | 126,864 | 16,281 |
| 4 | 109,137 | 134,266 | 9,270 |

Without the bank the overuse halves at every iteration and the route ends in
about 45 iterations and 4 to 5 minutes. With it, each iteration took 8 to 15
minutes, the overuse fell by a few percent at most and rose again at
iteration 4, as in the unrouted builds of `runs/2026-12-22-full-size.md`.
The wires in use nearly doubled (1.72 to 1.77 M against 0.96 M). The bank
adds about 27,500 LUT cells to a device that then has 4% of its LUT cells
free, so the router has no spare slices to detour through. We read this as
the fit itself rather than a setting of the flow. The build without the bank
routes at 64% of the LUT cells, the plan's budget aims at two thirds, and the
design with the bank needs its LUT cells cut far below 96% before a route
can be expected. The placement
picture of seed 1 is `runs/2026-12-23-full-bank-A-placement.png` (engine 0
red, engine 1 blue, chip filters orange, detector purple, Ethernet green,
the group receivers cyan, the finger bank and everything else grey). B with
the bank packs at 82,876 LUT cells (99%) and 204 EBR at 836c6a4 and was not
placed.
