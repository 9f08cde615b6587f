# The clk_core paths of b16 in the sequencer and the correlator

Three of the worst `clk_core` paths of b16 (`runs/2026-12-23-full-b14.md`)
start in the engine's sequencer or the correlator's write schedule, and each
is a register driving one or two LUTs into flip-flops placed far from it:

| seed | delay (routing) | from | to |
|---|---|---|---|
| A 1 | 9.81 ns (8.93) | correlator `write_select` | store bank 13's data input |
| A 2 | 9.26 ns (8.14) | sequencer `have_next` | `code_number` enable |
| B 1 | 10.58 ns (9.46) | sequencer `have_next` | `next_start` enable |

The fourth, B seed 2, is in the shell's alignment reader and was left. The
sequencer is mended in 9c627a9 and the correlator in e0a681b.

## Sequencer launch

`launch = strobe_2 && have_next && due_launch && job_ready` went into one LUT
that enabled the next job's start and symbol, the code generator's load, the
job outputs and the grid state, about 280 flip-flops between the code
generator's side and the correlator's. The launch is now decided on
`strobe_1` from the same comparison, into a kept register for each of five
groups (next job, code load, job outputs, grid state, end of grid), and the
sequencer registers the units' idle flag itself, one kept copy per group, in
place of the engine's `job_ready`. Each enable is then one LUT of two
registers placed by its own group. In the cycle of `strobe_1` nothing that
the decision reads can change but the page flags (a release) and the search,
because strobes come at least nine cycles apart. Both are in the early
decision.

The same shape was found five more times in `engine_seq.sv`, and each was
mended the same way:

| decision | before, loads in A / B | now, loads in A / B |
|---|---|---|
| commit at a boundary (`commit_now`) | one LUT, 68 / 68 | two kept registers, 37 and 32 |
| idle commit | in the boundary and search enables | decided ahead but for `commit_req`, one LUT of 52 |
| take of a found user | one LUT, 66 / 84 | one register, 65 / 83 |
| step to the next candidate | one LUT, 29 / 49 | one register, 26 / 44 |
| load of the live table | one register, 74 / 148 | two kept copies, 47 and 35 / 90 and 67 |

Loads are the LUT and flip-flop inputs, clock enables included, on the net
of the register or of its LUT in the netlists of `make ooc`. The idle
commit still takes the register block's request in its last LUT, because the
request can rise in the cycle of `strobe_2` itself, and taking it a cycle
earlier would move a commit by a strobe.

## Correlator write select

Each store bank had two copies of its select, one for each 13-bit half of
the write data. The multiplexer of a bit sits between lanes of slots 0, 3, 6
and 7 and the bank, so the multiplexers of one bank spread along the lanes.
Each bank now keeps six copies, one for every four or five data bits. No
other enable in the correlator's control reaches 32 loads through one LUT:
the largest are the job acceptance (27 loads), the write schedule's decode
(26) and the hand-off (17).

## Assertions and planted faults

Every early decision is checked in simulation against the same decision
taken on `strobe_2` from the old expressions, and a strobe in two adjacent
cycles stops the run. The bank swap copy of the table load is checked against
the load, and every select copy of every bank against the select that the
schedule decoded. Each check fired once on a fault planted by hand, and each
plant was removed:

| plant | run | message |
|---|---|---|
| launch decided on `strobe_2` | `seq-A` | `next job advanced on 0 0, due 1` |
| boundary commit decided on `strobe_2` | `seq-A` | `commit taken on 0 0, due 1` |
| idle commit decided on `strobe_2` | `seq-A` | `idle commit taken on 0 against the flags` |
| take without the `SEARCH_START` case | `seq-A` | `candidate 14 taken on 0 in search state 2` |
| step without its scan end | `seq-A` | `scan stepped on 1 past candidate 13 in search state 2` |
| step without its found flag | `seq-A` | `scan stepped on 1 past candidate 3 in search state 2` |
| bank swap on idle commits only | `seq-A` | `bank swap 0 and live load 1 out of step` |
| bank 13 select copy 2 inverted | `correlator-A` | `store bank 13 select copy 2 is 1, not 0` |

## Timing alone

    make ooc UNIT=<module> VARIANT=<v> OOC_TARGET=160 SEEDS="1 2 3" JOBS=3

"Before" is 84de940. No seed printed a hold violation. LUT and FF are
nextpnr's `TRELLIS_COMB` and `TRELLIS_FF`.

| unit | before (MHz) | after (MHz) | LUT / FF before | after |
|---|---|---|---|---|
| `correlator` A | 194.93, 186.88, 200.60 | 195.47, 168.72, 196.19 | 10,455 / 7,332 | 10,451 / 7,492 |
| `correlator` A, seeds 4 to 6 | 190.91, 195.20, 200.32 | 193.42, 199.76, 200.36 | | |
| `engine_seq` A | 202.51, 196.04, 188.47 | 196.81, 196.62, 199.80 | 1,571 / 933 | 1,571 / 965 |
| `engine_seq` B | 176.34, 188.18, 186.99 | 181.23, 177.59, 185.77 | 2,145 / 1,067 | 2,144 / 1,099 |

Alone, a unit is placed compactly, so the far-apart paths of the full build
hardly show, and the spread between seeds is wider than the change. Before,
B seed 2 ended in the old launch, `due_launch` through `end_grid` into
`commit_armed` (5.32 ns, 4.01 of routing). After, the sequencer ends in the
`next_start` adder from `next_symbol`, in `jobs_done` into `next_last`, or
in B seeds 2 and 3 in the scan's lookahead, `load_live` through the 32 active
flags into `take_candidate` (5.63 ns, 4.00 of routing). That register takes
the flag reduction that only `candidate_found` took before. The correlator
still ends in the window into the u and v adders (seed 3) or the schedule
decode (seed 1). Its seed 2 ended in the job acceptance, `running` into the
LUT with `job_start` (5.93 ns, 4.80 of routing), which the change did not
touch, and seeds 4 to 6, run to see whether that seed was a trend, end in the
same paths as before, none of them through a select copy.

The flip-flops grew by 160 in the correlator, all select copies, and by 32
in the sequencer. Of those 32, 17 are registers that Yosys had shared while
their enables were one signal (`code_symbol` with `next_symbol`, and nine
bits of the job descriptor with the grid's).

## Tests

`make lint` is clean. `make unit-engine_front`, `make unit-engine_back` and
`make unit-detect` pass. The top-level cases `tb_basic`, `tb_r13_min_count`,
`tb_r14_commit`, `tb_r3_restart`, `tb_r3_restart_shallow` and
`tb_r3_restart_users` pass in A and B, `tb_r3_restart_groups` in B and
`tb_r3_restart_rgmii` in A, the variants that they list. `tb_r3_restart` is
the case with a `RETIME`.

The full-size build was not run, so whether `clk_core` now meets is not
known. The other top-level cases, the planted-bug table and the four-state
run were not run on this change.
