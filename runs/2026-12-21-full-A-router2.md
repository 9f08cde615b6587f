# Full-size runs of variant A with the second router

These runs followed the first full-size record (`2026-12-21-full-A.md`), where
the default router still had about three quarters of the arcs open after an
hour. All are variant A with `constraints/stps.lpf`, speed grade 8,
nextpnr-ecp5 0.11.1, and the second router (`--router router2`). None of them
finished routing, so there is still no routed timing or hold report.

## Router2 does not converge

| run | netlist | placer, seed | clk_core estimate after placement | router2 overused wires by iteration | end |
|---|---|---|---|---|---|
| A4 | 949a5d9 (the placement of the first record, heap seed 1) | reused | 65.9 MHz | 105,502, 74,059, 58,038, 51,955, 51,099, 52,520 | stopped after about 60 minutes |
| A5 | 97b7835 | heap, 1 | 71.4 MHz | 111,275, 77,716, 57,220, 50,043, 47,980, 48,997, 51,351, 54,301 | stopped |
| A5 | 97b7835 | heap, 2 | 61.3 MHz | 110,047, 76,290, 56,107, 47,220, 44,815, 45,264, 46,725, 49,491, 53,470 | stopped after about 80 minutes of routing |
| A7 | 678928d (EBR output registers, reset copies, ring enable copies) | static, 2 | 37.4 MHz | 113,610, 84,683, 67,835, 61,560 | stopped |
| A8 | 9d6f090 | heap, 1 | 64.2 MHz | 113,384, 84,583, 66,659, 61,835, 61,388, 63,292 | stopped after about 90 minutes of routing |
| A8 | 9d6f090 | heap, 1, `--placer-heap-beta 0.8` | 64.2 MHz | 113,384 (the same placement as without the option) | stopped |
| A9 | 6755e71 | heap, 2 | 58.2 MHz | 112,649, 82,500, 70,579, 67,304, 68,598, 71,972 | stopped |
| A9 | 6755e71 | heap, 1 | | | `Unable to find legal placement` for a user-table flip-flop after 10,000 tries |
| A9 | 6755e71 | heap, 1, `--placer-heap-cell-placement-timeout 0` | 54.3 MHz | 118,905, 96,277, 88,599 | stopped |
| A10 | a57178d | heap, 1 | | | `Unable to find legal placement` for a grid tag flip-flop |
| A11 | a57178d | heap, 1 and 2, no legaliser limit | 58.8, 50.7 MHz | seed 2: 109,275, 77,483, 62,511, 56,278, 56,270, 59,089 | stopped |
| A12 | c334ab4 | heap, 1 and 2, no legaliser limit | 69.0, 61.3 MHz | seed 1: 115,252, 84,959, 73,695, 71,740, 73,310; seed 2: 115,043, 88,941, 78,970 | still routing when this was written, ended with the session |
| A8 | 9d6f090 | static, 3 | | | in strict legalisation after 35 minutes, stopped |

Every heap run falls to 45,000 to 67,000 overused wires by the fifth
iteration and then rises again, each iteration taking 5 to 20 minutes. With
59,500 flip-flops (71%, after the crossbar operand registers) two seeds of
the default heap placer found no legal site for a flip-flop; without the
legaliser's attempt limit they placed, more slowly. The
static placement starts higher. The heap placer took 1,150 to 1,700 s.

A congestion map of A4 (`--router2-heatmap`, second iteration) puts most of
the overuse on the slice input wires (`WIRE_TYPE_SLICE`, 456,389 counts, and
the tile input multiplexers, `WIRE_TYPE_NONE`, 441,324) rather than on the
general routing (`H02`/`V02`, about 110,000 each). It is spread over the die
with a hot spot around x 88 to 104, y 40 to 56, where the crossbar, grid,
sequencer and the user table sit. By net, the most congested were the
detector's engine select over the 512 grid bits, each engine's page select,
the core register address, the core reset and the ring step enable, all with
hundreds to thousands of loads.

## Fixes that followed

The estimate of nextpnr after placement is one figure per clock, so
`flow/placed_timing.py` was written to walk a placed netlist with nextpnr's
distance model and list the worst paths and the unit pairs with most
endpoints over the period. On the A4 placement it gave, for `clk_core`:

    worst 20.53 ns, 10757 of 100183 endpoints over 8.33 ns
      2221  worst 16.47 ns  u_grid.beams -> u_grid.beams
      1318  worst 11.80 ns  u_grid.ring_advance -> u_grid.steer
      1075  worst 11.95 ns  u_grid.grid -> u_grid.grid
       538  worst 10.90 ns  core_reg_valid -> core.regs.user_code
       536  worst 12.19 ns  core_reg_addr[] -> core.regs.user_offset
       512  worst 11.28 ns  rst_core -> core.detector.u_dump.buffer[]

and single paths from the correlator's pass counter to the slot window
(19 ns), from the core reset to the chip filters and from the group resets to
their receivers. The commits after 9d6f090 take these on without changing any
result: the EBR output register on the grid, despread store and steering
tables; kept copies of the core reset, ring step enable, page and engine
selects, bank selects and live-table load; a register on the core register
requests; two more reset synchronizer stages outside the group receivers;
registered crossbar operands and per-antenna vector load enables; a register
per slot for the chip and the correlator slots one cycle behind their pass
counter; and a second RGMII transmit stage. Each was checked with the unit
benches and the 24 top-level cases.

## Not done

Routing with the first router on these placements, variant B at full size,
hold analysis and the bitstream of a routed design.
