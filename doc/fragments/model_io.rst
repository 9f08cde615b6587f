Front-end stimulus, host-link frames and fingers
================================================

The model in ``model/stps`` drives the testbench at the LVDS pins and checks
every Ethernet frame that comes back. ``frontend.py`` turns the aligned
samples ``x_a[t]`` into the words and lane bits of each antenna group,
``eth.py`` builds and decodes the frames, and ``finger.py`` computes the soft
symbols that the finger bank must send bit for bit.

Front-end word streams
----------------------

Group ``g`` sends antennas ``4g`` to ``4g + 3``. The sample ``x_a[t]`` goes
out in the slot stamped ``t mod 800000``, so row ``j`` of a stream built from
``start_time`` carries the stamp ``(start_time + j) mod 800000`` with frame
number ``stamp div 100000`` and index ``stamp mod 100000``. Each lane sends its
24-bit word in 12 periods of the group clock, most significant bit first, with
bit 23 on the first rising edge and bit 22 on the falling edge after it. For
example the frame word of frame 5, index 99,999 is ``0xAB869F``.

The test cases need front ends that misbehave. ``group_stream`` takes these
options:

=================  ============================================================
option             effect
=================  ============================================================
``restart``        ``(j, s)``: from row ``j`` the front end stamps ``s``,
                   ``s + 1`` and so on, as after a front-end count restart
``bit_errors``     list of ``(j, b)``: bit ``b`` of the frame word of row ``j``
                   is inverted (``b`` below 17 gives a single-bit index error)
``stops``          list of ``(j, n)``: the group clock stops for rows ``j`` to
                   ``j + n - 1``, and the words of those rows are lost
=================  ============================================================

A front end whose frame number and index imitate the sync pattern needs no
option, only a start time. ``mimic_start(p)`` returns the longest run of stamps
at which a receiver that is ``p`` bits late sees ``4'b1010`` in every word.
Late by 4 bits, it reads frame number and index bit 16 as the sync pattern, and
the run is frame 5, index 0 to 65,535. Late by 2 bits, it is the whole of
frames 4 and 5 (20 ms). In both cases the false position fails the index step
of word lock. ``lock_word`` applies the word-lock rule to a stream of words so
that the tests can confirm this.

Stimulus file
~~~~~~~~~~~~~

``write_stimulus`` writes one file per group for ``tb/top/tb_lvds_group.sv``.
Lines starting with ``#`` are comments. The second line is the header, for
example::

   # stps-stimulus group=1 start_time=599950 samples=4096 stops=2000:500

``stops`` lists ``first:count`` row ranges with the clock stopped, or
``none``. The testbench must deassert the group's clock enable for those rows
because the file itself only holds zeros there. Every other line is one row
with five words in hex:

=======  ================================================
column   content
=======  ================================================
1        frame word
2 to 5   data words of the group's antennas 0 to 3
=======  ================================================

Row ``j`` is sent in clock periods ``12j`` to ``12j + 11`` of that group, so
rows with equal numbers in the two files carry the same stamp.

Host-link frames
----------------

The model builds every frame as in the interface document. The FCS is the
CRC-32 of IEEE 802.3 over destination address to the last payload byte, and is
sent least significant byte first. A good frame therefore leaves the residue
``0x2144DF1C`` when the CRC is run over it including its FCS.

Captured frames are read from a text file with one frame per line, in hex, from
the first preamble byte (or from the destination address) to the last FCS byte.
Text after ``//`` is a comment. The decoder refuses a frame with a bad
preamble, a bad FCS, a length below 64 bytes, another EtherType or a source
address other than ``DEV_MAC`` or ``HOST_MAC``, and names the line.

Soft-symbol block
~~~~~~~~~~~~~~~~~

Soft symbols leave in blocks of 16 consecutive data-symbol slots for 16
consecutive users. Users 0 to 15 form one block group, 16 to 31 the next, so A
sends two blocks per 16 slots and B four. Every block is sent, and a user
without an active finger contributes zeros.

======  =====  ===========================================================
offset  bytes  field
======  =====  ===========================================================
0       1      type 0x20
1       1      variant: 0 A, 1 B
2       1      first user of the block (0, 16, 32, 48)
3       1      users in the block, 16
4       1      slots in the block, 16
5       1      zero
6       2      block count of this user group, from 0 after each reset of
               the finger domain
8       4      first slot ``s0``, a multiple of 16 (slots below)
12      1024   symbols, slot by slot and within a slot user by user, each
               as I (2 bytes) then Q (2 bytes), two's complement
======  =====  ===========================================================

The symbol of user ``u0 + i`` in slot ``s0 + k`` is therefore at offset
``12 + 64k + 4i``. Blocks of one user group leave in slot order, and the
order between user groups is free.

The payload is 32 bits per user at 312.5 ksym/s, 320 Mb/s in A and 640 Mb/s in
B. One block covers 16 slots of 3.2 us, that is 51.2 us. On the wire it
takes 8 bytes of preamble and SFD, 14 of MAC header, 12 of block header, 1,024
of symbols, 4 of FCS and 12 of gap, 1,074 bytes or 8,592 bits.

=======  ==============  ======================  ============  ==========
variant  blocks/51.2 us  line rate               overhead      rest of
                                                               1 Gb/s
=======  ==============  ======================  ============  ==========
A        2               335.6 Mb/s              4.9%          664 Mb/s
B        4               671.25 Mb/s             4.9%          329 Mb/s
=======  ==============  ======================  ============  ==========

The overhead is the 50 bytes of framing per 1,024 bytes of symbols (2.9% if
preamble and gap are left out), inside the 5% limit. A header of 14 bytes or
more would break the limit, so new fields must fit in the zero byte.

Fingers
-------

A finger follows one path of one user. It despreads the data and the pilot of
its user at its own half-chip delay on each antenna of the user's sector,
combines the antennas with complex weights and adds its result to the user's
soft symbol. Everything below is exact integer arithmetic, and ``>>>`` rounds
as in the chip filter, by adding half an LSB before the arithmetic shift. A
shift by zero leaves the value as it is.

Data-symbol slots
~~~~~~~~~~~~~~~~~

Radio frames start at multiples of 100,000 in ``t``, and 100,000 and 2^32 are
both multiples of 32, so every user has exactly one data symbol (16 chips, 32
samples) in every 32-sample slot. Slot ``s`` holds the data symbol of user
``u`` whose delay-0 sample is

.. code-block:: text

   T = 32*s + (o_u mod 32)
   m = ((T - o_u) mod 100000) / 32      data symbol 0 to 3,124 of the user frame

and the slot number is the low 27 bits of ``T >> 5``. A user with
``o_u = 40017`` has its data symbols at ``T = 32s + 17``, and slot 7,500 holds
symbol ``m = (240017 - 40017) mod 100000 / 32 = 0`` of a new user frame.

Despreading
~~~~~~~~~~~

With ``S`` the user's scrambling code, ``h16`` the SF 16 code and ``f_a`` the
10-bit finger samples, a finger at half-chip delay ``d`` forms on antenna
``a`` in slot ``s``

.. code-block:: text

   z_a[s]  = sum_{j=0..15} h16(j) * conj(S(16m+j)) * f_a[T + d + 2j]
   pi_a[s] = sum_{j=0..15}          conj(S(16m+j)) * f_a[T + d + 2j]

Both are exact and fit 16 bits per component (at most 16,384). The antennas are
all eight in A and ``4e`` to ``4e + 3`` in B, ``e = u div 32``. Pilot symbol
``k`` of the user frame is the sum of ``pi`` over data symbols ``16k`` to
``16k + 15``, exact in 20 bits (at most 262,144). Pilot symbols restart at
``m = 0`` of every user frame, and data symbols 3,120 to 3,124 enter no pilot
sum while their data is despread as usual.

Weights and the new-finger rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each finger holds one weight ``w_a`` per antenna, 18-bit signed I and Q. An
assignment loads ``w_a = 64 * c_a`` from the record's 10-bit steering weights
``c_a`` (entries 0 to 3 in B). The pilot output of a pilot sum ``p`` is

.. code-block:: text

   G = sat18((sum_a conj(w_a) * p_a) >>> 16)            per component

The first pilot symbol that starts at or after the assignment turns the
weights to the pilot phase. With ``c = (1 - j) * G`` and
``N = max(bitlength(G_re^2 + G_im^2), 12)``

.. code-block:: text

   w_a = sat18((w_a * c) >>> (N - 12))

which leaves the next pilot output at 45 degrees (the phase of the pilot
``1 + j``) and within a factor of two of the reference below. The finger joins
the user's sum only when these weights reach the data.

Every later pilot symbol takes one normalized LMS step towards the reference
``R = 4096 * (1 + j)``. The normalization is a power of two, so no divider is
needed.

.. code-block:: text

   e = R - G
   E = sum_a (p_a_re^2 + p_a_im^2)
   N = max(bitlength(E), 16) + LMS_STEP - 16
   w_a = sat18(w_a + (p_a * conj(e)) >>> N)

This step moves ``G`` by between half and all of ``e * 2^-LMS_STEP``.
``LMS_STEP`` takes bits 3:0 of its register, 0 to 15, and defaults to 4. The
floor of 16 on the bit length only matters for pilot sums that are nearly
zero, for example from a blanked group, and keeps their step small.

Weights computed from the pilot symbol that ends in slot ``s`` apply to the
data from slot ``s + 17`` on, and the next pilot step always starts from the
newest weights even if they are not yet applied. The RTL therefore has one
whole pilot period for the update. A new finger is in the user's sum from the
slot at which its rotated weights apply.

For example a finger weight of ``(1000, 0)`` on a single antenna with a pilot
output ``G = (0, 4096)`` gives ``c = (4096, 4096)``, ``N = 25`` and
new weights ``(500, 500)``. An LMS step with ``p = (3000, 4000)``,
``G = (4000, 4096)`` and ``LMS_STEP = 4`` gives ``E = 25,000,000``, ``N = 13``
and moves ``(1000, 0)`` to ``(1035, 47)``.

Combining and soft symbols
~~~~~~~~~~~~~~~~~~~~~~~~~~

A finger's output in slot ``s`` is ``y[s] = sum_a conj(w_a) * z_a[s]`` with the
weights that apply in that slot, exact in 37 bits. The soft symbol of the user
is

.. code-block:: text

   q[s] = sat16((sum over active fingers of y[s]) >>> 13)     per component

At convergence each finger gives about 2,048 per component and data bit, so
four fingers leave room for noise within 16 bits.

Assignment records
~~~~~~~~~~~~~~~~~~

A record applies from the first slot whose ``T`` is at or after its effect
time. Records of one finger with the same effect time apply in the order they
were issued.

============  ================================================================
action        finger
============  ================================================================
assigned      takes the record's delay and weights, leaves the user's sum and
              follows the new-finger rule
kept          takes the record's delay and keeps its weights, sum membership
              and pilot sum in progress
released      leaves the sum and drops its weights and pilot sum
============  ================================================================

Finger constants
~~~~~~~~~~~~~~~~

==========================  =====  =============================================
name                        value  use
==========================  =====  =============================================
``FINGER_WEIGHT_BITS``      18     weights
``WEIGHT_LOAD_SHIFT``       6      steering weight to finger weight
``PILOT_SHIFT``             16     pilot output ``G``
``PILOT_BITS``              18     pilot output ``G``
``REFERENCE``               4096   LMS reference per component
``ROTATE_FLOOR``            12     least bit length in the rotation
``SYMBOL_SHIFT``            13     soft symbol
``WEIGHT_LAG``              17     slots from pilot end to use of its weights
==========================  =====  =============================================
