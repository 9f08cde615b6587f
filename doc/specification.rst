Array path searcher specification
=================================

The searcher takes 12-bit I/Q samples from two four-antenna groups of the
array front end, searches a delay-by-beam power grid for every user, reports
the grid peaks and seeds four fingers per user, and talks to the host over one
gigabit Ethernet link. Both variants are built from one SystemVerilog source
for the LFE5U-85F-8BG381 at speed grade 8. A top-level parameter ``VARIANT``
selects A or B. This document fixes every number that the RTL, the bit-exact
model in ``model/`` and the testbench share. Port, register and frame layouts
are in ``interface.rst``.

Variants
--------

=============================  ===================  =====================
quantity                       A                    B
=============================  ===================  =====================
antennas per engine            8 (both groups)      4 (one group)
beams per engine (``NB``)      16                   8
half-chip delays (``ND``)      512                  1,024
users                          32                   64
users per engine (``NU``)      16                   32
grid refresh limit             20 ms                40 ms
soft-symbol payload            320 Mb/s             640 Mb/s
grid cells per user            8,192                8,192
=============================  ===================  =====================

Engine ``e`` (0 or 1) serves users ``e*NU`` to ``e*NU + NU - 1``. In B,
engine 0 is sector 0 (antennas 0 to 3, group 0) and engine 1 is sector 1
(antennas 4 to 7, group 1). In A both engines see all eight antennas.

Time base
---------

Core time is counted in cycles of ``clk_core`` (120 MHz). A chip is 24 cycles,
a half-chip sample is 12 cycles and a pilot symbol of 256 chips is 512 samples
or 6,144 cycles. The core keeps one 32-bit free-running count, ``sample_time``,
which steps by one on a sample strobe every 12 cycles. Every buffer address,
window and time stamp in the core is derived from it, and it wraps modulo
2^32 without any special case.

Front-end word formats
----------------------

These formats are our assumption about the front end. Each data pair carries
one antenna, each frame pair carries the frame word, and every 24-bit word
occupies 12 cycles of the 120 MHz group clock, two bits per cycle, most
significant bit first. Of the two bits of one clock period, the one launched
with the rising edge comes first.

==========  ==========================================================
bits        data word
==========  ==========================================================
23:12       I, 12-bit two's complement
11:0        Q, 12-bit two's complement
==========  ==========================================================

==========  ==========================================================
bits        frame word
==========  ==========================================================
23:20       sync pattern ``4'b1010``
19:17       radio frame number, 0 to 7, stepping at every index wrap
16:0        sample index within the 10 ms radio frame, 0 to 99,999
==========  ==========================================================

Group 0 carries antennas 0 to 3 on data lanes 0 to 3, group 1 carries
antennas 4 to 7. Both groups stamp the same sampling instant with the same
frame number and index.

Mapping stamps to sample_time
-----------------------------

A sample stamped with frame ``F`` and index ``I`` has the stamp time
``s = 100000*F + I``, 0 to 799,999. After a core reset ``sample_time`` is
loaded from the first group to lock so that the low bits agree with the stamp
times, that is ``sample_time mod 800000`` equals the stamp time of the sample
being read at that moment plus ``L``. From then on ``sample_time`` counts in
binary and the core keeps its own frame counter beside it. Because 800,000 is
a multiple of 64, ``s mod 64`` equals ``sample_time mod 64`` for the same
sample, and the 64-entry alignment buffer is written at
``(I + 32*F[0]) mod 64``, which is continuous across every frame wrap.

The core reads every antenna at ``sample_time - L`` in the same numbering,
where ``L`` is the ``LATENCY`` register (default 16, legal range 4 to 40).
The aligned sample of antenna ``a`` at time ``t`` is written ``x_a[t]``. It is
exactly the front-end sample whose stamp time is ``t mod 800000`` in the
8-frame cycle that ``t`` belongs to, or zero where the antenna's group is
blanked.

Each entry of the alignment buffer holds the four samples of its group and
the 20-bit stamp from the receiver's local counter. On every strobe the core
checks, per group, that the entry it reads carries the stamp expected for
``sample_time - L`` and that the group's synchronized write address lies 2 to
60 entries ahead of the read address. A group failing either check is blanked
for that sample, raises its slip flag, and is sent back to lock. A group whose
stamps disagree with ``sample_time`` after relocking stays blanked and flagged
until the host writes ``RETIME``, which reloads ``sample_time`` as after a core
reset. Loss of lock on PLL A resets the core, and ``sample_time`` is then
reloaded.

Receiver lock
-------------

Each lane passes through a DELAYF and an IDDRX1F clocked by its group clock.
The receiver scans the frame lane's delay from tap 0 to 127 in steps of 8. At
each tap it tries word lock. A tap is good when lock succeeds and the next 32
words keep a good sync pattern. The receiver applies the middle tap of the
longest run of good taps to all five lanes and locks again at that tap.

Word lock tries each of the 24 bit positions in turn. A position locks after
four consecutive words with a good sync pattern, one frame number and an index
stepping by one (modulo 100,000, the frame number stepping by one modulo 8 at
the wrap). After lock the stamp comes from a local counter, and the received
frame word is only compared with it. Four bad words in a row count as a frame
loss and start the tap scan again.

Chip filter
-----------

Every antenna has a 24-tap root-raised-cosine filter (roll-off 0.22, two
samples per chip) on I and on Q. The taps ``h[0..23]`` are 10-bit signed and
symmetric (``h[i] = h[23-i]``). They are generated by ``model/gen_taps.py``
and written to both ``model`` and ``rtl`` from one table. With ``x`` the
aligned samples, the full-precision output is

.. code-block:: text

   y[t] = sum_{i=0..23} h[i] * x[t-i]

and the two requantized outputs are

.. code-block:: text

   r[t] = sat6 ((y[t] + 2^(S-1)) >>> S)        search path, S = FILTER_SHIFT
   f[t] = sat10((y[t] + 2^(S-5)) >>> (S-4))    finger path

where ``>>>`` is an arithmetic shift and ``satN`` clips to
``[-2^(N-1), 2^(N-1)-1]``. ``FILTER_SHIFT`` is a register (default in
``model/stps/params.py``), written only while no user is active. ``r[t]`` is
in the search sample buffer by ``sample_time = t + L + 2``.

Scrambling code
---------------

User ``u`` has a 24-bit code number ``n``. Its complex long scrambling code is
built as in 3GPP TS 25.213 section 4.3.2.2: the x sequence starts from
``x(0..23) = n``, ``x(24) = 1`` and follows
``x(i+25) = x(i+3) + x(i)``, the y sequence starts from all ones and follows
``y(i+25) = y(i+3) + y(i+2) + y(i+1) + y(i)``, both modulo 2. With ``z = x + y``
and the real-valued ``Z = 1 - 2z``, ``c1(i) = Z(i)`` and
``c2(i) = Z-sequence shifted by 16,777,232 chips``, and the complex chip is

.. code-block:: text

   S(i) = c1(i) * (1 + j * (-1)^i * c2(2*floor(i/2)))

so every chip is one of ``+-1 +- j``. The code restarts at chip 0 at the
start of every user frame of 50,000 chips. Engines jump to any chip with
precomputed GF(2) matrix powers.

Transmitted chips and pilot symbols
-----------------------------------

A user frame starts at ``sample_time`` ``U(f) = R(f) + o_u``, where ``R(f)``
is the start of radio frame ``f`` and ``o_u`` the user's frame offset in
samples (0 to 99,999). Chip ``c`` (0 to 49,999) of the user frame has delay-0
sample ``U(f) + 2c``. The chip value is

.. code-block:: text

   chip(c) = S(c) * (p + d(floor(c/16)) * h16(c mod 16)) / 2

with pilot ``p = 1 + j`` and QPSK data ``d = +-1 +- j``, so pilot and data have
equal power. ``h16`` is the SF 16 channelization code number 1 (eight +1 then
eight -1). The pilot uses the all-ones SF 256 code.

Pilot symbol ``k`` (0 to 194) covers chips ``256k`` to ``256k + 255``. Pilot
symbols restart at chip 0 of every user frame, and the last 80 chips of a
frame (49,920 to 49,999) enter no pilot sum. Data despreading continues
through them.

Correlator
----------

For pilot symbol ``k`` of a user frame starting at ``U``, the symbol's delay-0
sample is ``T = U + 512k``. The despread value of antenna ``a`` at half-chip
delay ``d`` is

.. code-block:: text

   v_a[d] = sum_{c=0..255} conj(S(256k + c)) * r_a[T + d + 2c]

computed exactly in 16-bit I and Q (the magnitude is at most 16,384 per
component). A pass takes 256 cycles, one chip per cycle, and covers the 24
delay lanes of each of 8 slots. Slot ``s`` of pass ``p`` holds:

* A: antenna ``s``, delays ``24p`` to ``24p + 23``
* B: antenna ``s mod 4`` of the engine's sector, delays ``48p + 24*(s div 4)``
  to ``48p + 24*(s div 4) + 23``

There are 22 passes per symbol. Lanes at delays of ``ND`` or more are
computed and discarded. A pass switch costs at most 16 cycles, so a symbol
job takes at most 22 x 272 = 5,984 of its 6,144 cycles.

Crossbar, power and grid
------------------------

Steering weights ``w[b][a]`` are 10-bit signed I and Q per engine, beam and
antenna. Each beam output is

.. code-block:: text

   y_b[d] = sum_a conj(w[b][a]) * v_a[d]                  exact, 30 bits
   q_b[d] = sat16((y_b[d] + 2^(BS-1)) >>> BS)             per component
   P_b[d] = (q_re^2 + q_im^2) >> PS                       unsigned
   G[d][b] = min(G[d][b] + P_b[d], 2^32 - 1)              accumulated

with ``BS = BEAM_SHIFT`` and ``PS = POWER_SHIFT`` fixed in
``model/stps/params.py`` and the RTL package, and sums over the engine's
antennas (8 in A, 4 in B). Every addend is non-negative, so the saturating
grid sum does not depend on order. The crossbar forms 12 complex products per
cycle in A and 6 in B in the three-multiplier form from stored
``(c, c + d, d - c)`` of the conjugated weight, and each variant hands 1.5 beam
outputs per cycle to the power stage.

A grid page holds 8,192 cells of 32 bits in 16 EBRs of 512 x 36. Cell
``(d, b)`` sits in bank ``b`` at address ``d`` in A, and in bank
``b + 8*d[0]`` at address ``d >> 1`` in B. The crossbar emits beams fastest
within a delay, so no bank takes two updates in one cycle, and each cell is
updated once per symbol. A testbench assertion checks both. Each engine has
two pages. A grid is the sum over ``N`` symbols (``ACCUM_COUNT``, default 20,
1 to 255) of one user. Its linear cell index is ``d*NB + b``.

User schedule
-------------

Each engine visits its active users in ascending order, wrapping round. A job
is one pilot symbol of one user. The job for a symbol with delay-0 sample
``T`` starts on the strobe at which

.. code-block:: text

   sample_time = T + W + L + 2,     W = 510 + ND  (1,022 in A, 1,534 in B)

that is, as soon as its whole window is in the sample buffer. The jobs of one
grid are the ``N`` consecutive pilot symbols of the user (skipping the 80-chip
tail at each frame wrap). The first job of the next user is the earliest of
that user's jobs whose start time is at least ``S_last + 512``, where
``S_last`` is the start of the previous job. That time ``S_last + 512`` is the
user boundary. An idle engine has a boundary on every strobe. The code state
for the next user is loaded during the previous user's last job.

The worst time between grids of one user is bounded per user visit by
``N*512`` strobes for the jobs, up to 511 for the wait, and up to two frame
tails of 160, that is 11,071 strobes for ``N = 20``. With every user active:

=======  ========  =======================  ========
variant  users     worst refresh            limit
=======  ========  =======================  ========
A        16        16 x 1.107 ms = 17.7 ms  20 ms
B        32        32 x 1.107 ms = 35.4 ms  40 ms
=======  ========  =======================  ========

Shadow registers and commit
---------------------------

Registers that change a grid or a finger (user table, steering weights,
``ACCUM_COUNT``, ``THRESHOLD``, ``LMS_STEP``) are written to a shadow copy.
A write to ``COMMIT`` makes each engine copy the shadow at its own next user
boundary and step its table version. The commit's response is sent when both
engines have switched, and carries both boundary times (engine 0 in the data
field, engine 1 in the auxiliary field). The endpoint executes no other
request meanwhile. Every grid carries the table version it was built with,
and the path detector uses that version's threshold and steering weights even
if the engine has switched since.

Path detector
-------------

One detector serves both engines and takes finished grids in completion
order. For a grid with ``ND`` delays and ``NB`` beams:

1. Profile ``P[d] = max_b G[d][b]`` and ``beam[d]`` the lowest ``b`` with
   that maximum.
2. Floor ``F = (sum_d P[d]) >> log2(ND)``.
3. Threshold ``TH = min((F * THRESHOLD) >> 4, 2^32 - 1)``, ``THRESHOLD`` an
   8-bit register in sixteenths.
4. ``d`` is a candidate when ``P[d] > TH``, ``P[d] > P[d-1]`` and
   ``P[d] >= P[d+1]``, with ``P[-1] = P[ND] = 0``.
5. Candidates are accepted in descending ``P`` (lower ``d`` first on ties),
   and no two accepted peaks are closer than two half-chips. At most eight are
   reported.

Finger allocator
----------------

The allocator keeps, per user, four finger slots with an active flag and a
delay. After each grid of the user, the targets are the first four accepted
peaks.

1. Every active slot, in slot order, keeps the best unclaimed target within
   one half-chip of its delay and claims it. A kept finger whose delay changed
   by one gets a new assignment record, one whose delay is unchanged gets
   none.
2. Every active slot that claimed nothing is released with a release record.
3. Every unclaimed target, best first, takes the lowest free slot with an
   assignment record.

Each record carries the user, slot, half-chip delay, beam, the beam's steering
weights of the grid's table version, and the time it takes effect, which is
``S_last + 2048`` where ``S_last`` is the start of the grid's last job. When the
finger domain or its assignment crossing is reset, the allocator clears every
user's slots, so the next grid of each user issues all of its assignments
again.

Grids during group loss
-----------------------

A grid is marked when any sample that entered it was read from a blanked
group. The mark is a flag in the peak report. Marked grids are still
detected and reported.
