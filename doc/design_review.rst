Design review
=============

The plan was read against the requirements before design work, by working
concrete cases through it and recomputing its budgets. Each row below is a
fault that could be shown with a failing case, the fix taken into the
specification, and the test or run that covers it. A row stays open until its
test or run exists and passes. The status column gives the state at the
commit named in the README, from the runs recorded in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 27 16 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - The radio frame holds 100,000 samples and 100,000 mod 64 is 32, so a
       64-entry buffer addressed by index mod 64 skips half its entries at
       every frame wrap and returns samples 3.2 us old. Stamps and windows
       break the same way.
     - serious
     - One binary ``sample_time`` addresses every buffer, window and stamp.
       The alignment buffer is written at (index + 32 x frame[0]) mod 64,
       continuous because 200,000 is a multiple of 64.
     - ``tb_r1_wrap`` (top level, L = 40, frame and frame-number wrap);
       shell unit test ``wrap``
     - closed, passes in A and B
   * - R2
     - The clock monitor counted a divider clocked and reset by the lost
       group clock, so after the clock returned the divider never toggled
       and the group never rejoined.
     - serious
     - The divider has only a power-on reset. The monitor qualifies
       returning edges for 100 us before releasing the group.
     - ``tb_r2_clock_stop``, ``tb_r2_core_reset_group0`` and
       ``tb_r2_core_reset_group1``; shell unit test ``clock_stop``
     - closed, passes in A and B
   * - R3
     - Frame number and index bit 16 are constant for up to 65,536 words, so
       a slipped word boundary over them can match the sync pattern and lock
       falsely. One index bit error blanked the group for good.
     - serious
     - Lock needs four words with good sync, one frame number and an index
       stepping by one. After lock a local counter writes and the received
       word is only checked. A mismatch relocks, and the host can re-time.
     - ``tb_r3_mimic``, ``tb_r3_restart`` at two synchronizer depths, the
       two mixed ones and with two users per engine; shell unit tests
       ``mimic``, ``index_error``, ``restart``
     - closed, passes in A and B
   * - R4
     - A reset of one side of a crossing left the other side's pointer in
       place, so stale words went out, and a toggle flipped during a reset
       executed a failed write after release.
     - serious
     - Every crossing flushes both sides on either reset and stays not-ready
       until both are released. Toggle synchronizers load their last-seen
       flop on release. A request that met a domain in reset is never run.
     - ``tb_r4_resets``; Ethernet unit tests of the FIFO and bridge; shell
       unit test ``resets``
     - closed, passes in A and B
   * - R5
     - A write that reset the endpoint lost its response, and the epoch and
       sequence state came back unchanged, so the retry was either ignored
       or executed again.
     - serious
     - An epoch cleared only at power-on steps on every endpoint reset. An
       old epoch or unexpected number gets an error with the current epoch
       and next number. A resetting write answers before the reset.
     - ``make model`` (Murphi); ``tb_r5_replay``; endpoint unit test
     - closed, model, unit and top-level cases pass
   * - R6
     - A steering update of 256 writes crosses a user boundary, so a shadow
       swapped at the next boundary mixes old and new beams in one grid.
     - serious
     - Writes go to the shadow only. ``COMMIT`` applies it at each engine's
       next boundary and returns the boundary times.
     - ``tb_r6_steer``
     - closed, passes in A and B
   * - R7
     - The finger bank's chip-rate sums need about 1,000 bits each way per
       cycle against 144 from four EBR ports.
     - serious
     - Chip-rate sums live in registers or distributed RAM, symbol-rate state
       in EBR, one code ring per user.
     - Out-of-context run of one finger unit with its soft-handover slots
     - open, finger bank not built
   * - R8
     - B's crossbar delivered three beam outputs per cycle to a power stage
       sized for 1.5, and in A a grid banked by beam took 1.5 updates per
       cycle on one port.
     - moderate
     - B is throttled to six products per cycle. The grid is banked so that
       no EBR takes two updates in one cycle.
     - ``grid_bank_check`` bound into every grid stage: engine back-half
       unit test at full pass rate in both variants, and ``tb_r8_banks``
     - closed, no violation in A or B
   * - R9
     - The correlator and finger bank exceed the requirement's LUT estimate.
     - moderate
     - The estimate is neither padded nor cut to. Measured figures stand
       beside it.
     - Utilization table in the README from out-of-context and full runs
     - closed, figures in the README
   * - R10
     - Waiting for a new user's first complete window put the worst refresh
       at 18.1 ms in A and 37.9 ms in B.
     - moderate
     - The next user's code is loaded during the previous user's last job,
       and the first job is the earliest one a symbol after the last start.
     - Model schedule test; full-length Verilator run of both variants
     - open, full-length run not yet made

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 27 16 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - A new finger joins the user's sum with the steering weights only,
       which leave the path's own phase. An opposite-phase finger cancels a
       converged one for about 170 data symbols after every reassignment.
     - serious
     - A new finger stays out of the sum until its first pilot sum is
       measured, its weights are rotated by the conjugate of that phase, and
       only then is it active.
     - Finger model tests ``test_finger.py``; RTL case in the test plan
     - rule in model, finger RTL not built
   * - S2
     - After lock, a slip of ``sample_time`` against the group clocks (PLL A
       losing its reference, or drift) moves one group past the buffer while
       its stamps still agree with its own counter, so alignment breaks with
       no flag.
     - serious
     - Every read checks the entry's stamp against ``sample_time - L`` and the
       write pointer's distance. A failing group is blanked, flagged and sent
       back to lock. Loss of PLL A resets the core and reloads
       ``sample_time``.
     - Shell unit tests ``drift`` and ``reference``
     - closed, unit tests pass
   * - S3
     - A reset of the finger domain alone clears the fingers while the
       allocator still believes them assigned, so a finger on a steady path
       is never assigned again.
     - serious
     - The allocator clears every user's slots when the finger domain or its
       crossing is reset, so the next grid reissues every assignment.
     - Detector unit test of the finger-reset rule; ``tb_r4_resets`` checks
       the reissued assignments
     - closed, unit test and top-level reset case pass
   * - S4
     - One commit boundary cannot serve two engines with different user
       timing and a detector still working on the previous grid.
     - serious
     - Each engine switches at its own boundary and the response carries
       both times. Each grid carries its table version, and the detector
       uses that version's threshold and weights.
     - ``tb_r6_steer``; model schedule tests
     - closed, passes in A and B
   * - S5
     - A 50,000-chip frame holds 195.3125 pilot symbols, and nothing said
       whether symbol 195 runs across the code restart.
     - moderate
     - Pilot symbols restart at chip 0 of each user frame, and the last 80
       chips enter no pilot sum. Data despreading continues through them.
     - Model schedule and finger tests; engine sequencer unit test;
       ``tb_r1_wrap``
     - closed, model, unit and top-level wrap cases pass
   * - S6
     - A shared pre-place script keeps units in regions but lets nextpnr pick
       each shell cell's site from the whole netlist, so the shell lands on
       different sites in A and B and moves again when fingers are added.
     - serious
     - Synthesize the shell as its own netlist, place it once, fix its cells
       to those sites in every build, and compare shell sites between
       variants at release.
     - ``make release`` (``flow/check_shell.py`` on the routed A and B),
       ``make shell-check-test``
     - open, the shell is bound and identical in the placements of A
       and B, but no bound build routes yet (``runs/2026-12-22-full-size.md``)

Review of the rework after the first full-size build
----------------------------------------------------

The first full-size build of A placed at 73% of the LUTs and 72% of the
flip-flops before the finger bank and the SDRAM controller, and neither router
finished. The reworked plan (unit budgets, the correlator hand-off into an EBR
store, the crossbar's loop order, a serial path detector, the shell placed
once) was read again in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 27 16 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R11
     - An ECP5 slice holds two LUT4s, so 61,000 LUT4 fill at least 30,500 of
       the 41,820 slices whatever the flip-flop count, the same floor as the
       build that did not route.
     - serious
     - Budget per unit, 56,300 LUT4 (67%) and 40,000 flip-flops in all, the
       correlator row at 20,000. The reworked search path is routed at full
       size before the finger bank goes in.
     - ``make units`` (each unit alone beside its row, both
       variants, ``flow/units.tsv``) and ``make full`` in A and B
     - open, seven rows over in A (``doc/budgets.rst``), no full-size
       route finished
   * - R12
     - In B the loop order beam, antenna, delay opens all 48 delays of a beam
       at once, and with the previous beam draining about 74 sums are live,
       5,300 flip-flops against 3,456 in A.
     - serious
     - B splits each beam into two halves of 24 delays, so at most 24 sums
       are open beside 24 draining, as in A.
     - ``make unit-engine_back``, case ``rate`` in B at one pass
       every 272 cycles; 2,167 crossbar flip-flops per engine in B
     - closed, passes
   * - R13
     - At an accumulation count of 1 a user lasts about 12,300 cycles in A,
       while a serial detector needs about 9,200 cycles a grid and 18,400
       for two engines finishing together, so the page backlog grows and
       finger records arrive after their effect time.
     - moderate
     - The specification states the smallest count at which the detector
       keeps up with both engines finishing together, the register refuses
       smaller counts, and the take-effect offset is derived for that case.
     - ``tb_r13_min_count`` (both engines announce grids in the same
       cycle at ``ACCUM_COUNT_MIN`` = 3, every record before its
       effect time) and ``tb_r13_refusal`` (counts 2 and 0 refused)
     - closed, both pass in A and B
   * - R14
     - The crossbar combines a user's last pass about 260 cycles after the
       correlator has moved on, so a table switched at the correlator's
       boundary gives the old grid's last delays the new weights. A commit
       answered after only one engine switched lets the host start its next
       update too early.
     - moderate
     - Each engine's live table switches at its crossbar's user boundary, the
       commit response carries both times and is sent after both have
       switched and copied, and shadow writes while a commit is pending are
       refused.
     - ``xbar_pass_check`` on every pass of every grid in the
       engine back-half and top-level runs, seen to fire on a planted
       parity; ``tb_r14_commit``; ``tb_core_regs`` for the refusal
     - closed, all pass
   * - R15
     - Search samples clipped to -32..31 give I + Q = -64 under a chip of
       (-1, -1), and +64 does not fit the 7-bit operand.
     - moderate
     - Search samples clip symmetrically. With the 4-bit samples of commit
       8ca68a5 they lie within +-7, operands within +-14 and a despread value
       within 13 bits.
     - ``correlator-A/B``, second job: every antenna at (-7, -7)
       under 256 chips of (-1, -1), every store word bit for bit
     - closed, passes

Review of the narrowed finger datapath
--------------------------------------

The finger samples went from 10 to 7 bits, with the pilot and soft-symbol
shifts moved to keep the weights' and soft symbols' scale. The Fingers
section of the specification was then read again, by working its formulas
at their extreme inputs and its examples through an implementation written
from the text alone.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 27 16 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R16
     - A steering weight of (511, 0), loaded as (32704, 0), and a first
       pilot sum of (25, 125) give G = (100, 499). The rotation saturates the
       weight at (131071, 131071), and the next pilot output is (2400, 1600),
       at 33.7 degrees and below half the reference, against the stated
       45 degrees within a factor of two. Further LMS steps on the same pilot
       leave it there.
     - minor
     - The specification states the condition and gives this case. The
       rotation keeps its gain, because no 18-bit weight reaches the
       reference from such a pilot, and the new finger still stays away from
       an opposite phase.
     - ``test_rotation_saturates_after_a_weak_first_pilot``
     - closed, passes

Review of the finger bank rework
--------------------------------

The plan to rebuild the finger bank as one control plane, four antenna-pair
slices and one adaptation engine (``finger_rework.rst``) was read against the
requirements alone, by working its rates, queues, memories and budgets
through concrete cases. A round is 16 cycles and a slot 16 rounds. Each fault
was fixed in the plan and the case worked again there. Nothing of the bank
is built yet, so most rows wait for the bank bench.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 27 16 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R17
     - The sketched engine left an idle cycle between jobs, so a job took 17
       cycles in A and 9 in B, and a pass that started late was still
       reading slice 3 when the next round's fetch overwrote it. Only every
       second fetch was usable, and with six slots per user job 191 of a
       crowded round was written about 114 rounds late. Even waiting for the
       engine, 192 jobs took 204 rounds, not 192.
     - serious
     - The engine takes the next job in the last cycle of a pass, a job's
       first product loads the accumulators, and the job, shift and weights
       travel with the data. Jobs start 16 cycles apart in A and 8 in B, and
       the worst case leaves 61 rounds.
     - ``doc/sketch/adapt_engine_tb.sv`` in A and B (old sketch fails at 17
       and 9 cycles); bank bench crowd case when built
     - closed in the plan, sketch bench passes
   * - R18
     - B had one job queue with one write port for both lanes. With lane
       0's 192 pilots ending in round ``r`` and lane 1's in ``r + 17``, lane
       1's jobs waited behind lane 0's and jobs 84 to 191 missed their switch
       slot, the last by 99 rounds. At 12 groups both lanes push 24 jobs a
       round against 16 write cycles.
     - serious
     - One job queue per lane in B (+1 EBR). Both lanes fetch in the same
       cycles and the engine takes one job of each a round. Lane 1's last
       weight is written in ``r + 228``, 61 rounds before ``r + 289``.
     - worked case in ``finger_rework.rst``; to be covered by the bank
       bench's crowd case in B with the lanes 17 rounds apart
     - closed in the plan
   * - R19
     - The EBR count missed the weights of later builds. Four words a finger
       and antenna fill 512 words at 128 fingers, so the handover build's
       136 (A) or 132 (B) fingers double the weight EBRs. B's handover build
       needed 217 EBRs and six slots per user 227, against 208.
     - serious
     - EBRs counted for all three builds. B's handover fingers keep their
       weights in LUT RAM (about 600 LUT4), and B's code rings and user sums
       are addressed by 36 slots (-6). With the reserve the handover build
       takes 201 in A and 204 in B. Six slots per user fit neither and are
       not planned.
     - EBR table in ``finger_rework.rst``; to be covered by ``make synth
       pack FINGER_BANK=1`` of the handover build in A and B
     - closed in the plan
   * - R20
     - A's single record queue mixed both engines' records. A head waiting
       up to 3,600 samples for its slot's previous record held an engine-1
       first-grid record behind it, which could then apply up to 528
       samples late, so the soft symbols differed from the model.
     - moderate
     - One record queue per engine in A, in the six shared EBRs with a head
       register each, as B has per lane. No budget change.
     - to be covered by a bank bench case that holds engine 0's head for
       3,600 samples while engine 1's first-grid records arrive
     - closed in the plan
   * - R21
     - The single loader at 4 chips a step took 32 x 3,125 = 100,000 samples
       to reload A after a finger restart, against 53,600 today, so a user
       whose grid applied at 60,000 became undefined. Its rule counted one
       engine's users only, so a user committed by engine 1 at ``t0 + 500``
       behind four of engine 0 was loaded after its first grid. The rule had
       no allowance for writing the user.
     - moderate
     - The 8-chip step in A as well (+150 LUT4). The rule is 1,675 samples
       per user queued in the loader from either engine, counted from the
       table's arrival, 7.2% over the bare 1,563. The reload takes 53,600
       samples and the engine-1 user is loaded by ``t0 + 8,875``, before
       ``t0 + 13,812``.
     - worked cases in ``finger_rework.rst``; to be covered by a bank bench
       reload of 32 users after a finger restart
     - closed in the plan
   * - R22
     - A new finger's shift needs the bit length of ``G_re^2 + G_im^2``, two
       more products a job that the ten busy multipliers could not take, and
       the sketch's update lanes multiplied the pilot sum where the rotation
       needs the weight.
     - minor
     - The solve forms ``|G|^2`` on two more multipliers (A 140, B 104 of
       156), and the update lanes select the weight for a new finger. The
       sketch now measures 1,746 LUT4 and 12 multipliers in A.
     - ``doc/sketch/adapt_engine_tb.sv`` runs new fingers, compared with
       the same job alone but not with the model; the finger benches, bit
       for bit, when the engine is built
     - closed in the plan
