# How much of the device routes, probed again on the present RTL

The capacity probe of `runs/2026-12-23-bank-capacity.md` was made on the RTL
of a6fe9a9. The search path and the finger units have changed a great deal
since, so we built it again on d1ff97f (whose RTL is f866392's) before
setting the size that a reworked finger bank must reach. A was built with two
and with three of its four finger units, one seed each, on the shell
placement of ca2445f, with the static placer and router2:

    make full VARIANT=A FINGER_BANK=1 FINGER_UNITS=2 SEEDS=1 BUILD=build/u2
    make full VARIANT=A FINGER_BANK=1 FINGER_UNITS=3 SEEDS=1 BUILD=build/u3

| build | LUT cells | flip-flops | EBR | multipliers |
|---|---|---|---|---|
| A without the bank (b27) | 47,099 (56%) | 35,270 (42%) | 123 | 96 |
| A with two units | 59,551 (71%) | 45,317 (54%) | 161 | 116 |
| A with three units | 64,212 (76%) | 49,348 (59%) | 176 | 126 |
| A with four units (pack at 46e0fb4) | 69,363 (82%) | not recorded | 191 | 136 |

Overused wires at the end of router2's iterations:

| build | start | fewest | then |
|---|---|---|---|
| two units, timing-driven ripup | 89,074 | 340 at iteration 39 | 7,199 at iteration 75, rising |
| two units, same placement, no ripup | | 15 at iteration 92 | 2,704 at iteration 251, rising |
| three units, timing-driven ripup | 102,025 | 14,537 at iteration 10 | 15,773 at iteration 12, rising |

Each route was stopped once its overuse had risen for many iterations. With
two units at 71% of the LUT cells router2 came within 15 wires of a route
and then lost it again. With three units at 76% it never came near. So the
limit found in the earlier probe stands on the present RTL: the whole design
with its bank must come down to about 59,000 LUT cells in A, some 10,400
below its pack with four units. The row of 11,000 LUT4 for the bank gives
about that figure, and `doc/finger_rework.rst` plans the bank to it.

Both make runs ended when the three-unit route was stopped, so the two-unit
route without ripup was run from the same placement with the `route` line of
`flow/pnr.sh` minus `--tmg-ripup`, not through `make full`. B was not probed.
