# Full-size runs b9: both variants without the bank, and A with the finger bank

The shell's RTL changed after b8 (the SDRAM engine's bank-flag copies, the
registered full flags of the report and dump FIFOs and a power-on value on
the alignment reader's relock flag), which renames its cells, so the shell
was placed again first. `make shell-placement FINGER_BANK=1` (the shell
around A with its finger bank) did not finish: the static placer sat in
"Strict legalising 57740 cells" for more than 40 minutes at 96% of the LUTs
and was stopped. The same placement with the heap placer finished in 982 s
of analytic placement plus refinement and was legal, but it was not used.
The committed placement (0a32c7a, 12,714 cells) was made around A without
the bank, as before, so that one placement serves every build of this run.

Every build below is the RTL of 3657009 with the shell bound to the
placement of 0a32c7a, two seeds side by side, on a machine that was also
running a clean-clone CI, two full-length simulations and unit timing runs.

## Without the finger bank

`make full VARIANT=A BUILD=build/nobank SEEDS="1 2"` and the same for B
(static placer, router2).

| | A | B |
|---|---|---|
| TRELLIS_COMB (LUT4, carry and RAM cells) | 53,267 (64%) | 52,485 (63%) |
| TRELLIS_FF | 33,365 (40%) | 33,298 (40%) |
| DP16KD | 123 (59%) | 124 (60%) |
| MULT18X18D | 96 (62%) | 60 (38%) |

Every seed routed to the end, router2 in 235 to 302 s. `flow/check_shell.py`
found all 12,714 shell cells on their bound sites in seed 1 of each variant,
and 12,722 (global buffers included) on the same sites in the routed seed 1
of A and of B. nextpnr printed no hold/min-time violation on any seed.

| variant | seed | `clk_core` (120) | `clk_sys` (125) | `clk_sdram` (100) | `clk_finger` (80) | `lvds0` / `lvds1` (120) | `rgmii_rxc` (125) |
|---|---|---|---|---|---|---|---|
| A | 1 | 107.87 | 126.36 | 111.23 | 132.45 | 161.45 / 162.76 | 151.29 |
| A | 2 | 100.52 | 130.16 | 114.81 | 131.22 | 174.40 / 173.28 | 154.11 |
| B | 1 | 110.44 | 132.29 | 118.44 | 134.97 | 142.51 / 188.75 | 155.52 |
| B | 2 | 98.75 | 123.79 | 109.42 | 130.75 | 160.00 / 178.64 | 155.13 |

`clk_core` is higher than in any earlier run (91.74 to 98.90 MHz in b8) but
still misses 120 MHz on every seed. `clk_sys` misses on B seed 2 by 1%.
The worst path of each miss:

| seed | clock | delay (routing) | from | to |
|---|---|---|---|---|
| A 1 | `clk_core` | 9.27 ns (7.45) | correlator `diff_uv` (engine 0) | correlator accumulator `acc_re` |
| A 2 | `clk_core` | 9.95 ns (8.83) | snapshot `words_left` | capture FIFO block RAM |
| B 1 | `clk_core` | 9.05 ns (4.61) | group 1 receive buffer block RAM | alignment reader `load_stamp` |
| B 2 | `clk_core` | 10.13 ns (9.55) | core registers `filter_shift` | chip filter 6 `shift_amount` |
| B 2 | `clk_sys` | 8.08 ns (6.40) | response FIFO `read_gray_sync` | register bridge `sys_target` |

As in b8, each seed ends in a different unit, and most of each path is
routing between units placed far apart: the filter shift register fans out
to all eight chip filters, the snapshot controller's count runs into the
capture FIFO across the shell, and the correlator's operand reaches an
accumulator at the far end of its lane array. The clk_sys paths on every
seed start in the Ethernet unit's request and response hand-offs with more
than 6 ns of routing.
