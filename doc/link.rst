Link receiver and frame ring
============================

Each of the six links has one link unit (``link_unit``). Its receiver
(``link_receiver``) runs in the link's 120 MHz clock. It sets the delay tap of
each of the four pairs, finds each pair's bit offset and word phase, lines the
four nibbles of a word up and checks every frame. One tap test, one eye record
and one walker serve the four pairs in turn, and each pair (``link_pair``)
keeps only what differs from pair to pair. Every frame goes into a slot
of the link's ring (``link_ring``), and the proc domain reads it from there. The
slot is chosen by the link domain's own frame counter. After the CRC word the
slot also gets the received tag and the frame's check result, and the proc side
uses a slot only for the frame it asks for.

A bad frame is masked alone and the taps are kept. The link retrains only after
four bad frames in a row. Slow phase drift is followed by probing the eye edges
one pair at a time, and a failed probe costs one frame.

Ports
-----

``link_unit`` holds the receiver, the ring and the reset synchronizers of
both sides. Every port is synchronous to the clock of its group, except for
the two reset requests, ``frame_toggle`` and ``frame_number``.

==================  ====  =====  ===================================================
Link side           Dir   Width  Function
==================  ====  =====  ===================================================
link_clk            in    1      link clock (link_l or link_r), 120 MHz
link_reset_request  in    1      link domain reset, asserted asynchronously, high
link_data           in    16     pair ``p`` in bits ``4p+3:4p``, bit 3 of each nibble
                                 the earliest, from the IDDRX2F of ``link_io``
delay_load_n        out   4      DELAYF LOADN per pair, low for tap 0
delay_move          out   4      DELAYF MOVE per pair
delay_direction     out   4      DELAYF DIRECTION per pair, 0 for more delay
frame_toggle        in    1      tick domain register that toggles at every frame
                                 boundary
frame_number        in    12     tick domain frame number, held for the whole frame.
                                 Only bits 1 and 0 are used.
==================  ====  =====  ===================================================

==================  ====  =====  ===================================================
Proc side           Dir   Width  Function
==================  ====  =====  ===================================================
proc_clk            in    1      proc clock, 90 MHz
proc_reset_request  in    1      proc domain reset, asserted asynchronously, high
read_enable         in    1      read one word pair of a slot
read_frame          in    12     frame ``k`` being processed, ``k mod 4096``. The slot
                                 is ``read_frame[1:0]``.
read_pair           in    4      word pair 0 to 9
read_valid          out   1      three proc cycles after ``read_enable``
read_segments       out   2x16   ``trigger_pkg::link_segment_t``, corrected. Element
                                 ``j`` is segment ``2 read_pair + j``.
read_slot_good      out   1      the slot holds frame ``read_frame`` and may be used
read_status         out   2      word 22 bits 15 and 14 (slot overflow, upstream
                                 error) of the slot's frame
read_corrected      out   2      one pulse per segment corrected in this read
read_uncorrectable  out   2      one pulse per segment that could not be corrected
==================  ====  =====  ===================================================

The outputs of a read are valid for the one cycle in which ``read_valid`` is
high and are zero otherwise. Read pair ``p`` returns the two slots of
superlayer ``p`` (frame words ``2 + 2p`` and ``3 + 2p``).

The status outputs and the upset flags are in the link domain.

================  =====  ============================================================
Status            Width  Content
================  =====  ============================================================
trained           1      the link is trained and writes frames into its ring
live              1      every slot has been written since the link's last reset or
                         loss of training
taps              4x7    present delay tap of each pair
retrain_count     8      trainings started other than the one after reset, saturating
bad_frames        16     bad frames while trained, saturating
upset             42     one mismatch flag per triplicated register (see Protection)
================  =====  ============================================================

These are the link's fields of the register map in the interface document
(trained, retrain count, bad frames and the taps), and the unit keeps no other
status. Every status counter is cleared by the link reset only. Every failed
probe costs a bad frame, and the smoke bench's drift of 0.1 bit over 2,000
frames fails about one probe in 120 frames. An 8-bit count would saturate
after 6 ms of such drift, so the bad-frame count keeps its 16 bits.

============================  =======  ========================================================
Parameter                     Default  Meaning
============================  =======  ========================================================
LINK                          0        link number, checked in word 1
MOVE_LATENCY                  3        link cycles from the cycle in which ``delay_move`` is
                                       high to the first cycle in which ``link_data`` carries
                                       a nibble sampled wholly at the new tap
SLOT_SPLIT                    13       frame cycle from which a new frame's word 0 is counted
                                       to the next local frame (see Frame timing)
PROBE_INTERVAL                16       frames between probes
HUNT_FRAMES (receiver only)   8        frames of a tap test
GUARD (receiver only)         4        taps between a probe point and the measured eye edge
MIN_EYE (receiver only)       8        narrowest eye that training accepts
============================  =======  ========================================================

Delay cells
-----------

``link_io`` builds every DELAYF with ``DEL_MODE = "USER_DEFINED"`` and
``DEL_VALUE = 0``, so a low ``delay_load_n`` sets tap 0. The cell steps one tap
at each falling edge of ``delay_move`` in the direction that
``delay_direction`` has at that edge. The receiver raises ``delay_move`` for one
cycle at a time, at most every second cycle, and never changes
``delay_direction`` at an edge where ``delay_move`` falls. It keeps its own copy
of every tap and never steps below 0 or above 127, so CFLAG is not used.
During a link reset ``delay_load_n`` is low.

A tap is about 25 ps and a bit at 480 Mb/s is 2.08 ns, so the 128 taps cover
about 1.5 bits and always contain at least one whole eye of a usable link.

Training
--------

Training starts after a link reset and after each loss of the link. All four
delay cells are loaded to tap 0, and the pairs are then trained one at a time,
pair 0 first. The pair under training is stepped through the even taps 0 to
126, two taps up at a time. At each of these 64 taps the receiver waits 16
cycles after the first of the two steps and then tests the pair for 8 frames
plus one selection frame.

The test looks at all four bit offsets and all 24 positions of the frame at
once. For offset ``b`` the aligned nibble is the four bits that start ``b`` bits
after the start of a raw nibble. A candidate (offset, position) passes when, in
each of the 8 frames,

* the nibble at the position is the pair's nibble of the sync word
  (``0xB5C3``, so 3, C, 5 and B for pairs 0 to 3),
* the nibble two positions earlier (word 22) has its checked bits at zero (all
  four for pairs 0 to 2, bits 1 and 0 for pair 3),
* for pair 0 only, the next nibble (word 1) is the link number followed by a
  zero bit,

and when the nibble one position earlier (the CRC word) changes at least once
over the 8 frames, judged on the two parities (bit 3 xor bit 2, bit 1 xor bit 0).
The last rule rejects candidates made of data that repeat from frame to frame.
In the selection frame the pair takes the first passing candidate that also
matches in that frame, the lowest offset first. A pair with none fails the tap.

The selected candidate is kept as its bit offset and the word position at
which it was found. The word position runs freely through a sweep, so the
same bit of the frame gives the same candidate at every tap, and the
candidate changes where the sampling point crosses a bit boundary. A tap
passes the sweep only if it selects the candidate of the run so far. A
failing tap closes the run, and so does a tap that selects another candidate,
which then starts a new run of one tap with its own candidate. An eye
therefore never spans a bit boundary. A clean edge (a transition region
narrower than two taps) can fall on an untested odd tap, where no tested tap
fails, and the change of candidate closes the run at the tested tap before it.

The eye of a pair is its longest run of consecutive passing taps tested, the
first one if two are equally long. It reaches from its first to its last
passing tap, so a run of ``n`` taps tested is ``2n - 1`` taps wide. Runs that
touch tap 0 or tap 126 count with the taps that were seen. For an eye that
ends at tap ``e`` and is ``w`` taps wide, the centre is ``e - floor(w / 2)``
and the probe margin is ``floor((w - 1) / 2) - 4``, at least 1. Because only
every second tap is tested, each edge of the eye is known to one tap, which
is far less than the guard of 4 taps, and the probes correct the centre
afterwards.

For example, with clean edges at taps 19.5 and 102.5 (a bit is about 83
taps), taps 0 to 18 select one candidate, taps 20 to 102 the next and taps
104 to 126 a third. The eye is taps 20 to 102 (42 taps tested, 83 wide), the
centre is 61 and the margin 37, so the probe points 24 and 98 lie four taps
inside the last passing taps and five or more inside the edges.

After the sweep the pair walks to its centre, one tap every second cycle. An
eye narrower than 8 taps starts the training again from pair 0. At the centre
the pair runs the same test again to lock its offset and position, and a
failed lock also starts the training again. A locked pair stays at its centre
while the next pair is swept.

Once pair 3 is locked, the receiver compares the positions of the four pairs,
taken relative to pair 0 in the range -12 to 11, and delays every pair in
whole cycles to the latest one. A spread of more than 3 cycles (12 bits of
skew, on top of the bit offsets) starts the training again.

Finally the receiver checks whole frames. When two frames in a row pass the
frame checks within 8 frames and the second tag is the first plus one, the
link is trained. Otherwise training starts again.

A tested tap takes at most 258 cycles (16 to settle, at most 240 for the test,
one to record and one to step), so the sweep of a pair takes at most 16,512
link cycles. With the walk to the centre and the lock a pair takes at most
about 17,000 cycles, and a whole training, with the deskew and the final
check, at most about 68,400 (570 us). A training that fails and starts again
therefore ends within 1.14 ms, inside the 2 ms that the recovery sequence in
Operation, Loss of the reference, allows for link training.

Frame checks
------------

While the link is in its final check or trained, every frame gets a verdict
one cycle after its CRC word. A frame is good when

* word 0 is ``0xB5C3``,
* word 1 bits 3 to 1 are the link number and bit 0 is zero,
* word 23 is the CRC-16/CCITT-FALSE of words 1 to 22.

Otherwise the frame is bad. A bad frame is written like any other, with its
good flag clear, so the proc side masks it, and the taps are kept. After four
bad frames in a row the link leaves the trained state, which starts a new
training and counts a retrain. A good frame resets the run.

The tag is not part of the verdict. A good frame whose tag differs from its
slot's frame number is written as good, and its slot is then not used for the
frame asked for, because the proc side compares the stored tag. A steady tag
offset therefore masks the link without ever retraining it, which is the
right outcome when the fault lies in the frame timing and not in the link.

Frame timing
------------

The link domain keeps its own triplicated frame counter, which holds the
frame cycle and the two low bits of the local frame number. It counts 24
cycles per frame by itself, and the cycle in which the frame cycle is 0 is the
local frame boundary ``B``. ``frame_toggle`` passes through three voted
two-stage synchronizers. The toggle changes on a tick edge, and nothing fixes
the phase of the edge-clock divider to the tick clock, so a link edge can
coincide with that tick edge. The voted value can then change on either of
two neighbouring link cycles, and the choice can differ from frame to frame.

The first change after a link reset aligns the counter: in the next cycle the
frame cycle is 0 and the local frame number has counted up. After that, a
change seen in frame cycle 22, 23 or 0 leaves the counter alone, so ``B``
stays put however the synchronizer resolves. A change seen in any other cycle
aligns the counter again. That happens only at a realignment of the tick
domain (a change of the slot phase on the accept line, or a tick reset
alone), which moves the boundary by whole ticks of three link cycles, so by
two cycles or more. Two cycles after every change the local number is loaded
from ``frame_number[1:0]``, which the tick domain changes together with the
toggle, so it is in force from 1 to 3 cycles after ``B``. The slot needs no
more bits, and the tag check on the proc side compares all 12. Without changes
the counter runs on, so it stays right while the tick domain alone is in
reset.

A frame reaches the ring through one of three delays, chosen by the frame
cycle ``c`` in which its word 0 is in the word register. It is written into
the slot of the local frame number (modulo 4) in the cycle in which its word 0
leaves the delay, and only if a frame number has been loaded and the link is
trained then.

=======  =================  ===============  ===================  ===============
Path     ``c``              Delay (cycles)   Word 0 leaves it at  Local frame
=======  =================  ===============  ===================  ===============
fast     4 to 12            1                ``c`` 5 to 13        the present one
slow     13 to 19           16               ``c`` 5 to 11        the next one
middle   20 to 23           9                ``c`` 5 to 8         the next one
middle   0 to 3             9                ``c`` 9 to 12        the present one
=======  =================  ===============  ===================  ===============

``SLOT_SPLIT`` is the first frame cycle whose word 0 counts to the next local
frame. Every frame leaves its delay at frame cycle 5 or later of its own local
frame, after the number has been loaded, so it takes the frame number in force
for it. That holds for the first frame after a resync too, whose number is
known only from the boundary on. The received tag never chooses a slot.

Counting in link cycles from tick boundary ``k``:

=====================================================  =============
Step                                                   Link cycles
=====================================================  =============
first bit of frame ``k`` at the pins                   -11.8 to 6.2
nibble complete and through the IDDRX2F (assumed)      2 to 3
history, aligned nibble and word registers             3
pair skew beyond the bit offset                        0 to 1
local boundary ``B(k)`` after the tick boundary        2 to 4
word 0 in the word register, relative to ``B(k)``      -10.8 to 11.2
=====================================================  =============

The first row is the interface's window for the last bit (from 100 ns before
to 50 ns after tick boundary ``k + 1``) moved back by one frame less one bit.
Word 0 of an allowed arrival is therefore in the word register at frame cycle
14 to 23 of local frame ``k - 1`` or 0 to 11 of local frame ``k``, and frame
cycles 12 and 13 are left as margin.

The delays put the first segment write of every allowed arrival (the edge
that clears the slot's good flag) 8 to 15 link cycles after ``B(k)``, and the
close of the slot 22 cycles later, 6 to 13 cycles after ``B(k + 1)``. The
bounds come from the proc side's reads (see Read window). The latest close
must come before the first read of frame ``k``, and the earliest first write
must come after the last read of frame ``k - 2``. That read matters after a
resync, because the first frame of the new numbering takes slot 0 whatever
the frame before it took. For example, a resync received in frame 4093 is
followed by frame 0 in slot 0, which frame 4092 still holds while the proc
side reads it.

As an example, a link whose last bit comes 96 ns before its boundary has its
word 0 in the word register at about ``B(k) - 10``, frame cycle 14 of local
frame ``k - 1``. It takes the slow path, leaves it at frame cycle 6 of local
frame ``k``, writes its first segment at ``B(k) + 9`` and closes its slot at
``B(k + 1) + 7``.

A frame that arrives outside its window is written as the neighbouring frame
and masked by the tag check. Consecutive frames of a link take different
paths only when the local boundary moves against the link, at a realignment.
Then a frame that would start while a frame of a slower path is still open is
not written, and its link is masked for that frame. Two of the splits (frame
cycles 3 and 4, and 19 and 20) lie inside the window, which is why ``B`` must
not follow the synchronizer's resolution. A link at a split would otherwise
change paths from frame to frame.

Ring
----

The ring has four slots of 20 segments in two block RAMs, one for the even and
one for the odd segments. Each ring word is one segment as a 22-bit SECDED
codeword (16 data bits, then 6 check bits, in the project's code). Frame word
``2 + i`` is segment ``i``, stored in RAM ``i mod 2`` at the 6-bit address
``{slot, i div 2}``. Word pairs 10 to 15 of each slot are unused.

The delayed word leaves its path through the ring word register, and the
encoder sits between that register and the RAM, so a segment is written at
the clock edge that ends its cycle in the ring word register. With the first
segment of a frame the receiver clears the slot's good flag. One cycle after
the frame's CRC word on its path it closes the slot: it writes the received
tag and the verdict into the slot's record, which is a triplicated register in
the link domain, stores the two status bits of word 22 beside it and marks the
slot as written.

The slot of a read is ``read_frame[1:0]``, so only a tag whose two low bits
are the slot's number can ever match. The record therefore keeps tag bits 11
to 2 and a good flag that is set only for a good frame whose tag ends in the
slot's number. For example, a good frame with tag 0x105 closed into slot 1
leaves tag bits 0x41 and a set good flag, while the same frame closed into
slot 2 leaves the good flag clear.

A read of word pair ``p`` of frame ``k`` reads address ``{k mod 4, p}`` of both
RAMs and the record of slot ``k mod 4``, and decodes both segments. Then

``read_slot_good = live and record good and record tag == read_frame``.

The record's tag is compared with ``read_frame`` on the way into the proc
side's capture register, so only the result crosses.

``live`` is high when all four slots have been written since the link's last
reset and since it last left the trained state. Both events clear the written
marks, and slots are closed in frame order, so each link stays masked from its
reset until it has written four fresh frames. This matters because the 12-bit
tag wraps every 4,096 frames, a multiple of the four slots, so an old slot
passes the tag check again once the count comes round. ``live`` reaches the
proc side through three voted two-stage synchronizers.

Every read returns the correction pulses of its two segments. The ring does
not count them. The distributor reads each word pair of a frame exactly once,
so its count of these pulses is the count of corrected ring words. A word that
is overwritten without being read is never counted.

Read window
~~~~~~~~~~~

The proc side reads frame ``k`` in a copy of ten reads, one per proc cycle.
Its sequencer is aligned to a toggle seen one or two proc cycles after tick
boundary ``k + 1``, is at frame cycle 12 in the next cycle and starts its
frame six cycles later, and the distributor raises ``read_enable`` in frame
cycles 5 to 14. A read
samples the record at the proc edge that ends its ``read_enable`` cycle, so a
copy samples from 156 ns to 167 ns (18.7 to 20 link cycles) after tick
boundary ``k + 1`` for its first read and from 256 ns to 267 ns (30.7 to 32
link cycles) for its last.

From Frame timing, the record and words of slot frame ``k`` are final from
``B(k + 1) + 13`` and stay so until the first segment write of frame ``k + 4``
at ``B(k + 1) + 80`` at the earliest. After a resync the next frame in the same
slot can be frame ``k + 2``, which writes from ``B(k + 1) + 32`` on. Every read
must sample the record inside these bounds with one link cycle to spare at
each end, because the record crosses clocks without a synchronizer. ``B`` lies
2 to 3 link cycles after the tick boundary, so the reads must fall between 17
and 33 link cycles (142 ns and 275 ns) after tick boundary ``k + 1``, and the
copy above does. Without a resync the late bound is 81 link cycles. A
synchronizer that resolves a cycle late moves its side by one cycle, which
the spare covers.

While the frame boundary is steady, a read and a write therefore never meet
on one slot, for every arrival in the window and every phase of the clocks.
After a realignment of the frame boundary (a change of the slot phase on the
accept line, or a tick reset alone), the link and proc sides move to the new
boundary at different points of their frames, and a read in the copy of one
or two frames right after the realignment can meet a write of its slot. The slot's good flag is cleared from its first
segment write until its close, so such a read returns ``read_slot_good`` low
and the link is masked for that frame. In hardware, a record sampled in the
very cycle of the opening or closing can take either value. The copy is still
masked, because a copy of ten reads lasts 100 ns and a slot stays open for
22 link cycles (183 ns), so another read of the same copy falls inside the
open span or, after a close, sees the new frame's tag. A read that returns
``read_slot_good`` high has therefore sampled a closed slot of the frame it
asked for, into which nothing has been written since.

A simulation assertion in ``link_ring`` checks both halves of this: every
segment write falls between the opening and the close of its slot, and every
read whose record sample finds its slot open returns ``read_slot_good`` low
three cycles later.

A frame is usable only when every one of its ten reads returns
``read_slot_good``. A link reset in the middle of a copy clears the record and
``live``, so the later reads of that copy return it low.

Drift following
---------------

While the link is trained, the receiver starts a probe once
``PROBE_INTERVAL`` frames have passed since the last probe ended. The probes
begin with the pair that was trained last, take the pairs in order and turn
from one side of the eyes to the other after pair 3, starting on the left side
(fewer taps) after a link reset. A probe whose point ``c - m`` or ``c + m``
(centre ``c``, margin ``m``) lies outside the taps 0 to 127 is skipped.

The probing pair walks from its centre to its waiting point, 3 taps inside the
inner point, which is one tap short of the probe point. A pair whose margin is
4 taps or less waits at its centre. Once the pair is there and the last frame
was good, the receiver arms it in word 2 of frame ``n``. Late in frame ``n``
the pair walks on to the inner point, one tap every second cycle, and steps
out to the probe point so that raw nibbles 2 to 21 of frame ``n + 1`` are
sampled there. Then it heads straight back to its centre. Counting from the
probe point ``p`` inwards, the nibbles are sampled at these taps:

====================================  ====================================
Raw nibbles                           Tap
====================================  ====================================
frame ``n``, 0 to 19                  waiting point, ``p - 4``
frame ``n``, 20 and 21                ``p - 3``
frame ``n``, 22 and 23                ``p - 2``
frame ``n + 1``, 0 and 1 (sync, tag)  ``p - 1``
frame ``n + 1``, 2 to 21              ``p``
frame ``n + 1``, 22 and 23            ``p - 1``
frame ``n + 2``, 0 and 1              ``p - 2``
frame ``n + 2``, from 2 on            one tap further in every two nibbles
====================================  ====================================

The eye edge is not sharp. With jitter, a tap near the edge fails some frames
and passes others, and the tap next to it fails almost as often. The frames
around the probed one are therefore kept at least two taps inside the probe
point, and one tap further in than the probed frame's own sync, tag, status
and CRC words. The delay cell moves one tap every second cycle at most, so
the frames next to each other can't be kept further apart.

* If frame ``n + 1`` is good, the probe passes.
* If it is bad, the probe fails. Once the pair is back at its centre, the
  centre moves one tap away from the probed side (it stays within 0 to 127)
  and the pair takes that one step too.
* A bad frame while the pair walks out or waits, frame ``n`` included, also
  ends the probe as a failed one. After a bad frame ``n`` the pair heads back
  at once, while frame ``n + 1`` is still arriving.
* A probe that has not ended within 8 frames sends the pair back to its
  centre without a change and is tried again with the same pair. This
  includes a return that has not reached the centre within 8 frames, and then
  a failed probe leaves the centre where it was.

Then the pair walks back to its centre, and the next pair is due. The walking
tap takes the next pair's centre one cycle after the probes move on. The
margin stays as trained.

A failed probe costs one frame: frame ``n + 1``, or frame ``n`` when the probe
fails there. It costs two when the eye edge has already moved past the
taps of a neighbouring frame, which happens when the drift outruns the
probes. If ``MOVE_LATENCY`` is off by one cycle, one word of frame ``n`` or
``n + 2`` comes one tap closer to the probe point, but none reaches it.

Each pair and side comes round every eight probes, about 170 frames (34 us),
and the centre follows by one tap per failed probe. A probe fails only once
the eye edge has passed the probe point, so during drift the centre lags the
true centre of the eye by up to the guard of 4 taps. The receiver therefore
follows drift of up to about one tap (25 ps) per 34 us. Drift beyond the ends
of the tap range cannot be followed and ends in four bad frames and a new
training, which picks the eye nearest in taps.

Latency
-------

The last nibble of a frame (the CRC word of the latest pair) reaches the word
register three cycles after it appears on ``link_data``. The frame's path
delays it by 1, 9 or 16 cycles, and the slot is closed one cycle after that,
so the record is final 6, 14 or 21 link cycles (50 ns, 117 ns or 175 ns) after
that nibble, plus the IDDRX2F latency from the pins. The paths bound this to
``B(k + 1) + 13`` for every accepted arrival, which is the start of the read
window. A read returns its data three proc cycles after ``read_enable``.

Resets
------

The link reset request goes to a ``tmr_reset_sync`` of two stages, whose
vote sets a second one of a single stage, and the vote of that one resets the
link domain. The domain is asserted at once and released three link edges
after the request falls, as with one synchronizer of three stages.

The request comes from the control logic at the top right of the device, and
the placer keeps the stages that take it near the request's source. The
one-stage synchronizer gives the route from there towards the link a cycle of
its own, apart from the link's reset net. nextpnr does not always place that
stage near the link, though. On two seeds of run 31 it sat 4.0 to 4.4 ns from
the vote that drives the reset net, and the release path (8.1 to 8.5 ns) was
the left link clock's worst path there (runs/pnr-full.md; README, known
issue 1).

The link reset sets every training and tracking state to its start,
holds all taps at 0, clears the frame counter (which waits for the next frame
number), the status counters, every slot record and the written marks. No ring
write happens while it is asserted. The ring's RAM contents are kept, and
``live`` keeps every slot masked until four fresh frames have been written.
Training starts on the first cycle after the release.

The proc reset (the vote of its three synchronizers) clears the valid flags
of the read pipeline, so reads are ignored while it is asserted.
``read_valid`` drops at once, and the other read outputs are zero from the
first proc clock edge in reset, because they are gated by the valid flag and
have no reset of their own. The proc reset leaves the records and the RAMs
alone. A read in the first cycle after the release is served normally.

Protection
----------

Every state machine, counter, alignment value and tap is a ``tmr_reg``, whose
copies take the link reset. The link's own
registers hold everything that the shared training and probing logic needs,
and each pair keeps only its centre, its eye record and its bit offset. The
ring adds the four slot records and the written marks. That is 259
triplicated bits per link unit.

The link state (13 states), the probe state (16) and the tap test state (5)
are one-hot. State numbers would save 69 flip-flops, but their decode adds a
LUT level behind every vote, and with the copies kept apart the link clock
then misses 160 MHz out of context. The timer counts cycles during training
and verdicts for the probes once the link is trained, so the probes need no
counter of their own, and the frames of a tap test are told apart by the
timer as well.

The position of each pair is not kept. During training one register follows
the position of the active pair: a hunt clears it and a lock sets it to word
3. Pair 0's lock sets the word position one behind pair 0, and every later
lock stores its pair's position relative to pair 0 (-3 to 3, or out of range)
in the pair's 3-bit alignment field. After the deskew the same fields hold the
delays of 0 to 3 cycles, and pair ``p`` is at the word position plus one plus
its delay, so the probes take their timing from the word position and the
active pair's delay. For example, a
pair that locks (and so is at word 3) while pair 0 is at word 5 stores -2. If
it is the latest pair, the deskew leaves it a delay of 0 and pair 0 a delay
of 2.

The eye record of the pair under training is kept in that pair's own
registers. A record that closes a new best run of ``n`` passing taps tested
writes ``h`` into the pair's margin register (``h = n``, or ``n + 1`` for a
run that ends at the last tap, so the eye is ``2h - 1`` taps wide) and the
run's centre into its centre register. The margin comes from the voted run
count, which shares a triplicated register with the run's candidate. The
centre is worked out one cycle ahead, in the last cycle of TEST, from the
voted tap and run count into a triplicated register (the centre ahead). The
adder and the centre write behind it are too long for one cycle at the 160 MHz
out-of-context target. The tap and the run count do not change between the
two cycles, and the adder's carry is the flag that says whether the tap kept
the run's candidate.
Nothing reads the eye record until the sweep is over, so CHOOSE needs no write
of its own, and every value written into a centre or margin comes from voted
registers. The probe points are worked out from ``h`` (probe margin
``h - 1 - GUARD``, at least 1) in a pipeline that is rebuilt every cycle.

A pair that is not the active one always sits at its centre, so its tap needs
no register of its own. The walking tap takes the new active pair's centre
one cycle after the probes move on. It reads it from the next centre, a
triplicated register that holds the centre of the pair after the active one
and is rebuilt every cycle, which keeps the pair multiplexer off the tap. A
link loss loads every delay cell and clears every centre and eye record. A
failed probe moves the centre one tap in SHIFT. The new value is worked out
in the cycle before, when the pair has settled at its centre, into the centre
ahead, from the voted walking tap and the probe side. It stays at the centre
at tap 0 or 127.

The status bits of a slot are frame data that no decision uses, like the
segments beside them, so they are plain registers (cleared by the link
reset). An upset there changes the status of that one frame.

The other registers are datapath and either hold one frame or are rebuilt
from voted state every cycle, so an upset in them spoils at most one frame, one
probe or one training attempt:

* the raw nibble history, aligned nibbles, pair delay lines, word register,
  CRC, tag comparison and frame check flags (one frame),
* the position, timer and probe count flags, walker decisions, the walking
  and last-pair flags, the copies of the active pair's centre, margin and
  delay, the inner, waiting and probe points (rebuilt every cycle, one frame
  or one probe). A wrong walker decision
  moves the delay cell and the tap register together, so they never
  disagree.
* the failed-probe flag on its way from the verdict to the probe state (one
  tap of one centre, which later probes move back),
* the edge detector of the frame boundary (one local boundary, corrected by
  the next one),
* the tap test's history, pattern and candidate table, the lock flag and
  offset on their way to the pair, the selected candidate and whether it is
  the run's, the eye comparisons, the record's decision to close a best run,
  and the latest pair and delays of the deskew (training only, and a wrong
  lock or skew fails the final frame check). The lock counts only while the
  test shows its pass, so a stray lock flag can't move a trained pair.
* the ring's read pipeline and the slot status bits (one segment or one
  frame's status, and a wrong segment fails its SECDED check or the frame),
* the delay line, the ring word, the write index and the tag kept for the
  close (one frame). A word changed there is encoded as it stands after the
  CRC check, so it reaches the proc side as a valid segment of that frame.

The mismatch flags leave in ``upset``, one per triplicated register. The total
is ``RECEIVER_UPSETS + RING_UPSETS`` in ``link_pkg``.

==================  ==============================================================
Bits                Registers
==================  ==============================================================
0 to 12             link state, timer, active pair, word position, active pair's
                    position, alignment fields, confirmation, run of bad frames,
                    frame cycle, local frame number, frame number loaded, slot
                    and path of the frame being written, write flag of that
                    frame and path of the arriving frame
13 to 18            probe state, probe side, walking tap, move, direction, load
19 to 20            tap test state, run count and candidate of the eye record
21 to 22            retrain count, bad-frame count
23 to 24            centre ahead, next centre
25 + 3p to 27 + 3p  pair ``p``: centre, margin (eye record), bit offset
37 to 40            slot records 0 to 3
41                  written marks
==================  ==============================================================

Assumed figures
---------------

``MOVE_LATENCY = 3`` and the IDDRX2F latency in the frame timing table are
assumed figures for the I/O shell. They must be confirmed against the placed
shell. The ring paths (``SLOT_SPLIT``, the frame cycles 4 and 20 at which the
fast and the second middle range begin, and the delays of 1, 9 and 16 cycles)
follow the IDDRX2F latency and must be moved with any change to it.
