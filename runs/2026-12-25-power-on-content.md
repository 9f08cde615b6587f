# Power-on content in the top-level runs

A finger unit read code-ring words that its user's code generation had not
written since power-on, after a `RETIME` while the user's code was still
loading, and their pilot edges stopped the run on the unit's own check. The
top-level runs had never shown it, because Verilator starts every variable
at zero unless told otherwise, and a zero ring word carries no edge. So the
runs now start every variable without a reset or an initial value from
random content drawn from the case's seed (`+verilator+rand+reset+2
+verilator+seed+N`, N the case's seed plus one), and the finger bench does
the same. Netlist runs keep the cell models' configured values.

## First runs

`tb/top/run_all.sh` with random content, on the RTL of 8ecfd53 and then
after each round of mends:

| run | passed | failed | first failure |
|---|---|---|---|
| 1 | 0 of 69 | 69 | `align_read: group 0 phase copy 0, phase 6` at the first core edge |
| 2 | 59 of 69 | 10 | `finger_unit: the pair bus does not carry the held symbol's pair` at the first finger edge, and `tb_reg_map` reading `STEER` 0x04ff as 036e0276 |
| 3 | 69 of 69 | 0 | |

Run 1 stopped every case on simulation checks that compare register copies
with their originals. Those checks ran from the first edge, before any reset
had acted, and now hold from the end of their reset. One of them also showed
that the crossbar's reset register `grid_rst` had no power-on value, so the
crossbar could run its first cycle unreset. It now starts asserted, as the
correlator's copies do, which is the one change to the routed netlist (run
b35).

Run 2 found the finger links' `restart` without a power-on value, so the
units ran their first cycle unreset, and the steering shadow's read-back
copy, whose power-on value the register map gives as 0 while the RTL did
not state it. The restart now starts asserted, and the steering shadow and
its read-back copy are marked as relying on the zeros that configuration
loads (`ebr_sdp` `ZEROED`, which only the simulation model reads).

## The cases

`tb_retime_code_load` and `tb_retime_code_load_forward` restart the front
end's count 2,370 stamps lower or 206,340 higher while a finger unit loads
the code of a user whose first records wait across the jump, then write
`RETIME`. Whether the unread ring words carry both edges depends on the
random content, and seed 6 gives it in A's unit 3 and B's unit 2. Before
the mend all four runs stopped on `finger_unit: adaptation took a stale or
missing finished pilot sum`, 88 to 123 us after the `RETIME`. With seed 7,
which sets no edge there, they passed with every later grid and soft-symbol
block equal to the model. With the code ring read as zero outside what the
generator has written since the hand-over (9909fd1) they pass with seed 6.

A review of every memory of the RTL found one more read of that kind: a kept
move one half-chip down from an even delay, while the user's code still
loads, sent the dropped symbol to the combiner without the fresh flag, so
it started from a state word that nothing had written. A simulation check
now fails on that (810e5a2), and the finger bench's `run.py --loading` made
it fire in A (finger 28) and B (finger 60). A kept move no longer drops a
symbol before the finger's first (3a8a193), and the case passes.

## Unit timing

The first form of the ring's bookkeeping kept one write count per user
read, incremented and written back through `engine_user`. `make ooc
UNIT=finger_unit VARIANT=B` on 3a8a193 gave 109.18, 108.61, 106.77 and
116.92 MHz against the unit's 107 MHz, the worst path in every seed being
that count, 9.37 ns on seed 3:

    loader_user -> engine_user -> ring_filled[engine_user] + 1 -> ring_filled
    2.32 ns logic, 7.05 ns routing

A on the same RTL met on all four seeds (111.94 to 121.37 MHz, on the
adaptation's shifter). Each user now counts its own writes, decoded from
the burst's user (71b45db).
On 71b45db the unit meets its goal alone on every seed:

| variant | seeds 1 to 4, MHz | LUT cells | flip-flops |
|---|---|---|---|
| A | 120.29, 117.88, 121.07, 124.47 | 5,014 | 3,943 |
| B | 116.17, 115.58, 114.67, 110.75 | 5,923 | 4,487 |

The ring's bookkeeping (a first slot and a write count per user, and the
compare on the read) takes B from 5,475 LUT cells at d0b731c to 5,923.
