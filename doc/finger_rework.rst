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
per sector, with their own control words, code rings, user sums, record
queues and job queues. The code generator, the loader and the committed table
are shared. The plane of A keeps one record queue per engine, because a
record waiting for its slot's previous record must not hold up the other
engine's records.

Adaptation engine
-----------------

A pilot's last symbol writes its finished sum into the upper half of its
slice's pilot memory, as today, and pushes a job into its lane's job queue.
Once per round the plane reserves two read cycles of every slice's pilot and
weight memories, in cycles the combiner leaves free, and the four slices
load the job's operands (pilot sum and weight of each antenna) into fetch
registers. In B both lanes fetch in the same cycles, each from its own two
slices. The engine takes the operands one antenna every two cycles over an
OR bus, each slice driving zero outside its own antennas, and keeps them in a
16-entry LUT RAM for the update pass.

A pass starts at the round boundary after its fetch. The engine takes the
next job in the last cycle of a pass, so passes follow with no idle cycle and
a job of A takes exactly one round. In B the lanes take turns, lane 0's job in
cycles 0 to 7 of the round and lane 1's in cycles 8 to 15. A pass reads slice
``k``'s fetch registers in its cycles ``4k`` to ``4k + 3``, so the next fetch,
a round later, never overwrites a register still in use. A pass that started
one cycle late would still be reading slice 3 when the next fetch lands, so
the engine leaves no idle cycle while jobs are waiting.

The datapath is the present job's, widened to five product lanes. Three
lanes form ``G`` and ``E`` in the pilot pass, two products per antenna each,
and two lanes form the rotation (weight times ``c``) or the LMS product
(pilot sum times the conjugate error) in the update pass of the previous job.
Each 19 x 18 product takes two multipliers, split as today. Two more
multipliers in the solve form ``G_re^2 + G_im^2`` for a new finger's shift.
A job's first product loads the accumulators rather than adding to them, and
the job, its shift and its weights travel down the pipeline with the data,
because the next job enters before the last one leaves. One rounding shifter
takes each new weight's I part and then its Q part, and a fixed rounder takes
``G``. New weights go back to the slice of their antenna, into the target
bank and copy 0, through the slice's own write port.

Budgets
-------

Present figures are ``synth_ecp5`` of each module alone at 61125ef (the RTL
of f866392 for these modules), LUT4 counted as the unit table counts it. The
per-part split of the unit comes from builds with ``ADAPT=0`` (2,537 LUT4 in
A, 2,932 in B), the groups alone (291 and 173 LUT4), and the walk of
``runs/2026-12-24-finger-cut.md`` for the code generator (460) and the
combiner (470). B's code generator is taken as A's, because its 16 users
still fit one 16-deep LUT RAM, and the control row is what remains.

==========================================  ==========  ==========  ==========  ==========  ===============================
part, LUT4                                  A present   A proposed  B present   B proposed  basis of the proposed figure
==========================================  ==========  ==========  ==========  ==========  ===============================
despread groups and pair buses              3,096       3,096       3,536       3,096       fitted to two measured builds
combiners and finger-output tree            1,880       2,080       1,880       2,020       combiners measured, tree estimated
code generator, loader and ring control     1,840       780         1,840       930         estimated
turns, records, capture, state, user sums   3,332       1,646       4,472       2,794       scaled, not built
adaptation                                  7,400       2,268       8,320       2,324       sketch measured, 522 estimated
front, crossings, record queues, blocks     2,075       2,075       3,177       2,793       A measured, B's cut estimated
bank                                        19,623      11,945      23,225      13,957
==========================================  ==========  ==========  ==========  ==========  ===============================

Each proposed row is derived as follows.

* The groups do the same additions, and the per-group control (55 LUT4, from
  291 = 55 + 8 x 29.5 and 173 = 55 + 4 x 29.5) moves to the plane, so the row
  is unchanged in A. A slice has eight pairs, as a unit has now, so its pair
  bus is the same. B's two lanes issue their group ``g`` in the same cycle
  and share its sequencing, which saves 8 x 55.
* The combiners are unchanged. The tree adds three adders of two 33-bit
  components in A (200 LUT4) and one per sector in B (140).
* One generator steps eight chips at a time in both variants, so that the
  loader is as fast in A as in B: the present 460, one more LUT RAM bank of
  state per 16 users (72 each) and the 8-chip step (250), 780 in A and 930 in
  B.
* The control of today's unit grew by 34% from A to B when the fingers and
  users doubled (833 to 1,118 LUT4). The plane has four times the fingers of
  a unit of A, so we take 833 x 1.34^2 = 1,496, and 150 for the engine's
  state fields. B's second lane adds 60% of a lane, and 100 more address the
  code rings and user sums of each lane by 36 slots (see the EBR table).
* The engine is the sketch ``doc/sketch/adapt_engine.sv`` (1,746 LUT4, 1,763
  flip-flops, 1 EBR and 12 multipliers in A, 1,802 LUT4 and 2 EBR in B with
  its two job queues), 250 for what the sketch leaves out (epochs, job
  completion to the plane) and the slices' fetch selects (4 x 68). The
  sketch's second operand bus stands in for the replay LUT RAM, at the same
  68 LUT4. The sketch measured 1,478 LUT4 before its passes were chained and
  the rotation's weight select and ``|G|^2`` were added.
* B's record queues fall from four to two. Nothing else in the bank's own
  logic is counted as saved.

Each sketch in ``doc/sketch`` is synthesized with ``yosys -p "read_slang
doc/sketch/NAME.sv --top NAME; synth_ecp5 -top NAME; stat"``, and the engine
of B with ``-G NA=4 -G FINGER_BITS=9 -G LANES=2`` after the top. The
engine's testbench pushes 20 jobs back to back and runs each job again on an
engine of its own. It fails unless every job starts ``2 NA`` cycles after the
one before and writes all its weights as it does alone:

.. code-block:: text

   iverilog -g2012 -o build/adapt_engine_tb doc/sketch/adapt_engine_tb.sv doc/sketch/adapt_engine.sv
   vvp -n build/adapt_engine_tb

with ``-P adapt_engine_tb.NA=4 -P adapt_engine_tb.LANES=2 -P
adapt_engine_tb.FINGER_BITS=9`` for B. Both pass, with jobs starting 16
cycles apart in A (cycles 7 to 311) and 8 apart in B (7 to 159). The sketch
before the chaining started them 17 and 9 cycles apart and failed. A job's
last weight is written 47 cycles after its pass starts in A and 31 in B.

Flip-flops and memories:

=====================  ==========  ==========  ==========  ==========
bank                   A present   A proposed  B present   B proposed
=====================  ==========  ==========  ==========  ==========
flip-flops (rough)     18,114      12,900      18,955      13,600
EBR                    68          64          80          74
MULT18X18D             40          44          40          44
=====================  ==========  ==========  ==========  ==========

The flip-flops of the plane and slices are scaled with their LUT4, and those
of the engine come from the sketch with 136 fetch registers a slice. A then
uses 140 of the 156 multipliers and B 104.

The EBRs are counted for the four-slot bank, for the soft-handover build (two
more fingers a unit, one more group in every slice or lane) and for six slots
per user. A slice's weights take four words a finger and antenna (two banks,
each with a copy), so 128 fingers fill the 512 words of an EBR exactly. The
136 fingers of A's handover build and the 192 of six slots therefore double
the weight EBRs. In B's handover build the four extra fingers of each slice
keep their 16 weight words an antenna in LUT RAM instead (nine 16 x 4 RAMs
an antenna, about 600 LUT4 for the bank with the read selects), because B
has no 8 EBRs to spare. Each lane of B addresses its code ring and user sums
by 36 slots instead of 64. A code word is read up to 33 slots after it is
written (a turn at delay 1,023), and a user sum lives from its first add to
its send ``ND / 32 + 3`` = 35 slots later, so 36 slots hold both. A lane's 32
users then take 1,152 words, 3 EBRs of code ring and 6 of user sums instead
of 4 and 8. The EBRs are counted from the memories' sizes, except the job
queues, which the sketch measures.

=============================  =====  =====  =====  =====  =====  =====
EBR                            A 4    A +2   A 6    B 4    B +2   B 6
=============================  =====  =====  =====  =====  =====  =====
windows                        32     36     48     32     36     48
weights                        8      16     16     8      8      16
pilot sums                     8      8      8      8      8      8
code rings                     2      2      2      6      6      6
control words                  1      1      1      2      2      2
user sums                      4      4      4      12     12     12
job queues                     1      1      1      2      2      2
record queues                  6      6      6      0      0      0
block buffer                   2      2      2      4      4      4
bank                           64     76     88     74     78     98
whole design                   187    199    211    198    202    222
with the EBR reserve below     189    201    213    200    204    224
=============================  =====  =====  =====  =====  =====  =====

The columns are four slots, two more fingers a unit and six slots per user.
The rest of the design takes 123 EBRs in A and 124 in B. The handover build
fits the 208 EBRs of the device in both variants, with 7 and 4 to spare
after the reserve. Six slots per user do not fit in either, and the bank is
not planned for them.

The bank's cells in the pack are 1.066 (A) and 1.083 (B) of its LUT4, the
ratio of nextpnr's cells to LUT4 in the unit tables. The whole design then
packs at about 69,363 - 1.066 x 7,678 = 61,180 LUT cells in A (73%) and
72,267 - 1.083 x 9,268 = 62,230 in B (74%). Three further cuts bring them
closer to the goal:

=============================================  =========  =========
reserve, LUT4                                  A          B
=============================================  =========  =========
plane reads the crossings' committed table     250        400
finger state and sample FIFO in EBR (+2 EBR)   300        300
ABC delay target on ``clk_finger`` (3.5%)      400        470
whole design, LUT cells                        60,170     60,960
=============================================  =========  =========

The delay target is the one measured in ``runs/2026-12-23-bank-capacity.md``
(3,410 to 3,230 LUT4 cells on one unit with ``-D 9000``, about 720 of a bank
near 21,000 LUT4). A then lands at 71.9% of the LUT cells, about 1,170
cells above the goal, and B about 1,960 above it.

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
engine fetches, reserved (each lane)         1           1           1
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
engine finishes one job of each lane a round. With every slot active the
engine is busy 2,048, 2,176 or 3,072 cycles of the 4,096 of a pilot period
in either variant (50, 53 and 75%).

The deadline is worked in rounds for the worst case, in which every finger
of a lane ends its pilot in the same round ``r``. We take the largest count,
192 jobs a lane, even though six slots per user do not fit the EBRs:

1. Each group takes the pilot's last symbol at most 17 rounds after its last
   chip, as today, so every job is queued by ``r + 17``.
2. One fetch a round serves the lane's queue in order, so the last of 192
   jobs is fetched in round ``r + 17 + 191 = r + 208``.
3. Its pass starts at the next round boundary, and the sketch writes its
   last weight 47 cycles later in A, so within round ``r + 211``. Lane 1 of B
   starts 8 cycles into the round and finishes 8 + 31 = 39 cycles after the
   boundary, in the same round.
4. The weights apply from slot ``s + 17``, 272 rounds after the pilot's last
   symbol, which leaves 272 - 211 = 61 rounds. With the two handover fingers
   per unit (136 jobs) it leaves 117 rounds and with four slots (128) 125.

The two lanes of B do not wait for each other. For example, if lane 0's 192
pilots end in round ``r`` and lane 1's in ``r + 17``, lane 0's jobs are
fetched in rounds ``r + 17`` to ``r + 208`` and lane 1's, from its own queue
in the same rounds, in ``r + 34`` to ``r + 225``. Lane 1's last weight is
written in round ``r + 228``, 61 rounds before its deadline of ``r + 289``.
Today the worst case leaves 272 - 17 - 208 = 47 rounds in A and none in B,
and six slots per user do not fit at all.

The code generator takes 2 steps of eight chips a user and symbol (32 x 2 =
64 of 256 cycles in A, 64 x 2 = 128 in B). The loader steps a new user in the
other half of the cycles, 6,250 steps or 12,500 cycles (1,563 samples) for the
50,000 chips of a frame. With the same allowance for writing the user into
the plane as today's 6,700 samples has over its bare 6,250, a user takes up
to 13,400 cycles (1,675 samples). The finger-output tree adds 3 cycles to a
soft symbol, well inside the 15 rounds that the ``ND / 32 + 3`` slot latency
leaves.

Specification changes
---------------------

No arithmetic changes, and ``model/stps/finger.py`` stays as it is. The
Fingers section of the specification changes where it names units. Users are
served by one plane (A) or one lane a sector (B), with a record queue per
engine in A and per lane in B, so a record held for its slot's previous
record delays only its own engine's records. The loader's rule becomes
1,675 ``q`` samples in both variants, from the time the table reached the
bank, where ``q`` counts the users queued in the loader at that time from
either engine, the new user included. For example, in A engine 0 commits
four new users at ``t0`` and engine 1 one more at ``t0 + 500``. Engine 1's
user has ``q = 5`` and is defined from ``t0 + 500 + 8,375``, well before its
first grid at ``t0 + 13,812``. A full reload after a finger restart takes
32 x 1,675 = 53,600 samples, as today's 8 x 6,700. The default first grid
(13,312 samples after the boundary, less 100 for the table to arrive) covers
seven users queued together, where it covered one a unit. Eight new users of
one engine and one of the other lie outside the rule in either variant.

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
* Double-buffered fetch registers (136 flip-flops a slice) would also keep a
  late pass's operands, but with its idle cycle a job of A takes 17 cycles,
  so 192 jobs take 204 rounds instead of 192. Chaining adds a load select to
  each of the three 38-bit pilot accumulators, about 110 LUT4, and nothing
  in the slices.
* The combiners' post-adds could move into ALU54B cells, which Yosys does not
  infer and whose nextpnr timing we have not checked. Not counted.

Risks
-----

* The plane's control row is scaled, not built. The six-slot unit of A
  grows faster (3,420 LUT4 with ``ADAPT=0`` against 2,537, about 400 of it
  control for 16 more fingers). Growing that way, nearly in proportion to
  the fingers, the plane's control would reach about 3,300 LUT4 and A about
  61,900 cells with the reserves. The plane is therefore synthesized alone
  before the slices are written.
* The finger state's read-modify-write held the unit of B at 99.97 to
  107.75 MHz alone until the combiner got its own copy of the state. The
  plane writes it up to once a cycle for 128 to
  192 fingers, so it must be read at the turn's issue, 16 cycles ahead, with a
  forward of any job write in between.
* The plane drives four slices that the placer will spread. Each slice
  registers the turn it receives, about 100 flip-flops, which is counted.
* With the reserves A stays about 1,170 cells and B about 1,960 above the
  goal. The probe of A put the limit near 70% without a converged route, and
  B's limit was never probed. The rest needs cuts that this plan does not
  estimate, in the bank's own logic (the block gatherer then has one source
  a lane instead of four units) or outside the bank.
* The soft-handover build adds a group to every slice or lane and the middle
  chips' second bus, about 1,100 LUT4 in each variant, with 12 EBR in A and
  4 EBR and about 600 LUT4 of weight RAM in B. B then has 4 EBRs to spare
  after the reserve, so any EBR that the rest of B gains must be found
  elsewhere first.

Order of work
-------------

Every step keeps the benches bit for bit with the model, and
``tb/unit/finger/run.py --corrupt`` must fail after each.

1. The rework was reviewed as the architecture was. Its findings are in
   ``design_review.rst``, and the plan above carries their fixes.
2. The engine with the present four units. ``make unit-finger`` (four and six
   slots), ``make unit-finger-crowd``, ``make unit-bank``, and
   ``tb_soft_users``, ``tb_soft_pause``, ``tb_finger_reset`` and
   ``tb_soft_upper`` in A and B. A new crowd case ends every pilot of a
   unit in one round and checks each weight against its switch slot.
3. The plane alone is synthesized against its rows above, and the plan is
   revisited if its control passes 2,000 LUT4.
4. Plane and slices in A. The bank bench replaces the unit bench, and the
   same top-level cases run, with ``make units`` and ``make synth pack
   FINGER_BANK=1`` against the table above. The bank bench gets a crowd case
   (every pilot of the bank ending in one round), a case that holds engine
   0's record queue head for 3,600 samples while engine 1's first-grid
   records arrive, and a reload of 32 users after a finger restart.
5. B's second lane, with the same benches in B and a crowd case whose lanes
   end their pilots 17 rounds apart.
6. The reserves, one at a time, each with a pack of both variants, and a
   pack of the handover build of both.
7. ``make full VARIANT=A FINGER_BANK=1`` and then B, on four seeds.
