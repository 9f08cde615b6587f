Test plan
=========

The design is checked against the bit-exact model at three levels. The model
itself has unit tests and the detection statistics. Each RTL unit has a
testbench that compares it with the model, and the top-level testbench drives
``stps_top`` at its pins and compares every Ethernet frame that comes out. The
replay protocol is also model-checked in Murphi.

========================================  ============================  =============
check                                     command                       where it runs
========================================  ============================  =============
lint of both variants                     ``make lint``                 CI
model unit tests                          ``make model-test``           CI
pin plan against the device data          ``make pins``                 CI
synthesis and pack of both variants       ``make synth-pack-A/B``       CI
carry-chain rewrite on its test design    ``make carry-chains-test``    CI
replica check on its test design          ``make replica-check-test``   CI
shell check on its fixtures               ``make shell-check-test``     CI
timing sign-off on its fixtures           ``make timing-report-test``   CI
shell netlist ECO on a planted LUT        ``make shell-eco-test``       CI
crossing check on its fixtures            ``make crossing-check-test``  CI
RGMII budget check on its fixtures        ``make rgmii-check-test``     CI
top-level cases in both variants          ``make tb``                   CI
planted faults                            ``make mutants``              CI
unit testbenches                          ``make unit``                 CI
Murphi model of the replay rules          ``make model``                by hand
detection statistics                      ``make stats``                by hand
full-size place and route, four seeds     ``make full VARIANT=A|B``     release
four-state run of the whole design        ``make four-state``           release
netlist smoke test                        ``make netlist-smoke``        release
line coverage of the top-level testbench  ``make coverage``             release
========================================  ============================  =============

``make ci`` runs the first fourteen, which is what ``.ci/run`` calls, and
``make unit-<name>`` runs one unit's testbench (``shell``, ``engine_front``,
``engine_back``, ``detect``, ``eth``, ``reg_endpoint``, ``sdram``, ``finger``,
``bank`` or ``carry_chains``). Every synthesis of the whole design also
proves its carry-chain rewrite equivalent before the netlist reaches nextpnr
(``doc/budgets.rst``), and every synthesis of the shell checks its ECO
(``doc/floorplan.rst``).

Top-level testbench
-------------------

``tb/top/tb_top.sv`` runs ``stps_top`` in Verilator with the behavioral
primitives of ``rtl/sim``. It shortens the PHY's power-on reset from 10 ms to
10 us through the ``PHY_RESET_CYCLES`` parameter of ``stps_top``, so that
short cases can reach the registers, and shortens nothing else. Every
variable of the RTL without a reset or an initial value, memories among
them, starts from random content drawn from the case's seed
(``+verilator+rand+reset+2``), because the RTL does not know a device's
power-on content, so a case fails where such content acts on control. A
netlist run keeps its cell models' configured values instead. It drives all input pins, watches all outputs,
holds the SDRAM model of the snapshot unit bench on the SDRAM pins with the
same flight times (2 ns for the clock out, 1.5 ns for the data back), logs
every timing violation that the model counts as an error,
logs each Ethernet frame in both directions with its time, logs every
sample strobe that the core takes with both groups' blanking and the eight
samples that go to the chip filters, and leaves the
judgement to ``tb/check/check_log.py``, which recomputes each output with the
model. A case is a JSON file ``tests/cases/tb_*.json`` and runs end to end
with

.. code-block:: text

   tb/top/run_case.py tests/cases/tb_basic.json --variant A

which writes the stimulus with the model, builds the testbench once per
variant and source state under ``build/tb/``, simulates, checks, and prints
one line starting with PASS or FAIL. A case can set parameters of
``tb_top`` under ``parameters`` (``GROUP_RESET_STAGES`` and
``RGMII_RX_STAGES``, which it hands to ``stps_top``), and each set of
parameters is built in a folder of its own. A case can also name another
under ``same_as`` and give only what differs. ``tb/top/run_all.sh`` runs every case in
both variants in parallel and ends with a count of passed and failed runs.
``STUB=1`` runs the same cases against the stand-in in ``tb/top/stub``, which
has the real pins and register endpoint but no search core.

Stimulus
~~~~~~~~

Each antenna group is driven from its stimulus file, one 24-bit word per lane
every 12 periods of its group's 120 MHz clock, as the interface document gives. By
default the data change a quarter clock period after each clock edge, so the
receiver sees a centred eye at tap 0. The settings below are per group and come
from the case.

=============  =============================================================
setting        effect
=============  =============================================================
``ppm``        clock period offset from 120 MHz
``jitter``     peak jitter in ps, uniform, the same on clock and lanes
``skew``       extra delay in ps of the frame lane and data lanes 0 to 3
``launch``     delay in ps from clock edge to data change (default 2,083)
``stops``      sample rows during which the clock is held low
=============  =============================================================

A stopped clock keeps its place in time, so the lanes resume with the row that
the front end would send at that moment, and the rows in between are lost.

``model/stps/frontend.py`` writes one stimulus file per group. Lines starting
with ``#`` are comments, and the second line is the header, for example::

   # stps-stimulus group=1 start_time=599950 samples=4096 stops=2000:500

``stops`` lists ``first:count`` row ranges with the clock stopped, or
``none``. The testbench must deassert the group's clock for those rows,
because the file only holds zeros there. Each other line is one row with
five words in hex, the frame word and then the data words of the group's
antennas 0 to 3. Row ``j`` is sent in clock periods ``12j`` to ``12j + 11`` of
its group and carries the stamp ``(start_time + j) mod 800000``, so rows with
equal numbers in the two files carry the same stamp.

The generator can also make front ends misbehave.

=================  ============================================================
option             effect
=================  ============================================================
``restart``        ``(j, s)``: from row ``j`` the front end stamps ``s``,
                   ``s + 1`` and so on, as after a front-end count restart
``bit_errors``     list of ``(j, b)``: bit ``b`` of the frame word of row ``j``
                   is inverted (``b`` below 17 gives a single-bit index error)
``stops``          list of ``(j, n)``: the group clock stops for rows ``j`` to
                   ``j + n - 1``, and the words of those rows are lost
=================  ============================================================

A front end whose frame number and index imitate the sync pattern needs no
option, only a start time. ``mimic_start(p)`` returns the longest run of
stamps at which a receiver that is ``p`` bits late sees ``4'b1010`` in every
word, and ``lock_word`` applies the word-lock rule to a stream of words so that
a test can confirm the false position fails.

Users and channel
~~~~~~~~~~~~~~~~~

A case lists its users, each with an engine, index, code number, frame offset
in samples and its paths. A path gives ``delay`` in samples, ``angle`` in
degrees, ``phase`` in radians and an optional ``power`` (default 1), and its
Ec/N0 is the case's ``snr_db`` plus ``10 log10(power)``. Data symbols and noise
are drawn from seeds by user frame and by 4,096-sample block, so the samples
of any stretch of ``sample_time`` can be generated alone.

A path with ``active`` set to ``[first, last]`` is present only from
``sample_time`` ``first`` up to ``last``, and with ``period`` also in each
later span shifted by whole periods. The stimulus is then built stretch by
stretch with the paths present in each. For example, a path at delay ``d`` with
``active`` ``[T + d, T + d + 512]`` and ``period`` 3,072 reaches the engines in
the pilot symbol that starts at ``T`` and in every sixth symbol after it.

PHY and host
~~~~~~~~~~~~

The PHY model takes TXD and TX_CTL 1.5 ns after each TXC edge, as a PHY with
its own clock delay would. It checks the preamble, SFD, length, FCS, TX_ER
and a gap of at least 12 bytes, and logs each frame. It sends the host's
frames on RXD with RXC a quarter period late. The host runs the case's script
in order.

===========================  ===================================================
script line                  action
===========================  ===================================================
``read A``, ``write A D``    register access with the replay protocol
``bread A``, ``bwrite A D``  read or write sent to the broadcast address
``poll A M V T``             read A every 2 us until ``(data & M) == V``, at
                             most T ns
``commit``                   write ``COMMIT`` with a longer response timeout
``probe M A G``              write M to ``RESET``, and G ns later a read of A
                             sent before the reset response arrives
``commit_write G A D ...``   write ``COMMIT``, and G ns later one or two writes
                             sent before its response arrives
``bad K A D``                a write that the device must drop (K is ``fcs``,
                             ``mac``, ``type``, ``trunc`` or ``er``)
``pause Q``                  PAUSE frame of Q quanta
``drop N``                   the PHY withholds the next N register responses
``stop G``, ``start G``      stop or restart a group clock
``board_reset T``            board reset held for T ns
``led M V T``                wait until ``(status_led & M) == V``, at most T ns
``calibrate_reset E``        write core reset to ``RESET`` and measure the time
                             from the frame's start on the wire to engine E's
                             reset
``aim_reset E``              write core reset to ``RESET`` so that it reaches
                             engine E in the cycle of a pass's first chip
``wait T``, ``at T``         wait T ns, or until T ns
``end T``                    drain for T ns and finish
===========================  ===================================================

A line may end with ``expect V [mask M]`` or ``status S`` for the checker.
``run_case.py`` expands ``setup`` (wait for lock, then ``ACCUM_COUNT``, the
default steering table of each used engine and the user table), ``setup S``
(the same, waiting only for the ``STATUS`` bits S), ``dump U``,
``user_off U``, ``user_on U``, ``user_offset U D`` (user U's frame offset moved
by D samples, as a host does after the front end restarts its count),
``steer_rotate E`` (engine E's beams in reverse order) and
``commit_steer_last G`` (``commit_write`` with the last used steering entry of
engine 1 and then engine 0, both set to 511 - 512j).
The host keeps a sequence number and retries after 40 us without an
answer. On status 1 it takes a newer epoch and retries the same number. A
watchdog ends each run.

Checker
~~~~~~~

The checker fails on any mismatch, on a missing expected frame, on an
unparsed log line, on an error logged by the testbench, and on a log without
its end record, which is how a crash or a wall-clock timeout shows.

* Each device frame must carry a good FCS, ``HOST_MAC``, ``DEV_MAC`` and
  EtherType 0x88B5, with zero padding. The addresses follow the writes of
  their registers: a frame that starts between such a write's request and its
  response may carry the old or the new value, and the response and every
  later frame the new one. A ``clk_sys`` or board reset returns both to their
  defaults.
* Register responses are compared byte for byte with a replay model. The
  epoch steps on every endpoint or board reset, and the next expected number
  and the stored response survive both. Reads of ``ID``, the variant byte,
  ``TABLE_VERSION`` and every RW or shadowed register are compared with a
  register model (a steering word with zeros outside its two 10-bit parts), and the status of every access with the refusal rules of
  ``model/stps/registers.py``. A refused write changes nothing in the model. A request may go unanswered, or be answered with status 2,
  only where the interface document allows it around resets.
* Each engine's schedule is driven from the boundary times that the
  ``COMMIT`` responses return. Every peak report must be the next grid of its
  engine in that schedule, and its grid is recomputed from the stimulus rows
  that the report's times select, with the table version the report names.
  A front end that restarts its count lower sends some stamps twice, and
  each is then taken from the row that went out nearest the time at which
  the core read it, found from the ``sample_time`` of the logged grid and
  record events.
  The whole 124-byte report is compared. A report that asks for a dump must be
  followed by its dump frames in cell order, equal to the model's grid in every
  cell sent, and whole from ``ACCUM_COUNT`` 9 upward. Below that it must also
  be whole when its engine reports fewer than two later grids although the run
  went on for ``N + 3`` symbols after the last of them, because only a grid
  after the next one asks for the page back.
* A marked grid must lie within 11,000 samples after a lost stretch of its
  engine's groups, or reach back to within 2,000 samples before both groups
  first joined. An unmarked grid whose window holds a lost sample fails. The
  values of a marked grid are not compared, but its four finger slot entries
  must be the model allocator's step on the report's own peaks.
* A grid built with a table version from before a ``RETIME`` is not defined.
  Its grid count and its finger slot entries are checked in the same way,
  with the effect time taken from the report, and the model's allocator
  follows it. The model's schedule goes on after the next commit with the
  user above that of the engine's last such grid. Before this rule the checker skipped such grids, and whether
  the next defined grid matched then depended on single cycles of host and
  group timing.
* Each grid whose last job starts 2,048 samples or more before the end of the
  run must have been reported.
* A ``SAMPLE_TIME`` read must lie at most 4 samples behind the stamp that a
  running group sent when the request started, and not ahead of the stamp
  sent when the response started. Row ``j`` of a stimulus file is on the lanes
  from ``10 ns + j x 100 ns``.
* The testbench logs each report as the detector starts it, with
  ``sample_time``. The report of every defined grid must start within 2,048
  samples of its ``S_last``, and the reports must leave in the order in which
  their grids finished (the engine's ``grid_done``), engine 0 first when both
  finished in the same cycle.
* The testbench logs the ``COMMIT`` request inside the core from its arrival
  to its answer. It must close within ``(N + 1) x 512 + 831`` samples, with
  ``N`` the larger of the counts of the old and the new table, plus 16 samples
  for the steering copy. A request still open at the end of the run fails once
  that time has passed. A netlist keeps none of the signals that these two
  checks read, so a netlist run leaves them out and its check output says so.
* A case with ``check_records`` logs every allocator record inside the core
  with ``sample_time``. Each record is compared with the model's records of
  its grid and must leave ``RECORD_LEAD`` (1,024) samples or more before its
  effect time, and the case fails unless both engines announce a grid in the
  same cycle at least once.
* No frame may start in the part of a pause that the interface document
  keeps free.
* Soft-symbol blocks are checked per run of the finger bank, which starts at
  power-on, at a finger reset and at a core reset. The expected symbols come
  from ``finger.run_bank``, fed with the finger samples of the stimulus (over
  the run's own sample times when a ``RETIME`` has moved them outside the
  stimulus), the
  committed code and offset of each user and the records of every allocator
  step of the run, including those of marked and undefined grids. Each block
  must equal them bit for bit. Within a run every block gives the same
  ``s0 - 16 x count``, so a lost block leaves a gap in both, and the blocks
  leave in the order of count and then group. After a finger reset or
  power-on that origin must be the block of the first soft symbol. Its slot
  lies between ``ND/32 + 4`` slots before the restart (or before the commit
  boundary, when the bank has no user yet) and 10 us after it, because the
  first symbol that a unit sends may be the one already due when its user is
  loaded.
* From the first block of a run on, every group's block must arrive unless
  a stated rule loses it: ``SOFT_ENABLE`` may be clear when it enters the
  transmitter's FIFO, a finger, core or ``clk_sys`` reset comes while it
  waits, or a pause holds the link while six or more blocks wait in the FIFO.
  A block kept while seven whole blocks surely filled the FIFO fails. The
  sample time at which a block closes gives a window for its entry into the
  FIFO, which it may not leave before, and it must start on the wire within
  one other frame and the blocks of its lower groups after that window, or
  within eight frames after a pause that held it.
* A user is not defined, and its symbols are not compared, until the next
  restart once its code or offset changes while it holds fingers, or once a
  finger of it takes effect before its unit can have loaded its code. The
  checker replays the loads in each unit, lowest user first and 6,700
  samples each, from the commit boundary or the restart that wrote the
  users. Every block from a ``RETIME`` to the next restart is not defined
  either. A change of ``LMS_STEP`` or ``FILTER_SHIFT`` while fingers are
  placed is not modelled, and the case fails.
* A case with ``aimed_resets`` fails unless that many ``aim_reset`` lines
  reached their engine in the cycle of a pass's first chip.
* A case can ask for the kinds of finger record it must reach
  (``finger_events``), for at least one block dropped on a full FIFO
  (``soft_drops``), for every user with fingers to be defined
  (``soft_defined``), and for every user that held fingers before a finger
  reset to get only fresh assignments from its next grid, with the bank's
  first block after the reset sent with count 0 (``fingers_back``).
* Snapshot frames are split into readouts at each frame number 0. The
  checker replays the executed snapshot commands and resets in order, with
  the rules of "Snapshot capture against readout" in the interface document,
  and gives each readout the capture that those rules select. A readout must
  carry that capture's sample count, a start time whose stimulus row lies
  between the capture command's request (less 40 samples of latency and 100 of
  margin) and its response (plus 100), every frame, and words equal bit for
  bit to the samples of the logged strobes from that start time on, which
  the rule below holds to the front end. A netlist logs no strobes, and its
  readouts are compared with the driven samples instead. A readout may end early
  only around a reset of the snapshot, core or ``clk_sys`` domain. Where a
  command arrives while what it meets may be ending, the outcome is not
  decided and the case fails. A status read that shows nothing running bounds
  that end.
* At every logged strobe, a group's four samples must be zero while the
  group is blanked and otherwise exactly the front end's current sample of
  their stamp (``aligned_time`` mod 800,000). The current sample is the last
  copy of that stamp that left the front end before the strobe, with 2 us of
  slack for clock drift, and frame-word bit errors count for the stamp that
  the front end meant. A sample that equals an older copy of its stamp comes
  from an alignment-buffer entry written before the group's present lock,
  and the checker names those samples with their aligned times and the rows
  of both copies. A log without strobes fails, and a netlist run leaves the
  rule out and says so.

``tb/check/test_check.py``, which ``make model-test`` runs, writes a log from
the model alone (reports, a snapshot and 80 soft-symbol blocks of variant A)
and checks that it passes and that damaged copies fail: report fields, a
missing report, a cut frame, snapshot words, a flipped soft-symbol bit, a lost
block, two blocks swapped, a block sent twice, blocks sent while
``SOFT_ENABLE`` is clear, a log without strobes, a blanked group with samples
and 20 strobes whose group 0 samples belong to the stamp 64 earlier. A copy
with a long PAUSE, in which the blocks that find seven ahead of them are
dropped, must pass, and copies that keep an eighth block or drop one with
room to spare must fail. On a stimulus whose
count restarts 1,500 stamps lower, a stamp sent twice must come from the
earlier row in the stretch of ``sample_time`` before the ``RETIME`` and from
the later one after it, and a group that passes 31 samples of the earlier
copy where the later one is current must fail and be named with the rows of
both, while zeros with the group blanked pass. ``tb/check/recheck.py``
runs the checker again over the logs that earlier runs left in
``build/tb/runs``, so a change of the checker can be tried without
simulating.

Cases
~~~~~

All cases use ``ACCUM_COUNT_MIN`` as the accumulation count, one or two users
per engine and up to 6 ms of stimulus, and run in both variants unless the
table says otherwise. The soft-symbol cases use an accumulation count of 12,
so that every unit has loaded the codes of up to three users before their
first fingers take effect, and ``tb_soft_users`` runs three users per engine
for 7.5 ms. The last column names the design review finding that
the case covers.

============================  ===========================================================  ========
case                          what it shows                                                finding
============================  ===========================================================  ========
tb_link                       register reads and writes, broadcast, unknown address,       R5
                              five kinds of bad frame dropped, PAUSE, a dropped response
tb_reg_map                    ``HOST_MAC`` and ``DEV_MAC`` written, read back and
                              followed by the frame addresses, read-back of core, shadow,
                              user and steering registers, write-only registers read as
                              0, user word 3, users past the variant's count and the
                              unused snapshot addresses with status 3, snapshot status
                              registers with status 4, ``HOST_MAC`` back at its default
                              after a ``clk_sys`` reset
tb_basic                      grids, peaks, finger slots and one grid dump against the
                              model, table version after a commit
tb_stall_errors               PAUSE stalls while reports and a dump are queued, bad        R4
                              frames between requests, no report overflow
tb_r1_wrap                    radio-frame and frame-number wrap (7 to 0) in mid-search     R1
                              with ``LATENCY`` 40, grids bit for bit
tb_r2_clock_stop              group 1 stopped for 50 us: clock-loss flag, group 0 still    R2
                              locked, rejoin within 1 ms, later grids bit for bit
tb_r2_core_reset_group0       group 0 stopped for 1.05 ms and a core reset 19 us into      R2, R4
                              the stop: LED 1 lit within 1 ms, ``SAMPLE_TIME`` on group
                              1's stamps, no slip, engine 1's grids in B bit for bit
                              while group 0 is lost, every grid 1.1 ms after its return
                              unmarked and bit for bit
tb_r2_core_reset_group1       the same with group 1 stopped and LED 0                      R2, R4
tb_rejoin_stale               no user, ``LATENCY`` 31, group 0 stopped for 10 us and
                              rejoined, then stopped for 700 us from stamp 791,718 while
                              the front end restarts its count 8,819 stamps lower 20 us
                              later, so group 1 slips, and ``RETIME`` 35 us after the
                              restart; a whole-device capture from then until group 0 has
                              rejoined, stopped and read back. The new count meets the
                              stamps that group 0's buffer keeps from before the stop,
                              and no sample of those entries may pass
tb_r3_mimic                   frame words that show the sync pattern at a four-bit slip    R3
                              for the whole run, one index bit error after lock, no
                              frame-loss or slip flag
tb_r3_restart                 front-end count restart: frame-loss flags, ``RETIME``, a     R3
                              new commit that matches the model
tb_r3_restart_shallow         the same with three-stage group reset synchronizers and      R3
                              one RGMII receive stage, which move the lock times, the
                              commit boundaries and the grids left undefined
tb_r3_restart_rgmii           A only, the same with three group reset stages and two       R3
                              RGMII receive stages, where the first grid after the new
                              commit is unmarked and follows fingers of undefined grids
tb_r3_restart_groups          B only, the same with five group reset stages and one        R3
                              RGMII receive stage, with the same kind of grid
tb_r3_restart_users           the restart with two users per engine, so that the first     R3
                              user after the new commit follows the undefined grids
tb_r4_resets                  every reset domain alone in mid-traffic with a pipelined     R4
                              access right behind the reset write, then a new commit
tb_r5_replay                  lost read response replayed, lost endpoint-reset response    R5
                              retried across the reset without a second reset
tb_r6_steer                   engine 0's steering table rewritten across several user      R6
                              boundaries, then one commit, matched bit for bit
tb_drift                      group clocks at +100 and -100 ppm, 30 ps jitter, lane skew   R2, R3
tb_r8_banks                   two users per engine with the grid-bank assertion bound      R8
tb_r13_refusal                ``ACCUM_COUNT`` writes of 2 and 0 answered with status 6,    R13
                              writes of four read-only registers with status 4, and the
                              grids after a later commit still at the old count
tb_r14_commit                 the engines' boundaries three samples apart, a ``COMMIT``    R14
                              with writes of both engines' last steering entries sent
                              behind it, which must miss the new tables and enter with
                              the next commit, grids bit for bit
tb_dump_idle                  engine 0 goes idle after the grid that follows a dumped
                              grid while the dump is still sent, the dump whole and equal
                              to the model, ``STICKY`` bit 8 clear
tb_dump_idle_order            the same with engine 1's grids finishing 100 samples after
                              engine 0's, the report of the grid after the dumped one
                              within 2,048 samples of its ``S_last`` and in the order
                              the grids finished
tb_retime_backward            ``RETIME`` once ``sample_time`` has passed 800,000, which
                              moves it back by 800,000 with the front end unchanged, the
                              next ``COMMIT`` answered within its bound and the grids of
                              the new table bit for bit
tb_retime_code_load           front-end count restart 2,370 stamps lower and ``RETIME``    R3
                              while a finger unit still loads the code of a user whose
                              records wait across the jump, beside a user of the same
                              unit with four fingers: no assertion, and after the new
                              offsets, a commit and a finger reset every grid and block
                              against the model
tb_retime_code_load_forward   the same with the count restarted 206,340 stamps higher      R3
tb_reset_first_chip           core resets written so that each reaches an engine in the
                              cycle in which its code generator gives a pass's first
                              chip, on engine 1 and then on engine 0, with no assertion
                              and the grids after each new commit bit for bit
tb_r13_min_count              one user per engine at the same offset, so both engines      R13
                              announce every grid in the same cycle, every allocator
                              record against the model and its effect time
tb_snapshot                   a 300-sample snapshot taken while both engines search and
                              read back word for word, a readout requested during a
                              400-sample capture that waits for it, and a capture
                              requested during a readout that waits for the readout
tb_snapshot_resets            ``rst_sdram`` and then a core reset, each alone 50 us        R4
                              into a 2,000-sample capture with a new capture written
                              right behind the reset write, the cut capture never read,
                              the new one read back word for word after the power-up
tb_snapshot_sys               ``clk_sys`` reset alone after three frames of a readout:     R4
                              the readout stops with the cut flag, the capture stays
                              stored and a second readout sends it whole; a peak
                              report queued at the reset is dropped, and the checker
                              steps the allocator with the model's grid and expects
                              the gap in the grid count
tb_soft_users                 three users per engine with fingers assigned and moved by
                              one half-chip, then a commit that raises ``THRESHOLD`` so
                              that weak paths lose their fingers, every soft-symbol block
                              against the model for 6.6 ms
tb_soft_upper                 B only, users 20, 52 and 61, which finger units 1 and 3
                              serve, every block against the model
tb_finger_reset               ``rst_finger`` alone in mid-traffic with a ``SOFT_ENABLE``   R4
                              write right behind it: the first block after the release
                              has count 0, and every user's next grid assigns its
                              fingers afresh
tb_soft_latency               ``LATENCY`` raised from 16 to 31 while no user is active,
                              with no finger reset after it, every block against the
                              model once the fingers join the sum
tb_soft_reassign              a commit from ``ACCUM_COUNT`` 8 to 3 while a path hops to
                              a new delay and angle at every pilot symbol, so each grid
                              assigns three finger slots again one grid after their last
                              assignment, every block against the model
tb_soft_first_block           the first commit and 32 finger resets 36.8 us apart, whose
                              phases step through the 51.2 us block period, with users
                              whose first symbols can come one slot out of order, and
                              ``STICKY`` bit 10 clear at the end
tb_soft_pause                 a 30 us PAUSE that loses no block, then a 358 us PAUSE
                              that fills the soft-symbol FIFO, so the newest blocks are
                              dropped with a gap in slot and count and ``STICKY`` bit 9
============================  ===========================================================  ========

Planted faults
--------------

``make mutants`` runs ``flow/plant_bugs.py`` over the table
``tests/cases/planted_bugs.tsv``. Each row names a file, the exact text of one
line, an operator from the script's fixed list, and the check that must catch
the fault. The script copies the tree once per row, plants the fault, runs the
check in the copy, and fails unless every check fails. A row finds its line by
its text, so the fault follows the line when it moves, and a row whose line is
gone fails the run until the table is mended. Later draws only add rows.

=====  =============================  ==============  ====================================
row    file                           operator        check
=====  =============================  ==============  ====================================
P01    ``rtl/core/correlator.sv``     bit-flip        ``correlator-A`` unit test
P02    ``rtl/core/path_detector.sv``  eq-to-ne        detector unit test
P03    ``constraints/stps.lpf``       lpf-site        pin check
P04    ``rtl/shell/align_read.sv``    and-to-or       top-level ``tb_r1_wrap`` in A
=====  =============================  ==============  ====================================

A top-level case that fails on the design as it stands can be listed in
``tests/cases/tb_known_misses.txt`` with its variant and reason. ``run_all.sh``
still runs and reports it but counts it apart, so that CI passes while the
README lists it, and it reports a listed case that passes again.

Unit testbenches
----------------

Each unit testbench runs in Verilator and compares its unit with the model,
and each was seen to fail on faults planted one at a time in a copy of its
RTL.

Shell receive path
~~~~~~~~~~~~~~~~~~

``make -C tb/unit/shell`` runs the receivers, alignment reader and clock and
reset logic against behavioral front ends, one scenario per run.

===============  ===============================================================
test             checks
===============  ===============================================================
``lock``         lock with one data lane skewed by 0.9 ns and group 1 launched
                 1.3 ns late
``mimic``        frame 5 with indices below 65,536, where bits 19:16 show the
                 sync pattern, and a front end that slips its word boundary
``index_error``  one flipped index bit disturbs nothing
``restart``      a front-end count restart, brought back by ``RETIME``
``clock_stop``   group 1 stopped for 50 us while group 0 runs on
``wrap``         a radio-frame wrap and the frame-number wrap at ``L`` = 40
``drift``        a slow opposite drift stays aligned, and a fast one slips
                 group 1 alone
``resets``       each receive domain reset alone, then the core, with
                 ``RETIME`` in the first cycle after the core reset
``reference``    the reference stops, PLL A drops lock and the core reloads
                 ``sample_time``
``outage``       by hand only (``make -C tb/unit/shell outage``, 80 ms of
                 simulated time in about 3 minutes): group 0 stopped for
                 79,818 us, so the entries that its buffer keeps from before
                 the stop carry the stamps that the reader expects at the
                 rejoin, with the front end's signal changed during the stop.
                 No entry written before the new lock may pass
===============  ===============================================================

The front ends time every clock edge from an absolute schedule, so that they
keep their rate with ``clk_core`` over the 80 ms of ``outage``. Each sample
value is drawn from the antenna, the stamp and an epoch that a test can
step, and the scoreboard names a group that passes a sample of the epoch
before the current one.

``make -C tb/unit/shell four-state`` runs ``lock`` in Icarus, which sees
unknown values that Verilator cannot, and ``make -C tb/unit/shell pins``
checks that the pin check reports every fault planted in
``tests/cases/pins_bad.lpf`` and listed in ``tests/cases/pins_bad.expect``.

Ethernet unit
~~~~~~~~~~~~~

``tb/unit/eth/run.sh`` builds four testbenches. The unit is tested with a
stand-in endpoint that executes every request, so the replay rules are covered
by the endpoint's own test.

===============  ==============================================================
testbench        checks
===============  ==============================================================
``tb_crc``       CRC-32 of "123456789" is 0xCBF43926, and the FCS residue is
                 0xDEBB20E3
``tb_fifo``      40 resets alternating between the sides in mid-traffic: order
                 kept, no word lost without a reset, no word from before a
                 reset after it, and only whole committed frames
``tb_bridge``    status 2 for a target in reset within 33 cycles, resets landing
                 at 40 offsets around a request, no request answered 2 runs
                 later, the first access after each release executed once (23
                 cycles)
``tb_eth``       requests and responses through the RGMII pins with a PHY clock
                 200 ppm fast, bad FCS, other address, other EtherType,
                 broadcast, ``DEV_MAC`` change, PAUSE timing, report overflow
                 and ``STICKY`` bit 7, dumps and reports interleaved, core in
                 reset, and resets from ``RESET`` including ``clk_sys``
``tb_mac_tx``    a source flushed for 4 to 7 cycles at every offset of a
                 16-word frame: every word taken goes out in order, a cut frame
                 ends in one zero byte, and a source that shows its next frame
                 in the cycle of a cut keeps its first word
===============  ==============================================================

The planted faults were a wrong check value, a wrong FCS residue in the
receiver, and a reset handshake that does not wait for its peer.

Carry-chain rewrite
~~~~~~~~~~~~~~~~~~~

Two checks stand beside the proof that runs in every synthesis.
``make carry-chains-test`` synthesizes ``tests/cases/carry_chains/chains.sv``,
rewrites it, proves the rewrite, requires fewer LUT sites in nextpnr's pack,
and requires the proof to fail on the planted generator of
``flow/carry_chains.py --plant``. ``make unit-carry_chains``
(``tb/unit/carry_chains``) was written apart from the rewrite, from its
description. It synthesizes its own design of 28 chains (adds, subtracts,
carries in from a signal, signed and unsigned comparisons, accumulators) plus
three chains built from CCU2C cells, checks the rewritten structure, and
simulates both netlists side by side in Icarus with Yosys's ECP5 cell models
for 24,000 random cycles, comparing all 279 output bits every cycle and
failing on any X after reset. The planted rewrite differs at cycle 0. By
hand, a generator with ``INJECT1 = YES``, one without its carry source and
one whose LUT4 reads the open carry in were each caught as well.

Replicated units
~~~~~~~~~~~~~~~~

Yosys merges identical registers of the two engines or the eight chip
filters into one, which then drives its twin across the die. Every
``make synth`` without the finger bank therefore runs ``flow/check_replicas.py`` on the stitched
netlist. It follows each flip-flop, block RAM, LUT RAM and multiplier of a
unit named ``search[e]``, ``antenna[a]``, ``unit[k]`` or ``queue[k]`` through
the combinational cells to the next sequential cells and fails if any of them
belongs to another copy of the same unit. ``make replica-check-test``
synthesizes ``tests/cases/replicas/units.sv``, two copies of a unit with the
same input register, and requires the check to fail on it and to pass when
the register carries ``keep``.

SDRAM snapshot
~~~~~~~~~~~~~~

``tb/unit/sdram/run.sh`` lints ``sdram_snapshot``, builds ``tb_sdram.sv``
and runs seven tests side by side in about a minute. The bench holds the
controller, ``sdram_io`` with the behavioral ``ODDRX1F`` and
``tb/sim/sdram_model.sv``, a behavioral 16M x 32 SDRAM written for this
project, which the top-level testbench shares. The
model stores the data and checks every command against the timing of the
interface document in nanoseconds: tRCD, tRP, tRAS (minimum and maximum),
tRC, tRRD, tWR, tRFC, tMRD, the refresh interval, the power-up wait and the
order PRECHARGE ALL, two refreshes and the mode register, and a WRITE while
read data are on the bus. It drives read data only from tAC to tOH after the
clock and an inverted word outside that window, so a capture on the wrong
edge shows as wrong data. Any violation fails the test. The sample words are
checked against a reference in the bench that places each antenna's bits one
by one, independently of the RTL's word select.

=================  ==============================================================
test               checks
=================  ==============================================================
``short``          a 100-sample capture read back bit for bit in three frames, with
                   headers and ``last`` flags; a capture ended by ``capture_stop``
                   with a readout requested during it, and a capture requested
                   during that readout, which starts only after the readout
``rate``           a capture fed as fast as the command side takes samples, the
                   write rate over 1 ms (133 refresh intervals) at least 2.2 Gb/s,
                   every stored word against the reference
``overflow``       samples every 7 cycles, faster than the controller writes: the
                   capture ends at the first lost sample with ``snapshot_overflow``
                   set (after 1,814 samples) and reads back whole, with the flag
                   in every frame header
``reset_capture``  ``rst_sdram`` alone for 20 cycles 50 us into a capture: pins idle,
                   ``command_ready`` and ``readout_valid`` low, commands given during
                   the reset never run, the capture cut, then a capture requested
                   from the first ``clk_core`` cycle after the release, read back
``reset_readout``  ``rst_sdram`` alone after two frames of a 600-sample readout:
                   no word after the reset, the snapshot gone, a readout requested
                   in the first cycle after the release sends nothing, and a new
                   capture is read back
``reset_core``     ``rst_core`` alone in mid-capture, then a capture from the first
                   cycle after the release
``reset_sys``      ``rst_sys`` alone in mid-readout: the readout is cut, the capture
                   stays stored and is read again in full
``full``           by hand only (``TESTS=full``, about 20 minutes): a capture of the
                   whole device at the real sample rate, every word checked in the
                   model's memory. Run once at 7f32882: 2,796,202 samples, all
                   16,777,212 words right, 37,287 refreshes, no timing violation
=================  ==============================================================

The bench also checks in every cycle that each timer flag of the engine
agrees with its counter. Beside the tests, the script builds the bench with
the controller's ``T_RCD`` set to 1 cycle and requires the model to fail the
``short`` test on tRCD. ``PLANTS=all tb/unit/sdram/run.sh`` builds nine
planted timings and requires each to be caught. All nine were caught when
this was run by hand: short ``T_RCD``, ``T_RP``, ``T_WR``, ``T_RRD`` and
``T_RFC``, a refresh interval of 7.9 us, a power-up wait 100 ns short, and a
read taken one cycle early in ``short``, and ``T_RAS`` of 3 cycles in
``rate``, where a refresh lands within 45 ns of an activate twice in 1 ms. A
short ``T_RC`` or ``T_MRD`` cannot be seen, because with these figures every
activate to activate passes through tRAS and tRP, and no command follows the
mode register within two cycles. The flag check was seen to fail with the
write-recovery term of one flag removed.

Snapshot registers
~~~~~~~~~~~~~~~~~~

``tb/unit/snapshot_regs/run.sh`` builds ``tb_snapshot_regs``, which drives
``snapshot_regs`` as the register bridge does, with the request and its kept
copy in the same cycle, and stands in for the core and the snapshot
controller. The expected answers come from the register map. A command write
answered 0 must have given exactly one pulse of its own command, in a cycle
with ``command_ready`` high and no later than the answer, with
``capture_samples`` equal to bits 21:0 of the write. A command write answered
2 must never give its pulse, then or later. Every request outside 0x0030 to
0x0037 must reach the core once and come back with the core's status, data and
aux, and no request inside it may reach the core. The build takes about 15 s
and the run under a second.

======================  ==============================================================
part                    checks
======================  ==============================================================
registers               20 rounds of every address of the block with the status inputs
                        at random: the three command registers read as 0, status, start
                        time and samples read back, status 4 on writes of the read-only
                        ones, status 3 at 0x0036 and 0x0037; 62 commands with
                        ``command_ready`` high; ten addresses around the block passed on
not ready               reads answered at once with status bit 7 low, each command
                        answered 2 after its wait, none given when ``command_ready``
                        rises afterwards
ready after k           ``command_ready`` rising 1 to 40 cycles after a command write:
                        run for every k up to 32, answered 2 from 34 on
core reset in a wait    the block reset 1 to 33 cycles into a wait: no answer and no
                        command then or after ``command_ready`` returns, and the next
                        write answered for itself
first cycle             each command, a status read and a core read in the first cycle
                        after the block's reset ends, with the controller relinking 8
                        cycles behind it
controller reset        ``command_ready`` falling 2 cycles after a controller reset at
                        nine offsets around a command and rising 8 cycles after its
                        release, each command given once with ``command_ready`` high;
                        a command answered 2 while the controller is held, and one in
                        the first cycle after its release run
======================  ==============================================================

The controller reset check fails on the present RTL at offset 0. The block
gives its command a cycle after it sees ``command_ready``, so a reset that
drops ``command_ready`` in that cycle loses the command while the write is
answered 0. The fix (8c6aaa8) changes the shell, whose placements made for it
missed ``clk_core`` in A, so the check is listed in
``tests/cases/unit_known_misses.txt`` and the bench passes as long as it is
the only failure.

Register endpoint
~~~~~~~~~~~~~~~~~

``tb/unit/reg_endpoint/run.sh`` lints the endpoint and runs every case of
``tests/cases/replay_cases.txt`` on three seeds, and then the core register
bench ``tb_core_regs``. The Python model of the
endpoint (``model/stps/endpoint.py``) runs the same cases in the model tests.
Each case starts from power-on and is a list of steps, one per line, with
numbers in hexadecimal.

==================================  ==========================================================
step                                meaning
==================================  ==========================================================
``request op seq epoch addr data``  send a request padded to 12 words
``raw n w0 ... wn-1``               send n payload words as given
``expect st seq epoch addr d aux``  the next response, all six fields
``silent``                          no response within 300 cycles
``refuse st``                       the next bus access answers status st and does not run
``hold``                            the next bus access runs but never completes
``delay n``                         the next bus access completes after n cycles
``reset``                           reset the endpoint and flush the request queue
``reset-at-done``                   as ``reset``, starting in the cycle of ``reg_done``
``accesses n``                      the target has run n accesses so far
==================================  ==========================================================

The testbench target holds 16 words addressed by ``addr[3:0]``. A read returns
the word in the data field and the running access count in aux. A write stores
the word and returns the access count in data and the inverted write data in
aux, so any second execution shows in the response.

Every counterexample that the Murphi verifier found while the rules were
drafted is a case, and each fails when its rule is removed.

=================================  ==========================================================
case                               counterexample without the rule
=================================  ==========================================================
``next-kept-across-reset``         The reset cleared the next number. A write ran, its
                                   response was lost, and the retry under the new epoch ran
                                   it again.
``old-epoch-not-executed``         Without the epoch check, a request sent before the host
                                   knew of a reset ran against reset registers.
``replay-keeps-execution-epoch``   A replay carried the current epoch. The host took read
                                   data from before the reset as current.
``refusal-consumes-number``        A refusal left the number unused, and a late copy of the
                                   refused write ran after the host was told it had not.
``refusal-across-reset``           The host read "next number is n + 1" as "n ran" although
                                   n had been refused.
``sys-reset-write``                The reset cleared the stored response, and the retry of
                                   the sys reset write under the new epoch found nothing.
``board-reset-mid-access``         A reset during a bus access let the access run twice.
=================================  ==========================================================

The case ``done-in-first-reset-cycle`` comes from the RTL rather than the
model. An endpoint that stored a completion arriving in the first reset cycle
passed every other case. The other cases cover plain operation, duplicates,
status 3, refusals with statuses 4 to 6 stored in full, the power-on store,
malformed frames, and a duplicate that arrives during a long access.

``tb_core_regs`` drives ``core_regs`` directly with two stand-in engines. It
checks status 4 on writes of ``SAMPLE_TIME`` and ``TABLE_VERSION``, status 6
on ``ACCUM_COUNT`` writes of 2 and 0 with the count unchanged, and, while a
``COMMIT`` is pending, status 5 on writes of a steering entry, a user word,
the three shadow scalars and ``COMMIT`` itself, with nothing reaching the
shadow or the engines. Engine 1 starts its copy six cycles after its
acknowledgement, and the ``COMMIT`` answer must come within four cycles after
the later copy ends, carrying both boundary times. Each rule was removed in a
copy of ``core_regs`` (the copy wait, the refusal, the range check and the
read-only status) and the bench failed each time.

Engine front end
~~~~~~~~~~~~~~~~

``make -C tb/unit/engine_front`` runs the tests below. The golden values come
from ``model/stps/chain.py``, ``code.py`` and ``schedule.py`` and are
generated into ``build/`` when the tests run.

========================  ============================================================
test                      checks
========================  ============================================================
``filter-A``              400 samples of ``r`` and ``f`` at ``FILTER_SHIFT`` 12, with
                          both saturations, and the output time of every sample
``filter-default``        the same at the default ``FILTER_SHIFT`` of 16
``code-A``                12 jobs of 256 chips, symbols 0, 1, 97 and 194 among them,
                          each replayed in three passes
``correlator-A/B``        two jobs from buffers filled through the write port, the
                          first with the code generator's chips and the second with
                          256 forced (-1, -1) chips over every antenna at the
                          negative rail: every store write of all 44 passes, every
                          word read back in the crossbar's order for every beam, the
                          pass descriptors, the pass length and the job budget
``correlator-badmap``     variant A with a 4-cycle stagger, which must stop on
                          the store's write-port assertion
``correlator-badread``    variant A reading each pass 260 cycles after its
                          ``pass_valid``, which must stop on the half lifetime
                          assertion
``seq-A/B``               130,000 strobes with two commits, frame tails, page waits
                          and blanked samples, checked job by job and grid by grid
                          against the schedule model (``ACCUM_COUNT`` 2 and 3 in A,
                          2 and 1 in B), then a third commit that empties the table
                          while the detector keeps both pages. ``page_wanted`` may
                          rise only between a grid's last job and a following
                          grid's first job, and it must be low once the engine is
                          idle.
``engine-A/B``            one engine with the crossbar and grid, from buffered samples
                          to two finished grids, compared cell by cell with the model
========================  ============================================================

Engine back half
~~~~~~~~~~~~~~~~

``tb/unit/engine_back/run.py`` draws search samples, chips and steering
tables, despreads them with ``chain.despread`` at every delay that the
correlator computes, and lays each pass out by ``chain.pass_slots``. The
testbench writes every pass into a behavioural despread store with the
correlator's timing (lane pair ``q`` of slot ``s`` in step ``q + 6s``,
``pass_valid`` after the last write) and checks that no half is read while it
is written. It compares every beam output, every grid cell and every row of
the detector copy with the model, with ``grid_bank_check`` and
``xbar_pass_check`` bound. Each variant runs three cases.

==========  ====================================================================
case        covers
==========  ====================================================================
rate        one pass every 272 cycles without a break, five grids on
            alternating pages, ``first_pass`` on pass 0 only and on the whole
            first symbol, a copy into the idle table while the other is read, a
            copy that the first pass of the next grid waits for, a one-symbol
            grid
reset       a core reset in mid-grid, a hand-off and a shadow write in the first
            cycle after it, a copy into the other table, then a grid on the
            unfinished page
saturate    34 symbols at the rails of the search samples (despread values of
            +-3,584) and weights at +-511 and -512, so that most beam
            components saturate and most cells reach ``2^32 - 1``
==========  ====================================================================

``run.py --selftest`` plants one fault for each check and fails unless every
one is caught, on the named rule where there is one: a pair at an odd delay
(grid rule), a pair repeating its cells (grid rule), one pass combined with
the other table (version rule, which fires once), a sum started without the
rounding constant, a drain that leaves positive or negative overflows
unsaturated (saturation case), an ignored clear, a first symbol that adds, hand-offs every
200 cycles (pass rule), a detector read of the page being filled (grid rule),
and a model with the wrong beam shift.

``tb/unit/engine_back/word_select_equiv.sh`` proves the primitive view of
``word_select`` equal to its behavioural view at 4, 8 and 16 ways and that of
``word_or`` at 2 to 6 ways. It fails on a copy whose two-way LUT4 has its data
inputs swapped, and on a copy whose OR with clear drops its first input.

Path detector and allocator
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/unit/detect/run.py`` builds ``tb_detect.sv`` for each variant (about 12 s
for both) and compares every report, dump payload and record with
``model/stps/detect.py`` and ``model/stps/eth.py``. Two behavioral engines
answer single-cell reads after ``GRID_RD_LATENCY`` cycles, put noise on the
read bus in idle cycles and check every page for zero cells at its release
(except the unread cells of a cut dump). Each has two pages, and a grid
released with ``grid_keep`` keeps its page until ``page_return`` while the
next grid is announced on the other page. They also flag a read of a page
other than the announced or the kept one and a clearing read that does not
follow the previous one of its page in cell order, which the row adapter in
``engine`` needs. Reading the
wrong page and a dump that swaps two rows were both seen to fail this way. The
three streams get random readiness, and the testbench checks that a waiting
word never changes. The grids cover:

* allocator sequences on two users of each engine, with peaks kept, moved by
  one, moved by two, dropped and added
* peaks at both edges, equal peaks, equal beams, a two-delay plateau, twelve
  candidates, an all-zero grid, an all-saturated grid, cells near 2^30 with
  and without a saturated threshold, and peaks at exactly ``TH`` and ``TH + 1``
* a finger reset between grids and one while a record waits
* a full dump on a slow stream with a second request refused meanwhile and the
  dumping engine's next grid reported before the dump ends, a dump
  cut after a few payloads, a dump cut before it starts, and a full-rate dump
  while the other engine goes on

The planted faults were beam ties resolved to the highest beam, the plateau
rule, the threshold comparison, the threshold saturation, the clear in the
second pass, equal peaks ordered by delay the wrong way, the one-half-chip keep
rule, the free-slot order, the finger reset of the table, the record drop on a
finger reset, the floor word of the report, the end of a cut payload and the
dump header.

Finger unit
~~~~~~~~~~~

``tb/unit/finger/run.py`` builds ``tb_finger.sv`` around unit 0 of each
variant (about 20 s for both) and compares every soft symbol with
``finger.run_bank`` bit for bit. The samples are noisy paths on the real
scrambling codes, with one sample in about a thousand on each rail. The
words come 7, 9 and 8 cycles apart, in pairs, or faster than the unit takes
them, so that rounds also run back to back. Every slot of the unit gets a
finger, so the combiner and the adaptation run at their full rates (1,168
pilot steps in A, 2,703 in B). The case covers:

* a user whose frame starts just before the run, with fingers at delays 0,
  40, 41 and ``ND - 1``
* a user that the code loader starts in the middle of its frame, whose frame
  wraps during the run
* a user with an odd frame offset and assignments that arrive in mid-run
* kept moves from an even delay to the odd one below, dropping the last symbol
  of a pilot in one case and the first in another, and from an odd delay up
* a replacement from delay ``ND - 1`` to 100, which drops the old finger's last
  symbols
* a release followed by a new assignment in the same slot
* a record of another unit's user, and one of the unit's own users for the
  first slot beyond ``SLOTS_PER_USER``, both of which must change nothing

Besides the symbols, the run fails if a slot is missing or repeated in a
user's stream, if the unit flags a sample gap or a lost symbol, if not every
record was taken, or if the case no longer reaches a dropped symbol, a join of
every finger and enough pilot steps. ``run.py --fixed`` checks the build
without adaptation against the model's fixed-weight mode. ``run.py --corrupt``
flips one bit of one sample of the RTL's input and fails in both variants.
With one multiplier lane in the combiner instead of two the run fails on the
lost-symbol flag, and with the sample window moved at position 3 instead of 4
it fails on the symbols of the back-to-back rounds. Without the unit's slot
check the four-slot run fails, because the record for slot 4 lands on the
next user's finger 0. A simulation check in the unit stops on a user-sum add
that reads an entry written two cycles before, which only a six-slot unit of
B forwards. With the user of each finished symbol taken from the finger's low
bits, which puts fingers of several groups on one entry, the B run stopped on
it.

``run.py --slots 6`` builds the unit with six slots per user, and ``make
unit-finger`` runs it after the four-slot one. User 0 then also has fingers
in slots 4 and 5: slot 4 moves up by one half-chip and is later replaced far
earlier, and slot 5 is released and assigned again. Each of the remaining
users without a special role puts its four fingers in four of its six slots
at random, except user 1, which has two, so that no more fingers are active at once than with four
slots (the adaptation would need 120% in A and 145% in B with every slot
active). The run fails unless fingers of slots 4 and 5 of at least three
users join their sums, and it fails with ``--corrupt`` in both variants and
when the unit drops the records of slots 4 and 5.

``run.py --loading``, the third run of ``make unit-finger``, has a finger
kept while its user's code is still loading. Every user of the unit stands at
``(99,000 - 3,250 u) mod 100,000`` samples of its frame at the start, so each
load takes about 2,300 samples, and the last user (7 in A, 15 in B) is loaded
at sample 21,007 in A and not within the run in B. Its finger 0 is assigned
at delay 40 from sample 2,000 and kept at delay 39 from sample 6,000, which
drops a symbol of a finger that has not finished one. The specification
leaves that finger undefined, so the last user's symbols from the
assignment's slot on are left out of the comparison (856 in A, 965 in B).
Users 0 to 2 in A and 0 to 3 in B get two fingers each, on delays of
opposite parity, from sample ``6,700 (u + 1)``, by which the specification's
load time has loaded their codes, and the other users have no fingers. The
run fails if a code is loaded later than that, if the last user's code is
loaded before the kept move, or if the model no longer drops a symbol. The
testbench logs each load from the unit's ``user_loaded`` for these checks.
With the unit's simulation checks made non-fatal
(``+verilator+error+limit+1000000``), the compared symbols equal the model,
and the run fails with ``--corrupt`` in both variants.

Every Verilator run of the bench starts each variable that has neither a
reset nor an initial value, memories among them, from random content drawn
from the case's seed (``+verilator+rand+reset+2`` and
``+verilator+seed+`` the seed plus one, with Verilator's default
``--x-initial unique``). The unit's ``soft_valid`` then shows its power-on
content at the first clock edge, so the testbench takes a soft symbol only
outside the unit's reset, as the bank does.

``make unit-finger-crowd`` (``run.py --crowd``, outside CI, about five
minutes) runs the adaptation's worst case. Every user of the unit has one
frame offset and its four fingers on delays 100 and 101, all assigned at one
sample, so that the pilots of all 32 (A) or 64 (B) fingers end within two
samples and every job is its finger's first after an assignment, whose
record weights are fetched again. The allocator keeps a user's fingers two
half-chips apart, but the unit takes any record. A late weight switch would
show as soft symbols that differ from the model. With ``--corrupt`` the case
fails in B.

Model
-----

The model in ``model/stps`` works in integers throughout and takes the variant
(``"A"`` or ``"B"``) as an argument, so both builds share one code path.
Complex signals are NumPy ``int64`` arrays whose last axis holds I and Q. The
correlator sums in ``float64`` internally, which is exact because no partial
sum comes near 2^53.

=================  ==========================================================
module             contents
=================  ==========================================================
``code``           long scrambling code, LFSR states and GF(2) jump-ahead
``chain``          chip filter, requantization, despreading, crossbar, power,
                   grid
``schedule``       user schedule of one engine, grid boundaries, refresh time
``detect``         path detector and finger allocator
``finger``         finger arithmetic and soft symbols
``endpoint``       register endpoint and its replay rules
``registers``      register map and the refusal of writes (statuses 3 to 6)
``eth``            Ethernet frames and every payload format
``frontend``       front-end words, lane bits and stimulus files
``channel``        array channel, noise, 12-bit samples, default steering
                   tables
``chip_taps``      filter taps, generated by ``model/gen_taps.py``
=================  ==========================================================

The model counts ``sample_time`` without the 2^32 wrap, so radio frame ``f``
starts at ``100000 f``, and a testbench run must stay below 2^32 samples
(about seven minutes). The RTL's wrap of ``sample_time`` is therefore not
covered by any test.

Captured frames are read from a text file with one frame per line in hex, from
the first preamble byte (or from the destination address) to the last FCS
byte, with text after ``//`` as a comment. The decoder refuses a frame with a
bad preamble, a bad FCS, a length below 64 bytes, another EtherType or a
source address other than ``DEV_MAC`` or ``HOST_MAC``, and names the line.

``make model-test`` runs the model's unit tests (``model/tests``). Among them,
``test_package.py`` fails when any common number differs between
``model/stps/params.py`` and ``rtl/pkg/stps_pkg.sv``, ``test_schedule.py``
checks the refresh bound, ``test_endpoint.py`` runs the replay cases, and
``test_finger.py`` covers the finger arithmetic and the new-finger rule.

Detection statistics
~~~~~~~~~~~~~~~~~~~~

The statistics run the bit-exact search chain on generated grids with the
conditions of ``tests/cases/stats.json`` (one to four paths per user, at least
one chip apart, within 20 chips, arrival angles within 60 degrees of
broadside, ``N`` = 20) and the target and matching rule of the specification.

.. code-block:: text

   python3 model/stats.py --variant A --grids 500 --out runs/stats-A.md
   python3 model/stats.py --variant B --grids 500 --out runs/stats-B.md

Each command exits with status 1 when its target is missed. The case file's
keys are listed below, and ``tests/cases/stats_others.json`` and
``stats_split.json`` are variations of it.

========================  ================================================
key                       meaning
========================  ================================================
``seed``                  seed of every random draw
``snr_db``                Ec/N0 per antenna
``noise_rms``             noise per component in LSB
``paths``                 smallest and largest path count, drawn uniformly
``path_power``            ``each``: every path at ``snr_db``, ``split``:
                          the paths share it equally
``min_separation_chips``  smallest distance between two paths
``spread_chips``          delay span of the paths of one user
``edge_margin``           half-chips kept clear at both ends of the grid
``angle_deg``             range of arrival angles
``accum_count``           ``N``
``other_users``           further users of the same sector in every grid
========================  ================================================

The records in ``runs/`` carry the command, the commit, a threshold sweep and
every miss.

=======================================  =======  =====  ======  ======  ===========
case                                     variant  grids  paths   found   false peaks
=======================================  =======  =====  ======  ======  ===========
every path at -20 dB                     A        500    1,244   99.92%  0
every path at -20 dB                     B        500    1,242   99.76%  0
same, 3 other users per sector           A        500    1,244   99.76%  0
same, 3 other users per sector           B        500    1,242   99.84%  0
=======================================  =======  =====  ======  ======  ===========

The four misses of the main runs come from two paths about one chip apart that
form a single plateau, and from two wide-angle paths in B whose profile sits
just under the threshold of 2.5 times the floor. When the paths of a user
share -20 dB instead of each having it (``stats_split.json``), only 62.86% are
found in A and 21.90% in B. That reading of the requirement is not met, and
``runs/stats.md`` gives the reason. Not covered by these runs are
fading within a grid, clock drift, strong users that clip the 12-bit samples,
and marked grids.

Murphi model
~~~~~~~~~~~~

``make model`` runs ``formal/replay.m`` with rumur outside CI, in about 30 s.
Its scope, results and what it leaves out are in the specification.

Release checks
--------------

Three checks run before a release and stay out of CI, because each takes
longer than CI's margin allows. Each has a companion target that runs it on
a bad input and fails unless the check fails.

Four-state run
~~~~~~~~~~~~~~

``make four-state`` runs ``stps_top`` of each variant in Icarus, which keeps
X and Z where Verilator has only two states, and fails on any unknown control
output after reset. Icarus 13 cannot parse the RTL as written. It rejects the
unpacked array parameters of ``chip_taps.svh`` and ``code_jump.svh``, the
named assignment patterns of ``correlator.sv``, ``finger_alloc.sv`` and
``finger_group.sv``, ``bind`` in the two grid and crossbar checkers, two
implicit casts (``reg_endpoint.sv``, ``report_tx.sv``) and a variable index
in ``core_regs.sv``, and it aborts on an internal assertion in
``engine_seq.sv``. So ``tb/release/four_state.sh`` lets Yosys elaborate the
RTL with ``read_slang``, exactly as the synthesis flow reads it, and writes
the result out as plain Verilog after ``hierarchy`` and ``bwmuxmap`` only,
with no optimisation. Every register, reset and power-on value of the RTL is
kept. Three things differ from the RTL simulations:

* The synthesis views are used, so the block RAMs, multipliers and the word
  select are primitives. Yosys's ``ecp5/common_sim.vh``, used in place,
  simulates the LUTs of the word select. Yosys's ``DP16KD`` declares only its
  ports and parameters, and it has no multiplier model, so
  ``tb/release/DP16KD.sv`` and ``tb/release/MULT18X18D.sv`` model those two.
  Each covers the settings that the design uses and stops the run on any
  other.
* The simulation-only checkers under ``ifndef SYNTHESIS`` are left out.
* An ``if`` or ``case`` becomes a multiplexer, and Icarus gives X where the
  two inputs of a multiplexer with an unknown select differ. A SystemVerilog
  ``if`` on an unknown condition takes the ``else`` branch instead. The run
  is therefore more pessimistic than the RTL, never less.

The testbench ``tb/release/tb_four_state.sv`` runs the reference at 10 MHz,
both groups at 120 MHz from the stimulus of
``tests/cases/release_four_state.json`` (``tb/release/tb_group_plain.sv``,
because Icarus cannot index the queues of ``tb_lvds_group``), the RGMII
receive clock with idle in-band status, and a pull-up on MDIO. The PHY reset
is cut to 1,250 cycles as in the top-level testbench. The board reset is
released at 1 us, the checks start at 16 us and the run ends at 40 us. At
16 us both PLLs have locked (64 reference cycles) and every reset
synchronizer has released, and the check window holds about 2,900 cycles of
``clk_core`` and 3,000 of ``clk_sys``. One register read of ``ID`` is sent
at 22 us, so the receive path, the endpoint and the transmitter all run in
the window. The front end does not lock in 40 us, so the search core sees
only blanked samples.

===========================  ================================================
signals                      rule
===========================  ================================================
``rgmii_txc``,               0 or 1 at every change and at the start and end
``rgmii_tx_ctl``,            of the window
``rgmii_txd``, ``mdc``,
``mdio``, ``phy_reset_n``,
``status_led``
SDRAM clock, ``cke``,        the same
command, ``ba``, ``addr``,
``dqm``
``sdram_dq``                 Z on all 32 bits, or 0 or 1 on all of them, so
                             an unknown drive enable fails
core boundary: the same
``rst_finger``,
``sample_strobe``,
``time_loaded``,
``core_reg_valid``,
``core_reg_done``,
``report_valid``,
``report_ready``,
``dump_valid``,
``dump_ready``,
``soft_valid``, ``retime``,
``soft_fault``
===========================  ================================================

Each change is checked 1 ps after it, once its delta cycles have settled. The
run also fails when the PHY is still in reset at 22 us, when no frame leaves
the transmitter, when the elaboration or the Icarus compile fails, or when
``vvp`` exits with an error. Elaboration takes about 12 s, the Icarus compile
about 4 minutes and the run about 30 s per variant, which is why the run is
not in CI.

``make four-state-plant`` copies ``rtl/`` into ``build/``, removes the
power-on value of ``released`` in ``phy_control.sv`` and expects the run of
A to fail on the shell pins, because ``phy_reset_n`` is then unknown. The
lock scenario of the shell alone also runs in Icarus
(``make -C tb/unit/shell four-state``).

Netlist smoke test
~~~~~~~~~~~~~~~~~~

``make netlist-smoke VARIANT=A|B`` runs the top-level cases ``tb_link`` and
``tb_basic`` on the synthesized netlist in Verilator, with the same testbench
and checker as the RTL runs (``run_case.py --netlist``). In ``tb_basic`` both
engines search and the detector reports. The core netlist is the one of ``make synth``,
without the finger bank as in ``make full``. The testbench cuts the PHY reset
to 1,250 cycles and a netlist takes no parameters, so the shell is
synthesized a second time with ``PHY_RESET_CYCLES=1250`` and stitched to the
core by ``flow/stitch.tcl``, then checked by ``flow/check_stitch.py``. The
core's carry chains are then rewritten and proven as for nextpnr, and every
open carry output is given a net of its own, because a simulator takes no
constant on an output port. That shell netlist is not the one in the
release build. It differs in the width of one counter and in the cell names
and packing that Yosys chooses (12,552 cells against 11,971 in A at 5170bdd). Yosys
writes the stitched netlist as Verilog into ``build/release/netlist/``, and
the cells are simulated with the models of Yosys's share folder used in
place (``ecp5/cells_sim.v``, and ``simcells.v`` for the tristate buffers of
the I/O pads), the primitive models of ``rtl/sim`` and the multiplier model
above, and ``tb/release/DP16KD.sv`` for the block RAMs. That model comes
before ``cells_sim.v`` in the source list, because Verilator keeps the first
of two modules of one name and the ``DP16KD`` of ``cells_sim.v`` has no
behaviour.

The block RAM model covers every setting that the netlists of A and B use.
Port A writes and port B reads at one width, the x18 and x36 modes take their
byte enables on the low address bits, either port may have its output
register, and the memory starts at zero. Below x36 port A also reads, and its
write mode decides whether a write shows the old word, the new word or
neither. Any other setting stops the run, at time zero or at the first clock
edge:

* port widths that differ, or a width that the cell does not have
* an inverted clock, a chip select decode or a chip select input
* initial contents (any ``INITVAL`` other than zero)
* a register or write mode outside the list above
* a write on port B or a reset on either port

``make netlist-model-test`` checks the model against a plain memory, with
random data, addresses, write enables and byte enables, in the x36, x9 and x4
settings of the netlists, in Icarus and in Verilator, and then builds it with
each of six settings outside the model and expects each run to stop. The
earlier model, which gave zero on port A, fails the same comparison.

``tb/release/netlist_top.sv`` is the ``stps_top`` that the testbench
instantiates. It stops the run if the testbench asks for parameters other
than those the netlist was built with. The allocator records and grid
announcements that the testbench logs from inside the core do not exist in a
netlist, so the wrapper holds them idle, and a case that needs them
(``check_records``) fails. The default case is ``tb_link`` (``SMOKE_CASE``
names another). It needs no user, which suits a core without the finger
bank.

With live block RAM outputs the netlist of A becomes about 186 MB of C++,
four times the 46 MB that Verilator writes when every block RAM
reads zero, because the datapath behind the memories is no longer folded
away. Verilator joins its files into one unit per build job by default, and
units of that size take the compiler well over half an hour each. So
``run_case.py --netlist`` passes ``--output-groups 0`` and
``--output-split-cfuncs 1000``, and the compiler runs file by file on four
jobs (``SMOKE_JOBS``). At 2317c5b the netlist of A then takes about 7 minutes in Verilator
and 8 in the compiler on three jobs, and ``tb_link`` runs in 40 s. With
the carry rewrite of 5d21b01, on the RTL of 861a19c, ``tb_link`` took 1,013 s
on a loaded machine, build included, and ``tb_basic``, run by hand on the
same build (``run_case.py tests/cases/tb_basic.json --variant A --netlist
build/release/netlist/A/stps_netlist.v``), passed in 357 s with its 14 peak
reports, grid dump and 301 frames equal to the model. In B ``tb_link`` took
776 s and ``tb_basic`` passed in 252 s with 14 peak reports and 109 frames.

``make netlist-smoke-plant`` inverts the truth table of one LUT4 of the
transmit MAC's CRC (``flow/break_cell.py``) and expects the same case to
fail in the checker. A failure before the checker, such as a build error
or the wall limit of ``run_case.py``, fails the target. It builds the broken
netlist from scratch in a folder of its own, so it can run beside the smoke
test. A netlist simulates at about 7 us per second, so ``run_case.py
--netlist`` cuts the testbench's watchdog from 12 ms to 2 ms unless the case
sets its own, which ends a stuck run in about 5 minutes.

Line coverage
~~~~~~~~~~~~~

``make coverage`` builds the top-level testbench of each variant with
``--coverage-line``, runs every CI case in both variants (51 runs, three at a
time, or ``JOBS`` at a time), merges the counts with ``verilator_coverage`` and reports them with
``tb/release/coverage_report.py``. Verilator counts line points in
procedural blocks, so continuous assignments and instances carry no lines. A
line counts once per module, whatever the parameters and instances, and is
covered when any point on it was reached in any run. Only ``rtl/`` counts,
without the primitive models of ``rtl/sim``. The target fails below 90% of
those lines, when a run leaves no counts or a line of the counts file does
not parse. The table per module and the lines not reached, by module, are
written to ``build/coverage/report.md``. ``CASES`` narrows the cases to
names matching a pattern.

``make coverage-floor-test`` reports the merged counts again against a floor
of 99.9% and fails unless the report fails.

Open items
----------

* ``tb_r8_banks`` fails when the design lacks the module ``grid_bank_check``,
  because the bank assertion cannot run without it. The module binds itself
  into every grid stage in simulation, and ``tb_r8_banks`` passes in both
  variants (``runs/2026-12-21-testbench.md``).
* ``tb_soft_upper`` fails in B because user 52, which finger unit 3 serves,
  sends zero symbols where the model's fingers have joined, and it is listed
  in ``tests/cases/tb_known_misses.txt``. The other soft-symbol cases fail on
  a design without the finger bank.
* In ``tb_finger_reset`` the second user of each unit takes its first finger
  after the reset before the unit can have loaded its code, so its symbols
  after the reset are not defined and only the first user's are compared. A
  top-level case with a new finger on a path in opposite phase to a converged
  one is still planned. The unit bench checks the new-finger rule only
  through the model's soft symbols, on paths of random phase.
* The ``SOFT_ENABLE`` write of ``tb_finger_reset`` cannot reach the bank in
  the first cycle after the release of ``rst_finger``. The endpoint takes the
  next request only once the response to the reset write has been sent, which
  is about half a microsecond after the release, and the first block after it
  closes some 80 us later.
* The pipelined access of ``tb_r4_resets`` lands within about one frame time
  of the reset write, which is close to the release but not provably in its
  first cycle. The unit testbenches of the shell, the bridge and the engine
  back half do make an access in the first cycle after a reset.
* ``tb_r4_resets`` and the five ``tb_r3_restart`` cases accept a mark on any
  grid, because the checker does not know when a reset receiver relocks.
* The detector's grid count was not seen to fail on a planted fault, because
  no detector test resets the detector in mid-run, and a core reset in
  mid-traffic with a grid announced in its first cycle is not tested yet.
* MDIO is only held by a pull-up in the top-level testbench.
* The top-level snapshot cases capture a few hundred samples. A capture that
  overflows its FIFO, ``SNAPSHOT_STOP``, ``rst_sdram`` or a core reset during
  a readout and a capture of the whole device are tested in the unit bench
  only.
* The snapshot bench models the board with fixed flight times, so the read
  capture window is checked only for those delays.
* The full-length runs (``make long``) cover one refresh limit with every
  user holding four fingers, but each user's worst refresh rests on two or
  three grids, only engine 0 dumps, and no long run has PAUSE. They ran on
  the finger unit that preceded the block-RAM rework.
* The four-state run fails in both variants on ``time_loaded``, one of the
  core boundary strobes. Every pin stays known. The cause is ``relock_q`` in
  ``align_read.sv``, which has neither a reset nor a power-on value. The
  toggle in ``lvds_rx.sv`` that it drives samples it in the first
  ``clk_core`` cycle, keeps the unknown for good because it has only a
  power-on value, and the unknown then circles through the receiver's lock,
  ``group_locked`` and the load of ``sample_time``. On the device the flop
  powers up at zero, and a SystemVerilog ``if`` would not take the unknown
  branch either, so this is the pessimism of the elaborated form meeting one
  flop without a power-on value. Giving ``relock_q`` a power-on value of 0
  in a copy of the RTL made the run of A pass
  (``runs/2026-12-23-release-checks.md``).
* The netlist smoke test passes in A and B
  (``runs/2026-12-23-release-checks.md``), but only ``tb_link`` runs on the
  netlist, so the search path and the snapshot unit only idle in it.
* The front end does not lock within the four-state run's 40 us, so the
  search path only idles in it.
