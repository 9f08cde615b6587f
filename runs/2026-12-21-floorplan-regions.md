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

## Second tries, packer-made cells given a region

The three failures above all named a cell that the packer had made
(`$nextpnr_CCU2C_...`), which carries no hierarchical name and so was left
without a region while the rest of its carry chain had one. `flow/floorplan.py`
now gives such cells the region most of their neighbours have and keeps every
cluster (carry chain, wide mux, RAM write port) in one region. Netlist of
97b7835 (59,852 flip-flops), heap placer, seed 1, placement only.

| run | regions | heap cell timeout | result |
|---|---|---|---|
| fp1 | five (engines, middle, receivers), 50,064 / 48,436 / 15,916 / 1,318 / 1,310 cells | default | `Unable to find legal placement for cell 'core.search[1].engine.u_seq.search_index_..._LUT4_Z_9'` after 10001 attempts, 5 minutes in |
| fp2 | engine halves only, x 1-62 and x 64-125 | default | the same cell, the same error |
| fp3 | the same | `--placer-heap-cell-placement-timeout 1` | the same; the log still says 10,000 attempts per cell |
| fp4 | the same | `0` (no limit) | still in the first legalisation after 50 minutes, stopped by hand |
| fp5 | five regions | `0` | the same, stopped by hand |

The failing cell is a sequencer LUT of engine 1 that Yosys shares with
engine 0 (identical logic on the same inputs), so it is pulled towards the
left half while its region is the right half. Reading the heap legaliser
(nextpnr `common/place/placer_heap.cc`, `pick_random_loc_for_cell`), a cell
whose solver position lies outside its region gets a search box that is
swapped to the gap between its position and the region, and it only reaches
its region once the radius has grown across that gap, which at 10 tries per
radius step costs more than the 10,000 tries allowed. The timeout option
seems not to take effect at this size (the printed limit stays at 10,000,
which fits an integer overflow of the cell count squared), and without a limit
the first legalisation did not end.

Fix that followed: the full-size runs go without regions again. A floorplan
would need every shared cell kept out of the regions, or a placer that
honours regions in its solver; neither was tried.
