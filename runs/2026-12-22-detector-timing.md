# Path detector timing

In the placement estimates of the full build two of the largest groups of
failing `clk_core` endpoints were in the path detector, the sorted list of
peaks and the descriptor capture:

    601 endpoints, worst 10.47 ns  core.detector.candidate[] -> core.detector.peaks[]
    194 endpoints, worst 11.25 ns  core.detector.ready_seen[] -> core.detector.desc

Out of context at 15660ca the detector met its 160 MHz goal on only two
seeds of four in A and one in B. The misses were the allocator's pair test
and the list insertion:

    A seed 1  6.63 ns  u_alloc.delay -> u_alloc.pair_below.DI       150.92 MHz
    B seed 1  6.86 ns  u_alloc.pair_delay -> u_alloc.slot_beam.CE   145.88 MHz
    B seed 3  6.40 ns  candidate -> peaks[1].LSR                    156.35 MHz

## Cause and fix

The list compared the new candidate with all eight entries and moved the
entries in the same cycle. Each entry's select and enable hung on two
32-bit comparisons, and the candidate fanned out to all of them. The
insertion now takes two stages. The first compares the candidate with the
list as the insertion ahead of it will leave it, using one more comparison
with that earlier candidate, and registers the result. The second moves the
entries on that registered result alone. A candidate can still follow
another in every cycle, which B needs, so the selection pass keeps its 518
cycles. The threshold test, the lane choice of B and the neighbour tests
are now made as each profile word is taken, so the compare stage starts
from registers. The unload shifts every entry down whatever its value and
fills the list with free entries, which replaces the clear at the limit.

The old unload moved an entry down only while the unload's all-ones
candidate compared above it, so a peak of exactly 0xFFFFFFFF stayed at the
top and a copy of the last candidate took its place in the peak RAM. A
grid can saturate from `ACCUM_COUNT` 32 upward, so a strong path could be
reported with the wrong delay. The unit bench now has a grid with two
saturated peaks ahead of smaller ones, and the parent commit's RTL fails
it (`record 109: (15, 0, 2, 511, 8)`, model `(15, 0, 2, 50, 10)` in A).

The allocator read a slot's delay through a 4:1 select, formed its two
neighbours with adders and judged the pair in the next cycle straight into
the slot enables. A pair now takes two cycles in the keep phase. The first
tests the distance with one subtraction and registers the decision, and the
second applies it. Keeping and releasing take 32 cycles instead of 16, so a
grid takes 8,812 cycles instead of 8,796.

The descriptor was copied in the cycle that the grid was chosen, so its 130
enables and selects came from the queue logic behind `ready_seen`. It is now
copied a cycle later from the chosen engine's crossing register, under one
enable register. The take still lasts four cycles.

## Results

`make ooc UNIT=path_detector VARIANT=A|B SEEDS="1 2 3 4" OOC_TARGET=160`,
JOBS=4. LUT4 is counted as the plan counts it (`flow/unit_table.py`), and
nextpnr cells are `TRELLIS_COMB`.

| variant | commit | Fmax by seed 1 to 4, MHz | seeds met | LUT4 | nextpnr cells | FF | EBR |
|---|---|---|---|---|---|---|---|
| A | 15660ca (before) | 150.92, 161.06, 158.53, 170.47 | 2 | 2,598 | 2,748 | 1,805 | 3 |
| B | 15660ca (before) | 145.88, 160.51, 156.35, 148.74 | 1 | 2,847 | 3,005 | 1,950 | 4 |
| A | 9a65b75 | 197.55, 192.05, 190.80, 183.39 | 4 | 2,577 | 2,723 | 1,764 | 3 |
| B | 9a65b75 | 177.43, 181.06, 169.72, 185.29 | 4 | 2,791 | 2,945 | 1,874 | 4 |

Two intermediate netlists were placed but not committed. The two-stage list,
the allocator and the descriptor change alone met A on four seeds (165.4 to
180.8 MHz) and missed B on all four (149.6 to 157.8 MHz), on the threshold
and neighbour comparisons in front of the compare stage. Registering the
threshold test and the lane choice with the word left B at 159.67 MHz on
seed 1, on the right-neighbour comparison, which is now made a word earlier
from the profile RAM's output.

The worst paths now run from the candidate's value through a comparison
into the compare stage's register, and in B seed 1 through the report's
word select:

    A seed 4  5.45 ns  offer_value -> above[3].DI                   183.39 MHz
    B seed 3  5.89 ns  offer_value -> above[6].DI                   169.72 MHz
    B seed 1  5.64 ns  u_report.word -> u_report.source.LSR         177.43 MHz

## Record latency and ACCUM_COUNT_MIN

`tb_r13_min_count` announces both engines' grids in the same cycle at
`ACCUM_COUNT` 3. The last record of the second grid left 1,993 samples after
`S_last` in A and in B (least lead 1,079 samples on its effect time), against
1,990 (lead 1,082) with the parent commit's detector in A. The grids' first
records left 8,812 cycles apart, against 8,796. Two grids then take 17,624
of the 18,432 cycles of a count of 3, so 808 cycles remain and
`ACCUM_COUNT_MIN` = 3 still holds. The derivation in `doc/budgets.rst` and
the table of `doc/specification.rst` that sets the minimum now use these
figures, in place of 8,800 cycles per grid and 832 to spare. The scan
itself did not change, so a page still goes back right after its own scan,
at most 1,942 samples after `S_last` when the other engine's grid goes
first (1,940 before), against the 2,048 by which the engine needs it.

## Checks

At 9a65b75, `make unit-detect` passed in A and B, with three new grids (a
candidate at every other delay, even and odd, with frequent ties, and the
saturated peaks). Two faults were planted by hand to see the bench fail.
Without the forwarding in the compare stage B failed (`report 41 ...
byte 29: 0x67, model 0x64`) and A passed, since A never sees candidates in
consecutive cycles. An allocator whose kept flag survives into the next
slot failed both (`100 records, model 114` in A). `make mutants` caught 4 of
4, P02 in the detector among them. `make lint` and `make docs` passed.
`JOBS=3 tb/top/run_all.sh` at 6e3f4fb gave 44 of 44 cases passed, both
variants, with no listed misses. Its closing summary was not printed,
because the shell that had started it in the background ended first, so the
count is taken from `build/tb/results.txt` (44 `PASS` lines, no `FAIL`).

## Not done

No full-size placement was made with this detector, so the two in-context
groups above are not yet measured again. The detector still exceeds its
LUT4 row (2,000) by 29% in A and its flip-flop row (1,500) by the crossing
registers of 408b30e.
