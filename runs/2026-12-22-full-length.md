# Full-length runs of A and B and whole-SDRAM captures

We ran each variant through the top-level testbench for a fill round and then
at least one more refresh limit, with every user active, four fingers per
user, soft symbols on and engine 0 dumping grids until the last few
milliseconds. Both passed every check. The SDRAM
snapshot controller filled the whole 64 MB device twice in its unit bench.
Every run used the RTL of 73f2baa, which this branch does not change.

| run | command | simulated | wall |
|---|---|---|---|
| A | `tb/top/run_case.py tests/cases/tb_long_A.json --variant A`, as `make long VARIANT=A` runs it (case of 8ddea3e) | 43.1 ms | 28 min |
| B | the same for `tb_long_B.json`, `make long VARIANT=B` (case of 8ddea3e) | 79.4 ms | 46 min |
| SDRAM | `make long VARIANT=sdram` (bench of 60ba28c) | 280 ms and 171 ms | 12.7 min, both side by side |

## Simulation speed

The top-level testbench runs at 1.6 to 2.0 ms of simulated time per wall
minute on one thread, in both variants and with every user active (the two
43.1 ms runs of A took 1,301 s and 1,591 s of Verilator time, beside up to
three other runs). A 20 ms round of A therefore takes about 11 minutes and a
40 ms round of B about 22, so both full lengths fit well inside an hour and a
half and nothing had to be cut. Almost
all of the wall time is the Verilator model itself. Writing the stimulus
takes 30 s (A) and 60 s (B), and the checker 50 s (A) and about 3 minutes
(B), most of it in the bit-exact grids and the finger model.

## Soft-symbol stream

Each case keeps all 32 (A) or 64 (B) users active with four equal paths at
-10 dB per path, at least 12 half-chips apart, at distinct angles, and
`ACCUM_COUNT` 20. Every user gets its fingers from its first grid, so the
first round fills the bank. The rate window opens when the last user holds
four fingers and closes with the last block. The checker counts every
type 0x20 block of every group, requires the count and `s0` to step by one
block with no gap, compares every block with the model bit for bit, and reads
the payload rate as the slope of a straight line through the send times of
group 0. Framing is the wire cost of a block (preamble, MAC header, FCS and
the least gap) beyond its 1,024 bytes of symbols.

| figure | target | A | B |
|---|---|---|---|
| blocks per group | | 829, 828 (last burst cut by the end) | 1,541, 1,541, 1,541, 1,540 (last burst cut by the end) |
| block count gaps, repeats | none | none | none |
| blocks equal to the model | every block | 1,657 of 1,657 | 6,163 of 6,163 |
| all users with four fingers from | | 17.70 ms | 34.45 ms |
| later grids that left a user with fewer | none | none | none |
| rate window | 20 ms (A), 40 ms (B) | 17.75 to 43.09 ms (25.34 ms) | 34.49 to 79.40 ms (44.91 ms) |
| payload rate | 320 (A), 640 (B) Mb/s | 319.987 Mb/s | 639.957 Mb/s |
| line rate of the blocks | | 335.611 Mb/s | 671.204 Mb/s |
| framing beyond the symbols | within 5% | 4.88% | 4.88% |
| widest spacing of group 0 blocks | 51.2 us nominal | 59.28 us | 58.35 us |
| link share in the window | | blocks 33.6%, dumps 24.2%, responses 2.8%, reports 0.2% | blocks 67.1%, dumps 12.2%, responses 0.6%, reports 0.2% |
| grid dumps, all whole and equal to the model | | 38, sent 1.79 to 41.04 ms | 36, sent 1.65 to 76.26 ms |
| `STICKY` at the end, bits 7 to 10 | clear | 0x00000000 | 0x00000000 |
| worst refresh of any user | 20 ms (A), 40 ms (B) | 16.810 ms (user 19) | 33.805 ms (user 1) |

The rates are in simulated time. The symbol slots follow `sample_time`, which
the simulated `clk_core` steps 80 ppm slow (below), so the exact rate there is
319.974 Mb/s in A and 639.949 Mb/s in B, and the checker allows 0.1% below the
target.
A block waits behind a dump frame for up to 8.6 us, which is why the widest
spacing exceeds 51.2 us. The worst refresh lies below the model's worst of
16.98 ms (A) and 33.91 ms (B) over random frame offsets.

In B the case writes `THRESHOLD` 28 (1.75 times the floor) instead of the
default 40. With 128 paths on the four antennas of a sector, the model's grids
put the paths of a user at 2.2 to 3.9 times the floor and the rest of the
profile up to 1.74 times, so at the default four of the five users we tried
lost one or two paths and would not hold four fingers. A holds all four at the default
(paths at 3.2 to 4.8 times the floor).

## SDRAM snapshot

The bench is `tb/unit/sdram` (controller, `sdram_io` and the project's SDRAM
model) with `tb/long/tb_sdram_long.sv` around it, which measures the writes
over the whole capture and in every 1 ms window. The whole design at 0.28 s
would take about 2.5 hours at the speed above, so the controller alone was
run. Both captures checked all 16,777,212 words in the model's memory and had
no timing violation.

```
capture at 10 Msps: 16777212 words (64.0 MB) in 279.643 ms, 1.920 Gb/s of writes
279 whole 1 ms windows from 1.920 to 1.920 Gb/s
37285 refreshes, one per 7.500 us, longest gap 7540.0 ns
capture saturated: 16777212 words (64.0 MB) in 171.068 ms, 3.138 Gb/s of writes
171 whole 1 ms windows from 3.138 to 3.139 Gb/s
22809 refreshes, one per 7.500 us, longest gap 7540.0 ns
```

| figure | target | at 10 Msps | saturated |
|---|---|---|---|
| write rate over the capture | 1.92 Gb/s needed, 2.2 Gb/s floor | 1.920 Gb/s | 3.138 Gb/s |
| slowest 1 ms window | 2.2 Gb/s | 1.920 Gb/s (sample-bound) | 3.138 Gb/s |
| refresh interval, longest gap | 7.8 us | 7.50 us, 7.54 us | 7.50 us, 7.54 us |
| overflow | none | none | none |

## What failed on the way

Four runs failed before the ones above, each on the testbench or the checker.

| run | failure | cause | fix |
|---|---|---|---|
| A and B, first | poll timeouts, no dumps for the first 20 ms | the case waited until 4 ms after the commit before its first dump request, and the engine had passed user 0 by then | the first request follows the commit at once (`2159e48`) |
| B, first | the first grid of each engine and every later block of users 0 and 32 differed from the model | the checker finds a stimulus row by its frame stamp, which repeats after 80 ms, so an 81 ms stimulus gave the first grids samples from its end | B runs 79.5 ms of stimulus (`2159e48`); the checker is unchanged |
| A, 43 ms | "the groups sent [828, 829] blocks" | the run ended between the two blocks of its last burst | the check skips a burst cut by the end (`6375926`) |
| B, 79.4 ms at 0 ppm | both groups slipped at 53.67 ms and stayed blanked to the end | `clk_core` from the behavioral PLL runs 80 ppm slow | the front end runs at the same rate (`8ddea3e`) |

The last one is the only failure of the design under test, and it comes from
the simulation model of the PLL. `rtl/sim/EHXPLLL.sv` delays each half period
by `CLKOP_DIV * vco_period() / 2.0` ns at a precision of 1 ps, so 4.16667 ns
becomes 4.167 ns and `sample_time` steps every 100,008 ps (measured from the
grid announcements: 100,008.0 ps per step over 776,031 steps). Against a front
end at exactly 120 MHz the alignment reader falls one entry behind every
12,500 samples. It starts 17 or 18 entries behind the writer, and the check allows
60, so after 42 or 43 entries (525,000 to 537,500 samples) the distance fails:

```
EV 53671262000 status_led c
DONE 79330440000 371 0 00000030 00000000      STICKY: slip of groups 0 and 1
report at 54086235500 ps: user 50 marked, but no sample of its window was lost
soft-symbol block at 53744579500 ps: 59 symbols differ, first user 6 slot 16773
```

Both groups then relock, but their stamps disagree with the slow `sample_time`,
so they stay blanked, as the specification says they must until a `RETIME`.
The block stream itself went on without a gap (1,541 blocks per group, counts 0
to 1,540, 639.957 Mb/s) and `STICKY` bits 9 and 10 stayed clear, but 2,007
blocks after the slip differed from the model and 47 grids left a user with
fewer than four fingers. On the board both clocks follow the station
reference, so the long cases now run the group clocks at +80 ppm, which is the
simulated PLL's own rate.

| B, 79.4 ms | front end at 0 ppm | front end at +80 ppm |
|---|---|---|
| `STICKY` at the end | 0x00000030 | 0x00000000 |
| blocks equal to the model | 4,156 of 6,163 | 6,163 of 6,163 |
| marked grids | 49 | 0 |
| later grids that left a user with fewer than four fingers | 47 | 0 |
| checker errors | 2,067 | 0 |

## Not checked

* The PLL model is unchanged, so any top-level case longer than about 52 ms
  with the front end at its nominal rate will slip in the same way. The short
  CI cases, including the drift case at +-100 ppm over 4 ms, are far from it.
* The checker cannot follow a stimulus of 80 ms or more, because frame stamps
  repeat after eight radio frames.
* Grid dumps come from engine 0 only, every grid in A and every second grid in
  B, because a dump beside B's blocks takes 833 us and can still hold the dump
  unit when the next grid is announced. Dumps of engine 1 and dumps requested
  while one is running are not exercised at full length.
* The second run with PAUSE was not made.
* Each user's refresh comes from two or three grids, one or two intervals.
* The SDRAM captures ran in the controller's unit bench, not through the whole
  design and the Ethernet readout.

## Rerun on the reworked finger unit

Both long cases were run again with `make long VARIANT=A` and `make long
VARIANT=B` at f9261bd, whose finger unit reads block-RAM sample windows and
whose transmitter and core carry the fourth timing round. Every figure came
out as before, which the bit-for-bit block check leads one to expect:

    PASS tb_long_A A (1720 s) checked 5327 frames, 80 peak reports, 0 snapshot readouts, 0 errors
    soft symbols: 1657 blocks equal to the model, 0 blocks or user entries undefined by rule, 0 blocks lost on a full FIFO
    payload 319.987 Mb/s, line 335.611 Mb/s, framing 4.88% of the symbols, widest block spacing 59.28 us
    refresh: 32 users measured, worst 16.810 ms (user 19), best 16.758 ms

    PASS tb_long_B B (2806 s) checked 8529 frames, 149 peak reports, 0 snapshot readouts, 0 errors
    soft symbols: 6163 blocks equal to the model, 0 blocks or user entries undefined by rule, 0 blocks lost on a full FIFO
    payload 639.957 Mb/s, line 671.204 Mb/s, framing 4.88% of the symbols, widest block spacing 58.34 us
    refresh: 64 users measured, worst 33.805 ms (user 1), best 33.584 ms

The wall times are longer than in the first runs because the machine was
shared with place-and-route and unit runs. The SDRAM runs were not repeated,
because the controller did not change.

## Rerun with 7-bit finger samples

Both long cases were run again at 3c390ac, after the finger samples were
narrowed to 7 bits and the finger unit's memories and timing reworked
(`runs/2026-12-23-finger-narrow.md`, `runs/2026-12-23-finger-adapt-memories.md`,
`runs/2026-12-23-finger-timing.md`). The blocks are compared with the
narrowed model, so their contents changed, while the stream figures, which
depend only on the schedule, came out as before:

    PASS tb_long_A A (2425 s) checked 5327 frames, 80 peak reports, 0 snapshot readouts, 0 errors
    soft symbols: 1657 blocks equal to the model, 0 blocks or user entries undefined by rule, 0 blocks lost on a full FIFO
    payload 319.987 Mb/s, line 335.611 Mb/s, framing 4.88% of the symbols, widest block spacing 59.27 us
    refresh: 32 users measured, worst 16.810 ms (user 19), best 16.758 ms

    PASS tb_long_B B (3502 s) checked 8529 frames, 149 peak reports, 0 snapshot readouts, 0 errors
    soft symbols: 6163 blocks equal to the model, 0 blocks or user entries undefined by rule, 0 blocks lost on a full FIFO
    payload 639.957 Mb/s, line 671.204 Mb/s, framing 4.88% of the symbols, widest block spacing 58.34 us
    refresh: 64 users measured, worst 33.805 ms (user 1), best 33.584 ms

The runs took 40 and 58 minutes of wall time beside three full-size builds
and a clean-clone CI run.

The whole-SDRAM runs were made again at 915f0b3, after the SDRAM engine's
command decision had moved to copied bank flags
(`runs/2026-12-23-sdram-regs-timing.md`), with the same figures:

    PASS capture rate (814 s wall)
      capture at 10 Msps: 16777212 words (64.0 MB) in 279.643 ms, 1.920 Gb/s of writes
      37285 refreshes, one per 7.500 us, longest gap 7540.0 ns
      full capture: 2796202 samples, all 16777212 words stored correctly
    PASS capture saturate (541 s wall)
      capture saturated: 16777212 words (64.0 MB) in 171.068 ms, 3.138 Gb/s of writes
      22809 refreshes, one per 7.500 us, longest gap 7540.0 ns
