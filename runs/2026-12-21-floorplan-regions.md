# Region floorplan with nextpnr, first tries

The floorplan script `flow/floorplan.py` puts each engine, the chip filters
and sample buffers, the detector and each group's receiver into overlapping
rectangular regions. The tries on 2026-12-21 below decided that full-size
runs go without it for now.

| run | placer | design | result |
|---|---|---|---|
| region test | static | one 16 x 16 multiplier, every cell in a 30 x 30 tile region | no progress after 30 min, stopped by hand |
| region test | static | same, region widened to the full height | not finished in 120 s (time-out) |
| region test | heap | same | placed and routed in seconds |
| A, seed 3 | heap | whole design, netlist synthesized at 14:29 from the working tree (HEAD f99cf27 when it was copied), with the floorplan | `ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_2586$CCU2_COMB0' of type 'TRELLIS_COMB' after 10001 attempts` |
| A, seed 1 | heap | whole design at 949a5d9 (59,832 flip-flops), with the floorplan: 47,463 cells in the left region, 46,038 in the right, 16,107 in the middle | `ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_2368$CCU2_COMB0' of type 'TRELLIS_COMB' after 10001 attempts` |
| A, seed 1 | heap | same netlist, only the two engines constrained, to x 1-70 and x 56-125 over the full height (47,463 and 46,038 cells) | `ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_1418$CCU2_COMB0' of type 'TRELLIS_COMB' after 10001 attempts` |

Cause, as far as it was read: the static placer does not finish with region
constraints on this version of nextpnr, even on a trivial design. The heap
placer honours regions, but each engine half holds about 47,000 cells with
some 10,000 carry cells in chains, and its legaliser gives up on a carry
chain even when only the engines are constrained. Wider or non-overlapping
regions, fewer carry chains in the correlator, or nextpnr's placement of
whole chains first are still to be tried.

Fix that followed: `flow/pnr.sh` applies the floorplan only with
`FLOORPLAN=1`, and `make full` runs the static placer without regions. A
floorplan that fixes only the shell (the LVDS receivers and Ethernet at their
banks) and leaves the core free is the next attempt; it has not been run.
