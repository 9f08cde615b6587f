RTL structure
=============

The top level ``stps_top`` (``rtl/shell/stps_top.sv``) holds two instances
and nothing else. The shell ``stps_shell`` (``rtl/shell/stps_shell.sv``,
instance ``base``) contains the pins, PLLs, reset control, the two LVDS
receivers with their alignment buffers, the Ethernet unit with the register
endpoint and bridges, and the SDRAM snapshot controller with its registers
and I/O cells. The core ``stps_core``
(``rtl/core/stps_core.sv``, instance ``core``) contains the chip filters and
sample buffers, the two search engines, the path detector with the allocator,
the finger bank, and the core registers. A module whose shape depends on the variant takes
``parameter int VARIANT`` (0 for A, 1 for B). Only the core does, and the
shell has no variant parameter at all, so that one shell netlist and one shell
placement serve both variants (``doc/floorplan.rst``). The core reports its
variant on ``variant_id`` for the ``VARIANT`` register. The flow synthesizes
the shell and the core apart and stitches the netlists under ``stps_top``, so
``stps_top`` must stay plain wiring. The shell instance is named ``base`` so
that its cell names sort before the core's, which keeps nextpnr's packing of
the shell the same in both variants. Common constants and types are
in ``rtl/pkg/stps_pkg.sv``, and a model test checks them against
``model/stps/params.py``. ``flow/filelist.py`` gives the compile order.

Directories
-----------

==================  ==============================================================
directory           contents
==================  ==============================================================
``rtl/pkg``         package
``rtl/lib``         ``sync_bits``, ``reset_sync``, ``reset_handshake`` with
                    ``reset_handshake_side``, ``word_handshake``, ``async_fifo``,
                    ``ebr_sdp`` (block RAM with its output register),
                    ``word_select`` (wide select built from the slices'
                    multiplexers)
``rtl/shell``       ``stps_top``, ``stps_shell``, ``clocks_resets``, ``rx_align`` with
                    ``lvds_rx`` and ``align_read``, ``sdram_io``,
                    ``sdram_snapshot`` with ``sdram_engine``,
                    ``snapshot_regs``, and
                    ``ecp5_primitives`` (synthesis view of the primitives whose
                    parameters we set)
``rtl/eth``         ``eth_unit``, ``rgmii_rx``, ``rgmii_tx``, ``mac_rx``,
                    ``mac_tx``, ``eth_crc32``, ``frame_writer``,
                    ``block_writer``, ``reg_endpoint``, ``sys_regs``, ``reg_bridge``,
                    ``phy_control``
``rtl/core``        ``stps_core``, ``core_regs``, ``chip_filter``,
                    ``sample_buffer``, ``engine`` with ``engine_seq``,
                    ``code_gen``, ``correlator`` and ``crossbar_grid``
                    (``xbar_beams``, ``xbar_mult``, ``xbar_steer``,
                    ``grid_accum``), ``path_detector`` with ``finger_alloc``,
                    ``report_tx`` and ``dump_tx``, ``finger_bank`` with
                    ``finger_links``, ``finger_table``, ``finger_queue``, ``finger_blocks`` and
                    ``finger_front`` and ``finger_unit`` (``finger_group``), the simulation checkers
                    ``grid_bank_check`` and ``xbar_pass_check``, and the
                    generated tables
                    ``chip_taps.svh`` and ``code_jump.svh``
``rtl/sim``         behavioral ECP5 primitives for simulation only
                    (``EHXPLLL``, ``DELAYF``, ``IDDRX1F``, ``ODDRX1F``)
==================  ==============================================================

Block RAMs and multipliers are inferred, so they need no simulation model.

Conventions
-----------

Resets are synchronous and active high inside their domains. A stream
uses ``valid``, ``ready``, ``data`` and, where it carries frames, ``last``, and
a word holds still until it is taken. Streams that become Ethernet frames
carry only the payload, as 32-bit words with payload byte 0 in bits 31:24,
and the transmitter adds the MAC header, padding, preamble and FCS. Ports on
the 10 Msps sample stream inside ``clk_core`` carry the sample strobe and are
valid on its cycle.

Shell to core, in ``clk_core``
------------------------------

=====================  ====  ===========================================================
signal                 dir   meaning
=====================  ====  ===========================================================
``rst_core``           in    synchronous reset of the core domain, four copies (registers, shared units, engine 0, engine 1)
``sample_strobe``      in    one cycle in every 12
``aligned_time``       in    32-bit ``t = sample_time - L`` of the samples below
``aligned_frame``      in    3-bit radio frame of ``t``
``aligned_index``      in    17-bit index of ``t`` within its radio frame
``aligned_sample``     in    8 x 24 bits, antenna ``a`` at bits ``24a+23:24a``,
                             I in the upper 12, zero where blanked
``aligned_blanked``    in    2 bits, group blanked for this sample
``time_loaded``        in    ``sample_time`` valid
``sample_time``        in    32-bit current ``sample_time``
``latency``            out   6-bit ``LATENCY`` register, a level
``retime``             out   one-cycle pulse for a ``RETIME`` write
``variant_id``         out   8-bit constant, 0 in A and 1 in B, read by the shell as the
                             ``VARIANT`` register without a synchronizer
=====================  ====  ===========================================================

The core also sends the soft-symbol blocks to the shell, on ``clk_finger``
and without back-pressure.

=====================  ====  ===========================================================
signal                 dir   meaning
=====================  ====  ===========================================================
``rst_finger``         in    synchronous reset of the finger domain
``soft_valid``         out   a payload word of a type 0x20 block
``soft_data``          out   32-bit payload word, byte 0 in bits 31:24
``soft_last``          out   last word of a block, the 259th
``soft_fault``         out   one-cycle pulse for ``STICKY`` bit 10
=====================  ====  ===========================================================

The inputs are valid on the cycle of ``sample_strobe`` and hold their values
until the next one. The reader samples ``latency`` at the start of each
12-cycle schedule, so a new value shapes the next strobe's samples. It takes
``retime`` at the check of the schedule in progress, and ``time_loaded`` is
low from that schedule's strobe until ``sample_time`` has been loaded again.
The core's filters and engines only take strobes with ``time_loaded`` high.

Register bus, in the target's clock
-----------------------------------

The bridge presents one request at a time and waits for ``done``.

=================  ====  =================================================
signal             dir   meaning
=================  ====  =================================================
``reg_valid``      in    one-cycle request
``reg_write``      in    1 write, 0 read
``reg_addr``       in    16-bit word address
``reg_wdata``      in    32-bit write data
``reg_done``       out   one-cycle completion, any number of cycles later
``reg_status``     out   3-bit status as in the register response
``reg_rdata``      out   32-bit read data
``reg_aux``        out   32-bit auxiliary data
=================  ====  =================================================

``reg_endpoint`` drives this bus on ``clk_sys``. ``sys_regs`` registers each
request, answers its own addresses one cycle later and passes all other
addresses to ``reg_bridge``, which carries it to ``clk_core`` in a word
handshake and the answer back in a second one. There ``snapshot_regs`` in the
shell answers 0x0030 to 0x0037 itself and passes every other request on to
``core_regs``, so the snapshot registers need no change of the core and the
shell none of the variant. The bridge loads each request into two sets of
registers, and ``snapshot_regs`` decodes its own addresses from the kept copy
(``shell_reg_*``), so that neither set has to reach both the core and the
shell's block. ``core_regs`` holds a
``COMMIT`` open until both engines have acknowledged and both steering copies
have ended, and it refuses shadow writes meanwhile. It sees each engine's
``steer_copy_busy`` and takes a copy as ended once it has seen the flag high
and then low, so the copy may start with the acknowledgement or after it.

The user table is written through, as the steering weights are. ``core_regs``
sends every accepted user table write one cycle later as ``user_we`` with the
user, the field and the data, and each engine's sequencer keeps its own users.
The register read-back of both tables comes from one block RAM in
``core_regs``, with the steering weights in its lower half and each user word
at its register offset in the upper half. The finger bank reads its users from
a second copy in distributed RAM banks of 16 entries, one row of every bank at
a time. Neither RAM is cleared by the reset, so after each core reset
``core_regs`` writes zeros to every user word of both, which takes 128 cycles
in A and 256 in B. A request that arrives meanwhile is held in the entry
registers and runs when the sweep ends. An earlier build kept a written flag
per entry and field in flip-flops instead, and the flags with their decoders
and read multiplexers took about 620 LUT4 in B. The first
build held the whole table in ``core_regs`` flip-flops and sent all 64 entries
to both engines, and those 2,600 wires across the die, with the sequencers'
live copies, were the most congested nets of the routing trials
(``runs/2026-12-22-routing-causes.md``).

Ethernet unit
-------------

Receive runs on ``clk_eth_rx``. ``rgmii_rx`` captures in IDDRX1F cells, with
the rising-edge nibble as the low nibble of a byte and RX_CTL carrying DV on
the rising edge and DV xor ER on the falling edge. It registers each byte
``RGMII_RX_STAGES`` times (default 2), so that ``mac_rx`` can be placed by its
FIFO rather than by the pins. ``mac_rx`` checks a frame
byte by byte and writes the payload into the request FIFO, which commits only
whole good frames. The last four bytes are held back, so the FCS never
reaches the FIFO. PAUSE frames become a quanta word for the transmitter.

Everything else in the unit runs on ``clk_sys``, except the write sides of
the report and dump FIFOs and the core end of the bridge, which run on
``clk_core``. ``frame_writer`` puts each source's frames into its packet FIFO
and commits a frame at its ``last`` word, so ``mac_tx`` only starts a frame
whose payload is complete. ``mac_tx`` picks a source round robin, registers
its pick a cycle behind the valids, and adds the FCS one stage after the byte
stream. The granted source's valid and word are registered every cycle, and
a word is taken at lane 0 only when that registered valid is high. The
soft-symbol FIFO gets the take through one more register beside its output
stage and shows its next word a cycle later, which is still a cycle before
the transmitter samples it again. A frame
whose source has no word there is cut with a wrong FCS, and the source keeps
any word that it shows in that cycle. With ``LAST_FIRST`` its last source, the soft-symbol blocks, is picked
ahead of the others whenever it has a frame, and the round robin of the
others goes on where it was. The blocks come from ``clk_finger`` without
back-pressure, so ``block_writer`` takes every word and writes a block only
if ``SOFT_ENABLE`` (through two flops) was set at its first word and the FIFO
stays linked and has room to its last word. A block that ran out of room is
discarded up to its last word and pulses the overflow that sets ``STICKY``
bit 9, and one that was disabled or met a reset is discarded quietly. The pause timer counts 64 ``clk_sys`` cycles per quantum and only
stops new frames from starting.

===========  ==========  ====================  ==============================
FIFO         depth       write side            when full
===========  ==========  ====================  ==============================
request      512 x 33    ``clk_eth_rx``        the frame is dropped
response     16 x 33     ``clk_sys``           the endpoint is held back
report       512 x 33    ``clk_core``          the report is dropped whole
dump         512 x 33    ``clk_core``          ``dump_ready`` is held low
snapshot     512 x 33    ``clk_sdram``         the SDRAM engine waits
soft         2,048 x 33  ``clk_finger``        the block is dropped whole
===========  ==========  ====================  ==============================

The snapshot FIFO belongs to ``sdram_snapshot``, and its read side feeds the
transmitter directly. A report is 31 words, so its FIFO holds 16. A report that does not fit is
still taken from the detector, then discarded, and ``report_overflow`` pulses
once at its last word. A dump payload is 258 words, and no frame may exceed
the 512 words of its FIFO. ``DEV_MAC`` reaches the receive filter through a
word handshake and is sent again after a reset of either side.
``phy_control`` holds ``phy_reset_n`` low for ``PHY_RESET_CYCLES``
(1,250,000 cycles, 10 ms) after power-on only. ``stps_top`` and
``stps_shell`` pass this parameter on, so that a testbench can shorten it, and passes
``GROUP_RESET_STAGES`` and ``RGMII_RX_STAGES`` on in the same way, so that a
testbench can run the shallowest legal depths.

Ports of ``eth_unit``
~~~~~~~~~~~~~~~~~~~~~

The parameters are ``REVISION`` (1), ``PHY_RESET_CYCLES`` and
``RGMII_RX_STAGES`` (1 or more).
Each reset input is synchronous to its clock.

=====================  ===  =====  ==============  =========================================
port                   dir  width  clock           function
=====================  ===  =====  ==============  =========================================
``clk_sys``            in   1                      125 MHz system clock
``rst_sys``            in   1      ``clk_sys``     reset
``clk_eth_rx``         in   1                      ``rgmii_rxc``
``rst_eth_rx``         in   1      ``clk_eth_rx``  reset
``clk_core``           in   1                      120 MHz core clock
``rst_core``           in   1      ``clk_core``    reset
``clk_finger``         in   1                      80 MHz finger clock
``rst_finger``         in   1      ``clk_finger``  reset
``rgmii_*``            in   5      ``clk_eth_rx``  receive pins, into IDDRX1F
``rgmii_*``            out  6      ``clk_sys``     transmit pins, from ODDRX1F
``mdc``, ``mdio_*``    io                          held idle
``phy_reset_n``        out  1      ``clk_sys``     pin
``core_reg_*``         io          ``clk_core``    register bus master into ``snapshot_regs``
                                                   and ``core_regs``
``shell_reg_*``        out         ``clk_core``    kept copy of the request's valid, write,
                                                   address and write data bits 21:0,
                                                   for ``snapshot_regs``
``report_*``           io          ``clk_core``    peak report stream, ``ready`` low only
                                                   while the crossing is in reset
``report_overflow``    out  1      ``clk_core``    one pulse per dropped report
``dump_*``             io          ``clk_core``    grid dump stream with back-pressure
``snapshot_*``         io          ``clk_sys``     snapshot frame stream from a packet FIFO,
                                                   the transmitter's source 3
``soft_*``             in          ``clk_finger``  block payload words and the finger fault,
                                                   without back-pressure, the transmitter's
                                                   source 4
``variant_id``         in   8      constant        ``VARIANT`` register bits 7:0, from the core
``status_bits``        in   7      any             ``STATUS`` bits 6:0
``sticky_set_core``    in   9      ``clk_core``    one-cycle pulses that set ``STICKY`` bits
``sticky_set_sys``     in   9      ``clk_sys``     one-cycle pulses that set ``STICKY`` bits
``reset_request``      out  7      ``clk_sys``     ``RESET`` bits, each high for 16 cycles
``link_up``            out  1      ``clk_sys``     high for 0.27 s after each good frame
=====================  ===  =====  ==============  =========================================

Register endpoint
~~~~~~~~~~~~~~~~~

``reg_endpoint`` (``rtl/eth/reg_endpoint.sv``) runs on ``clk_sys`` and
implements the replay rules of the specification.

================  ===  =====  =====================================================
port              dir  width  meaning
================  ===  =====  =====================================================
``clk``           in   1      ``clk_sys``
``rst``           in   1      synchronous reset of ``clk_sys``
``req_valid``     in   1      request word valid
``req_data``      in   32     request word
``req_last``      in   1      last word of the payload
``req_ready``     out  1      word taken, low in reset and while a request is handled
``resp_valid``    out  1      response word valid, low in reset
``resp_data``     out  32     response word, four per response
``resp_last``     out  1      on the fourth word
``resp_ready``    in   1      response word taken
``reg_*``         out         register bus master as above
================  ===  =====  =====================================================

The request stream holds good frames of EtherType 0x88B5 only, and padding
after the third word is read and ignored. After the last request word the
endpoint needs one cycle to decide, then the bus time, then four cycles for
the response if ``resp_ready`` stays high. Its protocol state steps the epoch
only if ``rst`` is seen on at least one ``clk`` edge, and it relies on ``rst``
being asserted from power-on until the first release.

``sys_regs`` holds a ``RESET`` bit 5 request back until the response that the
endpoint commits after the write has been sent on the wire. Each other
``RESET`` bit drives its reset request for 16 ``clk_sys`` cycles at once.

Clock crossings of the unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each crossing uses ``reset_handshake``. A side that is reset asks its peer to
flush and, once released, waits until the peer has acknowledged and dropped
the acknowledgement before it runs. Word handshakes load the destination's
last-seen toggle while not ready, so a word sent into a reset is never
delivered later.

=====================  ================  ================  ====================
crossing               from              to                mechanism
=====================  ================  ================  ====================
request payloads       ``clk_eth_rx``    ``clk_sys``       packet FIFO
PAUSE quanta           ``clk_eth_rx``    ``clk_sys``       word handshake
``DEV_MAC``            ``clk_sys``       ``clk_eth_rx``    word handshake
register requests      ``clk_sys``       ``clk_core``      word handshake
register answers       ``clk_core``      ``clk_sys``       word handshake
sticky events          ``clk_core``      ``clk_sys``       word handshake
peak reports           ``clk_core``      ``clk_sys``       packet FIFO
grid dumps             ``clk_core``      ``clk_sys``       packet FIFO
soft-symbol blocks     ``clk_finger``    ``clk_sys``       packet FIFO
block events           ``clk_finger``    ``clk_sys``       word handshake
``SOFT_ENABLE``        ``clk_sys``       ``clk_finger``    two flops
``status_bits``        any               ``clk_sys``       two flops per bit
=====================  ================  ================  ====================

The data of a word handshake and the FIFO memory read are multi-bit paths
between clocks. They are safe while their routed delay stays below one period
of the destination clock, which the clock plan must bound. A PAUSE quanta word
that arrives while the previous one is still crossing is dropped.

Chip filter and sample buffer
-----------------------------

``chip_filter`` keeps the last 32 samples of its antenna in a ring of
distributed RAM, read at two slots that step with the pair count in
registers of their own. On each strobe it works through the 12 symmetric tap pairs,
one per cycle, with one multiplier for I and one for Q, and requantizes the
sum through one common shifter. The shifter forms ``z = y >>> (S - 6)``, and
the outputs follow as

.. code-block:: text

   r = clip7((z + 32) >>> 6)
   f = clip63((z + 8) >>> 4)

which equals the specification's rounding because an integer floor can be
taken in two steps. The search sample leaves the filter 20 cycles after its
strobe and is written to the buffer one cycle later. The finger output goes to
the finger bank, which takes the first filter's valid and time for all eight.
Each filter takes the core reset through a register of its own, so it is
reset and released a cycle after the sample buffers. No strobe comes in that
cycle, because the reader's first strobe is nine cycles after a release.
The ``FILTER_SHIFT`` register reaches each filter through two kept registers
of the filter's own, so the placer can put the first halfway across the die.
A write then reaches the shifter four cycles after ``core_regs`` takes it,
long before the sum of the next sample.

``sample_buffer`` holds ``r_a[t]`` for the last 2,048 values of ``t`` in 512
words of one EBR, four samples per word at word address ``t[10:2]``. Each
8-bit sample takes one 9-bit byte lane, so a single sample is written with the
EBR byte enables and never needs a read-modify-write. The read port serves stream 0 on
even cycles and stream 1 on odd ones. An address is taken on its stream's
cycle and the word, sample ``t[1:0]`` in bits ``12*t[1:0]+11 : 12*t[1:0]``
with I in the upper six bits, appears with ``rd_valid`` two cycles later. A
reader that holds each address for two cycles needs no knowledge of the
phase. In A stream 0 is engine 0 and stream 1 engine 1. In B both streams
belong to the antenna's sector engine, stream 0 for slot ``a mod 4`` and
stream 1 for slot ``a mod 4 + 4``.

Engine
------

``engine`` holds the sequencer, the code generator, the correlator and the
back half ``crossbar_grid``.

=====================  ====  ===============================================
engine port            dir   meaning
=====================  ====  ===============================================
``time_loaded``        in    ``sample_time`` valid, low while it is reloaded
``rd_addr[s]``         out   9-bit word address of slot ``s``, held 2 cycles
``rd_valid[s]``        in    word of slot ``s`` valid
``rd_data[s]``         in    48-bit word of slot ``s``
``user_*``             in    user table write-through from ``core_regs``
``shadow_*``           in    the ``ACCUM_COUNT`` and ``THRESHOLD`` shadows
``commit_req``         in    commit open, held until both engines have
                             acknowledged and copied
``commit_ack``         out   one-cycle acknowledgement at the boundary
``commit_time``        out   ``sample_time`` of the boundary
``table_version``      out   version in use, stepped at the boundary
``steer_copy_busy``    out   the steering shadow is being copied into a bank
``steer_*``            in    steering shadow write, for the engine named by
                             ``steer_engine``
``grid_ready``         out   finished grid announced, held until release
``grid_desc``          out   ``grid_desc_t``, frozen while announced
``grid_release``       in    one-cycle release of the announced grid and,
                             unless ``grid_keep``, its page
``grid_keep``          in    with ``grid_release``, a dump keeps the page
``page_return``        in    one-cycle pulse, the dump gives the kept page back
``dump_request``,      in    ``DUMP_REQUEST``, copied into the descriptor when
``dump_user``                the grid is announced
``grid_rd_*``          in    detector grid read, one cell per request
``weight_rd_*``        in    detector weight read
``page_wanted``        out   the other page is needed back, from the start of
                             a grid's last job once the next user is found,
                             while both pages are busy
``schedule_fault``     out   a job or steering copy found its unit busy
=====================  ====  ===============================================

``grid_desc_t`` carries engine, user, page, version, accumulated symbols,
first pilot symbol index, first delay-0 sample ``T``, start of the last job
``S_last``, mark, threshold and the dump request. ``schedule_fault`` is not
connected in the core. In simulation an assertion in ``engine`` stops the run
when it is raised, because the busy unit has then ignored the job or copy.

The crossbar and grid take the engine's reset through one register of their
own, which the placer keeps among their flip-flops. Their reset therefore
comes and goes a cycle after that of the sequencer and the correlator. When
the reset ends, no pass can reach the crossbar in that cycle, because a job
only starts on a strobe and its first pass needs another 319 cycles. When it
begins, whatever the crossbar does in the extra cycle is cleared by its reset
in the next one, and the next grid's first symbol overwrites every cell.

Sequencer
~~~~~~~~~

``engine_seq`` acts on every strobe two cycles late, after registering the
time base and its comparisons. A job starts when ``aligned_time`` reaches
``T + W + 2``, which is the specification's ``sample_time = T + W + L + 2``.
At each job start the next job is known. It is the user's next pilot symbol
(672 samples on after symbol 194, because of the frame tail), and its code
state is loaded at once. After the last job of a grid the sequencer scans the
active users in ascending order from the one after the current user, one per
cycle. The scan starts from a register a cycle after the last job's start
(or an idle commit). Each candidate's active flag is looked up a cycle ahead, from the flags
as they will be in its scan cycle, and the user after the current one is kept
in a register, so the scan decides from flip-flops alone. Taking the user
found and stepping to the next candidate are registered a cycle ahead in the
same way. A scan cycle in which no user has been found and the end is not
reached is exactly a cycle after a step, so the step register also stands for
those terms in the lookahead. For the user found it computes the phase of ``B - W - 2`` in the user
frame, where ``B`` is the boundary, and rounds up to the next pilot symbol or
to symbol 0 of the next frame. The correlator sets ``first_pass`` on pass 0
of a grid's first job.

Times are compared by the sign of their 32-bit difference, which holds only
within one time base. A reload of ``sample_time`` (``time_loaded`` low) can
move it back by any amount, so the sequencer then marks its planned times as
stale, and a stale time counts as reached. The boundary and the search's
boundary share one flag, which clears when a grid's last job or an idle commit
plans them again from a strobe of the new time base. The next job's start has
its own flag, which takes the boundary's flag when the search hands over the
next user's first job. A reload thus costs one flip-flop input at each
comparison and no wider compare.

The launch, the commit at a boundary and the idle commit (all but its
request) are decided in the first cycle after the strobe, into registers that
act in the second, with a kept copy of the decision and of the idle flag for
each group of registers that it enables. This relies on strobes at least two
cycles apart. In simulation each early decision is checked against the one
taken in the second cycle.

The sequencer keeps its users' codes and offsets in two banks of distributed
RAM, a live and a shadow bank, and the active flags in registers. The
write-through from ``core_regs`` is registered once on arrival and written to
the shadow bank a cycle later, from write registers in front of each RAM, so
that the choice between it and the copy below does not drive the write
address of every RAM slice. When a commit is taken the banks swap in one
cycle, together with the active flags and the scalars, and the next ``NU``
cycles copy the new live bank into the new shadow bank, so that later writes
start from the table in use. Both writers only write the shadow bank, and a
swap comes at least two cycles after a write-through, so the delayed write is
never seen by a read, and a simulation check stops the run if one lands in
the live bank. No write-through can arrive during that copy, because ``core_regs``
refuses table writes from the commit request to its answer, and the answer
comes after the steering copy of at least 128 cycles. A simulation check stops
the run if one does. The candidate's code and offset are read from the live
bank in the scan cycle, and an entry that has not been written since the reset
reads as zero.

A due job also waits until neither the correlator nor the code generator is
busy. The sequencer registers their idle flag itself, and the correlator
takes the job through one register in the engine, so it starts a cycle after
``job_start`` and the sequencer sees it idle a cycle late. The correlator
then stays busy for 6,032 cycles (22 passes of 272 cycles and 48 cycles
until the last slot's final store writes), against
6,144 cycles between the jobs of a normal schedule, so only the overdue jobs
after a ``RETIME`` ever wait.

Code generator
~~~~~~~~~~~~~~

``code_gen`` keeps two pairs of 25-bit states, the start of the current job
and the start of the next one. On a load the next state is set to ``x = {1,
n}`` and ``y = CODE_Y_INIT`` and advanced by ``CODE_JUMP_*[0]`` once per
symbol index, which takes at most 194 cycles. The next state becomes the
current one on ``job_start``. Each pass starts from the current state and
steps once per chip, with chip ``c`` two cycles after ``go``. The c2 sequence
comes from tap masks rather than a second pair of registers, so no shifted
state has to be jumped.

Correlator
~~~~~~~~~~

``correlator`` has 8 slots of 24 lanes, each lane a pair of 13-bit
accumulators. Each slot fetches its window as words and broadcasts two
samples per cycle, sample ``T + 2t`` and ``T + 2t + 1`` of the pass, to all of
its lanes. The code chip moves along the lane pairs instead, so lane pair
``q`` (lanes ``2q`` and ``2q + 1``) uses chip ``t - q`` at pair ``t`` and runs
``q`` cycles behind lane pair 0. The chip leaving lane pair 5 of slot ``s``
feeds lane pair 0 of slot ``s + 1``, and slot ``s`` runs 6 ``s`` cycles behind
slot 0 in everything it does: its sample addresses, its window and its
chips. The stagger is even, so every slot meets its sample-buffer stream on
the same phase as slot 0. The parameter ``STAGGER`` (6) sets it.

For a chip ``S``, ``conj(S) * r`` has the real part ``+-u`` or ``+-v`` and the
imaginary part ``+-v`` or ``+-u``, with ``u = I + Q`` and ``v = Q - I``. The
slot computes ``u`` and ``v`` once per sample, and each lane adds
``op ^ {neg}`` with ``neg`` on the adder's carry input, which is an exact
negation at no cost in the carry chain. A 13-bit accumulator then takes 7
``CCU2C`` and 5 operand LUTs.

=================================  ===============================
event, in cycles of a pass         cycle
=================================  ===============================
word ``k`` address held, slot s    ``6s + 2k + 1`` and ``6s + 2k + 2``
``go`` to the code generator       6
``u`` and ``v`` of pair ``t``      ``6s + 8 + t``
lane pair ``q`` adds chip ``c``    ``6s + 9 + c + q``
store write of lane pair ``q``     ``6s + 265 + q``
``pass_valid``                     319
=================================  ===============================

The slots are spread over much of the die, and each lane tends to be placed
by the store bank of its delay, so the 24 lanes of a slot lie along all 16
banks. A register that feeds many lanes therefore becomes a long wire, and we
keep each one local to the lanes it serves:

* The job start reaches slot 0 only. Slot 0 starts a cycle after the job and
  every later slot exactly 6 cycles after the one before, on a pulse from that
  slot's counter. Each slot counts the cycles of its own passes and copies the
  pass's first word address and the sample phase from the slot before it, so
  slot ``s`` runs ``1 + 6s`` cycles behind the pass counter. The slot counters
  run on between jobs, when the words they fetch are never used. The central
  counter drives ``go``, ``busy`` and the write schedule, which keeps a copy
  of it under ``(* keep *)``.
* Each slot has its own chip stages. Stages 6 to 11 of slot ``s`` carry the
  same chips as stages 0 to 5 of slot ``s + 1``, and Yosys merged each such
  pair into one register that fed lanes in two slots. The stages are kept
  apart with ``(* keep *)``, so a stage drives its own lane pair only, and
  one chip a cycle crosses to the next slot. The stages carry ``clear`` and
  ``summing``, which drive the accumulators' mode without an inverter for
  each lane pair, and the chip signs are forced to zero outside chips, so a
  lane that takes over another's sums never sees a carry in.
* Each slot has four copies of ``u`` and ``v``, one for each group of four
  banks. Banks 0 to 3, for example, take lanes 0 to 3 and 16 to 19. Each
  two neighbouring copies select their pair from the window with a parity
  register of their own, so a slot has two adders, because with one parity
  register Yosys merged the four copies' adders into one and the far copies
  took the sums across the die.

The window holds the four samples that the two cycles of a word use, picked
from the new word and the one before by the job's sample phase as the word is
taken. The pair of a cycle is then a two-way select on the cycle parity, and
``u`` and ``v`` are formed from it with no register between, which the
slot's extra cycle of delay allows. A simulation assertion stops when a slot
counter differs from the pass counter ``1 + 6s`` cycles earlier.

Pass ``p`` starts 272 ``p`` cycles after the cycle following ``job_start``.
Each lane pair accumulates for 256 cycles of a pass and is idle for exactly
16. The same lane pair of the next slot ends 6 cycles later, so while a lane
pair is idle it can carry that pair's final sums. Slots 0, 3 and 6 are
carriers: their lanes take over the final sums of slot ``s + 1`` in the
cycle after it ends, hold them for the cycle in which they are written, and
seven cycles later take over what slot ``s + 1`` itself took over from slot
``s + 2``. Only delays 22 and 23 of slot 7 are written from their own lanes,
because carrying them would put their write in cycle 319. The take-over runs
through the accumulators' own carry cells, which ``lane_adder`` builds by
hand from ``CCU2C`` (INIT ``0x66F8``): with D high a half is ``A + B``, and
with D low and A zero it passes C with no carry. The ``lane-adder`` test of
the engine front bench proves the cell view equal to the arithmetic by SAT,
and ``lane-adder-bad`` sees the proof fail on a wrong generate. No despread
value is held in flip-flops outside the lanes.

The store is 16 EBRs (``ebr_sdp``, 26 bits wide) inside the correlator.
Lane ``d`` of slot ``s`` goes to bank ``d mod 16`` at address
``{half, s, d[4]}``, where ``half`` is the pass number's lowest bit, so banks 0
to 7 take 16 lanes and banks 8 to 15 take 8. Lane pair ``(s, q)`` writes in
the cycles that ``budgets.rst`` lists, and no bank is written twice in a
cycle. The write schedule is decoded per delay and slot a cycle ahead of the
write, with write address registers of each bank's own, and each bank's
write data comes through ``word_select``, an 8- or 4-input multiplexer built
from slice LUTs and the ``PFUMX`` and ``L6MUX21`` cells. Yosys maps such a
multiplexer to generic LUTs at about 21 LUT4 per bit for 16 inputs, against
8 for the slice form. A bank's multiplexers lie between lanes of four slots
and the bank, so they spread along the lanes, and the bank keeps a copy of
its select for every four or five data bits (six copies). ``budgets.rst``
lists every port use of a pass.

Assertions guard the store in simulation. One counts the lanes that end in
each bank in each cycle from the chip stages, independently of the schedule,
and stops on two in one bank. One stops unless every lane's final sums are
written exactly once, with their value, before the lane ends again, and one
unless a lane that takes over holds zero with no carry in. One stops when
the crossbar reads a half between the first and the last write of a pass
into it, and one when a bank's select copy differs from the select that the
schedule decoded.

Correlator to crossbar
~~~~~~~~~~~~~~~~~~~~~~

The correlator announces each pass once all its 192 values are in the store.
The crossbar then reads the store directly, one address per bank, and must
finish with a half before the correlator writes it again.

======================  ======  ===================================================
signal                  dir     meaning
======================  ======  ===================================================
``pass_valid``          out     one-cycle strobe, the cycle after the last store
                                write of a pass
``pass_half``           out     half that holds the pass
``pass_desc``           out     pass descriptor (``pass_desc_t``), held until
                                the next ``pass_valid``
``store_rd_enable``     in      the crossbar reads the store in this cycle
``store_rd_half``       in      half read, also the top bit of every address
``store_rd_addr[b]``    in      5-bit address ``{half, slot, d[4]}`` of bank
                                ``b``
``store_rd_data[b]``    out     word of bank ``b``, ``{re[12:0], im[12:0]}``,
                                two cycles after its address
======================  ======  ===================================================

``pass_desc_t`` carries user, page, pass number, first-pass-of-grid,
last-pass-of-grid, table version parity and the mark. A pass writes its half
from cycle 265 to 318 and announces it in cycle 319, and the pass after next
starts writing that half again 490 cycles after ``pass_valid``. A crossbar
that takes 256 cycles for a pass must therefore start it within 234 cycles
of its ``pass_valid``.
The crossbar normally starts a pass in the cycle after its strobe, and it must
start within ``PASS_START_LIMIT`` (200) cycles.

Crossbar and steering
~~~~~~~~~~~~~~~~~~~~~

``xbar_beams`` reads a pass with beams as the outer loop, antennas in the
middle and delays inner, so one weight serves many products and the beam sums
stay few. Each product uses the three-multiplier form with ``v = a + jb`` and
the conjugated weight ``c + jd`` (``c = re(w)``, ``d = -im(w)``).

.. code-block:: text

   k1 = c (a + b)     k2 = a (d - c)     k3 = b (c + d)
   re = k1 - k3       im = k1 + k2

In A the pass counter ``t`` (0 to 255) splits into beam ``t[7:4]``, antenna
``t[3:1]`` and step ``t[0]``. Step 0 reads delays 0 to 11 of the antenna's slot
and step 1 delays 12 to 23, twelve products per cycle on 36 multipliers, under
one weight for both steps. In B the counter splits into beam ``t[7:5]``, half
``t[4]``, antenna ``t[3:2]`` and step ``t[1:0]``, and step ``j`` reads delays
``6j`` to ``6j + 5`` of slot ``antenna + 4 half``, six products per cycle on 18
multipliers under one weight for four steps. Each product unit always takes
the same delays of a slot, chosen so that it reads as few banks as possible.

===========  ===============================  ==============================
variant      unit                             delays in steps 0, 1, 2, 3
===========  ===============================  ==============================
A            ``u`` = 0 to 7                   ``u``, ``u + 16``
A            ``u`` = 8 to 11                  ``u``, ``u + 4``
B            0, 1                             ``u``, ``u + 6``, ``u + 16``,
                                              ``u + 22``
B            ``u`` = 2 to 5                   ``u``, ``u + 6``, ``u + 10``,
                                              ``u + 16``
===========  ===============================  ==============================

The pipeline runs without a bubble, one pass directly after another. The
weight and the store are addressed in the same cycle. The live bank's output
register feeds a kept copy of the weight per four units beside their
multipliers, because one weight register had to reach all 36 multipliers of an
engine across the die. The weight address leaves a cycle after the pass count,
with the table parity of the pass that the count belongs to, and
``xbar_pass_check`` compares that parity a cycle after the count.

=====  =======================================================
stage  work
=====  =======================================================
0      pass counter
1      store and weight addresses leave in registers
2      each bank-selecting unit's step copy loaded
3      store data arrives, selected on the unit's step copy into the
       unit's own store register, weight data arrives
4      weight copies loaded, one per four units beside their
       multipliers, ``a + b`` into the multiplier input registers
6      products in the multiplier output registers, terms formed
7      ``re`` and ``im`` terms in registers, ring sums updated
8      finished sums written into the unit pair's RAM
9      drain of the beam (or half) starts
=====  =======================================================

Each unit keeps the open sums of its delays in a ring of two registers in A
and four in B, 26 bits in A and 25 in B. The ring turns every cycle, and ahead
of a beam's first antenna its tail is loaded with ``2^(BEAM_SHIFT-1)``, which
both clears the sum and adds the rounding constant through the flip-flops'
synchronous set and reset. The terms are registered because a term added
straight into its sum was synthesized as a three-input adder with a carry-save
layer of two LUTs per bit.

A sum is finished in the cycle after its last antenna. It is held as sign,
overflow flag and the low 15 bits of the shifted sum, which is all that
saturation to 16 bits needs. The 24 finished sums of a beam (or half) drain
while the next one accumulates, as 12 pairs of cells ``(d, b)`` and
``(d + 1, b)`` with ``d`` even, in steps 0, 1 and 2 of every four cycles, which
is 1.5 outputs per cycle. All delays of a unit have the same parity, so unit
``2k`` feeds the even lane and unit ``2k + 1`` the odd one, and in both
variants the two cells of a pair come from such a pair of units in the same
step (an elaboration check in ``xbar_beams`` holds this). Each pair of units
writes its two sums side by side into a distributed RAM of its own, 68 bits
wide (17 RAMs of 16 x 4), at the step's address in rows 0 to 3. For each pair
of cells the RAM of the right units is read at the step, and every other RAM
at a row from 8 to 15. Those rows are never written and keep the zeros they
are configured with, so each lane is the OR of all RAM outputs. A negative
overflow clears the low 15 bits in that OR, and a positive one sets them
through the synchronous set of the output flip-flops. The read rows are
decoded from the drain count a cycle ahead. Delays of ``ND`` or more are not
sent.

=========  ============  ====================  =========================
variant    unit pairs    RAMs of 16 x 4        LUT4 per bit of the OR
=========  ============  ====================  =========================
A          6             102                   2
B          3             51                    1
=========  ============  ====================  =========================

The grid's word selects use ``word_select``, and the drain's OR uses
``word_or``. Synthesis mapped wide selects of RAM outputs at up to 16 LUT4 per
bit of a 16:1 select, while ``word_select`` places each bit of a 16:1 select in
one PFU as eight two-way LUT4, four PFUMX and three L6MUX21. Synthesis also
merged a six-way OR of RAM outputs with the saturation behind it at three to
four LUT4 per bit, and ``word_or`` takes one LUT4 per bit up to three ways and
two up to six. Simulation runs their behavioural views, and
``tb/unit/engine_back/word_select_equiv.sh`` proves each primitive view equal
to its behavioural view with ``yosys sat``, ``word_select`` at 4, 8 and 16
ways and ``word_or`` at 2 to 6.

``xbar_steer`` holds the steering weights of one engine.

=================  ==========================  ==============================
store              contents                    used by
=================  ==========================  ==============================
shadow (EBR)       128 x 20 bits, beam x       register writes
                   antenna
live bank (EBR)    two tables of 128 triplets  crossbar, one read every two
                   ``(c, c + d, d - c)`` of    cycles in A and every four in B
                   10, 11 and 12 bits
detector copy      eight 32 x 20 RAMs, one     detector weight read
(LUT RAM)          per antenna, addressed by
                   (parity, beam)
=================  ==========================  ==============================

A weight word holds the real part in bits 9:0 and the imaginary part in bits
19:10. ``steer_copy`` copies the shadow into the table of
``steer_copy_parity`` (converting each weight into its triplet) and into the
detector copy, one weight per cycle, and ``steer_copy_busy`` is high for 131
cycles. The shadow is read a cycle ahead and the converted word is registered
before the write, so no block RAM output reaches the other block RAM through
the adders in one cycle. The crossbar reads the table of each pass's ``version_parity``
directly at address ``{parity, beam, antenna}``. A pass whose table is being
copied waits for the copy, which takes less than ``PASS_START_LIMIT``. The
sequencer copies into the new version's table at the user boundary, while the
crossbar may still be reading the old user's last pass from the other table.

Power and grid
~~~~~~~~~~~~~~

``grid_accum`` takes one pair of cells per cycle. A page is split by the
parity of the delay into two halves of 4,096 words: cell ``(d, b)`` lies in
half ``d mod 2`` at address ``{d >> 1, b}``, where ``d >> 1`` has 8 bits in A
and 9 in B and ``b`` 4 bits in A and 3 in B. Each half is eight EBRs in the
4,096 x 4 mode, and each EBR holds four bits of every word, so a read needs no
multiplexer after the EBRs. The two cells of a pair share one address, lane 0
always updates the even half and lane 1 the odd half, and one read and one
write address serve a page. Each lane computes ``P = (q_re^2 + q_im^2) >> 4``
on two multipliers and updates its cell by read-modify-write, taking the old
value from its half on one of the two pages.

The first layout banked a page by ``d mod 16`` in 16 EBRs of 512 x 36. Every
lane then selected its old value from 16 EBRs on two pages, and the detector
from 32, and those 32-bit read buses from EBRs all over the die were the most
congested nets of the first routing trials (``runs/2026-12-22-routing-causes.md``).

=========  =========================================================
stage      lane work
=========  =========================================================
L0         crossbar output register, address on the page's read port
L2         power summed, the page's read data taken
L3         ``G + P`` in 33 bits, or ``P`` alone in the first symbol
L4         saturation to ``2^32 - 1``, write data routed to the page
L5         cells written at the end of the cycle
=========  =========================================================

A pass belongs to the first symbol from a pass with ``first_pass`` set up to
the next pass with ``pass_index`` 0 and ``first_pass`` clear. ``grid_done``
pulses after the last write of a pass with ``last_pass`` set.

Engine to detector
------------------

An engine announces a finished grid with ``grid_ready`` and a ``grid_desc_t``
and keeps its page until ``grid_release``. The engines sit at the two sides of
the die with the detector between them, so the detector passes ``grid_ready``,
``grid_desc`` and ``page_wanted`` through two registers on the way in and
``grid_release`` through two on the way out. A release therefore reaches the
engine two cycles after the detector decides it, and the engine's answer comes
back four cycles after that. A grid that a dump follows is released at the
same point with ``grid_keep``, so the engine announces its next grid while
the dump holds the page, and ``page_return`` frees the page when the dump
ends. Both travel through the same two registers as the release. The detector makes up for this in two ways. It
releases a scanned page four cycles ahead of its old place at the end of the
threshold multiply, so the release reaches the engine as many cycles after
its announcement as before whenever the detector is free to take the grid at
once, and it ignores an engine's ``grid_ready``
for the four cycles after a release, in which the old announcement is still
on its way in. A dump's page return and the dump cut by ``page_wanted`` move by
those cycles, which is within the pace of the link that already decides them.

The detector reads one cell per
request. ``grid_rd_cell`` is the linear index ``d*NB + b`` of the model's
``grid[d][b]``, ``grid_rd_page`` names the page, and the cell comes back on
``grid_rd_data`` exactly ``GRID_RD_LATENCY`` (5) cycles after the request,
the first of which registers the request on its arrival in the engine.
With ``grid_rd_clear`` the cell is written to zero after it is read.
``weight_rd_data`` returns the row of (``weight_rd_parity``,
``weight_rd_beam``) one cycle after the address, with antenna ``a`` in bits
``20a+19:20a``.

Until the grid memory is reworked, ``engine`` serves this port from the
16-cell rows of ``grid_accum``. Cell ``c`` lies in row ``c >> 4`` at word
``c mod 16`` in both variants, so the adapter passes the row address through,
picks the word two cycles later and adds two registers. The row port clears a
whole row at once, so the adapter clears it only with the read of its last
word. A page that is cleared must therefore be read in ascending cell order,
which the detector and the dump unit both do, and the detector testbench
checks it.
cycle.

=================  ====  =================================================
signal             dir   meaning
=================  ====  =================================================
``grid_rd_valid``  in    read request in this cycle
``grid_rd_page``   in    page to read, the page in ``grid_desc``
``grid_rd_cell``   in    13-bit cell index ``d * NB + b``
``grid_rd_clear``  in    write zero into the cell after reading it
``grid_rd_data``   out   32-bit cell, ``GRID_RD_LATENCY`` (5) cycles after
                         the request
=================  ====  =================================================

The request addresses the EBRs of its page in its own cycle, the bank is
chosen on each page two cycles later and the page in the cycle after. A clear
writes two cycles after its read, so a cell read with clear must not be read
again in the next two cycles. The detector does not see the banks. ``weight_rd_data`` returns the row of
(``weight_rd_parity``, ``weight_rd_beam``) one cycle after the address, with
antenna ``a`` in bits ``20a+19:20a``.

Path detector
-------------

``path_detector`` serves both engines in ``clk_core``. It takes a finished
grid and reads its page once, one cell per cycle for 8,192 cycles, and keeps
the best beam of the current delay (the lowest beam on ties). A cell is judged
a cycle after it arrives. In the cycle before, it is compared with the cell
ahead of it and with the running best, and the cell's own decision then picks
one of the two registered results, so no comparison drives the enables of the
running best. At the last beam of each delay it writes the delay's value
and beam to the profile RAM and adds the value to the floor sum. The
threshold is then formed from the floor by shift and add over the eight bits
of ``THRESHOLD``, so the unit needs no multiplier, and the grid is released
because every cell has been read. Its page goes back to the engine with it,
or stays with the dump unit.

A second pass reads the profile at one RAM word per cycle and judges each
delay when its right neighbour arrives. The profile RAM is one ``ebr_sdp`` in
A. In B it is two, with even delays in one and odd delays in the other, so the
pass reads two delays per cycle and lasts 512 cycles in both variants. Most of
the judgement is made as a word is taken into the fabric. The threshold test
and, in B, the choice of lane are registered with the word. Only the larger
delay of a B word can be a candidate (the even one on a tie), because a
candidate is above its left neighbour and at least its right one. The right
test compares the word's last delay with the RAM's next word, and its
inverse is the left test of that next word.

The candidates enter a sorted list of eight entries with equal values kept in
delay order. An insertion takes two stages. In the first, the candidate is
compared with all eight entries as they will be once the insertion ahead of
it is done. The entry that the earlier candidate displaces or takes is
looked up from the comparisons already made and one more comparison with
that candidate, so a candidate can follow another in every cycle, which
happens in B. The registered result then moves the entries in the second
stage. For example, with entries 9, 7 and 4 and candidates 8 then 5, the 8
is placed second while the 5 is compared. The 5 is then judged against the
third entry as it will be (the 7, moved down) and not the 4 that the
register still holds there, so it goes fourth. The offered value is held in
three kept copies, one for the candidate with entries 0 and 1, one for entries
2 to 4 and one for 5 to 7, so that each copy sits by its carry chains. After
the pass the list shifts down eight times, worst entry first, into an eight-entry distributed RAM, from which the allocator takes
its four targets and the report its peak words. The shift moves every entry
whatever its value and fills the list with free entries for the next grid.

=========  ============================================================  ======
step       work                                                          cycles
=========  ============================================================  ======
take       two crossing registers, grid, descriptor, dump decided            4
scan       8,192 reads, read latency, profile write                      8,200
threshold  floor, eight shift-and-add steps, limit                       10
select     512 profile words, RAM and fabric latency, flush, insertion   518
unload     list into the peak RAM                                        8
allocate   load, 16 pairs of two cycles, four targets, store             40
report     31 words, records in parallel                                 32
=========  ============================================================  ======

A grid therefore takes the detector about 8,812 cycles in either variant. In
the top-level case ``tb_r13_min_count`` the records of two grids announced in
the same cycle leave 735 samples apart (8,812 cycles, to within a sample).
The grid is chosen in one cycle and its descriptor copied in the next, so
the descriptor's enables come from one register and not from the queue.
With the link up the report stream never stalls, and a record waits only for
the bank's record crossing, about 10 cycles, or for its unit to take the
record before it.

=======================  ===  ====================  ==========================================
port                     dir  width                 meaning
=======================  ===  ====================  ==========================================
``grid_ready``           in   2                     per engine, a finished grid is announced
``grid_desc``            in   2 x ``grid_desc_t``   its descriptor, held while announced
``grid_release``         out  2                     one-cycle pulse, the grid is done and its page goes back
``grid_keep``            out  2                     with ``grid_release``, the dump keeps the page
``page_return``          out  2                     one-cycle pulse, the dump gives its page back
``page_wanted``          in   2                     the engine needs the page back from a dump
``grid_rd_valid``        out  2                     read request to that engine
``grid_rd_page``         out  2                     page to read
``grid_rd_cell``         out  2 x 13                cell index ``d*NB + b``
``grid_rd_clear``        out  2                     clear the cell after reading it
``grid_rd_data``         in   2 x 32                the cell, ``GRID_RD_LATENCY`` cycles later
``weight_rd_beam``       out  4                     beam, the same on both engines
``weight_rd_parity``     out  1                     table version parity of the grid
``weight_rd_data``       in   2 x 160               weights, one cycle after the address
``dump_started``         out  1                     one-cycle pulse that clears ``DUMP_REQUEST``
``dump_truncated``       out  1                     one-cycle pulse for ``STICKY`` bit 8
``finger_reset``         in   1                     finger domain or its crossing in reset
``record_*``             out                        assignment record stream
``report_*``             out                        peak report stream, 31 words
``dump_*``               out                        grid dump stream, payloads of 258 words
=======================  ===  ====================  ==========================================

The only word that does not hold still until taken is a record waiting while
``finger_reset`` is asserted, which is dropped. ``page_wanted`` comes from each
engine, and a dump on that engine's page is cut as soon as it is raised.

The detector keeps a 72-bit word per user in two ``ebr_sdp`` blocks, with the
user's grid count and the allocator's four slots (active flag and delay). It
reads the word from the take of a grid on and writes it once, at the end of
the grid. ``finger_alloc`` keeps one valid bit per user in flip-flops and selects it
with its own kept copy of the user index, which is loaded from the descriptor
long before the allocator starts.
``finger_reset`` clears every valid bit at once, and a user whose bit is
clear reads as four free slots. The allocator applies the slot rules to the
first four accepted peaks. Keeping and releasing take two cycles for each of
the 16 slot and target pairs, and placing takes one cycle for each of the
four targets, after one cycle that registers the lowest free slot. The slot
that the next target would take is held one-hot and moves on after each
placement, so that no priority search over the active flags drives the slot
enables. Everything a pair needs is read a cycle ahead and registered
(the target from the peak RAM, whether it is still free, the slot's delay,
and whether the slot is active). In the pair's first cycle the distance
between target and slot is tested by one subtraction and the decision is
registered, and in its second the decision updates the slot. Only the
current target and slot change when a pair acts, so the copies are never
stale when they are used. The decision is registered once for each slot, as
a keep and a release strobe, together with whether a kept target moves the
finger by a half-chip. LOAD, KEEP and PLACE are also held as flags registered
from the next state. The slot registers (active flag, delay, beam, action and
moved flag) thus take their enables and data from flip-flops through at most
two LUTs, and the target read select takes the flags in place of the state,
which had reached the slot enables through five LUTs and missed ``clk_core``
in the full build. Targets beyond the peak count start out claimed. An assigned or kept record
reads its beam's weights through the weight port with the parity of the
grid's table version.

The unit uses one EBR for the profile in A and two in B, and two for the user
table, so 3 in A and 4 in B.

``report_tx`` sends the report once the allocator has decided the slot
entries. Because the fields sit all over the detector, each word is picked
in two registered steps. Four group registers (descriptor, floor and
threshold, peak list, slots) take their own fields or zero, and their OR is
written to a four-word queue in distributed RAM, which feeds the slice
``report_stage``. The source of the next word follows from the current source
and the peak count, so neither the word counter nor a comparison on it sits in
front of the source register. The slot group selects from a copy of the
allocator's slot entries registered beside it, which is never stale because
the entries are held from ``start`` and the first slot word is word 23. A word is issued only while the queue has room for it, so
back-pressure never reaches the group registers. Whether there is room is
registered from the next values of the issue and take pointers, so that the
compare on the take pointer does not drive the issue enables, and ``busy`` falls when the
last word is issued. A flag per user in flip-flops, cleared by ``rst`` only, tells
whether the user's grid count in the table is valid. ``dump_tx`` takes the page after the scan and sends 32 payloads
of a two-word header and 256 cells. It reads single cells in blocks of 16 into
a 16-word distributed RAM and fetches a block only when the last word of the
previous one leaves, so the page is read at the pace of ``dump_ready``. The
detector can scan the next grid of the dump's engine from its other page
while the dump runs. Both share the engine's read port, and the scan must
never wait, so the dump's grant is withdrawn from the take of such a grid to
the end of its scan, from a flag registered a cycle ahead. A simulation check
in ``path_detector`` flags a cycle in which both read one engine.

Finger bank
-----------

``finger_bank`` holds the four finger units on ``clk_finger`` and joins them
to the core through ``finger_links``. Assignment records (``assign_record_t``:
user, finger slot of 3 bits, action, delay, beam, eight weights of 20 bits,
effect time) leave the allocator as a valid and ready stream in ``clk_core``
and cross one at a time through a word handshake. ``finger_reset`` is ``rst_finger`` through a
two-flop synchronizer into ``clk_core``, and the allocator drops a record
that waits while it is asserted.

=====================  ====  ==========================================================
crossing               to    mechanism
=====================  ====  ==========================================================
finger samples         all   ``async_fifo``, 16 words of ``{t, f_7 .. f_0}`` (144 bits)
records                one   ``word_handshake`` of 216 bits, routed by user into a
                             ``finger_queue`` of 16 records per unit
committed users        all   ``word_handshake`` of 47 bits (user, code, offset)
``LMS_STEP``           all   ``word_handshake`` of 8 bits (engine 1, engine 0)
=====================  ====  ==========================================================

``finger_links`` registers ``restart`` while ``rst_finger`` is asserted or any
of the four crossings is not linked on the finger side, and the units take
``restart`` as their reset. While it is high every transfer to the units is
held. After it falls the sample words of 2,048 cycles are dropped, because a
unit clears its sum memory (512 cycles in A, 1,024 in B) before it takes
samples at the full rate, and a 16-word FIFO could not bridge that.

The four units write the same samples into their windows and run their rounds
in the same cycles, so one ``finger_front`` does both for all of them. It
takes the sample words, writes each one as four window words of all eight
antennas, and gives every unit the round start, position and number and the
round's chip in the radio frame. A unit of B takes the 64 bits of its sector
from the 128-bit window word. The front starts the first round only once
every unit has cleared its sum memory, and it raises ``sample_gap`` when a
word's time does not follow the last one.

A unit holds its record port low from a record for a slot with a pending
record until that one takes effect, so each unit has a queue of 16 records in
front of it. It also holds the port after taking an assignment while the
slot's previous assignment has its record's weights in force, until that
rotation has run or the new assignment takes effect, because both records'
weights go into the one copy that the rotation reads. A bit per finger in
distributed RAM mirrors whether the state word has the record's weights in
force, and the check is made at the finger's turn. In B each queue is
distributed RAM (``finger_queue``). In A the four queues share six EBRs (``finger_queues``) with a head register per
unit, and a record reaches its unit 3 cycles later. B's records cross and
queue with weight positions 0 to 3 only, because the allocator sends zeros
above, and the queue puts the zeros back at its output. Both variants also
carry only the slot's two low bits, because the allocator names slots 0 to 3.
The bank's ``SLOTS_PER_USER`` (4 by default) is passed to the units, the
crossing and the queues, and with six slots every record takes one bit more,
so A's queues then need a seventh EBR. Without the queues the allocator waited
thousands of cycles at ``ACCUM_COUNT`` 3, its detector kept the engines'
pages, and an engine skipped the first job of a grid (``tb_basic`` in B).

``finger_table`` keeps the committed table on ``clk_core``. It reads an
engine's users from the shadow one per cycle after the engine's
``commit_ack``, which is safe because the shadow refuses writes until the
commit's response, at least 131 cycles after the last acknowledgement. The
code and offset that each user's unit holds are kept in distributed RAM with
a flag per user, read through one LUT RAM port, and an active user whose
entry differs is queued and sent, lowest user first. The sender waits while
a commit is read, up to 64 cycles in B. A user whose held flag was compared
while a crossing was down is queued again at its write, so a commit that
reactivates it with an unchanged entry still reaches a restarted unit. While any crossing is down on the ``clk_core`` side, the
queue is refilled with every committed active user, so the units get the
table back after each restart. ``LMS_STEP`` is taken per engine at its
acknowledgement and sent after it and after each restart.

``finger_blocks`` gathers the soft symbols. Each unit sends at most one in 16
cycles, so each has a holding register, and one symbol per cycle is written
into the block buffer, ``GROUPS`` EBRs of 512 x 36 (2 in A, 4 in B) holding
two blocks of every user group. A word sits in bank ``{s0[4], g[1]}`` (``s0[4]``
alone in A) at address ``{g[0], k, i}`` for user ``16g + i`` and slot
``s0 + k``, with bits 4:1 of its block number as a tag, so that a word left
from an older block reads as zero. The buffer is cleared after every restart,
once a readout in progress has ended. The open block closes at the first
symbol of its slot 20 or later, and each group is then read out as three
header words and 256 symbols, one word per cycle and two cycles of EBR
latency behind the address, while the next block fills the other half.

=====================  ====  ===========================================================
``finger_bank`` port   dir   meaning
=====================  ====  ===========================================================
``sample_*``           in    first filter's ``finger_valid`` and ``finger_time``, and the
                             eight ``finger_sample`` words, ``clk_core``
``record_*``           io    allocator record stream, ``clk_core``, not ready in reset
``shadow_*``           in    shadow user table and ``LMS_STEP`` from ``core_regs``
``commit_ack``         in    the engines' one-cycle acknowledgements
``block_*``            out   block payload words, ``clk_finger``, to ``soft_*``
``fault``              out   the front's ``sample_gap`` or a unit's ``symbol_lost``
                             rising, a late symbol, or a holding register overwritten
=====================  ====  ===========================================================

SDRAM snapshot
--------------

``sdram_snapshot`` holds the command side on ``clk_core`` and the four
crossings, and ``sdram_engine`` holds everything on ``clk_sdram``. The
command side serializes each sample into six FIFO words and ends a capture
with an end marker word (bit 32 set). The engine writes every data word at
the next address, and at the end marker closes its banks and sends a
``stored`` event back. A readout request carries the start time, the sample
count and the overflow flag, so the engine can build the frame headers
without reading the command side. The events from the engine are
``ready`` (power-up sequence done, sent again after every relink),
``stored``, ``read done`` and ``read cut``. The engine's outputs are
registered and go to ``sdram_io``, which registers them once more in the
I/O cells, so a command reaches the pins two cycles after the decision.

In the shell the controller takes ``sample_strobe`` gated with
``time_loaded``, so it sees exactly the strobes that the core's filters take,
with ``aligned_time`` and ``aligned_sample`` from ``rx_align``. Its SDRAM
ports go to ``sdram_io`` and its readout stream to ``eth_unit``, where it is
source 3 of ``mac_tx`` without a FIFO of its own, because the controller's
readout FIFO is already a packet FIFO on ``clk_sys``. ``snapshot_regs`` turns
the command register writes into the controller's one-cycle command pulses
once ``command_ready`` is high.

The 192-bit sample hold loads on every strobe while no words of a sample are
left to send, whatever the state, so its enable has neither the reset nor the
capture state in it. The capture FIFO registers its full flag from the
pointers as they will be, and so sees space freed by the engine a cycle later
than a combinational flag would, which is one word of its 512. Its write
enable comes from two flags registered beside ``words_left`` and the state,
one for words still to send and one for the end marker, so the marker goes in
a cycle later than the state alone would allow. Its data comes from a one-hot
word select registered beside them, so ``words_left`` is not decoded in front
of the block RAM either.

The engine decides one command per cycle from timer flags. Each SDRAM timing
is a down-counter per bank or per device with a flag that is set while the
counter reads zero, and the unit testbench checks in every cycle that each
flag agrees with its counter.

Finger unit
-----------

``finger_unit`` (``rtl/core/finger_unit.sv`` with ``finger_group.sv``) serves
a quarter of the users in ``clk_finger``: unit ``k`` has users ``8k`` to
``8k + 7`` on all eight antennas in A, or users ``16k`` to ``16k + 15`` on the
four antennas of their sector in B, with ``SLOTS_PER_USER`` finger slots each.
The bank holds four units. The bank's front writes every sampling instant into
a short block-RAM window of each unit and starts a round of 16 cycles for
every two samples. In each
round every despreader group takes one of its 16 fingers and despreads that
finger's newest finished data symbol, all 16 chips on every antenna, in 16
cycles. The finished symbols are weighted and added into each user's sum, and the sum
leaves as a soft symbol a fixed number of slots after the user's delay-0
symbol, once every delay has finished it. The pilot sums feed one adaptation
processor that rotates a new finger's weights and then steps them by
normalized LMS.

=========================  =======  ==================================================
parameter                  default  meaning
=========================  =======  ==================================================
``VARIANT``                0        0 for A, 1 for B
``UNIT``                   0        which quarter of the users, 0 to 3
``SLOTS_PER_USER``         4        finger slots per user, 6 leaves the soft-handover
                                    room of the bank's budget
``ADAPT``                  1        0 keeps each assignment's loaded weights and puts
                                    the finger in the sum at once (test build)
=========================  =======  ==================================================

========================  ====  =====  =====================================================
port                      dir   width  meaning
========================  ====  =====  =====================================================
``window_write``          in    1      the front writes a window word
``window_address``        in    9      ``{c, t mod 128}``
``window_data``           in    128    ``conj(c) f`` of antenna ``a`` in bits
                                       ``16a+15 : 16a``
``round_ready``           in    1      the front knows its chip in the radio frame
``round_start``           in    1      a round starts in this cycle
``round_running``,        in    1, 4   a round runs, and its cycle
``round_position``
``round_now``             in    31     the round's number, ``t / 2`` of its samples
``frame_chip``            in    16     the round's chip in the radio frame
``sums_ready``            out   1      the sum memory has been cleared after the reset
``user_write``            in    1      one-cycle write of a user table entry
``user_index``            in    6      user; other units' users are ignored
``user_code``             in    24     code number ``n``
``user_offset``           in    17     frame offset ``o_u`` modulo 100,000
``record_valid``,         in,   1      assignment records, already in ``clk_finger``
``record_ready``          out
``record``                in    217    ``assign_record_t``; other units' users, slots
                                       from ``SLOTS_PER_USER`` up and action none are
                                       taken and dropped
``lms_step``              in    4      ``LMS_STEP``
``soft_valid``            out   1      one-cycle soft symbol, at most one per round, with
                                       no back-pressure
``soft_user``             out   6      user
``soft_slot``             out   27     slot number ``s``
``soft_i``, ``soft_q``    out   16     ``q[s]``, two's complement
``symbol_lost``           out   1      sticky: a finished symbol met a busy combiner, or a
                                       dropped one was not taken in time
========================  ====  =====  =====================================================

The front sees ``sample_time`` only through the words. It starts on the first
word with an even time ``t0``, reduces ``t0 / 2`` modulo 50,000 bit by bit to
get its chip period in the radio frame, and from then on counts. Round ``r``
starts once sample ``2r + 2`` is in, and the front takes no word more than 15
samples beyond sample ``2r`` of the next round, which keeps every sample that
a turn reads in its window. Words arrive from the FIFO at the sample rate, so rounds follow
each other with at most a few idle cycles between them. After a gap in the
word times the front starts no round until it has taken its count again, in
the same way, from the next even word that comes between rounds. A unit's
code loader hands a user over only three cycles after the new count is
ready, since its target is formed from the count over two cycles.

The sizes follow from the variant and ``SLOTS_PER_USER``:

===========================  ==========  ==========  ==========  ==========
quantity                     A, 4 slots  B, 4 slots  A, 6 slots  B, 6 slots
===========================  ==========  ==========  ==========  ==========
users                        8           16          8           16
finger slots                 32          64          48          96
groups of 16 slots           2           4           3           6
window EBRs per group        5           3           5           3
code ring words              8 x 32      16 x 64     8 x 32      16 x 64
combiner busy                50%         50%         75%         75%
adaptation busy, all active  80%         97%         120%        145%
soft-symbol latency, slots   19          35          19          35
user sums                    8 x 32      16 x 64     8 x 32      16 x 64
===========================  ==========  ==========  ==========  ==========

The adaptation rows of the six-slot builds are over 100%, so those builds keep
only their size and timing meaning until a second adaptation multiplier is
added. The record's slot field names all six slots, and the unit testbench
runs the six-slot unit with fingers 4 and 5 of several users assigned, moved
and released, but with no more fingers active at once than a four-slot unit
has. The allocator still assigns slots 0 to 3 only.

Groups and turns
~~~~~~~~~~~~~~~~

A group holds 16 consecutive finger slots of the unit, slot ``k`` being finger
``k mod SLOTS_PER_USER`` of user ``k div SLOTS_PER_USER``, so group ``g``
serves fingers ``16g`` to ``16g + 15``. Each group has its own copy of the
sample window (``ebr_sdp`` blocks of 512 x 36), because every group reads one
word in every cycle. A word is one sampling instant of the unit's antennas,
16 bits per antenna. The front writes each sample four times, once for each
chip value ``c`` at address ``{c, t mod 128}``, as ``conj(c) f`` in the
``I + Q``, ``I - Q`` form. A negative part is written as its one's
complement, and the group adds the missing one as the carry into its adder,
so a chip costs one add per component and no operand logic. The write takes
four cycles, so the front takes at most one word in four cycles.

In round ``r`` group ``g`` takes its finger ``16g + (r mod 16)`` at position
``g * NA / 2``. Its turn covers the finger's rounds ``r - 15`` to ``r``, and
in them at most one symbol ends at the delay in force at that round. The turn
reads the finger's control word (one block RAM for the unit), works out from
the pending record whether the old or the new delay finishes a symbol there,
reads that symbol's code word from the code ring and then reads its 16
chips, sample ``2(r - k - 15) + (o_u mod 2) + (d mod 2) + 2j`` for chip ``j``,
where ``r - k`` is the round of the symbol's last chip. Antenna pair ``k``
of a group runs in its own block RAM ``k`` cycles behind pair 0, so exactly
one pair of the unit adds its middle chip (chip 7) or its last chip (chip
15) in any cycle of a round. One 8-way multiplexer, the pair bus, takes that
pair's sums straight from the adders, and the middle-chip sums come back
through an 8-cycle delay line in the cycle in which the combiner takes the
last ones, so no finished symbol is held. With six slots the 12 pairs make
24 events a round, and the middle chips have a second bus. A simulation
check ties the bus and the delay line to the combiner's pair. Because every turn of a
finger is exactly 16 rounds after the last one, each symbol of each finger
is despread exactly once, even when a word arrives a cycle early or late.
A symbol is taken by the combiner at most 18 rounds after its last chip.

===================  =====================================================
pipeline step        cycles after the issue
===================  =====================================================
control word read    2
decision and write   4
code ring read       5 and 6
group starts         7
chip addresses       8 to 23
combiner takes it    25
===================  =====================================================

The groups finish ``NA / 2`` cycles apart, which is the combiner's time per
symbol, so each finished symbol finds the combiner free. The rest of the
round leaves free cycles (8 in A and B with four slots, 4 with six).

Each finger's control word holds the current delay, the bank, whether its
first symbol after an assignment has not yet finished, and at most one
pending record (kind, new delay and the low 10 bits of the slot ``n`` at which
it takes effect). With ``R = 16 n + (o_u >> 1) mod 16`` the round of slot
``n``'s delay-0 chip 0, the old delay stops at round ``R + (d >> 1)`` and the
new one starts at ``R + (d' >> 1)``, as in the specification's record rules.
A kept move one half-chip down from an even delay drops the old symbol of
slot ``n - 1``. That symbol goes to the combiner on its own, with zero data
and its pilot edges, in a free cycle of the round before its finger's next
symbol. A record is written into the control word at its finger's turn, so it
must reach the unit at least 16 rounds (32 samples) before the old delay's
last round, and records leave the core about 1,000 samples ahead.

Code engine
~~~~~~~~~~~

Each user's generator state (the x and y registers at an even chip) sits in
distributed RAM and is stepped two chips per cycle in place. The round of a
user's delay-0 chip 0 marks the user, and the engine then generates the
user's next data symbol in eight cycles and writes it into the code ring, one
36-bit word per user and slot: 32 bits of chips, the pilot edges of the
symbol and those of the symbol before it, for a dropped symbol. The ring
keeps 32 slots per user in A and 64 in B, and a turn at the largest delay
reads a word 17 or 33 slots old.

A new user table entry starts the loader, which steps the user's entry from
chip 0 in the cycles that the generation leaves free, at two chips a step,
until it stands at the user's next data-symbol boundary, and then hands it to
the generator. The generation takes at most half of the cycles (B), so a
load takes at most 50,000 cycles (6,250 samples) plus the wait for the
boundary. An entry must be written while the user's fingers are free.

Combiner and user sums
~~~~~~~~~~~~~~~~~~~~~~

The combiner takes each finished symbol in the cycle it leaves its group,
and a dropped symbol in a free cycle. The grant is one-hot, so the group's
number alone selects the 64-bit words of the symbol into the held register. The combiner then spends ``NA / 2`` cycles on it, two antennas
per cycle on two multiplier lanes of four real products each, with the
weights read from block RAM. Each antenna's two products per component are
added in a register stage of their own, and the pair and the finger's sum in
the next. An antenna fits 34 bits, a pair 35 and a finger's output 37.

Each finger has a symbol-rate state word in distributed RAM: assignment
epoch, joined, the bank of the latest weights, the applied bank, whether a
pilot sum is open, and up to two weight switches waiting for their slot. The
word has one read port. In the first cycle of a symbol it serves the
combiner, which reads the word and updates it: a new assignment clears it, a
switch whose slot has come is applied (joining the finger if it came from the
rotation), and the pilot sum is opened at a pilot's first symbol. The new
word is written back in the same cycle, so that each read-modify-write is
whole. In the other cycles the port serves the adaptation's start and
finish, which wait a cycle when the combiner has it. The weight address is
registered, because the applied bank comes from the state read of the symbol's first cycle, and the symbol's
data wait one cycle longer to meet the weights.

The pilot part of each symbol is added into the finger's open pilot sums, or
starts them at a pilot's first symbol, in which case the block RAM's output
reset reads zero. Both antennas of a group share one 80-bit word, so the open
sums take three block RAMs, and the finished sums that the last symbol of a
pilot writes for the adaptation take three more. A joined finger's result is
added into the user's sum for that slot (block RAM, ``USERS x 32`` or ``x 64``
entries of two 40-bit components).

User ``u`` is sent once every 16 rounds, in rounds ``2u mod 16`` in A and
``u`` in B, with slot ``((r - (o_u >> 1) mod 16) >> 4) - LATENCY``, where
``LATENCY`` is ``ND / 32 + 3`` slots (19 in A, 35 in B). By then the last chip
of that slot at the largest delay is at least 33 rounds old, which covers the
16 rounds a symbol can wait for the combiner and the pipeline. The send reads
the sum, rounds and saturates it, and clears the entry. The sum memory's read
is registered once more in the fabric, so a write made two cycles before an
add is missing from the add's read. A dropped symbol adds nothing, and a send
never meets an add on its entry. With four slots a user's fingers sit in one
group, which finishes one symbol a round, so two adds to one entry are at
least 16 cycles apart. With six slots a user can have fingers in two groups,
and its adds are then only ``NA / 2`` cycles apart, so that write is
forwarded by address where a symbol takes two cycles (B with six slots). A
simulation check stops on an add that reads an entry written two cycles
before without the forward.

Adaptation
~~~~~~~~~~

When the combiner takes the last symbol of a pilot whose first symbol came
after the assignment, it stores the finished pilot sums and queues the finger.
One job at a time runs on one 19 x 18-bit multiplier, built from two partial
products split at bit 17 of the first operand. Every pass of a job forms
``u v`` and then ``v_re^2 + v_im^2`` from two operand pairs held in
registers:

===========  ===============  ==========  ===================
pass         u                v           result
===========  ===============  ==========  ===================
pilot        ``conj(w_a)``    ``p_a``     ``G`` and ``E``
magnitude                     ``G``       ``|G|^2``
rotation     ``c``            ``w_a``     ``w_a c``
LMS          ``conj(e)``      ``p_a``     ``p_a conj(e)``
===========  ===============  ==========  ===================

The 19-bit values (``-w_im``, ``c`` and ``e``) are all in ``u``, and ``v``
holds a pilot sum, a weight or ``G``, which fit 18 bits. Each multiplier
operand selects among five registers in a fixed order of steps, with
``-u_im`` kept in a register of its own. A weight goes from the block RAM
straight into ``u`` and is turned into ``conj(w)`` in the next cycle, and the
update pass's ``u`` gets its ``-u_im`` once after the solve. The pilot pass issues six
products per antenna, one per cycle, with the next antenna's weight and sum
read while the products of this one go out. The first job of an assignment
leaves ``E`` out and puts ``|G|^2`` in its place. The three sums (``G`` or the
new weight's parts, and ``E``) are 38 bits, which holds every value of the
model, and each is cleared through its flip-flops' reset once it has been
read. ``G`` and every new weight are rounded on one shifter, which forms
``t = 2x >>> N`` and then ``(2w + 1 + t) >>> 1``, that is ``w + rnd(x, N)``,
with ``t`` clamped to 23 bits so that saturation still comes out right. The
shift by whole bytes is registered and the rest follows in the next cycle,
the I part of a weight one cycle ahead of its Q part. Each new weight is
written two cycles after its antenna's last product into the bank that is
not the latest, in both weight copies. A job takes about ``10 NA + 22``
cycles, 102 in A and 62 in B. It reads its finger's state in its second
cycle, from the registered finger number rather than through the job queue,
which keeps the queue's read off the state's path. The job then records a switch to that bank at
the pilot's last slot plus 17 and makes it the latest. A job whose finger has
been reassigned since it was queued is dropped.

The combiner's weight copy (two banks, a pair of antennas per word) and the
adaptation's copy (the newest adapted weights and the assignment's loaded
weights, one antenna per word) are separate block RAMs so that each has its
own read port. Without ``ADAPT`` the record processor writes the loaded
weights into the combiner's copy, in the bank that the slot's control gives
the new assignment.

Checkers in simulation
----------------------

Two checkers bind themselves into the back half of every engine in simulation
and are left out of synthesis. ``grid_bank_check`` (``rtl/core/grid_bank_check.sv``)
works from each pair's delay and beam alone. It flags a pair at an odd delay
(both cells of a cycle would then not sit on an even and an odd bank), a cell
read while its previous update is in flight, a detector access to a page with
updates in flight, and a clear on a page in the same cycle as an update to it.
``xbar_pass_check`` (``rtl/core/xbar_pass_check.sv``) flags a pass that waits
more than ``PASS_START_LIMIT`` cycles after its ``pass_valid``, a strobe while
the previous pass still waits, a pass whose ``version_parity`` differs from
that of its grid's first pass, a weight read from the other table during a
pass, and a steering copy into the table of a pass being read.
