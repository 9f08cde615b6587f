# The finger bank's own logic

The finger bank packs at about 24,000 LUT4 in A against its row of 11,000,
and the whole design with it does not route. Most of that is the four finger
units, which are being cut apart from this work. Here we took what we could
out of the logic around them: the crossings, the committed table, the record
queues and the soft-symbol blocks. No output bit of the benches changed.

## What changed

| commit | change |
|---|---|
| cf114b0 | B's records cross and queue with weight positions 0 to 3 only. The allocator masks the upper four to zero, and the queue puts the zeros back. |
| 835963d | The committed table reads its held entries through one LUT RAM port. The sender waits while a commit is read, so a user's send can start up to 64 cycles later in B. |
| 0039822 | The block gatherer takes the lowest waiting unit's symbol through one case over whole 65-bit words. |
| 64d89f9 | Each unit gets its own kept `LMS_STEP` register. Fed from one register, units 0 and 1 (and 2 and 3) had their `lms_offset` merged, one unit driving the other. |
| 4b61b14 | A's four record queues share six EBRs (`finger_queues`), with a head register per unit filled one fetch a cycle. A record reaches its unit three cycles later, and each queue still holds 16. B keeps its LUT RAM queues, since the device has four EBRs left in B. |
| 66a702c | The table queues an active user again when the link went down between its compare and its write (see below). |

## Whole bank

Synthesis of `finger_bank` with its four units, LUT4 counted as the plan
counts them (LUT4, two per carry cell, four per LUT RAM), `TOP=finger_bank
VARIANT=A|B OOC_IO=1 yosys -c flow/synth.tcl`:

| | A, 0469473 | A, 66a702c | B, 0469473 | B, 66a702c |
|---|---|---|---|---|
| LUT4 | 22,734 | 21,846 | 26,083 | 25,215 |
| LUT RAMs | 544 | 326 | 732 | 608 |
| flip-flops | 18,157 | 19,003 | 19,484 | 19,104 |
| EBR | 62 | 68 | 80 | 80 |
| multipliers | 48 | 48 | 48 | 48 |

One finger unit alone takes 5,217 LUT4 in A and 5,843 in B at 0469473, so
the logic around the units fell from about 1,870 to 980 LUT4 in A and from
about 2,710 to 1,840 in B. The bank as a whole stays at twice its row.

## Each module alone

`make ooc UNIT=<module> VARIANT=A|B OOC_TARGET=<goal> SEEDS="1 2" JOBS=2`
(JOBS=1 after), with `PLACER=heap` for `finger_blocks` and `finger_queues`.
The goal is 160 MHz for `finger_links` and `finger_table`, 107 MHz for the
rest. `finger_links` contains `finger_table`. The after figures are at
4b61b14, and at 66a702c for `finger_links` and `finger_table`.

| module | LUT4 before | LUT4 after | FF before | FF after | EBR | MHz seeds 1, 2 before | after |
|---|---|---|---|---|---|---|---|
| `finger_links` A | 909 | 800 | 1,066 | 1,076 | 0 | core 237.3, 225.8, finger 199.2, 206.6 | core 216.5, 211.4, finger 232.7, 212.6 |
| `finger_links` B | 1,551 | 1,257 | 1,170 | 1,100 | 0 | core 201.1, 191.3, finger 177.8, 174.5 | core 183.7, 179.7, finger 174.0, 181.5 |
| `finger_table` A | 665 | 522 | 316 | 318 | 0 | 227.3, 229.5 | 221.9, 215.7 |
| `finger_table` B | 1,267 | 986 | 419 | 421 | 0 | 191.6, 199.0 | 178.3, 186.6 |
| `finger_queue` B, one | 272 | 192 | 14 | 14 | 0 | 216.5, 221.7 | 236.5, 237.0 |
| `finger_queue` A, one (no longer built) | 272 | | 14 | | 0 | 216.5, 221.7 | |
| `finger_queues` A, all four | 1,088 (four queues) | 186 | 56 | 934 | 6 (none before) | 216.5, 221.7 (one queue) | 125.4, 125.4 |
| `finger_blocks` A | 689 | 545 | 520 | 520 | 2 | 154.0, 145.4 | 132.2, 130.6 |
| `finger_blocks` B | 650 | 605 | 527 | 527 | 4 | 136.6, 136.8 | 137.6, 143.6 |

Every module meets its goal on both seeds. `finger_queues` ends on its fetch
choice: the landing flags into the empty-head test, the fetched pointer's
select and the read address back into the pointer's increment (7.98 ns).
`flow/units.tsv` still lists `finger_queue*4` for the bank's row, which in A
should now be `finger_queues*1`.

## Registers shared across units

`flow/check_replicas.py` on the synthesized `finger_bank` of A found 50 cells
of one unit driving another at 0469473 and 40 at 66a702c. The ten gone are
the `lms_offset` registers. The 40 left are the sample writer and round state
(`writing`, `variant`, `prime_state`, `ahead`) behind the shared sample
ready, which is by design. The bank's own modules had no merged copies.

## A table corner case

The compare stage reads a user's held flag two cycles before the write, and
a link-down in between clears the flags of users that are not committed
active. A commit that made a user active again with an unchanged entry then
left it neither held nor queued, and the restarted unit lacked its code until
a later commit changed the entry. No bench case reaches it. The write now
queues an active user whenever the link was down since its compare, and a
simulation check in `finger_table` requires every committed active user to be
held. The check failed in `tb_bank` with the held flag's write left out.

## Tests

`make unit-bank` (with `tb_queues`, which failed on a queue capacity of 15
and on a head fetched twice) and `make lint` pass at 66a702c. The top-level
cases `tb_soft_users`, `tb_soft_pause`, `tb_finger_reset` and `tb_r4_resets`
pass in A and B at 66a702c, and `tb_basic` (A and B), `tb_r13_min_count` (A)
and `tb_r4_resets` (A) passed at 4b61b14.

`make synth pack VARIANT=A FINGER_BANK=1` at 110b4c1 packs the whole design
of A at 73,620 LUT cells (88%), 53,981 flip-flops (64%), 191 EBR (91%) and
144 multipliers. The last pack with the bank, at ac2857d, had 74,816 cells
and 185 EBR, but the rest of the design has changed since, so the pack of
0469473 that would show this round alone was not made. B was not packed,
and nothing was routed.
