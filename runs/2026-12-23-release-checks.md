# Four-state run, netlist smoke test and line coverage

The release asks for three checks that the project did not have: line
coverage of 90% by the top-level testbench, its smoke test passing on the
synthesized netlist, and a short four-state run in Icarus with no unknown
control output after reset. The first round of runs below is on the RTL of
5170bdd, which the commits of that round leave unchanged. It used the checks
of ac4e950. The block RAM model of 27bbf37 came out of the netlist run, and
the four-state runs were repeated with it. The second round of the netlist
smoke test is on the RTL of 2317c5b with the checks of 91af8d0. How each
check works is in the test plan under "Release checks".

## Results

| check | command | variant | result | figure |
|---|---|---|---|---|
| line coverage | `JOBS=2 make coverage` | A and B merged | pass | 96.67% (2,265 of 2,343 lines), 51 of 51 runs pass, 59.6 minutes |
| coverage floor at 99.9% | `make coverage-floor-test` | | fails as it must | |
| four-state run | `make four-state-A` | A | **fail** | `time_loaded` unknown from 16 us to 40 us, every pin known, one frame sent |
| four-state run | `make four-state-B` | B | **fail** | the same, 4.4 minutes |
| four-state run with the block RAM model (27bbf37) | `make four-state` | A and B | **fail** | unchanged in both |
| planted X | `make four-state-plant` | A | fails as it must | `phy_reset_n` unknown |
| four-state, `relock_q` given a power-on 0 in a copy | `tb/release/four_state.sh A build/release/whatif/rtl` | A | pass | 10,082 checks, one frame sent |
| netlist smoke test | `make netlist-smoke VARIANT=A` | A | **fail** | no register response, build 832 s, run 312 s |
| netlist smoke test with the block RAM model (27bbf37) | `make netlist-smoke VARIANT=A` | A | not finished | Verilator build stopped after 37 minutes |
| block RAM model against a plain memory (98baf7c, again at 3e9b966) | `make netlist-model-test` | | pass | 19,999 checks in Icarus and in Verilator, 6 of 6 bad settings stop the run |
| the same comparison on the model of 27bbf37 | `tb/release/tb_dp16kd.sv` in Icarus | | fails as it must | port A of the x9 setting reads zero |
| netlist smoke test, 2317c5b, ungrouped C++ (9dd9c3d) | `make netlist-smoke VARIANT=A` | A | not finished | one file still compiling after 30 CPU minutes, stopped after 43 minutes |
| netlist smoke test, 2317c5b (91af8d0) | `make netlist-smoke VARIANT=A SMOKE_JOBS=3` | A | pass | 34 frames checked, 0 errors, Verilator 398 s, compiler 455 s, run 40 s |
| netlist smoke test, 2317c5b, 2 ms watchdog (66dc183) | `make netlist-smoke VARIANT=A SMOKE_JOBS=1` | A | pass | the binary above reused, 34 frames, 0 errors, 47 s |
| broken LUT in the netlist, 2317c5b (91af8d0) | `make netlist-smoke-plant VARIANT=A SMOKE_JOBS=3` | A | passed for the wrong reason | stopped by the 1200 s wall limit at 7.0 ms, before the checker, build 873 s |
| broken LUT in the netlist, 2317c5b (66dc183) | `make netlist-smoke-plant VARIANT=A SMOKE_JOBS=1` | A | fails as it must | 50 responses with a bad FCS, watchdog at 2 ms, run 371 s |
| netlist smoke test, 2317c5b (371cf2b, 12 ms watchdog) | `make netlist-smoke VARIANT=B SMOKE_JOBS=3` | B | pass | 34 frames checked, 0 errors, Verilator 397 s, compiler 461 s, run 43 s, core synthesis 251 s |

## Coverage

Every CI case ran in both variants with `--coverage-line`, two at a time
beside the other runs, and all passed. The slowest runs took 752 s and 804 s.
The merged figure is 96.67% against the 90% floor:

    | total | | 2265 | 2343 | 96.67% |
    PASS line coverage 96.67% (2265 of 2343), floor 90.0%
    FAIL line coverage 96.67% (2265 of 2343) is under 99.9%

The modules below 90% and what they miss (the whole list is in
`build/coverage/report.md`):

| module | lines hit | lines | coverage | lines not reached |
|---|---|---|---|---|
| `core_regs` | 60 | 82 | 73.2% | 236-249, 264-270, 288-308 |
| `reg_bridge` | 16 | 22 | 72.7% | 98-103 |
| `snapshot_regs` | 18 | 27 | 66.7% | 88-93, 115, 125-126 |
| `async_fifo` | 17 | 19 | 89.5% | 109-110 |
| `sys_regs` | 35 | 39 | 89.7% | 96-99 |

Verilator counts lines of procedural blocks only, so continuous assignments
are not in the figure. The simulation checkers (`grid_bank_check`,
`xbar_pass_check`) are in `rtl/` and count as RTL.

## Four-state run

Icarus 13 cannot parse the core (unpacked array parameters, named
assignment patterns, `bind`, two casts, a variable index) and aborts on an
internal assertion in `engine_seq.sv`. We therefore elaborate the synthesis
view with Yosys's `read_slang` and write it out unoptimised. The Icarus
compile of that 250,000-line file takes about 4 minutes per variant, so the
run stays out of CI.

Both variants fail on one core boundary strobe, and every pin stays known:

    ERROR 16000 ns unknown core strobes 00x000101000 (at check start)
    10083 checks, 1 transmitted frames, status 1100 at 40000 ns
    FAIL four-state variant A: 10083 unknown values

A dump of the shell from 15 us showed 5,559 unknown signals, most of them
data registers without a reset, and the strobe's chain back to `relock_q` in
`align_read.sv`. That flop has no reset and no power-on value, and the
relock toggle in `lvds_rx.sv` samples it in the first `clk_core` cycle. The
toggle has only a power-on value, so it keeps the unknown, and from there it
reaches the receiver's state, `rx_locked`, `group_locked`, `loaded` and
`time_loaded`. On the device the flop powers up at zero, and a SystemVerilog
`if` on an unknown takes its `else` branch, so the RTL simulations never see
it. The elaborated form turns the `if` into a multiplexer, which Icarus
resolves to X. In a copy of the RTL with `logic relock_q = 1'b0;` the run of
A passes. That change belongs in the shell's RTL. It costs no
logic, because every ECP5 flip-flop has a power-on value, and it lets the
check pass without easing it.

At 16 us both PLLs had locked and every reset of the shell had been
released (`rst_core`, `rst_sys`, `rst_sdram`, `rst_eth_rx`, `rst_rx`,
`rst_finger` all 0 in the dump).

## Netlist smoke test

The netlist of A (the core of `make synth` without the finger bank, and the
shell synthesized again with the testbench's 1,250-cycle PHY reset, 12,552
cells against 11,971 in the release shell) built in Verilator in 832 s and
ran `tb_link` to its 12 ms watchdog in 312 s. It answered no request:

    FAIL testbench: poll timeout on line 2 at 4002200000 ps
    FAIL no response to request seq 0 at 40204000 ps

Probes bound into a second build showed the receive MAC taking every frame
whole and committing it into the request FIFO, and the FIFO's pointers
crossing to `clk_sys` and being read, but every word read was zero:

    10798000 commit_gray 00a
    10814000 write_gray_sync 00a
    10822000 memory_valid 1
    0 memory_data 000000000

The `DP16KD` of Yosys's `ecp5/cells_sim.v` declares its parameters and ports
and nothing else, so every block RAM output of the netlist was undriven and
read as zero. The netlists use four settings, all with port A writing and
port B reading (`WEB`, `RSTA`, `RSTB` and the chip selects tied to 0, every
`INITVAL` zero):

| instances in A | width | register mode of port B | write mode |
|---|---|---|---|
| 39 | x36 | `OUTREG` | `NORMAL` |
| 16 | x36 | `NOREG` | default |
| 64 | x4 | `OUTREG` | `NORMAL` |
| 4 | x9 | `NOREG` | `READBEFOREWRITE` |

`tb/release/DP16KD.sv` models exactly that and stops the run on any other
use. It comes before `cells_sim.v` in the netlist's source list, because
Verilator keeps the first of two modules of one name (checked on a two-line
case). The four-state run read the same empty model for the core's block
RAMs. With the model in place it fails as before in both variants, on
`time_loaded` alone.

The netlist build with the model was stopped after 37 minutes, still
compiling one C++ file that had taken 29 minutes of CPU by then, against
14 minutes for the whole first build.

Icarus was tried on the netlist as well and was stopped, because its
compile had not finished after 26 minutes.

### Second round: the block RAM model compiled

The second round ran on the RTL of 2317c5b, which differs from 5170bdd in
the 7-bit finger datapath, the power-on value of `relock_q` in
`align_read.sv`, and the SDRAM and register timing work. The netlists of
that commit use the same four settings in other numbers:

| setting | instances in A | instances in B |
|---|---|---|
| x36, `OUTREG` on both ports, `NORMAL` | 40 | 41 |
| x36, `NOREG`, asynchronous reset mode, default write mode | 15 | 15 |
| x4, `OUTREG` on port B, `NORMAL` | 64 | 64 |
| x9, `NOREG`, `READBEFOREWRITE`, port A output unused | 4 | 4 |

The model was not the slow part. With the model of 98baf7c, Verilator wrote
186 MB of C++ in 161 files for A, of which the model's classes took 13 MB. With Yosys's
empty `DP16KD` the same netlist gives 46 MB in 61 files, because every block
RAM then reads zero and Verilator folds away the datapath behind the
memories. By default Verilator joins its files into one unit per build job,
so `-j 3` gave three units of 46, 36 and 36 MB (and three slow-path units of
18 to 27 MB), and one compiler had to work through each of them. We stopped
that build after 11 minutes. The C++ of the build with the model of 27bbf37
was not kept, but it was made with the same options, and a unit of this
size is the likely file behind its 29 minutes.

`run_case.py --netlist` now passes `--output-groups 0`, so every file
compiles on its own. A second build with that setting alone (9dd9c3d, four
jobs) compiled 158 of the 161 files in 14 minutes, but one 2.0 MB file was
still in the compiler after 30 minutes of CPU. It holds a single function
of 13,092 lines that copies the delayed values of the correlator's
flip-flops, and the compiler's time grows faster than linearly with the
length of a function. That build was stopped. With `--output-split-cfuncs
1000` as well (91af8d0) the same code comes out as 364 files of at most
9 MB, and no function is longer than about a thousand statements.

The model itself was reworked at the same time (98baf7c, with 91af8d0
dropping a pragma that made no difference). Each write is now one masked
word rather than 36 single-bit writes, port A reads below x36 as its write
mode says, the x18 byte enables are modelled, and initial contents, chip
select decodes and unknown register or write modes now stop the run, where
before they would have been simulated wrongly. `make netlist-model-test`
compares it with a plain memory in the netlists' x36, x9 and x4 settings
(19,999 checks, passing in Icarus and in Verilator) and sees all six of its
bad settings stop the run. The model of 27bbf37 fails that comparison on
the port A reads of the x9 setting.

| build of the netlist of A | C++ | files | result |
|---|---|---|---|
| empty `DP16KD` | 46 MB at 2317c5b | 61 | built in 832 s at 5170bdd |
| model of 27bbf37, default grouping, 5170bdd | not kept | | stopped after 37 minutes |
| model of 98baf7c, default grouping | 186 MB | 3 units and 3 slow units | stopped after 11 minutes |
| no grouping (9dd9c3d, four jobs) | 186 MB | 161 | stopped after 43 minutes, one file left |
| no grouping, functions split (91af8d0, three jobs) | 187 MB | 364 | built in 853 s (398 s Verilator, 455 s compiler) |

With that build the smoke test passes in A. The whole target took 896 s,
and `tb_link` ran its 276 us of simulated time in 40 s (6.8 us/s). Every
request was answered, the five bad frames were dropped, the dropped response
was retried, and the checker found no error in 34 frames:

    DONE 82400000 2 0 0000007f 00000000
    DONE 83936000 3 0 53545053 00000000
    PASS tb_link A netlist (894 s) checked 34 frames, 0 peak reports, 0 snapshot readouts, 0 errors

The netlist of B (184 MB of C++ in 352 files) passes the same case in 902 s,
of which the run took 43 s. The synthesis of each core took about 250 s.

The planted netlist has the truth table of
`base.ethernet.transmit_mac.crc_next_LUT4_Z` inverted (`INIT` c33c to 3cc3).
Its endpoint answers every request as well, so the block RAM of the request
FIFO reads correctly there too, but every response leaves with a bad FCS and
the host retries until the watchdog:

    TX 641123500 55555555555555d502000000000102000053505388b581...1533741f bad_fcs
    HOST 680200000 timeout, retry 0

The first planted run did fail, but not in the checker. At 6.8 us/s the
testbench's 12 ms watchdog lies beyond the 1200 s wall limit of
`run_case.py`, so the simulation was killed at 7.0 ms and the target took
that as a catch. Any netlist run too slow to finish would have passed the
same way. Since 66dc183 a netlist run's watchdog is 2 ms unless the case
sets one, and the target passes only when the failure comes from the
checker. The same binary then failed as it must in 371 s:

    FAIL testbench: watchdog at 2000000000 ps
    FAIL TX frame at 11099500 ps: bad_fcs
    FAIL tb_link A netlist plant A (371 s) FAIL testbench: stimulus exhausted at 1200010000 ps

## Not checked

- The netlist smoke test runs `tb_link` only, so the engines, the detector
  and the snapshot unit idle in it, and their block RAMs carry no search
  data.
- The four-state runs were not repeated with the block RAM model of 98baf7c.
  It differs from 27bbf37 in port A's read output below x36, which no
  netlist uses, and in the settings it now refuses.
- The release shell netlist itself (with its 10 ms PHY reset) was not
  simulated.
- The four-state run covers 24 us after reset with the front end unlocked,
  so the search path and the snapshot unit only idle in it.
