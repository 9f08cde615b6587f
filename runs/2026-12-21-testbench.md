# Top-level testbench, first runs against the whole design

`tb/top/run_all.sh` runs every case of `tests/cases/tb_*.json` in both
variants on the full `stps_top` in Verilator and checks each log with
`tb/check/check_log.py` against the model. The runs below decided the fixes
that followed; each line is one whole run of the suite.

| run | passed | failed | what the failures showed | fix |
|---|---|---|---|---|
| `tb_link` alone | 0 | 1 | no register response at all: the testbench's PHY waited for `phy_reset_n`, held low for 10 ms | `PHY_RESET_CYCLES` parameter on `stps_top`, 10 us in the testbench |
| 1 | 12 | 12 | B's first grids marked because their windows reached back before both groups joined; the schedule left the model when a dump held the other page; reset, restart and stall cases | checker allows marks before the first successful status poll; the engine asks for its page back (`page_wanted`) a symbol ahead |
| 2 | 16 | 8 | the grid bank rule fired in dump cases (the detector re-took a grid in the cycle of its release); B's wrap case differed after the `LATENCY` write | detector ignores an engine in the cycle of its release; both groups blanked for 32 strobes after a change of L |
| 3 | 20 | 4 | a core reset left a page marked busy, so every later grid lost a symbol; the checker paired a refused probe with its resend's response | page flags cleared on core reset; checker pairs a resent copy with its response |
| 4 | 18 | 4, plus 2 listed | the new pairing rule also moved responses held back by PAUSE (`tb_link`, `tb_stall_errors`) | pairing rule narrowed to refused requests |
| CI rehearsal at 4445e37 | 22 | 0, plus 2 listed | `tb_r3_restart` in A and B, listed below | open |

The listed miss: after a front-end count restart and `RETIME`, the engines
keep their job times from the old time base, so the first grid after the next
commit's boundary starts on the old symbol phase (A: user 16 at T 404520,
symbol 85, where the model starts at T 405544, symbol 87). The fix intended is
that the engines drop their schedule when `sample_time` is reloaded.

Some lines from the CI rehearsal (`bash .ci/run` on a clean clone at 4445e37,
10 minutes in all):

    PASS tb_r4_resets A (94 s) checked 601 frames, 36 peak reports, 0 errors
    PASS tb_r2_clock_stop B (127 s) checked 238 frames, 79 peak reports, 0 errors
    listed miss: tb_r3_restart A (113 s) FAIL report at 3169227500 ps: engine 1 user 16 T 404520 k 85, model user 16 T 405544 k 87
    2 listed misses
    22 passed, 0 failed

Simulation speed with both engines searching is about 40 to 80 us of device
time per second of wall time. Not run: full-length runs at the stated rates,
coverage, and the netlist smoke test.
