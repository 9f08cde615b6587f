# Fourth round on the clk_sys and clk_core paths of the routed builds

The routed full-size runs of 26ad5dc (run b7 in `runs/2026-12-22-full-routed.md`)
left `clk_core` at 87.47 to 98.05 MHz against 120 and `clk_sys` at 100.73 to
126.15 MHz against 125. This round takes the paths named there one by one, and
mends a lost-word case in the transmitter found while reading it. Every change
is in the RTL of the shell's Ethernet unit and snapshot controller, the FIFO
library, the chip filter and the sequencer. The full-size routed result will
come from the next `make full` after the shell has been placed again, which
this round did not run.

## Causes and fixes

**Sys reset into the link counter (`clk_sys`, six seeds of eight).** The link
indicator's counter loaded on `request_valid && request_ready && last`, where
the endpoint's ready holds `!rst`, and counted down while a 25-bit zero test
was true. Its enable therefore took the sys reset and the endpoint's state
through shared logic (named after `hold_after_answer` in the netlist) across
the die. The request's end is now registered first and the lit state is a
flop of its own, so the enable is two flops and the reset acts only as the
counter's synchronous reset. The indicator lights a cycle later and stays lit
for the same 2^25 - 1 cycles.

**Transmitter into the FIFOs' output enables (`clk_sys`, two seeds).** Each
source's `rd_ready` was `state == PAYLOAD && lane == 0 && grant == k`, which
reached every FIFO's `move` and from there the 33 `rd_data` enables and the
EBR read enable. The ready is now a take flag per source, registered a cycle
ahead from the state, the lane, `word_last` and the source's own valid, so a
FIFO's enable sees one flop. The header is also loaded on every idle cycle, so
its 112 enables depend on the state alone.

The same flag mends the transmitter's ready. The old ready rose at lane 0 even
when the registered `grant_valid` was low, so a source flushed at lane 3 that
showed its next frame at lane 0 lost that frame's first word to the cut frame.
The take flag equals `state == PAYLOAD && lane == 0 && grant_valid` exactly,
because `grant_valid` is the source's valid a cycle earlier and the grant does
not change outside idle. No source relied on the old ready: the four packet
FIFOs ignore a ready without a valid, and so does the snapshot readout FIFO
behind source 3. A new bench, `tb_mac_tx`, flushes a source for 4 to 7 cycles
at every offset of a 16-word frame and checks that every word taken goes out
in order. It passes on the new transmitter (1,116 frames, 303 cut, 14,948
words) and stops on the old one:

    FAIL tb_mac_tx: frame 110 word 0 is 2256, next taken word 2240

**Core reset into the snapshot's sample hold (`clk_core`, two seeds).** The 192
hold flops loaded on `take_sample && words_left == 0` inside the controller's
reset and link branches, so `rst_core` and the capture state were terms of
their enable. The hold now loads on every strobe while no words are left to
send, in any state, from six registered copies of that flag, one per word.
Only the words of a taken sample are ever read from the hold, and the sample
taken is the same.

**Capture FIFO's write pointer into its EBR (`clk_core`, two seeds).** In the
36-bit EBR mode the byte enables sit on address pins `ADA0` to `ADA3`, and
yosys drives them from `write_enable`, which held the 10-bit compare of
`write_gray` with the synchronized read pointer. `async_fifo` has a new
parameter `FULL_STAGE` that registers the full flag from the write pointer as
it will be and the read pointer as synchronized now. Space freed by a read is
then seen a cycle later, one word of 512, and the FIFO can never overfill
because the older read pointer is never ahead of the true one. Only the
capture FIFO sets it. The other FIFOs are unchanged.

**Chip filter delay line and `rst_core_unit[1]` (`clk_core`, two seeds).** The
ring's read addresses were `newest - pair` and `newest - 23 + pair`, a 5-bit
subtract in front of the distributed RAM and its 32-way select. Two slot
registers now step with the pair counter (set from the write slot on a strobe,
then down and up by one), so the addresses come from flops and the samples
read are the same. The shared reset copy drove all eight filters and sample
buffers. Each filter now takes it through a register of its own, so it is
reset and released a cycle after the sample buffers. The reader's first
strobe is nine cycles after a release, and every filter has the same delay,
so no sample and no antenna's latency moves. The sample buffers keep the
shared copy, because their read phase must stay in step with the engines.

**Sequencer's search after a job start (`clk_core`, two seeds).** The launch
decision (`strobe_2`, `have_next`, `due_launch`, `job_ready`, the page flags)
went through `end_grid` into the load of `candidate`, `candidate_hot` and
`scanned`. The search now starts from a register a cycle after the grid's last
job start or the idle commit, and the scan's end is a flag set when the count
reaches `NU - 2`. The version for the page descriptors is also kept ready
(`version_step`) instead of adding `commit_now` to it. The next job and its
code state are found a cycle later, which leaves the same start times because
the first job of the next user is at least 384 cycles away (the idle lead),
while the scan takes at most 37 cycles and the code generator's jump to the
first symbol at most 194. The one visible shift is
`page_wanted`, which rises a cycle later after a grid's last job start, a
delay that the specification leaves to the dump's pace.

## Units alone

`make ooc UNIT=<unit> VARIANT=<v> OOC_TARGET=<goal> SEEDS="1 2 3 4" JOBS=4`.
Before is an export of 73f2baa, after is the unit's RTL at c29d336 (Ethernet
unit), e6fbfcc (snapshot), 442ad76 (chip filter) and 8fdc74d (sequencer).
Every seed of every run printed no hold violation.

| unit, clock (goal) | before, seeds 1 to 4 (MHz) | after, seeds 1 to 4 (MHz) | COMB / FF before | after |
|---|---|---|---|---|
| `eth_unit` A, `clk_sys` (167) | 181.36, 187.09, 178.92, 174.34 | 172.21, 187.48, 178.38, 186.60 | 2,881 / 2,854 | 2,925 / 2,861 |
| `eth_unit` A, `clk_core` (167) | 193.39, 181.55, 184.71, 203.58 | 178.57, 170.33, 199.96, 192.31 | | |
| `sdram_snapshot` A, `clk_core` (133) | 185.53, 195.47, 167.45, 180.73 | 186.64, 182.52, 186.46, 172.59 | 1,536 / 1,091 | 1,609 / 1,093 |
| `sdram_snapshot` A, `clk_sdram` (133) | 131.82, 141.74, 136.95, 141.98 | 129.65, 123.37, 133.26, 126.65 | | |
| `sdram_snapshot` A, `clk_sys` (133) | 192.34, 195.69, 195.89, 196.89 | 195.31, 193.31, 197.01, 195.69 | | |
| `chip_filter` A (160) | 169.29, 164.53, 173.13, 167.59 | 170.74, 175.75, 174.46, 177.43 | 836 / 454 | 865 / 465 |
| `engine_seq` A (160) | 185.49, 195.54, 181.88, 189.11 | 180.47, 200.92, 195.85, 188.82 | 1,636 / 915 | 1,631 / 933 |
| `engine_seq` B (160) | 181.72, 162.73, 175.19, 164.47 | 174.92, 166.58, 189.68, 179.79 | 2,237 / 1,049 | 2,213 / 1,067 |

Out of context the reset comes from an input port and the units have the die
to themselves, so the long nets of the routed builds do not show. What the
runs show is that the named paths left the units' worst lists. Before, the
seeds ended on these paths among others:

    eth_unit s3      transmit_mac.lane -> soft_fifo.memory CEB          5.59 ns
    eth_unit s4      transmit_mac.state -> transmit_mac.state CE        5.74 ns
    chip_filter s3   pair -> oldest DI                                  5.78 ns
    chip_filter s4   newest -> oldest DI                                5.97 ns
    engine_seq A s4  strobe_2 -> candidate_hot M                        5.29 ns
    engine_seq B s3  due_launch -> candidate_hot M                      5.71 ns
    engine_seq B s2  due_boundary -> page_desc WD (commit_now)          6.14 ns

After, each seed ends on:

    eth_unit         response_writer.cut -> registers.committed_count (s1),
                     request and dump FIFO EBR out -> rd_data (s2, s4),
                     core_bridge.sys_state -> sys_rdata LSR (s3)
    snapshot core    words_left -> capture_fifo DIA (s1), count -> ending (s2),
                     state -> capture_fifo full_q (s3, s4)
    chip_filter      shifted -> finger_sample and search_sample rounding (all)
    engine_seq A     due_launch -> code_number CE (s1), jobs_done -> next_last
                     (s2, s4), have_next -> commit_armed (s3)
    engine_seq B     candidate -> next_code (s1), due_launch -> load_live (s2),
                     jobs_done -> next_last (s3), have_next -> code_number CE (s4)

The worst seed of the chip filter rose from 164.53 to 170.74 MHz and of B's
sequencer from 162.73 to 166.58 MHz. The snapshot's worst `clk_core` seed rose
from 167.45 to 172.59 MHz. The Ethernet unit's worst `clk_sys` seed moved from
174.34 to 172.21 MHz and its worst `clk_core` seed from 181.55 to 170.33 MHz,
on paths that this round did not change (the response FIFO's full flag into
the endpoint's commit count, and the report FIFO's write pointer), so we read
those as the spread between placements. The snapshot's `clk_sdram` missed 133
MHz on three seeds after against one before, on `sdram_engine` paths
(`engine.address` into `header_step` and `activate_wait`, 7.5 to 8.1 ns) that
were not changed either. Both still meet their full-size clocks with margin in
b7 (`clk_sdram` 108 to 114 MHz against 100), but the spread is wide and is
worth a look.

## Checks

At e5f9868: `make lint` (no blocking message), `make docs`, `make unit-eth`
(tb_crc, tb_fifo, tb_bridge, tb_eth and the new tb_mac_tx passed),
`make unit-shell` (every test passed), `make unit-sdram` (8 tests passed and
the planted tRCD was caught), `make unit-engine_back` (no failure), and
`make -C tb/unit/engine_front filter-A filter-default seq-A seq-B engine-A
engine-B` (filter 400 samples at 20 cycles, sequencer 150 jobs and 56 grids
in A and 104 and 76 in B against the model's schedule, engine 2 grids in
each variant). `JOBS=4 tb/top/run_all.sh` ran the 51 top-level cases of A
and B in about 26 minutes on a shared machine:

    0 listed misses
    51 passed, 0 failed

The checker saw 4 snapshot readouts in each variant of `tb_snapshot` and 2 in
each of `tb_snapshot_resets` and `tb_snapshot_sys`, and `tb_r4_resets`
passed in both, so the snapshot hold, the capture FIFO's full flag, the
filters' late reset and the later search start moved no output that the
checker compares.

`make synth-pack-A` and `make synth-pack-B` stitched and packed both variants
(pack: ok). A packed to 53,336 TRELLIS_COMB, 33,328 TRELLIS_FF and 123 DP16KD,
and B to 52,540, 33,261 and 124, against 53,311, 33,195 and 123 for A and
52,439, 33,128 and 124 for B in b7. `make mutants` caught all four planted
faults.

## Not run

No full-size build was placed or routed, and `make shell-placement` was not
run. The shell's cells changed (Ethernet unit, snapshot controller, FIFO), so
`constraints/shell.place` must be made again before the next `make full`. The
dump and report FIFOs' write sides have the same full compare in front of
their EBR byte enables as the capture FIFO had, and they are the Ethernet
unit's worst `clk_core` paths alone. `FULL_STAGE` would take them too, with
the same one-cycle view of freed space, but was left for a later round.
