Search front end
================

The front end of the search core turns each antenna's aligned samples into
despread values, one symbol job at a time. Every antenna has a chip filter and
a sample buffer (``chip_filter``, ``sample_buffer``). Each engine (``engine``)
holds a sequencer (``engine_seq``) that decides which user and symbol to
search, a code generator (``code_gen``) and a correlator (``correlator``) that
hands its values to the crossbar (``crossbar_grid``).

Chip filter
-----------

The filter keeps the last 32 samples of its antenna in a ring of distributed
RAM. On each strobe it works through the 12 symmetric tap pairs, one per
cycle, with one multiplier for I and one for Q, and then requantizes the sum
through one shared shifter. The shifter forms ``z = y >>> (S - 5)``, and the
two outputs follow from it as

.. code-block:: text

   r = sat6 ((z + 16) >>> 5)
   f = sat10((z + 1) >>> 1)

which equals the specification's rounding because an integer floor can be
taken in two steps. ``FILTER_SHIFT`` values below 5 are treated as 5. The
search sample ``r[t]`` leaves the filter 20 cycles after the strobe that
brought ``x[t]`` and is written to the buffer one cycle later, well before
``sample_time = t + L + 2``. The ring is not cleared by reset, so the first 23
outputs after a reset still contain samples from before it.

Sample buffer
-------------

The buffer holds 512 words in two EBRs. Each word stores four samples in
18-bit fields, so a single sample is written with the EBR byte enables and
never needs a read-modify-write. The read port serves stream 0 on even cycles
and stream 1 on odd ones. An address is taken on the stream's cycle, and the
word appears with ``rd_valid`` two cycles later. A reader that holds each
address for two cycles therefore needs no knowledge of the phase.

Code generator
--------------

The code generator keeps two pairs of 25-bit states, the start of the current
job and the start of the next one. When the sequencer asks for a load, the
next state is set to ``x = {1, n}`` and ``y = CODE_Y_INIT`` and then advanced
by ``CODE_JUMP_*[0]`` once per symbol index, which takes at most 194 cycles.
The next state becomes the current one on ``job_start``. Each pass starts from
the current state and steps the registers once per chip, with chip ``c`` two
cycles after ``go``. The c2 sequence is taken from the masks of the shifted
sequence (taps 4, 7 and 18 of x and 4, 6 and 17 of y, 3GPP TS 25.213 section
4.3.2.2) rather than from a second pair of registers, so no shifted state has
to be jumped. The chips are the same as those of the four-register form.

Correlator
----------

The correlator has 8 slots of 24 lanes. Each slot fetches its window as words
and broadcasts two samples per cycle, sample ``T + 2t`` and ``T + 2t + 1`` of
the pass, to all of its lanes. The code chip moves along the lanes instead, so
lane pair ``q`` (lanes ``2q`` and ``2q + 1``) uses chip ``t - q`` at pair
``t``. Lane pair ``q`` therefore runs ``q`` cycles behind lane pair 0, and the
samples never have to be shifted across the lanes.

For a chip ``S``, ``conj(S) * r`` has the real part ``+-u`` or ``+-v`` and the
imaginary part ``+-v`` or ``+-u``, with ``u = I + Q`` and ``v = Q - I``. We
precompute ``u`` and ``v`` once per slot and add the one's complement for a
negative sign. The missing +1 of every negated chip is the same for every lane
of every slot, so it is counted once per pass and added at the hand-off. Each
accumulator is then one LUT per operand bit in front of a 16-bit carry chain.

A pass lasts 272 cycles. Every lane pair accumulates for 256 of them and is
idle for exactly 16, and the hand-off beats are taken from the accumulators in
that gap. On its beat a lane is copied into a register of its own while all
other copies are held at zero, so an OR over the lanes gives the beat.

=============================  ==================================
event, in cycles of a pass     cycle
=============================  ==================================
word ``k`` address held        ``2k`` and ``2k + 1``
``go`` to the code generator   6
pair ``t`` taken from window   ``7 + t``
lane pair ``q`` adds chip c    ``9 + c + q``
beat of lane ``d`` on the bus  ``268 + d``
=============================  ==================================

Pass ``p`` starts 272 ``p`` cycles after the cycle following ``job_start``.
The lanes accumulate for 5,979 cycles of a job, within its budget of 5,984,
and the last beat of a job leaves 6,003 cycles after ``job_start``. All 24
lanes are sent in every pass. The crossbar drops lanes at delays of ``ND`` or
more.

Sequencer
---------

The sequencer acts on every strobe two cycles late, after registering the
time base and its time comparisons. A job starts when ``aligned_time`` reaches
``T + W + 2``, which is the specification's ``sample_time = T + W + L + 2``.
At every job start the next job is known. It is the user's next pilot symbol
(672 samples on after symbol 194 because of the frame tail), and its code
state is loaded at once. After the last job of a grid the sequencer scans the
active users in ascending order from the one after the current user, one per
cycle. For the user found it computes the phase of ``B - W - 2`` in the user
frame, where ``B`` is the boundary, and rounds up to the next pilot symbol or
to symbol 0 of the next frame.

A new grid takes a free page, and the page stays busy until the detector
releases it after ``grid_done``. If both pages are busy at the first job of a
grid, that job is skipped and the grid starts at the user's next symbol. This
only happens when the detector holds a page for longer than a grid takes.
``ACCUM_COUNT`` of 0 is treated as 1.

A job is marked when a blanked sample of the engine's groups (both in A, its
own in B) lies in ``T - 23`` to ``T + W - 1``, which covers the filter history
of the window's first sample. A grid is marked when any of its jobs is.

Commit
------

The sequencer takes a commit request at the start of a grid's last job. It
copies the shadow table at once, because the shadow cannot change while the
commit is open, and steps the version, acknowledges and starts the steering
copy at the boundary ``S_last + 512``. A request that arrives after the start
of the last job waits for the next grid's boundary. An idle engine takes a
request at the strobe 32 samples ahead of the one that saw it. That boundary
leaves time for the user scan and the code load, so the first job may start
at the boundary itself. In every case the acknowledged time is a strobe at
which the engine is between grids, and the model is given that time.

=====================  ====  ===============================================
engine port            dir   meaning
=====================  ====  ===============================================
``rd_addr[s]``         out   9-bit word address of slot ``s``, held 2 cycles
``rd_valid[s]``        in    word of slot ``s`` valid
``rd_data[s]``         in    48-bit word of slot ``s``
``shadow_*``           in    the engine's part of the shadow user table and
                             the ``ACCUM_COUNT`` and ``THRESHOLD`` shadows
``commit_req``         in    commit open, held until both engines acknowledge
``commit_ack``         out   one-cycle acknowledgement at the boundary
``commit_time``        out   ``sample_time`` of the boundary
``table_version``      out   version in use, stepped at the boundary
``steer_*``            in    steering shadow write, for the engine named by
                             ``steer_engine``
``grid_ready``         out   finished grid announced, held until release
``grid_desc``          out   ``grid_desc_t``, frozen while announced
``grid_release``       in    one-cycle release of the announced page
``grid_rd_*``          in    detector grid read of the announced page
``weight_rd_*``        in    detector weight read
``schedule_fault``     out   a job or steering copy found its unit busy
=====================  ====  ===============================================

The core wires slot ``s`` to antenna ``s`` through stream ``e`` of engine
``e`` in A. In B, engine ``e`` reads antennas ``4e`` to ``4e + 3``, slot ``s``
through stream ``s div 4`` of antenna ``4e + s mod 4``.

Resources
---------

Each unit was synthesized alone with ``synth_ecp5`` and placed and routed
out of context by ``nextpnr-ecp5`` for speed grade 8 with a 160 MHz target,
a third above ``clk_core``, on seed 1. LUTs are the placed logic cells, carry
cells counted twice. The correlator in B also reached 196.7 MHz on seed 2.

=================  =======  ======  ======  ======  ====  ==========
unit               variant  LUTs    FFs     LUTRAM  EBRs  Fmax (MHz)
=================  =======  ======  ======  ======  ====  ==========
``chip_filter``    both     847     419     24      0     170.9
``sample_buffer``  both     16      51      0       2     198.5
``code_gen``       both     223     173     0       0     342.6
``correlator``     A        15,166  15,629  0       0     177.1
``correlator``     B        15,245  15,629  0       0     190.7
``engine_seq``     A        1,571   1,431   29      0     198.4
``engine_seq``     B        2,169   2,122   29      0     177.4
=================  =======  ======  ======  ======  ====  ==========

The filter uses two multipliers, the other units none. Eight filters and
buffers come to 6,904 LUTs, 16 EBRs and 16 multipliers, inside their estimate
of 7,200 LUTs. One correlator with its code generator and sequencer comes to
about 17,000 LUTs, so the two banks need about 34,000 against the estimate of
14,000. Of one correlator's LUTs, 6,144 are the carry chains of the 384
accumulators, 2,688 select their operands, 2,048 form the hand-off OR, about
1,800 are feed-through cells of the placer and the rest are windows and
control.

Unit tests
----------

``make -C tb/unit/engine_front`` runs the tests below in Verilator. The golden
values come from the model (``model/stps/chain.py``, ``code.py`` and
``schedule.py``) and are generated into ``build/`` when the tests run.

==================  ============================================================
test                checks
==================  ============================================================
``filter-A``        400 samples of ``r`` and ``f`` at ``FILTER_SHIFT`` 12, with
                    both saturations, and the output time of every sample
``filter-default``  the same at the default ``FILTER_SHIFT`` of 15
``code-A``          12 jobs of 256 chips, symbols 0, 1, 97 and 194 among them,
                    each replayed in three passes
``correlator-A/B``  all 528 beats of one job from buffers filled through the
                    write port, the pass length and the job budget
``seq-A/B``         130,000 strobes with two commits, frame tails, page waits
                    and blanked samples, checked job by job and grid by grid
                    against the schedule model (``ACCUM_COUNT`` 2 and 3 in A,
                    2 and 1 in B)
``engine-A/B``      one engine with the crossbar and grid, from buffered samples
                    to two finished grids, compared cell by cell with
                    ``search_grid`` of the model
==================  ============================================================
