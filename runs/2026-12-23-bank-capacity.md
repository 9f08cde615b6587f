# How much of the device routes: the finger bank's fourth attempt

Run b10 left the whole design with the finger bank unrouted at 90% (A) and
92% (B) of the LUT cells. Before cutting further we wanted two answers: is
the congestion local, so that placement could spread it, and at what fill
does this design route at all. The answers set how much the bank and the
rest must shrink.

## Where the overuse sits

The static placement of B seed 1 from b10 (RTL of c1eefc3) was routed again
for three router2 iterations with `--router2-heatmap`. Overuse was 133,609,
94,791 and 78,038 wires, as in b10. At iteration 3, 93% of the tiles had
overused wires and the hottest tenth of the tiles held only 25% of the
overuse. By wire type:

| wire type | share of overuse, iteration 3 |
|---|---|
| local and slice-input wires (`NONE`) | 24.1% |
| vertical 2-span (`V02`) | 24.0% |
| horizontal 6-span (`H06`) | 17.4% |
| horizontal 2-span (`H02`) | 10.7% |
| 1-span and 0-span | 19.0% |
| vertical 6-span (`V06`) | 4.9% |

Against a mean of 13.0 overused wires per tile, the engines' cells sat on
13.7, the finger bank's on 14.9, the chip filters' on 18.4 and the detector's
on 21 to 33. No unit is a hot spot that a region or a different spread would
clear. The congestion covers the whole die.

## Capacity probe

`FINGER_UNITS` (ac2857d) leaves finger units out of the bank in a full-size
build and is used for nothing else. A was built with two and with three of
the four units on the RTL of a6fe9a9, one seed each, with the committed shell
placement of 0a32c7a:

    make full VARIANT=A FINGER_BANK=1 FINGER_UNITS=3 SEEDS=1 BUILD=build/u3
    make full VARIANT=A FINGER_BANK=1 FINGER_UNITS=2 SEEDS=1 BUILD=build/u2

| build | LUT cells | flip-flops | EBR | multipliers |
|---|---|---|---|---|
| A without the bank (b10) | 48,864 (58%) | 33,365 (40%) | 123 | 96 |
| A with two units | 63,538 (75%) | 44,988 (53%) | 155 | 120 |
| A with three units | 69,474 (83%) | 49,996 (59%) | 170 | 132 |
| A with four units (b10) | 75,454 (90%) | 54,946 (65%) | 185 | 144 |

Both probes were first placed with the heap placer, as A with four units had
to be, and then again with the static placer, the default of `make full`.
Fewest overused wires that router2 reached, and where it went after:

| build | heap placement | static placement |
|---|---|---|
| without the bank (b11, seed 1) | | 58,031 at iteration 1, 33 at 20, routed |
| two units | 27,536 at iteration 7, 37,464 at 12 | 2,937 at iteration 15, 8,837 at 31 |
| three units | 51,250 at iteration 5, 65,800 at 9 | 23,783 at iteration 8, 27,986 at 11 |

Every probe route was stopped once its overuse had risen for several
iterations. The static placement leaves far less congestion than the heap
one at the same fill, which is why `make full` uses it. Even so, two units
at 75% of the LUT cells did not converge. The design routes at 58% and not
at 75%, so the whole design with four units has to come down to about 70%
of the LUT cells or less, near 58,500 cells in A. That is some 16,000 cells
below this session's pack with the bank (74,816 in A), about two thirds of
what the bank itself takes. The plan's rows (the bank at 11,000 LUT4, the
whole design near two thirds of the device) were set for this reason, and
trims of a few hundred cells a unit cannot close that gap.

## What this session cut

The finger unit was trimmed without a change of behaviour (w-fcut, merged
as f6a4336): the user sums start at a bias so that the soft symbol's
rounding is a shift, the send slot's latency is folded into one subtraction,
the adaptation's sums are 38 bits, the combiner reads the early sums from
their group, the multipliers' operand and product registers sit in the DSP
blocks, and an update's weight is carried once. One unit, `make ooc
UNIT=finger_unit` at 5f7f14a and at bc07a8a:

| unit | LUT4 | flip-flops | EBR | MULT | Fmax of four seeds (107) |
|---|---|---|---|---|---|
| A, before | 5,400 | 4,925 | 15 | 12 | |
| A, after | 5,206 | 4,136 | 15 | 12 | 114.85 to 121.05 MHz |
| B, before | 6,082 | 5,137 | 19 | 12 | |
| B, after | 5,805 | 4,440 | 19 | 12 | 113.47 to 116.63 MHz |
| A six slots, before | 6,339 | 5,424 | 21 | 12 | |
| A six slots, after | 6,115 | 4,636 | 21 | 12 | 112.25 to 118.88 MHz |

The whole design with the bank then packs as follows (`make synth pack
FINGER_BANK=1` at ac2857d, which also has the kept register copies of
00dad55):

| pack | b10 | ac2857d |
|---|---|---|
| A, LUT cells | 75,454 (90%) | 74,816 (89%) |
| A, flip-flops | 54,946 | 52,426 |
| B, LUT cells | 77,559 (92%) | 76,945 (91%) |
| B, flip-flops | 55,522 | 53,371 |

The EBR counts are unchanged (185 and 204). No route of the whole bank was
tried on these packs, because the probe shows that they are far above what
routes.

Building A's unit without its adaptation (`ADAPT=0`) shows the adaptation at
about 1,860 LUT4. The group adders take 384 LUT4 and the held symbol's
capture and read multiplexers about 480. Reaching the bank's row needs a
different structure (a serialised adaptation shared more widely, or adders
in the DSP blocks' ALU54B, which Yosys does not infer), not local trims.

## ABC's delay target

ABC9 maps for the least depth first. Giving it a delay target lets it trade
depth for area. On one finger unit of A (3,410 LUT4 cells after mapping, 861
carry cells) `-D 9000` and `-D 12000` gave 3,230, `-D 6000` 3,258 and
`-D 4000` 3,410. On the correlator `-D 6000` gave 5,758 against 5,791. The
saving, about 700 LUT4 over the four units, does not justify a flow with a
separate mapping for one clock domain, and it was not adopted. These runs
used a script in /tmp that ran `synth_ecp5 -run :map_luts`, then `abc9 -W 300
-D <ps>`, then `synth_ecp5 -run map_cells:`.

## Not done

The probes were built on one seed each. B was not probed, and a probe with
one unit, which would narrow the limit between 58% and 75%, was not run.
