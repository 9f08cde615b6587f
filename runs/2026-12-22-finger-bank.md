# Finger bank joined to the core, and the soft-symbol stream

The bank puts the four finger units behind four crossings from `clk_core`
(`finger_links`), gathers their soft symbols into type 0x20 blocks
(`finger_blocks`) and hands the blocks to a fifth, prioritized source of the
Ethernet transmitter. These runs decided its shape.

## Bank testbench

`make unit-bank` (`tb/unit/bank/run.py`) drives the bank with finger samples,
records, shadow writes and commit acknowledgements and compares every unit's
soft symbols and every block word with `model/stps/finger.py`, in a plain run,
across a finger reset and across a core reset.

| run | result | cause | fix |
|---|---|---|---|
| first, A plain | sample gap flagged in all four units at sample 54 | a unit clears its sum memory for 256 cycles (1,024 in B) before it runs, and the 16-word FIFO overflowed | the words of the first 2,048 cycles after a restart are dropped |
| records from 2,500 samples | 11,975 symbol and block words differ, to the end of the run | the unit loads a user's code by stepping from chip 0, up to 53,000 cycles a user; a finger assigned earlier adapts on a wrong code and never meets the model again | records start after 13,500 samples, and the limit is stated in the specification |
| B | users 49 and 62 send no symbols | unit 3 of B compares the user with `FIRST_USER + USERS` in six bits, which wraps to 0, so it takes no user and no record | not in the bank, listed in `tb/unit/bank/known_misses.txt` |
| core reset | record port ready in the first cycle of the reset | the link flops fall a cycle late | the port is gated with `rst_core` |
| record offered with a finger reset | the record is lost | the core side learns of the reset three cycles later through the crossing | the rule is stated, and the bench offers it a sample into the reset |

Lines from the last run at 5b0863f:

    PASS bank normal A
      longest record wait 0 core cycles
      run: 124 blocks, 31040 entries compared, 4045 nonzero
    PASS bank finger-reset A
    PASS bank core-reset A
    MISS bank normal B, 1240 listed failures, first: run user 49: slots missing or repeated

In B every other user, the block format and counts, and both resets pass;
only the users of unit 3 fail. `--corrupt` (one flipped sample bit) fails the
run, 560 differences in A.

## Top-level cases

`tb_basic` in B failed on the first build with the bank: a report's first
job one symbol late (T 7108, k 9 against the model's T 6596, k 8). At
`ACCUM_COUNT` 3 the allocator sends the next grid's record for a slot while
the previous one is still pending, and the unit holds its record port low
until that one takes effect. The allocator then waited, the detector kept
the engine's page, and the engine skipped a job. A queue of 16 records per
unit (`finger_queue`) keeps that wait away from the allocator, and
`tb_basic` B then passed. The bench now fails a record that waits more than
100 core cycles.

The whole set, `JOBS=3 tb/top/run_all.sh` at 960b5f1, ended with

    0 listed misses
    44 passed, 0 failed

A run started before the queue was stopped after `tb_basic` and `tb_drift`
of B had failed as above, and a second one was stopped because an RTL edit in
the middle of it made every case rebuild the simulation at once.

`tb_basic` in A with `SOFT_ENABLE` written to 1 (a case file kept outside
`tests/cases`) sent 50 blocks over 40,000 samples, 25 per group with counts 0
to 24 and `s0` 160 to 544 in steps of 16, every FCS good, two blocks 8.6 us
apart every 51.2 us, and user 0's symbols nonzero from `s0` 368. In B the
same case sent 100 blocks, four groups for each `s0` from 48 to 432. A
second such case, a finger reset and then a core reset in mid-traffic, sent
160 blocks with good FCS. Group 0's count ran from 0 at `s0` 160, started
again at 0 with `s0` 576 after the finger reset, and went on at 25 with `s0`
1,120 after the core reset. The existing checker fails both runs only on the
0x20 frames and on `SOFT_ENABLE` answering, which it predates (54 and 162
errors in A and 104 in B, none of another kind), so the reports, records, registers and PAUSE
still check with the blocks on the link.

## Timing alone

| module, RTL | `clk_core` MHz | `clk_finger` MHz | LUT cells | FF |
|---|---|---|---|---|
| `finger_links` B, 9f80b16 | 79.4, 79.2, 79.7, 77.4 | 169.8, 184.1, 173.6, 198.6 | 4,379 | 1,097 |
| send pointer, compare on registered reads (not committed) | 125.5, 125.7, 128.7 (seeds 2 to 4) | 184.8, 200.4, 194.4 | 4,736 | 1,193 |
| write stage registered, 96b220e | 138.7, 140.4, 139.8 (seeds 2 to 4) | 163.5, 194.0, 167.3 | 4,157 | 1,243 |
| queue flag a cycle ahead, c4ba748 | 160.6, 169.9, 173.0, 176.0 | 197.0, 166.0, 155.6, 183.0 | 4,300 | 1,250 |
| word selects, 11fd616 | 184.2, 173.6, 180.6, 184.2 | 173.8, 189.8, 186.5, 162.4 | 3,230 | 1,425 |

Seed 1 of the two middle runs was not kept.

The first path ran through a priority encoder over the 64 queued users into
the table's read address, the second from the 41-bit entry compare into the
write enables of the distributed RAM, the third from the send pointer through
a 64-way select of the queue flags. `synth_ecp5` made the 64-way read of the
shadow table 2,870 LUT4, and `word_select` (16 ways at 8 LUT4 a bit) and a
register between the groups cut `finger_table` from 3,465 to 2,264 LUT4.
The `clk_finger` figures come from the same runs at a 160 MHz target, above
that clock's goal of 107 MHz.

`finger_blocks` B never converged with the static placer (EBR overlap
stayed at 50%) and was stopped. With `PLACER=heap` it reached 137.4, 148.0,
137.6 and 136.5 MHz against 107. `finger_queue` reached 215.5 and 216.8 MHz
on two seeds. The Ethernet unit with the blocks reached, on seeds 1 to 4,
`clk_sys` 180.5, 175.3, 165.6 and 175.1 MHz against 167 and `clk_finger`
180.3, 207.1, 192.8 and 188.0 MHz. Seed 3 misses on the response FIFO path
of the earlier runs. Sizes are in `doc/budgets.rst`.

## Synthesis and pack of A

`make synth pack VARIANT=A` at 960b5f1 synthesizes the core with the bank
(56,613 LUT4, 15,014 CCU2C, 3,502 TRELLIS_DPR16X4, 55,598 flip-flops, 182
DP16KD, 144 MULT18X18D), stitches it to the shell (`check_stitch` passes on
11,811 shell and 143,574 core cells) and stops in the pack check:

    TRELLIS_COMB   121343 /  83640  145%
    check_pack: over capacity: TRELLIS_COMB

The EBRs (193 of 208) and multipliers (144 of 156) fit. The four units, at
about 15,000 LUT cells each, are what the device cannot hold, and CI's
`synth-pack` steps fail until the smaller units land. B was not packed.

## Not run

The shell placement check of a full build. The shell netlist changed, and
only 8,252 of its 11,811 synthesized cells carry a name found in
`constraints/shell.place` (10,311 of 11,393 before), so that check is
expected to fail until the shell is placed again. Nothing was placed or
routed at full size, and the full-length Verilator runs were not made.

## Pack of A with the reworked units

The finger unit was reworked in two halves (`runs/2026-12-22-finger-front.md`,
`runs/2026-12-22-finger-back.md`) and the halves merged at a391452. The
only conflict in the RTL was a width declared by both. `synth_ecp5` of one
unit alone then gives:

| one unit | LUT4 (unit table count) | FF | EBR | MULT18X18D |
|---|---|---|---|---|
| A, 4 slots, before | 13,441 | 6,028 | 17 | 12 |
| A, 4 slots, a391452 | 5,945 | 5,378 | 24 | 12 |
| B, 4 slots, before | 17,191 | 6,378 | 21 | 12 |
| B, 4 slots, a391452 | 6,418 | 5,367 | 29 | 12 |

`tb/unit/finger/run.py` and `tb/unit/bank/run.py` pass in A and B on the
merged RTL, and the finger bench fails with `--corrupt` (user 15 slot 9,938
differs in B).

`make synth pack VARIANT=A FINGER_BANK=1` at 091ba65 then stops in the pack
check again, now on block RAM:

    TRELLIS_COMB   82890 /  83640   99%
    TRELLIS_FF     56875 /  83640   67%
    DP16KD           221 /    208  106%
    MULT18X18D       144 /    156   92%
    check_pack: over capacity: DP16KD

The units' despreading reads block-RAM sample windows, five EBRs per group
of 16 fingers in A, so the distributed RAM it saved came back as 40 EBRs of
the bank's 96. Even with EBR to spare the LUTs would fill 99% of the device,
which would not route. B was not packed; its units take 20 EBRs more than
A's.

`make ooc UNIT=finger_unit VARIANT=A OOC_TARGET=107` at a391452:

    seed1: TRELLIS_COMB 6513, TRELLIS_FF 5378, DP16KD 24, MULT18X18D 12
      clk  105.34 MHz  goal 107.00  MISSED
    seed2: clk  104.56 MHz   seed3: clk  105.40 MHz   seed4: clk  106.52 MHz

Every seed ends in the combiner's read-modify-write of the finger state
(`held_start` or `held_finger` into the write data of `finger_state`'s
distributed RAM). The back half's record proposes a second copy of that
RAM read in the capture cycle, with a bypass for a job that writes the same
finger, which was not tried.
