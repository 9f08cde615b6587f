# Run b18: this round's path fixes, routed with timing-driven ripup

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
flip-flops, B at 46,412 and 35,828. The placement of A seed 1 is
`runs/2026-12-24-full-b18-A-placement.png`.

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
into the allocator and the sequencer's lookahead were given to the next
round of path fixes. None was changed for this run.
