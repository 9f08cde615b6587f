# Correlator store written through carrier lanes

The correlator took 11,620 LUT4 per engine in A alone, and its budget row
(two engines with the code generator and sequencer) was over by a third. A
look at the synthesized netlist of `make ooc UNIT=correlator VARIANT=A` at
0469473 showed where they go:

| part of one engine (A) | LUT4 |
|---|---|
| lane accumulators, 384 x 7 CCU2C | 5,376 |
| operand selects feeding the CCU2C B inputs | 1,984 |
| store bank write multiplexers (16 x 26 bits) | 2,496 |
| sample windows, u and v adders, counters, schedule | about 1,760 |

The accumulators and their operand selects are close to the floor of the
ECP5 carry cell. An operand is one of `+-u` and `+-v`, which takes four
inputs besides the accumulator bit, one more than a CCU2C half has free. The
write multiplexers cost half a LUT4 per lane bit whatever the banking, so we
looked for a way to make fewer lanes reach them.

## Change

A lane pair is idle for 16 cycles after its final chip and holds zero from
the cycle after its store write. The same lane pair of the next slot ends
exactly `STAGGER` (6) cycles later. The lane of slot `s` therefore takes
over the final sums of slot `s + 1` at that delay in the cycle they are
final, holds them for one cycle while the store writes them, and clears
again. Seven cycles later it takes over once more, which brings the sums of
slot `s + 2` that slot `s + 1` took over in turn. Slots 0, 3 and 6 carry
slots 1 and 2, 4 and 5, and 7. The last lane pair of slot 7 (delays 22 and
23) would be written in cycle 319, after the pass, so it is written from its
own lanes as before. A bank then selects from the lanes of slots 0, 3, 6 and
7 at one or both of its delays, 8 ways in banks 0 to 7 and 4 in banks 8 to
15, instead of 16 and 8. Every write stays in cycles 265 to 318 of its pass
and `pass_valid` stays in cycle 319.

The take-over costs no LUTs because it goes through the accumulator's own
carry cells. The lane adder is built from CCU2C cells by hand with the other
lane's bit on C and the mode on D and INIT `0x66F8`. With D high the half is
the ordinary adder (LUT4 `A ^ B`, LUT2 `A & B`), and with D low and A zero it
gives C with no carry. The chip stages carry `clear` and `summing` instead of
`idle`, so both drive the cells and the flip-flops' reset directly, and the
chip stream's signs are cleared outside the chips so that no take-over sees
a carry in. The two take-over cycles are counted once on the chip stream and
travel with it.

Two simulation assertions cover the new invariants. A lane that takes over
sums must hold zero and have no carry in, and every lane's final sums must
be written exactly once, with their value, before the lane ends again. The
first fired (`slot 0 delay 0 takes over sums while it holds 1fac 1fe4`) with
the second take-over planted one cycle after the first, and the second
(`store bank 0 written with 0000000 for slot 0 delay 0, whose sums are
3fdbf97`) with the carried writes planted a step late. Both plants were
removed. `lane-adder` in the engine front bench proves the carry-cell view
of the lane adder equal to its behavioural view by SAT over Yosys's CCU2C
model, and `lane-adder-bad` sees the proof fail with INIT `0x66F0`.

## Sizes and timing

`make ooc UNIT=correlator VARIANT=A OOC_TARGET=160 SEEDS="1 2" JOBS=2` (and
B), before at 0469473 and after at 5ef1b95, LUT4 counted with carry cells
twice:

| one engine | LUT4 | FF | EBR | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|
| A before | 11,620 | 7,191 | 16 | 186.95 MHz | 196.89 MHz |
| A after | 10,433 | 7,332 | 16 | 194.93 MHz | 186.88 MHz |
| B before | 11,650 | 7,191 | 16 | 179.18 MHz | 184.95 MHz |
| B after | 10,440 | 7,332 | 16 | 195.39 MHz | 177.09 MHz |

    A after: 2918 CCU2C, 4597 LUT4, 1013 PFUMX, 233 L6MUX21, 7332 TRELLIS_FF
    2918 carry cells in 446 chains: 446 unread COUTs disconnected, 436 chains with their own carry generator
    seed2: clk 186.88 MHz goal 160.00 met

The write multiplexers went from 2,496 to 1,248 LUT4 and the rest moved by
a few tens. The flip-flops grew by 141, mostly the fourth bit of every chip
stage and the separate write address of each bank. The worst path of A is
still the window into the u and v adders. In B it is now the write schedule
decode from the step counter into `next_entry` (177.09 MHz on seed 2), a
central path of two LUT levels that stays within one cycle of its own
registers.

The whole design of A without the finger bank (`make synth-pack-A`, the
core with the correlator of 0469473 and of 0eb07d0) packs as follows. The
stitched netlist's carry chains are proven by the flow as before, and the
replica check finds no shared register.

| `make synth-pack-A` | LUT4 cells | FF | EBR |
|---|---|---|---|
| correlator of 0469473 | 49,124 (58%) | 34,681 | 123 |
| correlator of 0eb07d0 | 46,812 (55%) | 34,963 | 123 |

## Tests

`make lint` is clean. The engine front bench passes every case, including
`correlator-A/B`, `correlator-badmap` (still stopped by `lanes end in store
bank`), `correlator-badread`, `engine-A/B` and the new `lane-adder` pair.
`make unit-engine_back` passes. The top-level cases `tb_basic`, `tb_r8_banks`
and `tb_r4_resets` pass in A and B. The planted bug P01 is still caught by
`correlator-A`.

`make four-state` fails to compile in Icarus at 0eb07d0, because the
elaborated synthesis view now has CCU2C cells and the script reads only
Yosys's `common_sim.vh`. With `$share/ecp5/ccu2c_sim.vh` added to its
`iverilog` line, a copy of the script passes in both variants
(`PASS four-state variant A`, `PASS four-state variant B`, 10,082 checks
each). The script itself is left for that change. The other top-level
cases, the full-size builds and the netlist smoke run were not run on this
change.
