RTL structure
=============

The top level ``stps_top`` (``rtl/shell/stps_top.sv``) holds the shell: pins,
PLLs, reset control, the two LVDS receivers with their alignment buffers, the
Ethernet unit with the register endpoint and bridges, and the SDRAM I/O cells.
The core ``stps_core`` (``rtl/core/stps_core.sv``) holds the chip filters and
sample buffers, the two search engines, the path detector and allocator, and
the core registers. Every module takes ``parameter int VARIANT`` (0 for A, 1
for B) where its shape depends on it. Shared constants and types are in
``rtl/pkg/stps_pkg.sv``. Simulation models of the ECP5 primitives are in
``rtl/sim/`` and are never read by synthesis.

Directories
-----------

==================  ==============================================================
directory           contents
==================  ==============================================================
``rtl/pkg``         package
``rtl/lib``         synchronizers, reset synchronizer, async FIFO, toggle handshake
``rtl/shell``       top level, clocks and resets, LVDS receiver, alignment, I/O cells
``rtl/eth``         RGMII, MAC, register endpoint, bridges, system registers
``rtl/core``        core top, chip filter, sample buffer, code generator,
                    correlator, sequencer, crossbar, power, grid, detector,
                    allocator, core registers
``rtl/sim``         behavioral ECP5 primitives (EHXPLLL, DELAYF, IDDRX1F,
                    ODDRX1F, DP16KD, MULT18X18D if instantiated)
==================  ==============================================================

Shell to core, in ``clk_core``
------------------------------

=====================  ====  ===========================================================
signal                 dir   meaning
=====================  ====  ===========================================================
``rst_core``           in    synchronous active-high reset of the core domain
``sample_strobe``      in    one cycle in every 12
``aligned_time``       in    32-bit ``t = sample_time - L`` of the samples below
``aligned_frame``      in    3-bit radio frame of ``t``
``aligned_index``      in    17-bit index of ``t`` within its radio frame
``aligned_sample``     in    8 x 24 bits, antenna ``a`` at bits ``24a+23:24a``,
                             I in the upper 12, zero where blanked
``aligned_blanked``    in    2 bits, group blanked for this sample
``time_loaded``        in    ``sample_time`` valid
``sample_time``        in    32-bit current ``sample_time``
=====================  ====  ===========================================================

All of these are valid on the cycle of ``sample_strobe``.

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
``reg_status``     out   2-bit status as in the register response
``reg_rdata``      out   32-bit read data
``reg_aux``        out   32-bit auxiliary data
=================  ====  =================================================

The endpoint in ``clk_sys`` answers addresses 0x0000 to 0x0004 and 0x0008 to
0x000B itself and forwards every other address to the core bridge. A target
in reset answers status 2.

Frame payload streams
---------------------

Every stream that becomes an Ethernet frame carries only the payload, as
32-bit words with payload byte 0 in bits 31:24, and ``last`` on the final
word. The transmitter adds the MAC header, padding, preamble and FCS.

==============  ================  ==========================================
stream          clock             source
==============  ================  ==========================================
``report``      ``clk_core``      path detector, peak reports
``dump``        ``clk_core``      path detector, grid dumps
``response``    ``clk_sys``       register endpoint
==============  ================  ==========================================

Each stream uses ``valid``, ``ready``, ``data[31:0]`` and ``last``. The two
core streams cross to ``clk_sys`` through async FIFOs in the Ethernet unit.

Sample buffer to engine
-----------------------

The sample buffer of antenna ``a`` holds ``r_a[t]`` for the last 2,048 values
of ``t``, four samples per word at word address ``t[10:2]``, sample ``t[1:0]``
in bits ``12*t[1:0]+11 : 12*t[1:0]`` (I upper six bits, Q lower six). Each
buffer has two read streams, granted on alternate cycles. Stream 0 is engine
0 and stream 1 engine 1 in A. In B both streams belong to the antenna's
sector engine, stream 0 for slot ``a mod 4`` and stream 1 for slot
``a mod 4 + 4``. A read returns its word two cycles after the address.

Correlator to crossbar
----------------------

At the end of each pass the correlator sends its 192 despread values as 24
beats, one lane per cycle. The crossbar stores them in the idle half of its
double buffer and processes them during the next pass.

===================  =====================================================
signal               meaning
===================  =====================================================
``dv_valid``         beat valid
``dv_lane``          lane 0 to 23
``dv_value``         8 slots x (16-bit I, 16-bit Q), slot ``s`` at bits
                     ``32s+31:32s``, I in the upper half
``dv_pass``          pass descriptor (``pass_desc_t``), valid on every beat
===================  =====================================================

``pass_desc_t`` carries user, page, pass number, first-pass-of-grid,
last-pass-of-grid, table version parity and the mark.

Engine to detector
------------------

An engine announces a finished grid with ``grid_ready`` and a ``grid_desc_t``
and keeps its page until ``grid_release``. The detector reads with
``grid_rd_addr`` (9 bits) and gets 16 cells ``grid_rd_data[16][32]`` two cycles
later. Reading address ``a`` returns cells ``16a`` to ``16a + 15`` in linear
order in both variants. ``grid_rd_clear`` writes zero to the cells just read.
The detector reads the steering weights of a grid's version through
``weight_rd_beam`` and ``weight_rd_parity`` and gets all the engine's antenna
weights of that beam one cycle later.

``grid_desc_t`` fields: engine, user, page, version, accumulated symbols,
first pilot symbol index, first delay-0 sample ``T``, start of the last job
``S_last``, mark, threshold, dump request.

Allocator to finger bank
------------------------

Assignment records (``assign_record_t``: user, slot, action, delay, beam,
eight weights, effect time) leave the allocator as a valid and ready stream
in ``clk_core``. Until the finger bank exists, the core ties ``ready`` high
and the records are seen only in the peak reports. ``finger_reset`` tells the
allocator that the finger domain or its crossing was reset.
