# Full-size placements of A read with the placement estimate

Every run below is variant A, heap placer, `constraints/stps.lpf`, speed
grade 8, nextpnr-ecp5 0.11.1, placed with `--no-route` by `flow/pnr.sh` and
read with `flow/placed_timing.py --log`. The first table gives nextpnr's own
estimate after placement, the second the script's count of `clk_core`
endpoints over 8.33 ns. Neither is a routed timing figure, and the script is
more pessimistic than nextpnr (it takes typical cell delays and the distance
model of the router's estimate). No run was routed to the end
(`2026-12-21-full-A-router2.md`).

| run | netlist | seed | `clk_core` | `clk_sys` | `lvds0_clk_p` | `lvds1_clk_p` | `rgmii_rxc` |
|---|---|---|---|---|---|---|---|
| A3 | 949a5d9 | 1 | 65.86 | 121.34 | 102.33 | 96.86 | 144.97 |
| A9 | 6755e71 | 2 | 58.20 | 100.63 | 135.56 | 93.34 | 103.65 |
| A9 | 6755e71 | 1, no legaliser limit | 54.30 | 89.57 | 73.78 | 77.32 | 111.32 |
| A11 | a57178d | 1, no legaliser limit | 58.83 | 106.73 | 76.95 | 87.84 | 127.80 |
| A11 | a57178d | 2, no legaliser limit | 50.70 | 105.73 | 75.51 | 131.34 | 120.03 |
| A12 | c334ab4 (RTL of e5c286e) | 1, no legaliser limit | 68.96 | 113.65 | 75.73 | 112.31 | 109.65 |
| A12 | c334ab4 | 2, no legaliser limit | 61.29 | 81.50 | 70.83 | 77.69 | 113.42 |
| A13 | 576c675 (RTL of 13b069f) | 2, no legaliser limit | 77.92 | 115.10 | 93.91 | 66.98 | 131.04 |

Goals are 120 MHz for `clk_core` and the group clocks and 125 MHz for
`clk_sys` and `rgmii_rxc`, all in MHz above.

| run | `clk_core` endpoints over the period | script's worst `clk_core` path |
|---|---|---|
| A3 | 10,157 of 99,574 | 18.98 ns, correlator pass counter to slot window |
| A9 seed 2 | 6,979 of 100,847 | 18.98 ns, `time_loaded` through the strobe gate to the sequencers |
| A11 seed 2 | 6,193 of 99,771 | 17.62 ns, the same |
| A12 seed 1 | 6,704 of 100,199 | 17.42 ns, the shared units' reset copy to the chip filters |
| A13 seed 2 | 3,916 of 99,392 | 15.78 ns, correlator pass counter to its central emission and readout registers |

The changes between A3 and A12 (listed in `2026-12-21-full-A-router2.md`)
took a third of the failing endpoints away, but nextpnr's figure moves with
the seed as much as with the netlist, and the worst paths now are the next
ones in line. A12 seed 1, the `clk_core` groups with most endpoints over the
period:

     768  worst 16.16 ns  core.regs.request_addr[] -> core.regs.user_code
     544  worst 16.09 ns  core.regs.request_addr[] -> core.regs.user_offset
     472  worst 14.79 ns  rst_core_unit[] -> core.search[].engine.u_correlator.stage
     448  worst 11.76 ns  core.search[].engine.u_grid.beams -> ...u_grid.beams
     436  worst  9.92 ns  rst_core_unit[] -> core.detector.u_dump.buffer[]
     250  worst 11.67 ns  core.grid_rd_addr[] -> core.search[].engine.u_grid.grid
     217  worst 12.09 ns  core.grid_ready[] -> core.detector.desc

The first five groups are taken on by 576c675 and e7991f4 (user table
enables decoded before the request register, strobe registered per unit
group, resets off the correlator's chip signs and the dump cells). Placed as
A13, seed 2 has 3,916 endpoints over the period and nextpnr's best
`clk_core` figure so far, 77.92 MHz; its largest groups are now

     419  worst 12.44 ns  core.search[].engine.u_grid.beams -> ...u_grid.beams
     306  worst 13.19 ns  core.grid_rd_addr[] -> core.search[].engine.u_grid.grid
     215  worst 12.09 ns  core.detector.cells[] -> core.detector.cells
     209  worst 12.16 ns  core.grid_release[] -> core.detector.desc
     192  worst 12.55 ns  receive.reader.settle_count[] -> receive.reader.g_group[].sample_q
     176  worst 13.28 ns  core.antenna[].filter.shift_amount[] -> core.antenna[].filter.shifted

A13 seed 1 had not finished placing when this was written. The group clocks
fail on their reset alone: the synchronizers sit where their asynchronous
inputs come from, mid-die, 70 to 90 tiles from the receivers. A pre-place
script holding each synchronizer within 8 tiles of its clock pin was tried on
the A12 netlist, and the heap legaliser found no site for the group 1
synchronizer's last flop within its 10,000 tries, so it was not kept.

The placement picture `2026-12-21-full-A-placement.png` is A12 seed 1, drawn
by `flow/placement_png.py`: engine 0 red, engine 1 blue, chip filters and
sample buffers orange, detector purple, Ethernet green, everything else grey.
Each engine now keeps to a broad band instead of being spread over the whole
die.

Next steps, from these lists: split the shared units' reset copy between the
filters and the detector, register the detector's grid read address per
engine, register `grid_ready` into the detector, give the receivers a reset
that starts by their pins, and route with a placer setting or floorplan that
leaves the slice inputs less crowded.
