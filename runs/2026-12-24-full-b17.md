# Run b17: the router's timing-driven ripup

## Run b17 (84de940)

`make full VARIANT=A SEEDS="1 2"` and the same for B, at 84de940, without
the finger bank, on the shell placement of bbb3bac. The RTL is that of b16
but for the crossbar's shared drain-valid expression.

| variant | seed | `clk_core` (120) | `clk_sys` (125) | `clk_sdram` (100) | `clk_finger` (80) | LVDS 0 / 1 (120) | `rgmii_rxc` (125) | router2 iterations |
|---|---|---|---|---|---|---|---|---|
| A | 1 | 108.79 | 127.73 | 115.87 | 138.08 | 170.27 / 178.44 | 165.10 | 102 |
| A | 2 | 91.37 | 107.67 | 120.13 | 133.33 | 157.63 / 168.15 | 166.20 | 67 |
| B | 1 | 107.27 | 129.42 | 117.15 | 138.47 | 160.64 / 161.16 | 143.51 | 50 |
| B | 2 | 101.05 | 147.17 | 116.14 | 138.60 | 169.52 / 168.98 | 165.65 | 45 |

No seed printed a hold violation and the 13,043 shell cells were on their
sites. A packs at 46,820 LUT cells and 35,480 flip-flops, B at 45,985 and
35,229. The worst paths again differ by seed, and the worst of A seed 2 is a
single net:

    clk-to-q  0.40  0.40 Source core.regs.filter_shift_TRELLIS_FF_Q_2.Q
    routing  10.55 10.94 Net core.filter_shift[1] (64,17) -> (14,26)
                         Sink core.antenna[1].filter.shift_setting_TRELLIS_FF_Q_1.M

Fifty columns take about 3 to 4 ns on the 6-span wires, so 10.55 ns is a
detour. The clk_sys miss of the same seed is the soft-symbol FIFO's `move`
net, 7.80 ns. Router2 resolves congestion and weights critical nets while it
does, but once the overuse is gone it does not go back to a net that fails
timing.

## Run b17t: the same placements routed with `--tmg-ripup`

The four placements of b17 were routed again with nextpnr's timing-driven
ripup added (`--tmg-ripup`, the routing command of `flow/pnr.sh` otherwise
unchanged):

| variant | seed | `clk_core` (120) | `clk_sys` (125) | `clk_sdram` (100) | `clk_finger` (80) | LVDS 0 / 1 (120) | `rgmii_rxc` (125) | router2 iterations |
|---|---|---|---|---|---|---|---|---|
| A | 1 | 120.67 | 135.76 | 115.07 | 135.92 | 160.98 / 179.99 | 140.65 | 56 |
| A | 2 | 119.96 | 134.14 | 115.06 | 133.16 | 165.43 / 158.38 | 168.95 | 66 |
| B | 1 | 118.29 | 143.04 | 111.98 | 132.94 | 174.70 / 168.66 | 155.81 | 60 |
| B | 2 | 117.19 | 142.27 | 117.92 | 139.86 | 152.77 / 163.03 | 170.91 | 48 |

A seed 1 meets every clock, the first full-size build to do so. `clk_core`
rose by 10 to 29 MHz on every seed, `clk_sys` met on all four, and there is
still no hold violation. Router2 took 115 to 184 s, about the same as without
the option. The worst `clk_core` path is now the same on all four seeds, in
the shell's snapshot controller:

| seed | delay (routing) | from | to |
|---|---|---|---|
| A 1 | 8.29 ns (6.63) | snapshot `state` | `word_select`, through the capture decision and `words_next` |
| A 2 | 8.34 ns (6.68) | the same | the same |
| B 1 | 8.47 ns (6.81) | the same | the same |
| B 2 | 8.54 ns (6.88) | the same | the same |

The worst `clk_sys` paths are the soft-symbol FIFO's `move` net (5.50 and
5.88 ns of routing on two seeds, met) and the register bridge's address into
its local result.

## What followed

`flow/pnr.sh` routes every full-size build with `--tmg-ripup`. The snapshot's
word select now shifts at each push, so that only its first bit depends on
the capture decision (64e1bea). The
filter-shift net, the soft-symbol FIFO's read side and the detector's report
select were given to this round's path fixes.

Not checked here: the finger bank's congestion is not a timing matter, and
no route of the whole design with the bank was tried with the option.

## Full-length runs at 84de940

`make long VARIANT=A` and `VARIANT=B` were run again at 84de940, on the
RTL of the correlator's carrier lanes, the finger unit's pair bus, the
bank's shared queues and this round's core path copies, beside the b17
builds. The figures are those of 3c390ac:

    PASS tb_long_A A (999 s) checked 5325 frames, 80 peak reports, 0 snapshot readouts, 0 errors
    soft symbols: 1657 blocks equal to the model, 0 blocks or user entries undefined by rule, 0 blocks lost on a full FIFO
    payload 319.987 Mb/s, line 335.611 Mb/s, framing 4.88% of the symbols, widest block spacing 59.28 us
    refresh: 32 users measured, worst 16.810 ms (user 19), best 16.758 ms

    PASS tb_long_B B (1602 s) checked 8528 frames, 149 peak reports, 0 snapshot readouts, 0 errors
    soft symbols: 6163 blocks equal to the model, 0 blocks or user entries undefined by rule, 0 blocks lost on a full FIFO
    payload 639.957 Mb/s, line 671.204 Mb/s, framing 4.88% of the symbols, widest block spacing 58.34 us
    refresh: 64 users measured, worst 33.805 ms (user 1), best 33.584 ms

Two frames fewer in A and one in B than at 3c390ac; the block, report and
rate figures are the same. The whole-SDRAM runs were not repeated.
