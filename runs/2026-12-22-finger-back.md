# Symbol-rate half of the finger unit made smaller

One finger unit of A took 13,441 LUT4 against a quarter share of 2,750. This
record covers the half of `finger_unit` after the lanes: the held symbol, the
combiner, the finger state, the pilot sums, the adaptation, the weight copies
and the user sums. The lanes were not changed.

## Where the cells were

`read_slang` flattens the unit, so we measured by synthesizing variants of it
alone (`synth_ecp5`, `stat`, LUT4 counted as in `flow/unit_table.py`). The
front alone is the unit with the lanes' captured symbols fed into kept
registers and nothing after them, 8,200 LUT4 in A, 10,069 in B and 11,454 in
A with six slots per user. The back half is the unit less that figure. The
other rows remove one part at a time from the whole unit:

| part of the back half, A, 4 slots | 73f2baa | ac68ec3 | measured as |
|---|---|---|---|
| whole back half | 5,241 | 3,332 | unit less front |
| adaptation with finger state, pilot sums, job queue and weight copy | 3,456 | 1,914 | `ADAPT=1` less `ADAPT=0` |
| user sums and soft symbol | 630 | 456 | user sums replaced by kept registers |
| held symbol, lane select and data values | 745 | 866 | front with the held symbol less front |
| combiner products' sums and the rest | 410 | 96 | remainder |

The held-symbol row of the first column was measured at d53bf33, whose
capture path is that of 73f2baa. ABC maps the lanes differently from run to
run by about 150 LUT4 either way, so the last two rows are only good to
that. Counting the LUT4 that feed each
register at ac68ec3 gives about 370 for the combiner's sums (560 before), 160
for the rounding shifter (560 after the first narrowing), 590 for the
adaptation's operand registers with the output rounding, 270 for the pilot
sums, 300 for the two weight copies' write paths and 370 for the user sums
and soft symbol.

The biggest single part before was the adaptation: six 48-bit sums, a 48-bit
shifter for each of I and Q with a decoded rounding constant, a 48-bit
bit-length encoder, 21-bit operands from seven sources each, and three read
ports on the finger state, which yosys built as three copies of its
distributed RAM.

## What changed

* The adaptation works in the widths the model needs: operands of 20 bits,
  a product of 38 bits from four partial products and one 21-bit add, and
  three 42-bit sums that take their products under an enable and are cleared
  through their flip-flops' reset. Every pass forms `conj(u) v` and then
  `v_re^2 + v_im^2` from two operand pairs, so each operand selects among five
  registers.
* One rounding shifter serves G and both parts of every new weight. It forms
  `t = 2x >>> N` and `(2w + 1 + t) >>> 1`, with `t` clamped to 23 bits. A
  43-bit shifter in one cycle came to about 530 LUT4 alone, because ABC maps
  it as a multiplexer per bit; the shift by whole bytes is now registered and
  the rest follows in the next cycle, 160 LUT4.
* The finger state has one read port, shared by the combiner in a symbol's
  first cycle and the job's start and finish in the others.
* The adaptation's weight copy keeps two banks (adapted and loaded) in one
  EBR instead of three in two.
* Both antennas of a group share one pilot-sum word, so the open and the
  finished sums take three EBR each instead of four.
* A pilot restart reads zero through the EBR's output reset.
* The combiner's sums are 35 and 38 bits, with each antenna's two products
  added in a register stage of their own.
* The user sums forward a write only in B, where two adds to one entry can
  be two cycles apart, and the soft symbol is rounded on its upper 28 bits.

## Before and after

| one unit | LUT4 | CCU2C | DPR16X4 | LUT4 counted | FF | EBR | MULT |
|---|---|---|---|---|---|---|---|
| A, 73f2baa | 7,825 | 1,528 | 640 | 13,441 | 6,028 | 17 | 12 |
| A, bb7c683 | 6,730 | 1,156 | 620 | 11,522 | 5,794 | 14 | 12 |
| B, 73f2baa | 10,683 | 1,730 | 762 | 17,191 | 6,605 | 21 | 12 |
| B, bb7c683 | 8,196 | 1,357 | 722 | 13,798 | 6,378 | 18 | 12 |
| A 6 slots, 73f2baa | 9,844 | 1,913 | 978 | 17,582 | 6,610 | 20 | 13 |
| A 6 slots, bb7c683 | 8,643 | 1,540 | 938 | 15,475 | 6,374 | 16 | 13 |

| back half | before LUT4 | after LUT4 | after FF | after EBR | after MULT |
|---|---|---|---|---|---|
| A | 5,241 | 3,322 | 3,156 | 12 | 12 |
| B | 7,122 | 3,729 | 2,954 | 14 | 12 |
| A, 6 slots | 6,128 | 4,021 | 3,180 | 13 | 12 |

The target for the back half of A was 2,000 LUT4 and 6 EBR, and neither is
met. About 830 LUT4 go to taking a 512-bit symbol from a lane in one cycle and
walking it two antennas at a time, 370 to the combiner's sums and 450 to the
user sums, which leaves the adaptation with less than the 1,900 that it still
takes. The EBR are the combiner's weights (2, two 36-bit words a cycle), the
adaptation's weights (1), the pilot sums (6) and the user sums (3). Both
pilot memories need 80-bit words, the finished sums must outlive the next
pilot's first symbols because a job may start 3,300 cycles after its pilot,
and a single ping-pong memory would leave the adaptation without a read port
of its own.

## Timing

`make ooc UNIT=finger_unit VARIANT=A OOC_TARGET=107 JOBS=2`, four seeds:

| RTL | seed 1 | seed 2 | seed 3 | seed 4 | worst path |
|---|---|---|---|---|---|
| 73f2baa (`doc/budgets.rst`) | 99.0 | 108.4 | 109.5 | 108.3 | lane generator visit |
| ac68ec3 | 93.6 | 94.9 | 87.8 | 93.8 | job queue RAM, state address, state RAM, back into the state |
| 7510cee | 100.1 | 105.9 | 99.0 | 99.9 | adaptation weight RAM into the negated operand; state read into the weight address |
| 701e110 | 102.3 | 101.6 | 102.0 | 104.8 | capture grant into the held symbol's enable; state read |
| 42e6b1b | 109.5 | 108.5 | 101.9 | 102.4 | state read-modify-write |
| bb7c683 | 108.5 | 106.97 | 107.7 | 109.9 | finger state (2, 4), a lane's generator state (1, 3) |

The first narrowed build read a job's finger state through the job queue's
distributed RAM in the same cycle, 10.5 ns. The job now reads it a cycle
after leaving the queue. The weight address and the adaptation's weight read
were then next, so the address is registered, with the data a cycle later to
match, and a loaded weight is negated a cycle after its read. Writing the
state a cycle after its read (701e110) took the port away from the job in
every cycle of B at full load, so it was taken back out. Loading the held
symbol under `combiner_free` instead of the captured flag (42e6b1b) left A
alone but made ABC map B's four-lane select in 1,300 more LUT4 (15,110
against 13,798), so the 512 data bits keep the captured flag. The remaining path
is the combiner's read-modify-write of the finger state in a symbol's first
cycle, three quarters routing. From seed 2 at bb7c683:

    Info:   clk-to-q  0.40  0.40 Source held_start_TRELLIS_FF_Q.Q
    Info:      logic  0.18  1.89 Source state_address_LUT4_Z_1.F
    Info:      logic  0.18  2.93 Source finger_state.0.2$DPRAM_COMB2.F
    Info:      logic  0.29  5.48 Source finger_state.0.5_DO_LUT4_C_Z_CCU2C_S1$CCU2_COMB1.F
    Info:      logic  0.18  8.57 Source start_bank_LUT4_Z_B_LUT4_B_Z_LUT4_Z_14.F
    Info:                          Sink finger_state.0.10$DPRAM_COMB0.WD
    ERROR: Max frequency for clock 'clk': 106.97 MHz (FAIL at 107.00 MHz)

Seeds 1 and 3 end in a lane's code generator state, which is part of the
front.

With six slots per user (`OOC_PARAMS="SLOTS_PER_USER=6"`, c2c7e16) the seeds
reach 90.7, 71.2, 88.1 and 90.5 MHz against 89.9, 75.9, 90.9 and 88.2
before. Their paths run from the capture grant of the third lane into the
held symbol's enable and the held group's reset (seeds 1 and 2, 8 to 12 ns of
routing), through the finger state (seed 3), and from the finger number
through its division by six into the user-sum address (seed 4). Reading the state in the capture cycle from a second copy of its RAM,
with a bypass for a job that writes the same finger in that cycle, would
leave only registers before the state's write port; it was not tried.

## Tests

At bb7c683, from a clean export of the commit: `make unit-finger` (A and B),
`tb/unit/finger/run.py --fixed` and `--corrupt`, `make unit-bank`, and the
top-level cases below, each with `tb/top/run_case.py ... --jobs 2`
(`tb_soft_upper` lists B only, and with `--variant A` it stops in the case
compiler before any simulation, at an engine index that A does not have):

    PASS finger A
    PASS finger B
    FAIL finger A            (--corrupt)
    FAIL finger B            (--corrupt)
    PASS finger fixed A
    PASS finger fixed B
    PASS bank normal A
    PASS bank finger-reset A
    PASS bank core-reset A
    PASS bank normal B
    PASS bank finger-reset B
    PASS bank core-reset B
    PASS tb_soft_users A (410 s) checked 594 frames, 20 peak reports, 0 snapshot readouts, 0 errors
    PASS tb_soft_users B (401 s) checked 673 frames, 20 peak reports, 0 snapshot readouts, 0 errors
    PASS tb_soft_upper B (93 s) checked 364 frames, 10 peak reports, 0 snapshot readouts, 0 errors
    PASS tb_soft_pause A (104 s) checked 418 frames, 8 peak reports, 0 snapshot readouts, 0 errors
    PASS tb_soft_pause B (112 s) checked 335 frames, 8 peak reports, 0 snapshot readouts, 0 errors
    PASS tb_finger_reset A (254 s) checked 507 frames, 14 peak reports, 0 snapshot readouts, 0 errors
    PASS tb_finger_reset B (277 s) checked 513 frames, 14 peak reports, 0 snapshot readouts, 0 errors
    PASS tb_basic A (80 s) checked 301 frames, 14 peak reports, 0 snapshot readouts, 0 errors
    PASS tb_basic B (54 s) checked 109 frames, 14 peak reports, 0 snapshot readouts, 0 errors

`--corrupt` fails in both variants, as it must. c2c7e16 only narrows the
captured lane's index for Verilator's lint (`make lint` has no blocking
message after it); at c2c7e16 `make unit-finger`, `--corrupt` and
`make unit-bank` were run again with the same results, and the top-level
cases were not. `tb/unit/bank/known_misses.txt`
still lists the users of unit 3 of B, which pass since 960e98c.
