# Runs b21 and b22: both variants meet every clock on seed 1 and two other seeds

b21 builds 9d5a3b0 (RTL of 8e157c3), without the finger bank, on the shell
placement of 4ed60ec. Against b19 it has two changes, both made after the
probe below.

## Probe: a timing-driven route that does not end

A seed 1 of b19 (`runs/2026-12-24-full-b18.md`) was the seed whose
timing-driven route was cut at 900 s and routed again without the option,
at 101.31 MHz. Its placement was routed again with the cut at 3,600 s:

    ROUTE_ONLY=1 RIPUP_SECONDS=3600 flow/pnr.sh ... build/probe-a1/seed1 1 constraints/stps.lpf

From iteration 45 to 1,499 router2 held no overused wire and 3 to 20
failing arcs, and at iteration 1,500 it stopped ripping up for timing and
finished, after 1,319 s:

    iter=1499 wires=1004712 overused=0 overuse=0 tmgfail=3 archfail=NA
    iter=1500 wires=1004712 overused=0 overuse=0 tmgfail=0 archfail=0
    ERROR: Max frequency for clock '$glbnet$clk_core': 116.80 MHz (FAIL at 120.00 MHz)

So nextpnr 0.11.1 limits its timing ripup to 1,500 iterations after all, and
a route that cannot meet its clock ends with what the ripup reached, which
here was 15 MHz above the fallback. `flow/pnr.sh` now allows 3,600 s before
it cuts a route (9d5a3b0), and the fallback stays for a route that is still
running then.

The probe's worst path was a chip filter's tap register into its I/Q
multiplier and on to the product register: 0.40 ns clock to output, 3.04 ns
of routing to the DSP block, 3.07 ns through the multiplier and 2.06 ns back
to a flip-flop 15 tiles away. b18 A seed 1 had ended on the same path of
another filter. The filter's pre-added pair and tap now go into the DSP
block's input registers and the products come from its output registers
(8e157c3, the crossbar's multiplier wrapper), with the same latency. Alone,
one filter has 82 fewer flip-flops and 14 fewer LUT cells and meets 160 MHz
at 175.04 and 178.79 MHz (two seeds), against 177.09 and 173.28 before. The
filter benches and `tb_basic` pass in A and B.

## Results

    make full VARIANT=A SEEDS="1 2 3 4" JOBS=4
    make full VARIANT=B SEEDS="1 2 3 4" JOBS=4

| variant | seed | `clk_core` (120) | `clk_sys` (125) | `clk_sdram` (100) | `clk_finger` (80) | LVDS 0 / 1 (120) | `rgmii_rxc` (125) | route |
|---|---|---|---|---|---|---|---|---|
| A | 1 | 120.34 | 151.86 | 124.60 | 169.32 | 138.26 / 167.48 | 163.77 | 49 iterations, 133 s |
| A | 2 | 105.44 | 144.80 | 118.06 | 163.16 | 151.24 / 162.39 | 158.48 | 1,500 iterations, 1,633 s |
| A | 3 | 122.88 | 157.38 | 123.27 | 174.52 | 141.58 / 173.70 | 161.81 | 64 iterations, 138 s |
| A | 4 | 120.22 | 150.56 | 123.44 | 166.97 | 158.20 / 166.69 | 167.45 | 74 iterations, 177 s |
| B | 1 | 121.82 | 153.33 | 105.49 | 177.40 | 144.38 / 159.49 | 165.07 | 42 iterations, 111 s |
| B | 2 | 123.70 | 137.46 | 119.10 | 145.01 | 159.26 / 167.39 | 165.54 | 61 iterations, 132 s |
| B | 3 | 125.38 | 129.65 | 126.86 | 170.62 | 142.47 / 164.37 | 166.75 | 42 iterations, 141 s |
| B | 4 | 119.23 | 137.16 | 124.07 | 157.08 | 158.15 / 150.63 | 172.71 | 43 iterations, 124 s |

Seeds 1, 3 and 4 of A and seeds 1, 2 and 3 of B meet every clock, so both
variants meet the release's rule (the committed seed and one of the three
others) in the same run, for the first time. No seed printed a hold
violation, and no route was cut. The 13,094 cells of the shell placement
were on their sites in A and B, and `flow/check_shell.py` finds all 13,102
shell cells of the routed seed 1 of A and of B on the same sites. A packs
at 46,784 LUT cells and 35,471 flip-flops with 123 EBR and 96 multipliers,
B at 46,166 and 35,221 with 124 EBR and 60 multipliers.

## Worst `clk_core` paths

| seed | delay (routing) | from | to |
|---|---|---|---|
| A 1 | 8.31 ns (7.63) | core reset copy | sample buffer 1's `read_done` reset |
| A 2 | 9.48 ns (8.11) | correlator `window` | a `diff_uv` copy, through the window select and the u/v adder |
| A 3 | 8.13 ns (6.84) | allocator `state` | allocator `delay` |
| A 4 | 8.31 ns (7.00) | correlator `shift` | a `sum_uv` copy |
| B 1 | 8.21 ns (6.36) | allocator `target_delay` | allocator `moved` |
| B 2 | 8.08 ns (6.68) | core registers `copy_busy_q` | `switched` reset |
| B 3 | 7.98 ns (7.04) | core registers `read_slot` | `flags_bank_q` |
| B 4 | 8.39 ns (7.33) | grid `drain_pair` | `pair_q` |

The correlator's operand path (A 2 and A 4) and the allocator (A 3, B 1)
were already among the worst paths of b19. A 2 is the one placement of b21
that no route could mend: its ripup ended at iteration 1,500 with 112
failing arcs. These paths were not changed before this run.

## Run b22: the b19 path round on top (e7b0d60), not kept

b22 built e7b0d60, which adds the round of `runs/2026-12-24-core-paths-b19.md`
to b21's RTL: the sequencer's delayed table writes, the allocator's pair
select without the state decode, the report's slot copy, the detector's
offer copies and two operand parity registers per correlator slot, without
the bridge change, which would have moved the shell. A packs at 47,631 LUT
cells (46,784 in b21), B at 47,296 (46,166).

| variant | seed | `clk_core` (120) | `clk_sys` (125) | `clk_sdram` (100) | `clk_finger` (80) | LVDS 0 / 1 (120) | `rgmii_rxc` (125) |
|---|---|---|---|---|---|---|---|
| A | 1 | 121.76 | 153.28 | 124.25 | 175.44 | 137.63 / 166.86 | 161.47 |
| A | 2 | 118.19 | 159.34 | 126.15 | 159.95 | 162.18 / 175.93 | 161.71 |
| A | 3 | 123.06 | 143.66 | 121.70 | 164.18 | 144.61 / 174.79 | 160.44 |
| A | 4 | 126.65 | 153.87 | 125.27 | 153.19 | 148.17 / 174.19 | 137.46 |
| B | 1 | 118.91 | 147.25 | 125.99 | 175.50 | 144.09 / 176.58 | 159.41 |
| B | 2 | 126.21 | 150.81 | 123.84 | 166.50 | 148.50 / 170.65 | 157.80 |
| B | 3 | 118.99 | 150.69 | 117.61 | 174.19 | 145.41 / 162.73 | 149.99 |
| B | 4 | 122.19 | 145.54 | 105.65 | 152.70 | 151.58 / 173.79 | 164.12 |

A seed 2's ripup ended at iteration 1,500 after 1,253 s, and it finished
after the round had been reverted. No seed printed a hold violation. A meets
the release's rule, but B misses
`clk_core` on its committed seed, on the allocator's `state` through five
LUTs (the abort, start and table-valid terms) into the `active` flags,
8.41 ns with 7.10 ns of routing. B seed 2 and A seed 3 end in the same
allocator, B seed 3 on the engine's `correlator_start` into the
correlator's `code_go`, A seed 1 on the detector's reset copy into the peak
list's enables and B seed 4 on the snapshot's word select into its capture
FIFO. None of the round's mended paths appears. Because b21 had met the rule
in both variants on the RTL before the round, the round was reverted, and
the release figures stay those of b21 (RTL of 8e157c3). The next round has
to take the allocator's `active`, `slot_beam` and `delay` updates out of the
state decode before these fixes come back.

On b21's RTL (8e157c3) `make four-state` and `make netlist-smoke` (`tb_link`
and `tb_basic`) passed in A and B after b22 was reverted. `make units` was
not run on it.
