Array path searcher specification
=================================

The searcher takes 12-bit I/Q samples of eight antennas from two four-antenna
groups of the array front end. For each user it despreads each antenna at
all half-chip delays, combines the antennas into beams with calibrated
steering weights, and accumulates the beam powers over a number of pilot
symbols into a delay-by-beam grid. A path detector finds the grid's peaks,
reports them to the host over gigabit Ethernet, and seeds four fingers per
user. Both variants are built for the LFE5U-85F-8BG381 from one SystemVerilog
source, and a top-level parameter ``VARIANT`` selects A (0) or B (1).

The design is split into a shell and a core. The shell holds the pins, the
PLLs, the two LVDS receivers with their alignment buffers, the Ethernet unit
with the register endpoint, and the SDRAM snapshot controller with its
registers. The core holds the chip filters and sample buffers, two search
engines, the path detector with the finger allocator, the finger bank with
its four finger units, and the core registers.

This document gives the rules and numbers that the RTL, the bit-exact model in
``model/stps`` and the testbench share. What is seen at the pins, registers
and frames is in ``interface.rst``, the module boundaries in
``rtl_structure.rst``, the derivation of sizes and margins in ``budgets.rst``,
and the clocks, resets and crossings in ``clocks.rst``.

Variants
--------

=============================  ===================  =====================
quantity                       A                    B
=============================  ===================  =====================
antennas per engine (``NA``)   8 (both groups)      4 (one group)
beams per engine (``NB``)      16                   8
half-chip delays (``ND``)      512                  1,024
users                          32                   64
users per engine (``NU``)      16                   32
grid refresh limit             20 ms                40 ms
soft-symbol payload            320 Mb/s             640 Mb/s
grid cells per user            8,192                8,192
=============================  ===================  =====================

Engine ``e`` (0 or 1) serves users ``e*NU`` to ``e*NU + NU - 1``. In A both
engines see all eight antennas. In B engine 0 is sector 0 (antennas 0 to 3 of
group 0) and engine 1 is sector 1 (antennas 4 to 7 of group 1). The
despreading work per symbol is the same in both variants (8 antennas by 512
delays, or 4 by 1,024), so the engines, grid pages and detector have one shape
and differ only in their address maps and sequencing.

Time base
---------

Core time is counted in cycles of ``clk_core`` (120 MHz). A chip is 24 cycles,
a half-chip sample 12 cycles, and a pilot symbol of 256 chips is 512 samples or
6,144 cycles. The core keeps one 32-bit free-running count, ``sample_time``,
which steps by one on a sample strobe every 12 cycles. Each buffer address,
window and time stamp in the core is taken from it, and it wraps modulo 2^32
without any special case. The radio frame of 100,000 samples is not a power
of two, so no buffer is ever addressed by the front end's sample index.

Receiver lock
-------------

Each group sends one antenna per data lane and a frame word on its frame lane,
as given in the interface document. Each lane passes through a DELAYF and an
IDDRX1F clocked by the group's forwarded clock, and all five lanes of a
group share one delay setting.

After its reset the receiver scans the delay of the frame lane. For each of
the 16 taps 0, 8, ... 120 it loads tap 0, steps up to the tap, waits 24 group
clock cycles and then tries word lock. A tap whose lock is followed by 32 more
good words is good. The receiver then takes the longest run of good taps (the
first one on a tie), moves all five lanes to the tap halfway between the run's
first and last tap, and locks again there. That tap need not be a multiple of
8. If no tap was good, or the final lock fails, the scan starts over. With a
clean eye a group locks about 80 us after its reset is released.

A frame word is good when its sync field is ``4'b1010`` and its index is below
100,000. Word lock tries the 24 bit positions in turn, one word each, and
leaves a position at its first bad word. A position locks after four
consecutive good words with one frame number and an index stepping by one
(modulo 100,000, the frame number stepping by one modulo 8 at the wrap). This
index step is what rejects a false position. A receiver that is 4 bits late
reads the frame number and index bit 16 as the sync pattern for the whole
of frame 5, index 0 to 65,535, and one that is 2 bits late reads it for the
whole of frames 4 and 5, but in neither case do the indices step.

The first sample written after lock is the one after the fourth good word.
From then on a local stamp counter steps by one per word and addresses the
alignment buffer, and the received frame word is only compared with it. A word
whose sync or stamp differs is counted, and four such words in a row are a
frame loss, which clears the lock and starts the scan again. Fewer than four
leave the lock alone, so a single bit error in a frame word changes nothing.

A reset of the group, a frame loss or a relock leaves the alignment buffer's
old entries in place. So the receiver reports its lock to ``clk_core`` only
once it has written all 64 entries since the lock, 6.4 us after it. Every
entry that the reader can then read was written since the current lock.

Alignment
---------

A sample stamped with frame ``F`` and index ``I`` has the stamp time
``s = 100000*F + I``, 0 to 799,999. Each group's alignment buffer holds 64
entries, and the entry written for stamp ``(F, I)`` is ``(I + 32*F[0]) mod
64``, which equals ``s mod 64`` and runs on without a break across each frame
wrap because 800,000 is a multiple of 64. An entry holds the 20-bit stamp
``{F, I}`` and the group's four 24-bit samples. The group's write pointer,
which names the next entry to be written, moves only after a whole entry is
in and crosses to ``clk_core`` in gray code.

The reader in ``clk_core`` runs a 12-cycle schedule from the release of
``rst_core``. It reads both groups' entries for ``sample_time - L``, where
``L`` is the ``LATENCY`` register (default 16, legal range 4 to 40), checks
them, and presents the result with ``sample_strobe`` in the tenth cycle. A
group passes the check on a strobe when it is locked, the entry carries the
stamp expected for ``sample_time - L``, and the write pointer lies 2 to 60
entries ahead of the read address. The aligned sample of antenna ``a`` at time
``t = sample_time - L`` is written ``x_a[t]``. It is the front-end sample
whose stamp time is ``t mod 800000``, or zero where the antenna's group did
not pass.

``sample_time`` is loaded when it is not valid and a group has been locked for
two strobes, group 0 first if both are. The reader takes the stamp of that
group's newest entry as ``sample_time`` and steps it at the following strobe,
so that ``sample_time mod 800000`` equals the stamp time of the sample being
read plus ``L``. The first valid strobe then reads ``L + 1`` or ``L + 2``
entries behind the write pointer. From then on ``sample_time`` counts in
binary and the reader keeps a frame counter beside it.

A group that becomes locked while ``sample_time`` is valid waits two strobes
and then joins. It stays blanked until the first strobe at which its stamp and
distance both pass, and passes samples from that strobe on. If 64 strobes go
by without a pass, the group raises its slip flag and is sent back to lock.
Once joined, a failed check on any strobe blanks that sample,
raises the slip flag and sends the group back to lock. A group whose lock
drops, through clock loss, frame loss or a reset of the group, is blanked at once
without a slip flag.

Each sample is addressed by its stamp, so a group that loses and regains
lock rejoins with the latency it had, and all antennas reach the chip
filters with the same latency after each reset and relock. After a core
reset or a ``RETIME`` the strobe starts at a new phase against the group
clocks, so the time from a sample's arrival to its strobe can move by up to
one sample period. The latency between the antennas stays identical.

A write to ``LATENCY`` makes the read time jump, and the chip filters would
mix samples from both sides of the jump. Both groups are therefore blanked for
32 strobes after every change of ``L``, and the grids whose windows hold those
strobes are marked. ``LATENCY`` is meant to be written before users are made
active.

``RETIME`` reloads ``sample_time`` but leaves the engines running. The jobs
that an engine had planned in the old time base are then overdue, whether
``sample_time`` moved forward or back, and so is a user boundary planned
before the reload, so a commit that waits for it is taken at the next strobe.
Each overdue job waits until the correlator and the code generator of its
engine are idle, so they run one after another and none is lost. The next
grid's boundary and jobs are planned in the new time base. After a reload to
a small ``sample_time`` the first of them can have a ``T`` just below 0, which
the 32-bit field carries modulo 2^32. Their grids read
samples of the new time base at old addresses and are not defined, and
neither is any other grid that an engine builds with a table version from
before the ``RETIME``. The first defined grid of an engine is its first one
after the next commit's boundary. What the host sees of the grids in between
is given under the outcomes that depend on timing, at the end of this
document.

Chip filter
-----------

Each antenna has a 24-tap root-raised-cosine filter (roll-off 0.22, two
samples per chip) on I and on Q. The taps are the pulse sampled at
``(i - 11.5)/2`` chips, scaled so that the two centre taps are 511, and
rounded. They are symmetric (``h[i] = h[23-i]``), so only ``h[0..11]`` are
listed. ``model/gen_taps.py`` writes them to ``model/stps/chip_taps.py`` and
``rtl/core/chip_taps.svh`` from one table.

=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
h[0]   h[1]   h[2]   h[3]   h[4]   h[5]   h[6]   h[7]   h[8]   h[9]   h[10]  h[11]
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
5      -3     -6     12     3      -28    8      55     -36    -109   134    511
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

With ``x`` the aligned samples the full-precision output is

.. code-block:: text

   y[t] = sum_{i=0..23} h[i] * x[t-i]

and the two requantized outputs are

.. code-block:: text

   r[t] = clip7((y[t] + 2^(S-1)) >>> S)         search path, 4 bits
   f[t] = clip63((y[t] + 2^(S-3)) >>> (S-2))    finger path, 7 bits

where ``S`` is ``FILTER_SHIFT`` (default 16), ``>>>`` is an arithmetic shift,
``clip7`` clips symmetrically to ``[-7, 7]`` and ``clip63`` to ``[-63, 63]``.
The search path never takes -8, so that ``I + Q`` and ``Q - I``
of any sample, and their negations, stay within the correlator's 5-bit
operands. The finger path never takes -64 for the same reason, which keeps
the finger despreads within 12 bits (Fingers, below). ``FILTER_SHIFT`` values below 6 act as 6. ``FILTER_SHIFT`` is meant to be written only while no user is
active. The search sample ``r[t]`` is in the search sample buffer by
``sample_time = t + L + 2``.

The filter delays a path by 11.5 samples, so a path arriving ``tau`` samples
after the user's frame offset peaks at grid delay ``tau + 11.5``. The filter's
sample history is not cleared by a reset, so its first 23 outputs after a core
reset still contain samples from before it.

Scrambling code
---------------

User ``u`` has a 24-bit code number ``n``. Its complex long scrambling code is
built as in 3GPP TS 25.213 section 4.3.2.2. The x sequence starts from
``x(0..23) = n`` and ``x(24) = 1`` and follows ``x(i+25) = x(i+3) + x(i)``, and
the y sequence starts from all ones and follows
``y(i+25) = y(i+3) + y(i+2) + y(i+1) + y(i)``, both modulo 2. With
``z = x + y`` and ``Z = 1 - 2z``, ``c1(i) = Z(i)`` and ``c2(i) = Z(i +
16,777,232)``, and the complex chip is

.. code-block:: text

   S(i) = c1(i) * (1 + j * (-1)^i * c2(2*floor(i/2)))

so each chip is one of ``+-1 +- j``. The code restarts at chip 0 at the
start of each user frame of 50,000 chips.

The generators hold a 25-bit LFSR state whose bit ``k`` is the sequence value
``k`` chips ahead. The x state at chip 0 is ``{1'b1, n}`` and the y state is
all ones. One step shifts right and puts the feedback into bit 24 (``x[0] ^
x[3]`` for x, ``y[0] ^ y[1] ^ y[2] ^ y[3]`` for y). Chip ``i`` has ``c1 =
x[0] ^ y[0]``, and with bit value ``b`` read as ``1 - 2b`` the chip is ``I =
c1`` and ``Q = c1 * c2 * (-1)^i``, where odd chips reuse the ``c2`` of the
even chip before them. The ``c2`` sequence is the sum of taps 4, 7 and 18 of
x and taps 4, 6 and 17 of y.

To start at pilot symbol ``k`` (chip ``256k``), the generator applies the jump
matrix ``CODE_JUMP_X[i]`` to the x state and ``CODE_JUMP_Y[i]`` to the y state
for each set bit ``i`` of ``k`` (0 to 7), where bit ``r`` of ``M * s`` is the
parity of ``M[r] & s``. ``CODE_JUMP_*[0]`` is also the step from one pilot
symbol to the next. The tables are in ``rtl/core/code_jump.svh``, written by
``model/gen_code_matrices.py``. As an example, code number 0 starts with the
chips ``(-1, 1), (-1, -1), (-1, 1), (-1, -1)``, and at chip 256 x 194 its
states are ``x = 25'h04abad7`` and ``y = 25'h17dc38f``.

Transmitted chips and pilot symbols
-----------------------------------

A user frame starts at aligned time ``U(f) = R(f) + o_u``, where ``R(f)``
is the start of radio frame ``f`` and ``o_u`` is the user's frame offset in
samples (0 to 99,999). Chip ``c`` (0 to 49,999) of the user frame has its
delay-0 sample at ``U(f) + 2c``. The chip value is

.. code-block:: text

   chip(c) = S(c) * (p + d(floor(c/16)) * h16(c mod 16)) / 2

with pilot ``p = 1 + j`` and QPSK data ``d = +-1 +- j``, so pilot and data have
equal power. ``h16`` is the SF 16 channelization code number 1 (eight +1 then
eight -1), and the pilot uses the all-ones SF 256 code, so a 256-chip pilot
correlation cancels the data.

Pilot symbol ``k`` (0 to 194) covers chips ``256k`` to ``256k + 255``. Pilot
symbols restart at chip 0 of each user frame, and the last 80 chips of a
frame (49,920 to 49,999) enter no pilot sum. Data despreading continues
through them.

Correlator
----------

For pilot symbol ``k`` of a user frame starting at ``U``, the symbol's delay-0
sample is ``T = U + 512k``. The despread value of antenna ``a`` at half-chip
delay ``d`` is

.. code-block:: text

   v_a[d] = sum_{c=0..255} conj(S(256k + c)) * r_a[T + d + 2c]

computed exactly in 13-bit I and Q. The search samples lie within +-7, so
``I + Q`` and ``Q - I`` lie within +-14 and a sum of 256 chips within +-3,584.
A pass takes 272 cycles, 256 of them with one chip per cycle, and covers the
24 delay lanes of each of 8 slots. Slot ``s`` of pass ``p`` holds the
following delays.

* A: antenna ``s``, delays ``24p`` to ``24p + 23``
* B: antenna ``s mod 4`` of the engine's sector, delays
  ``48p + 24*(s div 4)`` to ``48p + 24*(s div 4) + 23``

There are 22 passes per symbol, and lanes at delays of ``ND`` or more are
computed and dropped. A symbol job therefore takes at most 22 x 272 = 5,984 of
its 6,144 cycles in each slot. Slot ``s`` runs 6 ``s`` cycles behind slot 0,
and lane pair ``q`` of a slot (delays ``2q`` and ``2q + 1``) takes chip ``c``
in cycle ``9 + c + q + 6s`` of the pass. Each lane pair's two values are
written to the despread-vector store in the cycle after its last chip, so the
last write of a job lands 42 cycles after slot 0 has finished, 6,030 cycles
after the job start.

Crossbar, power and grid
------------------------

Steering weights ``w[b][a]`` are 10-bit signed I and Q per engine, beam and
antenna. Each beam output is

.. code-block:: text

   y_b[d] = sum_a conj(w[b][a]) * v_a[d]                  exact, 26 bits
   q_b[d] = sat16((y_b[d] + 2^(BS-1)) >>> BS)             per component
   P_b[d] = (q_re^2 + q_im^2) >> PS                       unsigned
   G[d][b] = min(G[d][b] + P_b[d], 2^32 - 1)              accumulated

with ``BS = BEAM_SHIFT`` (7) and ``PS = POWER_SHIFT`` (4), and sums over the
engine's antennas. All addends are non-negative, so the saturating grid sum
does not depend on order. For example ``y = 0x0000_00C0`` becomes ``q = 2``,
because 192 / 128 = 1.5 rounds up.

The crossbar reads each pass from the correlator's store with beams as the
outer loop, antennas in the middle and delays inner. In A a beam takes 16
cycles, twelve delays of one antenna per cycle, and in B a beam is split into
two halves of 24 delays that take 16 cycles each, six delays of one antenna
per cycle. Each beam (or half) is sent to the power stage during the next 16
cycles as 12 pairs of cells ``(d, b)`` and ``(d + 1, b)`` with ``d`` even, so
both variants hand 1.5 beam outputs per cycle to the power stage. Cells with
``d`` of ``ND`` or more are dropped. Every pass of a grid uses the steering
table of the grid's version.

A grid page holds 8,192 cells of 32 bits in 16 EBRs, and each engine has two
pages. Cell ``(d, b)`` has the linear index ``d*NB + b``, which is the cell
number on the detector's read port, and sits in the half ``d mod 2`` of the
page at address ``{d >> 1, b}``. Each half is eight EBRs of 4,096 x 4 bits.
The two cells of a pair are in the even and the odd half, so no EBR takes two
updates in one cycle. Each cell is updated once
per symbol, so no cell is read again while its previous update is in the
pipeline. A grid is the sum over ``N`` symbols of one user, where ``N`` is
``ACCUM_COUNT`` (default 20). The smallest legal count is
``ACCUM_COUNT_MIN`` = 3, the smallest at which the path detector keeps up
with both engines (see below), and a smaller count is refused. The first
symbol of a grid writes its power instead of adding it, so a page needs no
clearing before reuse.

User schedule
-------------

A job is one pilot symbol of one user, and a grid is ``N`` consecutive jobs of
one user, skipping the 80-chip tail at each frame wrap. Each engine visits its
active users in ascending order, wrapping round. The job for the symbol with
delay-0 sample ``T`` starts on the strobe at which

.. code-block:: text

   sample_time = T + W + L + 2,     W = 510 + ND  (1,022 in A, 1,534 in B)

that is, as soon as its whole window is in the sample buffer. ``S_last`` is
the start of a grid's last job, and ``S_last + 512`` is the engine's user
boundary. The first job of the next grid is the earliest job of the next user
that starts at or after the boundary. An idle engine has a boundary on every
strobe. The code state of the next job is built during the current one, so a
change of user costs no time.

The next user is the lowest active user above the last user the engine
served, wrapping round to the lowest active user. This holds after a commit
and after an idle spell as well, and after a core reset the engine starts
with its lowest active user. With ``N = 20`` a visit lasts at most 11,071
samples, so the worst refresh is 17.7 ms in A and 35.4 ms in B (derived in
``budgets.rst``).

A new grid takes a free page of its engine, and the page stays busy until the
detector releases it. From the start of a grid's last job, once the engine has
found its next user and while both of its pages are busy, it asks the detector
for the other page back. The detector then cuts a dump that holds it, which
leaves a symbol period before the next grid's first job. An engine that finds
no next user goes idle without asking, so a dump that holds its other page
runs to its end. If both pages are still busy at the first job of a
grid, that job is skipped, the grid starts at the user's next symbol, and the
report shows the later first symbol. This does not happen in normal
operation.

A job is marked when a blanked sample of the engine's groups (both in A, its
own in B) lies in ``T - 23`` to ``T + W - 1``, which covers the filter history
of the window's first sample. A grid is marked when any of its jobs is.

Path detector
-------------

One detector serves both engines. It takes finished grids one at a time, in
the order in which the engines announced them, engine 0 first when both come
in the same cycle. For a grid with ``ND`` delays and ``NB`` beams it forms the
following, using the threshold of the grid's table version.

1. Profile ``P[d] = max_b G[d][b]`` and ``beam[d]``, the lowest ``b`` with
   that maximum.
2. Floor ``F = (sum_d P[d]) >> log2(ND)``.
3. Threshold ``TH = min((F * THRESHOLD) >> 4, 2^32 - 1)``, with ``THRESHOLD``
   an 8-bit register in sixteenths (default 40, that is 2.5).
4. ``d`` is a candidate when ``P[d] > TH``, ``P[d] > P[d-1]`` and
   ``P[d] >= P[d+1]``, with ``P[-1] = P[ND] = 0``.
5. Candidates are accepted in descending ``P``, the lower ``d`` first on ties,
   and no two accepted peaks may be closer than two half-chips. At most eight
   are accepted.

Two candidates are never adjacent, because each is strictly above its left
neighbour and at least its right one, so the separation rule of step 5 never
rejects a candidate and the accepted peaks are the eight best candidates.

The detector reads a page once, one cell per cycle in ascending cell order,
and clears each cell as it reads it unless a dump follows. It releases the
page as soon as the last cell has been read, before it selects the peaks. A
grid takes the detector about 8,812 cycles in either variant (8,192 reads,
512 cycles over the profile and about 110 for the rest).

Keeping up
~~~~~~~~~~

The next grid of an engine can start right at the boundary ``S_last + 512``
when the next user's symbols line up with the last one's, so an engine can
announce a grid every ``N x 512`` samples, that is every ``N x 6,144`` cycles.
Both engines can announce in the same cycle, and the detector then needs
2 x 8,812 = 17,624 cycles for the pair.

========  =================  ==========================
``N``     cycles per grid    detector, two grids
========  =================  ==========================
2         12,288             17,624, falls behind
3         18,432             17,624, 808 cycles to spare
========  =================  ==========================

``ACCUM_COUNT_MIN`` is therefore 3 in both variants. From that count upward a
grid waits for at most one other grid, and its records leave the core at most
about 1,996 samples after its ``S_last`` (``budgets.rst``). No serial
detector that reads one cell per cycle can serve a count of 2, because the
two scans alone take 16,384 cycles. Below ``ACCUM_COUNT_MIN`` the detector
returns pages late, and an engine then skips the first job of a grid (see the
user schedule).

Finger allocator
----------------

The allocator keeps four finger slots per user, each with an active flag and a
half-chip delay. After each grid of a user, the targets are the first four
accepted peaks, and the slots are updated in three steps.

1. Each active slot, in slot order, claims the best unclaimed target within
   one half-chip of its delay and is kept. If the target's delay differs from
   the slot's by one, the slot takes the new delay and sends a kept record
   with the new delay and the beam's weights, which the finger bank treats as
   a delay change. A slot whose delay is unchanged sends no record.
2. Each active slot that claimed nothing is released and sends a release
   record.
3. Each unclaimed target, best first, takes the lowest free slot and sends an
   assignment record. A slot released in step 2 of the same grid is free
   here. It then sends only the assignment record, which replaces the old
   finger, and no release record.

A record carries the user, slot, action, half-chip delay, beam, the beam's
steering weights of the grid's table version (weight positions 0 to 7 in A and
0 to 3 in B, the rest zero), and the effect time ``S_last + 3072``. A release
record carries the old delay, beam 0 and zero weights. Records leave in slot
order. The peak report shows the decision for all four slots.

===========  ======================  ========  =================  ===========
action       delay in the report     beam      effect time        record
===========  ======================  ========  =================  ===========
none         0                       0         0                  none
kept         new delay               target's  ``S_last + 3072``  if moved
assigned     new delay               target's  ``S_last + 3072``  always
released     old delay               0         ``S_last + 3072``  always
===========  ======================  ========  =================  ===========

When the finger domain is reset, the allocator clears every user's slots, so
the next grid of each user assigns its fingers afresh. A grid that is in the
allocator when the finger reset comes still reports the entries it decided,
but its slots are not stored and its remaining records are dropped, including
one that is waiting to be taken. The records that are sent reach the finger
bank as its section below describes.

Peak reports and grid dumps
---------------------------

One peak report is sent for each finished grid, marked or not. Each user's
grid count starts at 0 after a core reset and steps by one per report. The
report starts as soon as the allocator has decided the four slot entries.

The host requests a dump of a user's next grid through ``DUMP_REQUEST``. The
first grid of that user announced afterwards carries the request. If the dump
unit is idle, the detector starts the dump, sets flag bit 1 of the report and
clears ``DUMP_REQUEST``. If it is still busy with an earlier dump, the grid is
reported without one and the request stays for the user's next grid. A dump is
32 payloads of 256 cells in linear cell order, sent at the pace of the link,
and it holds the page until its last cell has been read. The detector goes on
with other grids meanwhile, including the next grid of the same engine, whose
page it scans while the dump waits.

A dump is cut when its engine asks for the page back before every cell has
been read. The dump reads cells in blocks of 16, and a block whose first cell
has been read is read to its end. The payload in progress then ends after
those blocks, with its last word on the final cell of the last one, so it is
``8 + 64k`` bytes long with ``k`` from 1 to 15. No further payload starts, the
page is released at once, and ``STICKY`` bit 8 is set. The unread cells keep
their values, because clearing them at one cell per cycle would take longer
than the symbol that the engine leaves, and the next grid's first symbol
overwrites every cell. A dump cut before its first payload sends nothing. A
host recognizes a cut dump by fewer than 32 payloads, a short last payload,
and ``STICKY`` bit 8. Whether a dump arrives whole depends on the link and the
schedule. At full link rate it arrives whole from ``ACCUM_COUNT`` 9 upward, and
below that it can be cut when the engine's next grid follows at once
(``budgets.rst``).

Table changes
-------------

Registers that change how a grid or a finger is computed (the user table,
the steering weights, ``ACCUM_COUNT``, ``THRESHOLD`` and ``LMS_STEP``) are
written to a shadow copy, and reads return the shadow. A write to ``COMMIT``
makes each engine take the shadow at its next user boundary and step its
table version, and the commit's response returns both boundary times (engine 0
in the data field, engine 1 in the auxiliary field). A long table update
therefore never mixes old and new values in one grid, and the model is given
the same boundary times.

An engine takes an open commit at the start of a grid's last job. It copies
the user table and scalars at once, and at the boundary ``S_last + 512`` it
steps its version, acknowledges and copies the steering shadow into the bank
of the new version's parity, which takes 131 cycles. A commit that arrives
after a last job has started waits for the next grid's boundary. An idle engine takes a commit at
the strobe 32 samples after the one that saw it, which leaves time for the
user search and the code load, so its first job may start at that boundary.
In all cases the acknowledged time is a strobe at which the engine is between
grids.

A commit is pending from its request until both engines have acknowledged
and both steering copies have ended, and only then is its response sent.
Shadow writes and a second ``COMMIT`` that reach the core registers while a
commit is pending are refused with status 5 and leave no trace. The endpoint
handles one request at a time, so a request sent behind the ``COMMIT`` runs
after its response and never meets a copy. A write answered before the
``COMMIT`` request is in the new table, and a write sent after the request
waits for the next commit. Each grid carries the table version it was built
with, and the detector and allocator use that version's threshold and
steering weights even if the engine has switched since.

A core reset returns the core registers and the shadow to their defaults, with
the user table and the steering weights at zero, and sets both table versions
to 0. The engines are then idle until the first commit. The steering shadow,
its two banks and its read-back copy are block and distributed RAM, which this
build does not clear on a core reset, so until it does the host must write
every steering weight again before the first commit after a core reset. At
power-on the shadow and its read-back copy hold the zeros that configuration
loads.

Register replay
---------------

A register request carries a 16-bit sequence number and a 16-bit epoch.
The host keeps one request outstanding and sends it again, unchanged, until it
gets a final answer. The endpoint executes a request once and answers every
later copy of it from a stored response, so a lost or duplicated frame in
either direction never runs a write twice. The epoch tells the host that the
endpoint has been reset since it last looked.

The endpoint holds three things, none of which has a reset. They take their
power-on values from the bitstream.

=====================  ================================  ===========================
state                  power-on value                    changed by
=====================  ================================  ===========================
epoch                  0                                 +1 on every endpoint reset
next expected number   0                                 +1 on every execution
stored response        status 1, number 0, epoch 0,      every execution
                       address, data and aux 0
=====================  ================================  ===========================

An endpoint reset steps the epoch once, however long it lasts, and keeps the
next expected number and the stored response. The power-on reset does not
step the epoch. Both counters wrap modulo 2^16.

The endpoint takes a payload whose type byte is 0x01, whose op byte is 0 or 1
and which has at least 12 bytes, and drops any other payload without an
answer. It then applies the first rule that matches.

1. If the epoch differs from the current epoch, the answer is status 1 with
   the next expected number and the current epoch. Nothing is executed.
2. If the number is the next expected one, the request goes to the register
   bus. Whatever status the bus returns (0, or 2 to 6), the response is stored
   and sent, and the next expected number steps by one.
3. If the number is one below the next expected one, the stored response is
   sent again exactly as it was stored.
4. Anything else gets status 1 as in rule 1.

A stored response keeps the epoch in which its request ran. In a response of
any status other than 1 the epoch field is therefore the epoch of execution,
and in a status 1 response it is the current epoch. Statuses 2 to 6 use up their number
like status 0, so a late copy of a refused request is answered from the store
and can never run after the host has been told that it did not. While a bus
access is outstanding, and while a response is being sent, the endpoint takes
no further request, and requests wait in the receive FIFO. The endpoint
forwards every address to the register bus, and the system registers behind
it answer 0x0000 to 0x0004, 0x0008 to 0x000B and 0x000D themselves.

A write to ``RESET`` with bit 5 set is executed and answered like any other
write. The system registers raise the ``clk_sys`` reset only once that
response has been sent on the wire, and the endpoint takes no further request
meanwhile. A copy of the write that arrives later is answered from the store
and does not reset the endpoint again. This is the only reset of ``clk_sys``
alone, and it comes while the endpoint is idle. The endpoint must not be reset
alone during a bus access, because the target may already have run the access
and the retry would run it again. A board reset can cut an access short, but
it resets the register targets as well, so only the execution after it
counts. A completion that arrives in the first cycle of a reset is dropped
with its access.

The host keeps an epoch and next number of its own and follows these rules.

* It sends one request at a time and repeats it, with the same number, until
  it accepts a final answer.
* On status 1 with an epoch newer than its own (in 16-bit serial-number
  order) it adopts that epoch, treats the ``clk_sys`` registers as back at
  their defaults, and repeats the outstanding request under the adopted epoch
  with the same number. It draws no other conclusion from status 1.
* It accepts an answer of any status other than 1 only if the number equals that of the
  outstanding request, and ignores every other answer as stale.
* If an accepted answer carries an epoch older than its own, the request ran
  before a reset that the host already knows of. Its read data is from before
  that reset, and a write to a ``clk_sys`` register has been undone.
* Statuses 2 to 6 mean the request did not run. To try again the host sends it
  as a new request with the next number.

A host that starts without any state sends a read of ``ID`` with any number
and epoch, and the status 1 answer gives it the current epoch and the next
number.

A status 1 answer does not tell the host whether its request ran. For
example, a write with number 7 is executed in epoch 3, its response is lost,
and the endpoint is reset. The retry of (7, 3) gets status 1 with epoch 4 and
next number 8. The host adopts epoch 4 and sends (7, 4), which matches rule 3,
and gets the stored response of number 7 with epoch 3. The write ran once, and
because epoch 3 is older than 4 the host knows that the reset came after it.
Had the bus refused number 7 instead, the same exchange would return the
stored status 2, although the next number would again be 8.

Model check
~~~~~~~~~~~

``formal/replay.m`` is a Murphi model of one host, the endpoint and its
register target (``make model``, run outside CI). Each channel holds two
frames that can be lost or delivered in any order, and duplicated once. The
endpoint can be reset once alone while idle, as well as by a sys reset
write, and the bus can refuse one access. The host makes three requests, each
freely a read, a write or a sys reset write, and the target is a ``clk_sys``
register that the endpoint reset clears.

The verifier checks that no request runs twice, that every request the host
concludes as executed ran exactly once and every refused one never, that read
data accepted under the current epoch equals the value the host last wrote,
and that the host can always still finish, with neither deadlock nor
livelock. It explores 3,779,993 states in about 30 s on 15 cores. We also
ran it once with each bound raised by one and found no error.

==========================  ===========  ========
bound raised                states       time
==========================  ===========  ========
two endpoint resets         14,237,282   148 s
four requests               21,404,455   224 s
two duplicates each way     9,103,136    100 s
==========================  ===========  ========

The model leaves out the following.

* Sequence and epoch wrap. Numbers run 0 to 3 and epochs 0 to 4 without
  wrapping, so the model assumes that no frame outlives 32,768 requests or
  32,768 resets.
* A board reset in the middle of a bus access. It resets the targets too and
  is covered by a replay case only.
* The clock crossings of the register bridge, whose reset rules are given in
  ``clocks.rst``.
* Statuses 3 to 6, which follow the same rules as status 2.
* More than one host.

Our first drafts of the rules failed in the verifier, and we then checked each
final rule by removing or changing it. Each counterexample became a replay
case (listed in ``test_plan.rst``). The rules above are the outcome. The
next number and the stored response must survive an endpoint reset, an old
epoch must never execute, a replay must keep the epoch of its execution, and a
refusal must use up its number. We also found that answering a sys reset write
only after the reset, or not at all, breaks no property, because the host
recovers through the epoch as after any lost response. Answering before the
reset saves the host one round trip.

Detection target
----------------

The bit-exact model must find at least 95% of generated paths, with at most
one false peak in any grid, and list the misses. Each generated user has one
to four paths at least one chip apart, with fractional delays, random arrival
angles and random phases, and the grid accumulates ``N = 20`` pilot symbols.
Each path has a per-antenna chip SNR of -20 dB for the whole user signal,
pilot and data at equal power. That is ``Ec/N0 = Ps / sigma^2`` at one
antenna, where ``Ps`` is the path's mean power per sample and the complex
white noise has variance ``2 sigma^2`` per sample at 10 Msps.

A path is found when an accepted peak lies within one half-chip of its grid
delay, which is the path's delay plus the chip filter's group delay of 11.5
samples. Each peak matches at most one path, and peaks and paths are paired by
a maximum matching, so that a peak between two paths cannot take away the only
peak of another path. An accepted peak left unpaired is a false peak.

In the model each path is an RRC-shaped copy of the user's chips at its
fractional delay, and antenna ``a`` of the sector sees it with the phase
``pi a sin(theta)`` of its arrival angle ``theta``. In B a user reaches only
the four antennas of its sector. The default steering table points beam ``b``
at ``sin(theta) = -1 + (2b + 1)/NB`` with ``w[b][a] = 511 exp(j pi a
sin(theta))``, rounded per component, and both engines of A get the same
table. The noise is 200 LSB rms per component at the 12-bit samples, which
leaves about 2.4 LSB rms on the search samples at ``FILTER_SHIFT`` 16.

Fingers
-------

This section is the reference for the finger units (``finger_unit``) and the
finger bank that joins four of them to the core. The model
(``model/stps/finger.py``) computes the soft symbols that the finger bank
must send bit for bit.

A finger follows one path of one user. It despreads the data and the pilot of
its user at one half-chip delay on each antenna of the user's sector,
combines the antennas with complex weights, and adds its result to the user's
soft symbol. All of it is exact integer arithmetic, and ``>>>`` rounds as in
the chip filter, by adding half an LSB before the arithmetic shift. A shift by
zero leaves the value as it is.

Data-symbol slots
~~~~~~~~~~~~~~~~~

Radio frames start at multiples of 100,000 in ``t``, and 100,000 and 2^32 are
both multiples of 32, so every user has exactly one data symbol (16 chips, 32
samples) in every 32-sample slot. Slot ``s`` holds the data symbol of user
``u`` whose delay-0 sample is

.. code-block:: text

   T = 32*s + (o_u mod 32)
   m = ((T - o_u) mod 100000) / 32      data symbol 0 to 3,124 of the user frame

and the slot number is the low 27 bits of ``T >> 5``. For example, a user with
``o_u = 40017`` has its data symbols at ``T = 32s + 17``, and slot 7,500 holds
symbol ``m = (240017 - 40017) mod 100000 / 32 = 0`` of a new user frame.

Despreading
~~~~~~~~~~~

With ``S`` the user's scrambling code, ``h16`` the SF 16 code and ``f_a`` the
7-bit finger samples, a finger at half-chip delay ``d`` forms on antenna ``a``
in slot ``s``

.. code-block:: text

   z_a[s]  = sum_{j=0..15} h16(j) * conj(S(16m+j)) * f_a[T + d + 2j]
   pi_a[s] = sum_{j=0..15}          conj(S(16m+j)) * f_a[T + d + 2j]

Both are exact and fit 12 bits per component (see Widths below). The
antennas are all eight in A and ``4e`` to ``4e + 3`` in B, with
``e = u div 32``. Pilot symbol ``k`` of the user frame is the sum of ``pi``
over data symbols ``16k`` to ``16k + 15``, exact in 16 bits. Pilot symbols restart at ``m = 0`` of each user frame, and
data symbols 3,120 to 3,124 enter no pilot sum while their data is despread as
usual.

Weights
~~~~~~~

Each finger holds one weight ``w_a`` per antenna, 18-bit signed I and Q. An
assignment loads ``w_a = 64 * c_a`` from the record's 10-bit steering weights
``c_a``. The pilot output of a pilot sum ``p`` is

.. code-block:: text

   G = sat18((sum_a conj(w_a) * p_a) >>> 13)            per component

A new finger first turns its weights to the pilot phase, with the first pilot
symbol that starts at or after the assignment. With ``c = (1 - j) * G`` and
``N = max(bitlength(G_re^2 + G_im^2), 12)``

.. code-block:: text

   w_a = sat18((w_a * c) >>> (N - 12))

which leaves the next pilot output at 45 degrees (the phase of the pilot
``1 + j``) and within a factor of two of the reference below, as long as no
rotated weight saturates. A first pilot too weak for any 18-bit weight to
reach the reference saturates them. For example, a steering weight of
``(511, 0)`` loaded as ``(32704, 0)`` and a first pilot sum of ``(25, 125)``
give ``G = (100, 499)``, a rotated weight of ``(131071, 131071)`` and a next
pilot output of ``(2400, 1600)``, at 33.7 degrees and below half the
reference. LMS steps on the same pilot leave the weight at the rails, so the
output stays there until the pilot grows (at eight times the pilot, 40 steps
with ``LMS_STEP`` 1 reach ``(4096, 4096)``). The rotation has still kept the
new finger away from an opposite phase. The finger joins
the user's sum only when these rotated weights reach the data. Without this
step a new finger with the opposite phase would cancel a converged one for
many symbols after every reassignment.

Each later pilot symbol takes one normalized LMS step towards the reference
``R = 4096 * (1 + j)``. The normalization is a power of two, so no divider is
needed.

.. code-block:: text

   e = R - G
   E = sum_a (p_a_re^2 + p_a_im^2)
   N = max(bitlength(E), 13) + LMS_STEP - 13
   w_a = sat18(w_a + (p_a * conj(e)) >>> N)

This step moves ``G`` by between half and all of ``e * 2^-LMS_STEP``,
because it changes ``G`` by ``E * e / 2^(N + 13)`` and ``E`` lies between
``2^(bitlength(E) - 1)`` and ``2^bitlength(E)``. The 13 in ``N`` is therefore
the shift of ``G``, and the two must change together. ``LMS_STEP`` is
4 bits, 0 to 15, default 4. The floor of 13 on the bit length only matters
for pilot sums that are nearly zero, for example from a blanked group, and
keeps their step small and ``N`` at or above zero.

Weights computed from the pilot symbol that ends in slot ``s`` apply to the
data from slot ``s + 17`` on, and the next pilot step always starts from the
newest weights even if they are not yet applied. The RTL therefore has one
whole pilot period for the update. A new finger is in the user's sum from the
slot at which its rotated weights apply.

For example, a finger weight of ``(1000, 0)`` on a single antenna with a pilot
output ``G = (0, 4096)`` gives ``c = (4096, 4096)``, ``N = 25`` and new
weights ``(500, 500)``. An LMS step with ``p = (375, 500)``,
``G = (4000, 4096)`` and ``LMS_STEP = 4`` gives ``e = (96, 0)``,
``E = 390,625`` (19 bits), ``N = 10`` and moves ``(1000, 0)`` to
``(1035, 47)``.

Combining and soft symbols
~~~~~~~~~~~~~~~~~~~~~~~~~~

A finger's output in slot ``s`` is ``y[s] = sum_a conj(w_a) * z_a[s]`` with
the weights that apply in that slot, exact in 33 bits. The soft symbol of the
user is

.. code-block:: text

   q[s] = sat16((sum over active fingers of y[s]) >>> 10)     per component

At convergence each finger gives about 2,048 per component and data bit, so
four fingers leave room for noise within 16 bits. A user without an active
finger has zero soft symbols. The soft symbols leave in type 0x20 blocks as
given in the interface document.

Widths
~~~~~~

The finger samples are 7 bits. With the stimulus generator's noise of 200 rms
per component on a 12-bit input and the default ``FILTER_SHIFT`` of 16, the
samples carry about 9.4 LSB rms, so the clip at 63 lies 6.7 times the rms
above zero. Rounding to 7 bits adds 1/12 LSB squared, about 0.1% of that
noise power. The pilot shift of 13 and the soft-symbol shift of 10 are
matched to this sample scale, so that the weights keep the scale of the
loaded weights ``64 c`` and ``q`` the scale given above.

Every other width follows from the clip at 63, in which ``I + Q`` and
``I - Q`` of one sample stay within +-126. Each width holds the largest value
that the arithmetic above can reach.

===========================================  ==========================  ======
value                                        largest magnitude           bits
===========================================  ==========================  ======
``conj(c) f`` of one chip, per component     2 x 63 = 126                8
``z`` and ``pi``, 16 chips                   16 x 126 = 2,016            12
pilot sum ``p``, 16 data symbols             16 x 2,016 = 32,256         16
``E``, 8 antennas                            16 x 32,256^2 < 2^34        34
``sum_a conj(w_a) p_a`` before the shift     16 x 2^17 x 32,256 < 2^36   37
finger output ``y``, 8 antennas              16 x 2^17 x 2,016 < 2^32    33
sum of six fingers' ``y``                    6 x 2^32 < 2^35             36
===========================================  ==========================  ======

Here 2^17 bounds an 18-bit weight, and a product ``conj(w) v`` has two real
products per component, which gives the factor 16 for eight antennas. Six
fingers cover the soft-handover slots of a user (``SLOTS_PER_USER`` 6).
If the sample could take -64, one chip could give 128 and ``z`` could reach
2,048, which does not fit 12 bits. The adaptation's operands reach 19 bits
(``R - G`` up to 4,096 + 2^17, the rotation factor ``G_re + G_im`` up to
2^18 and ``-w_q`` up to 2^17), so the RTL cannot take them whole into one
18 x 18 multiplier.

Records at the finger bank
~~~~~~~~~~~~~~~~~~~~~~~~~~

A record names its finger by user and finger slot. The slot field has
``FINGER_SLOT_BITS`` bits, so that a unit built with the two soft-handover
slots per user (``SLOTS_PER_USER`` 6) can be given its fingers 4 and 5, while
the allocator names slots 0 to 3 only. A unit ignores a record whose finger
slot is ``SLOTS_PER_USER`` or more, as it ignores the records of other
units' users.

A record applies from the first slot whose ``T`` is at or after its effect
time, the two compared as they stand, without taking ``L`` off the effect
time. Records of one finger with the same effect time apply in the order they
were issued.

============  ================================================================
action        effect on the finger
============  ================================================================
assigned      takes the record's delay and weights, leaves the user's sum and
              follows the new-finger rule
kept          takes the record's delay and keeps its weights, sum membership
              and the pilot sum in progress
released      leaves the sum and drops its weights and pilot sum
============  ================================================================

A finger despreads one chip in each chip period of its user, the pair of
samples ``o_u + 2p`` and ``o_u + 2p + 1``. When a record changes the delay
from ``d`` to ``d'`` at slot ``n``, an old data symbol whose last chip would
fall in the chip period of the new delay's first chip, or later, is never
finished. It adds nothing to the user's sum, and its pilot part is zero. Old
slot ``s`` is dropped when

.. code-block:: text

   16 (s - n) + 15 + (d >> 1) >= (d' >> 1)

so a move by one half-chip drops a symbol only from an even delay to the odd
one below it (at ``d = 40``, ``d' = 39``, slot ``n - 1`` is dropped), and a
replacement at least two half-chips earlier drops one or more of the old
finger's last symbols. A kept record moves the delay by one half-chip at
most, as the allocator sends it.

Finger bank
~~~~~~~~~~~

The finger bank runs on ``clk_finger`` and holds four finger units. Unit
``k`` serves users ``kU`` to ``kU + U - 1``, with ``U`` = 8 in A and 16 in B,
so units 0 and 1 serve the users of engine 0 and units 2 and 3 those of
engine 1. Three kinds of input reach the units from ``clk_core``, and the
soft symbols leave them for the transmitter.

=====================  ================================================================
input                  how it reaches the units
=====================  ================================================================
finger samples         each sampling instant ``t`` of the chip filters, ``f_a[t]`` of
                       all eight antennas with ``t`` the aligned time, as one word
                       through a 16-word gray-coded FIFO, and every word to all four
                       units
records                one at a time through a word handshake into a queue of 16 records
                       for the unit of their user
user table             the committed active users' codes and frame offsets, and
                       ``LMS_STEP`` per engine, through two word handshakes
=====================  ================================================================

A unit takes a record for a slot only once the slot's previous record has
taken effect. At ``ACCUM_COUNT`` 3 the next grid's record for the same slot
can arrive up to 3,600 samples before that, and the queue holds it and the
records behind it meanwhile, so the allocator waits only for the crossing,
about 10 core cycles a record. Records of one unit reach it in the order the
allocator sent them. A unit that takes an assignment stores its weights only
once the slot's previous assignment has turned its own weights to the pilot
phase, or once the new assignment takes effect if that comes first, and it
takes no other record meanwhile. The new assignment still takes effect at its
own time and turns its own record's weights. The wait matters only when a
user's grids follow each other closely, for example for a user alone on its
engine at ``ACCUM_COUNT`` 5 or less. The previous rotation then comes at most
about two pilot periods after its assignment took effect, which at
``ACCUM_COUNT`` 3 still leaves about 400 samples before the new assignment and
the records behind it take effect.

The samples arrive every 8 ``clk_finger`` cycles and the units take them at
that rate. A word that finds the FIFO full is lost. A gap in the sample times,
or a unit that loses a finished symbol before it could combine it, sets
``STICKY`` bit 10. Neither happens in normal operation.

User table and commits
^^^^^^^^^^^^^^^^^^^^^^

The finger units use the committed user table, never the shadow. When engine
``e`` acknowledges a commit at its user boundary, the bank copies its users'
active flags, codes and frame offsets, and ``LMS_STEP``, from the shadow,
which cannot change while the commit is pending. Every user that is active in
that copy and whose code or offset differs from what its unit holds, or that
its unit does not hold yet, is then written into its unit, and the units of
engine ``e`` take the new ``LMS_STEP``. Both reach the units within 10 us of
the boundary. A pilot step of one of the engine's fingers uses the new
``LMS_STEP`` when its pilot symbol ends 1,024 samples or more after the
boundary time of the commit response, and the old one when it ends 1,024
samples or more before it. In between it may use either.

A unit loads the code of each user written into it by stepping from chip 0,
two chips at a time in the cycles that its code generation leaves free, until
it stands at the user's next data-symbol boundary. It loads one
user at a time, lowest user first, in up to 53,000 cycles (6,700 samples)
each. A unit reads a user's code word only where the user's code generation
has written it since the load, and any other word as zero, which carries no
pilot edge. A finger whose assignment takes effect before its user's code is
loaded takes no symbol until the load ends, then despreads the slots before
the load's first one with that zero word, and is not defined until the bank
restarts. With ``m`` users of one unit written together, by one
commit or after a restart, a finger is defined when its assignment takes
effect at least ``6,700 m`` samples after the table reached the bank. The
first grid of a new user takes effect ``N x 512 + 3,072`` samples after the
boundary, 13,312 samples at the default ``N``, which covers one user per
unit and not always two.

A user that has not been active in a committed table since the bank last
restarted has no table entry in its unit. It sends no soft symbols and its
entries in the blocks are zeros. A user that is made inactive keeps its entry
and its fingers, because the allocator changes a user's fingers only after
one of its grids, so its soft symbols go on until the bank restarts. A new
code or frame offset for a user that has fingers leaves those fingers at their
delays and weights under the new code, and the user's soft symbols are not
defined until the bank restarts. A host that gives a user number to another
mobile therefore resets the finger domain after the commit.

Restart
^^^^^^^

The bank restarts whenever ``rst_finger`` is asserted or one of its
crossings from ``clk_core`` is not linked, which follows every core reset as
well. Its units are held in reset, so every finger is free, records and table
words in the crossings are dropped, and the block buffer is cleared. After
the restart the bank writes every user that is active in its copy of the
committed table into its unit again, so a finger reset needs no new commit. A
core reset returns that copy to no active user and ``LMS_STEP`` 4. Both resets
also make the allocator free every user's slots, so each user's fingers come
back with the records of its next grid. The record port on ``clk_core``
closes in the first cycle of a core reset, but it learns of a finger reset
only through the crossing, three core cycles later. A record taken in those
cycles is dropped with the others and never reaches a unit.

The units count slots from the time of their first sample after the
restart. A jump of the sample times, after a ``LATENCY`` write or a
``RETIME``, sets ``STICKY`` bit 10, and the units then take their count again
from the next sample with an even time, so the slots follow the new times.
The users that the units hold at the jump keep their code positions, fingers
and open sums from the old times, however, and their soft symbols are not
defined until the next restart of the bank. Their fingers then read code
words out of step with the slots, and those that lie outside what the code
generation has written since the load read as zero, as above. A record taken before the jump,
or one whose effect time lies more than 16,384 samples ahead of the new
count, takes effect at its finger's next turn, so the records keep flowing
and the allocator never waits for the old times to come round. A ``LATENCY`` write before any
user is made active therefore needs no finger reset. After a ``RETIME`` the
soft symbols stay undefined until the next restart, because the grids and
records in between are not defined either, and the host resets the finger
domain after the commit that follows a ``RETIME``.

Soft-symbol blocks
^^^^^^^^^^^^^^^^^^

A unit sends the soft symbol of user ``u`` and slot ``s`` ``ND/32 + 3`` slots
after the slot's delay-0 symbol (``budgets.rst``). The bank writes each symbol
into a block buffer at its slot and user, where it holds two blocks of 16
slots for every user group. The block of slots ``s0`` to ``s0 + 15`` closes
when the first soft symbol of slot ``s0 + 20`` or later arrives, which leaves
four slots for the spread of the users' frame offsets and of the units'
pipelines. The bank then sends the block of every user group, group 0 first,
each with the block count, and the count steps by one. A symbol that arrives
for a block that has closed is dropped and sets ``STICKY`` bit 10. A symbol
whose slot lies neither in the open block, the next one or the one before
starts the bank over at its own block without sending the open one.

After a restart the first soft symbol opens its block, and every entry that
no symbol reached is zero. A symbol for the block before that one belongs to
no block that is sent, so it is dropped without setting bit 10, and the same
holds for the block before the one at which the bank starts over. The block
count is a 16-bit count of the closed blocks since the last finger reset,
shared by all groups. A core reset
restarts the bank but not the count. The transmitter's FIFO, ``SOFT_ENABLE``
and the rules for lost blocks are in the interface document.

A soft symbol therefore leaves the core at most 16 + 4 + ``ND/32 + 3`` slots
after its slot, 39 slots (125 us) in A and 55 slots (176 us) in B, plus the
time to send the blocks of the lower groups ahead of it.

Finger constants
~~~~~~~~~~~~~~~~

These are in ``model/stps/params.py`` and ``rtl/pkg/stps_pkg.sv``, and a model
test checks that the two agree.

==========================  =====  =============================================
name                        value  use
==========================  =====  =============================================
``FINGER_WEIGHT_BITS``      18     weights
``FINGER_SLOT_BITS``        3      finger slot of a record
``WEIGHT_LOAD_SHIFT``       6      steering weight to finger weight
``PILOT_SHIFT``             13     pilot output ``G`` and LMS normalization
``PILOT_BITS``              18     pilot output ``G``
``REFERENCE_BITS``          12     LMS reference 4,096 per component
``ROTATE_FLOOR``            12     least bit length in the rotation
``SYMBOL_SHIFT``            10     soft symbol
``SOFT_BITS``               16     soft symbol
``LMS_STEP_MAX``            15     largest ``LMS_STEP``
==========================  =====  =============================================

The weights of a pilot symbol reach the data 17 slots after it ends, which is
one pilot symbol of 16 slots plus one.

SDRAM snapshot
--------------

The snapshot controller ``sdram_snapshot`` stores the aligned samples of all
eight antennas, as the core sees them, in the 64 MB SDRAM for calibration.
It sits in the shell and takes the strobes that the core takes, those with
``time_loaded`` high. The host drives it through the ``SNAPSHOT_*`` registers
(``interface.rst``), which the shell answers on ``clk_core`` ahead of the
core registers, so the shell stays independent of the variant.
A capture starts at the first sample strobe after its command, or after the
readout it waited for, once the SDRAM has finished its power-up sequence. It
takes the 192-bit ``aligned_sample`` of every strobe, blanked antennas
included as zeros, and records the ``aligned_time`` of its first sample as
the start time. It ends after the requested number of samples, after the
sample in hand when ``capture_stop`` arrives, or after the sample in hand
when a sample is lost. At most 2,796,202 samples (16,777,212 words, 0.28 s)
fit in the device.

Each sample leaves ``clk_core`` as six words through a 512-word gray-coded
FIFO to ``clk_sdram``. Word ``w`` is written at column ``w[8:0]``, bank
``w[10:9]`` and row ``w[23:11]``, so a capture fills one row of 512 words in
each bank in turn. Every access is a burst of one word, and a WRITE goes out
in every cycle along a row, the last one with auto-precharge. The next bank's
row is opened one row ahead, in a single cycle taken from the writes. Every
750 cycles a refresh is due, and the controller then closes all banks with
PRECHARGE ALL, refreshes and opens the row again. The ``rate`` test of the
unit testbench measures 3.14 Gb/s of sustained writes against the 1.92 Gb/s
that a capture needs (``budgets.rst``).

A sample is lost when the previous one is still waiting for room in the FIFO
at its strobe. The capture then stores the sample in hand and ends with
``snapshot_overflow`` set, so a stored capture is always a run of consecutive
samples.

A readout sends the stored words in frames of up to 256 words, each after a
three-word header (``interface.rst``), through a 512-word packet FIFO to
``clk_sys``. The controller reads at most 16 words ahead of that FIFO, so a
readout follows the transmitter's pace without a limit on how long it
stalls. Capture and readout never overlap, and the interface document gives
the order when one is requested during the other.

Resets of one domain
--------------------

Each clock domain has a reset of its own, which can be asserted alone from the
``RESET`` register. No port accepts a transfer while the logic behind it is in
reset, and a clock crossing flushes both sides when either side is reset
and stays not ready until both are released. A request that reached a domain
in reset is never executed later. The table gives what each reset alone does
as seen at the ports and registers. The sources of each reset and the
crossings are in ``clocks.rst``.

==============  =============================================================================
reset           effect
==============  =============================================================================
``rst_rx0``     Group 0 scans and locks again, which takes about 80 us. The core blanks the
                group's antennas within one strobe, without a slip flag, and takes the
                group back with its old latency once its stamps agree with
                ``sample_time``. Grids that used blanked samples are marked. Group 1, the
                core and the Ethernet link run on.
``rst_rx1``     The same for group 1.
``rst_core``    The core registers and the shadow return to their defaults, both table
                versions to 0, the grid counts to 0, and all users' finger slots are
                freed. Grids in progress are lost and the engines are idle until the next
                commit. The report and dump FIFOs empty, and a frame being sent from them
                is cut with a bad FCS. Register requests to the core, an open ``COMMIT``
                included, are answered with status 2. ``sample_time`` is loaded again from
                the first group locked for two strobes, and both groups rejoin with their
                old latency. A group counts as locked only once its clock has toggled
                since the reset, so a group whose clock is missing never loads it. A
                snapshot capture or readout ends and the snapshot status returns to its
                defaults, and the SDRAM side closes the capture or readout
                and waits for the next command. The stored capture can no longer be read,
                and a capture written right after the release starts once the crossings
                have linked, without a new power-up. The finger bank restarts as under
                ``rst_finger``, but its block count goes on and no user is active in it
                until the next commit. The receivers and the Ethernet link run on.
``rst_finger``  The allocator frees all users' finger slots, as described above. The
                finger bank restarts (finger section): its units lose every finger, a record
                in the crossing is dropped, the blocks in the transmitter's soft-symbol
                FIFO are lost, and a block on the wire is cut with a bad FCS. The bank
                writes the committed active users into its units again without a commit,
                and each user's fingers come back with its next grid. The first block
                after the release has block count 0. The search, the registers and the
                link run on.
``rst_sdram``   The SDRAM pins go idle (CKE low, CS_n high, DQ released). The stored capture is
                given up, because the device is not refreshed during the reset, and
                ``snapshot_stored`` clears. A running capture ends at once with
                ``snapshot_cut`` set. A running readout stops with ``snapshot_cut`` set, the
                readout FIFO empties, and a frame that the transmitter has begun ends without
                its last word. ``command_ready`` falls within a few ``clk_core`` cycles of the
                reset and rises about 8 cycles after the release. A command write waits up to
                32 ``clk_core`` cycles for it and is otherwise answered with status 2 and never
                runs later, so a write that arrives just after the release runs. After the
                release the controller runs the power-up sequence again (200 us, then
                ``snapshot_ready``), and a capture taken in the meantime starts when it ends.
``rst_sys``     The endpoint steps its epoch and keeps its next number and stored response.
                ``STICKY``, ``HOST_MAC``, ``DEV_MAC`` and ``SOFT_ENABLE`` return to their
                defaults, so soft-symbol blocks are discarded until the host sets
                ``SOFT_ENABLE`` again. The transmitter, the bridge and the FIFOs on
                ``clk_sys`` restart, the soft-symbol blocks in their FIFO are lost, a frame on
                the wire is cut with a bad FCS, and a report or dump cut in the middle has
                its tail discarded. Reports and dumps waiting whole in their FIFOs are
                dropped too. Their grids have still stepped the allocator, and the host
                sees each dropped report as a gap in that user's grid count. A late answer
                from the core is dropped. The PHY reset
                pin is not touched, so the link stays up. A snapshot readout stops with
                ``snapshot_cut`` set and the capture stays stored, so it can be read again.
                The receivers and the core run on.
``rst_eth_rx``  Frames being received are lost and the request FIFO empties. The receive
                filter uses the default ``DEV_MAC`` until the current one arrives from
                ``clk_sys`` a few cycles later.
==============  =============================================================================

Each ``RESET`` bit written as one holds its reset for 16 ``clk_sys`` cycles,
and the reset is released on the fifth edge of its clock after its last
source goes away. Bit 5 waits until the response to the write itself has been
sent, and the other bits act at once. A loss of PLL A lock resets the core and
finger domains and sets ``STICKY`` bit 6. A lost reference stops both PLLs, so
it also resets ``clk_sys``, which clears ``STICKY`` again. The receivers keep
capturing on the group clocks, and the core loads ``sample_time`` again when
PLL A locks.

Group loss and rejoin
---------------------

A group is lost when its clock stops or its frame words go bad. The other
group, the Ethernet link and the registers keep running throughout.

Each group clock is divided by 8 in its domain by a counter that only the
power-on state initializes, so the clock monitor on ``clk_core`` still sees
the clock while the group is held in reset. The monitor declares the clock
lost after 24 core cycles (200 ns) without a toggle of that divider. The
group's capture and lock logic is then held in reset, its antennas read as
zero from the next strobe, and ``STICKY`` bit 0 or 1 is set. When edges
return, the monitor declares the clock present after 100 us of toggles with no
gap and releases the group's reset. The tap scan, word lock, buffer fill and
join follow, and the group passes samples again about 185 us after its clock
returned,
within the 1 ms that the requirement allows. A frame loss with a running clock
(four bad frame words in a row) sets ``STICKY`` bit 2 or 3 and goes straight
to the tap scan.

A core reset during a group loss loads ``sample_time`` from the group that
still has its clock, and the lost group rejoins later with that latency.

A group that rejoins has exactly its old latency. If its stamps no longer
agree with ``sample_time`` (for example after the front end restarted its
count), it never passes the check, raises its slip flag every 64 strobes and
locks again, staying blanked. The host then writes ``RETIME``, which blanks
both groups and loads ``sample_time`` again from the first locked group, as
after a core reset. ``RETIME`` moves ``sample_time``, so the host commits
again afterwards, and the schedule is known from that commit's boundary times.

A grid that read any blanked sample is marked in its report (flag bit 0). In
A a lost group marks the grids of both engines, and in B only the grids of
the engine of its sector. Marked grids are detected, reported and allocated
like any other.

Outcomes that depend on timing
------------------------------

A few outcomes depend on the cycle at which an asynchronous event lands,
either a host request that crosses from the Ethernet clocks or a group clock
that starts, stops or leaves reset. One cycle there can move such an outcome
by a strobe, and through the schedule by a whole grid. For example, a second
register stage in the RGMII receive path delays every request by one cycle.
The host sends each request after the response to the one before, so over
the setup of ``tb_r3_restart`` in A the first ``COMMIT`` reaches the core
2.5 us later. Engine 1 is idle then, so its boundary moves by 25 strobes, its
user's first job moves to the next pilot symbol, and every later job of that
engine moves by 512 samples. The host can see each such outcome, and the
testbench takes it from what the device reports instead of predicting it.

=================================  =============================================  ===========================================
outcome                            set by                                         seen in
=================================  =============================================  ===========================================
each engine's commit boundary      the cycle at which ``COMMIT`` reaches the      the ``COMMIT`` response
                                   engine
the strobe from which a group      when the group locks, which follows the        the marked flag of the grids whose windows
passes again after a reset,        release of its reset and its tap scan          reach the blanked strobes
relock or ``RETIME``
the grids that are not defined     when ``RETIME`` and the next ``COMMIT`` reach  the table version in the report
after a ``RETIME``                 each engine against its user boundaries
the first user after that          the user of the engine's last undefined grid   that grid's report
``COMMIT``
the phase of the strobe against    the release of ``rst_core`` or ``RETIME``      not seen outside the device
the group clocks
the first slot ``s0`` of the       the time at which the first user's code is     the first block, with count 0 after a
first block after a restart        loaded and its first symbol leaves its unit    finger reset
the step taken by a pilot symbol   when the commit's ``LMS_STEP`` reaches the     the soft symbols of the engine's users
within 1,024 samples of a          finger units
boundary
the block count of the first       when ``SOFT_ENABLE`` is written against the    that block
block after ``SOFT_ENABLE`` is     blocks entering the FIFO
set
=================================  =============================================  ===========================================

Everything else follows from the front-end samples and these reported
outcomes alone.

* The aligned sample of antenna ``a`` at ``t`` is the front-end sample
  stamped ``t mod 800000``, whichever group loaded ``sample_time`` and however
  many stages the reset synchronizers have. This is the identical latency
  that the stored calibration needs.
* A defined and unmarked grid equals the model's grid for its user and
  ``T``, and its ``T`` follows from the commit boundaries.
* The finger slot entries of every grid, defined or not, marked or not, are
  the allocator's three steps applied to the first four peaks of the same
  report, starting from the slots that the user's previous report left.
* Each grid, defined or not, steps its user's grid count by one.
* Every soft symbol of a user in a block equals the model's symbol for that
  user and slot, computed from the finger samples, the user's committed code
  and offset, and the records that the allocator sent since the bank last
  restarted, except where the finger section leaves it undefined.
* The blocks of one group follow with ``s0`` stepping by 16 and the count by
  one, and a lost block leaves a gap in both.

An undefined grid is reported, counted and allocated like any other, because
the detector and the allocator do not know about the ``RETIME``. Its peaks,
floor and times are whatever the buffers held, and the records it sends may
carry effect times in the old time base. The fingers it assigns are kept or
released by the user's first defined grid. The host must take every report
that arrives after a ``RETIME`` with a table version older than that of the
next ``COMMIT`` as not defined. Such a report need not be marked, for example when
its last job started before the ``RETIME``.
