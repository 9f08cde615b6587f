# Full-size run b12: the shell and core path fixes, without the finger bank

Runs b10 and b11 ended `clk_core` and `clk_sys` in a different place on
every seed. This run puts in the fixes of all the named paths: the shell's
registered FIFO empty flags, local `clk_sys` reset copies, the receive
buffer's read stage and the capture FIFO's push flags
(`runs/2026-12-23-shell-paths.md`), and the core's kept register copies of
each engine and chip filter, the registered steering copy and the
allocator's registered free slot (00dad55, aaee453, df7238f). The shell was
placed again around the core of A at ac2857d (`make shell-placement`,
13,034 cells, ae4fdb9), and both variants were built with `make full
VARIANT=A SEEDS="1 2"` and the same for B, on ae4fdb9 without the bank.

Every seed routed, in 193 to 274 s of router2. `flow/check_shell.py` found
all 13,034 shell cells on their bound sites in seed 1 of each variant, and
the 13,042 shell cells with the global buffers on the same sites in the
routed seed 1 of A and of B. nextpnr printed no hold/min-time violation.
A packs at 49,129 LUT cells and 33,972 flip-flops, B at 48,957 and 33,906.

| variant | seed | `clk_core` (120) | `clk_sys` (125) | `clk_sdram` (100) | `clk_finger` (80) | `lvds0` / `lvds1` (120) | `rgmii_rxc` (125) |
|---|---|---|---|---|---|---|---|
| A | 1 | 116.81 | 135.19 | 110.52 | 151.35 | 164.39 / 172.65 | 155.13 |
| A | 2 | 90.23 | 130.48 | 116.93 | 137.25 | 163.56 / 176.46 | 155.88 |
| B | 1 | 106.09 | 130.75 | 112.97 | 139.30 | 162.52 / 149.28 | 158.78 |
| B | 2 | 104.12 | 118.09 | 118.02 | 151.26 | 174.67 / 155.30 | 161.89 |

`clk_sys` met on three seeds of four (b11: one of four) and `clk_core`
reached 116.81 MHz on A seed 1, the best of any routed build, but it still
misses on every seed. The paths of b10 and b11 are gone. The worst of each
seed now:

| seed | clock | delay (routing) | from | to |
|---|---|---|---|---|
| A 1 | `clk_core` | 8.56 ns (7.25) | detector report `source` | report slice `out_data` |
| A 2 | `clk_core` | 11.08 ns (10.33) | shell `rst_core_unit` | detector `profile_write` |
| B 1 | `clk_core` | 9.43 ns (8.31) | snapshot `words_left` | capture FIFO block RAM (data, through the word select) |
| B 2 | `clk_core` | 9.60 ns (8.01) | correlator `sum_uv` copy | lane accumulator `acc_re` |
| A 1 | `clk_sys` (met) | 7.40 ns (5.74) | response FIFO `read_gray_sync` | `commit_gray` |
| B 2 | `clk_sys` | 8.47 ns (6.74) | Ethernet `rst_receive` copy | request FIFO `empty_q` |

Each is routing between cells placed far apart. The core reset of A seed 2
reaches the detector straight from the shell, where the detector has no
local copy. The capture FIFO's push flags took `words_left` out of its write
enable, but the snapshot's 6:1 word select still decodes it in one LUT that
drives all 32 data bits of the FIFO's block RAM. The response FIFO has no
registered full flag. None of these was changed after this run. The
placement picture of A seed 1 is `runs/2026-12-23-full-b12-A-placement.png`.

## Run b13: the core path fixes of b12 (3880559)

3b5c56f gives the detector its own registered reset copy, e915684 registers
the detector's report stream at its source and b551cb0 gives the
correlator's operands four kept copies per slot instead of two. The shell
and its placement are those of b12. `make full VARIANT=A SEEDS="1 2"` and
the same for B. Every seed routed in 245 to 384 s, the shell cells were on
their sites (13,034 per seed, 13,042 with the global buffers the same in A
and B) and there was no hold violation. A packs at 49,124 LUT cells and
34,681 flip-flops, B at 48,423 and 34,615.

| variant | seed | `clk_core` (120) | `clk_sys` (125) | `clk_sdram` (100) | `clk_finger` (80) | `rgmii_rxc` (125) |
|---|---|---|---|---|---|---|
| A | 1 | 110.28 | 142.21 | 102.91 | 145.22 | 158.00 |
| A | 2 | 108.32 | 140.39 | 116.44 | 146.01 | 150.56 |
| B | 1 | 108.77 | 127.16 | 108.44 | 151.45 | 141.90 |
| B | 2 | 94.69 | 140.35 | 96.54 | 145.16 | 153.02 |

The LVDS group clocks met on every seed. `clk_sys` met on all four seeds.
`clk_core` rose on three seeds and fell on A seed 1 (116.81 in b12), and it
still misses everywhere. `clk_sdram` missed for the first time, on B seed 2,
where the `clk_sdram` reset synchronizer in the clock block reaches the
`sdram_we_n` output register with 9.68 ns of routing. Both are shell cells
on bound sites, and the same net met in b12, so the detour comes from the
congestion around it. Worst paths:

| seed | clock | delay (routing) | from | to |
|---|---|---|---|---|
| A 1 | `clk_core` | 9.07 ns (8.45) | crossbar `tag` | a crossbar multiplier |
| A 2 | `clk_core` | 9.23 ns (8.80) | crossbar `weight` | a crossbar multiplier |
| B 1 | `clk_core` | 9.19 ns (8.08) | alignment reader `settle_count` | group 1 `sample_q` |
| B 2 | `clk_core` | 10.56 ns (8.85) | allocator `state` | detector `report_stage` |
| B 2 | `clk_sdram` | 10.36 ns (9.68) | `clk_sdram` reset synchronizer | `sdram_we_n` I/O register |
| B 1 | `clk_sys` (met) | 7.86 ns (6.57) | response FIFO reset handshake | `commit_gray` |

The detector's new report stage moved its path inside the unit, where the
allocator's table index reaches it, as the detector timed alone showed
(156.64 MHz on one seed). A second batch of shell fixes (the snapshot's
word select one-hot, a registered full flag on the response FIFO and a
reset copy of the endpoint's own) was written but not through its checks in
time, so it is not in this run or in the repository.
