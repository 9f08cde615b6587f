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

Shell placement
---------------

The shell (``stps_shell``, everything but the core) is placed once, and every
full build of A and of B binds each shell cell to the site it had there. Its
placement therefore stays the same across the variants and after the
soft-handover change, and only the core is placed anew in each build. The
placement is kept in ``constraints/shell.place``, one line per packed cell
with its nextpnr site, and ``flow/shell_placement.py`` writes it from a placed
netlist. ``make shell-placement`` makes it: the whole design of A is placed
with the static placer on seed 1, and the sites of its shell cells are written
out. A takes the shell's sites first and B binds to them. The first shell
placements came from the shell around the stand-in core of its unit bench
(``tb/unit/shell/stub_core.sv``), because a whole placement took more than an
hour with the heap placer. That left the Ethernet unit and the register bus
where a nearly empty die had put them, and the bound builds then reached only
91 MHz on ``clk_sys`` (``runs/2026-12-22-routing-causes.md``). With the static
placer a whole placement takes about 11 minutes.

In that run ``flow/shell_anchor.py`` fixes each group's reset synchronizer
and alignment buffer next to the group's LVDS clock pin before the rest is
placed. The synchronizer's three flip-flops and the tie LUT of its first
stage go into the slice tile nearest the pin, and the alignment buffer into
the nearest block RAM:

=======  ===========  ====================  =====================
group    clock pin    synchronizer tile     alignment buffer
=======  ===========  ====================  =====================
0        G3, bank 7   ``X2/Y44`` (left)     ``X4/Y46/EBR0``
1        J19, bank 2  ``X124/Y44`` (right)  ``X120/Y46/EBR3``
=======  ===========  ====================  =====================

The placer put the rest of each receiver next to its pins and the Ethernet
unit next to bank 6, and the file fixes all of it. The alignment reader runs
on ``clk_core`` and reads both buffers, so its registers lie in a band across
the middle rows between the two sides (around row 45), where the core's
placement has to work around them.

Binding
~~~~~~~

``flow/pnr.sh`` passes ``flow/shell_bind.py`` to nextpnr as a pre-place
script when ``SHELL_PLACEMENT`` names a placement file, which ``make full``
always does. The script sets the ``BEL`` attribute of every shell cell, and
both of nextpnr's placers bind cells with that attribute before they start and
never move them. The script stops the run if a shell cell has no site in the
file, if a cell of the file is missing from the design, or if a cell is
already held elsewhere (pins by the LPF, global clock buffers by the packer).
A shell site that cannot be kept in one variant is a fault of the floorplan,
and the shell is not placed again to get around it.

Binding by name only works if every build has the same shell cells under the
same names, packed the same way. Four steps in the flow make that so:

* ``make synth`` synthesizes ``stps_shell`` alone and each variant's core
  alone, and ``flow/stitch.tcl`` joins the two netlists under ``stps_top``
  with ``hierarchy`` and ``flatten`` only. Yosys numbers the cells it creates
  over the module being synthesized, so a shell synthesized with the core
  would be renamed by every core change. ``flow/check_stitch.py`` checks that
  every shell cell is in the stitched netlist as ``base.<name>`` and every
  core cell as ``core.<name>``, with its type and parameters unchanged.
  Synthesizing the shell twice from the same RTL gave identical netlists, so
  a fresh build folder rebuilds the same names. A change of the shell RTL or
  of Yosys renames cells, and the placement must then be made again.
* nextpnr keeps the netlist names through packing, except for the carry
  feed cells (``$nextpnr_CCU2C_<n>``), which it numbers over the whole
  design. ``flow/shell_cells.py`` names each of them after the first named
  cell of its carry chain and the number of steps to it, for the binding and
  for the release check alike.
* nextpnr drives every constant from one LUT and pairs it with one flip-flop
  whose data input is that constant. Which flip-flop it picks depends on the
  whole design, and in the first stitched builds it was a shell flip-flop of
  a different handshake in A than in B. ``flow/tie_constants.py`` therefore
  gives each of the 48 shell flip-flops with a constant data input its own
  tie LUT in the shell netlist.
* The packer pairs LUTs and flip-flops in the order in which it created the
  cells, and it creates them in name order. The shell instance is named
  ``base`` so that all its cells come before ``core.``. With the instance
  named ``shell``, 24 shell flip-flops were paired with different LUTs in A
  and B, and with ``base`` none were.

Changes to the placed shell
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A small change of the shell RTL renames far more cells than it touches.
Adding one flip-flop to ``lvds_rx`` gave 2,829 new names out of 12,388,
mostly LUTs of the Ethernet unit and the snapshot engine, because ABC maps the
flattened shell as a whole (``runs/2026-12-25-full-b32.md``). Shell placements made again for earlier changes
lost ``clk_core`` in A on most seeds (``runs/2026-12-25-full-b31.md``). So
we apply a small shell change as an ECO on the placed netlist:

* ``flow/eco/`` holds the change as a diff of the RTL file against the RTL
  the placement was made from. ``make synth-shell`` undoes the diff on a copy,
  synthesizes the shell from that copy, which gives the placed netlist under
  the placed names, and ``flow/shell_eco.py`` patches the change into it.
  The script fails if the diff no longer matches the RTL, so any other shell
  change still needs ``make shell-placement``.
* The patch for ``lvds_rx`` has two parts per group. The lock qualification
  adds a flip-flop and a LUT for ``edge_seen`` and gives the LUT in front of
  ``locked`` one more input. The buffer fill adds the seven-bit count
  ``filled_entries`` on the group clock (seven flip-flops, seven LUTs for
  their next values, two carry LUTs and one LUT for the clear), which takes
  the write pointer's clock and enable, and whose top bit feeds the lock
  synchronizer in place of ``rx_locked``. ``flow/shell_eco.py`` checks, in
  every synthesis, that the patched netlist differs from the placed one in
  exactly those cells and that their next-state functions are those of the
  RTL over every input and every count. ``make shell-eco-test`` (in ``make
  ci``) shows the check failing on a wrong LUT in front of ``locked`` and on
  a count that does not stop, and the diff refusing an RTL file that it has
  already been undone on.
* ``constraints/shell_eco.place`` binds the ``edge_seen`` pair in the free half
  of the slice that holds its group's ``locked`` flip-flop, which has the same
  clock and no set or reset. Each count fills a tile that the shell leaves
  empty beside its group's lock synchronizer (X10/Y37 for group 0, X116/Y33
  for group 1) and one slice of the next tile, each flip-flop after its own
  LUT. A and B place them alike.

A new shell placement is made from the present RTL, so it takes the ECO
out of the build. Its files then stay in the tree for the commits that used
them.

Release check
~~~~~~~~~~~~~

``flow/check_shell.py`` reads two placed or routed netlists, or one netlist
and the placement file, and fails on any shell cell that is missing from
either side or sits on another site. It also fails if a netlist cannot be
read or holds a cell that belongs to no known part (shell, pins, global
buffers, core, the two constant drivers, carry feed cells of either). ``make
full`` checks its first seed against ``constraints/shell.place``, and ``make
release`` builds both variants and compares the routed netlists of A and B.
``make shell-check-test`` (part of ``make ci``) runs the check on the
fixtures in ``tests/cases/shell``: the two builds that differ only in their
core and in the numbers of their feed cells pass, and one shell flip-flop on
another site, a cell of no known part and a missing file each fail.

Results of the shell placement
------------------------------

Since 4a0930b the shell placement comes from the whole design of A
(``make shell-placement``), and the last one, at 26ad5dc, holds 12,699 cells.
Both variants were then routed on four seeds each with every shell cell bound
(run b7 of ``runs/2026-12-22-full-routed.md``). The receive clocks met on every
seed (128.44 to 200.24 MHz, goal 120 MHz), and the routed seed 1 of A and of B
have the same 12,707 shell cells, global buffers included, on the same sites.
The paragraphs below describe the earlier placements around a stand-in core.

The full-size placements of A and B below were made on seed 1 with
``SHELL_PLACEMENT=constraints/shell.place PLACE_ONLY=1`` and
``PNR_EXTRA="--placer-heap-alpha 1.5"``, which makes the heap placer
converge in a few iterations, and were not routed
(``runs/2026-12-22-shell-placement.md``). In both, the binding script bound
9,090 cells and found the other 138 (pins and I/O logic) already at their
sites, and nextpnr placed 9,228 cells from constraints.
``flow/check_shell.py`` found every shell cell of each placement on its site
in ``constraints/shell.place``, and the two placements the same, global clock
buffers included (9,236 cells). The group
clocks run entirely inside the shell, so their figures are those of the
shell placement in every build:

==============  ==================================  ==============================
clock           nextpnr after placement, MHz        worst estimated path, ns
==============  ==================================  ==============================
``clk_rx0``     165.07 (93.91 on A13, before)       7.38, ``rst_rx[0]`` to the receiver
``clk_rx1``     178.00 (66.98 on A13, before)       6.77, ``rst_rx[1]`` to the receiver
==============  ==================================  ==============================

The worst path of each group clock is still its reset, now from the
synchronizer at the pins into the receiver, with no endpoint over the 8.33 ns
period in ``flow/placed_timing.py``. These are estimates after placement. No
full-size build was routed. The shell placement around the stand-in core was
routed, and there ``clk_rx0`` reached 151.22 MHz and ``clk_rx1`` 165.76 MHz,
with the group 1 reset (6.03 ns) as the worst path of its clock.

The shell cells that drive the core were placed around the stand-in core, and
it shows: among the worst ``clk_core`` groups of these placements are the
core reset copies ``rst_core_unit[]`` into the detector and the register bus
``core_reg_addr[]`` into the user table, at 15 to 17 ns. A shell placement
taken from a placement of the whole design, with the same anchors
(``SHELL_ANCHOR=1`` on the real netlist), should place them better, but that
run takes more than an hour and has not been made.

A planted difference was caught: with the group 1 synchronizer's last flop
moved from ``X124/Y44/SLICEB.FF0`` to ``X60/Y44/SLICEB.FF0`` in a copy of the
placed B netlist, the check reported that cell and failed.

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
rx_left   1 to 40         ``base.receive.g_group[0].``
rx_right  86 to 125       ``base.receive.g_group[1].``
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

With the shell bound, its cells already have their sites when the region
script runs, so the two receiver regions have no effect and only the core's
regions matter.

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

