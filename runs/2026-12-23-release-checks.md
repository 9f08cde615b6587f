# Four-state run, netlist smoke test and line coverage

The release asks for three checks that the project did not have: line
coverage of 90% by the top-level testbench, its smoke test passing on the
synthesized netlist, and a short four-state run in Icarus with no unknown
control output after reset. All runs below are on the RTL of 5170bdd, which
the commits of this record leave unchanged. The first runs used the checks
of ac4e950. The block RAM model of 27bbf37 came out of the netlist run, and
the four-state runs were repeated with it. How each check works is in the test plan under "Release
checks".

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
| broken LUT in the netlist | `make netlist-smoke-plant` | A | not run | |
| netlist smoke test | `make netlist-smoke VARIANT=B` | B | not run | |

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
14 minutes for the whole first build. The 123 instances of the model, each
with its own memory and byte loop, probably account for that. Whether the
smoke test now passes is therefore open. Until
it passes, the planted LUT cannot be shown to be caught.

Icarus was tried on the netlist as well and was stopped, because its
compile had not finished after 26 minutes.

## Not checked

- The netlist smoke test with the block RAM model, the netlist of B, and
  the planted fault of the netlist smoke test.
- The release shell netlist itself (with its 10 ms PHY reset) was not
  simulated.
- The four-state run covers 24 us after reset with the front end unlocked,
  so the search path and the snapshot unit only idle in it.
