# Run b36: release run with the buffer fill before the lock report

A group that locked again after a clock loss, a frame loss, a reset or a
slip still had its alignment buffer full of entries from before, and the
reader judges an entry by its stamp and the pointer distance only. An old
entry whose stamp equalled the expected one was therefore passed as the
group's sample. That happens after an outage of one stamp period (about
79.8 ms), or when the front end restarts its count during the loss so that
the new stamps run through the old ones. The receiver now reports its lock
to `clk_core` only once it has written all 64 entries since the lock
(2f1d785), which puts 6.4 us into every lock and rejoin. The shell unit test
`clock_stop` showed the rejoin 179.1 us after the clock's return before the
change and 184.0 us after it.

The change is a seven-bit count per group on the group clock. It went in as
an extension of the ECO on the placed shell, 17 cells per group on tiles
that the shell leaves free beside each lock synchronizer (X10/Y37 and
X116/Y33), so the shell was not placed again. The core is b35's. RTL of
2f1d785:

    make synth-shell
    make full VARIANT=A JOBS=4 SEEDS="1 2 3 4"
    make full VARIANT=B JOBS=4 SEEDS="1 2 3 4"
    flow/check_shell.py build/full/A/seed1.routed.json build/full/B/seed1.routed.json

The shell's synthesis printed `shell ECO: 38 cells added, 4 changed,
functions checked`. The packed designs hold 46,690 LUT cells in A (b35
46,670) and 45,691 in B (45,671), with 34,987 and 34,374 flip-flops (14
more each).

## Results

| variant | seed | `clk_core` (120) | `clk_sys` (125) | `clk_sdram` (100) | `clk_finger` (80) | LVDS 0 / 1 (120) | `rgmii_rxc` (125) |
|---|---|---|---|---|---|---|---|
| A | 1 | 122.53 | 134.43 | 130.99 | 164.72 | 156.67 / 149.08 | 166.58 |
| A | 2 | 117.76 missed | 138.35 | 119.33 | 164.72 | 136.02 / 175.87 | 167.50 |
| A | 3 | 124.77 | 135.43 | 120.34 | 160.75 | 159.72 / 170.82 | 159.31 |
| A | 4 | 122.76 | 144.40 | 125.50 | 179.47 | 148.99 / 154.04 | 173.88 |
| B | 1 | 123.18 | 151.42 | 119.16 | 166.81 | 143.76 / 168.72 | 158.68 |
| B | 2 | 122.64 | 150.58 | 129.10 | 175.28 | 147.12 / 167.56 | 168.98 |
| B | 3 | 119.27 missed | 147.75 | 128.62 | 161.94 | 146.65 / 168.72 | 159.41 |
| B | 4 | 122.32 | 153.63 | 125.85 | 172.15 | 150.26 / 168.44 | 162.23 |

The sign-off printed `committed seed1 met, 2 of 3 other seeds met` for A
and for B, and no seed printed a hold violation. Every seed has the 13,132
cells of the two placement files on their sites, and the routed seed 1 of A
and of B hold 13,140 shell cells on the same sites. On seed 1 the crossing
check met its 71 checks with no register reached across clocks otherwise
(the lock synchronizers now take the count's top bit, latest 1.02 ns and
0.91 ns against 8.33), and the RGMII check gave the margins of b35 (0.945,
0.653 and 0.366 ns). Both group clocks, which the counts run on, kept at
least 136 MHz on every seed.

The two misses are core paths with about 7 ns of routing, as in b34 and
b35:

    A seed 2: antenna[1].filter shift_first -> shifter LUTs, 8.49 ns (1.43 ns logic, 7.06 ns routing)
    B seed 3: regs copy_busy_q -> read_pending, 8.38 ns (1.31 ns logic, 7.08 ns routing)

`clk_core` keeps 1.9% to 4.0% of margin on the met seeds. The placement
picture of A seed 1 is `runs/2026-12-26-full-b36-A-placement.png`.

## Netlists, four-state and cases

`make netlist-smoke` on this RTL's netlists (the smoke shell, patched by the
same ECO) passed `tb_link`, `tb_basic`, `tb_snapshot` and
`tb_r2_core_reset_group0` in both variants, with 14 peak reports in
`tb_basic`, four snapshot readouts in `tb_snapshot` and 35 (A) and 43 (B)
peak reports in the reset case, each equal to the model. `make four-state`
passed in A and B.

`tb_rejoin_stale` was run on the same netlists too, with its watchdog
raised to 5 ms for the run. The checker failed it on snapshot frames 87
onwards, where the netlist sends zeros for group 0 and the checker's netlist
comparison, which takes the driven samples because a netlist logs no
strobes, expects samples: that comparison does not model a group that is
blanked until it rejoins. Every frame that the netlist sent was compared with
the RTL run of the same case instead, whose strobes and capture the checker
passed. The 469 frames of each variant left at the same times with the same
bytes, but for the last, the `STICKY` read, in which the RTL has bit 10 set
from its finger bank, which the netlist leaves out.

The 6.4 us fill moved the relock after the count restart in
`tb_retime_code_load`, and with it the commit after `RETIME` to a later
boundary, so the case ran out of stimulus 0.12 ms before its script ended
(`.ci/run` on a clean clone of f46240c: 71 of 75 cases, the four
`tb_retime_code_load` runs failing with `stimulus exhausted`). It now has
43,500 samples. Run on the finger unit from before 9909fd1, the backward case
in B and the forward case in A and B still stop on the pilot-sum check, but
the backward case in A passes at seed 6, at seeds 1 to 13 and at six
`RETIME` times from 6.4 us earlier to 12.8 us later. That gap is listed in
the README.

`make long` on the RTL of 2f1d785 (testbench of e7cfda7): A 320.005 Mb/s
over its 25.342 ms window (1,657 blocks equal to the model, worst refresh
16.81 ms), B 640.007 Mb/s (6,163 blocks, 33.81 ms). `.ci/run` on a clean
clone of e7cfda7 passed 75 of 75 case runs and 4 of 4 planted bugs in
17 minutes 43 seconds.

## Not run

The whole-device snapshot through the design, `make coverage` and
`make units` were not run on this RTL.
