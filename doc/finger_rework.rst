Finger bank rework
==================

The finger bank is built today as four finger units, each serving a quarter
of the users with its own code generator, user table, turn pipeline, record
processor, finger state, user sums and adaptation. The units differ only in
the users they serve, so all of that control is built four times.
We rebuild the bank as one control plane and four antenna-pair slices. The
plane decides what every finger does in each round, and each slice despreads
and combines two antennas of every finger with the plane's decisions. One
adaptation engine serves the whole bank. The arithmetic, the model and the
soft symbols are unchanged.

Slices and plane
----------------

Slice ``k`` holds antennas ``2k`` and ``2k + 1``. In A it serves those two
antennas of all 128 fingers, in eight groups of 16 fingers, so every finger
is spread over the four slices. A group reads its own window of one antenna
pair (one EBR) and adds one sampling instant of both antennas per cycle. The
work is exactly that of today's units: eight groups of two antennas make 16
chip operations a cycle, as two groups of eight antennas do now.

The plane issues one turn for each group position. All four slices take the
same finger in the same cycle, so the plane reads the control word and the
code ring once and sends the finger's start, chips and flags to the four
slices. Each slice's combiner weights its own pair and passes a partial
finger output (two 33-bit components) to the finger-output tree, three
registered adders that sum the four partials into the finger output ``y``.
The plane adds ``y`` into the user sum, keeps the finger state, runs the
records and sends the soft symbols. For example, finger 37 in A is finger 5
of group 2, which starts a turn in cycle 4 of every round and takes finger
37 in each round ``r`` with ``r mod 16 = 5``. In that turn the plane reads its
control word and its user's code word, and the four slices each despread
their two antennas of that finger. Its partials meet in the tree 3 cycles
after the combiners take them, and the plane adds the sum into the user's
entry.

In B a finger has the four antennas of its sector, so slices 0 and 1 serve
sector 0 and slices 2 and 3 serve sector 1, each with eight groups. The two
sectors' fingers are different, so the plane of B has two turn lanes, one
per sector, with their own control words, code rings, user sums and record
queues. The code generator, the loader and the committed table are shared.

Adaptation engine
-----------------

A pilot's last symbol writes its finished sum into the upper half of its
slice's pilot memory, as today, and pushes a job into the engine's queue.
Once per round the plane reserves two read cycles of every slice's pilot and
weight memories, in cycles the combiner leaves free, and the four slices
load the job's operands (pilot sum and weight of each antenna) into fetch
registers. The engine takes them one antenna every two cycles over an OR
bus, each slice driving zero outside its own antennas, and keeps them in a
16-entry LUT RAM for the update pass.

The datapath is the present job's, widened to five product lanes. Three
lanes form ``G`` and ``E`` in the pilot pass, two products per antenna each,
and two lanes form the rotation or the LMS product in the update pass of the
previous job. Each 19 x 18 product takes two multipliers, split as today.
One rounding shifter takes each new weight's I part and then its Q part, and
a fixed rounder takes ``G``. New weights go back to the slice of their
antenna, into the target bank and copy 0, through the slice's own write port.

Budgets
-------

Present figures are ``synth_ecp5`` of each module alone at 61125ef (the RTL
of f866392 for these modules), LUT4 counted as the unit table counts it. The
per-part split of the unit comes from builds with ``ADAPT=0`` (2,537 LUT4 in
A, 2,932 in B), the groups alone (291 and 173 LUT4), and the walk of
``runs/2026-12-24-finger-cut.md`` for the code generator (460) and the
combiner (470). B's code generator is taken as A's, because its 16 users
still fit one 16-deep LUT RAM, and the control row is what remains.

==========================================  ==========  ==========  ==========  ==========
part, LUT4                                  A present   A proposed  B present   B proposed
==========================================  ==========  ==========  ==========  ==========
despread groups and pair buses              3,096       3,096       3,536       3,096
combiners and finger-output tree            1,880       2,080       1,880       2,020
code generator, loader and ring control     1,840       630         1,840       930
turns, records, capture, state, user sums   3,332       1,646       4,472       2,694
adaptation                                  7,400       2,000       8,320       2,031
front, crossings, record queues, blocks     2,075       2,075       3,177       2,793
bank                                        19,623      11,527      23,225      13,564
==========================================  ==========  ==========  ==========  ==========

Each proposed row is derived as follows.

* The groups do the same additions, and the per-group control (55 LUT4, from
  291 = 55 + 8 x 29.5 and 173 = 55 + 4 x 29.5) moves to the plane, so the row
  is unchanged in A. A slice has eight pairs, as a unit has now, so its pair
  bus is the same. B's two lanes issue their group ``g`` in the same cycle
  and share its sequencing, which saves 8 x 55.
* The combiners are unchanged. The tree adds three adders of two 33-bit
  components in A (200 LUT4) and one per sector in B (140).
* One generator for 32 users steps four chips at a time: the present 460,
  one more LUT RAM bank of state per 16 users (72 each) and a 4-chip step
  (100). B's generator serves 64 users at eight chips a step: 460, three more
  banks and an 8-chip step of 250, 930 in all.
* The control of today's unit grew by 34% from A to B when the fingers and
  users doubled (833 to 1,118 LUT4). The plane has four times the fingers of
  a unit of A, so we take 833 x 1.34^2 = 1,496, and 150 for the engine's
  state fields. B's second lane adds 60% of a lane.
* The engine is the sketch ``doc/sketch/adapt_engine.sv`` (1,478 LUT4, 1,388
  flip-flops, 1 EBR and 10 multipliers in A, 1,509 in B), 250 for what the
  sketch leaves out (``|G|^2`` of a new finger, epochs, job completion to the
  plane) and the slices' fetch selects (4 x 68). The sketch's second operand
  bus stands in for the replay LUT RAM, at the same 68 LUT4.
* B's record queues fall from four to two. Nothing else in the bank's own
  logic is counted as saved.

Each sketch in ``doc/sketch`` is synthesized with ``yosys -p "read_slang
doc/sketch/NAME.sv --top NAME; synth_ecp5 -top NAME; stat"``, and the engine
of B with ``-G NA=4 -G FINGER_BITS=9`` after the top. Flip-flops and
memories:

=====================  ==========  ==========  ==========  ==========
bank                   A present   A proposed  B present   B proposed
=====================  ==========  ==========  ==========  ==========
flip-flops (rough)     18,114      12,500      18,955      13,200
EBR                    68          64          80          79
MULT18X18D             40          42          40          42
=====================  ==========  ==========  ==========  ==========

The flip-flops of the plane and slices are scaled with their LUT4, and those
of the engine come from the sketch with 136 fetch registers a slice. The EBRs
are windows 32, weights 8 and pilot sums 8 in both variants (weights 16 with
six slots per user, whose banks and copies pass 512 words), then code rings
2 and 8, control words 1 and 2, user sums 4 and 16 (one 72-bit word an
entry), the engine's job queue 1, the record queues 6 and 0 and the block
buffer 2 and 4. A then uses 138 of the 156 multipliers and 187 of the 208
EBRs, and B 102 and 203.

The bank's cells in the pack are 1.066 (A) and 1.083 (B) of its LUT4, the
ratio of nextpnr's cells to LUT4 in the unit tables. The whole design then
packs at about 69,363 - 1.066 x 8,096 = 60,730 LUT cells in A (73%) and
72,267 - 1.083 x 9,661 = 61,800 in B (74%). Three further cuts bring them
closer to the goal:

=============================================  =========  =========
reserve, LUT4                                  A          B
=============================================  =========  =========
plane reads the crossings' committed table     250        400
finger state and sample FIFO in EBR (+2 EBR)   300        300
ABC delay target on ``clk_finger`` (3.5%)      400        470
whole design, LUT cells                        59,720     60,540
=============================================  =========  =========

The delay target is the one measured in ``runs/2026-12-23-bank-capacity.md``
(3,410 to 3,230 LUT4 cells on one unit with ``-D 9000``, about 720 of a bank
near 21,000 LUT4). A then lands at 71.4% of the LUT cells, about 700 cells
above the goal, and B about 1,500 above it.

Rates
-----

A round is 16 cycles and a slot 16 rounds. The table gives each shared
resource's load per round with four slots per user, with the two soft-handover
fingers per unit (one more group in every slice or lane) and with six slots
per user.

===========================================  ==========  ==========  ==========
per round, A and B (per lane)                4 slots     +2 a unit   6 a user
===========================================  ==========  ==========  ==========
groups (turns of the plane or lane)          8           9           12
combiner cycles of each slice                8           9           12
pair-bus events of each slice                16          18          24
user-sum port (adds and 2 sends)             10          11          14
engine fetches, reserved                     1           1           1
jobs of a pilot period, A (one lane)         128         136         192
jobs of a pilot period, B (each lane)        128         136         192
===========================================  ==========  ==========  ==========

Nine or more groups put more than 16 events on the pair bus, so those builds
give the middle chips their own bus, as the six-slot unit does now. The
combiner keeps at least 4 free cycles a round, and 2 of them go to the
engine's fetch, which leaves 2 for dropped symbols at six slots per user.
The plane issues a turn every second cycle for eight groups and must take
one in every cycle from the ninth. The control words take a read at the
issue and a write at the decision of each turn, and the code ring one read,
which fit the EBR ports at one turn a cycle.

The engine takes 16 cycles for the pilot pass of a job of A (8 antennas,
two cycles each) and 16 for the update pass, which overlaps the next job's
pilot pass, so it finishes a job a round. A job of B takes 8 cycles, so the
engine finishes the two lanes' jobs of a round. With every slot active the
engine is busy 2,048, 2,176 or 3,072 cycles of the 4,096 of a pilot period
in either variant (50, 53 and 75%).

The deadline is worked in rounds for the worst case, in which every finger
of a lane ends its pilot in the same round ``r``, with six slots per user:

1. Each group takes the pilot's last symbol at most 17 rounds after its last
   chip, as today, so every job is queued by ``r + 17``.
2. One fetch a round serves the queue in order, so the last of 192 jobs is
   fetched in round ``r + 17 + 191 = r + 208``.
3. Its pilot pass, the solve (about 6 cycles), its update pass and the
   rounding take about 42 cycles, 3 rounds, so its last weight is written in
   round ``r + 211``.
4. The weights apply from slot ``s + 17``, 272 rounds after the pilot's last
   symbol, which leaves 61 rounds. With the two handover fingers per unit it
   leaves 117 rounds and with four slots 124.

Today the same case leaves 272 - 17 - 208 = 47 rounds in A and none in B,
and six slots per user do not fit at all.

The code generator takes 4 steps a user and symbol in A (32 x 4 = 128 of
256 cycles) and 2 in B (64 x 2). The loader steps a new user in the other
half of the cycles, at most 12,500 steps of A (3,125 samples) or 6,250 of B
(1,563 samples) for the 50,000 chips of a frame, against 6,700 samples a user
today. The finger-output tree adds 3 cycles to a soft symbol, well inside
the 15 rounds that the ``ND / 32 + 3`` slot latency leaves.

Specification changes
---------------------

No arithmetic changes, and ``model/stps/finger.py`` stays as it is. The
Fingers section of the specification changes where it names units: users
are served by one plane (A) or one lane a sector (B), a record queue a lane,
and the loader's rule becomes 3,125 ``m`` samples in A and 1,563 ``m`` in B
with ``m`` the users written together into the plane. The default first grid
(13,312 samples after the boundary) then covers four new users in A and
eight in B, where it covered one a unit.

Candidates not taken
--------------------

* The engine beside the present units saves about 5,400 LUT4 in A and 6,300
  in B, which leaves the whole design near 63,600 and 65,500 cells. It is
  the first step below, not the plan.
* Code generation alone in the shared front, one generator an engine at
  four chips a step, takes 2 x 630 against 1,840 LUT4 and saves about 580 in
  either variant. Its ring words reach the units on one bus with a write
  enable each, a few LUT4. The plane takes this over.
* Forming the engine's products in the combiners' free cycles was sketched
  too (``doc/sketch/slice_combiner.sv`` and ``adapt_solve.sv``). The operand
  selects add 347 LUT4 a combiner (611 against 264 with
  ``-G ADAPT_PRODUCTS=0``), and with the solve (669) and the product bus it
  comes to about 2,340, above the dedicated engine.
* The plane keeps one copy of the finger state, which the control row counts,
  where each unit now keeps the job's copy and the combiner's.
* Chip-rate sums in distributed RAM took 13,441 LUT4 a unit before the
  block-RAM windows (5,945 after), so the windows stay.
* The combiners' post-adds could move into ALU54B cells, which Yosys does not
  infer and whose nextpnr timing we have not checked. Not counted.

Risks
-----

* The plane's control row is scaled, not built. The six-slot unit of A
  grows faster (3,420 LUT4 with ``ADAPT=0`` against 2,537, about 400 of it
  control for 16 more fingers). Growing that way, nearly in proportion to
  the fingers, the plane's control would reach about 3,300 LUT4 and A about
  61,500 cells with the reserves. The plane is therefore synthesized alone
  before the slices are written.
* The finger state's read-modify-write held the unit of B at 99.97 to
  107.75 MHz alone until the combiner got its own copy of the state. The
  plane writes it up to once a cycle for 128 to
  192 fingers, so it must be read at the turn's issue, 16 cycles ahead, with a
  forward of any job write in between.
* The plane drives four slices that the placer will spread. Each slice
  registers the turn it receives, about 100 flip-flops, which is counted.
* With the reserves A stays about 700 cells and B about 1,500 above the
  goal. The probe of A put the limit near 70% without a converged route, and
  B's limit was never probed. The rest needs cuts that this plan does not
  estimate, in the bank's own logic (the block gatherer then has one source
  a lane instead of four units) or outside the bank.
* The soft-handover build adds a group to every slice or lane and the middle
  chips' second bus, about 1,100 LUT4 and 4 EBR in each variant.

Order of work
-------------

Every step keeps the benches bit for bit with the model, and
``tb/unit/finger/run.py --corrupt`` must fail after each.

1. The rework is reviewed as the architecture was, and its findings go into
   ``design_review.rst``.
2. The engine with the present four units. ``make unit-finger`` (four and six
   slots), ``make unit-finger-crowd``, ``make unit-bank``, and
   ``tb_soft_users``, ``tb_soft_pause``, ``tb_finger_reset`` and
   ``tb_soft_upper`` in A and B. A new crowd case ends every pilot of a
   unit in one round and checks each weight against its switch slot.
3. The plane alone is synthesized against its rows above, and the plan is
   revisited if its control passes 2,000 LUT4.
4. Plane and slices in A. The bank bench replaces the unit bench, and the
   same top-level cases run, with ``make units`` and ``make synth pack
   FINGER_BANK=1`` against the table above.
5. B's second lane, with the same benches in B.
6. The reserves, one at a time, each with a pack of both variants.
7. ``make full VARIANT=A FINGER_BANK=1`` and then B, on four seeds.
