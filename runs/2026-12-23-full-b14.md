# Full-size runs b14 and b15: the shell's second round and the core cuts

## Run b14: the shell's second round of path fixes (bbb3bac)

The shell took the fixes that b12 and b13 named at its side: the snapshot's
word select registered one-hot, a registered full flag on the response FIFO
and a reset copy of the endpoint's own (9472802), a copy of the `clk_sdram`
reset for the SDRAM pins and a settle flag per alignment group (02b5d45).
The shell was placed again around the core of A (`make shell-placement`,
13,043 cells, bbb3bac). The core is that of 0469473, without the finger
bank. `make full VARIANT=A SEEDS="1 2"` and the same for B:

| variant | seed | `clk_core` (120) | `clk_sys` (125) | `clk_sdram` (100) | `clk_finger` (80) | `rgmii_rxc` (125) |
|---|---|---|---|---|---|---|
| A | 1 | 111.37 | 144.93 | 117.97 | 136.17 | 167.56 |
| A | 2 | 99.45 | 148.19 | 113.56 | 138.62 | 165.51 |
| B | 1 | 98.61 | 141.52 | 109.93 | 134.68 | 161.71 |
| B | 2 | 98.73 | 134.37 | 117.58 | 138.08 | 164.20 |

`clk_sys` and `clk_sdram` met on every seed, `clk_sdram` with 9.9% or more
to spare where b13 B seed 2 had missed at 96.54 MHz. The LVDS group clocks
(154.73 to 176.65 MHz) met on every seed, and no seed printed a hold
violation. `flow/check_shell.py` found all 13,043 shell cells on their
sites in A and in B. A packs at 49,122 LUT cells and 34,692 flip-flops, B at
48,421 and 34,626. The worst `clk_sys` paths now run from the response
FIFO's handshake into the register bridge's target (A, 6.89 ns) and from
the soft-symbol FIFO's read into its data enables (B seed 2, 7.44 ns).

`clk_core` still misses on every seed. Its worst paths:

| seed | delay (routing) | from | to |
|---|---|---|---|
| A 1 | 8.98 ns (7.67) | detector report `source` | report stage, through the peak table |
| A 2 | 10.06 ns (8.25) | allocator `state` | report stage, through the table index and the peak table |
| B 1 | 10.14 ns (9.39) | grid `pair_page` (crossbar output) | grid block RAM read address |
| B 2 | 10.13 ns (8.14) | crossbar `tag` | a crossbar multiplier's A input |

The paths of A seed 2 and B seed 2 are the ones that 4bfaa5b and e5bce19
mend, which were not yet merged when b14 was synthesized. For A seed 1 the
report now takes the peak at its index and the next one from registers
(28e5187), and for B seed 1 the grid's read address has its own kept copy
of the pair place (007a88c).

## Run b15: the core path fixes and this round's cuts (007a88c)

b15 adds the crossbar's step and weight copies and the allocator's own peak
table (e5bce19, 0d21e4c, 4bfaa5b), the report's registered peak reads
(28e5187), the grid's own copy of the pair place (007a88c), the correlator's
carrier lanes (5ef1b95) and the finger bank's cuts, which `make full` leaves
out. The shell and its placement are those of b14.

| variant | seed | `clk_core` (120) | `clk_sys` (125) | `clk_sdram` (100) | `clk_finger` (80) | route time |
|---|---|---|---|---|---|---|
| A | 1 | 83.40 | 142.11 | 113.65 | 134.48 | 1,689 s, 67 iterations |
| A | 2 | 98.31 | 129.70 | 106.59 | 134.39 | 463 s, 73 iterations |
| B | 1 | 86.58 | 148.15 | 113.42 | 133.82 | 321 s, 50 iterations |
| B | 2 | 91.35 | 127.31 | 120.11 | 139.31 | 306 s, 71 iterations |

A packs at 46,830 LUT cells (b14 49,122) and B at 46,131 (48,421), and
every clock but `clk_core` met on every seed, with no hold violation and the
13,043 shell cells on their sites. Yet router2 needed 50 to 73 iterations
where b14 needed 31 to 44, and `clk_core` fell on three seeds. Worst paths:

| seed | delay (routing) | from | to |
|---|---|---|---|
| A 1 | 11.99 ns (10.62) | correlator `shift` | a `sum_uv` copy, through the window select and the u/v adder, 7.09 ns on one net |
| A 2 | 10.17 ns (8.75) | register bridge `target_addr` (shell) | snapshot registers' read data |
| B 1 | 11.55 ns (9.73) | detector descriptor | `count_read_seen`, through a 64-way user select |
| B 2 | 10.95 ns (9.53) | report `source` | report stage, through the effect time's adder |

The lane adders of the carrier lanes use all four inputs of every carry
cell, where the plain accumulators used two, and the longest route of A
seed 1 is inside a correlator. We suspect the carrier lanes of the extra
congestion, but b15 alone does not show it. The detector's two paths were
mended at once (e463766: the effect time registered, the count flag read
through a kept copy of the user index). The shell path of A seed 2 needs a
shell change and a new shell placement, and was left.

## Run b16: the detector's two paths (ec2baa7), and the correlator left out

b16 is b15 with e463766. To see whether the carrier lanes cost the routing
of b15, A was also built at the same commit with the correlator's merge
reverted (b16r, one commit on a scratch branch, not kept).

| build | seed | `clk_core` (120) | `clk_sys` (125) | `clk_sdram` (100) | `clk_finger` (80) | route time |
|---|---|---|---|---|---|---|
| b16 A | 1 | 101.95 | 137.10 | 112.46 | 136.86 | 406 s, 49 iterations |
| b16 A | 2 | 108.08 | 135.37 | 104.01 | 135.67 | 259 s, 37 iterations |
| b16 B | 1 | 94.59 | 138.35 | 111.38 | 134.14 | 292 s, 69 iterations |
| b16 B | 2 | 110.95 | 115.98 | 117.36 | 137.38 | 210 s, 48 iterations |
| b16r A | 1 | 111.59 | 151.47 | 119.39 | 136.56 | 244 s, 50 iterations |
| b16r A | 2 | 96.60 | 139.06 | 112.63 | 138.47 | 237 s, 50 iterations |

A packs at 46,719 LUT cells and B at 46,073, A without the carrier lanes at
49,147. The LVDS and RGMII clocks met on every seed, no seed printed a hold
violation, and the shell cells were on their sites in A and B. Without the
carrier lanes the router also needed 50 iterations and `clk_core` spread as
widely, so the runs do not blame the carrier lanes. b15's A seed 1 was the
worst draw of the spread rather than a trend. `clk_sys` missed on B seed 2,
from the soft-symbol FIFO's registered ready into its data enables with
8.05 ns of routing, the path that had the least room in b15.

| seed | clock | delay (routing) | from | to |
|---|---|---|---|---|
| A 1 | `clk_core` | 9.81 ns (8.93) | correlator `write_select` | store bank 13's data input |
| A 2 | `clk_core` | 9.26 ns (8.14) | sequencer `have_next` | `code_number` enable |
| B 1 | `clk_core` | 10.58 ns (9.46) | sequencer `have_next` | `next_start` enable |
| B 2 | `clk_core` | 9.01 ns (8.44) | alignment reader `phase` | group 0 `sample_q` enable |
| B 2 | `clk_sys` | 8.62 ns (8.05) | soft-symbol FIFO `rd_ready` | its `rd_data` enables |

Every path is again one or two LUTs between registers placed far apart, each
seed in a different unit. None of them was changed after this run. The
placement picture of A seed 1 is `runs/2026-12-23-full-b16-A-placement.png`.
