# Full-length runs at the nominal front-end rate

The behavioral PLL (`rtl/sim/EHXPLLL.sv`) waited half an output period after
each edge. At 120 MHz that is 4.1667 ns, which the 1 ps time precision
rounds to 4.167 ns, so `clk_core` ran 80 ppm slow, `sample_time` fell behind
a front end at its nominal rate, and the alignment reader slipped both groups
after about 53 ms. The long cases had therefore run the front end 80 ppm
fast (`runs/2026-12-22-full-length.md`).

Each output edge is now due at an absolute time, the last edge's time plus
half a period held as a real number, and the wait is the difference to the
current time. A wait still rounds to 1 ps, but the error stays within half a
picosecond and no longer adds up. The long cases run both groups at 0 ppm
(`tb/long/make_cases.py`, eb61c00).

The 51 CI case runs passed in A and B on this model before it was committed
(`tb/top/run_all.sh`, 51 passed, 0 failed). Then, on the RTL of eb61c00:

    make long VARIANT=A
    make long VARIANT=B

| figure | target | A at +80 ppm (3c390ac) | A at 0 ppm | B at +80 ppm (3c390ac) | B at 0 ppm |
|---|---|---|---|---|---|
| simulated | | 43.1 ms | 43.1 ms | 79.4 ms | 79.4 ms |
| wall | | 28 min | 15 min | 46 min | 25 min |
| blocks equal to the model | every block | 1,657 | 1,657 | 6,163 | 6,163 |
| count gaps | none | none | none | none | none |
| payload rate | 320 (A), 640 (B) Mb/s | 319.987 Mb/s | 320.011 Mb/s | 639.957 Mb/s | 640.007 Mb/s |
| framing | within 5% | 4.88% | 4.88% | 4.88% | 4.88% |
| widest block spacing | | 59.28 us | 59.11 us | 58.35 us | 58.17 us |
| worst refresh | 20 ms (A), 40 ms (B) | 16.810 ms | 16.810 ms | 33.805 ms | 33.805 ms |
| errors, `STICKY` bits 7 to 10 | none, clear | 0, clear | 0, clear | 0, clear | 0, clear |

The payload rates now read at or above the targets instead of 80 ppm below
them, and no group slipped in the 79.4 ms of B. The wall times are shorter
because the runs shared the machine with fewer others. The front end's own
drift case (`tb_drift`, +-100 ppm over 4 ms) is unchanged and passed.
