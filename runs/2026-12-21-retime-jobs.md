# Overdue jobs after RETIME in B

`tb_r3_restart` was a listed miss in B. After the front-end count restart and
`RETIME`, engine 0 reported every later grid a symbol late (k 8, 11, 14 where
the model has 7, 9, 11), and two expected reports never came.

## Cause

`RETIME` moved `sample_time` forward by about 374,000 samples, so the two jobs
of the grid that engine 0 had planned were both overdue. The first started at
3020.7 us and the second 500 strobes (6,000 cycles) later, as the spacing
counter allowed. The correlator stays busy for 6,013 cycles from the cycle
after `job_start` (22 passes of 272 cycles and 29 cycles of drain), and it
ignores a job that comes while it runs. The last job of that grid was lost,
so its grid never completed and page 1 stayed busy. From then on every grid
of engine 0 found only one free page, and every other grid skipped its first
job. A passed only because its `RETIME` fell between the two jobs of a grid,
so it had a single overdue job.

A temporary print of job starts and the correlator's busy flag in the
testbench showed it (times in us):

    3020.717 e0 job_start busy=0 first=1 last=0 page=1
    3070.721 e0 job_start busy=1 first=0 last=1 page=1
    3070.829 e0 correlator idle
    3263.928 e0 skip

## Fix

The sequencer now takes `job_ready` from the engine, which is high while
neither the correlator nor the code generator is busy, and a due job waits
for it. The spacing counter is gone. Normal schedules keep jobs at least 6,144
cycles apart and never wait, so all other results are unchanged. The engine's
`schedule_fault` now stops a simulation through an assertion. With the old
sequencer that assertion fired once in `tb_r3_restart` B:

    [3070729000] %Error: engine.sv:132: Assertion failed in tb_top.dut.core.search[0].engine: engine 0: a job or steering copy came while its unit was busy and was lost

With the fix both overdue jobs start a strobe after the correlator goes idle
(3018.4 us and 3068.6 us), and the grid on page 1 completes at 3121.0 us.

## Results

| run | before | after |
|---|---|---|
| `tb_r3_restart` B | FAIL, report k 8 where the model has k 7 | PASS, 170 frames, 72 peak reports |
| `tb_r3_restart` A | PASS, 356 frames, 66 peak reports | PASS, 356 frames, 66 peak reports |
| `tb/top/run_all.sh` (JOBS=8) | not rerun | 24 passed, 0 failed, no listed miss |
| `make unit-engine_front` | not rerun | pass, sequencer schedules of A and B match the model |
| `make unit-engine_back` | not rerun | pass |
| `make lint` | not rerun | no blocking messages |

Synthesis and pack of the whole design (`make synth-pack-A synth-pack-B`, both
packed):

| variant | LUT4 before | LUT4 after | FF before | FF after |
|---|---|---|---|---|
| A | 38,053 | 38,021 | 59,852 | 59,832 |
| B | 39,866 | 39,660 | 53,786 | 53,766 |

The flip-flop change is the two 10-bit counters. The LUT change in B is
larger than the counters and their comparators explain, and we have not
traced the rest. The unit bench of the sequencer was seen to stop when a job came
while its model of the correlator was busy.

Not run: place and route of the change, the planted-bug table and the stub
testbench runs.
