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
