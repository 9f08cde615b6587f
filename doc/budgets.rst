Budgets
=======

The searcher's sizes all follow from the chip rate of 5 Mchip/s, two samples
per chip and the 120 MHz core clock. This document works out each size and
margin from those figures, so that a change to one of them shows what else
has to move. Figures measured on the RTL or the model are named with the run
or test that produced them.

Cycles per chip, symbol and pass
--------------------------------

At 120 MHz a chip of 200 ns lasts 24 cycles, a half-chip sample 12 cycles,
and a pilot symbol of 256 chips 6,144 cycles (51.2 us). An engine must finish
one symbol job in that time to keep up with one user.

The correlator holds 8 slots of 24 delay lanes. A pass feeds the 256 chips of
the symbol through the lanes at one chip per cycle, and each lane pair then
rests for 16 cycles while its values are written to the store and the next
pass's first chip reaches it, so a pass takes 272 cycles. The passes needed per
symbol are the same in both variants:

=======  ======  ==================  ================  ======================
variant  delays  delays per pass     passes            lanes discarded
=======  ======  ==================  ================  ======================
A        512     24 (8 antennas)     512 / 24 -> 22    22 x 24 - 512 = 16
B        1,024   48 (4 antennas x    1,024 / 48 -> 22  22 x 48 - 1,024 = 32
                 two slot sets)
=======  ======  ==================  ================  ======================

A job therefore takes at most 22 x 272 = 5,984 cycles, which leaves 160 of
the 6,144 cycles (2.6%) spare. The slots are staggered by 6 cycles, so slot 7
finishes 42 cycles after slot 0. In the ``correlator-A/B`` unit tests each
slot accumulates for 5,979 cycles of a job, and the last store write lands
6,030 cycles after the job start. The crossbar works on the last pass while
the next job's first pass runs, so that overlap costs no time.

Despread-vector store
---------------------

The correlator writes its final sums straight from the lane accumulators
into a double-buffered store of 16 EBRs, one 26-bit word ``{re, im}`` per
slot and lane. Lane ``d`` of slot ``s`` sits in bank ``d mod 16`` at address
``{half, s, d[4]}``. A half holds 192 words, 16 in each of banks 0 to 7 and
8 in each of banks 8 to 15. The store takes 16 EBRs per engine and uses 32 of
the 512 addresses of each.

Lane pair ``q`` of slot ``s`` takes its last chip in cycle ``264 + q + 6s`` of
the pass. A bank's write port serves one lane every cycle at most as long as
no two lane pairs that end together share a bank. With the 6-cycle stagger the only pairs
ending together are ``(s, q)`` and ``(s + 1, q - 6)``, whose delays differ by
12, which is not a multiple of 16. A 4-cycle stagger would end ``(s, q)`` and
``(s + 2, q - 8)`` together, 16 delays apart in one bank, and the
``correlator-badmap`` test runs that stagger to see the assertion stop it.
The store does not read every lane. A lane pair is zero for 15 cycles after
its write, and the same lane pair of the next slot ends 6 cycles later, so
slots 0, 3 and 6 take over the final sums of slots 1 and 2, 4 and 5, and 7
through their own carry cells and write them one or two cycles after they
end. The value of slot ``s`` is read from the lanes of slot ``s - s mod 3``,
except delays 22 and 23 of slot 7, which are written from their own lanes
because carrying them would put their write in cycle 319. A bank then
selects from 8 lanes (banks 0 to 7) or 4 (banks 8 to 15) instead of 16 or 8.
The write ports of a pass, the same in A and B, with ``s/d`` for slot and
delay (cycles of the pass, 265 to 318 spill into the next pass's cycles 0 to
46):

=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
cycle  0     1     2     3     4     5     6     7     8     9     10    11    12    13    14    15
=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
265    0/0   0/1   .     .     .     .     .     .     .     .     .     .     .     .     .     .
266    .     .     0/2   0/3   .     .     .     .     .     .     .     .     .     .     .     .
267    .     .     .     .     0/4   0/5   .     .     .     .     .     .     .     .     .     .
268    .     .     .     .     .     .     0/6   0/7   .     .     .     .     .     .     .     .
269    .     .     .     .     .     .     .     .     0/8   0/9   .     .     .     .     .     .
270    .     .     .     .     .     .     .     .     .     .     0/10  0/11  .     .     .     .
271    .     .     .     .     .     .     .     .     .     .     .     .     0/12  0/13  .     .
272    1/0   1/1   .     .     .     .     .     .     .     .     .     .     .     .     0/14  0/15
273    0/16  0/17  1/2   1/3   .     .     .     .     .     .     .     .     .     .     .     .
274    .     .     0/18  0/19  1/4   1/5   .     .     .     .     .     .     .     .     .     .
275    .     .     .     .     0/20  0/21  1/6   1/7   .     .     .     .     .     .     .     .
276    .     .     .     .     .     .     0/22  0/23  1/8   1/9   .     .     .     .     .     .
277    .     .     .     .     .     .     .     .     .     .     1/10  1/11  .     .     .     .
278    .     .     .     .     .     .     .     .     .     .     .     .     1/12  1/13  .     .
279    2/0   2/1   .     .     .     .     .     .     .     .     .     .     .     .     1/14  1/15
280    1/16  1/17  2/2   2/3   .     .     .     .     .     .     .     .     .     .     .     .
281    .     .     1/18  1/19  2/4   2/5   .     .     .     .     .     .     .     .     .     .
282    .     .     .     .     1/20  1/21  2/6   2/7   .     .     .     .     .     .     .     .
283    3/0   3/1   .     .     .     .     1/22  1/23  2/8   2/9   .     .     .     .     .     .
284    .     .     3/2   3/3   .     .     .     .     .     .     2/10  2/11  .     .     .     .
285    .     .     .     .     3/4   3/5   .     .     .     .     .     .     2/12  2/13  .     .
286    .     .     .     .     .     .     3/6   3/7   .     .     .     .     .     .     2/14  2/15
287    2/16  2/17  .     .     .     .     .     .     3/8   3/9   .     .     .     .     .     .
288    .     .     2/18  2/19  .     .     .     .     .     .     3/10  3/11  .     .     .     .
289    .     .     .     .     2/20  2/21  .     .     .     .     .     .     3/12  3/13  .     .
290    4/0   4/1   .     .     .     .     2/22  2/23  .     .     .     .     .     .     3/14  3/15
291    3/16  3/17  4/2   4/3   .     .     .     .     .     .     .     .     .     .     .     .
292    .     .     3/18  3/19  4/4   4/5   .     .     .     .     .     .     .     .     .     .
293    .     .     .     .     3/20  3/21  4/6   4/7   .     .     .     .     .     .     .     .
294    .     .     .     .     .     .     3/22  3/23  4/8   4/9   .     .     .     .     .     .
295    .     .     .     .     .     .     .     .     .     .     4/10  4/11  .     .     .     .
296    .     .     .     .     .     .     .     .     .     .     .     .     4/12  4/13  .     .
297    5/0   5/1   .     .     .     .     .     .     .     .     .     .     .     .     4/14  4/15
298    4/16  4/17  5/2   5/3   .     .     .     .     .     .     .     .     .     .     .     .
299    .     .     4/18  4/19  5/4   5/5   .     .     .     .     .     .     .     .     .     .
300    .     .     .     .     4/20  4/21  5/6   5/7   .     .     .     .     .     .     .     .
301    6/0   6/1   .     .     .     .     4/22  4/23  5/8   5/9   .     .     .     .     .     .
302    .     .     6/2   6/3   .     .     .     .     .     .     5/10  5/11  .     .     .     .
303    .     .     .     .     6/4   6/5   .     .     .     .     .     .     5/12  5/13  .     .
304    .     .     .     .     .     .     6/6   6/7   .     .     .     .     .     .     5/14  5/15
305    5/16  5/17  .     .     .     .     .     .     6/8   6/9   .     .     .     .     .     .
306    .     .     5/18  5/19  .     .     .     .     .     .     6/10  6/11  .     .     .     .
307    .     .     .     .     5/20  5/21  .     .     .     .     .     .     6/12  6/13  .     .
308    7/0   7/1   .     .     .     .     5/22  5/23  .     .     .     .     .     .     6/14  6/15
309    6/16  6/17  7/2   7/3   .     .     .     .     .     .     .     .     .     .     .     .
310    .     .     6/18  6/19  7/4   7/5   .     .     .     .     .     .     .     .     .     .
311    .     .     .     .     6/20  6/21  7/6   7/7   .     .     .     .     .     .     .     .
312    .     .     .     .     .     .     6/22  6/23  7/8   7/9   .     .     .     .     .     .
313    .     .     .     .     .     .     .     .     .     .     7/10  7/11  .     .     .     .
314    .     .     .     .     .     .     .     .     .     .     .     .     7/12  7/13  .     .
315    .     .     .     .     .     .     .     .     .     .     .     .     .     .     7/14  7/15
316    7/16  7/17  .     .     .     .     .     .     .     .     .     .     .     .     .     .
317    .     .     7/18  7/19  .     .     .     .     .     .     .     .     .     .     .     .
318    .     .     .     .     7/20  7/21  7/22  7/23  .     .     .     .     .     .     .     .
=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

The crossbar reads the other half in the meantime, one address per bank and
cycle, and its read ports never meet the writes because they work on the
other half. In A it reads one antenna's 24 delays in two cycles per beam, with
one weight (``a`` is the antenna and slot, cycles counted from the start of a
beam, entries are delays):

======  ====  ==  ==  ==  ==  ==  ==  ==  ==  =  =  ==  ==  ==  ==  ==  ==
cycle   slot  0   1   2   3   4   5   6   7   8  9  10  11  12  13  14  15
======  ====  ==  ==  ==  ==  ==  ==  ==  ==  =  =  ==  ==  ==  ==  ==  ==
2a      a     0   1   2   3   4   5   6   7   8  9  10  11  .   .   .   .
2a + 1  a     16  17  18  19  20  21  22  23  .  .  .   .   12  13  14  15
======  ====  ==  ==  ==  ==  ==  ==  ==  ==  =  =  ==  ==  ==  ==  ==  ==

In B a beam is read in two halves ``g`` of 24 delays, four cycles of six
delays per antenna, so each bank is read at most once per cycle here too:

============  ======  ==  ==  ==  ==  ==  ==  ==  ==  =  =  ==  ==  ==  ==  ==  ==
cycle         slot    0   1   2   3   4   5   6   7   8  9  10  11  12  13  14  15
============  ======  ==  ==  ==  ==  ==  ==  ==  ==  =  =  ==  ==  ==  ==  ==  ==
16g + 4a + 0  a + 4g  0   1   2   3   4   5   .   .   .  .  .   .   .   .   .   .
16g + 4a + 1  a + 4g  .   .   .   .   .   .   6   7   8  9  10  11  .   .   .   .
16g + 4a + 2  a + 4g  16  17  .   .   .   .   .   .   .  .  .   .   12  13  14  15
16g + 4a + 3  a + 4g  .   .   18  19  20  21  22  23  .  .  .   .   .   .   .   .
============  ======  ==  ==  ==  ==  ==  ==  ==  ==  =  =  ==  ==  ==  ==  ==  ==

A pass writes its half from cycle 265 to 318 and announces it with
``pass_valid`` in cycle 319. The pass after next writes the same half from
cycle 265 + 544 = 809, 490 cycles after ``pass_valid``, so a crossbar that
needs 256 cycles for a pass must start it within 234 cycles. The store stops
the simulation when a half is read while it is being written, and
``correlator-badread`` starts its reads 260 cycles after ``pass_valid`` to see
that check fire.

Crossbar and grid rates
-----------------------

The crossbar has the 256 chip cycles of the following pass for each pass's
products.

=======  ==============================  ===================  ===============
variant  complex products per pass       products per cycle   multipliers
=======  ==============================  ===================  ===============
A        24 delays x 16 beams x 8 ant.   3,072 / 256 = 12     12 x 3 = 36
         = 3,072
B        48 delays x 8 beams x 4 ant.    1,536 / 256 = 6      6 x 3 = 18
         = 1,536
=======  ==============================  ===================  ===============

The multiplier column counts one engine, using three real multipliers per
complex product. Both variants produce 384 beam outputs per pass (24 x 16 or
48 x 8), which is 1.5 outputs per cycle, so the power and grid stage has one
shape. The crossbar of A is busy on every cycle of a pass and has no slack for
a pipeline bubble. With beams outermost, A holds the 24 open sums of one beam
while the 24 of the previous beam drain, and B, whose beam has 48 delays, is
split into halves of 24 delays so that it holds the same number.

=======  ============  =================  ================  ===============
variant  weight reads  open sums, ring    finished sums     outputs
=======  ============  =================  ================  ===============
A        1 per 2       12 units x 2       24 in RAM         12 pairs per
         cycles                                             16 cycles
B        1 per 4       6 units x 4        24 in RAM         12 pairs per
         cycles                                             16 cycles
=======  ============  =================  ================  ===============

EBR ports per cycle
~~~~~~~~~~~~~~~~~~~

Every EBR of the back half is a simple dual-port block with one read port and
one write port, each used at most once per cycle. The store banks belong to
the correlator, which owns their write ports; the crossbar only reads them.

=============================  ===============  ==================================
EBR                            read port        write port
=============================  ===============  ==================================
store bank ``k`` (16)          crossbar, every  correlator, at most once per cycle
                               cycle of a pass  (two lane pairs end in distinct
                               in which a       banks)
                               delay of the
                               step maps to
                               ``k``
shadow (1)                     copy, 128        register write
                               cycles
live table (1)                 crossbar, every  copy, one weight per cycle
                               cycle of a pass
grid half ``h`` of the         one update read  one update write, five cycles
filling page (2 x 8)           in every cycle   after its read
                               with a pair
grid half ``h`` of the         detector read,   detector clear, two cycles
detector's page (2 x 8)        one cell per     after its read
                               cycle
=============================  ===============  ==================================

The crossbar's store reads per step, with the bank of delay ``d`` at
``d mod 16`` and address bit 0 equal to ``d[4]``:

=======  ====  ==================  ====================================
variant  step  delays of the slot  banks read (address bit 0)
=======  ====  ==================  ====================================
A        0     0 to 11             0 to 11 (0)
A        1     12 to 23            12 to 15 (0), 0 to 7 (1)
B        0     0 to 5              0 to 5 (0)
B        1     6 to 11             6 to 11 (0)
B        2     12 to 17            12 to 15 (0), 0 and 1 (1)
B        3     18 to 23            2 to 7 (1)
=======  ====  ==================  ====================================

No step reads one bank twice, and each bank has one address per cycle. A
grid update pair writes cells ``(d, b)`` and ``(d + 1, b)`` for an even ``d``,
so its two cells are in an even and an odd bank at the same address. Each
cell is updated once per symbol and is written five cycles after it is read,
while the next update of the same cell comes one symbol later. The simulation
checkers and the unit testbench (``tb/unit/engine_back/run.py``) check these
rules at the full pass rate in both variants.

Power and grid words
~~~~~~~~~~~~~~~~~~~~

A despread value is the sum of 256 terms of at most 14 per component (a
search sample clipped to +-7 times a chip of +-1 +- j), so it lies within
+-3,584 and fits 13 bits. A product term ``c a - d b`` is at most 2 x 512 x
3,584 = 3,670,016 and fits 23 bits, and the sum over 8 antennas, with the
rounding constant, fits 26 bits (25 over the 4 antennas of B). After the beam
shift a beam component is saturated to 16 bits, so one power term is at most
(2 x 32,768^2) >> 4 = 2^27. A 32-bit grid cell holds 31 such terms exactly,
and ``ACCUM_COUNT`` up to 31 never saturates. The default of 20 leaves a
factor of 1.5.

Sample windows and the search sample buffer
-------------------------------------------

The job for the symbol with delay-0 sample ``T`` reads sample ``T + d + 2c``
for every delay ``d`` below ``ND`` and every chip ``c`` from 0 to 255. Its
window therefore spans ``W = ND + 510`` samples, 1,022 in A and 1,534 in B.
The job starts when the last sample of the window has been written, that is
at ``sample_time = T + W + L + 2``.

Each antenna's buffer holds 2,048 samples. The oldest sample a job needs is
``T``, which pass 0 reads within its first cycles, while the writer stands at
``T + W``. A job's reads therefore trail the writer by at most 1,022 samples
in A and 1,534 in B. Later passes read later samples and trail less.

======================================  ============  ============
quantity                                A             B
======================================  ============  ============
window ``W``                            1,022         1,534
largest trail of a read                 1,022         1,534
spare before the writer overwrites      1,026         514
least distance, newest read to writer   483           467
======================================  ============  ============

The last row is how far the writer is ahead of the newest sample that a pass
reads. Pass ``p`` starts 272 ``p`` cycles after the job and reads its newest
word near cycle 267 of the pass, by which time the writer has moved on by
``(272 p + 268) / 12`` samples. For pass 21 this gives
1,022 + 498 - 1,037 = 483 samples in A and 1,534 + 498 - 1,565 = 467 in B. A
read never meets the word being written, so the buffer needs no collision
logic.

Schedule and refresh
--------------------

An engine spends one job per pilot symbol on its current user. After the
grid's last job it moves to the next user, whose first job is the earliest
one that starts at least 512 samples after the previous job's start. One
visit to a user is therefore bounded by:

* ``N x 512`` samples for the ``N`` jobs, counted from the previous boundary
* up to 511 samples of waiting for the new user's symbol timing
* up to two frame tails of 160 samples, where no pilot symbol starts

With ``N = 20`` that is 10,240 + 511 + 320 = 11,071 samples, or 1.107 ms. A
user is refreshed once per round of its engine's users.

=======  ================  ==========================  ========  =========
variant  users per engine  bound                       limit     margin
=======  ================  ==========================  ========  =========
A        16                16 x 1.107 ms = 17.71 ms    20 ms     11%
B        32                32 x 1.107 ms = 35.43 ms    40 ms     11%
=======  ================  ==========================  ========  =========

The model's schedule, run over 20 random sets of frame offsets with every
user active, gave a worst refresh of 16.98 ms in A and 33.91 ms in B. The
model test ``test_worst_refresh_with_every_user_active`` checks one such set
against the bound in CI. The full-length Verilator run that must show the
worst refresh of every user on the RTL has not been made yet.

A grid dump takes about 2,740 samples of line time at full link rate (below).
The engine asks for the dumped page back from the start of the following
grid's last job, at least ``N x 512`` samples after the dumped grid's last job
started. The dump begins once the detector has scanned the grid, about 1,210
samples after that start, or up to 1,942 when the detector serves the other
engine's grid first (table below). The dump FIFO runs about one payload ahead
of the wire, so the page is read within about 2,650 samples. A dump therefore
arrives whole when ``N x 512`` exceeds about 3,860 samples, or 4,590 with the
other grid first, which is from ``N = 9`` upward in both variants, and below
that it can be cut when the engine's next grid follows at once. No job is
skipped for a dump.

Commit and record latency
-------------------------

An engine takes a commit at the start of a grid's last job and applies it at
that grid's boundary. A commit that arrives just after a last job started
waits for the rest of that grid and all of the next one, so the response comes
at most ``(N + 1) x 512 + 831`` samples after the request, 1.16 ms with
``N = 20``. An idle engine switches 32 samples after it sees the request.

An allocator record takes effect at ``S_last + 3,072``, where ``S_last`` is the
start of the grid's last job. The worst case for its departure from the core
is a grid at ``ACCUM_COUNT_MIN`` that the detector takes second, after the
other engine's grid announced in the same cycle. Each grid then holds the
detector for about 8,812 cycles (735 samples). Of these, 8,200 are the scan,
518 the selection pass and 41 the allocator, whose 16 slot and target pairs
take two cycles each.

===========================================  ====================
step after ``S_last``                        samples, at most
===========================================  ====================
last store write of the job                  503
crossbar and grid finish the last pass       23
detector busy with the other engine's grid   735
detector and allocator on this grid          735
===========================================  ====================

The record therefore leaves the core about 1,996 samples after ``S_last``.
The case ``tb_r13_min_count`` runs exactly this situation in both variants,
with both engines announcing every grid in the same cycle. At 9a65b75 it
measured 1,993 samples for the last record of the second grid (a lead of
1,079 samples on its effect time) and 1,259 for the first grid, in A and in
B. The grids' records left 8,812 cycles apart, 16 more than with one pair
per cycle in the allocator (1,990 and a lead of 1,082 at 15660ca). The
core's part thus fits in
2,048 samples, and the effect time adds 1,024 samples (102 us) for the
crossing into ``clk_finger`` and the finger bank's own pipeline, which is
about what the first plan left for them. The testbench holds every record of
that case to this split and fails a record that leaves less than
``RECORD_LEAD`` = 1,024 samples before its effect time. The earlier offset
of 2,048 samples would have left 63.

At ``ACCUM_COUNT_MIN`` the detector is idle again 18,432 - 2 x 8,812 = 808
cycles before the next pair of grids arrives, so no grid ever waits behind
more than one other and the minimum of 3 still holds. A count of 2 would give
12,288 cycles for the pair, less than the two scans alone. A
grid's page goes back after its scan, at most 524 + 735 + 683 = 1,942 samples
after ``S_last``, and the engine needs it for the first job of its grid after
next, ``(N + 1) x 512`` = 2,048 samples after ``S_last``.

Alignment buffer and latency
----------------------------

Each group's alignment buffer is one EBR of 64 entries, an entry holding a
20-bit stamp and the group's four samples. The reader takes every antenna at
``sample_time - L`` and accepts an entry only while the group's write pointer
lies 2 to 60 entries ahead of the read address. When ``sample_time`` is
loaded, the first read lies ``L + 1`` or ``L + 2`` entries behind the write
pointer. The distance then stays put as long as the group clock and the core
count samples at the same rate, and it moves by one entry for every sample
that the group clock gains or loses.

========  ============================  ============================
``L``     entries a slow group          entries a fast group
          can lose before a slip        can gain before a slip
========  ============================  ============================
4         3                             54
16        15                            42
40        39                            18
========  ============================  ============================

``L`` below 4 would leave less than three entries between the reads and an
entry whose pointer may still be in the two-flop synchronizer. ``L`` above 40
would bring the reads within 18 entries of the distance limit, and 60 itself
keeps four entries between the reads and the writer's next lap of the 64. The
legal range is therefore 4 to 40, with 16 as the default. The front end is
expected to run from the same station reference as the searcher, so the
distance only wanders by the clocks' jitter. A sustained offset of 100 ppm
uses up 15 entries in 15,000 samples (1.5 ms) at the default ``L``, and the
group then slips, is flagged and locks again.

A chip filter output ``r[t]`` leaves the filter 20 cycles after the strobe
that brought ``x[t]`` and is written one cycle later, 3 cycles inside the
two-sample allowance of ``FILTER_DELAY``.

Rejoin after group loss
-----------------------

The requirement gives 1 ms for a group to rejoin after its clock returns.

===========================================  ===============================
step                                         time
===========================================  ===============================
clock loss declared (24 core cycles)         0.2 us after the last edge
clock qualified after its return             100 us
tap scan, 16 taps                            about 80 us, at most about
                                             100 us
final word lock at the chosen tap            at most 6 us
buffer filled since the lock, 64 entries     6.4 us
join, at most 64 strobes                     at most 6.4 us
===========================================  ===============================

One tap of the scan costs up to 24 one-word trials of the bit positions and 36
words of lock and check, which is at most 6 us, and 16 taps are at most about
100 us. The total after the clock's return is therefore about 185 us and at
most about 220 us, a fifth of the limit. The shell unit test ``clock_stop``
shows a rejoin 184.0 us after a 50 us stop.

Ethernet link
-------------

Each frame costs 8 bytes of preamble and SFD, 14 of MAC header, 4 of FCS and
12 of gap beyond its payload, and a payload shorter than 46 bytes is padded.

=====================  ==========  =============  ==============================
frame                  payload     wire bits      rate
=====================  ==========  =============  ==============================
register response      16 (46)     672            one per request
peak report            124         1,296          one per grid
grid dump frame        1,032       8,560          32 per dump, 274 us at 1 Gb/s
soft-symbol block      1,036       8,592          2 (A) or 4 (B) per 51.2 us
=====================  ==========  =============  ==============================

A soft-symbol block carries 16 users for 16 data-symbol slots of 3.2 us, so it
covers 51.2 us. Its payload is 1,024 bytes of symbols and 12 of header.

=======  ===============  ================  ============  ===============
variant  symbol payload   line rate         overhead      rest of 1 Gb/s
=======  ===============  ================  ============  ===============
A        320 Mb/s         335.6 Mb/s        4.9%          664 Mb/s
B        640 Mb/s         671.25 Mb/s       4.9%          329 Mb/s
=======  ===============  ================  ============  ===============

The overhead is 50 bytes of framing per 1,024 bytes of symbols, inside the 5%
limit. A block header of 14 bytes or more would break the limit, which is why
new header fields must fit in its spare byte.

Peak reports need 1,296 bits per grid. With ``N = 20`` each engine finishes a
grid at most every 1.024 ms, which is 2.5 Mb/s for both engines, and even
``N = 1`` needs only 51 Mb/s. A grid dump occupies the link for 274 us at full
rate and for 833 us beside B's soft symbols. With every stream at its worst, B
needs 671.25 + 2.5 + 273.9 = 948 Mb/s during a dump, inside the link.

Soft-symbol blocks have priority on the link, so they never wait for more
than one frame of another stream (8.6 us). The bank sends the blocks of one
``s0`` back to back at one word per ``clk_finger`` cycle, 13 us for B's four
blocks of 259 words, while the link takes one block every 8.59 us. The
transmitter's soft-symbol FIFO of 2,048 words (four EBRs) holds seven blocks,
so it takes a whole burst of B (1,036 words) behind a dump frame with 1,012
words to spare. During a pause nothing leaves the FIFO. Counted from a burst
at the start of the pause, in A it holds three bursts of two blocks, and the
fourth burst, 153.6 us after the first, finds room for one block only. In B
the second burst, 51.2 us after the first, finds room for three of its four
blocks. A pause shorter than about 150 us in A or 50 us
in B therefore loses no block, and a longer one drops the newest blocks and
sets ``STICKY`` bit 9.

The report FIFO holds 16 reports. At ``N = 20`` that is 8 ms of reports from
both engines, while one PAUSE frame can stop the transmitter for up to
65,535 x 512 ns = 33.6 ms. A host that pauses for longer than about 8 ms
therefore loses reports, and ``STICKY`` bit 7 tells it so.

A report takes 31 of the FIFO's 512 words, so 16 reports fill 496 words and
a seventeenth, which would need 527, is dropped whole. The report and dump
FIFOs register their full flags (``FULL_STAGE``), so a word that the
transmitter takes is seen as free space one ``clk_core`` cycle later than
before. The transmitter takes at most one word of a source per 32 ns, so at
most one word is hidden, and only while the FIFO is being read. The 16 spare
words cover it, so the count of 16 stands, and during a pause, when nothing
is read, the flag is exact. The unit testbench ``tb_eth`` pushes 20 reports
into a paused transmitter and receives 16, with four overflows. The dump FIFO
loses at most the same one word of 512 and still runs a whole payload of 258
words ahead of the wire. The response FIFO registers its full flag too, which
holds the endpoint back for one more cycle when the transmitter frees a word,
and a four-word response never needs more than 16. The soft-symbol FIFO keeps
its combinational full flag and its 2,048 words.

Every FIFO that is read on ``clk_sys`` registers its empty flag as well
(``EMPTY_STAGE``), so that its block RAM's read enable sees flip-flops and the
transmitter's take only. A word committed on the write side then reaches the
transmitter one ``clk_sys`` cycle (8 ns) later, which changes no depth or rate
above. The finger bank's sample FIFO, read on ``clk_finger``, keeps the
combinational flag.

RGMII timing
------------

The PHY is strapped to add its own clock delay in both directions (RGMII-ID).
On receive it launches ``rgmii_rxd`` and ``rgmii_rx_ctl`` with the delay
already between data and ``rgmii_rxc``, and each pin is captured on both
edges by an ``IDDRX1F`` in its own I/O cell. ``rgmii_rxc`` enters on the PCLK
pin G2 and reaches those cells through a DCC and the primary clock network,
with no delay element on either path. On transmit every pin, ``rgmii_txc``
included, leaves an ``ODDRX1F`` clocked by ``clk_sys``, so the clock leaves
in phase with its data and the PHY delays it.

=========================================  ==================  =========================================
figure                                     value               source
=========================================  ==================  =========================================
PHY clock delay                            on RXC and TXC      assumed, the PHY's strapping
PHY data valid before RXC (TsetupT)        1.2 ns minimum      assumed, Reduced Gigabit Media Independent
                                                               Interface (RGMII) version 2.0, timing
                                                               specifics, with integrated delay
PHY data valid after RXC (TholdT)          1.2 ns minimum      assumed, as above
data to TXC skew at our pins (TskewT)      within 0.5 ns       RGMII version 2.0, timing specifics
board mismatch of a clock and its data     within 0.1 ns       assumed, a layout rule for the board
LVCMOS25 input buffer, pad to I/O logic    0.826 to 0.876 ns   assumed, Project Trellis timing database,
                                                               speed grade 8
LVCMOS25 output buffer                     1.736 to 1.766 ns   assumed, as above
``IDDRX1F`` setup and hold                 0.305, 0.197 ns     assumed, as above
``ODDRX1F`` clock to output                0.739 to 0.743 ns   assumed, as above
RXC pad to each ``IDDRX1F`` clock          routed              SDF of the routed seed
each data pad to its ``IDDRX1F``           routed              SDF of the routed seed
``clk_sys`` to each ``ODDRX1F``, and on    routed              SDF of the routed seed
to its pad
primary clock network                      not modeled         none, see below
=========================================  ==================  =========================================

The Trellis figures are the vendor's timing model as Project Trellis
extracted it, and ``flow/check_rgmii.py`` reads them from the installed
database rather than from this table. The same input buffer is counted on
the clock and on the data path, at its slow end on one and its fast end on
the other.

On receive, the data of one edge is stable at the pins from TsetupT before
to TholdT after that edge of RXC. The receive margins are then

* setup: TsetupT - board + (earliest clock at the ``IDDRX1F``) - (latest data
  at the ``IDDRX1F``) - ``IDDRX1F`` setup
* hold: TholdT - board - (latest clock) + (earliest data) - ``IDDRX1F`` hold

and the falling edge has the same margins, because the PHY gives the same
figures for both edges. On transmit, every pin's arrival at its pad is the
clock's routed arrival at its ``ODDRX1F``, the register's clock to output,
the routed wire to the pad and the output buffer. The worst difference
between ``rgmii_txc`` and a data pin, plus the board mismatch, must stay
within TskewT.

===============  =========  ==============================================================
margin           value      figures of the routed A and B, seed 1
===============  =========  ==============================================================
receive setup    0.945 ns   clock at 1.076 ns at the earliest (0.826 ns buffer, 0.250 ns
                            pad to DCC), data at 0.926 ns at the latest (0.876 ns buffer,
                            0.050 ns pad to I/O logic), the same on all five pins
receive hold     0.653 ns   clock at 1.126 ns at the latest, data at 0.876 ns at the
                            earliest
transmit skew    0.366 ns   0.034 ns between the pins, all of it the spread of the
                            buffer and register figures, since every routed path is equal
===============  =========  ==============================================================

The primary clock network's delay from the DCC to the I/O cells is in
neither source. nextpnr gives it as zero, so it is missing from the routed
clock arrival, and it moves the receive clock later by its whole value. The
receive hold margin is therefore the most that this delay may be, and the
budget holds only if the network is faster than that. The pin-referenced
setup and hold of a generic DDRX1 input clocked from a PCLK pin, in the
External Switching Characteristics section of the ECP5 and ECP5-5G Family
Data Sheet, would settle it and are not entered here. On transmit the
network's delay is common to every pin, and only its spread between the six
I/O cells, which nextpnr also gives as zero, adds to the skew.

``make full`` runs ``flow/check_rgmii.py`` on the SDF file of the committed
seed. It fails on a negative margin, on a pin whose DDR register is not in
its I/O cell, and on a clock or data path that does not start at its pad.

Multipliers
-----------

================================  ======  ======  =====================
unit                              A       B       note
================================  ======  ======  =====================
chip filters, 8 x 2               16      16
crossbar, 2 engines               72      36
power, 2 engines x 2 lanes x 2    8       8
finger bank, 4 units x 4          16      16      the built unit takes 12
total                             112     76      of 156 on the device
================================  ======  ======  =====================

A finger unit combines 32 fingers of 8 antennas (or 64 of 4) at 312.5 ksym/s,
which is 80 M complex products per second, and adapts the weights with about
10 M more. In the three-multiplier form that is 270 M real products per second
against 4 x 80 MHz = 320 M, so its four multipliers are about 84% busy. The 44
multipliers left on the device are the reserve if the finger RTL needs more.

Resources
---------

The requirement estimates 47,700 LUTs, 148 EBRs and 112 multipliers, against
83,640 LUT4 sites, 208 EBRs and 156 multipliers on the device. The plan holds
every unit to a budget row (``flow/units.tsv``), 56,300 LUT4 and 40,000
flip-flops for the whole of A with every unit built, which keeps the device
near two thirds of its LUTs. An ECP5 slice holds two LUT4s and two
flip-flops, so the LUT count alone sets a floor on the slices in use. The
estimate column is the requirement's, and neither it nor a budget row is
changed to fit a measurement.

``make units`` synthesizes every built unit alone, places and routes it out of
context on four seeds at its goal (a third above its clock), and prints the
table below from nextpnr's reports. LUT4 counts nextpnr's logic cells, so
carry cells count twice and distributed RAM is included. A row sums its
instances. LUT4 is counted as the plan counts it, with two per carry cell
and four per 16 x 4 distributed RAM, and the nextpnr column adds the
packer's pass-through LUTs. The tables were printed by
``flow/unit_table.py`` from ``make units VARIANT=A`` and ``VARIANT=B``, both
on the RTL of f866392, with ``PLACER=heap`` for the grid stage, the sample buffer and the finger
bank's block buffer. The out-of-context netlists have their carry chains
rewritten as in the full builds, which changes the nextpnr column only.
Every unit meets its goal on four seeds of four in both variants but one.
The bank's record links of B reached 156.81 MHz in ``clk_finger`` on one
seed, against the run's single target of 160 MHz, which the script sets
for every clock of a unit. Their own goal in ``clk_finger`` is 107 MHz.

Variant A:

.. list-table::
   :header-rows: 1

   * - unit (instances)
     - estimate LUT
     - budget LUT4 / FF / EBR / MULT
     - measured LUT4 / FF / EBR / MULT
     - nextpnr LUT cells
     - worst Fmax of seeds (goal)
   * - LVDS receive and alignment (2)
     - 1,200
     - 1,700 / 2,000 / 2 / 0
     - 2,070 / 2,052 / 2 / 0 (over: LUT4, FF)
     - 2,140
     - 172.8 MHz, 4 of 4 seeds met (160)
   * - chip filter and sample buffer (8)
     - 7,200
     - 7,000 / 3,500 / 16 / 16
     - 6,304 / 3,376 / 8 / 16
     - 6,784
     - 175.0 MHz, 4 of 4 seeds met (160)
   * - correlator, code generator and sequencer (2)
     - 14,000
     - 20,000 / 12,000 / 64 / 0
     - 24,692 / 17,396 / 32 / 0 (over: LUT4, FF)
     - 25,104
     - 175.5 MHz, 4 of 4 seeds met (160)
   * - crossbar with steering store (2)
     - 5,000
     - 5,500 / 5,000 / 4 / 72
     - 5,428 / 4,972 / 4 / 72
     - 6,328
     - 201.9 MHz, 4 of 4 seeds met (160)
   * - power and grid (2)
     - 3,000
     - 4,000 / 3,400 / 64 / 8
     - 958 / 1,080 / 64 / 8
     - 970
     - 242.6 MHz, 4 of 4 seeds met (160)
   * - path detector and allocator (1)
     - 2,500
     - 2,000 / 1,500 / 4 / 0
     - 2,639 / 2,291 / 3 / 0 (over: LUT4, FF)
     - 2,779
     - 180.4 MHz, 4 of 4 seeds met (160)
   * - finger bank (4)
     - 10,000
     - 11,000 / 8,000 / 24 / 16
     - 19,623 / 18,114 / 68 / 40 (over: LUT4, FF, EBR, MULT)
     - 20,921
     - 114.0 MHz, 4 of 4 seeds met (107)
   * - Ethernet, register bus and framing (1)
     - 3,000
     - 3,300 / 3,000 / 8 / 0
     - 3,411 / 3,665 / 8 / 0 (over: LUT4, FF)
     - 3,565
     - 180.4 MHz, 4 of 4 seeds met (167)
   * - SDRAM snapshot controller (1)
     - 1,800
     - 1,800 / 1,600 / 4 / 0
     - 1,487 / 1,144 / 2 / 0
     - 1,549
     - 147.4 MHz, 4 of 4 seeds met (133)
   * - measured units
     - ..
     - 56,300 / 40,000
     - 66,612 / 54,090 / 191 / 136
     - 70,140
     - ..

Variant B:

.. list-table::
   :header-rows: 1

   * - unit (instances)
     - estimate LUT
     - budget LUT4 / FF / EBR / MULT
     - measured LUT4 / FF / EBR / MULT
     - nextpnr LUT cells
     - worst Fmax of seeds (goal)
   * - LVDS receive and alignment (2)
     - 1,200
     - 1,700 / 2,000 / 2 / 0
     - 2,070 / 2,052 / 2 / 0 (over: LUT4, FF)
     - 2,140
     - 172.8 MHz, 4 of 4 seeds met (160)
   * - chip filter and sample buffer (8)
     - 7,200
     - 7,000 / 3,500 / 16 / 16
     - 6,304 / 3,376 / 8 / 16
     - 6,784
     - 173.7 MHz, 4 of 4 seeds met (160)
   * - correlator, code generator and sequencer (2)
     - 14,000
     - 20,000 / 12,000 / 64 / 0
     - 25,574 / 17,668 / 32 / 0 (over: LUT4, FF)
     - 26,134
     - 180.4 MHz, 4 of 4 seeds met (160)
   * - crossbar with steering store (2)
     - 5,000
     - 5,500 / 5,000 / 4 / 36
     - 3,808 / 3,972 / 4 / 36
     - 4,384
     - 230.0 MHz, 4 of 4 seeds met (160)
   * - power and grid (2)
     - 3,000
     - 4,000 / 3,400 / 64 / 8
     - 958 / 1,080 / 64 / 8
     - 970
     - 234.7 MHz, 4 of 4 seeds met (160)
   * - path detector and allocator (1)
     - 2,500
     - 2,000 / 1,500 / 4 / 0
     - 2,795 / 2,404 / 4 / 0 (over: LUT4, FF)
     - 2,945
     - 178.8 MHz, 4 of 4 seeds met (160)
   * - finger bank (4)
     - 10,000
     - 11,000 / 8,000 / 24 / 16
     - 23,225 / 18,955 / 80 / 40 (over: LUT4, FF, EBR, MULT)
     - 25,143
     - 110.8 MHz, 3 of 4 seeds met (107)
   * - Ethernet, register bus and framing (1)
     - 3,000
     - 3,300 / 3,000 / 8 / 0
     - 3,972 / 3,935 / 8 / 0 (over: LUT4, FF)
     - 4,214
     - 180.4 MHz, 4 of 4 seeds met (167)
   * - SDRAM snapshot controller (1)
     - 1,800
     - 1,800 / 1,600 / 4 / 0
     - 1,487 / 1,144 / 2 / 0
     - 1,549
     - 147.4 MHz, 4 of 4 seeds met (133)
   * - measured units
     - ..
     - 56,300 / 40,000
     - 70,193 / 54,586 / 204 / 100
     - 74,263
     - ..

The shell's units, the chip filters, the sample buffers and the grid are the
same in both variants. The finger bank's row adds ``finger_unit`` four
times, ``finger_links``, ``finger_blocks`` and ``finger_queue`` four times,
each synthesized alone, so it is about 900 LUT4 above the synthesis of
``finger_bank`` as a whole (23,352 in A and 27,029 in B at 836c6a4).

Five rows are exceeded in each variant of the tables, and each row stays as the plan set it. The
correlator, the detector and the finger unit miss by the causes below. The receivers miss
their LUT row by 18% and the chip filters and sample buffers their
flip-flop row by 13% (4% at 894902e). Neither miss, nor the growth of the
filters' flip-flops since 894902e, was traced further. The Ethernet unit with the
core registers misses both rows in the tables and still misses its flip-flop
row after the core registers' cut below.

* The correlator. Each of the 384 13-bit lane accumulators of an engine takes
  7 carry cells (14 LUT4) and 5 operand LUTs, 7,296 LUT4 in all, and they
  hold 4,992 flip-flops. The operand select needs four inputs besides the
  accumulator bit, one more than a carry cell has free, so it stays outside
  the carry cells. The take-over of the next slots' sums goes into the carry
  cells instead (the other lane on C, the mode on D, built by hand in
  ``lane_adder``), and the bank multiplexers take 1,248 LUT4 instead of
  2,496. Alone, one engine takes 10,433 LUT4 and 7,332 flip-flops in A
  (11,620 and 7,191 before) and 10,440 and 7,332 in B (``make ooc
  UNIT=correlator`` at 5ef1b95 against 0469473,
  ``runs/2026-12-23-correlator-carriers.md``). Two engines with their code
  generators and sequencers then come to about 24,080 LUT4 in A, still above
  the row of 20,000 (the unit table's row less twice the measured saving).
* The path detector. The sorted list of eight peaks takes about 630 LUT4, the
  report select about 320 and the records' weight select 160 in A. Removing
  the list means eight serial passes over the profile, which raises
  ``ACCUM_COUNT_MIN`` to 5. Its flip-flops exceed the row by the two
  registers each way between the engines and the detector, about 470.
* The finger unit, by a factor of 1.6. One unit of A with four slots per
  user takes 4,387 LUT4, 3,835 flip-flops, 15 EBR and 10 multipliers at
  13982a4 (5,945, 5,378, 24 and 12 with 10-bit samples) against a
  quarter of the bank's row (2,750, 2,000, 6 and 4). Its despreading reads
  block-RAM sample windows, which trades distributed RAM for EBR
  (Finger unit, below).

The core registers kept a written flag per user table entry and field in
flip-flops, so that an entry read as zero after a reset, and those 96 flags in
A and 192 in B took about 620 LUT4 in B with their decoders and read
multiplexers. ``core_regs`` now writes zeros to its RAMs after each core
reset, reads both tables back from its one block RAM, and drives the
write-through ports from its entry registers (05aa635). Two shell changes
then brought the row within budget: the register bridge and the ``DEV_MAC``
crossing stopped copying their words into the handshake, because their
sources hold them steady (ebc8e04), and the packet FIFOs derived their gray
pointers and kept the read data in the block RAMs' output registers
(3f8917c). Both changes are out of the shell again, because the shell
placements made for them missed ``clk_core`` in A (``runs/2026-12-25-full-b31.md``),
so the landed row has the core registers' cut only. The figures are LUT4 /
flip-flops as the unit table counts them, from ``make ooc UNIT=core_regs
OOC_TARGET=160`` in each variant and ``make ooc UNIT=eth_unit
OOC_TARGET=167``, each with ``PLACER=static`` as ``make units`` runs them.
The row keeps its 8 EBRs.

==================  ================  ================  ================  ================
unit                A at c734835      A at 1e0d5fa      B at c734835      B at 1e0d5fa
==================  ================  ================  ================  ================
``core_regs``       752 / 661         419 / 328         1,313 / 931       539 / 413
``eth_unit``        2,659 / 3,004     2,659 / 3,004     2,659 / 3,004     2,659 / 3,004
row                 3,411 / 3,665     3,078 / 3,332     3,972 / 3,935     3,198 / 3,417
row with 3f8917c                      2,912 / 2,902                       3,032 / 2,987
==================  ================  ================  ================  ================

``core_regs`` meets 160 MHz on every seed of four at 1e0d5fa, at 246.3 MHz or
more in A and 241.6 MHz or more in B. The row stays over its 3,000
flip-flops by 332 in A and 417 in B, because ``eth_unit`` alone takes 3,004.
With the shell changes it was within its row in both variants, and
``eth_unit`` met 167 MHz on four seeds at 3f8917c (``clk_sys`` at 198.4 MHz or
more).

The whole design packs as follows (``make synth pack``, and the place logs of
``runs/2026-12-22-full-size.md``):

==========================  ==============  ==============  ==============  ==============  ==============  ==============
cell                        A, 06ad86b      A, 894902e      B, 894902e      A, 960b5f1      A, 3657009      B, 836c6a4
==========================  ==============  ==============  ==============  ==============  ==============  ==============
LUT4 (logic, carry, RAM)    66,388 (79%)    51,862 (62%)    52,016 (62%)    121,343 (145%)  80,827 (96%)    82,876 (99%)
flip-flops                  60,105 (71%)    32,611 (38%)    34,956 (41%)    61,621 (73%)    54,946 (65%)    55,522 (66%)
EBR                         106 (51%)       117 (56%)       118 (56%)       193 (92%)       185 (88%)       204 (98%)
MULT18X18D                  96 (62%)        96 (62%)        60 (38%)        144 (92%)       144 (92%)       108 (69%)
==========================  ==============  ==============  ==============  ==============  ==============  ==============

The first column is the search path before the rework, the next three after
it without the finger bank. Routed at 26ad5dc without the finger bank (run b7
of ``runs/2026-12-22-full-routed.md``), A takes 53,311 LUT4 cells (64%),
33,195 flip-flops (40%), 123 EBR and 96 multipliers, and B 52,439 LUT4 cells,
33,128 flip-flops, 124 EBR and 60 multipliers. The SDRAM snapshot controller joined the shell
after 894902e. The last three columns have the finger bank with its four units. At 960b5f1
the pack check stopped on it (``runs/2026-12-22-finger-bank.md``). With 7-bit
finger samples and the folded memories both variants pass the pack check,
but at 96% and 99% of the LUT cells, far above the two thirds that the
budget aims at (``runs/2026-12-23-full-routed.md``). The carry-chain rewrite
(Carry chains in the pack, below) brings them to 90% and 92%, and the builds
without the bank to 58%, and the bank still does not route
(``runs/2026-12-23-full-bank-b10.md``).

How full the device may be was then measured rather than assumed. Built
with two of its four finger units, A fills 75% of the LUT cells and 53% of
the flip-flops, and router2 on the static placement came down to 2,937
overused wires and then rose again. With three units (83%) it stalled at
23,783. The design without the bank routes at 58%
(``runs/2026-12-23-bank-capacity.md``). The congestion is spread over the
whole die, so the limit lies between 58% and 75%, and the two thirds that
this budget aims at stands. The whole design with the bank (74,816 LUT
cells in A at ac2857d) must therefore lose about 16,000 cells, which the
bank's row of 11,000 LUT4 and the correlator's of 20,000 would roughly
give.

Timing margins
--------------

Each unit is first timed alone, out of context, and left about a third faster
than its clock, so that the full design has room for its longer routes. The
goal is 160 MHz for ``clk_core`` units and 167 MHz for ``clk_sys`` and
``clk_eth_rx``. The figures are the worst of the seeds that each unit's run
reports.

===========================  ==========  ===========  ===============================
unit                         clock       goal         worst Fmax (seeds)
===========================  ==========  ===========  ===============================
chip filter                  core        160 MHz      170.9 MHz (1)
sample buffer                core        160 MHz      198.5 MHz (1)
code generator               core        160 MHz      342.6 MHz (1)
correlator A / B             core        160 MHz      175.3 / 191.0 MHz (2 / 1)
sequencer A / B              core        160 MHz      173.1 / 162.7 MHz (1)
crossbar and grid A / B      core        160 MHz      170.6 / 172.9 MHz (3 / 2)
path detector A / B          core        160 MHz      183.4 / 169.7 MHz (4 / 3)
Ethernet unit                core        160 MHz      191.2 MHz (3)
Ethernet unit                eth_rx      167 MHz      193.2 MHz (4)
Ethernet unit                sys         167 MHz      167.8 MHz (2)
Ethernet unit                finger      107 MHz      190.5 MHz (3)
core registers A / B         core        160 MHz      246.3 / 241.6 MHz (1 / 3)
SDRAM snapshot controller    sdram       133 MHz      144.4 MHz (4)
SDRAM snapshot controller    core        160 MHz      172.4 MHz (1)
SDRAM snapshot controller    sys         167 MHz      192.1 MHz (3)
finger unit A / B, 4 slots   finger      107 MHz      114.85 / 113.47 MHz (4 / 4)
finger unit A, 6 slots       finger      107 MHz      112.25 MHz (4)
finger bank crossings B      core        160 MHz      173.6 MHz (4)
finger bank crossings B      finger      107 MHz      162.4 MHz (4)
finger bank blocks B         finger      107 MHz      136.5 MHz (4)
finger bank record queue     finger      107 MHz      215.5 MHz (2)
===========================  ==========  ===========  ===============================

The correlator and sequencer rows come from two seeds each at 408b30e
(``runs/2026-12-22-core-paths.md``), the path detector rows from four seeds
each at 9a65b75 (``runs/2026-12-22-detector-timing.md``), the crossbar and grid rows from
four seeds of ``crossbar_grid`` at dc45226 (``runs/2026-12-22-crossbar-grid.md``),
the SDRAM
controller's (at 08de2ff) from four seeds in
``runs/2026-12-23-sdram-regs-timing.md``, the core registers' from four seeds
each of ``make ooc`` at 1e0d5fa and the Ethernet unit's (at 183603a) from four
seeds in ``runs/2026-12-23-sdram-regs-timing.md``, the finger
unit's from four seeds each of ``make ooc`` at bc07a8a, the finger
bank's from ``runs/2026-12-22-finger-bank.md`` and the others from the earlier
runs of ``runs/2026-12-21-unit-timing.md``. Every EBR of the engines reads through
``ebr_sdp``, a DP16KD with ``REGMODE = "OUTREG"`` whose clock-to-output is
0.7 ns at speed grade 8, with two cycles of read latency. The store's data
enters ``crossbar_grid`` at its ports, so its path is timed with a store of
16 EBRs placed in front (``tb/unit/engine_back/xbar_store_ooc.sv``, 200.0
and 185.0 MHz on seeds 1 and 2 of A).

The Ethernet unit, the core registers and the SDRAM controller meet their
goals on every seed. The Ethernet unit's ``clk_sys`` has the least room, 0.5%
on one seed at 183603a, on the bridge's answer into ``sys_rdata`` (19% with
the shell changes of 3f8917c, which are out again). The
finger unit meets 107 MHz on every seed in both variants and with six slots
per user in A. The full-size design still misses ``clk_core`` and one seed of
``clk_sys`` (``runs/2026-12-23-full-routed.md``).

After 408b30e the correlator reaches 190.3 and 175.3 MHz on seeds 1 and 2 in
A and 191.0 and 194.6 MHz in B, the sequencer 173.1 and 179.3 MHz in A and
162.7 and 171.6 MHz in B, and the path detector 150.9 and 161.1 MHz in A and
145.9 and 160.5 MHz in B (``runs/2026-12-22-core-paths.md``). The detector's
misses were inside the finger allocator and at the sorted list. With the list
in two stages and the allocator acting on registered decisions it reaches
183.4 to 197.6 MHz in A and 169.7 to 185.3 MHz in B on seeds 1 to 4.

The crossbar keeps a copy of the step for each unit that selects between
store banks and a copy of the weight for every four units, because one
register of each reached all the multipliers of an engine across the die.
The copies take 103 flip-flops per engine in A and 78 in B.

In A one engine's crossbar takes 2,714 LUT4 and 2,486 flip-flops as the plan
counts them. The twelve units' term and ring adders are 600 carry cells
(1,200 LUT4), and their rings and terms hold 1,248 and 552 flip-flops. Each
unit registers its own store word after the bank select (312 flip-flops), the
``a + b`` adders take 84 carry cells and the bank selects of units 8 to 11 take
104 LUT4. The finished sums wait in 102 RAMs of 16 x 4 (408 LUT4), and their OR
and saturation take 152 LUT4. The steering store's detector copy takes 80 RAMs
of 16 x 4 (320 LUT4) and 160 LUT4 of read select, which makes it the largest
share left outside the arithmetic. Alone,
``xbar_beams`` reaches 201.90 to 218.44 MHz in A and 229.99 to 242.90 MHz in B
on seeds 1 to 4 at 905d357, against 202.55 to 213.04 and 174.03 to 222.57 MHz
at ed72003, and its worst paths now run from the drain's read rows through
the RAMs and the OR into the output flip-flops.

The detector keeps the delay and beam of its four best peaks in a second
small table for the allocator, which takes 49 LUT4 off A and adds 48 to B,
and the report takes the peak at its index and the next one from registers.
The grid's read address has its own kept copy of the crossbar's pair place.
Alone, ``xbar_beams`` reaches 193.87 to 215.01 MHz on seeds 1 and 2 of A and
B (4bfaa5b, ``runs/2026-12-23-core-paths-b13.md``), ``path_detector`` 179.24
and 176.21 MHz in A and 172.77 and 163.85 MHz in B, and ``grid_accum`` 244.50
and 250.56 MHz in A (``make ooc`` at 007a88c). The allocator's slot
registers now load from flags and decisions registered the cycle before, not
from the decode of its state, and ``path_detector`` then reaches 181.65 to
190.73 MHz in A and 169.75 to 175.19 MHz in B on seeds 1 to 3, with no seed
ending in the allocator (``runs/2026-12-24-allocator-paths.md``).

Finger unit
-----------

A finger unit runs at 80 MHz in ``clk_finger``, where a sample takes 8 cycles
and a chip 16. Its 256 finger-antennas (32 fingers of 8 antennas in A, 64 of 4
in B) each take one chip per chip period, so a unit performs 16 chip
operations per cycle. A group of 16 fingers despreads one finger's data symbol
in 16 cycles, one sampling instant of all the unit's antennas per cycle, so a
group finishes its 16 fingers in the 256 cycles of a data symbol and is busy
every cycle. A unit has 2 groups of 8 antennas in A and 4 of 4 antennas in B,
and 3 or 6 groups with six slots per user.

Each group reads its own copy of the sample window, 16 bits per antenna
(``I + Q`` and ``I - Q`` of a 7-bit sample in 8 bits each), so a window word
is 128 bits in A and 64 in B, and the windows take 2 x 4 EBRs in A and 4 x 2
in B. A turn reads samples back to
``2r - 60`` and the unit takes at most 15 samples beyond ``2r``, while rounds
up to three behind may still be read, so 128 samples of each of the four chip
values fill the 512 words of a block. The code ring takes one EBR in A (8
users x 32 slots) and two in B (16 x 64), because a turn at delay 1,023 reads
a code word 33 slots old. The control words of all fingers take one more. A
unit of A then has 10 EBRs in its front and B 11.

The combiner weights a finger's finished symbol with ``NA`` complex products,
which makes 32 x 8 = 64 x 4 = 256 products in the 256 cycles of a data symbol.
It takes two antennas per cycle and is busy half the time (75% with six
slots). The groups finish ``NA / 2`` cycles apart, so the combiner takes each
symbol in the cycle it leaves its group, and no finished symbol is stored.

An adaptation job takes ``10 NA + 22`` cycles, 102 in A and 62 in B, and
waits a cycle at its start or its end when the combiner has the finger state
in that cycle. A pilot symbol lasts 256 x 16 = 4,096 cycles, so with every
slot active the adaptation is busy 32 x 102 / 4,096 = 80% of the time in A
and 64 x 62 / 4,096 = 97% in B. A job's weights apply 17 symbols (272 rounds)
after its pilot's last symbol, and a group takes that symbol at most 17
rounds after its last chip. If every finger's pilot ended in the same round
and every job waited at both ends, the last job would finish 32 x 104 =
3,328 cycles (208 rounds) after the first capture in A and 64 x 64 = 4,096
cycles (256 rounds) in B. B then has no margin, and in the worst case its
last switch can come a round late. That needs all 64 fingers of a unit to
end their pilots within the same two samples, and no test makes it. With six
slots the adaptation would need 120% and 145%, and it is not built for that.

The adaptation reads its operands through the combiner's pilot-sum and
weight ports, in the cycles that the combiner leaves free, one group of two
antennas at a time and one group ahead of the job. A queued job never waits
for them, because each read has at least 9 cycles to find a free one and the
combiner holds the ports for runs of 8 cycles. A dropped symbol next to a run
makes it 12 cycles in A and 10 in B, which can cost a job 4 or 2 cycles. A
job taken by an idle adaptation waits up to a run and one cycle more for its
first group, and a job whose finger still has the record's weights in force
up to a run and three cycles more, because those weights are fetched only
once its state has been read. The worst case above therefore becomes 4,105
cycles in B, in the same round, and 64 x 75 = 4,800 cycles (45 rounds late)
if every one of those jobs were its finger's first after an assignment.
A stays within 32 x 119 = 3,808 cycles in both cases
(``runs/2026-12-23-finger-adapt-memories.md``).

A soft symbol leaves ``ND / 32 + 3`` slots after the user's delay-0 symbol,
61 us in A and 112 us in B. The last symbol of a slot at the largest delay is
combined within 18 rounds of its last chip, against the 33 that this
latency leaves. An assignment record must reach the unit 16 rounds (32
samples) before the old delay's last round, because it is written at its
finger's turn. Records leave the core about 1,170 samples (117 us) before
their effect time, which is far more than the unit's record processor needs,
so the budget for the record crossing is unchanged.

The unit was reworked in two halves. The front (everything before the
combiner) now despreads from the block-RAM windows above instead of keeping
four 32-bit chip sums of every finger-antenna in 32 kbit of distributed RAM.
The back (combiner, finger state, pilot sums, adaptation, weight copies and
user sums) was narrowed to the exact widths of the model's arithmetic, with
one shared rounding shifter, three 42-bit sums instead of six 48-bit ones
(38 bits since bc07a8a)
and both antennas of a group in one pilot-sum word
(``runs/2026-12-22-finger-front.md``, ``runs/2026-12-22-finger-back.md``).
The finger samples were then narrowed from 10 to 7 bits, with the despreads,
pilot sums, finger outputs and user sums narrowed to match
(``runs/2026-12-23-finger-narrow.md``). The figures below are ``synth_ecp5``
of ``finger_unit`` alone, with LUT4 counted as the unit table counts it
(LUT4, two per carry cell, four per distributed RAM). The rows with 10-bit
samples are the same at the merge of the two halves (a391452) and at
5170bdd, and the rows with 7-bit samples come from a4fcdfc. The rows with
split user sums come from 05c0aa3, and those with the adaptation's memories
folded into the combiner's from a7b70b8. The merged rows (836c6a4) add the
combiner's own copy of the finger state, read at capture for timing
(``runs/2026-12-23-finger-timing.md``), which costs about 140 LUT4 in A and
220 in B, and B's finger state held in distributed RAM as A's is. The
trimmed rows (bc07a8a) keep the multipliers' operand and product registers
inside the DSP blocks, read the early sums from their group instead of a
held copy, carry an update's old weight once instead of through the product
pipeline, and keep the LMS sums in 38 bits. The whole
bank adds the crossings, the record queues and the block buffer, about 1,700
LUT4 and 2 EBRs in A.

==============================  =========  ========  ========  ==============
one unit                        LUT4       FF        EBR       MULT18X18D
==============================  =========  ========  ========  ==============
A, 4 slots, before the rework   13,441     6,028     17        12
A, 4 slots, 10-bit samples      5,945      5,378     24        12
A, 4 slots, 7-bit samples       5,366      4,745     19        12
B, 4 slots, before the rework   17,191     6,378     21        12
B, 4 slots, 10-bit samples      6,418      5,367     29        12
B, 4 slots, 7-bit samples       5,868      4,822     22        12
A, 4 slots, user sums split     5,298      4,611     18        12
B, 4 slots, user sums split     5,860      4,822     22        12
A, 4 slots, memories folded     5,276      4,893     15        12
B, 4 slots, memories folded     5,808      5,104     19        12
A, 4 slots, merged              5,415      4,925     15        12
B, 4 slots, merged              6,083      5,137     19        12
A, 4 slots, trimmed             5,206      4,136     15        12
B, 4 slots, trimmed             5,805      4,440     19        12
A, 4 slots, pair bus            4,895      4,089     15        12
B, 4 slots, pair bus            5,491      4,460     19        12
A, 4 slots, at 7406470          4,955      4,089     15        12
B, 4 slots, at 7406470          5,471      4,460     19        12
A, 4 slots, shared front        4,430      3,842     15        12
B, 4 slots, shared front        5,106      4,276     19        12
A, 4 slots, two multipliers     4,387      3,835     15        10
B, 4 slots, two multipliers     5,012      4,257     19        10
four units of A, 7-bit          21,464     18,980    76        48
four units of B, 7-bit          23,472     19,288    88        48
four units of A, folded         21,104     19,572    60        48
four units of B, folded         23,232     20,416    76        48
whole bank of A, merged         23,352     21,304    62        48
whole bank of B, merged         27,029     22,263    80        48
whole bank of A, bank logic     21,846     19,003    68        48
whole bank of B, bank logic     25,215     19,104    80        48
bank synthesized whole, A       20,677     18,815    68        48
bank synthesized whole, B       23,925     19,184    80        48
the same, two multipliers, A    19,337     17,803    68        40
the same, two multipliers, B    22,572     18,329    80        40
budget row, whole bank          11,000     8,000     24        16
==============================  =========  ========  ========  ==============

The unit is still over its quarter of the row in every column, and the row
is not raised. ``finger_rework.rst`` plans the bank again as one control
plane, four antenna-pair slices and one adaptation engine, with its budget
derived from these figures.

The pair-bus rows (4d611b6, ``runs/2026-12-23-finger-pair-bus.md``) no
longer hold a finished symbol. Each group runs antenna pair ``k``, in its own
block RAM, ``k`` cycles behind pair 0, so lane ``l``'s pair ``k`` adds its
last chip ``l GAP + k`` cycles after the lane's turn position and its middle
chip 8 cycles before, and no two of the unit's 16 events in a round meet.
One 8-way multiplexer takes the pair at either chip straight from the
adders, and the middle-chip sums return from an 8-cycle delay line in the
cycle the combiner takes the last ones. With six slots the 12 pairs make 24
events a round, and the middle chips have a bus of their own (6,032 LUT4 in
A). A dropped symbol's despreads are zeroed by the reset of the combiner's
operand registers. The combiner's schedule and the adaptation's job are
unchanged, so the adaptation bound above stands. The unit meets 107 MHz
alone on four seeds, 112.60 to 118.93 MHz in A and 110.78 to 118.12 MHz in
B.

The rows from 7406470 on (``runs/2026-12-24-finger-cut.md``) come from a
different split of the bank. The four units wrote the same samples into
their windows and ran their rounds in the same cycles, and Yosys merged only
about 90 LUT4 of that between them. One ``finger_front`` in the bank now
writes the window words of all eight antennas and runs the rounds, and each
unit takes its sector's antennas from the word (547 LUT4 for the front alone
in A). A dropped symbol adds nothing to its user sum, so with four slots two
adds to one entry are a round apart and B needs no forward of the sum
memory's write. The adaptation's product is 19 x 18 bits on two multipliers,
with every 19-bit operand (``-w_q``, ``c`` and ``e``) on the first input,
where it took 20 x 20 bits on four. A unit alone loses 568 LUT4 in A and 459
in B, and the bank synthesized whole 1,340 and 1,353. That is about 335 LUT4
a unit in the bank, well short of the 2,100 (A) and 2,900 (B) a unit that
still separate the bank from its row. The unit meets 107 MHz alone on four
seeds, 114.01 to 118.67 MHz in A and 110.83 to 118.13 MHz in B, and the worst
path is still the
adaptation's rounding shifter.

The bank-logic rows (66a702c, ``runs/2026-12-23-bank-logic.md``, without the
pair bus) cut the bank's own logic. B's records cross and queue with weight
positions 0 to 3 only, because the allocator sends zeros above. The
committed table reads its held entries through one LUT RAM port, and the
sender waits while a commit is read, up to 64 cycles in B. The block
gatherer takes a symbol through one select over whole words. In A the four
record queues share six EBRs with a head register per unit
(``finger_queues``), because their 216 LUT RAMs were most of the bank's
logic, and a record reaches its unit 3 cycles later. The logic around the
units falls from about 1,870 to 980 LUT4 in A and from 2,710 to 1,840 in B. At a391452, with 10-bit samples, the despreading took about
880 LUT4 (32 sum registers of 16 bits, the sample writer's ``I + Q`` and
``I - Q`` and its four chip variants), the front's control, code generator,
loader and records about 1,300, the held symbol of 512 bits about 830, the
combiner's sums about 370, the user sums about 450 and the adaptation about
1,900. The 7-bit samples make the sum registers 12 bits and the held symbol
384 bits in A, and they shorten the combiner's products and sums. The
adaptation keeps its widths, because its operands still reach 19 bits. The
multipliers are two combiner lanes of four real products and the
adaptation's 19 x 18-bit product split into two (20 x 20 split into four
before 13982a4). In EBR the windows take 8
in A and in B, the code ring 1 and 2, the control words 1, the weights 2,
the pilot sums 2 and the user sums 1 and 4, 15 in A and 19 in B. The two
weight memories hold the combiner's two banks in their lower half and the
adaptation's copy of the newest and the record's weights in their upper
half. The pilot-sum memory holds the open sums of every finger and group in
its lower half and the finished ones in its upper half, both antennas of a
group in one 64-bit word. The user sums are 512 words of 36 bits in A (I and
Q apart) and 1,024 of 72 bits in B.

The bank still does not fit well enough to route. ``make synth pack
FINGER_BANK=1`` packs the whole design as follows, with 10-bit samples at
5170bdd (the same as at 091ba65 in A) and with 7-bit samples at a4fcdfc.
The percentages are those that the pack check prints.

==================  =================  =================  =================  =================
pack                A, 10-bit          A, 7-bit           B, 10-bit          B, 7-bit
==================  =================  =================  =================  =================
LUT4 cells          82,890 (99%)       80,462 (96%)       84,357 (over)      81,945 (97%)
flip-flops          56,875 (67%)       54,189 (64%)       56,559 (67%)       54,225 (64%)
EBR                 221 (over)         201 (96%)          244 (over)         216 (over)
multipliers         144 (92%)          144 (92%)          108 (69%)          108 (69%)
==================  =================  =================  =================  =================

At a4fcdfc A passed the pack check, but at 96% of the LUT4 cells it would
not route, and B was 8 EBRs over. With the adaptation's finished pilot sums
and weight copy moved into the combiner's memories (a7b70b8) both variants
fit in EBR:

==================  =================  =================
pack                A, a7b70b8         B, a7b70b8
==================  =================  =================
LUT4 cells          80,106 (95%)       82,309 (98%)
flip-flops          54,816 (65%)       55,388 (66%)
EBR                 185 (88%)          204 (98%)
multipliers         144 (92%)          108 (69%)
==================  =================  =================

The rest of the design takes 125 EBRs in A and 128 in B. Neither variant
had the LUT4 cells to route at these figures.

Carry chains in the pack
~~~~~~~~~~~~~~~~~~~~~~~~

nextpnr's pack of B with the bank held 6,939 more LUT sites than the netlist
had LUT4s, carry and RAM included. All of them were CCU2C cells that the
packer adds to carry chains, two sites each. It ends every chain whose last
COUT is connected with a feed-out cell, even when nothing reads that COUT,
and it starts every chain whose CIN is connected with a feed-in cell, whose
first half generates the carry in (LUT4 0, LUT2 A, the source on A0) so that
the chain does not take the carry of its neighbour on the die. Yosys leaves
both ports connected on every adder, so each of the 1,726 chains of B paid
four sites, 1,536 of them on the correlator's 768 lane accumulators alone.

``flow/carry_chains.py`` therefore rewrites the core's chains in the stitched
netlist. It disconnects every COUT that nothing reads. Where the top half of
a chain is unused (an adder of odd width) and no carry between its cells is
read by anything but the next cell, it moves every half up by one and makes
the freed bottom half the carry generator itself, the same function as
nextpnr's feed-in, and leaves the chain's CIN open. Every other half keeps
its INIT, INJECT1 setting and connections. ``flow/check_carry_chains.py``
then requires every other cell, port and net to be unchanged and proves the
carry cells equivalent, batch by batch, with SAT over Yosys's CCU2C model
(about a minute for B on seven cores). ``make carry-chains-test`` (part of
``make ci``) shows the gain on a test design and the proof failing on a
wrong generator. The shell keeps its chains as synthesized, because its
placement is bound by name and nextpnr numbers the cells it adds.

The rewrite changes no LUT4 count of the unit tables, which come from
Yosys. It changes the sites that nextpnr uses. The first column below is
the pack of the table above, the second the same netlist of B with every
chain rewritten, the shell's too, as a trial, and the last two the flow at
0f52b9a, whose RTL differs from the earlier packs only by the two
behaviour-neutral mends after 836c6a4:

=====================  ===============  ===============  ===============  ===============
pack with the bank     B, 836c6a4       B, trial         A, 0f52b9a       B, 0f52b9a
=====================  ===============  ===============  ===============  ===============
LUT sites              82,876 (99%)     77,118 (92%)     75,454 (90%)     77,559 (92%)
chains rewritten       none             1,726            1,655            1,618
COUTs disconnected     none             1,682            1,629            1,589
own carry generators   none             1,197            1,125            1,149
=====================  ===============  ===============  ===============  ===============

A packed at 80,827 sites (96%) at 3657009 before the rewrite.
The chains that keep their feed-in have an even width or a carry read in
the middle (a comparison).

Alone, ``make ooc UNIT=finger_unit VARIANT=A OOC_TARGET=107`` at a391452
reaches 105.34, 104.56, 105.40 and 106.52 MHz on seeds 1 to 4, so it meets
``clk_finger`` with 30% to spare but misses the goal of a third above by up
to 2.3% on every seed. Each seed ends in the combiner's read-modify-write of
the finger state in a symbol's first cycle, from ``held_start`` or
``held_finger`` through the state's distributed RAM and the weight switch's
symbol compare into the RAM's write data. With 7-bit samples at a4fcdfc
it reaches 105.65, 102.63, 104.98 and 111.79 MHz, and the same
read-modify-write ends seeds 1 to 3. The pilot shift of 13 first put the LMS
shift's floor and step on the critical path (95.47 to 101.88 MHz at
2c15180), which a4fcdfc moved off it. With six slots per user
(``OOC_PARAMS="SLOTS_PER_USER=6"`` at f9261bd) one unit of A takes 6,939
LUT4, 6,008 flip-flops, 30 EBRs and 12 multipliers and reaches 85.39, 84.14,
97.68 and 97.24 MHz, limited by the same read-modify-write and by the finger
number's division by six on the way to the user sums.

Finger bank around the units
----------------------------

The bank's own logic is timed without its units, because they are being made
smaller apart from it. ``finger_links`` holds the four crossings from
``clk_core`` and the committed table, ``finger_blocks`` the soft-symbol
buffer and its readout, and ``finger_queue`` one of the four record queues.
The crossings were timed at 160 MHz on both clocks, above the 107 MHz goal of
``clk_finger``. B has the larger table and buffer, and its figures are the
ones below, with two seeds of A beside them. The commands were ``make ooc
UNIT=finger_links VARIANT=B OOC_TARGET=160`` at 11fd616, ``PLACER=heap make ooc
UNIT=finger_blocks VARIANT=B OOC_TARGET=107`` at c4ba748 (the static placer
did not get below 50% EBR overlap), ``make ooc UNIT=finger_queue
OOC_TARGET=107 SEEDS="1 2"`` at 5b0863f, and the same two with
``VARIANT=A SEEDS="1 2"`` at ff043a6. LUT4 is counted as the plan counts it, from
``synth_ecp5``.

========================  ======  =========  =====  ===  =================================
module                    LUT4    LUT cells  FF     EBR  MHz on seeds 1 to 4
========================  ======  =========  =====  ===  =================================
``finger_links``, B       2,936   3,230      1,425  0    core 184.2, 173.6, 180.6, 184.2,
                                                         finger 173.8, 189.8, 186.5, 162.4
``finger_blocks``, B      650     676        527    4    136.5 to 148.0
``finger_queue``, one     272     394        14     0    215.5, 216.8 (seeds 1, 2)
bank logic, B             4,674              2,008  4
``finger_links``, A       1,622   1,824      1,237  0    core 219.0, 232.1, finger 204.8,
                                                         218.2 (seeds 1, 2)
``finger_blocks``, A      689     715        520    2    145.1, 149.7 (seeds 1, 2)
bank logic, A             3,399              1,813  2
========================  ======  =========  =====  ===  =================================

The bank's logic adds 4,674 LUT4, 2,008 flip-flops and 4 EBRs to the four
units, and no multiplier. Almost half of the LUT4 in ``finger_links`` read the shadow
table, 64 users of 42 bits through 16-way word selects (1,344 LUT4), and the
record and sample memories are distributed RAM (the 16 x 192 sample FIFO and
the four 16 x 216 record queues, 1,056 LUT4). The bank's row of 11,000 LUT4
and 8,000 flip-flops is already exceeded fivefold by the units alone, and the
row is not raised.

The Ethernet unit carries the soft-symbol FIFO, the block writer, the fifth
source of the transmitter and ``SOFT_ENABLE``. ``make ooc UNIT=eth_unit
OOC_TARGET=167`` at 96b220e (the Ethernet RTL of 66f9bf1) gives the figures
below, beside the same synthesis of the unit at d27c223, before the blocks.

===================  ======  =====  ===  ==============================
Ethernet unit        LUT4    FF     EBR  ``clk_sys`` on seeds 1 to 4
===================  ======  =====  ===  ==============================
before, d27c223      2,303   2,568  3    not placed
with blocks          2,820   2,815  7    180.5, 175.3, 165.6, 175.1
===================  ======  =====  ===  ==============================

The blocks add 517 LUT4, 247 flip-flops and the four EBRs of the 2,048-word
FIFO. The unit alone stays inside its row of 3,300 LUT4, 3,000 flip-flops and
8 EBRs. With the core registers in the same row, which took 1,760
flip-flops when the row was last measured, the row stays exceeded (see the
unit tables above).
``clk_sys`` misses its goal on seed 3 by 1%, on a path that starts at the
response FIFO's full flag, as in the earlier runs, and ends in the system
registers' count of committed responses. The block logic is not on it.

SDRAM snapshot
--------------

The snapshot stores the raw aligned samples of all eight antennas. That is
8 x 10 Msps x 24 bits = 1.92 Gb/s, packed as 60 M words of 32 bits per
second. A 32-bit SDR SDRAM at 100 MHz peaks at 3.2 Gb/s, and the
requirement's usable figure is about 2.2 Gb/s, so the controller must keep
the bus 60% busy with writes, with long bursts, bank interleaving and a
refresh every 7.8 us. The 64 MB device holds 16 M words, 16,777,216 / 60 M =
0.28 s of samples. The requirement calls this about a quarter second. The
external figures (the device size and the sample rate) are kept, and the
duration is 0.28 s.

The controller writes one word per cycle along a row and loses cycles in two
places. Opening the next bank's row takes one cycle per 512-word row. A
refresh every 750 cycles (7.5 us, inside the 7.8 us of the device) costs
about 14 cycles: up to 2 cycles of write recovery, PRECHARGE ALL, 2 cycles of
tRP, 7 of tRFC, then two activates and 2 cycles of tRCD before the next
write. That leaves (750 - 14 - 1.5) / 750 = 98% of the bus, or 3.13 Gb/s.
The ``rate`` test of the unit testbench (``make unit-sdram``) feeds the
controller as fast as it takes words and measures 3.138 Gb/s of writes over
1 ms, 133 refresh intervals, against the floor of 2.2 Gb/s and the 1.92 Gb/s
that a capture needs. The longest gap between refreshes in that run is
7.54 us.

The sample FIFO holds 512 words, 85 samples or 8.5 us of capture. The
longest stall of the writes is one refresh of about 140 ns, in which about 9
words gather at 60 M words per second, so a sample is lost only if the
controller stops for over 8 us. The readout reads at most 16 words ahead
of its packet FIFO. That is more than the 7 cycles from a READ to its word
in the buffer plus the cycle to pass it on, so a readout runs at a word per
cycle whenever the transmitter keeps up.
