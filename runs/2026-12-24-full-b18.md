# Runs b18 and b19: this round's path fixes, routed with timing-driven ripup

b18 builds ca2445f, without the finger bank, on the shell placement made at
ca2445f (4ed60ec, 13,094 cells). Against b17 it has the snapshot's shifted
word select (64e1bea), the sequencer's launch and commit decided a cycle
early with kept copies and the correlator's six select copies per store bank
(the w-tcore3 merge, `runs/2026-12-24-core-paths-b16.md`), each alignment
group's own phase copy, the soft-symbol FIFO's registered take and the
snapshot registers' own copy of the bridge request (the w-tshell3 merge), and
the detector's report select in two registered steps with a second filter
shift register per chip filter (the w-tdet3 merge). Every full-size route now
uses `--tmg-ripup` (8fb1101).

    make full VARIANT=A SEEDS="1 2 3 4"
    make full VARIANT=B SEEDS="1 2 3 4"

| variant | seed | `clk_core` (120) | `clk_sys` (125) | `clk_sdram` (100) | `clk_finger` (80) | LVDS 0 / 1 (120) | `rgmii_rxc` (125) | route |
|---|---|---|---|---|---|---|---|---|
| A | 1 | 122.04 | 145.77 | 123.79 | 165.23 | 138.03 / 169.03 | 166.47 | ripup, 39 iterations, 152 s |
| A | 2 | 120.54 | 154.54 | 108.73 | 149.14 | 152.51 / 151.88 | 171.38 | ripup, 40 iterations, 217 s |
| A | 3 | 119.86 | 150.17 | 121.24 | 170.88 | 145.73 / 171.76 | 172.29 | ripup, 39 iterations, 181 s |
| A | 4 | 96.61 | 125.60 | 126.50 | 163.96 | 143.91 / 170.10 | 168.95 | without ripup (see below) |
| B | 1 | 121.21 | 154.99 | 125.93 | 157.75 | 149.77 / 173.22 | 161.94 | ripup, 50 iterations, 147 s |
| B | 2 | 113.47 | 142.69 | 128.55 | 177.49 | 158.73 / 167.06 | 167.90 | without ripup |
| B | 3 | 116.67 | 148.30 | 127.13 | 175.13 | 162.79 / 166.56 | 148.19 | without ripup |
| B | 4 | 105.03 | 150.94 | 120.21 | 174.98 | 156.72 / 177.21 | 143.45 | without ripup |

A seeds 1 and 2 and B seed 1 meet every clock, and A seed 3 misses
`clk_core` by 0.14 MHz. No seed printed a hold violation. The 13,094 shell
cells were on their sites in A and B, and `flow/check_shell.py` found the
13,102 shell cells of the routed seed 1 of A and of B (global buffers
included) on the same sites. A packs at 46,751 LUT cells and 36,079
flip-flops, B at 46,412 and 35,828. The placement picture kept in `runs/`
is that of b19 (`runs/2026-12-24-full-b19-A-placement.png`), whose core
differs only in the detector's and sequencer's path fixes.

## Routes that did not end

On A seed 4 and B seeds 2, 3 and 4, router2 with `--tmg-ripup` cleared the
overuse and then kept ripping up the arcs that still failed their slack,
for 10 to 12 minutes and 470 to 620 iterations, when the routes were
stopped:

    iter=617 wires=970138 overused=0 overuse=0 tmgfail=17 archfail=NA   (B seed 2)
    iter=496 wires=987595 overused=0 overuse=0 tmgfail=138 archfail=NA  (A seed 4)

nextpnr 0.11.1 has no limit on these iterations, so such a route never ends
where the placement cannot meet a clock. `flow/pnr.sh` now cuts the
timing-driven route after `RIPUP_SECONDS` (900 s, more than four times the
longest route that ended) and routes the placement again without the option,
and the timing report prints a note for that seed (8e50cd6). The four
placements above were routed again through that fallback with
`ROUTE_ONLY=1 RIPUP_SECONDS=60`, which is why their figures are those of
plain router2.

## Worst paths

| seed | delay (routing) | from | to |
|---|---|---|---|
| A 1 | 8.20 ns (4.73) | chip filter 7 `tap` | its `product_i` |
| A 2 | 8.40 ns (5.45) | detector `scan_value` | `best_value` enable, through the 32-bit compare |
| A 3 | 8.36 ns (5.83) | report `word` | `source` reset, through `next_word` and its compares |
| A 4 | 10.47 ns (7.22) | detector `best_value` | its own enable, through the compare |
| B 1 | 8.26 ns (6.95) | allocator `state` | `pair_delay` |
| B 2 | 8.82 ns (7.39) | detector descriptor | allocator `table_read_valid`, 4.14 ns on one net |
| B 3 | 8.58 ns (7.33) | sequencer `candidate_found` | `take_candidate`, through the scan-end lookahead |
| B 4 | 9.65 ns (6.41) | detector `best_value` | its own enable, through the compare |

The detector's running maximum and its report issue logic, the descriptor
into the allocator and the sequencer's lookahead were mended for b19 below.

## Run b19: the detector's and sequencer's paths (7e01538)

b19 is b18 with the w-tdet4 merge: the detector's running maximum decided
from comparisons registered a cycle ahead (the scan takes 8,200 cycles
instead of 8,199), the report's next source stepped from the current source
and peak count, the allocator's own kept copy of the user index, and the
sequencer's scan step standing for its found and end terms. Each has an
assertion that fired on a planted fault. The shell and its placement are
those of b18.

| variant | seed | `clk_core` (120) | `clk_sys` (125) | `clk_sdram` (100) | `clk_finger` (80) | LVDS 0 / 1 (120) | `rgmii_rxc` (125) | route |
|---|---|---|---|---|---|---|---|---|
| A | 1 | 101.31 | 134.21 | 125.85 | 139.82 | 157.08 / 160.08 | 170.71 | ripup cut at 900 s (851 iterations), then plain router2 |
| A | 2 | 119.66 | 146.80 | 112.78 | 164.15 | 158.70 / 168.24 | 164.45 | ripup, 47 iterations, 182 s |
| A | 3 | 120.09 | 158.18 | 123.90 | 171.41 | 158.98 / 166.83 | 159.62 | ripup, 45 iterations, 175 s |
| A | 4 | 119.47 | 134.44 | 124.21 | 163.93 | 159.72 / 171.47 | 161.79 | ripup, 63 iterations, 215 s |
| B | 1 | 120.21 | 159.16 | 123.29 | 172.74 | 144.13 / 166.28 | 150.85 | ripup, 47 iterations, 156 s |
| B | 2 | 118.44 | 145.71 | 122.84 | 148.19 | 136.35 / 170.56 | 159.59 | ripup, 48 iterations, 149 s |
| B | 3 | 119.57 | 151.95 | 118.72 | 168.46 | 160.33 / 157.38 | 162.50 | ripup, 58 iterations, 164 s |
| B | 4 | 121.89 | 150.47 | 126.42 | 175.10 | 150.22 / 169.92 | 154.30 | ripup, 45 iterations, 137 s |

A seed 3 and B seeds 1 and 4 meet every clock. Seven of the eight
timing-driven routes ended, against four in b18, and the four near misses
are within 1.6 MHz of 120. A seed 1 is the seed whose route was cut, this
time by the flow's own limit. No seed printed a hold violation, the 13,094
shell cells were on their sites in A and B, and the routed seed 1 of A and
of B have all 13,102 shell cells on the same sites. A packs at 46,856 LUT
cells and 36,127 flip-flops, B at 46,581 and 35,877.

The release asks for the committed seed (seed 1, whose configuration
`make full` packs) and one of the three others. B meets that in b19 and A
does not, while b18 had it the other way round. The worst `clk_core` paths
are again in different units on every seed:

| seed | delay (routing) | from | to |
|---|---|---|---|
| A 2 | 8.35 ns (7.09) | correlator `shift` | a `diff_uv` copy, through the window select and the u/v adder |
| A 3 | 8.33 ns (7.57) | `rst_core` | the register bridge's `target_wdata` enables |
| A 4 | 8.37 ns (7.61) | correlator `shift` | a `diff_uv` copy, the same path as A 2 |
| B 1 | 8.32 ns (7.01) | allocator `state` | `pair_delay` |
| B 2 | 8.45 ns (7.51) | sequencer `table_write` | a code RAM's write address |
| B 3 | 8.36 ns (7.33) | report `slot` | `slot_word`, through the slot select |
| B 4 | 8.31 ns (5.19) | detector `offer_value` | `above`, the peak list's insertion compare |

The four paths that b19 mended no longer appear. None of the paths above
was changed after this run.

## The whole design with the finger bank (b20)

A with the bank was built on the same commit as b19 (7e01538) and the same
shell placement, one seed:

    make full VARIANT=A FINGER_BANK=1 SEEDS=1 BUILD=build/bankA

It packs at 70,163 LUT cells (83%), 55,239 flip-flops (66%), 191 EBR and 144
multipliers. The static placer legalised it in about 20 minutes. Router2
with the timing-driven ripup came down to 35,923 overused wires at
iteration 7 and then rose again:

    iter=1 wires=1460910 overused=118731 overuse=142957 tmgfail=637
    iter=7 wires=1591912 overused=35923 overuse=36831 tmgfail=2731
    iter=11 wires=1635730 overused=46171 overuse=47479 tmgfail=4855

The route was stopped when the flow's 900 s limit cut it. This is the
fifth failed route of the bank and the first at 83%. It stalls about where
the probe with three of the four units stalled at the same fill (23,783
overused wires, `runs/2026-12-23-bank-capacity.md`), so the cause is still
the LUT fit, and the ripup does not change it.
