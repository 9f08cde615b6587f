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

544adf4 takes the write schedule of each lane pair from the registers of
the lane pair before it. Lane pair `q` writes what lane pair `q - 1` wrote a
step earlier, with the same select and entry, except for slot 7's delays 22
and 23, written from their own lanes, and the writes of delays 22 and 23
that would reach banks 8 and 9. Banks 0 and 1 and those exceptions still
decode the step, and a constant mask per lane pair drops the inherited
writes that have no lane. Both banks of a lane pair share the registers as
before. This saves 118 LUT4 an engine. A simulation check compares every
bank's schedule with the one decoded from the step alone, and with the mask
planted as all ones it stopped `correlator-A` on
`store bank 9 schedule 1 4 0, the table has 0 0 0`.

None of the changes touches the operand path (window register, pair select,
u and v adders, operand copies), and the parity copies stay as they were.

## Sizes and timing

`make ooc UNIT=correlator VARIANT=A SEEDS="1 2 3" JOBS=3` and `VARIANT=B`,
before at 7a1d664 and after at 88dd1d1 and at 544adf4. LUT4 is counted with
carry cells twice, and the cells are nextpnr's `TRELLIS_COMB`.

| one engine | LUT4 | LUT cells | FF | EBR | seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|---|---|
| A, 7a1d664 | 10,752 | 10,774 | 7,508 | 16 | 180.57 MHz | 208.38 MHz | 175.50 MHz |
| A, 88dd1d1 | 10,417 | 10,437 | 7,445 | 16 | 209.82 MHz | 204.42 MHz | 202.10 MHz |
| A, 544adf4 | 10,299 | 10,319 | 7,447 | 16 | 210.35 MHz | 217.25 MHz | 211.19 MHz |
| B, 7a1d664 | 10,734 | 10,742 | 7,508 | 16 | 186.29 MHz | 198.53 MHz | 180.41 MHz |
| B, 88dd1d1 | 10,406 | 10,424 | 7,445 | 16 | 211.69 MHz | 202.31 MHz | 213.22 MHz |
| B, 544adf4 | 10,290 | 10,308 | 7,447 | 16 | 209.78 MHz | 198.53 MHz | 216.31 MHz |

Worst path of each seed, delay with its routing in parentheses:

| seed | 7a1d664 | 544adf4 |
|---|---|---|
| A 1 | `running` to `code_go`, 5.54 ns (4.41) | `sum_uv` copy to a lane accumulator, 4.75 ns (3.22) |
| A 2 | `copy_shift` to a `sum_uv` copy, 4.80 ns (3.54) | `diff_uv` copy to a lane accumulator, 4.60 ns (3.12) |
| A 3 | `running` to `code_go`, 5.70 ns (4.57) | `slot_cycle` to `address`, 4.74 ns (2.97) |
| B 1 | write `step` to `next_select` reset, 5.37 ns (3.77) | write `step` to `next_select` reset, 4.77 ns (3.17) |
| B 2 | write `step` to `next_select` reset, 5.04 ns (3.44) | `slot_cycle` to `address`, 5.04 ns (3.22) |
| B 3 | `running` to `code_go`, 5.54 ns (4.41) | `diff_uv` copy to a lane accumulator, 4.62 ns (3.20) |

At 88dd1d1 the worst paths were the write `step` into `next_select` or
`next_entry` (A seeds 1 to 3, B seeds 1 and 2, 4.72 to 4.95 ns) and
`slot_cycle` into `address` (B seed 3, 4.69 ns).

    544adf4, A seed 2: 3010 CCU2C, 4279 LUT4, 914 PFUMX, 222 L6MUX21, 7447 TRELLIS_FF, 16 DP16KD
      clk                                        217.25 MHz  goal  160.00  met

The `running` to `code_go` path did not change, so its disappearance from
the table is placement. The saving is 453 LUT4 an engine in A and 444 in B,
906 and 888 for the row, which pays for the parity copies and falls far
short of the 1,500 an engine that the row needs. HEAD's correlator at
7406470 (b21's RTL, without the copies) synthesizes to 4,593 LUT4, 2,918
CCU2C and 7,492 flip-flops in A, 10,429 LUT4 counted as above, so with the
copies one engine of A is now 130 LUT4 and 45 flip-flops below it. The row
comes to about 23,800 LUT4 in A against 20,000. The code generator (195
LUT4 and 9 CCU2C) and the sequencer (717 LUT4, 191 CCU2C and 73 distributed
RAMs) were synthesized alone for the profile but not cut.

## Tests

On 544adf4 `make lint` is clean, the engine front bench passes every case
(`correlator-A/B`, `correlator-badmap` and `correlator-badread` failing as
they must, `lane-adder`, `lane-adder-bad`, `seq-A/B`, `engine-A/B`, the
filters and the code generator), `make unit-engine_back` passes, with the
four-way `word_select` proven against its behavioural view, and
`tb/top/run_all.sh` passes all 51 top-level cases in A and B (`51 passed, 0
failed`, also on 88dd1d1). `make docs` passes. `make synth-pack-A synth-pack-B` pass (pack check ok,
carry chains proven, no shared replica register):

| `make synth-pack`, without the finger bank | LUT cells | FF | EBR |
|---|---|---|---|
| A at 88dd1d1 | 46,847 (56%) | 35,377 | 123 |
| A at 544adf4 | 46,578 (55%) | 35,381 | 123 |
| B at 88dd1d1 | 45,909 (54%) | 35,161 | 124 |
| B at 544adf4 | 45,854 (54%) | 35,131 | 124 |

HEAD itself was not packed in this round, so the table has no figure
without the parity copies.

Not run: `make full` and routed builds of the whole design, `make
four-state`, `make netlist-smoke` and `make units`. The code generator and
sequencer were not changed.

## Not kept

Run b24 (`runs/2026-12-24-full-b23.md`) built this cut on top of b23's RTL.
A met `clk_core` on seed 2 only, and its committed seed 1 ended at
112.98 MHz on engine 0's `cycle` into `code_go`, where b23 had met on all
four seeds of A. The cut was reverted (ed72003). The profile above still
holds for the correlator at HEAD, which has the operand parity copies and
none of the three cuts.
