# SDRAM controller, core registers and the report and dump FIFOs timed alone

Three units missed their out-of-context goals or had a known path left over
from the fourth round: the SDRAM snapshot controller on `clk_sdram` (133 MHz),
the core registers (160 MHz in both variants) and the write sides of the
Ethernet unit's report and dump FIFOs. Each was run with

    make ooc UNIT=<module> VARIANT=<v> OOC_TARGET=<goal> JOBS=4

on seeds 1 to 4, before and after its fix. "Before" is the RTL of 5170bdd,
which has the same SDRAM, register and FIFO sources as 1e44a60. No seed of
any run printed a hold violation.

## SDRAM snapshot controller

At 5170bdd `sdram_snapshot` gave the same figures as in the fourth round, and
every miss was inside `sdram_engine`:

    seed 2  8.11 ns  engine.address[10] -> engine.header_step        123.37 MHz
    seed 4  7.90 ns  engine.address[9]  -> engine.activate_free      126.65 MHz

The command decision read `bank_open`, `activate_free` and `column_free` of
the bank in use and of the next one through a multiplexer on the address
bits (`bank`, and `next_bank` as an adder), eleven levels deep in all. After
the decision the path went on through the block counts (`block_final`,
`final_word`) into `header_step`, or through the last-column compare
`column == 511` into the auto-precharge update of the bank flags.

We keep five copies (`current_open`, `current_activate_free`,
`current_column_free`, `next_open`, `next_activate_free`), a `column_last`
flag that stands for `column == 511`, and a `header_due` flag that stands
for `block_final && !final_word`. The decision now reads flops only. A first
try loaded the copies from the whole next state of the four banks, selected
by the bank that the address would hold. That only moved the multiplexer
behind the decision:

    seed 4  8.00 ns  engine.mode -> engine.current_activate_free     124.98 MHz

The copies are now loaded case by case. In an ordinary cycle each copy
follows the decision for its own bank. At a bank step the current copies
take the next bank's, and the next copies take the bank after it from
registers. At a stream restart they take banks 0 and 1. No activate and no
column access can share a cycle with a bank step or a restart, and a
precharge of all banks never shares one with a bank step, which keeps each
case to a few terms. The unit bench checks in every cycle that each copy
equals the flag or timer that it stands for, that `column_last` equals
`column == 511` and that `header_due` equals `block_final && !final_word`
during a readout. Three planted faults were each caught by these checks: a
copy that missed an activate (`copy of bank 0 differs from its flags`, one
cycle before the SDRAM model's tRCD error), a last-column flag one word early
(`last-column flag differs from the address`), and a header flag that ignored
the final word. The last fired only after the short test gained a readout of
exactly three frames (128 samples), the one case in which a readout's last
word ends a frame, and there the stray header also showed in the next
readout (`frame 0 header word 0 is 0x30000003`).

The schedule of commands is the same as before. `make unit-sdram` measures
the same write rate, 3.138 Gb/s over 133 refresh intervals with the longest
refresh gap 7.54 us, so `make long VARIANT=sdram` was not run again.

| RTL | `clk_sdram` seeds 1 to 4 (MHz) | `clk_core` | `clk_sys` | nextpnr LUT / FF / EBR |
|---|---|---|---|---|
| 5170bdd | 129.65, 123.37, 133.26, 126.65 | 186.64, 182.52, 186.46, 172.59 | 195.31, 193.31, 197.01, 195.69 | 1,609 / 1,093 / 2 |
| copies from the whole next state | 141.22, 146.61, 127.45, 124.98 | 181.59, 193.99, 178.00, 167.93 | 195.43, 194.89, 195.69, 194.59 | 1,631 / 1,096 / 2 |
| 08de2ff | 144.43, 149.95, 147.58, 144.36 | 172.44, 183.52, 181.75, 188.68 | 194.10, 194.02, 192.05, 197.08 | 1,621 / 1,096 / 2 |

nextpnr aims every clock at 133 MHz in these runs, because the target takes
one frequency. The `clk_core` goal is 160 MHz and the `clk_sys` goal 167 MHz,
and every seed meets both. After the fix the worst paths are spread over
the engine: `bank_open` through the refresh decision into `dq_drive`
(seed 4, 6.93 ns), `address` into `precharge_wait` (seed 2), and
`bank_to_bank_free` through `do_write` into the capture FIFO's read side
(seed 1).

## Core registers

At 5170bdd `core_regs` reached 143.76 to 146.58 MHz in A and 135.65 to
142.37 MHz in B. The A figures are above the 130.6 to 133.1 MHz of
`runs/2026-12-22-register-rules.md`. That run predates c12da01, which banked
the user answer's flags, and the RTL in between was not timed here. Every seed of both variants ended at the steering mirror:

    A seed 4  6.96 ns  steer_mirror DOA3 -> reg_rdata   (4.10 ns clock-to-out)
    B seed 1  7.37 ns  steer_mirror DOA4 -> reg_rdata   (through the address decode)

The mirror was inferred as a DP16KD without its output register, so 4.1 ns
of the 6.25 ns went to the block RAM, and the rest crossed the answer
multiplexer, whose selects came from 16-bit compares of the registered
address. The user answer's bank and field select sat in the same cycle.

The mirror is now an `ebr_sdp` (output register, 0.7 ns) read from the
address as it arrives, so its word is there a cycle after the request as
before. The direct registers are decoded into one flag each while the
request is registered, and the read value is an AND-OR of those flags. The
user entry is addressed from the incoming address too, which frees a cycle
for the bank and field select without making the answer later. Every answer
keeps its latency: 2 cycles for a direct register, 3 for a steering entry
and 4 for a user entry, counted from the request's cycle. `tb_core_regs` now
checks those latencies and reads back every direct register, the decode of
unknown addresses, a user field 3 and a user beyond the table. The extended
bench passes on the former `core_regs` and on the new one, and with the
user latency set to 5 it fails on the former (`read 0101 answered after 4
cycles, expected 5`).

| variant, RTL | seeds 1 to 4 (MHz) | LUT4 (plan) / FF / EBR |
|---|---|---|
| A, 5170bdd | 146.58, 145.37, 144.65, 143.76 | 1,010 / 631 / 1 |
| A, a4ae69c | 250.44, 244.38, 227.95, 229.94 | 752 / 661 / 1 |
| B, 5170bdd | 135.65, 136.95, 140.45, 142.37 | 1,433 / 901 / 1 |
| B, a4ae69c | 233.75, 217.58, 224.92, 228.36 | 1,313 / 931 / 1 |

LUT4 is counted as the plan counts it, with two per carry cell and four per
16 x 4 RAM, from the synthesis statistics of each run. The worst paths now
run from the table's written flags into the finger bank's read-back
`table_entries` (4.39 ns in A, 4.60 ns in B).

## Report and dump FIFOs

At 5170bdd the worst `clk_core` path of `eth_unit` alone was in the report
or dump FIFO on every seed, from `read_gray_sync` or `write_gray` through the
full compare into the write pointer or the EBR byte enables:

    seed 2  5.87 ns  report_fifo.write_gray -> report_fifo.write_gray
    seed 4  5.20 ns  dump_fifo.read_gray_sync -> dump_fifo.memory ADA2

Both FIFOs now set `FULL_STAGE`, as the capture FIFO does. A word freed by
the transmitter is seen a `clk_core` cycle later, which hides at most one
word of 512 while the FIFO is read, and the report FIFO still holds 16
reports of 31 words (`doc/budgets.rst` gives the arithmetic). `tb_eth` pushes
20 reports into a paused transmitter and receives 16 with four overflows, as
before. `tb_fifo` had never run with `FULL_STAGE` set, and its FIFOs were
seldom full. Its readers now stall now and then for a few hundred cycles
(the FIFOs were full for 7,797 and 5,309 write cycles in the staged run),
and `make unit-eth` runs it a second time with `FULL_STAGE=1`. A planted full
flag taken from the present write pointer fails that run
(`lost words between 6 and 23 without a reset`).

| `eth_unit` A, goal 167 MHz | `clk_core` seeds 1 to 4 (MHz) | `clk_sys` | `clk_eth_rx` | `clk_finger` | LUT4 (plan) / FF / EBR |
|---|---|---|---|---|---|
| 5170bdd | 178.57, 170.33, 199.96, 192.31 | 172.21, 187.48, 178.38, 186.60 | 189.54, 200.72, 177.27, 188.68 | 200.84, 217.58, 213.27, 213.72 | 2,797 / 2,861 / 7 |
| 183603a | 218.91, 214.73, 191.24, 213.49 | 175.78, 167.84, 185.60, 188.39 | 193.95, 203.75, 193.54, 193.24 | 195.69, 200.24, 190.48, 203.25 | 2,774 / 2,863 / 7 |

The `clk_core` paths now end at the staged flag itself (`report_writer.cut`
or `report_fifo`'s link into `full_q`, 4.57 to 5.23 ns) or in the bridge.
`clk_sys` fell to 167.84 MHz on seed 2, 0.5% above its goal, on
`core_bridge`'s answer into `sys_rdata`, which this change did not touch.
We read it as the spread between placements, as in the fourth round.

## Budget rows

| unit (row) | budget LUT4 / FF / EBR | before | after |
|---|---|---|---|
| SDRAM snapshot controller | 1,800 / 1,600 / 4 | 1,441 / 1,093 / 2 | 1,461 / 1,096 / 2 |
| Ethernet, register bus and framing, A (`eth_unit` + `core_regs`) | 3,300 / 3,000 / 8 | 3,807 / 3,492 / 8 | 3,526 / 3,524 / 8 |
| the same row in B | 3,300 / 3,000 / 8 | 4,230 / 3,762 / 8 | 4,087 / 3,794 / 8 |

The SDRAM row stays inside its budget. The Ethernet row was over before and
stays over in both variants, in A by 226 LUT4 and 524 flip-flops.

## Checks

The unit benches ran on the RTL of their commits: `make unit-sdram` at
08de2ff (every test passed and the planted tRCD was caught),
`make unit-reg_endpoint` at 0d87361 (the 16 replay cases and `tb_core_regs`
passed), and `make unit-eth` at 183603a (`tb_crc`, `tb_fifo`,
`tb_fifo-FULL_STAGE=1`, `tb_bridge`, `tb_eth`, `tb_mac_tx` passed).
`make unit-shell` passed its nine tests and the pin check, `make lint` gave
no blocking message and `make docs` parsed every document.

The top-level cases ran on the RTL of 183603a with
`python3 tb/top/run_case.py tests/cases/<case>.json --variant <v> --jobs 2`.
`tb_r13_refusal` and `tb_r14_commit` write the core registers through their
refusals and commits, and `tb_stall_errors` reads the user table back.

| case | A | B |
|---|---|---|
| `tb_snapshot` | PASS, 389 frames, 4 snapshot readouts | PASS, 197 frames, 4 readouts |
| `tb_snapshot_resets` | PASS, 666 frames, 2 readouts | PASS, 282 frames, 2 readouts |
| `tb_snapshot_sys` | PASS, 333 frames, 2 readouts | PASS, 142 frames, 2 readouts |
| `tb_r13_refusal` | PASS, 305 frames, 11 peak reports | PASS, 113 frames, 11 peak reports |
| `tb_r14_commit` | PASS, 306 frames, 17 peak reports | PASS, 114 frames, 17 peak reports |
| `tb_stall_errors` | PASS, 336 frames, 19 peak reports | PASS, 144 frames, 19 peak reports |

Every case reported 0 errors against the model.

`make -j3 synth-pack-A synth-pack-B` at 0d87361 synthesized the shell and
both cores, stitched them and packed both (`pack: ok`). A packed to 53,269
TRELLIS_COMB, 33,363 TRELLIS_FF, 123 DP16KD and 96 multipliers, and B to
52,487, 33,296, 124 and 60, against 53,336, 33,328 and 123 for A and 52,540,
33,261 and 124 for B in the fourth round. The core registers' mirror was a
DP16KD before and is one now, so the EBR counts do not move.

## Not run

`make long VARIANT=sdram` was not run, because the command schedule did not
change. No full-size build was placed or routed and `make shell-placement`
was not run. The shell's cells changed in `rtl/shell/sdram_engine.sv` and
`rtl/eth/eth_unit.sv` (the FIFO parameter), so `constraints/shell.place`
must be made again before the next `make full`. `rtl/lib/async_fifo.sv` did
not change. Of the top-level cases only the twelve runs above were made, not
the whole of `tb/top/run_all.sh`. `make mutants`, `make model-test` and the
engine, detector and finger unit benches were not run, since none of their
sources changed. The README's unit tables still give the figures from
before this run.
