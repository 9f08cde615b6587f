# Why the search path did not route, and the changes that made it route

The first full-size builds of the reworked search path (`runs/2026-12-22-full-size.md`)
packed to 62% of the LUTs and 38 to 41% of the flip-flops, yet router2 stalled at
about 11,000 overused wires in A and 28,000 in B. This record covers the runs that
located the congestion and the changes that followed. Every run is `flow/pnr.sh`
on seed 1 with `--router2-heatmap`, which writes nextpnr's congestion per wire type,
per tile and per net after each iteration. The net table was summed by unit from
the net names.

## Where the overuse was

The routing of A seed 1 from the earlier placement (RTL a377c27, heap placer, shell
placed freely) was started again with heatmaps:

| iteration | 1 | 2 | 3 | 4 | 6 | 7 | 8 |
|---|---|---|---|---|---|---|---|
| overused wires | 69,509 | 42,040 | 27,716 | 19,673 | 13,155 | 11,984 | 11,239 |

At iteration 7 the overuse sat on the long wires (H06 3,349 overused, 51% of them in
use; V02 2,561; H02 2,118; V06 880) across a broad band of the die, not in one
spot. The congestion by net, summed by unit (weighted total 24,780), put the grid
stages first:

| unit | weight | nets |
|---|---|---|
| grid stage of engine 1 | 6,206 | 2,319 |
| grid stage of engine 0 | 4,336 | 1,995 |
| correlator of engine 0 | 2,946 | 1,308 |
| register block | 1,990 | 495 |
| sequencer of engine 0 | 1,329 | 534 |
| user table codes (register block to engines) | 1,287 | 549 |
| sequencer of engine 1 | 1,145 | 427 |

Within the grid stages the EBR read buses (`bank_qq`) alone weighed 4,982 over 1,647
nets. Every lane selected its old value from 16 EBRs on two pages, and the detector
from 32, so 32-bit buses from EBRs spread over several EBR rows all met at a few
multiplexers. The register block held the user table of all 64 users in flip-flops
and sent every entry to both engines, whose sequencers kept a live copy of their
users and chose the candidate's entry with a 16- or 32-way AND-OR.

## Changes

* Grid pages split by delay parity into two halves of 4,096 words, each eight EBRs in
  the x4 mode holding four bits of every word (4a93063). A lane reads its half at one
  address with no multiplexer after the EBRs.
* User table written through from the register block as a one-word stream, with a
  read-back mirror in distributed RAM (4a93063), and each sequencer's table in two
  banks of distributed RAM that swap at a commit (459a711).
* Static placer for full builds instead of heap (`PLACER=static`). On the A netlist
  of d27c223 with the shell bound it ended placement with 556,716 of wire against
  642,220 for heap, in about 11 minutes. The A netlist of 4a93063 (shell free)
  placed to 480,443.

## Routing after the changes

Static placer, shell placed freely, RTL of 4a93063 (grid halves and write-through,
tables still in the sequencers' flip-flops):

| run | 1 | 3 | 5 | 7 | 10 | 17 | 23 | 35 | end |
|---|---|---|---|---|---|---|---|---|---|
| A | 62,521 | 19,269 | 7,410 | 3,861 | 2,411 | 1,382 | 1,497 | 3,790 | stopped, rising |
| B | 60,821 | 16,411 | 5,047 | 2,021 | 767 | 148 | 43 | 17 | 0 at iteration 58 |

B routed, the first full-size build of this design to do so (router2 254 s). A
stalled at 1,382 and rose again. Its remaining overuse (iteration 23, weighted 3,006)
sat in one region around the sequencers and the register block: the sequencers
1,030, the grid stages 420, Ethernet 334, the write-through bus and the engines'
shadow copies 723. That is what the sequencers' RAM tables of 459a711 remove.

The same A netlist with the shell bound to `constraints/shell.place` routed
(iteration 82, 0 overused), once `flow/shell_bind.py` moved ten receiver
flip-flops from DI to M (their LUT partner is bound to another slice in this build,
which had stopped every bound build in the router's setup).

## A fault in the flow found on the way

The routing run of `flow/pnr.sh` starts from the placed netlist with `--no-pack`, so
nextpnr never derived the PLL output constraints and timed every clock at its
default of 12 MHz, printing PASS. The first routed B reported `clk_core` 93.88 MHz
"PASS at 12.00 MHz". `flow/route_clocks.py` now sets every clock of
`flow/clock_plan.py` before routing, and `flow/timing_report.py` fails a clock that
was timed at any other frequency than the plan; on that report it printed
`timed at 12.00 MHz` and `0 of 1 seeds meet every clock`.

## Timing of the first routed builds

| build | clk_core | clk_sys | clk_sdram | clk_rx0 / clk_rx1 | clk_eth_rx |
|---|---|---|---|---|---|
| B, 4a93063, free shell, routed with the clock plan | 83.21 MHz | 116.65 MHz | 120.88 MHz | 106.29 / 140.13 MHz | 147.23 MHz |
| A, 4a93063, shell bound, routed with the clock plan | 81.35 MHz | 91.37 MHz | 109.69 MHz | 163.72 / 165.43 MHz | 150.17 MHz |
| goal | 120 | 125 | 100 | 120 / 120 | 125 |

nextpnr printed no hold violation in either run (it lists them only when there are
some). The worst `clk_core` path of both is the register block's user table read
(request address through the mirror's multiplexers to `reg_rdata`, 12.0 to 12.3 ns,
five sixths routing), which 459a711 splits into two registered steps. The worst
`clk_sys` path of the bound A is the register endpoint's request decision into the
access registers' enables, 10.9 ns with one 6 ns route; the free B's is the
transmit arbitration (9.1 ns). The receivers meet with the shell bound and miss
(106.29 MHz) with it free.
