# Full-size place and route with the shell bound, A and B routed on four seeds

Both variants were placed and routed at full size with `make full VARIANT=A`
and `make full VARIANT=B` (`SEEDS="1 2 3 4"`, four seeds side by side per
variant): the static placer with every shell cell bound to
`constraints/shell.place`, `flow/placed_timing.py` on the placement, then
router2 with the clock plan's constraints (`flow/route_clocks.py`). The full
netlist has no finger bank (`FINGER_BANK=0`, see the README); the shell has
the finger bank's soft-symbol blocks in its Ethernet unit.

## Run b6: RTL of 023249d, shell placement of bfd5db1

The shell placement was made at 52fa118 (`make shell-placement`, 12,637
cells). 023249d adds only core changes (the detector's two-stage list and
the correlator's slot starts), so the shell's cells kept their names.

Utilisation, the same on every seed of a variant (nextpnr's report):

| | A | B |
|---|---|---|
| TRELLIS_COMB (LUT4, carry and RAM cells) | 53,117 (63%) | 52,993 (63%) |
| TRELLIS_FF | 33,156 (39%) | 33,089 (39%) |
| DP16KD | 123 (59%) | 124 (60%) |
| MULT18X18D | 96 (61%) | 60 (38%) |
| TRELLIS_IO | 90 | 90 |
| EHXPLLL | 2 | 2 |

Every seed routed to the end. Router2 took 56 to 171 iterations and 105 to
227 s, the static placer's annealing 143 to 213 s, and each variant's
`make full` about 18 minutes of wall time with the two variants side by
side. `flow/check_shell.py` found all 12,637 shell cells on their bound
sites in the placed seed 1 of each variant, and comparing the routed seed 1
of A with the routed seed 1 of B it found 12,645 shell cells on the same
sites in both (the shell's cells and the eight global clock buffers, which
the comparison of two netlists adds).

Routed Fmax from `flow/timing_report.py` (goal in brackets). nextpnr printed
no hold/min-time violation on any seed; it prints that section only when it
finds a violation.

| variant | seed | `clk_core` (120) | `clk_sys` (125) | `clk_sdram` (100) | `clk_finger` (80) | `lvds0` / `lvds1` (120) | `rgmii_rxc` (125) |
|---|---|---|---|---|---|---|---|
| A | 1 | 95.21 | 113.86 | 112.79 | 149.63 | 162.05 / 167.56 | 139.78 |
| A | 2 | 88.91 | 120.09 | 121.08 | 151.98 | 164.20 / 167.20 | 157.04 |
| A | 3 | 67.87 | 96.68 | 123.29 | 144.09 | 172.29 / 174.34 | 156.23 |
| A | 4 | 86.55 | 104.73 | 121.45 | 153.28 | 162.23 / 167.56 | 152.11 |
| B | 1 | 101.06 | 126.21 | 121.54 | 161.16 | 170.04 / 166.03 | 147.69 |
| B | 2 | 75.15 | 107.64 | 123.38 | 132.49 | 160.49 / 159.44 | 143.16 |
| B | 3 | 90.06 | 82.84 | 123.67 | 155.18 | 169.69 / 167.08 | 162.28 |
| B | 4 | 80.29 | 116.18 | 128.72 | 161.58 | 164.85 / 173.79 | 158.88 |

`clk_sdram`, `clk_finger` and the three receive clocks met on every seed.
`clk_sys` met on B seed 1 only, and `clk_core` on no seed.

### Causes, from the critical path of each seed

- `clk_sys`, every seed: the five-way select of the transmit sources
  (responses, reports, dumps, snapshot, soft-symbol blocks) in `mac_tx`. A
  source FIFO's valid went through the select on `grant` into the payload
  state's abort and word-load decisions and from there to the word
  register's clock enable and reset, 7.2 ns of routing in 8.78 ns on A
  seed 1. The fifth source came with the soft-symbol blocks.
- `clk_core`, A seeds 3 and 4, B seeds 2 and 4: the core reset. On A seed 4
  one net of 10.66 ns took `rst_core_unit[3]` from the clock block at
  (10,21) to engine 1's correlator store enables at (100,45); on A seed 3 it
  reached the correlator's chip stages (14.05 ns of routing), and on B
  seeds 2 and 4 `rst_core` reached the alignment reader's 96 sample
  registers (12.6 and 11.8 ns).
- `clk_core`, A seed 1: the alignment buffer's EBR output (4.10 ns
  clock-to-out without the output register) through the reader's stamp
  compare.
- `clk_core`, A seed 2: the sequencer's commit and start decisions into its
  boundary and candidate registers, one net of 5.34 ns across the engine.
- `clk_core`, B seed 1: the allocator's state into its target and delay
  registers (4.37 ns on one net), and B seed 3 a crossbar tag register into
  a multiplier's operand select (6.26 ns on one net).

### Fixes that followed (26ad5dc)

- `mac_tx` takes the granted source's valid and word from registers filled
  every cycle. A word is taken at lane 0 and the source shows its next
  word a cycle later, so the copy is current at the next lane 0.
- The correlator's reset passes two registers in its engine, and each
  alignment reader group's output registers take a registered copy of the
  core reset. Both start set, so they hold from configuration, and neither
  moves a result (the phase counter keeps the reader's outputs nine cycles
  from a release; the sequencer cannot start a job within two cycles of
  its own release).

The alignment buffer's EBR output, the sequencer's decisions, the allocator
and the crossbar tag were left for later runs.

## Run b7: RTL of 26ad5dc, shell placement of af71535

`make shell-placement` at 26ad5dc placed 12,699 shell cells, and both
variants were run again on four seeds each, as in b6. Every seed routed to
the end (router2: 29 to 67 iterations, 84 to 181 s). `flow/check_shell.py`
found the 12,699 shell cells on their bound sites in the placed seed 1 of A
and of B, and 12,707 shell cells (with the eight global buffers) on the same
sites in the routed seed 1 of A and the routed seed 1 of B. nextpnr printed
no hold/min-time violation on any seed.

| | A | B |
|---|---|---|
| TRELLIS_COMB | 53,311 (64%) | 52,439 (63%) |
| TRELLIS_FF | 33,195 (40%) | 33,128 (40%) |
| DP16KD | 123 | 124 |
| MULT18X18D | 96 | 60 |

| variant | seed | `clk_core` (120) | `clk_sys` (125) | `clk_sdram` (100) | `clk_finger` (80) | `lvds0` / `lvds1` (120) | `rgmii_rxc` (125) |
|---|---|---|---|---|---|---|---|
| A | 1 | 92.69 | 118.29 | 108.96 | 147.41 | 128.44 / 151.98 | 156.45 |
| A | 2 | 92.35 | 113.38 | 111.82 | 150.69 | 156.13 / 159.69 | 153.78 |
| A | 3 | 97.07 | 119.18 | 111.33 | 135.43 | 147.10 / 162.52 | 161.34 |
| A | 4 | 97.81 | 120.37 | 110.63 | 144.74 | 154.44 / 179.73 | 165.89 |
| B | 1 | 87.57 | 120.88 | 113.77 | 145.86 | 153.85 / 170.21 | 159.95 |
| B | 2 | 91.51 | 100.73 | 110.45 | 155.71 | 150.51 / 182.98 | 158.13 |
| B | 3 | 98.05 | 116.35 | 108.44 | 148.26 | 158.73 / 190.08 | 163.91 |
| B | 4 | 87.47 | 126.15 | 109.58 | 151.72 | 155.01 / 146.76 | 169.26 |

Against b6 the worst `clk_core` of the four seeds rose from 67.87 to 92.35
MHz in A and from 75.15 to 87.47 MHz in B, and the worst `clk_sys` from
96.68 to 113.38 MHz in A and from 82.84 to 100.73 MHz in B. `clk_sys` met on
B seed 4; `clk_core` met on no seed. The placement picture of A seed 1 is
`runs/2026-12-22-full-routed-A-placement.png` (engine 0 red, engine 1 blue,
chip filters and sample buffers orange, detector purple, register block
grey, Ethernet green, receivers cyan).

### Causes left, from the critical path of each seed

- `clk_sys`, six seeds of eight: the sys reset into the Ethernet unit's link
  counter enables through the endpoint's answer hold logic (3.7 to 4.1 ns on
  one net). On the other two, a transmitter state into the clock enables of
  the soft-symbol and snapshot readout FIFOs' output registers (the FIFO's
  `move`, 3.3 and 4.6 ns).
- `clk_core`: in the shell, the core reset into the snapshot controller's
  sample hold enables (A seed 4, B seed 1) and the capture FIFO's write
  address into its EBR (A seed 3, B seed 3); in the core, a chip filter's
  delay line (A seed 1), `rst_core_unit[1]` into a chip filter (A seed 2,
  6.57 ns on one net), and the sequencer's candidate search after a job
  start (B seeds 2 and 4).

None of these was changed in this round. Each is a register stage or a
local reset copy of the kind that fixed the b6 paths, and the shell ones
need `make shell-placement` again.

## Run b8: RTL of 1e44a60, shell placement of 52180d4

The fourth timing round (`runs/2026-12-22-timing-round4.md`) renamed shell
cells, so the shell was placed again (`make shell-placement`, 12,708 cells)
before `make full VARIANT=A SEEDS="1 2"` and the same for B, two seeds per
variant because the machine was shared with unit runs. Both routed to the
end on both seeds, `flow/check_shell.py` found all 12,708 shell cells on
their bound sites in seed 1 of each variant, and nextpnr printed no
hold/min-time violation. A took 53,336 LUT4-type cells, 33,328 flip-flops,
123 EBR and 96 multipliers, B 52,540, 33,261, 124 and 60. Router2 took about
430 to 460 s per seed.

| variant | seed | `clk_core` (120) | `clk_sys` (125) | `clk_sdram` (100) | `clk_finger` (80) | `lvds0` / `lvds1` (120) | `rgmii_rxc` (125) |
|---|---|---|---|---|---|---|---|
| A | 1 | 98.90 | 125.94 | 101.75 | 142.09 | 153.05 / 161.32 | 152.93 |
| A | 2 | 97.30 | 121.02 | 113.07 | 156.94 | 155.62 / 163.64 | 160.26 |
| B | 1 | 95.29 | 140.96 | 100.48 | 147.54 | 151.61 / 163.93 | 152.02 |
| B | 2 | 91.74 | 137.38 | 102.64 | 149.77 | 155.16 / 169.78 | 161.52 |

`clk_sys` now meets 125 MHz on three seeds of four, against one of eight in
b7. The sys reset no longer reaches the link counter, and the transmitter's
takes no longer gate the FIFOs' output enables. The one miss, A seed 2, is
the soft-symbol FIFO's synchronized write pointer into the transmitter's
pause flag, 1.50 ns of logic and 6.77 ns of routing, so a register across
the die rather than deep logic.

`clk_core` did not move: 91.74 to 98.90 MHz against 92.35 to 98.05 in b7.
The paths that the round mended are gone, and each seed now ends somewhere
else: the alignment reader's settle count into its group pass flags (A seed
1), the crossbar's beam tag into a multiplier operand (A seed 2), the
detector's report source into its peak table (B seed 1) and the detector's
descriptor into its read counter (B seed 2). With every seed on a different
unit's path, the clock is limited by the spread of a 63% full device rather
than one structure, which is the fourth round of fixes that raised no seed
above 99 MHz. `clk_sdram` lost margin (100.48 to 113.07 MHz against 112.79 to
128.72 in b6) but meets on every seed.
