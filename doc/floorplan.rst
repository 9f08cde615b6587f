Floorplan
=========

The die is laid out around its pins. Group 0 arrives in bank 7 on the left
edge and group 1 in bank 2 on the right edge, so each group's receiver and
alignment buffer is placed next to its own pins. The eight chip filters and
sample buffers sit in the middle, where both engines can reach all antennas.
Engine 0 with its two grid pages takes the left half and engine 1 the right
half, each reaching into the middle for its samples. The path detector reads
both engines' pages and is placed in the middle with the filters. The
Ethernet PHY is on the left edge (bank 6) and the SDRAM along the top (banks 0
and 1), and their logic is left to the placer.

.. code-block:: text

   column   1                36       54      72      86                125
   rx_left  |==================|
   left     |==================================|
   middle                    |==========================|
   right                              |===================================|
   rx_right                                           |===================|
            banks 7 and 6 (left edge)                      banks 2 and 3 (right edge)

Each region spans the full height of the 126 x 95 tile grid (rows 1 to 94),
and neighbouring regions overlap so that the placer keeps room to spread.
Each engine region reaches 37 columns into the middle, and the two engine
regions share columns 54 to 72, which is where an engine's sample reads and
the detector's grid reads cross.

Regions
-------

``flow/floorplan.py`` is a nextpnr pre-place script, and ``flow/pnr.sh``
passes it to each full-size run with the LPF. It creates one rectangular
region per unit and constrains every cell whose name starts with the unit's
prefix, except I/O cells, I/O logic, delay cells, PLLs and clock buffers,
which must stay free for the pins and the global network.

========  ==============  =============================================
region    columns         cells
========  ==============  =============================================
rx_left   1 to 40         ``receive.g_group[0].`` (group 0 receiver)
rx_right  86 to 125       ``receive.g_group[1].`` (group 1 receiver)
middle    36 to 90        ``core.antenna[`` and ``core.detector.``
left      1 to 72         ``core.search[0].`` (engine 0)
right     54 to 125       ``core.search[1].`` (engine 1)
========  ==============  =============================================

The same script serves both variants. In A both engines read all eight
antennas from the middle. In B engine 0 reads group 0's antennas 0 to 3 and
engine 1 reads antennas 4 to 7, so each engine's samples come from the side
it is placed on. The script prints the number of cells it constrained per
region, and ``flow/placement_png.py`` draws a routed netlist's placement with
one colour per unit for a quick look.

Cells left to the placer are the alignment reader (``receive.reader``), the
clock and reset logic, the core registers, the Ethernet unit and the SDRAM
I/O cells. The Ethernet unit is small and talks mostly to its pins and to
``clk_sys`` logic, so the placer keeps it near bank 6 unaided.

What is built
-------------

The region script is built, but the full-size runs do not use it yet.
Region constraints hung the static placer even on a small test, and with the
heap placer the whole design found no legal site for some cells
(``runs/2026-12-21-floorplan-regions.md``). The script now gives cells that
the packer made (carry halves, RAM write ports) the region of their
neighbours and keeps each cluster in one region, but the heap legaliser still
gave up on a sequencer LUT that Yosys shares between the two engines, and
without its attempt limit it did not finish the first legalisation in 50
minutes. ``flow/pnr.sh`` therefore applies it only with ``FLOORPLAN=1``. The
regions are still set from the plan rather than from measured unit sizes.

The requirement that the shell's placement be identical in both variants is
not built. A pre-place script keeps each unit inside its region, but nextpnr
still picks every shell cell's site from the whole netlist, so the shell lands
on different sites in A and B and will move again when the soft-handover
fingers are added. The fix we intend is to synthesize the shell as its own
netlist, place it once, fix its cells to those sites in every build, and
compare the shell's cells and sites between the two variants at release.
