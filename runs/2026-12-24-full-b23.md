# Run b23: A meets every clock on four seeds of four, B on three

b23 builds 51dd4ec without the finger bank, on the shell placement of
4ed60ec. Against b21 it brings back the b19 path round that b22 had built
(sequencer table writes a cycle later, the allocator's pair select, the
report's slot copy, the detector's offer copies, two operand parity
registers per correlator slot) and adds the allocator fix that b22 asked
for: the allocator's `active`, `delay`, `slot_beam`, `slot_action` and
`moved` now load from flags registered from the next state, and the
report's issue from a registered `room` flag
(`runs/2026-12-24-allocator-paths.md`).

    make full VARIANT=A SEEDS="1 2 3 4" JOBS=4
    make full VARIANT=B SEEDS="1 2 3 4" JOBS=4

| variant | seed | `clk_core` (120) | `clk_sys` (125) | `clk_sdram` (100) | `clk_finger` (80) | LVDS 0 / 1 (120) | `rgmii_rxc` (125) | route |
|---|---|---|---|---|---|---|---|---|
| A | 1 | 123.56 | 135.98 | 124.22 | 177.21 | 156.79 / 160.75 | 167.20 | 55 iterations |
| A | 2 | 121.95 | 156.03 | 122.77 | 181.85 | 152.07 / 170.01 | 166.25 | 60 iterations |
| A | 3 | 121.33 | 130.19 | 113.39 | 173.19 | 154.89 / 173.10 | 170.85 | 43 iterations |
| A | 4 | 122.14 | 146.97 | 123.58 | 167.25 | 142.45 / 153.85 | 164.58 | 58 iterations, 31 minutes |
| B | 1 | 123.70 | 155.71 | 112.20 | 154.27 | 158.20 / 170.50 | 161.92 | 42 iterations |
| B | 2 | 117.11 | 155.79 | 122.85 | 177.94 | 119.89 / 166.47 | 169.95 | 44 iterations |
| B | 3 | 120.38 | 152.00 | 125.13 | 168.89 | 156.13 / 163.45 | 154.49 | 42 iterations |
| B | 4 | 121.55 | 140.06 | 129.03 | 169.78 | 158.20 / 156.81 | 164.12 | 73 iterations |

Every seed of A and seeds 1, 3 and 4 of B meet every clock, and no seed
printed a hold violation. No route reached the ripup's iteration limit or
was cut. A packs at 47,453 LUT cells (56%), 35,772 flip-flops, 123 EBR and
96 multipliers, B at 46,676, 35,526, 124 and 60. The routed seed 1 of A and
B have all 13,102 shell cells on the same sites (`flow/check_shell.py`), and
every seed has the 13,094 cells of the shell placement on their sites.

B seed 2 misses `clk_core` in engine 0's sequencer, `load_live` through five
LUT levels of the live-job search (`live_active_next`, `search_go`,
`found_ahead`) into `candidate_found`, 8.54 ns with 7.03 ns of routing. It
also misses the LVDS group 0 clock by 0.01 MHz (119.89), on the tap search's
`tap_index` through five LUTs of the `best_length` compare into
`best_first`, 8.34 ns, of which 2.83 ns is the first net. The shell cells
are on their committed sites, so that miss is routing alone.

The worst `clk_core` path of each seed:

| seed | ns (routing) | from | to |
|---|---|---|---|
| A 1 | 8.09 (6.98) | detector `state` | detector `offer_copy` |
| A 2 | 8.20 (6.96) | grid beams' finished distributed RAM | beams `pair_q` |
| A 3 | 8.24 (7.56) | core reset copy | sample buffer `read_done` |
| A 4 | 8.19 (6.48) | grid beams' multiplier | beams `term_re` |
| B 1 | 8.08 (6.83) | sequencer `candidate` | sequencer `next_code` |
| B 2 | 8.54 (7.03) | sequencer `load_live` | sequencer `candidate_found` |
| B 3 | 8.31 (7.42) | snapshot `word_select` | snapshot capture FIFO |
| B 4 | 8.23 (5.29) | detector `stream_word` | detector `offer_copy` |

No seed ends in the allocator, where b22 ended on two seeds of B, or in the
correlator's operands, where b21's A seed 2 ended. Against b21 (A seeds 1,
3, 4 and B seeds 1, 2, 3 met, worst 105.44 MHz) the worst seed of either
variant is now 117.11 MHz.

Not changed: the sequencer's live-job search and the LVDS tap search, which
are the two misses of B seed 2.

## Run b24: the correlator cut on top, not kept

b24 built 410147e, which adds the correlator cut of
`runs/2026-12-24-correlator-cut.md` (453 LUT4 fewer an engine) to b23's
RTL, in its own build folder:

    make full VARIANT=A SEEDS="1 2 3 4" JOBS=4 BUILD=build/b24
    make full VARIANT=B SEEDS="1 2 3 4" JOBS=4 BUILD=build/b24

| variant | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| A `clk_core` | 112.98 | 127.84 | 119.23 | 119.42 |
| B `clk_core` | 123.18 | 124.22 | 120.89 | 119.63 |

A packs at 46,460 LUT cells (993 fewer than b23). Every other clock met on
every seed and no seed printed a hold violation. A seed 1's timing-driven
route ran to nextpnr's 1,500th iteration with 26 arcs failing and ended on
engine 0's correlator, `cycle` into `code_go`, 8.85 ns with 6.64 ns of
routing. A seed 3 ended on the detector's offer copies and A seed 4 on the
dump slice into the dump's data register. A meets on one seed only, so the
cut was reverted (ed72003) and the release stays on b23's RTL. B met on
seeds 1, 2 and 3.
