# First full-size place and route of variant A

The whole design of variant A with `constraints/stps.lpf`, speed grade 8,
nextpnr-ecp5 0.11.1 with `--placer static` or `--placer heap` and no region
floorplan, several seeds side by side (the commands of `make full`). None has
finished routing at the time of writing, so there is no routed timing or hold
report yet.

| run | netlist | placer, seed | result |
|---|---|---|---|
| A1 | synthesized at 14:29 (HEAD f99cf27 when copied), 56,967 LUT4, 65,646 FF (78%) | static, 1 and 2 | still in "Strict legalising 73813 cells" after 60 minutes; stopped by hand after 74 minutes |
| A1 | same | heap, 3 | `ERROR: Unable to find legal placement for cell 'core.search[0].engine.u_correlator.copy_re_TRELLIS_FF_Q_2919' of type 'TRELLIS_FF'` |
| A2 | 4445e37-era netlist, 57,117 LUT4, 65,976 FF | heap, 1 (also with `--placer-heap-beta 0.7` and with `--placer-heap-no-ctrl-set`) | the same error on `copy_re_TRELLIS_FF_Q_804` in all three |
| A3 | 949a5d9, 61,354 LUT4 (73%), 59,832 FF (71%) | static, 2 and 3; heap, 1 | legal placement in all three (static SA placement 914 s); routing in progress |

Cause of the failed placements. Every failure named a flip-flop of the
correlator's hand-off copy registers. Those registers held every lane of
every slot, 6,144 per engine, each fed by an accumulator flip-flop and cleared
by its own per-lane strobe. With 78% of the flip-flops in use the legaliser
found no slice with a free flip-flop of the right control set near its
accumulator. Fix: two lanes now share one copy register, gated in the LUT in
front of it (commit 949a5d9). The correlator keeps its bit-exact results and
latency (unit tests), the design lost 6,144 flip-flops and gained about 4,200
LUTs, and all three placements of A3 became legal.

Post-placement estimates of A3 (not routed, so only a guide):

| clock | goal, MHz | static seed 2 | static seed 3 | heap seed 1 |
|---|---|---|---|---|
| `clk_core` | 120 | 45.66 | 42.39 | 65.86 |
| `clk_sys` | 125 | 90.81 | 97.17 | 121.34 |
| `rgmii_rxc` | 125 | 160.57 | 110.82 | 144.97 |
| `lvds0_clk_p` | 120 | 96.12 | 108.53 | 102.33 |
| `lvds1_clk_p` | 120 | 86.12 | 85.47 | 96.86 |
| `clk_finger` | 80 | 380.66 | 286.12 | 549.15 |

The placement of the heap run (seed 1, written with `--no-route` and drawn by
`flow/placement_png.py`, engine 0 red, engine 1 blue, chip filters and sample
buffers orange, detector purple, Ethernet green, everything else grey, one
square per tile) showed the two engines interleaved across the whole die
instead of each keeping to one half, which matches the long `clk_core` paths
in the estimates. That picture has since been replaced by the one of a later
run (`2026-12-21-full-A-estimate.md`), in which the engines are less mixed.

Routing with the default router went slowly. At 17:30, when this record was
last brought up to date, after about 66 minutes of routing, the three runs
still had 245,187 (static seed 2), 254,191 (static seed 3) and 257,502 (heap
seed 1) of about 317,000 arcs to route. The runs were still going, and they
end with the session. The estimates put
`clk_core` at a third to a half of its goal, far below the out-of-context
figures of every unit (160 MHz and more), so the long paths come from placing
the whole core at 73% of the LUTs and 71% of the flip-flops without a
floorplan. Next steps: read the routed critical paths when a run finishes,
bring back a floorplan that the heap placer can legalise (the engines in
their halves, as the picture asks for, and the shell at its banks), move the crossbar's weight ring out of
flip-flops, and try the second router (`--router router2`).

The placed netlist of the heap run was then handed to nextpnr with
`--no-place --router router2`, but its log showed the default router's
progress table, so the second router was not in fact tried, and that run was
stopped as a copy of heap seed 1.

Not run: seeds beyond three, variant B at full size, the bitstream pack of a
routed design, and hold checks of a routed design.
