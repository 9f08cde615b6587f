# Correlator LUT cut

The correlator, code generator and sequencer row is 20,000 LUT4 for both
engines, and `make units` measured 24,066 in A and 25,048 in B. We took the
correlator first. It starts here from the operand parity copies of 5d639c3
and e7b0d60 (two kept parity registers a slot, each with its own u and v
adders), applied again as 7a1d664 because the release's worst operand path
needs them. They cost about 320 LUT cells an engine over HEAD's correlator,
which took 10,451 LUT cells in A (`make ooc` in the message of 5d639c3).

## Where the LUTs go

Each LUT4 of `make ooc UNIT=correlator VARIANT=A` at 7a1d664 was named by
the registers, carry cells or EBRs that it feeds. One engine of A, before
packing, carry cells counted twice:

| function | LUT4 |
|---|---|
| lane accumulators, 384 x 7 CCU2C | 5,376 |
| operand selects, 5 a lane accumulator | 1,920 |
| store write multiplexers, 16 banks of 26 bits | 1,248 |
| sample windows, 8 slots of 32 bits | 710 |
| u and v adders, 64 of 3 CCU2C | 384 |
| pair selects in front of the u and v adders | 256 |
| write schedule decode | 178 |
| read addresses, slot bases and slot counters, with their carry cells | about 540 |
| pass counters, chip stages and the rest | about 140 |
| total (4,724 LUT4 and 3,014 CCU2C) | 10,752 |

The first three rows and the u and v adders are at the floor of this
structure. An accumulator bit needs its operand as one signal on B, because
the carry cell's generate sees only A and B, and the operand of a lane is a
function of four signals (u, v and the two chip signs). The write
multiplexers have as many ways as lanes write a bank, and the carrier slots
already hold that to 8 and 4, because a lane is idle for only 16 cycles
after its last chip. The sample windows were not at the floor. Each window
bit was written as `samples[phase + i]`, and synthesis built an eight-way
select for it from three LUT4 on most bits, where only four samples can be
reached. The read addresses kept a base register for every slot with an
adder and a three-way select in front of the address.

## Changes

4b0da85 picks each slot's window through a four-way `word_select` of whole
words on the phase, two LUT4 a bit, and saves 204 LUT4 an engine.

88dd1d1 drops the slot base registers. A slot's address steps by one word in
every odd cycle and, in the last cycle of a pass, by the pass length less the
135 words read, from the address itself. Slot `s + 1` starts while slot `s`
is in its cycle 5, whose address is 2 words past the first, so it takes that
address less 2 (slot 4 of B adds the 6 words of a delay group as before).
Only slot 0 keeps the job's base. This saves 131 LUT4 (carry cells counted
twice) and 63 flip-flops an engine. With the start offset planted one word
off, `correlator-A` failed with 103,564 store read errors.

Neither change touches the operand path (window register, pair select,
u and v adders, operand copies), and the parity copies stay as they were.

## Sizes and timing

`make ooc UNIT=correlator VARIANT=A SEEDS="1 2 3" JOBS=3` and `VARIANT=B`,
before at 7a1d664 and after at 88dd1d1. LUT4 is counted with carry cells
twice, and the cells are nextpnr's `TRELLIS_COMB`.

| one engine | LUT4 | LUT cells | FF | EBR | seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|---|---|
| A before | 10,752 | 10,774 | 7,508 | 16 | 180.57 MHz | 208.38 MHz | 175.50 MHz |
| A after | 10,417 | 10,437 | 7,445 | 16 | 209.82 MHz | 204.42 MHz | 202.10 MHz |
| B before | 10,734 | 10,742 | 7,508 | 16 | 186.29 MHz | 198.53 MHz | 180.41 MHz |
| B after | 10,406 | 10,424 | 7,445 | 16 | 211.69 MHz | 202.31 MHz | 213.22 MHz |

Worst path of each seed:

| seed | before | after |
|---|---|---|
| A 1 | `running` to `code_go`, 5.54 ns (4.41 routing) | write `step` to `next_entry` reset, 4.77 ns (3.36) |
| A 2 | `copy_shift` to a `sum_uv` copy, 4.80 ns (3.54) | write `step` to `next_select` reset, 4.89 ns (3.48) |
| A 3 | `running` to `code_go`, 5.70 ns (4.57) | write `step` to `next_select` reset, 4.95 ns (3.53) |
| B 1 | write `step` to `next_select` reset, 5.37 ns (3.77) | write `step` to `next_select` reset, 4.72 ns (3.32) |
| B 2 | write `step` to `next_select` reset, 5.04 ns (3.44) | write `step` to `next_select` reset, 4.94 ns (3.54) |
| B 3 | `running` to `code_go`, 5.54 ns (4.41) | `slot_cycle` to `address`, 4.69 ns (2.81) |

    after, A seed 3: 3010 CCU2C, 4397 LUT4, 934 PFUMX, 235 L6MUX21, 7445 TRELLIS_FF, 16 DP16KD
      clk                                        202.10 MHz  goal  160.00  met

The `running` to `code_go` path did not change, so its disappearance from
the table is placement. The saving is 335 LUT4 an engine in A and 328 in B,
which about pays for the parity copies and falls far short of the 1,500 an
engine that the row needs. HEAD's correlator at 7406470 (b21's RTL, without
the copies) synthesizes to 4,593 LUT4, 2,918 CCU2C and 7,492 flip-flops in
A, 10,429 LUT4 counted as above, so with the copies one engine is now 12
LUT4 and 47 flip-flops below it. The row stays near 24,040 LUT4 in A against
20,000. The code generator (195 LUT4 and 9 CCU2C) and the sequencer (717
LUT4, 191 CCU2C and 73 distributed RAMs) were synthesized alone for the
profile but not cut.

## Tests

`make lint` is clean. The engine front bench passes every case
(`correlator-A/B`, `correlator-badmap` and `correlator-badread` failing as
they must, `lane-adder`, `lane-adder-bad`, `seq-A/B`, `engine-A/B`, the
filters and the code generator), and `make unit-engine_back` passes, with
the four-way `word_select` proven against its behavioural view.
