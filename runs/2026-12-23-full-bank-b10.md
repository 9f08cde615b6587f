# Full-size runs b10: the carry-chain rewrite, both variants with and without the finger bank

Run b9 left the finger bank unroutable at 96% of the LUT cells. Reading
nextpnr's pack of B with the bank showed 6,939 more LUT cells than the
netlist had LUT4s (`Total LUT4s: 75937`, `TRELLIS_COMB: 82876`). Every one
was a CCU2C that the packer adds to a carry chain: a feed-out at the end of
each chain whose last COUT is connected, and a feed-in at the start of each
chain whose CIN is connected. Yosys leaves both connected on every adder, so
all 1,726 chains of B had both, 1,682 of the feed-outs on a COUT that nothing
read. `flow/carry_chains.py` now rewrites the core's chains after the stitch
and `flow/check_carry_chains.py` proves the rewrite (`doc/budgets.rst`,
Carry chains in the pack). Every build below has the RTL of c1eefc3 and the
shell placement of 0a32c7a. The builds with the bank come from the flow of
0f52b9a and those without it from 92c5c4d, which differ only in comments.

| pack | b9, RTL of 3657009 | b10, RTL of c1eefc3 |
|---|---|---|
| A with the bank, LUT cells | 80,827 (96%) | 75,454 (90%) |
| B with the bank, LUT cells | 82,876 (99%) | 77,559 (92%) |
| A without the bank, LUT cells | 53,267 (64%) | 48,864 (58%) |
| B without the bank, LUT cells | 52,485 (63%) | 48,169 (58%) |

Flip-flops, EBR and multipliers are unchanged: A with the bank 54,946
flip-flops, 185 EBR, 144 multipliers, B 55,522, 204 and 108.

## With the finger bank

Seed 1 with the static placer and seed 2 with the heap placer, side by side,
each through `flow/pnr.sh` with the shell bound, as `make full` runs them.

| build | placement | estimate `clk_core` / `clk_finger` |
|---|---|---|
| A seed 1, static | "Strict legalising 50551 cells" for 50 minutes, stopped | |
| A seed 2, heap | legal, 924 s analytic (698 s of it legalising), 961 s annealing | 55.8 / 42.3 MHz |
| B seed 1, static | legal, 1,298 s annealing | 67.1 / 35.6 MHz |
| B seed 2, heap | legal, 1,148 s analytic (865 s legalising), 908 s annealing | 55.6 / 41.0 MHz |

The placement estimate is rough by design (it gave 71.7 MHz for `clk_core`
of b9 without the bank, which routed at 100.52 to 107.87 MHz). Its worst
`clk_finger` paths run between parts of one finger unit placed 50 to 90
tiles apart, for example a unit's code loader at (26, 38) and its code ring
block RAM at (118, 22). With 185 to 204 of the 208 block RAMs in use, a
unit's memories land wherever block RAM is left.

router2 did not converge on any seed, and the three routes were stopped once
the overuse rose again:

| iteration | A seed 2 overused wires | B seed 1 | B seed 2 |
|---|---|---|---|
| 1 | 141,108 | 132,981 | 136,012 |
| 2 | 109,145 | 94,294 | 97,738 |
| 3 | 100,785 | 78,938 | 83,608 |
| 4 | 103,678 | 74,200 | 80,973 |
| 5 | | 74,628 | 83,318 |
| 6 | | 77,773 | 87,762 |

This is better than b9 (109,137 and 134,266 at iteration 4 of A), but the
routes still stall at 4 to 5% of the wires in use, where the build without
the bank ends in about 50 iterations. The fit remains the cause. At 90 to
92% of the LUT cells the design needs several thousand cells fewer before a
route can be expected, and the LUT4 rows of the finger bank (24,279 in A)
and of the correlator (26,450) are where they are. `make full` still builds
the core without the bank. The placement picture of B seed 1 with the bank
is `runs/2026-12-23-full-bank-b10-B-placement.png` (engine 0 red, engine 1
blue, chip filters orange, detector purple, Ethernet green, group receivers
cyan, the finger bank and everything else grey).

## Without the finger bank

`make full VARIANT=A SEEDS="1 2"` and the same for B. Every seed routed in
187 to 220 s of router2. `flow/check_shell.py` found all 12,714 shell cells
on their bound sites in seed 1 of each variant. nextpnr printed no
hold/min-time violation on any seed.

| variant | seed | `clk_core` (120) | `clk_sys` (125) | `clk_sdram` (100) | `clk_finger` (80) | `lvds0` / `lvds1` (120) | `rgmii_rxc` (125) |
|---|---|---|---|---|---|---|---|
| A | 1 | 106.25 | 120.60 | 112.10 | 131.65 | 160.93 / 179.89 | 152.56 |
| A | 2 | 102.74 | 127.03 | 110.20 | 133.71 | 171.61 / 173.25 | 152.46 |
| B | 1 | 100.86 | 123.40 | 116.05 | 134.07 | 161.55 / 154.87 | 147.02 |
| B | 2 | 95.60 | 127.45 | 101.16 | 130.12 | 175.32 / 172.83 | 147.97 |

The rewrite leaves timing where b9 had it (98.75 to 110.44 MHz for
`clk_core`). The worst path of each miss:

| seed | clock | delay (routing) | from | to |
|---|---|---|---|---|
| A 1 | `clk_core` | 9.41 ns (5.13) | group 1 receive buffer block RAM | alignment reader `load_stamp` |
| A 2 | `clk_core` | 9.73 ns (9.03) | core registers `filter_shift` | chip filter 0 `shift_amount` |
| B 1 | `clk_core` | 9.91 ns (8.62) | allocator `active` | allocator `slot_action` enable |
| B 2 | `clk_core` | 10.46 ns (6.18) | group 1 receive buffer block RAM | alignment reader `load_stamp` |
| A 1 | `clk_sys` | 8.29 ns (6.73) | dump FIFO `read_gray` | dump FIFO block RAM enable |
| B 1 | `clk_sys` | 8.11 ns (6.51) | register bridge answer hand-off | register bridge `sys_status` reset |

The filter shift path went through one LUT that Yosys had shared among the
eight chip filters, so 861a19c gives each filter its own register of the
shift ahead of its subtraction. The receive buffer's block RAM has no output
register, and its 4.1 ns clock-to-output starts both alignment reader paths.
Registering it changes the shell, which then needs a new shell placement,
and it was not done in this run.

## Run b11: the filter shift copies (861a19c), without the bank

`make full VARIANT=A SEEDS="1 2"` and the same for B on 861a19c, on a
machine that was also running a clean-clone CI and a netlist simulation.
Every seed routed in 245 to 336 s, all 12,714 shell cells were on their
sites, and no seed showed a hold violation. A packs at 48,925 LUT cells and
B at 48,148.

| variant | seed | `clk_core` (120) | `clk_sys` (125) | `clk_sdram` (100) | `clk_finger` (80) | `lvds0` / `lvds1` (120) | `rgmii_rxc` (125) |
|---|---|---|---|---|---|---|---|
| A | 1 | 101.41 | 98.84 | 110.96 | 141.88 | 154.87 / 167.87 | 154.75 |
| A | 2 | 100.28 | 124.12 | 115.83 | 139.31 | 162.87 / 166.94 | 146.82 |
| B | 1 | 104.50 | 113.03 | 119.10 | 129.08 | 173.13 / 163.29 | 155.21 |
| B | 2 | 94.21 | 129.68 | 110.58 | 131.08 | 133.76 / 176.71 | 160.46 |

No filter shift path is among the worst any more, but `clk_core` is no
better, because each seed again ends elsewhere: a sequencer's table field
into the other engine's code RAM (A 1), the steering store's shadow into its
live copy (A 2) and the snapshot's `words_left` into the capture FIFO (B 1
and B 2, 8.27 and 9.55 ns of routing). `clk_sys` is worse on A seed 1,
98.84 MHz, where the `clk_sys` reset runs 9.44 ns from its synchronizer to
the Ethernet unit's link counter reset. That synchronizer and the Ethernet
unit are shell cells on fixed sites, and the same net took 7.19 ns on A seed
2 of b10, so the route's length depends on the congestion around it. B seed
1 misses at 113.03 MHz on the soft-symbol FIFO's gray pointer into its block
RAM enable (7.48 ns of routing). A reset tree local to the Ethernet unit and
registered FIFO enables would change the shell and need a new shell
placement, and they were not tried in this run.
