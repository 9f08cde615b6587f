# Runs b32 to b34: the lock fix as a shell ECO, and the repairs' release run

Seven faults of the RTL were mended in one round: the sequencer after a
`RETIME` that moves `sample_time` back, the correlator check at a core reset
on a pass's first chip, the last grid before an engine goes idle behind a
dump, three faults of the finger bank, and the lock of a group whose clock is
missing at a core reset. Only the last one is in the shell (`lvds_rx`), and
a new shell placement had lost `clk_core` in A twice before
(`runs/2026-12-25-full-b31.md`). So it went in as a netlist ECO on the
placed shell, and the core's mends in the usual way. Every run is a whole
design without the finger bank, four seeds a variant:

    make full VARIANT=A JOBS=4 SEEDS="1 2 3 4"
    make full VARIANT=B JOBS=4 SEEDS="1 2 3 4"

## The ECO

Synthesized from the mended RTL, the shell kept 9,559 of its 12,260 cell
names: 2,701 names were gone and 2,829 new, 2,170 of them LUTs, mostly of
the Ethernet unit and the snapshot engine, which the change does not touch.
Synthesized from the placed RTL (the ECO's diff undone on a copy), the shell
has the 12,260 names and connections of the placed netlist exactly.
`flow/shell_eco.py` then adds, per group, `edge_seen`'s flip-flop and LUT and
gives the LUT in front of `locked` its new input, and checks the functions
over every input. `constraints/shell_eco.place` puts the two new cells of a
group in the free half of the slice that holds its `locked` flip-flop. The
binding logged `12960 cells bound, 138 already at their sites`, the 13,094
cells of the placement and the four new ones. A place-only run of A on it
was legal.

## Results

| run | RTL | A seeds met | B seeds met | `clk_core` A / B, MHz | sign-off |
|---|---|---|---|---|---|
| b32 | f425291 (ECO shell, core of b31) | 4 of 4 | 3 of 4 | 120.15 to 121.83 / 118.82 to 122.19 | met in A (B ran with the new rule too: met) |
| b33 | 4743c5b (and the core's mends) | 2 of 4 | not run | 110.16 to 122.34 | A failed: committed seed missed |
| b34 | c2900ed (and the two-step index copy) | 3 of 4 | 2 of 4 | 118.88 to 123.79 / 118.95 to 126.36 | met in A and B |

b33 A seed 1 missed at 119.01 MHz on the allocator's user index into
`table_read_valid`, 8.40 ns with 7.28 ns of routing: the single index copy
sat halfway between the user descriptor and the valid bits' select. c2900ed
copies the index in two steps, which the descriptor's hold of thousands of
cycles allows. b33 seed 2 missed at 110.16 MHz on the allocator's
`target_delay`. The finger bank's mend of 3916a14 and the ECO script's
change of 4320a51 came after b34. The bank is not in these builds, and the
patched release shell of 4320a51 is the same JSON as b34's.

b34 in full, the release run:

| variant | seed | `clk_core` (120) | `clk_sys` (125) | `clk_sdram` (100) | `clk_finger` (80) | LVDS 0 / 1 (120) | `rgmii_rxc` (125) |
|---|---|---|---|---|---|---|---|
| A | 1 | 123.79 | 151.08 | 109.27 | 172.65 | 143.18 / 144.78 | 163.77 |
| A | 2 | 121.08 | 148.77 | 121.57 | 172.32 | 141.80 / 171.26 | 170.24 |
| A | 3 | 121.83 | 133.19 | 118.79 | 178.19 | 151.79 / 153.85 | 170.13 |
| A | 4 | 118.88 missed | 151.38 | 118.19 | 174.46 | 151.56 / 174.03 | 163.72 |
| B | 1 | 122.58 | 143.29 | 131.46 | 165.62 | 168.52 / 157.65 | 160.41 |
| B | 2 | 119.36 missed | 122.73 missed | 126.09 | 172.15 | 150.76 / 157.08 | 170.04 |
| B | 3 | 126.36 | 133.65 | 123.89 | 163.77 | 159.24 / 167.56 | 171.38 |
| B | 4 | 118.95 missed | 146.63 | 120.86 | 167.53 | 152.91 / 170.88 | 163.13 |

No seed printed a hold violation. The sign-off printed `committed seed1
met, 2 of 3 other seeds met` for A and `1 of 3` for B. The routed seed 1 of
A and of B hold the 13,098 cells of the two placement files on their sites,
and 13,106 shell cells with the global buffers on the same sites in A and B
(`flow/check_shell.py` on the two routed netlists). On seed 1 the crossing
check met all 71 of its checks with no register reached across clocks
otherwise, and the RGMII check gave a receive setup margin of 0.945 ns, a
hold margin of 0.653 ns and a transmit skew margin of 0.366 ns in both
variants. Routed, A takes 46,764 LUT cells and 34,975 flip-flops, B 46,088
and 34,362.

The misses, each on a different path with about 7 ns of routing:

| seed | path | logic / routing |
|---|---|---|
| A 4 | correlator `diff_uv` into a lane accumulator, engine 1 | 1.43 / 6.99 ns |
| B 2 | sequencer `candidate` into `next_code`, engine 0 | 1.50 / 6.88 ns |
| B 2 `clk_sys` | register bridge `reg_addr` into `request_bits` | 1.29 / 6.85 ns |
| B 4 | dump FIFO handshake `ready_q` into the dump slice's enable | 1.12 / 7.29 ns |

The met seeds' worst `clk_core` paths are of the same kind: the snapshot's
`word_select` into its capture FIFO (A 1, A 3), the core reset copy into a
sequencer (A 2, B 3).

![placement of b34 A seed 1](2026-12-25-full-b34-A-placement.png)

## Release checks on the same RTL

`make netlist-smoke` on the netlists of c2900ed, whose shell is the patched
one (synthesized again with the 1,250-cycle PHY reset, and patched by the
same script): `tb_link`, `tb_basic` and `tb_snapshot` pass in A and B, and
so does `tb_r2_core_reset_group0` (35 peak reports and 643 frames in A, 43
and 267 in B, 565 s and 543 s of simulation), the case that failed on the
RTL before the lock fix. Its first netlist runs stopped at the netlist
watchdog of 2 ms, shorter than the case's 4.1 ms, and the case now sets 6 ms.
The netlist runs leave out the COMMIT and hand-off latency checks, whose
signals a netlist does not keep. `make four-state` passes in A and B at
f2ac10c. `make long` at f2ac10c repeats its figures: in A 1,657 blocks
equal to the model, 320.011 Mb/s at 4.88% framing, worst refresh 16.81 ms,
and in B 6,163 blocks, 640.007 Mb/s at 4.88%, worst refresh 33.81 ms. The
finger unit of B with this round's three mends and the record epoch meets
its 107 MHz alone on three seeds of three (114.67, 120.16 and 121.51 MHz,
5,475 LUT cells, `make ooc UNIT=finger_unit VARIANT=B` at d0b731c); A's was
not timed.
All 69 top-level case runs pass at 3916a14 and on a clean clone of f2ac10c
(`.ci/run`, 16 minutes 11 seconds, 4 of 4 planted bugs).

## Not run

`make release` as one target, which would route both variants again one
after the other; its steps were run apart (both `make full` runs above and
the shell comparison). The four seeds of b34 were not repeated on 3916a14.
