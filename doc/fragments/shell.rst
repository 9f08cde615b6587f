Receiver and alignment details
------------------------------

These rules complete the receiver lock and the alignment reader described
above. The unit tests in ``tb/unit/shell`` check them.

Tap scan and word lock
~~~~~~~~~~~~~~~~~~~~~~

All five lanes of a group share one delay setting. For each of the 16 taps
0, 8, ... 120 the receiver loads tap 0, steps up to the tap, waits 24 group
clock cycles and then tries word lock. A word is good when its sync field is
``1010`` and its index is below 100,000. The bit positions are tried in turn,
one word each, and a position is left at its first bad word. After all 24
positions have failed, the tap counts as bad. A tap whose lock is followed by
32 more good words is good.

After the scan the receiver takes the longest run of good taps (the first one
on a tie), moves to the tap halfway between its first and last tap, and locks
again there. That tap need not be a multiple of 8. If no tap was good, or the
final lock fails, the scan starts over. With a clean eye a group locks about
80 us after its reset is released.

The first sample written after lock is the one after the fourth good word.
From then on the local stamp steps by one per word, and the received frame
word is only compared with it. A word whose sync or stamp differs is counted,
and four in a row are a frame loss, which clears the lock and starts the scan.
Fewer than four leave the lock alone, so a single bit error in the frame word
changes nothing.

Alignment buffer entry
~~~~~~~~~~~~~~~~~~~~~~

Each group's buffer holds 64 entries of four 36-bit words in one EBR. Word 0
holds the stamp ``{F, I}`` in bits 19:0, and words 1 to 3 hold bits 31:0,
63:32 and 95:64 of the four samples, antenna ``a`` of the group at bits
``24a+23:24a``. The write pointer that crosses to ``clk_core`` names the next
entry to be written and moves only after word 3 of an entry is in.

Reader schedule
~~~~~~~~~~~~~~~

The reader runs a 12-cycle schedule in ``clk_core`` from the release of
``rst_core``. It reads the four words of the entry at ``(sample_time - L) mod 64``
from both groups, checks them, and presents the result with ``sample_strobe``
in the tenth cycle. Every output holds its value from one strobe to the next.

``sample_time`` is loaded when it is not valid and a group has been locked
for two strobes (group 0 first if both are). The reader takes the stamp of
that group's newest entry (the one before its write pointer) as
``sample_time`` and steps it at the following strobe, so the first valid
strobe reads 1 or 2 entries plus ``L`` behind the write pointer. With ``L``
from 4 to 40 the distance check of 2 to 60 entries then leaves at least 3
entries of margin at ``L = 4`` and 19 at ``L = 40``.

A group that becomes locked while ``sample_time`` is valid waits two strobes
and then joins. It stays blanked until the first strobe at which its stamp and
distance both pass, and passes samples from that strobe on. If 64 strobes go
by without a pass, the slip flag is raised and the group is sent back to lock.
This wait lets the buffer fill with entries from the new lock before any
stamp is judged. Once joined, a failed check on any strobe blanks that sample,
raises the slip flag and sends the group back to lock. A group whose lock
drops (clock or frame loss, or its own reset) is blanked at once without a
slip flag.

RETIME takes effect at the next check. Both groups are blanked, ``sample_time``
is marked not valid and reloaded as above, and the groups join again.

Latency
~~~~~~~

A group that loses and regains lock, for any reason, rejoins with exactly the
latency it had, because every sample is addressed by its stamp. After a core
reset or a RETIME the strobe starts at a new phase against the group clocks,
so the time from a sample's arrival to its strobe can move by up to one sample
period. The latency between the antennas stays identical in every case.

Clock monitor
~~~~~~~~~~~~~

Each group clock is divided by 8 in its own domain by a counter without a
reset. The monitor on ``clk_core`` declares the clock lost after 24 cycles
(200 ns) without a toggle of that divider, which asserts the group reset and
blanks the group. It declares the clock present after 100 us (12,000 cycles)
of toggles with no gap, which releases the group reset. A stop of 50 us is
followed by a rejoin about 180 us after the clock returns.

Status and sticky bits from the shell
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===========================================================
bit                source
=================  ===========================================================
STATUS 0, 1        group locked (word lock held and clock present)
STATUS 2, 3        group clock present
STATUS 4, 5        PLL A and PLL B lock
STATUS 6           ``sample_time`` valid
STICKY 0, 1        clock loss declared by the monitor
STICKY 2, 3        frame loss, four bad frame words in a row
STICKY 4, 5        slip, a failed check while joined or no pass within 64
                   strobes of joining
STICKY 6           falling edge of PLL A lock, seen on ``clk_sys``
=================  ===========================================================

A lost reference also unlocks PLL B, which resets ``clk_sys`` and with it the
STICKY register, so STICKY bit 6 only survives a loss of PLL A alone.

The status LEDs show group 0 joined, group 1 joined, the Ethernet link, and
a fault, which is any PLL unlocked or any group not joined.
