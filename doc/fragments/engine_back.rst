Engine back half
================

The back half of an engine (``crossbar_grid``) turns each pass of despread
values into beam powers and adds them into the user's grid page. It holds the
despread store, the beam crossbar (``xbar_beams``), the steering tables
(``xbar_steer``) and the power and grid stage (``grid_accum``). Everything runs
on ``clk_core``.

Despread store and pass timing
------------------------------

The 24 hand-off beats of a pass are written into one half of a double buffer
of 2 x 24 lanes of 256 bits, which sits in eight EBRs, one per slot. The beat
with lane 23 closes the hand-off, marks the half full and stores its pass
descriptor, and the next hand-off goes to the other half. Beats may come with
gaps, but lane 23 must come last. A hand-off must never start while both
halves are full, so at most one pass may wait behind the one being processed.
At the correlator's pass period of 272 cycles this always holds.

A pass is launched once its half is full and the steering ring holds its
table version. The launch reads delay 0 into a prefetch register, and slot 0
starts five cycles later. The pass then runs 128 slots of two cycles without a
break. When the next pass is already waiting at cycle 251 of a pass, it is
launched there and follows with no gap, so the crossbar sustains one pass per
256 cycles. Otherwise the next pass starts six cycles after its lane 23 beat.

Crossbar
--------

In slot ``k`` of a pass, unit ``u`` (0 to 2) forms output ``o = 3k + u``, which
is beam ``o mod NB`` of delay ``o div NB`` within the pass. Outputs therefore
leave with beams fastest within a delay, and the pass's outputs are the
consecutive grid cells ``384p + o``, in both variants. Outputs at cells of
8,192 or more (delays of ``ND`` or more in pass 21) are dropped.

Each unit handles half the antennas per cycle (4 in A, 2 in B), so an output
takes two cycles and three units give 1.5 outputs per cycle. A has 12 complex
products per cycle on 36 multipliers, and B 6 products on 18 multipliers. Every
product uses the three-multiplier form with ``v = a + jb`` and the conjugated
weight ``c + jd`` (``c = re(w)``, ``d = -im(w)``):

.. code-block:: text

   k1 = c (a + b)     k2 = a (d - c)     k3 = b (c + d)
   re = k1 - k3       im = k1 + k2

The multipliers use the input and output registers of the MULT18X18D. The
sums over the antennas are exact, then each component is rounded and
saturated as the specification gives. For example, ``y = 0x0000_0180`` becomes
``q = 2`` (384 / 256 = 1.5, rounded up).

Each unit keeps the despread vector of its current delay in its own register.
A single prefetch register serves all three units. It is refilled from the
store as soon as unit 0, which is always the last to enter a delay, has taken
it. In B, delays 24 to 47 of a pass come from slots 4 to 7 of the same lane
word.

Steering tables
---------------

The steering weights pass through three stores per engine.

===============  ==========================  ===============================
store            contents                    used by
===============  ==========================  ===============================
shadow (EBR)     128 x 20 bits, beam x       register writes
                 antenna
banks (EBR)      two tables of 128 x 20      copy target, ring reload
detector copy    32 rows of 160 bits,        detector weight read
(LUT RAM)        (parity, beam)
ring (flops)     ``NB`` beams of ``NA``      crossbar units
                 triplets of 33 bits
===============  ==========================  ===============================

A weight word holds the real part in bits 9:0 and the imaginary part in bits
19:10. A row of the detector copy holds antenna ``a`` in bits ``20a+19:20a``,
and antennas beyond ``NA`` are not used.

``steer_copy`` copies the shadow into the bank of ``steer_copy_parity`` and
its detector copy, one weight per cycle. ``steer_copy_busy`` is high for 131
cycles after the request. Register writes to the shadow are accepted at any
time, and a write that lands during a copy may or may not be included, so the
engine must take a commit only after its writes have completed.

The ring holds the bank of one parity as triplets ``(c, c + d, d - c)`` of 10,
11 and 12 bits. It turns by three beams per slot, so that units 0 to 2 always
find their beams at positions 0 to 2. When a pass waits whose parity differs
from the ring's and the crossbar is idle, the ring is reloaded from the bank,
one weight per cycle, in ``NA x NB + 4`` cycles (132 in A, 36 in B). A copy
into the other bank runs beside a reload. A reload waits for a copy into its
own bank, a copy that meets a reload of its bank restarts it, and a copy into
the loaded bank invalidates the ring, so the ring never mixes two tables.
After a commit at a user boundary the copy and the reload take at most 263
cycles together, which is less than the 272 cycles before the new user's first
hand-off. A later reload only delays that first pass.

Power and grid
--------------

The outputs of units 0 and 1 go to the grid stage together, and that of unit 2
one cycle later, so each cycle carries at most two updates. Consecutive cells
have opposite bank parity, so lane 0 takes the even banks and lane 1 the odd
banks, and no EBR ever takes two updates in one cycle. Each lane computes
``P = (q_re^2 + q_im^2) >> 4`` on two multipliers and updates its cell by
read-modify-write.

=========  =========================================================
stage      lane work
=========  =========================================================
L0         cell read, address on the EBR read port of its page
L2         power summed, lane's bank selected from the read data
L3         ``G + P`` in 33 bits, or ``P`` alone in the first symbol
L4         saturation to ``2^32 - 1``, write data routed to the page
L5         cell written at the end of the cycle
=========  =========================================================

A cell is therefore in flight from the end of L0 to the end of L5. The order of
updates visits each cell once per symbol, so no cell is read again while in
flight.

Every pass of the first symbol of a grid writes ``P`` instead of adding it. A
pass belongs to the first symbol from a pass with ``first_pass`` set up to the
next pass with ``pass_index`` 0 and ``first_pass`` clear, so ``first_pass`` may
be set on pass 0 only or on all 22 passes of the first symbol. A page thus
needs no clearing before reuse, even after a reset or an abandoned grid.
``grid_done`` is asserted for one cycle after the last write of a pass with
``last_pass`` set, with the page in ``grid_done_page``.

Detector port
-------------

The detector reads the page that is not being filled. Address ``a`` presented
with ``grid_rd_valid`` returns cells ``16a`` to ``16a + 15`` two cycles later,
cell ``16a + j`` in ``grid_rd_data[j]``. With ``grid_rd_clear`` the cells read
are written to zero one cycle after the read, so the same address must not be
read in the next cycle. The clear is kept for the detector's use, but the grid
does not depend on it. ``weight_rd_data`` returns the row of
(``weight_rd_parity``, ``weight_rd_beam``) one cycle after the address.

Ports
-----

======================  ====  =====================================================
port                    dir   meaning
======================  ====  =====================================================
``dv_valid``            in    hand-off beat
``dv_lane``             in    lane 0 to 23, lane 23 closes the hand-off
``dv_value``            in    8 slots x (16-bit I, 16-bit Q)
``dv_pass``             in    pass descriptor, taken from the lane 23 beat
``steer_we``            in    shadow write
``steer_beam``          in    beam 0 to 15
``steer_antenna``       in    antenna 0 to 7
``steer_weight``        in    imaginary part in 19:10, real part in 9:0
``steer_copy``          in    copy the shadow into a bank, one cycle
``steer_copy_parity``   in    bank to copy into
``steer_copy_busy``     out   copy in progress
``weight_rd_beam``      in    detector weight read, beam
``weight_rd_parity``    in    detector weight read, table parity
``weight_rd_data``      out   eight weights, one cycle after the address
``grid_done``           out   last update of a grid written
``grid_done_page``      out   its page
``grid_rd_valid``       in    detector read
``grid_rd_page``        in    page read
``grid_rd_addr``        in    address 0 to 511
``grid_rd_clear``       in    clear the cells read
``grid_rd_data``        out   16 cells of 32 bits, two cycles after the address
======================  ====  =====================================================

Rules checked in simulation
---------------------------

``rtl/core/grid_bank_check.sv`` holds the checker ``grid_bank_check``, which
binds itself into every ``grid_accum`` in simulation and is left out of
synthesis. It flags two updates on one EBR in one cycle, an update in the lane
of the other bank parity, a cell read while its previous update is in flight,
a detector access to a page with updates in flight, and a clear on a page in
the same cycle as an update to it. ``tb/unit/engine_back/engine_back_rules.sv``
holds ``xbar_rules``, which binds itself into every ``xbar_beams`` and flags a
hand-off beat into a half that is still full.

Unit test
---------

``tb/unit/engine_back/run.py`` draws random despread vectors and steering
tables, replays them through ``crossbar_grid`` in Verilator and compares every
grid and every row of the detector copy with ``model/stps/chain.py``. Each
variant runs three cases.

==========  ====================================================================
case        what it covers
==========  ====================================================================
rate        hand-offs every 256 cycles, four grids on alternating pages, a new
            table committed between grids, ``first_pass`` on pass 0 only and on
            the whole first symbol, hand-off beats on every other cycle in
            half the passes of one grid, a one-symbol grid
reset       a core reset in mid-grid, a hand-off and a shadow write in the first
            cycle after it, a copy into the other bank during the ring reload,
            then a grid on the unfinished page
saturate    34 full-scale symbols at the correlator's period of 272 cycles, so
            that most cells reach ``2^32 - 1``
==========  ====================================================================

``run.py --selftest`` plants one fault for each check on variant A and fails
unless every one is caught: an update in the wrong lane, both lanes on one
bank, repeated cells, an ignored clear, a first symbol that adds, a hand-off
overrun, a detector read of the page being filled, and a model with the wrong
beam shift.

Resources and timing
--------------------

``tb/unit/engine_back/ooc_timing.sh`` synthesizes the crossbar with its
steering store (``xbar_only``) and the grid stage (``grid_accum``) alone and
places and routes each out of context at 160 MHz on four seeds side by side.
The figures are per engine. LUTs include carry and distributed RAM.

==============  =======  =====  ======  ====  =====  ================================
unit            variant  LUTs   flops   EBR   mult   Fmax, seeds 1 to 4 (MHz)
==============  =======  =====  ======  ====  =====  ================================
crossbar        A        4,036  8,626   10    36     174.5, 178.1, 177.9, 155.2
crossbar        B        2,741  4,183   10    18     189.8, 190.5, 186.5, 186.6
power and grid  both     2,112  1,693   32    4      182.1, 180.0, 180.0, 183.2
==============  =======  =====  ======  ====  =====  ================================

Seed 4 of the crossbar in A misses 160 MHz on the read of the despread store,
4.26 ns from the EBR clock to its data output and 2.18 ns of routing to the
first flop. Yosys does not map that flop into the EBR output register, so the
fix is to instantiate the store's EBRs with ``REGMODE = "OUTREG"``. The grid
pages have the same path with shorter routing.

For two engines in A this is 8,072 LUTs, 20 EBRs and 72 multipliers for the
crossbar against an estimate of 5,000, 4 and 72, and 4,224 LUTs, 64 EBRs and 8
multipliers for power and grid against 3,000, 64 and 8. The despread store
takes eight EBRs per engine, because a hand-off beat of 256 bits needs eight
36-bit write ports. Held in distributed RAM it would cost about 1,600 LUTs per
engine instead. In the crossbar of A, the half selects in front of the
multipliers account for about 1,000 of the 1,820 logic LUTs (12 multipliers
with 82 operand bits each), the adder trees for the 1,736 carry LUTs, and the
detector copy of the banks for 480 LUTs of distributed RAM.
