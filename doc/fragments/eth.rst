Ethernet unit
=============

The Ethernet unit (``eth_unit``) connects the host link to the register bus and
to the core's payload streams. Receive runs on ``clk_eth_rx`` (the PHY's RXC),
and everything else in the unit runs on ``clk_sys`` except the write sides of
the report and dump FIFOs and the core end of the register bridge, which run
on ``clk_core``. The PHY is strapped for RGMII with its own clock delays, so
RXC arrives centred on the data and TXC leaves in phase with it through an
ODDRX1F.

Receive path
------------

``rgmii_rx`` captures RXD and RX_CTL in IDDRX1F cells. The rising-edge nibble
is the low nibble of a byte, and RX_CTL carries DV on the rising edge and
DV xor ER on the falling edge. ``mac_rx`` skips the preamble, starts a frame at
the SFD and checks it byte by byte. The payload of a frame that passes every
check is written into the request FIFO, and the frame is committed at its end,
so the endpoint only ever sees whole good frames. The last four bytes of a
frame are held back, so the FCS never reaches the FIFO.

A frame is accepted when all of these hold:

* its destination is ``DEV_MAC`` or the broadcast address,
* its EtherType is 0x88B5,
* its FCS is good and RX_ER was never asserted,
* it is 64 to 1,522 bytes long, FCS included,
* the request FIFO had room for all of it.

Anything else is dropped whole. The request FIFO holds 512 words, and a
request payload is 12 words after padding, so a burst of 42 minimum-size
requests fits.

A PAUSE frame (EtherType 0x8808, opcode 1) addressed to 01:80:C2:00:00:01 or
to ``DEV_MAC`` with a good FCS loads the transmitter's pause timer with its
quanta. One quantum is 512 bit times, which is 64 cycles of ``clk_sys``. A
frame already on the wire is finished, and no new frame starts until the
timer runs out. A quanta of zero ends a pause at once.

Transmit path
-------------

Three sources feed ``mac_tx``: register responses (source 0), peak reports
(source 1) and grid dumps (source 2). Each source sits behind a packet FIFO
that commits a frame at its ``last`` word, so the transmitter only starts a
frame whose payload is complete and never runs dry in the middle. When the
link is idle and not paused, a round-robin arbiter picks the next source with
a frame. The frame leaves as seven 0x55 bytes, the SFD, ``HOST_MAC``,
``DEV_MAC``, 0x88B5, the payload, zero padding up to 46 payload bytes, and the
FCS, followed by a 12-byte gap. Both MAC addresses are sampled when the
frame starts.

If a reset flushes a source FIFO while its frame is being sent, the
transmitter ends the frame early and sends a wrong FCS, so the host drops it.

===========  ==========  ====================  ==============================
FIFO         depth       write side            when full
===========  ==========  ====================  ==============================
request      512 x 33    ``clk_eth_rx``        the frame is dropped
response     16 x 33     ``clk_sys``           the endpoint is held back
report       512 x 33    ``clk_core``          the report is dropped whole
dump         512 x 33    ``clk_core``          ``dump_ready`` is held low
===========  ==========  ====================  ==============================

A peak report is 31 words, so the report FIFO holds 16 of them (496 words).
A report that does not fit is still taken from the detector, then discarded
whole, and ``report_overflow`` pulses for one ``clk_core`` cycle at its last
word, which also sets ``STICKY`` bit 7. A dump frame is 258 words and must fit
in the dump FIFO, so no dump frame may exceed 512 words.

System registers
----------------

``sys_regs`` registers each request from the endpoint and answers addresses
0x0000 to 0x0004 and 0x0008 to 0x000B one cycle later. Every other address
goes to the core bridge. A write to a read-only register is ignored and
answered with status 0, and a read of ``RESET`` returns zero.

=============  ===========  ===================================================
address        name         behaviour in this unit
=============  ===========  ===================================================
0x0000         ``ID``       0x53545053
0x0001         ``VARIANT``  ``VARIANT`` in bits 7:0, revision 1 in bits 15:8
0x0002         ``STATUS``   ``status_bits`` through a two-flop synchronizer
0x0003         ``STICKY``   set by ``sticky_set_sys``, ``sticky_set_core`` and
                            report overflow, cleared by writing ones
0x0004         ``RESET``    each bit written as one drives ``reset_request``
                            for 16 ``clk_sys`` cycles
0x0008-0x000B  ``HOST_MAC``,  back to their defaults on a ``clk_sys`` reset
               ``DEV_MAC``
=============  ===========  ===================================================

``RESET`` bit 5 resets ``clk_sys`` itself, which would lose the write's own
response. We therefore hold that request back until the response that the
endpoint commits after the write has been sent on the wire. The endpoint
accepts no further request meanwhile. The other bits act at once.

A new ``DEV_MAC`` reaches the receive filter through a word handshake a few
cycles after the write, and the response to that write already carries the
new address as its source.

Register bridge
---------------

``reg_bridge`` carries one request at a time from ``clk_sys`` to
``clk_core`` in a word handshake and the answer back in a second one. Both
handshakes share the reset rules of every crossing in the design.

* A request that finds the core in reset, or not yet linked after a reset,
  waits up to 32 ``clk_sys`` cycles for the link and is otherwise answered
  with status 2. The testbench measures 33 cycles from request to answer.
* A core reset while a request is outstanding answers status 2 as soon as
  ``clk_sys`` sees it. Any effect of that request is undone by the reset.
* A request that reached the core while it was in reset is never executed
  after the release.
* A request issued in the first cycle after the core leaves reset waits for
  the link and is executed. The testbench measures 23 cycles.
* If ``clk_sys`` is reset while the core is still working on a request (a
  ``COMMIT`` can take a millisecond), the late answer is dropped and the
  next request waits until the core is idle.

Clock crossings
---------------

Every crossing uses ``reset_handshake``. A side that is reset asks its peer
to flush and, once released, waits until the peer has acknowledged and
dropped the acknowledge before it runs. Each side is ready only while both
sides run, so a reset on either side empties the crossing and neither side
moves data until both are out of reset. Word handshakes load the
destination's last-seen toggle while not ready, so a word sent into a reset
is never delivered later.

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
``status_bits``        any               ``clk_sys``       two-flop, per bit
=====================  ================  ================  ====================

The data of a word handshake and the FIFO memory read are multi-bit paths
between clocks. They are safe while their routed delay stays below one
period of the destination clock, which the clock plan must bound. The gray
pointers and the handshake flops go through ``sync_bits``.

Resets of one domain
--------------------

Each reset input is synchronous to its clock and may be asserted at any time.

============  ===============================================================
domain        effect seen from this unit
============  ===============================================================
clk_eth_rx    Frames in progress are lost and the request FIFO is emptied. The
              receive filter falls back to the default ``DEV_MAC`` until
              ``clk_sys`` sends the current one again, a few cycles later.
clk_sys       The endpoint, registers, transmitter and bridge restart. A frame
              on the wire is cut. All FIFOs empty, and a report or dump cut in
              the middle has its tail discarded up to its ``last`` word.
clk_core      Requests to the core answer status 2. The report and dump FIFOs
              empty, and a frame being sent from them is cut with a bad FCS.
============  ===============================================================

``phy_reset_n`` is held low for ``PHY_RESET_CYCLES`` (1,250,000 cycles,
10 ms) after power-on only, so a ``clk_sys`` reset never drops the link. MDC
stays low and MDIO is released, because the PHY needs no management.

Ports of ``eth_unit``
---------------------

The parameters are ``VARIANT`` (0 A, 1 B), ``REVISION`` (1) and
``PHY_RESET_CYCLES``.

=====================  ===  =====  ==============  =========================================
port                   dir  width  clock           function
=====================  ===  =====  ==============  =========================================
``clk_sys``            in   1                      125 MHz system clock
``rst_sys``            in   1      ``clk_sys``     active-high reset
``clk_eth_rx``         in   1                      ``rgmii_rxc``
``rst_eth_rx``         in   1      ``clk_eth_rx``  active-high reset
``clk_core``           in   1                      120 MHz core clock
``rst_core``           in   1      ``clk_core``    active-high reset
``rgmii_rxd``          in   4      ``clk_eth_rx``  pin, into IDDRX1F
``rgmii_rx_ctl``       in   1      ``clk_eth_rx``  pin, into IDDRX1F
``rgmii_txc``          out  1      ``clk_sys``     pin, from ODDRX1F
``rgmii_txd``          out  4      ``clk_sys``     pin, from ODDRX1F
``rgmii_tx_ctl``       out  1      ``clk_sys``     pin, from ODDRX1F
``mdc``                out  1                      held low
``mdio_out``           out  1                      high
``mdio_oe``            out  1                      low, MDIO released
``mdio_in``            in   1                      unused
``phy_reset_n``        out  1      ``clk_sys``     pin
``core_reg_*``         out         ``clk_core``    register bus master: ``valid``, ``write``,
                                                   ``addr`` [15:0], ``wdata`` [31:0]
``core_reg_*``         in          ``clk_core``    ``done``, ``status`` [1:0], ``rdata``
                                                   [31:0], ``aux`` [31:0]
``report_*``           in          ``clk_core``    ``valid``, ``data`` [31:0], ``last``
``report_ready``       out  1      ``clk_core``    low only while the crossing is in reset
``report_overflow``    out  1      ``clk_core``    one pulse per dropped report
``dump_*``             in          ``clk_core``    ``valid``, ``data`` [31:0], ``last``
``dump_ready``         out  1      ``clk_core``    back-pressure
``status_bits``        in   7      any             ``STATUS`` bits 6:0
``sticky_set_core``    in   9      ``clk_core``    one-cycle pulses, set ``STICKY`` bits
``sticky_set_sys``     in   9      ``clk_sys``     one-cycle pulses, set ``STICKY`` bits
``reset_request``      out  7      ``clk_sys``     ``RESET`` bits, each high for 16 cycles
``link_up``            out  1      ``clk_sys``     high for 0.27 s after each request
=====================  ===  =====  ==============  =========================================

Timing
------

The unit alone was synthesized with ``read_slang`` and ``synth_ecp5`` and
placed out of context by ``tb/unit/eth/time_ooc.sh``. No I/O cell exists out
of context, so the script replaces the DDR cells by fabric flops after
synthesis. The goal is a third above each clock, 167 MHz for ``clk_sys`` and
``clk_eth_rx`` and 160 MHz for ``clk_core``.

====  ==============  ===========  ============
seed  ``clk_eth_rx``  ``clk_sys``  ``clk_core``
====  ==============  ===========  ============
1     176.2 MHz       171.4 MHz    176.5 MHz
2     196.0 MHz       167.6 MHz    177.2 MHz
3     194.2 MHz       155.8 MHz    178.0 MHz
4     206.0 MHz       161.4 MHz    166.8 MHz
====  ==============  ===========  ============

``clk_eth_rx`` and ``clk_core`` meet their goals on every seed, and
``clk_sys`` on two of four, with 155.8 MHz at worst. The worst ``clk_sys``
paths run from the full flag of the response FIFO through the endpoint's
ready logic, from the endpoint's epoch and sequence checks, and from the block
RAM clock-to-output (4.26 ns) into the FIFO output register. The unit uses
2,499 LUTs, 2,542 flip-flops and 3 block RAMs with the endpoint included.

Unit tests
----------

``tb/unit/eth/run.sh`` builds four Verilator testbenches and fails on any
mismatch. The unit is tested with a stand-in endpoint that executes every
request, so the replay rules are covered by the endpoint's own tests.

===============  ==============================================================
testbench        what it shows
===============  ==============================================================
``tb_crc``       CRC-32 of "123456789" is 0xCBF43926, and the FCS residue is
                 0xDEBB20E3
``tb_fifo``      40 resets alternating between the sides in mid-traffic: order
                 kept, no word lost without a reset, no word from before a
                 reset after it, and only whole committed frames
``tb_bridge``    status 2 for a target in reset within 33 cycles, resets landing
                 at 40 offsets around a request, no request answered 2 runs
                 later, first access after each release executed once
``tb_eth``       requests and responses through the RGMII pins with a PHY clock
                 200 ppm fast, bad FCS, other address, other EtherType,
                 broadcast, ``DEV_MAC`` change, PAUSE timing, report overflow
                 and ``STICKY`` bit 7, dumps and reports interleaved, core in
                 reset, and resets from ``RESET`` including ``clk_sys``
===============  ==============================================================

Each testbench was seen to fail on a planted fault: a wrong check value, a
wrong FCS residue in the receiver, and a reset handshake that does not wait
for its peer.
