# Runs b28 to b31: two shell placements that lost A, and the old one kept

This round began with three shell changes: the snapshot registers' command
fix, which their new unit bench had found (8c6aaa8), the tap scan of
`lvds_rx` taking its flags by shifting instead of a 16-way select (aa4f58a),
and the Ethernet unit's lean crossings and FIFOs, which bring its budget row
within 3,300 LUT4 and 3,000 flip-flops (ebc8e04, 3f8917c). Any change to the
shell's RTL renames its cells, so each needs a new shell placement
(`make shell-placement`) before `make full` can bind the shell. The core
took the crossbar's drain addresses per RAM (4a15e15), the core registers'
cut (05aa635) and, after b29, two path fixes (bcfdc72). Every run builds the
whole design without the finger bank:

    make full VARIANT=A JOBS=4          (b30 and b31: JOBS=3 SEEDS="1 2 3")
    make full VARIANT=B JOBS=4

## Results

| run | shell placement | core | A seeds met | B seeds met | `clk_core` A / B, MHz |
|---|---|---|---|---|---|
| b27 | ca2445f | f866392 | 3 of 4 | 4 of 4 | 118.67 to 125.28 / 120.41 to 122.65 |
| b28 | new, 61125ef (snapshot and tap scan) | 61125ef | 0 of 4 | 3 of 4 | 117.98 to 119.89 / 119.82 to 121.80 |
| b29 | new, 7a0e46f (and Ethernet) | 7a0e46f | 1 of 4 | 3 of 4 | 119.02 to 122.50 / 118.19 to 130.07 |
| b30 old | ca2445f, shell RTL as there | 7a0e46f | 3 of 3 | 3 of 3 | 120.28 to 121.71 / 120.38 to 126.95 |
| b30 new | 7a0e46f | bcfdc72 | 1 of 3 | 3 of 3 | 109.57 to 121.94 / 124.08 to 128.50 |
| b31 | ca2445f, shell RTL as there | bcfdc72 | 3 of 3 | 3 of 3 | 121.07 to 125.64 / 120.90 to 122.76 |

Every other clock met on every seed of every run, and no seed printed a hold
violation. The shell check passed in each run (13,091 and 12,595 cells of
the new placements, 13,094 of the old one, on the same sites in A and B).

In b28 and b29 the misses of A were all within 2% of 120 MHz, and most of
the worst paths were in the shell's `clk_core` logic or near it: the snapshot
controller's `word_select` into its capture FIFO's RAM (b28 B 1 and 3), the
register bridge's `copy_addr` into `copy_valid` (b28 A 1 and B 2), the core
reset into the snapshot's `words_left` (b28 A 3), and the crossbar drain's
address into `pair_q` (b28 A 2, b29 A 4), each with 6.5 to 7.6 ns of
routing. With the same core on the shell placement of ca2445f (b30 old)
every seed of both variants met, so the new placements, each made from one
placement run of A, were the cause. b29's two core paths, the sequencer's
candidate select into `take_candidate` (B 1, 118.19 MHz) and the core
registers' `commit_done` into `reg_rdata` (A 2), were then taken out of the
way (bcfdc72). On the new placement that lifted B to 124.08 MHz and more,
but A still missed on seeds 1 and 2 (109.57 MHz after 1,500 ripup
iterations, and 117.76 MHz on a chip filter's shifter).

b31 in full, the RTL that landed:

| variant | seed | `clk_core` (120) | `clk_sys` (125) | `clk_sdram` (100) | `clk_finger` (80) | LVDS 0 / 1 (120) | `rgmii_rxc` (125) |
|---|---|---|---|---|---|---|---|
| A | 1 | 125.64 | 140.02 | 127.19 | 177.46 | 140.29 / 173.79 | 156.47 |
| A | 2 | 124.46 | 139.06 | 104.72 | 171.97 | 137.53 / 167.56 | 156.52 |
| A | 3 | 121.07 | 155.76 | 120.96 | 174.55 | 135.63 / 171.26 | 155.79 |
| B | 1 | 122.09 | 136.37 | 119.88 | 173.64 | 140.47 / 172.32 | 163.51 |
| B | 2 | 120.90 | 131.35 | 118.11 | 182.22 | 144.74 / 163.45 | 165.15 |
| B | 3 | 122.76 | 147.06 | 126.71 | 167.90 | 156.10 / 173.22 | 167.00 |

The worst `clk_core` path of each seed of b31:

| seed | path | logic / routing |
|---|---|---|
| A 1 | detector `factor` into `product` | 2.38 / 5.58 ns |
| A 2 | snapshot `word_select` into the capture FIFO's RAM | 0.88 / 7.15 ns |
| A 3 | crossbar `read_idle` through the drain RAM into `pair_q` | 1.12 / 7.14 ns |
| B 1 | sequencer `candidate_hot` into `candidate_found` | 1.82 / 6.37 ns |
| B 2 | crossbar `copy_page` into a grid RAM's address | 0.75 / 7.52 ns |
| B 3 | detector `offer_copy` through the list compare into `above` | 3.19 / 4.96 ns |

![placement of b31 A seed 1](2026-12-25-full-b31-A-placement.png)

## The placement update that crashed

To keep most of the good placement, a partial binding was tried: bind every
shell cell whose name survived and let the placer put the renamed ones
around them. Of 12,595 shell cells only 9,398 kept their names, because ABC
maps the whole shell again. nextpnr's simulated-annealing refinement after
the static placer then stopped on an assertion three times (`index <
length` in `relptr.h` twice, `slot == nullptr` in `ecp5/arch.h` once), with
1,780 and then no flip-flops moved from DI to M, and with every LUT and
flip-flop pair and carry chain bound whole or not at all (6,634 cells kept).
The mode was not kept.

## What landed

The shell is back to the RTL and placement of ca2445f, and the core carries
every change of the round (b31). The three shell changes stay in the history
for a placement that holds timing. The snapshot registers' bench keeps its
one failing check as a listed miss, and the Ethernet row keeps only the
core registers' cut, 3,078 LUT4 and 3,332 flip-flops in A against 3,300 and
3,000.

Routed, A takes 46,716 LUT cells and 34,947 flip-flops in b31 (47,099 and
35,270 in b27), and B 46,161 and 34,333 (46,776 and 34,843), the core
registers' cut being most of the difference. Seed 4 was not run in b30 and
b31, to fit two runs side by side in the session.

`make long` of A and B at 1aeb77a, whose RTL is b31's, gave the figures of
eb61c00 again: 320.011 Mb/s over 1,657 blocks in A and 640.007 Mb/s over
6,163 blocks in B, every block equal to the model, worst refresh 16.81 and
33.81 ms. The 53 top-level cases and `make unit` pass on it too.

`make four-state` and `make netlist-smoke` (`tb_link`, `tb_basic` and
`tb_snapshot` on the synthesized netlists) pass in A and B at 5ab3ded, whose
RTL is b31's. Not run on this round's RTL: `make units` and `make
coverage`.
