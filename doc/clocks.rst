Clocks and resets
=================

The searcher has seven clock domains. Two PLLs derive the core, finger,
system and SDRAM clocks from the 10 MHz station reference, each antenna
group forwards its own capture clock, and the PHY supplies the receive clock.
Every crossing between domains is treated as asynchronous, including the
120 and 80 MHz outputs of one PLL, so that no path ever depends on the phase
between two clocks. The PLLs, the reset synchronizers and the clock monitors
are in ``rtl/shell/clocks_resets.sv`` and ``rtl/shell/lvds_rx.sv``.

Clocks
------

=================  ====================================  =========  ==============================
clock              source                                frequency  logic
=================  ====================================  =========  ==============================
``ref_clk_10m``    board pin A6                          10 MHz     PLL inputs only
``clk_core``       PLL A ``CLKOP``                       120 MHz    alignment reader, core
``clk_finger``     PLL A ``CLKOS``                       80 MHz     finger bank
``clk_sys``        PLL B ``CLKOP``                       125 MHz    Ethernet transmit, registers
``clk_sdram``      PLL B ``CLKOS``                       100 MHz    SDRAM controller and I/O cells
``clk_sdram_pin``  PLL B ``CLKOS2``, 180 degrees behind  100 MHz    ``sdram_clk`` pin only
``clk_rx0``        ``lvds0_clk_p``                       120 MHz    group 0 capture and lock
``clk_rx1``        ``lvds1_clk_p``                       120 MHz    group 1 capture and lock
``clk_eth_rx``     ``rgmii_rxc``                         125 MHz    RGMII receive
=================  ====================================  =========  ==============================

Both PLLs divide the reference by 2, so each phase detector runs at 5 MHz.
PLL A multiplies by 24 on its 120 MHz feedback for a 480 MHz VCO, and its
outputs divide the VCO by 4 and 6. PLL B multiplies by 25 for a 500 MHz VCO
and divides by 4 and 5. The SDRAM pin clock is the 100 MHz output with a
phase offset of 2.5 VCO cycles (``CPHASE`` 6 and ``FPHASE`` 4 against 4 and 0),
which is 5 ns. It leaves through an ``ODDRX1F`` with ``D0 = 1`` and
``D1 = 0``, so the SDRAM samples commands in the middle of each
``clk_sdram`` period. The SDRAM controller can move that phase when its
read timing is budgeted.

=====  ============  ========  ==========  ==========  ==================================
PLL    ``CLKI_DIV``  feedback  VCO         output      divider, phase
=====  ============  ========  ==========  ==========  ==================================
A      2             24        480 MHz     ``CLKOP``   4, ``CPHASE`` 3
A                                          ``CLKOS``   6, ``CPHASE`` 5
B      2             25        500 MHz     ``CLKOP``   4, ``CPHASE`` 3
B                                          ``CLKOS``   5, ``CPHASE`` 4
B                                          ``CLKOS2``  5, ``CPHASE`` 6, ``FPHASE`` 4
=====  ============  ========  ==========  ==========  ==================================

Resets
------

Every domain has one active-high reset from ``reset_sync``. It is asserted
asynchronously by any of its sources and released on the fifth edge of its
own clock after the last source goes away. The RESET register bits come from
the system registers on ``clk_sys``. Two of the five stages are there only so
that the placer has flops to carry the release across the die. The depth of
the two group resets is the top-level parameter ``GROUP_RESET_STAGES``
(default 5, at least 3), and ``tb_r3_restart_shallow`` runs the top-level
restart case with three stages, because the depth moves the groups' lock
times and must not move any result.

The core reset reaches about 5,000 flip-flops, too many for one flop to drive
across the die at 120 MHz. Its last stage is therefore built five times: one
copy for the shell (alignment reader and Ethernet bridge side), one for the
core registers, one for the chip filters, sample buffers and detector, and one
for each engine. The copies are asserted and released on the same edges, so
the units leave reset together. The chip filters and the detector take one
more register of their own from their copy, and the engines' grid pages
another, so they enter and leave reset a cycle later. What they send in that
cycle reaches units that are still in reset, and no grid can reach the
detector before a commit after the release.

The SDRAM reset's last stage is built twice in the same way, one copy for the
snapshot controller and one for the command and data registers at the SDRAM
pins, which sit at the far edge of the die from the clock block.

==============  =========================================================
reset           sources
==============  =========================================================
``rst_rx0``     board reset, RESET bit 0, group 0 clock not present
``rst_rx1``     board reset, RESET bit 1, group 1 clock not present
``rst_core``    board reset, RESET bit 2, PLL A not locked
``rst_finger``  board reset, RESET bit 3, PLL A not locked
``rst_sdram``   board reset, RESET bit 4, PLL B not locked
``rst_sys``     board reset, RESET bit 5, PLL B not locked
``rst_eth_rx``  board reset, RESET bit 6
==============  =========================================================

A group's clock is present once the clock monitor on ``clk_core`` has seen
its edges for 100 us without a gap. The monitor counts a divide-by-8 copy of
the group clock made by a counter that only the power-on state initializes,
so the monitor still sees the clock while the group is held in reset. It
declares the clock lost after 24 core cycles (200 ns) without a toggle, and
the group reset is asserted at once. A core reset puts the monitors in the
present state, and a clock that is really missing is declared lost again
200 ns later. Until then a group counts as locked only after the monitor has
seen a divider edge since the core reset, so a group whose clock is missing
never loads ``sample_time``.

Clock crossings
---------------

All two-flop synchronizers are ``sync_bits`` from ``rtl/lib``. Crossings
built in the Ethernet unit and in the core are listed here as their owners
give them.

===========================  ====================  ====================================================
signal                       from, to              synchronizer
===========================  ====================  ====================================================
alignment buffer entries     ``clk_rxN``, core     dual-clock EBR, read only 2 to 60 entries behind the
                                                   write pointer and checked against its stamp
write pointer (6 bits)       ``clk_rxN``, core     gray code, two flops, moves only after the whole
                                                   entry is written
group locked                 ``clk_rxN``, core     two flops, raised once 64 entries are written since
                                                   the lock, gated with clock present
frame loss                   ``clk_rxN``, core     toggle through two flops, never reset
divided group clock          ``clk_rxN``, core     two flops, edge count in the clock monitor
relock request               core, ``clk_rxN``     toggle through two flops, last-seen copy follows
                                                   the toggle during reset
clock present                core, ``clk_rxN``     reset source of ``rst_rxN``
PLL lock                     PLL, every domain     reset source, released by ``reset_sync``
RESET register bits          ``clk_sys``, each     reset source, released by ``reset_sync``
board reset                  pin, every domain     reset source, released by ``reset_sync``
PLL A lock                   PLL A, ``clk_sys``    two flops, falling edge sets STICKY bit 6
status LEDs                  several, ``clk_sys``  two flops
STATUS bits                  several, ``clk_sys``  two flops (Ethernet unit)
STICKY events                core, ``clk_sys``     word handshake (Ethernet unit)
register bus                 ``clk_sys``, core     word handshake with reset handshake each way
                                                   (Ethernet unit)
report and dump streams      core, ``clk_sys``     packet FIFO with gray pointers (Ethernet unit)
receive frames               ``clk_eth_rx``, sys   packet FIFO with gray pointers (Ethernet unit)
``DEV_MAC``                  sys, ``clk_eth_rx``   word handshake, sent again after a reset of either
                                                   side (Ethernet unit)
PAUSE quanta                 ``clk_eth_rx``, sys   word handshake, a word arriving while one is in
                                                   flight is dropped (Ethernet unit)
snapshot samples             core, ``clk_sdram``   FIFO with gray pointers and reset handshake
                                                   (``sdram_snapshot``, 512 x 33)
snapshot readout request     core, ``clk_sdram``   word handshake (``sdram_snapshot``)
snapshot events              ``clk_sdram``, core   word handshake (``sdram_snapshot``)
snapshot readout frames      ``clk_sdram``, sys    packet FIFO with gray pointers (``sdram_snapshot``,
                                                   512 x 33)
finger samples               core, ``clk_finger``  FIFO with gray pointers and reset handshake
                                                   (``finger_bank``, 16 x 192)
allocator records            core, ``clk_finger``  word handshake (``finger_bank``)
committed users              core, ``clk_finger``  word handshake (``finger_bank``)
committed ``LMS_STEP``       core, ``clk_finger``  word handshake (``finger_bank``)
soft-symbol blocks           ``clk_finger``, sys   packet FIFO with gray pointers (Ethernet unit,
                                                   2,048 x 33)
soft-symbol events           ``clk_finger``, sys   word handshake (Ethernet unit)
``SOFT_ENABLE``              sys, ``clk_finger``   two flops, taken at the first word of a block
finger reset                 ``clk_finger``, core  two flops, frees the allocator's slots
word acknowledge             back to the source    toggle through two flops, in every word handshake
reset handshake flags        both ways             two flops each, in every FIFO and word handshake
===========================  ====================  ====================================================

Routed delays
~~~~~~~~~~~~~

None of these paths is timed by nextpnr, because the clocks are unrelated, so
we bound them on the routed design instead. ``flow/crossings.tsv`` names the
cells of every crossing in the table above, and ``flow/check_crossings.py``
reads their delays from the SDF file that each routed seed writes. A delay is
taken from the launching clock edge, through the source flop and any logic,
to the data input of the first synchronizer flop. The check fails on a
broken bound, on a crossing whose cells it cannot find, and on a table row
that ``flow/crossings.tsv`` leaves out. It also traces every register input
back to the registers that launch its paths, and fails where one of them is
on another clock (or is a PLL's lock output) unless the input is a listed
first synchronizer flop or is fed by the word of a listed handshake. Input
pads, constant logic and reset inputs are not counted. ``make full`` runs
the check on the committed seed.

==================  ==================================================================
synchronizer        bound
==================  ==================================================================
gray pointer        the spread of the bits' arrivals is less than one source period
word handshake      the word settles at every destination flop, setup included, less
                    than one destination period after the earliest arrival of the
                    toggle at its first synchronizer flop
two flops           the latest arrival is less than one destination period
==================  ==================================================================

A gray pointer steps at most once per source cycle. While its bits arrive
within one source period of each other, the destination samples either the
old or the new value and never a mix of two steps, so the bound is 8.3 ns
from ``clk_core`` and the group clocks, 8.0 ns from ``clk_sys`` and
``clk_eth_rx``, 10 ns from ``clk_sdram`` and 12.5 ns from ``clk_finger``. The
destination of a word handshake uses the word on the second edge after it
captures the toggle, so the bound leaves a whole destination period of margin.
A single bit has nothing to race, and its bound only keeps the latency of the
crossing within a cycle.

The finger bank's crossings are checked only on a netlist built with the
bank. The reset sources are asynchronous and have no data path to time. The
memories of the alignment buffer and of the FIFOs are not timed either. A
word is written no later than the edge that moves the pointer covering it,
and is read only after that pointer has passed both synchronizer flops.

Reset of one domain alone
-------------------------

==============  ==============================================================================
reset           effect on the rest of the design
==============  ==============================================================================
``rst_rx0``     Group 0 scans and locks again, which takes about 80 us. The core sees the
                group unlocked within three cycles, blanks its antennas without a slip flag
                and takes it back when its stamps agree with ``sample_time``. Group 1, the
                core and the Ethernet link run on.
``rst_rx1``     The same for group 1.
``rst_core``    The alignment reader reloads ``sample_time`` from the first group that has
                been locked for two strobes, and both groups rejoin with the same latency in
                whole samples. A group whose clock is missing never counts as locked. The receivers keep running. The Ethernet unit flushes its core
                crossings and answers core registers with status 2 meanwhile. The finger
                bank's crossings from ``clk_core`` flush, so the bank restarts.
``rst_finger``  The core clears its finger slots. The finger bank's crossings from
                ``clk_core`` flush and stay not ready until both sides are released,
                and the bank restarts. The soft-symbol FIFO to ``clk_sys`` empties, and
                a block on the wire is cut with a bad FCS.
``rst_sdram``   The SDRAM pins go idle (CKE low, CS_n high, DQ released). The snapshot
                crossings flush and stay not ready until both sides are released, and
                the stored capture is given up.
``rst_sys``     The endpoint, the STICKY flags and the RESET requests restart. The receive
                path and the core run on.
``rst_eth_rx``  Nothing in the shell.
==============  ==============================================================================

Loss of PLL A lock resets the core and finger domains and sets STICKY bit 6.
Both PLLs run from the reference, so a lost reference resets the core, finger,
system and SDRAM domains together. The group receivers keep capturing on
their own clocks and the core reloads ``sample_time`` when PLL A locks again.
