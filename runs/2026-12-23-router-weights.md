# Router2's alternate weights on the capacity probes

The capacity probe of `runs/2026-12-23-bank-capacity.md` found that this
design routes at 58% of the LUT cells and not at 75%. Before taking that
limit as fixed we tried router2's `--router2-alt-weights`, the one router
option of nextpnr 0.11.1 that changes how congestion is priced.

A was built again with two and with three of its four finger units
(`make synth VARIANT=A FINGER_BANK=1 FINGER_UNITS=2` and `=3`, RTL of
0469473) and placed once each with the static placer on seed 1, the shell
bound to the placement of ae4fdb9 (`PLACE_ONLY=1 flow/pnr.sh`). Each
placement was then routed with the route step of `flow/pnr.sh`, one thread,
with and without the option.

| build | LUT cells | router2, default | router2, alternate weights |
|---|---|---|---|
| two units | 63,395 (75%) | fewest 1,712 overused wires at iteration 17, 7,586 at 33, stopped | fewest 1,959 at iteration 129, 2,402 at 148, stopped after 48 minutes |
| three units | 69,155 (82%) | not run (23,783 at best in the earlier probe) | fewest 11,944 at iteration 46, stopped by the 100-minute limit |

The alternate weights do not diverge the way the default does. The overuse
falls slowly for a hundred iterations and then hovers around 2,000 wires at
75%, so neither setting routes the two-unit build. At 82% they reach half
the earlier probe's best and are still far from a route. The limit of the
capacity probe stands, and `make full` keeps the default weights, which
route the design without the bank in about 30 iterations.

Not done: the probes ran on one seed each, and no route with the option was
tried on B.
