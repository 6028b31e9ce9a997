Register map
============

The register map executes the register bus in the control domain (25 MHz).
It decodes each word address, serves the control registers itself and
forwards every other access through one ``reg_bridge`` per target domain:
tick, proc, link left (links 0 to 2), link right (links 3 to 5) and eth_tx.
In each target domain a small target block answers the bridge. The tick
unit and the MAC carry their own register ports, ``proc_registers`` serves
the proc registers and ``link_registers`` the link status of one side.
Guarded writes are refused in the control domain, where ``run_state`` lives,
so no target needs to know the run state. The upset and RAM counters of the
map are kept in the control domain and fed by one count crossing from every
other domain.

Configuration is triplicated in the domain that uses it and keeps its value
through that domain's reset. There is no master copy in the control domain,
and the host checks every write by reading it back.

Ports
-----

All resets and enables are active high. A ``*_reset`` input of a target
domain is the level that the bridge synchronizes (the domain's voted reset),
and it must stay high until the domain's logic is out of reset.

``register_map``, control domain:

=========================  =====  =====  ====================================================
Port                       Dir    Width  Function
=========================  =====  =====  ====================================================
clk                        in     1      control clock, 25 MHz
reset                      in     3      copy resets of the control domain
bus_request                in     1      an operation is pending, held until ``bus_done``
bus_write                  in     1      the operation is a write
bus_address                in     24     word address
bus_write_data             in     32     write data
bus_done                   out    1      one cycle, the operation has finished
bus_status                 out    3      status code, valid with ``bus_done``
bus_read_data              out    32     data read (after the write for a write)
board_number               out    3      ``board_number`` register
running                    out    1      ``run_state`` is running
sys_pll_locked             in     1      system PLL lock, asynchronous
eth_pll_locked             in     1      local PLL lock, asynchronous
reference_present          in     1      the watchdog has the reference (control domain)
output_enable              in     1      decision output enable, tick domain
link_trained               in     6      trained flag of each link, link domains
scrub_late                 in     1      the last scrub pass took too long (control domain)
scrub_pass_time            in     20     last scrub pass in control cycles
relock_count               in     16     running count of reference losses
ctrl_mismatch              in     16     mismatch flags of the other control-domain units
mismatch                   out    1      any mismatch flag of the register map's control side
=========================  =====  =====  ====================================================

``register_map``, tick domain (to the tick unit's register port):

=========================  =====  =====  ====================================================
Port                       Dir    Width  Function
=========================  =====  =====  ====================================================
clk_tick                   in     1      tick clock, 40 MHz
tick_reset                 in     1      tick domain reset
tick_request               out    1      one-cycle request
tick_write                 out    1      the access is a write
tick_address               out    2      register (``bus_address[1:0]``)
tick_write_data            out    32     write data
tick_done                  in     1      the tick unit answers in this cycle
tick_read_data             in     32     read data, sampled with ``tick_done``
tick_upset_count           in     8      low bits of the tick domain's upset count
tick_corrected_count       in     8      low bits of its count of corrected buffer words
tick_uncorrectable_count   in     8      low bits of its count of uncorrectable words
tick_mismatch              out    2      mismatch flags of the register map's tick side
=========================  =====  =====  ====================================================

``register_map``, proc domain (to ``proc_registers``):

=========================  =====  =====  ====================================================
Port                       Dir    Width  Function
=========================  =====  =====  ====================================================
clk_proc                   in     1      proc clock, 90 MHz
proc_reset                 in     1      proc domain reset
proc_request               out    1      one-cycle request
proc_write                 out    1      the access is a write
proc_address               out    21     ``bus_address[20:0]``
proc_write_data            out    32     write data
proc_done                  in     1      the target answers in this cycle
proc_status                in     3      status of the answer
proc_read_data             in     32     read data, sampled with ``proc_done``
proc_upset_count           in     8      low bits of the proc domain's upset count
proc_corrected_count       in     8      low bits of the proc count of corrected RAM words
proc_uncorrectable_count   in     8      low bits of the proc count of uncorrectable words
proc_mismatch              out    2      mismatch flags of the register map's proc side
=========================  =====  =====  ====================================================

``register_map``, link domains. The left side serves links 0 to 2 and the
right side links 3 to 5, with the same ports under the prefix
``link_right_``:

=========================  =====  =====  ====================================================
Port                       Dir    Width  Function
=========================  =====  =====  ====================================================
clk_link_left              in     1      link clock of the left side, 120 MHz
link_left_reset            in     1      left link domain reset
link_left_request          out    1      one-cycle request
link_left_address          out    5      link of the side (bits 4-3) and register (2-0)
link_left_done             in     1      the target answers in this cycle
link_left_status           in     3      status of the answer
link_left_read_data        in     32     read data, sampled with ``link_left_done``
link_left_upset_count      in     8      low bits of the side's upset count
link_left_mismatch         out    2      mismatch flags of the register map's left link side
=========================  =====  =====  ====================================================

``register_map``, eth_tx domain (to the MAC's ``reg_`` port):

=========================  =====  =====  ====================================================
Port                       Dir    Width  Function
=========================  =====  =====  ====================================================
clk_eth_tx                 in     1      eth_tx clock, 125 MHz
eth_tx_reset               in     1      eth_tx domain reset
eth_request                out    1      to ``reg_request``, one-cycle request
eth_write                  out    1      to ``reg_write``
eth_address                out    3      to ``reg_address`` (``bus_address[2:0]``)
eth_write_data             out    32     to ``reg_write_data``
eth_done                   in     1      from ``reg_done``
eth_status                 in     3      from ``reg_status``
eth_read_data              in     32     from ``reg_read_data``
eth_upset_count            in     8      low bits of the eth_tx domain's upset count
eth_corrected_count        in     8      low bits of its count of corrected buffer words
eth_uncorrectable_count    in     8      low bits of its count of uncorrectable words
eth_mismatch               out    2      mismatch flags of the register map's eth_tx side
=========================  =====  =====  ====================================================

``register_map``, eth_rx domain (counts only):

=========================  =====  =====  ====================================================
Port                       Dir    Width  Function
=========================  =====  =====  ====================================================
clk_eth_rx                 in     1      receive clock from the PHY, 125 MHz
eth_rx_reset               in     1      eth_rx domain reset
eth_rx_upset_count         in     8      low bits of the eth_rx domain's upset count
eth_rx_mismatch            out    1      mismatch flag of the register map's eth_rx side
=========================  =====  =====  ====================================================

``proc_registers``, proc domain:

=========================  =====  =====  ====================================================
Port                       Dir    Width  Function
=========================  =====  =====  ====================================================
clk                        in     1      proc clock
reset                      in     3      copy resets of the proc domain
request                    in     1      one-cycle request from the bridge
write                      in     1      the access is a write
address                    in     21     ``bus_address[20:0]``
write_data                 in     32     write data
done                       out    1      the access is answered in this cycle
status                     out    3      status of the answer
read_data                  out    32     read data (after the write for a write)
link_mask_force            out    6      to the proc core, bit ``l`` masks link ``l``
masked_frame               in     6      one pulse per link for each frame masked on it
cut_request                out    1      to the decision unit's ``host_request``
cut_write                  out    1      to ``host_write``
cut_address                out    4      to ``host_address``, word ``2 n + h``
cut_write_data             out    32     to ``host_write_data``
cut_done                   in     1      from ``host_done``
cut_read_data              in     32     from ``host_read_data``
cut_uncorrectable          in     1      from ``host_uncorrectable``
mismatch                   out    8      mismatch flags: 0 mask, 6-1 counters, 7 access state
=========================  =====  =====  ====================================================

``link_registers``, link domain of one side. The answer comes one cycle after
the request, with the status and read data registered, so that the read
multiplexer next to the link units and the bridge's answer register need not
lie together:

=========================  =====  =====  ====================================================
Port                       Dir    Width  Function
=========================  =====  =====  ====================================================
clk                        in     1      link clock of the side
reset                      in     3      domain reset copies of the side
request                    in     1      one-cycle request from the bridge
address                    in     5      link of the side (bits 4-3) and register (2-0)
done                       out    1      the access is answered in this cycle, one cycle
                                         after ``request``
status                     out    3      status of the answer
read_data                  out    32     read data
trained                    in     3      ``trained`` of each link unit
retrain_count              in     3x8    ``retrain_count`` of each link unit
bad_frames                 in     3x16   ``bad_frames`` of each link unit
taps                       in     3x4x7  ``taps`` of each link unit, pair 0 in bits 6-0
mismatch                   out    1      mismatch flag of the triplicated done flag
=========================  =====  =====  ====================================================

Host port added to ``decision_unit`` (proc domain):

=========================  =====  =====  ====================================================
Port                       Dir    Width  Function
=========================  =====  =====  ====================================================
host_request               in     1      an access is pending, held until ``host_done``
host_write                 in     1      the access is a write
host_address               in     4      cut-set word, ``2 n`` for bits 31-0 of set ``n``,
                                         ``2 n + 1`` for bits 63-32
host_write_data            in     32     write data
host_done                  out    1      one cycle, the access has finished
host_read_data             out    32     the word read (after the write for a write)
host_uncorrectable         out    1      with ``host_done``: the word read is uncorrectable
=========================  =====  =====  ====================================================

Multi-dimensional ports are packed with the first index outermost, so
``taps[1][3]`` is pair 3 of the side's second link.

Decode
------

The register map looks at the whole 24-bit word address. Every address
outside this table is answered with status 1 and never leaves the control
domain. A guarded write while ``run_state`` is 1 is answered with status 3,
also without reaching its domain.

=====================================  =========  =======  =================================
Addresses                              Target     Guarded  Address at the target
=====================================  =========  =======  =================================
0x000000 to 0x000008                   ctrl       no       served here
0x010000, 0x010001                     tick       yes      ``tick_address`` 0, 1
0x010002, 0x010003                     tick       no       ``tick_address`` 2, 3
0x020000 to 0x020010                   proc       yes      ``proc_address`` = address bits
                                                           20-0
0x020011 to 0x020016                   proc       no       as above
0x100000 + 0x10000 n + 0x1000 t + w,   proc       yes      as above
n 0 to 3, t 0 to 6
0x03L000 to 0x03L004, L 0 to 2         left       no       ``{L, r}``, r the low three bits
0x03L000 to 0x03L004, L 3 to 5         right      no       ``{L - 3, r}``
0x200000 to 0x200004                   eth_tx     yes      ``eth_address`` 0 to 4
0x200005                               eth_tx     no       ``eth_address`` 5
=====================================  =========  =======  =================================

A write to a read-only register of the control domain, the proc domain or a
link side has no effect. It is answered with status 0 and the register's
value. The tick unit and the MAC treat writes to their own read-only
registers in the same way. ``proc_registers`` answers status 1 for every
lane-table address, because the lanes have no host port yet. The decode in
the control domain still forwards those addresses and guards their writes, so
adding the port needs no change here.

Registers
---------

Unused bits read as zero. Writes take only the bits listed.

=====================  ======================================================================
Register               Bits
=====================  ======================================================================
board_number           2-0 board position
run_state              0 running
status                 0 system PLL locked, 1 local PLL locked, 2 reference present, 3 decision
                       output enable, 13-8 link ``l`` trained in bit ``8 + l``
upset_count            31-0 corrected upsets, saturating
ram_correct_count      31-0 corrected RAM words, saturating
ram_fail_count         31-0 uncorrectable RAM words, saturating
scrub_pass_time        19-0 length of the last full pass in ctrl cycles, 31 the pass watchdog
                       expired (bits 19-0 then hold the limit)
relock_count           15-0 reference losses since the last clear, wrapping
cut[n][h]              31-0 word ``h`` of cut set ``n``, bits 63-55 of the set read as zero
link_mask_force        5-0 bit ``l`` masks link ``l``
masked_frames[l]       15-0 frames masked on link ``l``, saturating
link_status[L]         0 trained, 15-8 retrain count, 31-16 bad-frame count
tap[L][p]              6-0 delay tap of pair ``p``
=====================  ======================================================================

The PLL locks, the output enable and the trained flags pass through a
two-stage synchronizer in the control domain before they are read. A
``R/clear`` register is cleared by a write of any value, and the write
returns the value after the clear.

Access and latency
------------------

An operation is taken in the first control cycle ``n`` in which
``bus_request`` is high and the register map is idle. The reply is
registered, so ``bus_done`` is high for one cycle, at the earliest in cycle
``n + 1``, and the map is idle again in the cycle after ``bus_done``. The
status and data hold until the next reply.

A forwarded access crosses its bridge in ``STAGES`` or ``STAGES + 1`` target
cycles, waits for the target's answer, and crosses back in ``STAGES`` or
``STAGES + 1`` control cycles. The figures below were measured in the smoke
testbench with ``STAGES = 2`` and the default ``TIMEOUT = 14``. They count
from cycle ``n`` to the cycle of ``bus_done``.

=========================================================  ==============
Access                                                     Control cycles
=========================================================  ==============
control register, undecoded address, guarded write         1
link status (answered in the cycle of the request)         4
proc registers other than the cut sets                     4
MAC register, answered two eth_tx cycles after the         5
request
tick register (answered one tick after the request)        6
cut set (up to 23 proc cycles in the decision unit)        7 to 8 in 200
                                                           random writes,
                                                           at most 12
domain held in reset                                       5
first access after the domain's reset ends                 6
target without a clock                                     16
=========================================================  ==============

A bridge refuses in the cycle of the request while the target's reset is
still high behind the bridge's synchronizer. The register map then asks again
in each of the next ``STAGES + 2`` cycles and gives status 2 only when every
try was refused. An access in the first cycle after a domain's reset ends is
therefore served normally, and a domain that stays in reset costs five
cycles. A target that never answers is given up by the bridge after
``TIMEOUT`` cycles, which gives ``bus_done`` in cycle ``n + 16``.

The cut-set bound of 12 cycles is the sum of the worst waits: one cycle to
send, three proc cycles to cross, 17 proc cycles for the free window cycle, a
write and its read-back in window cycles 16 and 17 with the three-cycle read,
three control cycles back and one for the reply.

Cut sets
--------

The cut sets live in the decision unit's SECDED RAM as sixteen 32-bit words,
word ``2 n + h`` holding register ``cut[n][h]``, so every bus access is one
RAM word and no read-modify-write is needed. The datapath reads the sixteen
words in window cycles 0 to 15 of every decision window. The host port uses
port A of the same RAM only in window cycles 16 and 17, so the two never
meet.

``proc_registers`` holds ``cut_request`` high with the address, write flag
and data until ``host_done``. The decision unit starts the access in the
next cycle 16 or 17. A read is issued at once and ``host_done`` comes three
cycles later with the corrected word. A write is done in that cycle and the
word is read back in the next free cycle, so the reply carries the value
stored. Bits 63-55 of a cut set are not stored. A cut set written in window
``k`` is read by the datapath in window ``k + 1`` and used from window
``k + 2``.

The host write goes through port A, so where it meets a scrub write-back on
the same word the ``ram_secded`` rule applies: the host's word is written,
and the scrub agent reads the word again, finds it clean and counts nothing.

A read-back that finds an uncorrectable word is answered with status 4 and
the word as decoded. It is not added to ``ram_fail_count``, because the
datapath reads the same word in every frame and the scrub agent reports it in
every pass.

Counters
--------

Each domain counts its own events and the register map adds them up in the
control domain. A domain gives the low eight bits of its running counts to
the map: upsets for the two link sides and eth_rx, upsets and corrected and
uncorrectable RAM words for tick (the decision buffer), proc and eth_tx. The
count crossing of that domain registers each count and every cycle adds the step
since the previous cycle, modulo 256, to a triplicated pending count (8 bits,
saturating). A toggle handshake that never stops moves the pending count into
a hold register, and in the cycle the acknowledge arrives the control domain
adds the held value to its counter and asks again. The mismatch flags of the
control domain itself (``ctrl_mismatch`` and the map's own flags) are
registered and their population count is added in the next cycle.

Every upset raises its register's mismatch flag for exactly one cycle and the
domain's mismatch counter adds up all flags of every cycle, so two upsets in
neighbouring cycles or registers give two steps, and the steps reach the map
as a sum. In the smoke testbench a step reached ``upset_count`` within 7
control cycles from proc and within 10 from tick.

=================================================  ==========================================
Case                                               Outcome
=================================================  ==========================================
Counter read and increment in one cycle            The read returns the value before the
                                                   increment.
Counter clear and increment in one cycle           The counter is cleared and the increment is
                                                   counted, so it reads 1.
A domain's reset clears its running count          Not seen as a step. A step is taken only
                                                   when the domain's reset input was low in
                                                   this cycle and the previous one.
Event in the cycle in which a domain's reset       May be lost.
rises
Source clock stopped                               The handshake waits. Nothing is lost,
                                                   because the pending count is kept.
=================================================  ==========================================

A running count must step by less than 256 in one source cycle, and the
pending count saturates when more than 255 events arrive in one handshake
round trip (about five control cycles). Neither happens with single upsets.
The map counts its own control-domain flags, so its ``mismatch`` output is
for observation only and must not be fed back into ``ctrl_mismatch``.
``relock_count`` is kept by the watchdog, which never clears it, so a clear
of the register stores the watchdog's count as a base that later reads
subtract. ``masked_frames[l]`` counts in proc and is not cleared by a proc
reset.

Crossings
---------

=====================================  ===================================================
Crossing                               Method
=====================================  ===================================================
bus access to tick, proc, link left,   ``reg_bridge``: triplicated toggle flags through
link right, eth_tx                     ``tmr_sync``, payload and answer held still
counts from tick, proc, link left,     ``count_crossing``: triplicated toggle flags
link right, eth_tx, eth_rx             through ``tmr_sync``, hold register held still
PLL locks, output enable, trained      ``sync_bit``, two stages, status only
``board_number``, ``running``          quasi-static levels out of the control domain
                                       (``running`` has no user outside ctrl yet)
=====================================  ===================================================

``board_number`` is not guarded, so a reader in another domain can see a
changing value in the cycle of a write. Its user must sample it once per
event.

Resets
------

The control reset (``reset``) clears the access sequence, the three counters
and the relock base, and drops a waiting access without ``bus_done``.
``board_number`` and ``run_state`` keep their value and take 0 only at device
configuration. A proc reset clears the access state of ``proc_registers`` and
keeps ``link_mask_force`` and the masked-frame counters. A reset of the
decision unit during a cut access returns its host port to idle, and because
the request is still held, the access starts again, so a write may be done
twice with the same value. The count crossings and the bridges clear nothing
on a reset of either side.

Protection
----------

The access sequence, ``board_number``, ``run_state``, the counters, the
relock base, the link mask, the masked-frame counters, the busy flag of
``proc_registers``, the host-port state of the decision unit and the
handshake flags and pending counts of the crossings are ``tmr_reg`` groups.
Each group has its own mismatch flag.

The following registers are not protected. An upset in one of them can give
one wrong reply or one wrong count, never a wrong decision:

* the reply status and data of the register map and the held cut address,
  write flag and data of ``proc_registers`` (the host's read-back finds a
  wrong write),
* the input and step registers and the hold register of a count crossing (one
  wrong step of up to 255),
* the synchronizers of the status bits.

``link_registers`` holds its answer in plain registers, which an upset can
spoil for one access, and its done flag in a ``tmr_reg``, because a lost done
would leave the bridge waiting until the next link reset.

Status
------

The four modules and the changed decision unit lint without warnings with
``verilator --lint-only -Wall`` and ``flow/lint.vlt``, and the register
modules compile with Icarus Verilog 13. ``make -C tb/decision run`` passes
with the host port unused. A smoke testbench (not part of the repository's
benches) ran every register of the map through the register map,
``proc_registers``, the decision unit, the tick unit, two ``link_registers``
and a behavioural MAC port, with the domain resets, a stopped link clock and
steps of every count, and passed its 267 checks. It failed as expected with
the guard removed. The unit testbench for these blocks is still to be
written from this document.

``flow/ooc/ooc.sh`` on ``register_map`` (``build/h-registers``), with
nextpnr given each clock a third above its own frequency, gave the figures
below. The script's summary reports "missed" because it compares every clock
with the single ``-c`` value (166.7 MHz). The second line comes from the
same synthesis with the keep attributes of the whole-design flow, which keep
the copies and their voters apart.

=============================  =====  =====  ==========  ==============================
Synthesis                      LUT4   CCU2C  TRELLIS_FF  Lowest Fmax of two seeds, MHz
=============================  =====  =====  ==========  ==============================
``flow/ooc/ooc.sh``            1,291  193    1,269       ctrl 58.0, tick 209.8,
                                                         proc 192.6, link 216.4,
                                                         eth_tx 186.2, eth_rx 216.8
with the keep attributes       1,649  193    1,642       not placed
=============================  =====  =====  ==========  ==============================

``scripts/check_tmr.py --shared-voter`` passes on the second netlist (29
groups, 256 bits). The plain check fails on it, as it does on ``ctrl_unit``
synthesized alone in the same way, because the flattened netlist shares one
voter per bit. Synthesized alone with the keep attributes, ``proc_registers``
takes 677 LUT4, 50 CCU2C and 346 TRELLIS_FF and ``link_registers`` 124
LUT4. The 32-bit cut words cost the decision unit one more DP16KD (three
instead of two, because a 39-bit codeword needs three 18-bit ports), 127
LUT4 and 21 TRELLIS_FF.

A write to a counter reads back this cycle's increment, which is the
cleared value, so neither the register map nor ``proc_registers``
multiplexes the next count of every counter into the reply. That saves LUTs
and changes nothing at any port. With the keep attributes, synthesized alone
with yosys 0.69, the figures before and after this are:

=====================  ==================  ==================  ==========
Module                 LUT4 before         LUT4 after          TRELLIS_FF
=====================  ==================  ==================  ==========
``register_map``       1,664 and 193 CCU2C 1,567 and 193 CCU2C 1,642
``proc_registers``     677 and 50 CCU2C    538 and 50 CCU2C    346
``link_registers``     129                 129                 0
=====================  ==================  ==================  ==========

``make -C tb/registers run`` gives the same log as before (896 checks, five
self-test cases caught). The flip-flops did not change. Of the 1,642 in the
register map, 768 are the copies of the 256 triplicated bits and about 800
are the payload, answer and synchronizer registers of the five bridges and
the input, step and hold registers of the six count crossings. A third less
would need fewer or narrower counters, fewer crossings, or a bridge without
its own payload register.
