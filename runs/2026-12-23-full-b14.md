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
