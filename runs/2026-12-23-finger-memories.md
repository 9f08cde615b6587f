# Finger unit memories

The finger unit of A took 24 EBRs and that of B 29, so four units do not
fit the device beside the search path. We looked at three of the unit's
memories for a cut that leaves the arithmetic and the model untouched. Only
the user sums of A got smaller. The combiner weights cannot share one block,
and the pilot sums need a change to the adaptation's read timing first. The
arithmetic for all three follows.

## User sums

A user's sum for one slot was one word of `{I, Q}`, 80 bits at `SUM_BITS` 40.
The unit now keeps I and Q as two words of `SUM_BITS` each when the memory
has 256 entries or fewer. Every add and every send reads and writes the I
word and then, one cycle later, the Q word. In A the 256 entries
(8 users x 32 slots) become 512 words, so the memory has exactly the depth
of one block in its 512 x 36 shape:

| `SUM_BITS` | one word of I and Q | separate words |
|---|---|---|
| 40 | 256 x 80, 3 EBR | 512 x 40, 2 EBR |
| 36 | 256 x 72, 2 EBR | 512 x 36, 1 EBR |

B keeps one word per entry. Its 1,024 entries (16 users x 64 slots) are
deeper than one block, so a 1,024 x 2W memory uses the 1,024 x 18 shape and
takes ceil(2W / 18) blocks, and a 2,048 x W memory uses 2,048 x 9 and takes
ceil(W / 9). These are equal for every W (5 at 40, 4 at 36), and 2,048 x 36
is 73,728 bits, exactly four blocks of 18,432, so no layout of B's sums fits
in fewer than four blocks. A scratch build with the split forced on in B
confirmed 5 and 4 EBR. The split would save B 54 LUT4 and 151 flip-flops, but
it doubles the clearing sweep after a reset to 2,048 cycles, which is the
whole of the bank's warm-up before it feeds samples, so we left B as it was.

### Port use

The sums sit in a simple dual-port block, one read and one write per cycle.
In every 256 cycles (one data symbol) A has at most 32 finger outputs and
8 sends, B 64 outputs and 16 sends.

| | accesses per 256 cycles | read cycles | write cycles |
|---|---|---|---|
| A before | 32 adds + 8 sends | 40 (16%) | 40 (16%) |
| A now | 32 adds + 8 sends, two words each | 80 (31%) | 80 (31%) |
| A now, six slots | 48 adds + 8 sends, two words each | 112 (44%) | 112 (44%) |
| B (unchanged) | 64 adds + 16 sends | 80 (31%) | 80 (31%) |

The peak matters more than the average. The combiner gives one output at
most every GAP cycles (4 in A), so an add holds the port for two cycles of
every four. A send that started one cycle before an add would have its Q
word meet the add's I word, so a send waits for a cycle that is not followed
by an add. The combiner's `valid_pair && last_pair && active_pair` says that
one cycle ahead. With adds every four cycles at `c`, cycle `c + 2` is still
free for a send, and sends are due once every 32 cycles in A, so a pending
send always goes before the next one is due. A simulation check stops the
run if an add is ever issued on a Q word.

### Read hazard

A read issued in cycle `c` returns its word in `c + 2` through the block's
register and one in the fabric, and the sum is written back in `c + 2`. The
next add to the same word is at least GAP cycles later and reads in
`c + GAP`, which sees the write only if GAP is at least 3. Both words of an
access shift by the same cycle, so the rule and the forwarding for GAP 2 are
unchanged. A has GAP 4 and needs no forwarding.

In practice no two adds to one entry are even GAP cycles apart. The fingers
of one user sit in one lane, so their outputs come a round (16 cycles)
apart. A scratch build of B with the split forced on passed the finger bench
with the forwarding removed, so neither bench exercises it.

The sweep that clears the sums after a reset now takes 512 cycles in A
(256 before), inside the 2,048 cycles for which the bank drops samples after
a restart.

## Combiner weights

The combiner reads the weights of two antennas (2 x 36 bits) in each of its
cycles, from two memories of 256 x 36 that each fill half a block. A DP16KD
reads at most 36 bits per cycle, because the 512 x 36 shape exists only as a
pseudo dual-port block with one write and one read port, and the true
dual-port shapes are at most 18 bits a port. One block therefore cannot feed
the combiner, whatever the write traffic.

The writes would have fitted. The adaptation writes 8 weights (A) or 4 (B)
per finger and pilot symbol of 4,096 cycles, 32 x 8 = 64 x 4 = 256 writes,
6.25% of the cycles, and a record writes 8 or 4. The combiner is busy half of
the cycles (75% with six slots). Reading ahead into registers does not help
either, because the bank to read is decided only in the symbol's first
cycle from the finger state, so both banks would have to be fetched, two
weights per cycle on average.

A cut of one EBR is possible elsewhere in this section. Bank 0 of the
adaptation's own copy always holds what the combiner's bank `latest` holds,
because the same update writes both, so only the copy's record bank of 256
words is its own. Those words fit in the unused upper half of the two
combiner memories. The adaptation would then read through the combiner's
ports, which the combiner holds for up to 8 cycles in a row, while a job
latches its weight at a fixed step 3 to 5 cycles after the address changes.
The job would have to wait for a free cycle, which is a change to the
adaptation and was not made.

## Pilot sums

The open sums are read and written back in every combiner cycle, 80 bits
each way (64 after the narrowing). One block in the 512 x 36 shape reads and
writes 36 bits per cycle, so they need ceil(80 / 36) = 3 blocks, or
ceil(64 / 36) = 2, which is what they take. Their combiner cycles come eight
in a row, so they cannot be spread.

The finished sums are written once per pilot and read by the adaptation, and
they fill 128 of the 512 rows of their blocks, as do the open sums. Both
could share the open sums' blocks, which would save 3 EBRs now and 2 after
the narrowing. The write port has room, because the finished sum can be
written in place of the open sum in the pilot's last symbol, after which the
open sum reaches no launch before the next pilot restarts it. The read port
does not, because the adaptation would read where the combiner reads the
open sums for up to 8 cycles in a row, and a job needs its word within 5 cycles
(pilot pass) or 3 (update pass) of the address change. It would need either
the job's words fetched ahead into registers (GAP x 80 = 320 flip-flops in
A, 160 in B) or a job that waits. Neither was done.

The finished sums could also keep one antenna per word, 256 x 40 in 2
blocks now and 256 x 32 in 1 after the narrowing, a block less in both
variants, and the job would read its antenna's word at the step it reads
now. A launch, however, delivers two antennas in each of its GAP cycles, and
the launches of all lanes can follow each other, so every second word would
wait in a queue (up to 8 words in A) and drain in the cycles without a
launch. With both lanes of A launching back to back and the adaptation
idle, the first lane's odd words drain in the four cycles after the second
lane's launch, and its job reads the first of them four cycles later. A
dropped symbol that ends a pilot is captured in the free cycles and writes
as well, which would use up that margin. With six slots per user the
launches of one pilot period can fill 12 cycles of every 16, and the queue
would grow by 8 words a round. The queue itself, 16 words of 48 bits with
their addresses in distributed RAM, would cost roughly 60 LUT4 per unit (an
estimate, not built), and LUTs are what the device has least of. We did not
build it.

## Figures

`synth_ecp5` of `finger_unit` alone, LUT4 counted as the unit table counts it
(LUT4, two per CCU2C, four per TRELLIS_DPR16X4). The rows at `SUM_BITS` 36
come from scratch copies of the same RTL with only that localparam changed,
which were not committed.

| one unit | RTL | LUT4 | FF | EBR | MULT18X18D | user-sum EBR |
|---|---|---|---|---|---|---|
| A, before | 5170bdd | 5,945 | 5,378 | 24 | 12 | 3 |
| A, after | c51f1ef | 5,947 | 5,226 | 23 | 12 | 2 |
| A, `SUM_BITS` 36, before | 5170bdd | 5,928 | 5,334 | 23 | 12 | 2 |
| A, `SUM_BITS` 36, after | c51f1ef | 5,891 | 5,194 | 22 | 12 | 1 |
| B, before | 5170bdd | 6,418 | 5,367 | 29 | 12 | 5 |
| B, after | c51f1ef | 6,429 | 5,367 | 29 | 12 | 5 |
| B, `SUM_BITS` 36, before | 5170bdd | 6,370 | 5,323 | 28 | 12 | 4 |
| B, `SUM_BITS` 36, after | c51f1ef | 6,387 | 5,323 | 28 | 12 | 4 |
| B, split forced on (scratch) | c51f1ef | 6,375 | 5,216 | 29 | 12 | 5 |
| B, split forced on, 36 (scratch) | c51f1ef | 6,335 | 5,184 | 28 | 12 | 4 |

B's user sums work as before, and its 11 to 17 more LUT4 are what synthesis
made of the same logic written around the split. We did not trace them. The EBRs by memory, counted from the cell names of
the synthesized netlist at c51f1ef:

| memory | A | B |
|---|---|---|
| sample windows | 10 | 12 |
| code ring | 1 | 2 |
| control words | 1 | 1 |
| combiner weights | 2 | 2 |
| adaptation weights | 1 | 1 |
| open pilot sums | 3 | 3 |
| finished pilot sums | 3 | 3 |
| user sums | 2 | 5 |
| total | 23 | 29 |

With the narrower datapath that is being made in parallel (windows 4 EBRs a
group in A and 2 in B, 64-bit pilot words, `SUM_BITS` 36), a unit of A
would take 8 + 1 + 1 + 3 + 2 + 2 + 1 = 18 EBRs against the goal of 17, and
a unit of B 8 + 2 + 1 + 3 + 2 + 2 + 4 = 22 against 19. Folding the
adaptation's copy into the combiner memories would bring A to 17 and B to
21, and moving the finished pilot sums into the open sums' blocks as well
would bring A to 15 and B to 19. Both need the adaptation to read in the
combiner's free cycles.

## Timing alone

`flow/pnr.sh` on the synthesized unit of the rows above at `SUM_BITS` 40,
out of context at 107 MHz on seeds 1 to 4. That is what `make ooc
UNIT=finger_unit OOC_TARGET=107` runs after its synthesis, whose I/O step has
no cell to replace in this unit.

| one unit | RTL | MHz on seeds 1 to 4 | seeds met |
|---|---|---|---|
| A, before | 5170bdd | 105.34, 104.56, 105.40, 106.52 | 0 |
| A, after | c51f1ef | 103.69, 107.04, 109.00, 109.15 | 3 |
| B, before | 5170bdd | 103.70, 102.22, 102.47, 108.28 | 1 |
| B, after | c51f1ef | 99.97, 101.35, 103.59, 103.87 | 0 |

Every seed after the change, and seven of eight before it, ends in the
finger state's read-modify-write from `held_start` or `held_finger` into the
state's distributed RAM, which this change does not touch (B seed 1 before
ended in the adaptation's shifter). For example, on A seed 1 after the
change:

    Info:   clk-to-q  0.40  0.40 Source held_start_TRELLIS_FF_Q.Q
    Info: 2.41 ns logic, 7.23 ns routing
    ERROR: Max frequency for clock 'clk': 103.69 MHz (FAIL at 107.00 MHz)

In A the worst seed fell by 0.9 MHz and three seeds now meet the goal. In
B, whose user-sum logic is the same as before, the worst seed fell from
102.22 to 99.97 MHz and no seed meets it. No path of either variant runs
through the user sums, so we take both as the seed spread of one path and
not as a change of the unit's speed, but B's figures are lower and are
reported as measured. nextpnr packed A at 6,511 LUT cells (6,513 before).

## Tests

At c51f1ef:

| command | result |
|---|---|
| `tb/unit/finger/run.py` (`make unit-finger`) | PASS in A and B, 7,340 and 16,423 symbols compared |
| `tb/unit/finger/run.py --corrupt` | FAIL in A and B, as it must |
| `tb/unit/finger/run.py --fixed` | PASS in A and B |
| `tb/unit/bank/run.py` (`make unit-bank`) | PASS, normal, finger reset and core reset in A and B |
| `make lint` | no blocking messages, no new warning in the changed lines |
| `tb/top/run_case.py` `tb_soft_users`, `tb_soft_pause`, `tb_finger_reset` | PASS in A and B |
| `tb/top/run_case.py` `tb_soft_upper` | PASS in B |

Scratch copies of c51f1ef, not committed, on the finger bench:

| change in the copy | result |
|---|---|
| A without the wait before an add | stops on the check: `user-sum add issued on the Q word of another access` |
| split forced on in B (GAP 2) | PASS |
| as above, forwarding removed | PASS, so the forwarding is not exercised |
| as above, send due at position 9 | PASS |
| as above, without the wait before an add | stops on the same check |
| six slots per user, four of them used, A and B | PASS |

A probe of the A bench counted two sends held back by the wait and two by a
Q word, so the plain bench reaches both cases, if rarely.

## Not checked

The forwarding for GAP 2 is not exercised by any bench, before or after this
change. Six slots per user were simulated with only four of them assigned,
because the model has four fingers per user. The `SUM_BITS` 36 builds were
only synthesized, not simulated. The other top-level cases were not run.
