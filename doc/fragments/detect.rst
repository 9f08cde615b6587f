Path detector and finger allocator
==================================

The detector (``rtl/core/path_detector.sv``) serves both engines in
``clk_core``. It takes one finished grid at a time, in the order in which the
engines raised ``grid_ready`` (engine 0 first when both rise together), and
reads the page twice through the engine's grid read port. The first pass forms
the profile and sums it for the floor. The threshold is then formed from the
floor and the descriptor's ``threshold`` by shift and add, so the unit needs no
multiplier. The second pass forms the profile again, finds the candidates and
keeps the eight best in a sorted list. Because a candidate satisfies
``P[d] > P[d-1]`` and ``P[d] >= P[d+1]``, two candidates are never adjacent,
and the two-half-chip separation of the specification never rejects one. The
list therefore holds exactly the accepted peaks, in acceptance order.

In A one read returns one delay, and a pass reads an address every cycle. In B
one read returns two delays, and a pass reads every other cycle, so the profile
always arrives at one delay per cycle. A grid takes about 1,100 cycles in A and
2,100 in B from its ``grid_ready`` to the end of its report, well inside the
3,072 cycles per grid that two engines at ``ACCUM_COUNT`` 1 would need.

After the second pass the page goes back with ``grid_release``, unless a dump
follows. The second pass clears the cells as it reads them, and a dump clears
them instead when it follows. Every page is therefore all zero when it is
released.

Ports
-----

=======================  ===  ====================  ==========================================
port                     dir  width                 meaning
=======================  ===  ====================  ==========================================
``clk``, ``rst``         in   1                     ``clk_core`` and its synchronous reset
``grid_ready``           in   2                     per engine, a finished grid is announced
``grid_desc``            in   2 x ``grid_desc_t``   its descriptor, held while announced
``grid_release``         out  2                     one-cycle pulse, the page goes back
``page_wanted``          in   2                     the engine needs the page held for a dump
``grid_rd_valid``        out  2                     read of that engine's announced page
``grid_rd_addr``         out  2 x 9                 address, the same on both engines
``grid_rd_clear``        out  2                     clear the cells read
``grid_rd_data``         in   2 x 16 x 32           cells, two cycles after the address
``weight_rd_beam``       out  4                     beam, the same on both engines
``weight_rd_parity``     out  1                     table version parity of the grid
``weight_rd_data``       in   2 x 160               weights, one cycle after the address
``dump_started``         out  1                     one-cycle pulse that clears ``DUMP_REQUEST``
``dump_truncated``       out  1                     one-cycle pulse for ``STICKY`` bit 8
``finger_reset``         in   1                     finger domain or its crossing in reset
``record_valid``         out  1                     assignment record stream
``record_ready``         in   1
``record``               out  ``assign_record_t``
``report_valid``         out  1                     peak report stream, 31 words
``report_ready``         in   1
``report_data``          out  32                    byte 0 in bits 31:24
``report_last``          out  1
``dump_valid``           out  1                     grid dump stream, payloads of 258 words
``dump_ready``           in   1
``dump_data``            out  32
``dump_last``            out  1
=======================  ===  ====================  ==========================================

A word on a stream holds still until it is taken. The only exception is a
record that waits while ``finger_reset`` is asserted, which is dropped.

Peak report and grid count
--------------------------

The report (``rtl/core/report_tx.sv``) is sent for every grid, marked or not,
with the layout of the interface document. The grid count of each user is kept
in the detector, cleared by ``rst`` only, and the first report of a user after
a core reset carries 0. The report starts as soon as the allocator has decided
the four slot entries. Unused peak entries and slot entries with action none
are zero.

Finger allocator
----------------

The allocator (``rtl/core/finger_alloc.sv``) keeps four slots (active flag and
delay) for every user in distributed RAM, with one valid bit per user in
flip-flops. ``finger_reset`` clears every valid bit at once, and a user whose
bit is clear reads as four free slots. It applies the slot rules of the
specification to the first four accepted peaks, one slot or target every two
cycles, and writes the user's slots back before the records go out.

A kept finger keeps action kept in its slot entry even when its path moved by
one half-chip, and the entry then carries the new delay. Records leave in slot
order for assigned slots, released slots and kept slots whose delay moved, so
that a moved finger keeps its adapted weights. An assigned or kept record
reads its beam through the weight port with the parity of the grid's table
version, and carries weight positions 0 to 7 in A and 0 to 3 in B, the rest
zero. A release carries the old delay, beam 0 and zero weights. Every record
carries ``S_last + 2048`` as its effect time.

When ``finger_reset`` is asserted while a grid is in the allocator, that grid
still reports the entries it decided, but its slots are not stored and its
remaining records are dropped, the waiting one included. The user then starts
from four free slots, like every other user.

Grid dump
---------

A dump is taken for a grid whose descriptor has ``dump`` set, provided the
dump unit (``rtl/core/dump_tx.sv``) is idle. The detector then pulses
``dump_started`` and sets flag bit 1 of the report. If the unit is still busy
with an earlier dump, the grid is reported without a dump and
``DUMP_REQUEST`` stays set for the user's next grid.

The dump holds the page after the second pass and sends 32 payloads, each a
two-word header and 256 cells in linear order. It reads a block of 16 cells
only when the previous block has left, so the page is read at the pace of
``dump_ready``. It uses the grid port in cycles where the detector does not
read, so the detector goes on with the other engine's grids meanwhile.

If the engine raises ``page_wanted`` for its engine before every block has been
read, the dump is cut. The payload in progress ends after the blocks already
read, with ``last`` on the final cell of the last such block, so it is
``8 + 64k`` bytes long with ``k`` from 1 to 15. No further payload starts. The
unread cells are cleared, the page is released and ``dump_truncated`` pulses
once. A dump cut before its first payload sends nothing. A host therefore
recognizes a cut dump by fewer than 32 payloads, a short last payload, and
``STICKY`` bit 8.

A dump of 32 frames takes about 33,000 cycles of line time at 1 Gb/s, that
is about 2,700 samples. With ``ACCUM_COUNT`` below about 6 and a user that
follows at once on the same engine, the engine needs the page back before the
dump is done, so such a dump is cut.

Unit test
---------

``tb/unit/detect/run.py`` builds ``tb/unit/detect/tb_detect.sv`` in Verilator
for each variant and compares every report, dump payload and record with
``model/stps/detect.py`` and ``model/stps/eth.py``. The testbench has two
behavioral engines (read noise on idle cycles, every page checked for zero
cells at release) and random readiness on the three streams. It also checks
that a waiting word never changes. The case contains the following grids:

* allocator sequences on two users of each engine, with peaks kept, moved by
  one, moved by two, dropped and added
* peaks at both edges, equal peaks, equal beams, a two-delay plateau, twelve
  candidates, an all-zero grid, an all-saturated grid, cells near 2^30 with
  and without a saturated threshold, and peaks at exactly ``TH`` and ``TH + 1``
* a finger reset between grids and one while a record waits
* a full dump on a slow stream with a second request refused meanwhile, a dump
  cut after a few payloads, a dump cut before it starts, and a full-rate dump
  while the other engine goes on

Both variants take about 12 s together (``python3 tb/unit/detect/run.py``).
Each of the following faults, planted one at a time in a copy of the RTL, made
the test fail in A: beam ties resolved to the highest beam, the plateau rule,
the threshold comparison, the threshold saturation, the clear in the second
pass, equal peaks ordered by delay the wrong way, the one-half-chip keep rule,
the free-slot order, the finger reset of the table, the record drop on a
finger reset, the floor word of the report, the end of a cut payload and the
dump header. A grid count that ignores the core reset was not caught, because
the testbench never resets the detector in mid-run. A core reset in mid-traffic,
with a grid announced in the first cycle after it, is not tested yet.

Resources and timing
--------------------

The unit was synthesized alone with ``synth_ecp5`` and placed with
``nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context`` at
160 MHz, seed 1.

=========  ===========  ============  =====  ===========  ==========
variant    LUT4 + CCU2  flip-flops    EBR    multipliers  fmax
=========  ===========  ============  =====  ===========  ==========
estimate   2,500                      2      0
A          6,303        2,778         0      0            171.3 MHz
B          6,604        2,869         0      0            163.9 MHz
=========  ===========  ============  =====  ===========  ==========

The LUT figure is ``TRELLIS_COMB`` of nextpnr and counts each ``CCU2C`` as two.
The estimate is missed by a factor of about 2.6. Most of the logic follows
from reading 16 cells per cycle. Selecting between the two engines' read buses
costs 512 LUTs, the 16-way maximum with its lowest-beam rule 15 comparators
and 15 muxes of 36 bits, and the sorted list of eight peaks another eight
comparators and their shift muxes. The report word select, the dump buffer
select and the allocator's record path add about 2,000 more. The EBR estimate
is not needed, because reading the page twice replaces a profile RAM.
