# Run b35: release run after the power-on content round

The top-level and finger benches now start every variable without a reset or
an initial value from random content. That found the crossbar's reset
register `grid_rst` without a power-on value, which is the one change of
this round to the netlist of the routed build: it now starts asserted, as
the correlator's reset copies do. The other mends are in the finger bank,
which these builds leave out, or in simulation checks outside synthesis. So
the core of b34 was routed again with it, on the same shell placement and
ECO, four seeds a variant, RTL of 3a8a193:

    make synth-shell
    make full VARIANT=A JOBS=4 SEEDS="1 2 3 4"
    make full VARIANT=B JOBS=4 SEEDS="1 2 3 4"
    flow/check_shell.py build/full/A/seed1.routed.json build/full/B/seed1.routed.json

The shell's synthesis printed `shell ECO: 4 cells added, 2 changed,
functions checked`, so the shell is b34's. ABC mapped the core differently
around the new initial value: the chip filters came out about 500 LUT4
smaller in B, and the packed designs hold 46,670 LUT cells in A (b34
46,764) and 45,671 in B (46,088), with 34,973 and 34,360 flip-flops.

## Results

| variant | seed | `clk_core` (120) | `clk_sys` (125) | `clk_sdram` (100) | `clk_finger` (80) | LVDS 0 / 1 (120) | `rgmii_rxc` (125) |
|---|---|---|---|---|---|---|---|
| A | 1 | 125.58 | 127.06 | 126.95 | 182.28 | 160.13 / 158.38 | 156.57 |
| A | 2 | 118.57 missed | 131.41 | 106.47 | 163.03 | 154.80 / 167.56 | 163.27 |
| A | 3 | 120.61 | 128.42 | 117.26 | 154.27 | 150.17 / 160.62 | 161.29 |
| A | 4 | 120.13 | 144.70 | 132.01 | 160.59 | 156.27 / 156.52 | 160.93 |
| B | 1 | 121.71 | 143.16 | 105.35 | 177.53 | 157.28 / 154.89 | 157.08 |
| B | 2 | 121.04 | 151.47 | 125.82 | 167.79 | 157.58 / 163.51 | 159.90 |
| B | 3 | 128.29 | 150.99 | 125.75 | 186.78 | 160.64 / 166.67 | 155.45 |
| B | 4 | 121.07 | 149.88 | 119.80 | 142.63 | 151.10 / 169.89 | 129.33 |

The sign-off printed `committed seed1 met, 2 of 3 other seeds met` for A
and `3 of 3` for B, and no seed printed a hold violation. Every seed has the
13,098 cells of the two placement files on their sites, and the routed seed
1 of A and of B hold 13,106 shell cells on the same sites. On seed 1 the
crossing check met its 71 checks with no register reached across clocks
otherwise, and the RGMII check gave 0.945 ns of receive setup margin,
0.653 ns of hold margin and 0.366 ns of transmit skew margin in both
variants, the figures of b34.

A seed 2 missed on the crossbar's drain, the path that b27 seed 4 missed
on too:

    read_idle[4] -> finished DPRAM -> saturate_high -> pair_q (LSR)
    8.43 ns, 1.22 ns logic, 7.21 ns routing (118.57 MHz)

`clk_core` keeps 0.1% to 4.6% of margin on the met seeds. The placement
picture of A seed 1 is `runs/2026-12-25-full-b35-A-placement.png`.

## Netlists and four-state

`make netlist-smoke` on this RTL's netlists (the smoke shell, patched by the
same ECO) passed `tb_link`, `tb_basic`, `tb_snapshot` and
`tb_r2_core_reset_group0` in both variants, with 14 peak reports in
`tb_basic`, four snapshot readouts in `tb_snapshot` and 35 (A) and 43 (B)
peak reports in the reset case, each equal to the model. `make four-state`
passed in A and B.

## Not run

The whole-device snapshot and `make coverage` were not run on this RTL.
