Searcher interface
==================

The searcher is seen through its pins, its register map and the Ethernet
frames it sends and accepts. This document gives all three as the host, the
board and the testbench see them, and states the outcome wherever two
requests can meet on one address or resource. The rules behind the outcomes
are in ``specification.rst``.

Pins
----

Pins, banks and I/O standards are fixed in ``constraints/stps.lpf``, which
``constraints/check_pins.py`` checks against the device database and the
ports of ``stps_top`` (``make pins``). The bank plan is explained in
``pins.rst``. LVDS inputs are true differential pairs with the on-chip 100 ohm
termination (``DIFFRESISTOR=100``), and each port names the true pin of its
pair. Banks 0 and 1 run at 3.3 V, and banks 2, 3, 6 and 7 at 2.5 V.

=====================  ===  =====  ====================  ====  ========  ===========================================
port                   dir  width  pins                  bank  standard  function
=====================  ===  =====  ====================  ====  ========  ===========================================
``ref_clk_10m``        in   1      A6                    0     LVCMOS33  10 MHz station reference, PLL input
``board_reset_n``      in   1      N18                   3     LVCMOS25  board reset, active low
``lvds0_clk_p``        in   1      G3                    7     LVDS      group 0 forwarded clock, 120 MHz
``lvds0_frame_p``      in   1      H4                    7     LVDS      group 0 frame lane
``lvds0_data_p``       in   4      C1 A2 F4 E4           7     LVDS      group 0 data lanes, antennas 0 to 3
``lvds1_clk_p``        in   1      J19                   2     LVDS      group 1 forwarded clock, 120 MHz
``lvds1_frame_p``      in   1      G19                   2     LVDS      group 1 frame lane
``lvds1_data_p``       in   4      E20 C20 K16 H18       2     LVDS      group 1 data lanes, antennas 4 to 7
``rgmii_rxc``          in   1      G2                    6     LVCMOS25  PHY receive clock, 125 MHz
``rgmii_rx_ctl``       in   1      H2                    6     LVCMOS25  receive control
``rgmii_rxd``          in   4      G1 J4 J5 J3           6     LVCMOS25  receive data
``rgmii_txc``          out  1      K3                    6     LVCMOS25  transmit clock, 125 MHz
``rgmii_tx_ctl``       out  1      K2                    6     LVCMOS25  transmit control
``rgmii_txd``          out  4      J1 H1 K1 K4           6     LVCMOS25  transmit data
``mdc``                out  1      L4                    6     LVCMOS25  management clock, held low
``mdio``               io   1      L5                    6     LVCMOS25  management data, released
``phy_reset_n``        out  1      M4                    6     LVCMOS25  PHY reset, active low
``sdram_clk``          out  1      C17                   1     LVCMOS33  SDRAM clock, 100 MHz
``sdram_cke``          out  1      A17                   1     LVCMOS33  clock enable
``sdram_cs_n``         out  1      B18                   1     LVCMOS33  chip select
``sdram_ras_n``        out  1      A18                   1     LVCMOS33  row strobe
``sdram_cas_n``        out  1      B19                   1     LVCMOS33  column strobe
``sdram_we_n``         out  1      A19                   1     LVCMOS33  write enable
``sdram_ba``           out  2      E15 A16               1     LVCMOS33  bank address
``sdram_addr``         out  13     A13 to D15            1     LVCMOS33  address
``sdram_dqm``          out  4      B16 C16 D16 B17       1     LVCMOS33  byte masks
``sdram_dq``           io   32     E6 to A12             0, 1  LVCMOS33  data, bits 0 to 24 in bank 0
``status_led``         out  4      P17 N17 R16 R17       3     LVCMOS25  status LEDs, below
=====================  ===  =====  ====================  ====  ========  ===========================================

Bus pins are listed lowest bit first, and the pins of ``sdram_addr`` and
``sdram_dq`` are given bit by bit in ``pins.rst``. The forwarded clocks and
``rgmii_rxc`` sit on PCLK pins of their banks. The SDRAM takes 57 pins, and
RGMII with MDIO takes 14.

The PHY is strapped for RGMII with its own clock delays, so ``rgmii_rxc``
arrives centred on the data and ``rgmii_txc`` leaves in phase with it. The
PHY needs no management, so ``mdc`` stays low and ``mdio`` is released.
``phy_reset_n`` is held low for 10 ms after power-on only, and no later reset
drops the link. The SDRAM pins are driven by the snapshot controller below.
While ``rst_sdram`` is asserted they are held idle (CKE low, CS_n high, DQ
released) and ``sdram_clk`` runs, and after each release the controller
waits 200 us with CKE high before it initializes the device.

Status LEDs
~~~~~~~~~~~

===  =============================================================================
LED  lit when
===  =============================================================================
0    group 0 joined, its samples passing the alignment check
1    group 1 joined
2    a good frame for the device arrived in the last 0.27 s (link activity)
3    fault, meaning a PLL unlocked or a group not joined
===  =============================================================================

Antenna group lanes
-------------------

These formats are our assumption about the front end. Each group forwards a
120 MHz clock and sends one antenna per data lane and a frame word on its
frame lane, all DDR at 240 Mb/s. A 24-bit word takes 12 periods of the
group clock, two bits per period, most significant bit first, and of the two
bits of one period the one launched with the rising edge comes first. The
receiver finds the delay tap and the word boundary itself, so no lane skew or
launch phase is assumed beyond an eye that some tap can centre.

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

Data lane ``k`` of group 0 carries antenna ``k``, and data lane ``k`` of group
1 carries antenna ``4 + k``. Both groups stamp the same sampling instant with
the same frame number and index. For example the frame word of frame 5,
index 99,999 is ``0xAB869F``.

Ethernet frames
---------------

Each frame is Ethernet II with EtherType 0x88B5 and a 32-bit FCS, the CRC-32
of IEEE 802.3 sent least significant byte first. Payload fields are
big-endian, and the first payload byte is the frame type.

The device accepts a frame when all of these hold, and drops it whole
otherwise:

* its destination is ``DEV_MAC`` or the broadcast address
* its EtherType is 0x88B5
* its FCS is good and RX_ER was never asserted during it
* it is 64 to 1,522 bytes long, FCS included
* the request FIFO had room for all of it (512 words, 42 requests)

The device sends its frames to ``HOST_MAC`` from ``DEV_MAC``, with seven
0x55 bytes and the SFD before it, zero padding up to 46 payload bytes, and a
gap of at least 12 bytes after it. Both addresses are taken when the frame
starts. A frame whose source FIFO is flushed by a reset while it is being sent
is cut short with a wrong FCS, so the host drops it.

=====  =====================================  ===========================
type   frame                                  direction
=====  =====================================  ===========================
0x01   register request                       host to device
0x81   register response                      device to host
0x10   peak report                            device to host
0x11   grid dump                              device to host
0x20   soft-symbol block                      device to host
0x30   snapshot data                          device to host
=====  =====================================  ===========================

PAUSE
~~~~~

The device honours IEEE 802.3 PAUSE frames (destination 01:80:C2:00:00:01 or
``DEV_MAC``, EtherType 0x8808, opcode 1, good FCS). It finishes the frame it
is sending and then starts no frame until quanta x 512 ns have passed since
the PAUSE frame was checked, a few cycles after its last byte. A new PAUSE
frame restarts the count with its quanta, and quanta 0 ends a pause at
once. Measured from the end of the PAUSE frame, a frame may still start
within 12 us, the longest device frame plus the crossing, and none starts
after that until the quanta have run out.

Register request and response
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request payload has 12 bytes and is padded to 46, and the response payload
has 16 bytes and is padded to 46.

==========  =====  ======================================================
offset      bytes  request field
==========  =====  ======================================================
0           1      type 0x01
1           1      op: 0 read, 1 write
2           2      sequence number
4           2      epoch
6           2      register address (32-bit word address)
8           4      write data
==========  =====  ======================================================

==========  =====  ======================================================
offset      bytes  response field
==========  =====  ======================================================
0           1      type 0x81
1           1      status (below)
2           2      sequence number of the request, or the next expected
                   number for status 1
4           2      epoch of execution, or the current epoch for status 1
6           2      register address
8           4      read data, or engine 0's boundary time for ``COMMIT``
12          4      auxiliary data, engine 1's boundary time for ``COMMIT``
==========  =====  ======================================================

======  ===========================================================
status  meaning
======  ===========================================================
0       executed
1       wrong epoch or unexpected sequence number, not executed
2       target domain in reset, not executed
3       no register at that address, not executed
4       write to a read-only register, not executed
5       shadow write or ``COMMIT`` while a commit is pending, not executed
6       ``ACCUM_COUNT`` below its smallest legal count, not executed
======  ===========================================================

Where more than one refusal applies, the lowest status is given. The data and
auxiliary fields of a write's response carry nothing defined, except for
``COMMIT``. The replay rules (when a request runs, is answered from
the stored response, or gets status 1) are in the specification.

Peak report
~~~~~~~~~~~

One report of 124 bytes is sent for each finished grid.

======  =====  ==========================================================
offset  bytes  field
======  =====  ==========================================================
0       1      type 0x10
1       1      variant: 0 A, 1 B
2       1      engine
3       1      user
4       2      grid count of this user, from 0 after each core reset
6       2      flags: bit 0 marked, bit 1 dump follows
8       2      table version of the grid
10      1      accumulated symbols ``N``
11      1      pilot symbol index ``k`` of the first job
12      4      delay-0 sample ``T`` of the first job, in aligned time
16      4      floor ``F``
20      4      threshold ``TH``
24      1      number of accepted peaks
25      3      zero
28      64     eight peaks of 8 bytes in acceptance order: delay (2),
               beam (1), zero (1), power (4), unused entries zero
92      32     four finger slots of 8 bytes: action (1), beam (1), delay
               (2), effect time (4)
======  =====  ==========================================================

The slot action is 0 none, 1 kept, 2 assigned or 3 released, and the entries
are filled as the specification's allocator table gives.

Grid dump
~~~~~~~~~

A dump sends one grid as 32 payloads of 256 cells, each 1,032 bytes. A cut
dump ends early as the specification describes.

======  =====  ==========================================================
offset  bytes  field
======  =====  ==========================================================
0       1      type 0x11
1       1      variant
2       1      engine
3       1      user
4       2      grid count, the same as in the grid's report
6       2      first cell index (0, 256, ... 7,936)
8       1024   256 cells of 32 bits in linear order ``d*NB + b``
======  =====  ==========================================================

Soft-symbol block
~~~~~~~~~~~~~~~~~

Soft symbols leave in blocks of 16 consecutive data-symbol slots for 16
consecutive users. Users 0 to 15 form one block group, 16 to 31 the next, and
so on, so A sends two blocks per 16 slots and B four. Every group is sent for
every 16 slots, and a user without an active finger contributes zeros.

======  =====  ===========================================================
offset  bytes  field
======  =====  ===========================================================
0       1      type 0x20
1       1      variant: 0 A, 1 B
2       1      first user of the block (0, 16, 32 or 48)
3       1      users in the block, 16
4       1      slots in the block, 16
5       1      zero
6       2      block count of this user group, from 0 after each reset of
               the finger domain
8       4      first slot ``s0``, a multiple of 16, in bits 26:0
12      1024   symbols slot by slot, and within a slot user by user, each
               as I (2 bytes) then Q (2 bytes), two's complement
======  =====  ===========================================================

The symbol of user ``u0 + i`` in slot ``s0 + k`` is at offset
``12 + 64k + 4i``. Slots are numbered as in the specification's finger
section, modulo 2^27, and the next block of a group normally has ``s0 + 16``
and the next block count. All groups of one ``s0`` carry the same block
count and leave one after another, group 0 first.

The blocks go out only while bit 0 of ``SOFT_ENABLE`` is set. The bit is
clear after every ``clk_sys`` reset, so that the stream never goes to a
``HOST_MAC`` that the host has not set. While it is clear, each block is
discarded as it would enter the transmitter's FIFO, and its block count is
used up all the same. The host therefore sees the first block after setting
the bit with whatever count the finger bank has reached.

A block is lost in two other ways, and each also uses up its count, so the
host finds every lost block as a gap in the block count of its group.

* A block that finds too little room in the transmitter's soft-symbol FIFO
  (2,048 words, seven blocks) is dropped whole and sets ``STICKY`` bit 9.
  This happens only when the link is held back, by PAUSE frames for longer
  than about 50 us in B or 150 us in A (``budgets.rst``).
* A block that is in the FIFO, or on the wire, when the finger domain or
  ``clk_sys`` is reset is lost, and a block cut on the wire is sent with a
  bad FCS.

When the finger bank restarts, which follows every reset of the finger domain
or of the core, it sends no blocks until the first soft symbol comes out
again, after the first commit with an active user. The first block after the
restart is the one that holds that symbol, and every entry that no soft
symbol reached carries zeros. After a finger reset its block count is 0.
After a core reset the count goes on, and ``s0`` jumps with the new
``sample_time``. The slot numbers also follow the jump of the sample times at
a ``RETIME`` or a ``LATENCY`` write, and the specification gives what each
does to the symbols.

Snapshot data
~~~~~~~~~~~~~

A readout sends the stored capture in frames of up to 256 data words, each
after a three-word header. The header repeats the start time and the sample
count, and the frame number gives the position of the frame's first word in
the capture.

======  =====  ==========================================================
offset  bytes  field
======  =====  ==========================================================
0       1      type 0x30
1       1      flags: bit 0 set when the capture ended on an overflow
2       2      frame number within the readout, from 0
4       4      start time, the ``aligned_time`` of the first sample
8       4      number of samples ``S`` in the capture
12      4n     ``n`` data words, 256 in every frame but the last
======  =====  ==========================================================

A capture of ``S`` samples holds ``6S`` words, and frame ``f`` carries words
``256f`` to ``256f + n - 1``. Each sample is the 192-bit ``aligned_sample``
of one strobe, with antenna ``a`` in bits ``24a+23:24a`` and I in the upper
12 bits of each antenna. Word ``6s + k`` holds bits ``32k+31:32k`` of sample
``s``, which was taken at ``aligned_time`` start time plus ``s``. Word 0 thus
holds all of antenna 0 in bits 23:0 and the low byte of antenna 1 in bits
31:24. A capture of 100 samples, for example, is read out as three frames of
256, 256 and 88 data words.

SDRAM snapshot controller
-------------------------

``sdram_snapshot`` stores a capture of the aligned samples in the SDRAM and
reads it back as the payload stream above. It sits in the shell, and the
host reaches its command and status ports through the ``SNAPSHOT_*``
registers of the register map. Every command and status port is on
``clk_core``, the SDRAM side on ``clk_sdram`` and the readout stream on
``clk_sys``, where it is the transmitter's fourth source.

Commands and status
~~~~~~~~~~~~~~~~~~~

A command is a one-cycle pulse that is taken only in a cycle with
``command_ready`` high. ``command_ready`` is low while either ``clk_sdram``
or ``clk_core`` is in reset and until the crossings have linked again, which
takes about 8 ``clk_core`` cycles after the later release. A command register
write that finds it low waits up to 32 ``clk_core`` cycles for it and is
otherwise answered with status 2.

=======================  ====  =====  =================================================================
port                     dir   width  meaning
=======================  ====  =====  =================================================================
``capture_start``        in    1      start a capture at the next sample strobe
``capture_samples``      in    22     samples to capture, taken with ``capture_start``, 0 or more than
                                      2,796,202 meaning 2,796,202 (the whole device)
``capture_stop``         in    1      end the capture after the sample in hand, or cancel one not begun
``readout_start``        in    1      read the stored capture out
``command_ready``        out   1      commands are taken
``snapshot_ready``       out   1      the SDRAM has finished its power-up sequence
``snapshot_busy``        out   1      a capture or readout is running or waiting
``snapshot_capturing``   out   1      a capture is running, from its start until its last word is in
                                      the SDRAM
``snapshot_reading``     out   1      a readout is running, until its last frame is in the readout FIFO
``snapshot_stored``      out   1      the SDRAM holds a finished capture
``snapshot_overflow``    out   1      the last capture ended early because a sample was lost
``snapshot_cut``         out   1      the last capture or readout was cut by a reset
``snapshot_start_time``  out   32     ``aligned_time`` of the first sample of the last capture
``snapshot_samples``     out   22     samples in the last capture
=======================  ====  =====  =================================================================

Samples and readout
~~~~~~~~~~~~~~~~~~~

======================  ====  =====  =========  ================================================
port                    dir   width  clock      meaning
======================  ====  =====  =========  ================================================
``sample_strobe``       in    1      core       one cycle in every 12, only with ``time_loaded``
``aligned_time``        in    32     core       time of the sample, valid with the strobe
``aligned_sample``      in    192    core       eight antennas of 24 bits, valid with the strobe
``readout_valid``       out   1      sys        a payload word is offered
``readout_data``        out   32     sys        payload word, byte 0 in bits 31:24
``readout_last``        out   1      sys        last word of a frame's payload
``readout_ready``       in    1      sys        the word is taken
======================  ====  =====  =========  ================================================

The readout stream leaves a packet FIFO of 512 words that shows a frame only
once all of it is in, so the transmitter can send it without a gap. The
SDRAM side connects to ``sdram_io`` port by port (``cke``, ``cs_n``,
``ras_n``, ``cas_n``, ``we_n``, ``ba``, ``addr``, ``dqm``, ``dq_out``,
``dq_drive`` and ``dq_in``).

SDRAM device timing
~~~~~~~~~~~~~~~~~~~

The controller is set up for a common 16M x 32 SDR SDRAM at 100 MHz with 4
banks of 8,192 rows and 512 columns. The figures below are our assumptions
for such a part, not taken from a chosen device, and each is a parameter of
``sdram_snapshot``. The behavioral model that the unit and top-level
testbenches share checks the nanosecond figures.

=======================================  ===========  ==========  ===================
quantity                                 assumed      controller  parameter
=======================================  ===========  ==========  ===================
activate to read or write, tRCD          20 ns        2 cycles    ``T_RCD``
precharge to activate, tRP               20 ns        2 cycles    ``T_RP``
activate to precharge, tRAS              45 ns        5 cycles    ``T_RAS``
activate to activate in a bank, tRC      67.5 ns      7 cycles    ``T_RC``
activate to activate across banks, tRRD  15 ns        2 cycles    ``T_RRD``
write recovery, tWR                      15 ns        2 cycles    ``T_WR``
CAS latency                              3 clocks     3           ``CAS_LATENCY``
refresh interval, tREFI                  7.8 us       7.5 us      ``REFRESH_CYCLES``
refresh cycle, tRFC                      70 ns        7 cycles    ``T_RFC``
mode register set to command, tMRD       2 clocks     2 cycles    ``T_MRD``
power-up wait with CKE high              200 us       20,000      ``POWER_UP_CYCLES``
row open at most, tRAS maximum           100 us       7.6 us
read data access, tAC at CL 3            6 ns
read data hold, tOH                      2.5 ns
=======================================  ===========  ==========  ===================

After the power-up wait the controller sends PRECHARGE ALL, two AUTO
REFRESH commands and the mode register (burst length 1, sequential, CAS
latency 3). A row is never open longer than one refresh interval, because
every refresh closes all banks first.

The word of a READ decided in ``clk_sdram`` cycle ``c`` is taken from the
input register of ``dq_in`` in cycle ``c + 7`` (``READ_LATENCY``). The
command spends two cycles in the controller's and the I/O cell's registers,
the device answers CL = 3 clocks and tAC later on its own clock, which runs
5 ns behind ``clk_sdram``, and the input register takes the word on the
following edge. With tAC = 6 ns and tOH = 2.5 ns the word is valid at that
edge when the clock's way out to the device and the data's way back add more
than 2.5 ns and less than 9 ns, and we assume 3 to 8 ns. Both testbenches
use 2 ns out and 1.5 ns back (``CLOCK_FLIGHT`` and ``DATA_FLIGHT`` of
``tb_sdram``, and the same figures in ``tb_top``). Run by hand with other
flight times, the unit bench's ``short`` test passed with round trips of 3,
3.5, 7 and 8.5 ns and failed with 2 and 9.5 ns. This is an assumption about
the board and has not been checked against routed delays.

Register map
------------

Addresses are 32-bit word addresses. Bits outside a register's field are
ignored on write and read as zero. The endpoint forwards all addresses to
the register bus. The system registers on ``clk_sys`` answer 0x0000 to 0x0004,
0x0008 to 0x000B and 0x000D. All other addresses cross to ``clk_core``, where the
shell's snapshot registers answer 0x0030 to 0x0037 and the core registers the
rest. An address that none of them decodes is answered with status 3, and a
register on ``clk_core`` is answered with status 2 while the core is in reset.

The mode column uses RO (read only), RW, WO (write only), W1C (write one to
clear) and SH (shadowed, read back from the shadow and applied by
``COMMIT``). A write to an RO register changes nothing and is answered with
status 4, and a read of a WO register returns 0. Each register returns to its
default when its domain (sys or core) is reset, with the exception for the
steering table that the specification gives.

=============  =====================  ====  ======  ===========  ==============================================
address        name                   mode  domain  default      function
=============  =====================  ====  ======  ===========  ==============================================
0x0000         ``ID``                 RO    sys     0x53545053
0x0001         ``VARIANT``            RO    sys                  bits 7:0 variant (0 A, 1 B), bits 15:8
                                                                 revision (1)
0x0002         ``STATUS``             RO    sys                  bits below
0x0003         ``STICKY``             W1C   sys     0            bits below
0x0004         ``RESET``              WO    sys                  one bit per reset domain, below
0x0005         ``SAMPLE_TIME``        RO    core                 ``sample_time`` when the read ran
0x0006         ``LATENCY``            RW    core    16           ``L`` in bits 5:0, legal range 4 to 40
0x0007         ``RETIME``             WO    core                 any write loads ``sample_time`` again
0x0008         ``HOST_MAC`` high      RW    sys     0x0200       bits 47:32 of ``HOST_MAC`` in bits 15:0
0x0009         ``HOST_MAC`` low       RW    sys     0x00000001   bits 31:0 of ``HOST_MAC``
0x000A         ``DEV_MAC`` high       RW    sys     0x0200       bits 47:32 of ``DEV_MAC`` in bits 15:0
0x000B         ``DEV_MAC`` low        RW    sys     0x00535053   bits 31:0 of ``DEV_MAC``
0x000C         ``FILTER_SHIFT``       RW    core    16           chip filter shift ``S`` in bits 4:0
0x000D         ``SOFT_ENABLE``        RW    sys     0            bit 0 sends the soft-symbol blocks
0x0010         ``COMMIT``             WO    core                 apply the shadow at each engine's next user
                                                                 boundary
0x0011         ``TABLE_VERSION``      RO    core    0            bits 15:0 engine 0, bits 31:16 engine 1
0x0012         ``DUMP_REQUEST``       RW    core    0            bit 8 request, bits 5:0 user, bit 8 clears
                                                                 when the dump starts
0x0020         ``ACCUM_COUNT``        SH    core    20           ``N`` in bits 7:0, 3 to 255
0x0021         ``THRESHOLD``          SH    core    40           bits 7:0, in sixteenths of the floor
0x0022         ``LMS_STEP``           SH    core    4            bits 3:0, finger LMS step
0x0030         ``SNAPSHOT_CAPTURE``   WO    core                 start a capture of bits 21:0 samples, 0 for
                                                                 the whole device
0x0031         ``SNAPSHOT_STOP``      WO    core                 end the running capture, or cancel a
                                                                 waiting one
0x0032         ``SNAPSHOT_READOUT``   WO    core                 read the stored capture out
0x0033         ``SNAPSHOT_STATUS``    RO    core                 bits below
0x0034         ``SNAPSHOT_START``     RO    core    0            ``aligned_time`` of the first sample of the last
                                                                 capture
0x0035         ``SNAPSHOT_SAMPLES``   RO    core    0            samples in the last capture, bits 21:0
0x0100-0x01FF  ``USER[u]``            SH    core    0            three words per user, below
0x0400-0x04FF  ``STEER[e][b][a]``     SH    core    0            steering weight, below
=============  =====================  ====  ======  ===========  ==============================================

``DEV_MAC`` is 02:00:00:53:50:53 and ``HOST_MAC`` 02:00:00:00:00:01 by
default. The response to a ``DEV_MAC`` write already carries the new address
as its source. The receive filter takes the new address a few cycles after the
write, so a frame arriving in that time may still be judged by the old one.

``USER[u]`` sits at ``0x100 + 4u``. Word 0 holds the active flag in bit 0,
word 1 the 24-bit code number, and word 2 the frame offset ``o_u`` in samples
(17 bits, below 100,000). Word 3, and any user at or above the variant's
user count, is answered with status 3.

``STEER[e][b][a]`` sits at ``0x400 + 128e + 8b + a``. It holds the weight's
real part in bits 9:0 and its imaginary part in bits 25:16, each 10-bit two's
complement. B uses beams 0 to 7 and antennas 0 to 3 of each engine's table,
antenna ``a`` of engine ``e`` being array antenna ``4e + a``, and the other
steering words of B are stored and read back, and no beam uses them. In A the two engines' tables are written
separately, even when they hold the same weights.

A write to ``ACCUM_COUNT`` whose bits 7:0 are below 3 (``ACCUM_COUNT_MIN``)
is answered with status 6 and leaves the shadow unchanged. For example a write
of 2 or of 0x100 is refused, and a later read still returns the previous count.

The ``SNAPSHOT_*`` registers map one to one onto the controller's ports in
the SDRAM controller section. A write to one of the three command registers
is answered once the command has been given to the controller, whether or not
the controller acts on it, because a command that meets a running capture or
readout follows the rules of "Snapshot capture against readout" below. The
data of ``SNAPSHOT_STOP`` and ``SNAPSHOT_READOUT`` is ignored. A capture of
300 samples, for example, is ``SNAPSHOT_CAPTURE`` = 300, then a poll of
``SNAPSHOT_STATUS`` until bit 4 is set and bit 2 clear, then
``SNAPSHOT_READOUT``, which sends eight frames of type 0x30.

==========================  ==========================================================
``SNAPSHOT_STATUS`` bit     meaning
==========================  ==========================================================
0                           ``snapshot_ready``, the SDRAM power-up sequence has ended
1                           ``snapshot_busy``, a capture or readout runs or waits
2                           ``snapshot_capturing``
3                           ``snapshot_reading``
4                           ``snapshot_stored``
5                           ``snapshot_overflow``
6                           ``snapshot_cut``
7                           ``command_ready``
==========================  ==========================================================

``LATENCY`` and ``FILTER_SHIFT`` act from the next sample strobe. Both move or
rescale the samples under a running grid, so they are meant to be written only
while no user is active.

==================  ==========================================================
``STATUS`` bit      meaning
==================  ==========================================================
0, 1                group 0, 1 locked (word lock held and clock present)
2, 3                group 0, 1 clock present
4, 5                PLL A, PLL B locked
6                   ``sample_time`` valid
==================  ==========================================================

==================  ==========================================================
``STICKY`` bit      set by
==================  ==========================================================
0, 1                clock loss of group 0, 1
2, 3                frame loss of group 0, 1 (four bad frame words in a row)
4, 5                slip of group 0, 1 (a failed check while joined, or no
                    pass within 64 strobes of joining)
6                   PLL A losing lock
7                   a peak report dropped because its FIFO was full
8                   a grid dump cut short
9                   a soft-symbol block dropped because its FIFO was full
10                  a finger unit missed a sample or a finished symbol
==================  ==========================================================

``STATUS`` bits pass through a two-flop synchronizer, so a read shows them a
few cycles late. A ``STICKY`` bit that is set in the same cycle as a write
clears it stays set.

==================  ===============  ==================================================
``RESET`` bit       domain           note
==================  ===============  ==================================================
0, 1                ``rst_rx0/1``    group 0, 1 receiver
2                   ``rst_core``     core, core registers and shadow
3                   ``rst_finger``   finger domain
4                   ``rst_sdram``    SDRAM controller
5                   ``rst_sys``      endpoint, system registers and transmitter,
                                     applied after the write's response is sent
6                   ``rst_eth_rx``   Ethernet receive path
==================  ===============  ==================================================

Where requests meet
-------------------

This section gives, for each place where two requests or streams can meet on
one address or resource, what is seen at the ports and registers.

Frames on the link
~~~~~~~~~~~~~~~~~~

Register responses, peak reports, grid dumps, snapshot frames and soft-symbol
blocks leave through one transmitter, one frame at a time. Each stream has a
FIFO that shows a frame only once all of it is in. Soft-symbol blocks are the
real-time stream and go first: when a transmitted frame ends and a block is
ready, the block is sent next. Otherwise the transmitter picks among the other
four round robin, in the order response, report, dump, snapshot after the
source that last sent, and a block never moves that order on. A frame on the
wire is never cut for a block, so a block waits at most one frame of another
stream (8.6 us behind a dump or snapshot frame). Without blocks a long
snapshot readout delays a register response by at most three frames (about
25 us). In B the blocks take two thirds of the link, so that wait grows to
about 75 us, and after a pause the blocks that gathered meanwhile (at most
seven, 60 us) go out before it.

PAUSE holds every stream alike. The order between streams is free, and within
one stream it is fixed: responses in request order, the reports of one engine
in grid order, the payloads of one dump in cell order, the frames of one
readout in frame order, and the blocks of one user group in slot order. The
reports of the two engines leave in the order their grids finished, engine 0
first when both finished in the same cycle. A report that finds its FIFO
full is dropped whole and sets ``STICKY`` bit 7. The reports after it keep
their order, and the dropped grid shows as a gap in the user's grid count. A
dump is never dropped, and it holds the detector's dump unit until its last
frame is in its FIFO. Soft-symbol blocks are dropped as the block section
above gives.

Two engines on one sample buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each antenna's sample buffer has one write port and one read port whose cycles
alternate between two read streams. In A stream 0 belongs to engine 0 and
stream 1 to engine 1, and in B both streams belong to the antenna's sector
engine. The streams are fixed by the cycle, so the engines never wait for each
other and neither sees the other's reads. A read never meets the word being
written, because a job's reads stay at least 460 samples behind the
writer (``budgets.rst``). Nothing of this is visible at the ports beyond the
grids being exact.

Engines and the detector on a grid page
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An engine fills one of its two pages while the detector reads the other, and a
page is either being filled or waiting for the detector, never both. The
detector takes announced grids one at a time, in announcement order, engine 0
first on a tie. A page is released only after the detector's second read and
any dump have finished with it. A grid is taken as soon as the detector is
free, also while a dump still holds the other page of its engine, so a dump
never delays a report. From the start of a grid's last job, once it
has found its next user and while both of its pages are held, an engine asks
for the other page back, and the detector cuts a dump on that page as the
specification describes and sets ``STICKY`` bit 8. An engine that goes idle
after a grid asks for nothing, so a dump running then arrives whole. If a page is still held at the next grid's first job, the
engine skips that job, and the report shows the later first symbol index and
``T``.

Dump requests
~~~~~~~~~~~~~

``DUMP_REQUEST`` applies to the first grid of its user that is announced after
the write has executed. A second write before that replaces the user. If the
dump unit is still busy with an earlier dump when the grid is announced, the
grid is reported without a dump (flag bit 1 clear) and the request waits for
the user's next grid. Bit 8 reads as one until the dump starts.

Register writes against commits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A commit is pending from the ``COMMIT`` request until both engines have
switched and each has finished copying its steering shadow into its new bank,
which takes 131 core cycles after its switch. The ``COMMIT`` response is sent
only then. While a commit is pending the core registers refuse every shadow
write (the SH registers of the map) and a second ``COMMIT`` with status 5, and
nothing of the refused write is kept. Reads and writes of the other
registers run as usual.

The endpoint handles one request at a time, so requests that the host sends
behind a ``COMMIT`` wait in the receive FIFO and run after its response. A
shadow write answered before the ``COMMIT`` request is therefore in the new
table of both engines, and a shadow write sent after the ``COMMIT`` request is
in neither, even if it leaves the host before the response arrives. It waits
for the next commit. ``TABLE_VERSION`` read after the response shows both
engines stepped. Status 5 is never seen on the link, and it guards the core
register bus itself.

A core reset while a ``COMMIT`` is open answers it with status 2, and the core
comes back with both table versions at 0 and no active user.

Register requests against resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request to a core register while the core is in reset, or before the
crossing has linked again after it, waits up to 32 ``clk_sys`` cycles and is
otherwise answered with status 2 and not executed. A request in the first
cycle after the core's release waits for the link and is executed. A core
reset while a request is outstanding answers it with status 2 at once, and
the reset undoes any effect the request had. A ``clk_sys`` reset keeps the
endpoint's next number and stored response and steps its epoch, as the
specification's replay rules give. The host may see requests unanswered, or
answered with status 2, only within 20 us of a board reset or a ``RESET``
write, or while the previous request is still in hand.

Group resets and RETIME against running grids
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A group reset or relock blanks the group's antennas within one strobe. Once
the group has locked again and two strobes have passed, it passes samples from
the first strobe at which its stamps agree with ``sample_time``. That strobe
depends on when the reset is released and on the tap scan, so it can move
with a single cycle of the group clock. Every grid whose window holds a blanked strobe is marked, and
every sample that passes has the latency it had before the reset.

A ``RETIME`` write lands somewhere in each engine's schedule. The grids that an
engine reports with the table version it had before the ``RETIME`` are not
defined, and the host commits again and waits for reports of the new version.
Which grids still carry the old version depends on when the ``RETIME`` and the
``COMMIT`` reach each engine, and one cycle can move that by a whole grid. The
boundary times in the ``COMMIT`` response fix the schedule from there on.
Undefined reports still step their user's grid count, and their finger slot
entries follow the allocator rules from the slots of the user's previous
report, so the host can follow the fingers through them. The outcomes that
depend on timing, and what does not, are listed at the end of the
specification.

Snapshot capture against readout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Capture and readout never overlap, and at most one of them waits behind the
other. A readout requested during a capture starts when the capture's last
word is in the SDRAM, and a capture requested during a readout starts when
the readout's last frame is in the readout FIFO, so each readout frame comes
from one finished capture. A second request of the kind already running or
waiting is ignored, as is a readout with no stored capture. ``capture_stop``
during a waiting capture cancels it. A capture command also ends the stored
snapshot, which ``snapshot_stored`` shows from the moment the capture
begins.

A capture that finds its FIFO full loses a sample. It then ends after the
sample in hand, keeps what it has, and sets ``snapshot_overflow``, so a
stored capture is always a run of consecutive samples. At 60 M words per
second against the controller's 98 M this does not happen in normal use.
