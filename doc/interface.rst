Searcher interface
==================

The searcher is seen through its pins, its register map and the Ethernet
frames it sends and accepts. Pins and banks are listed in ``pins.rst`` and in
``constraints/stps.lpf``, which a script checks against the device database.

Top-level ports
---------------

=====================  ===  =====  ==========================================
port                   dir  width  function
=====================  ===  =====  ==========================================
``ref_clk_10m``        in   1      10 MHz station reference
``board_reset_n``      in   1      board reset, active low
``lvds0_clk_p``        in   1      group 0 forwarded clock, 120 MHz
``lvds0_frame_p``      in   1      group 0 frame lane
``lvds0_data_p``       in   4      group 0 data lanes, antennas 0 to 3
``lvds1_clk_p``        in   1      group 1 forwarded clock
``lvds1_frame_p``      in   1      group 1 frame lane
``lvds1_data_p``       in   4      group 1 data lanes, antennas 4 to 7
``rgmii_rxc``          in   1      PHY receive clock, 125 MHz
``rgmii_rx_ctl``       in   1      receive control
``rgmii_rxd``          in   4      receive data
``rgmii_txc``          out  1      transmit clock, 125 MHz, edge aligned
``rgmii_tx_ctl``       out  1      transmit control
``rgmii_txd``          out  4      transmit data
``mdc``                out  1      management clock, 2.5 MHz
``mdio``               io   1      management data
``phy_reset_n``        out  1      PHY reset, active low
``sdram_clk``          out  1      SDRAM clock, 100 MHz
``sdram_cke``          out  1
``sdram_cs_n``         out  1
``sdram_ras_n``        out  1
``sdram_cas_n``        out  1
``sdram_we_n``         out  1
``sdram_ba``           out  2
``sdram_addr``         out  13
``sdram_dqm``          out  4
``sdram_dq``           io   32
``status_led``         out  4      group 0 lock, group 1 lock, link, fault
=====================  ===  =====  ==========================================

LVDS inputs are differential (the ``_n`` side is implied by the I/O
standard). The SDRAM takes 57 pins and RGMII with MDIO 14.

Ethernet frames
---------------

Every frame is Ethernet II with EtherType 0x88B5 and a 32-bit FCS. The device
accepts frames addressed to its own MAC (``DEV_MAC``, default
02:00:00:53:50:53) or to the broadcast address, with a good FCS and the right
EtherType, and drops every other frame. It sends to ``HOST_MAC`` (default
02:00:00:00:00:01). Payload fields are big-endian. Payloads shorter than 46
bytes are padded with zeros. The first payload byte is the frame type.

=====  =====================================  ===========
type   frame                                  direction
=====  =====================================  ===========
0x01   register request                       host to device
0x81   register response                      device to host
0x10   peak report                            device to host
0x11   grid dump                              device to host
0x20   soft-symbol block (not built yet)      device to host
0x30   snapshot data (not built yet)          device to host
=====  =====================================  ===========

Register request and response
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
4           2      current epoch
6           2      register address
8           4      read data, or engine 0 boundary time for ``COMMIT``
12          4      auxiliary, engine 1 boundary time for ``COMMIT``
==========  =====  ======================================================

======  ===========================================================
status  meaning
======  ===========================================================
0       executed
1       wrong epoch or unexpected sequence number, not executed
2       target domain in reset, not executed
3       no register at that address, not executed
======  ===========================================================

The replay rules are model-checked in ``formal/`` and stated in the
specification.

Peak report
~~~~~~~~~~~

One report is sent for every finished grid.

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
12      4      delay-0 sample ``T`` of the first job (``sample_time``)
16      4      floor ``F``
20      4      threshold ``TH``
24      1      number of accepted peaks
25      3      zero
28      64     eight peaks of 8 bytes: delay (2), beam (1), zero (1),
               power (4), in acceptance order, unused entries zero
92      32     four finger slots of 8 bytes: action (1: 0 none, 1 kept,
               2 assigned, 3 released), beam (1), delay (2), effect
               time (4)
======  =====  ==========================================================

Grid dump
~~~~~~~~~

A dump requested through ``DUMP_REQUEST`` sends the user's next grid as 32
frames of 256 cells.

======  =====  ==========================================================
offset  bytes  field
======  =====  ==========================================================
0       1      type 0x11
1       1      variant
2       1      engine
3       1      user
4       2      grid count
6       2      first cell index (0, 256, ... 7,936)
8       1024   256 cells of 32 bits in linear order ``d*NB + b``
======  =====  ==========================================================

Register map
------------

Addresses are 32-bit word addresses. Shadowed registers read back the shadow.

=============  ====================  ====  ===========================================
address        name                  mode  function
=============  ====================  ====  ===========================================
0x0000         ``ID``                RO    0x53545053
0x0001         ``VARIANT``           RO    bits 7:0 variant (0 A, 1 B), 15:8 revision
0x0002         ``STATUS``            RO    bit 0/1 group 0/1 locked, bit 2/3 group
                                           clock present, bit 4/5 PLL A/B locked,
                                           bit 6 ``sample_time`` loaded
0x0003         ``STICKY``            W1C   bit 0/1 clock loss, bit 2/3 frame loss,
                                           bit 4/5 slip, bit 6 PLL A unlock, bit 7
                                           report overflow, bit 8 dump truncated
0x0004         ``RESET``             WO    one bit per domain, self-clearing:
                                           0 rx0, 1 rx1, 2 core, 3 finger,
                                           4 sdram, 5 sys, 6 eth_rx
0x0005         ``SAMPLE_TIME``       RO    ``sample_time`` when the read executed
0x0006         ``LATENCY``           RW    ``L``, default 16
0x0007         ``RETIME``            WO    reload ``sample_time`` from a locked group
0x0008-0x000B  ``HOST_MAC``,         RW    high 16 and low 32 bits of each MAC
               ``DEV_MAC``
0x000C         ``FILTER_SHIFT``      RW    chip filter shift ``S``
0x0010         ``COMMIT``            WO    apply the shadow at each engine's next
                                           user boundary
0x0011         ``TABLE_VERSION``     RO    bits 15:0 engine 0, 31:16 engine 1
0x0012         ``DUMP_REQUEST``      RW    bit 8 request, bits 5:0 user; clears
                                           when the dump starts
0x0020         ``ACCUM_COUNT``       SH    ``N``, default 20
0x0021         ``THRESHOLD``         SH    detector threshold in sixteenths of the
                                           floor
0x0022         ``LMS_STEP``          SH    finger LMS step exponent
0x0100-0x01FF  ``USER[u]``           SH    ``0x100 + 4u``: bit 0 active;
                                           ``+1``: code number (24 bits);
                                           ``+2``: frame offset ``o_u`` in samples
0x0400-0x04FF  ``STEER[e][b][a]``    SH    ``0x400 + 128e + 8b + a``, complex
                                           weight, layout below
=============  ====================  ====  ===========================================

``STEER`` holds the weight's real part in bits 9:0 and its imaginary part in
bits 25:16, each 10-bit two's complement. B uses beams 0 to 7 and antennas 0
to 3 of each engine's table, antenna ``a`` of engine ``e`` being array antenna
``4e + a``.

Ordering where requests meet
----------------------------

Frames of different types leave in an order that depends on timing, and the
order between streams is free. Within one stream the order is fixed: peak
reports of one engine in grid order, dump frames of one grid in cell order,
register responses in request order.
