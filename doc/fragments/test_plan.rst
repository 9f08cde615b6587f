Top-level test plan
===================

The top-level testbench ``tb/top/tb_top.sv`` runs ``stps_top`` in Verilator
with the behavioral primitives of ``rtl/sim``. It drives every input pin and
watches every output, logs every Ethernet frame in both directions with its
time, and leaves the judgement to ``tb/check/check_log.py``, which recomputes
each output with the bit-exact model. A case is a JSON file in
``tests/cases/tb_*.json`` and runs end to end with

.. code-block:: text

   tb/top/run_case.py tests/cases/tb_basic.json --variant A

which writes the stimulus with the model, builds the testbench once per
variant and source state under ``build/tb/``, simulates, checks and prints one
line starting with PASS or FAIL. ``tb/top/run_all.sh`` runs every case in both
variants in parallel and ends with a line such as ``22 passed, 0 failed``.
``STUB=1`` runs the same cases against the stand-in in ``tb/top/stub``, which
has the real pins and register endpoint but no search core.

Testbench
---------

Each antenna group is driven from its stimulus file, one 24-bit word per lane
every 12 periods of its own 120 MHz clock, most significant bit first and the
rising-edge bit first. By default the data change a quarter clock period after
each clock edge, so the receiver sees a centered eye at tap 0. The settings
below are per group and come from the case.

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

The PHY model takes TXD and TX_CTL 1.5 ns after each TXC edge, as a PHY with
its own clock delay would. It checks the preamble, SFD, length, FCS, TX_ER
and an inter-frame gap of at least 12 bytes, and logs every frame. It sends
the host's frames on RXD with RXC a quarter period late. The host runs the
case's script in order.

===========================  ===================================================
script line                  action
===========================  ===================================================
``read A``, ``write A D``    register access with the replay protocol
``bread A``                  read sent to the broadcast address
``poll A M V T``             read A every 2 us until ``(data & M) == V``, at
                             most T ns
``commit``                   write ``COMMIT`` with a longer response timeout
``probe M A G``              write M to ``RESET``, and G ns later a read of A
                             sent before the reset response arrives
``bad K A D``                a write that the device must drop (K is ``fcs``,
                             ``mac``, ``type``, ``trunc`` or ``er``)
``pause Q``                  PAUSE frame of Q quanta
``drop N``                   the PHY withholds the next N register responses
``stop G``, ``start G``      stop or restart a group clock
``board_reset T``            board reset held for T ns
``wait T``, ``at T``         wait T ns, or until T ns
``end T``                    drain for T ns and finish
===========================  ===================================================

A line may end with ``expect V [mask M]`` or ``status S`` for the checker.
``run_case.py`` expands ``setup`` (wait for lock, then ``ACCUM_COUNT``, the
default steering table of each used engine and the user table), ``dump U``,
``user_off U`` and ``steer_rotate E`` (engine E's beams in reverse order).

The host keeps its own sequence number and retries after 40 us without an
answer. On status 1 it takes a newer epoch and retries the same number, so a
request whose response was lost across an endpoint reset is answered from the
stored response rather than run again. A watchdog ends every run.

Checker
-------

The checker fails on any mismatch, on a missing expected frame, on an
unparsed log line, on an error logged by the testbench, and on a log without
its end record, which is how a crash or a wall-clock timeout shows.

* Every device frame must carry a good FCS, ``HOST_MAC``, ``DEV_MAC`` and
  EtherType 0x88B5, with zero padding.
* Register responses are compared byte for byte with a replay model. The
  epoch steps on every endpoint or board reset, while the next expected
  number and the stored response survive both. Reads of ``ID``, the variant
  byte, ``TABLE_VERSION`` and every RW or shadowed register are compared with
  a register model. A request may go unanswered, or be answered with status
  2, only within 20 us of a board reset or a ``RESET`` write, or while the
  endpoint is still busy with the previous request.
* Each engine's schedule is driven from the boundary times that the
  ``COMMIT`` responses return. Every peak report must be the next grid of its
  engine in that schedule, and its grid is recomputed from the stimulus rows
  that the report's times select, with the table version the report names.
  The whole 124-byte report, with floor, threshold, peaks and finger slots, is
  compared. A report that asks for a dump must be followed by 32 dump frames
  in cell order, equal to the model's grid cell for cell.
* A marked grid is checked for its flag only, and it must be near a lost
  stretch of its engine's groups (within 11,000 samples after it). An unmarked
  grid whose window holds a lost sample fails.
* Every grid whose last job starts 1,536 samples or more before the end of the
  run must have been reported.
* No frame may start between 12 us after a PAUSE frame and the end of its
  quanta.

Cases
-----

All cases use ``ACCUM_COUNT`` 2, one or two users per engine and up to 6 ms
of stimulus, and run in both variants.

==================  ===========================================================  ========
case                what it shows                                                finding
==================  ===========================================================  ========
tb_link             register reads and writes, broadcast, unknown address,       R5
                    five kinds of bad frame dropped, PAUSE, a dropped response
tb_basic            grids, peaks, finger slots and one grid dump against the
                    model, table version after a commit
tb_stall_errors     PAUSE stalls while reports and a dump are queued, bad        R4
                    frames between requests, no report overflow
tb_r1_wrap          radio-frame and frame-number wrap (7 to 0) in mid-search     R1
                    with ``LATENCY`` 40, grids bit for bit
tb_r2_clock_stop    group 1 stopped for 50 us: clock-loss flag, group 0 still    R2
                    locked, rejoin within 1 ms, later grids bit for bit
tb_r3_mimic         frame words that show the sync pattern at a four-bit slip    R3
                    for the whole run, one index bit error after lock, no
                    frame-loss or slip flag
tb_r3_restart       front-end count restart: frame-loss flags, ``RETIME``, a     R3
                    new commit that matches the model
tb_r4_resets        every reset domain alone in mid-traffic with a pipelined     R4
                    access right behind the reset write, then a new commit
tb_r5_replay        lost read response replayed, lost endpoint-reset response    R5
                    retried across the reset without a second reset
tb_r6_steer         engine 0's steering table rewritten across several user      R6
                    boundaries, then one commit, matched bit for bit
tb_drift            group clocks at +100 and -100 ppm, 30 ps jitter, lane skew   R2, R3
tb_r8_banks         two users per engine with the grid-bank assertion bound      R8
==================  ===========================================================  ========

Limits
------

``tb_r8_banks`` fails until the design provides the module
``grid_bank_check``, because the bank assertion cannot run without it. The
pipelined access of ``tb_r4_resets`` lands within about one frame time of the
reset write, which is close to the release but not provably in its first
cycle. ``tb_r4_resets`` and ``tb_r3_restart`` accept a mark on any grid,
because the checker does not know when a reset receiver relocks. The SDRAM pins
are only held by pull-downs and MDIO by a pull-up.
