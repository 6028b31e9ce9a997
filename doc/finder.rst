Hough finder engine
===================

A finder engine (``finder_engine``) scores the hypotheses of one seed per
pass. In every bus cycle it bins the 12 segments of the cycle's superlayer
relative to the seed and keeps the occupancy bitmap of that superlayer. When
the pass ends, the nine bitmaps are copied into a snapshot, and
``finder_scan`` counts the hits of three curvature rows of hypotheses per
cycle from it and searches the counts for the peak during the next pass. The
rules it implements are those of the specification's Finder section. The two
variants differ only in the seed type (``SEED_TYPE`` 0 for A10 seeds, 1 for
A7 seeds) and in the inner count that A7 engines need.

Ports
-----

=============  =====  ==========================================================
Port           Dir    Function
=============  =====  ==========================================================
clk            in     proc clock, 90 MHz
reset          in     3 bits, the proc domain's copy resets (``reset[i]`` clears
                      copy ``i`` of every control bit), asynchronous
bus_valid      in     high in the 9 bus cycles of a pass
bus_first      in     high in the first bus cycle of a pass
bus_segments   in     ``bus_word_t``, the 12 segments of the cycle's superlayer
seed           in     ``segment_t``, the pass's seed, taken with bus_first
seed_slot      in     4 bits, taken with bus_first
peak_valid     out    one-cycle strobe per pass, 23 cycles after its last bus cycle
peak           out    ``peak_t`` of the pass, held until the next strobe
mismatch       out    35 bits, one mismatch flag per control bit
=============  =====  ==========================================================

``reset`` is connected to the three outputs of the domain's ``tmr_reset_sync``
(``reset_copy``), like every triplicated register of the domain, and not to
the voted reset. ``mismatch`` goes to the proc domain's ``mismatch_counter``,
all 35 bits of every engine, so that upsets in two control bits in one cycle
count as two.

The position of a bus cycle in its pass gives its superlayer: 0 to 8 for A10
engines, and 0 to 5, 7, 8 and 9 for A7 engines. Passes follow each other
every 9 cycles without a gap.

Structure
---------

Binning
  The engine subtracts the seed phi from the superlayer's offset once per
  cycle (``base = OFF[T][s] - x_seed``), so each segment needs a single
  18-bit adder for ``u = x + base``. The bin is ``u >> SH[T][s]``. We select
  the five bin bits with a one-hot shift select and check the bits above
  them, the sign included, against a range mask of the cycle. Both are
  registers loaded from the constants of the next position. A bin at or
  above ``NB[T][s]`` is no bin, and the hold register of that position
  masks those bits off. The bin is registered as an 8-bit and a 4-bit one-hot
  half, which keeps the occupancy OR over the 12 segments three LUTs deep.

Occupancy
  There is one hold register per position of the pass (``hold[k]``, ``NB``
  bits of superlayer ``s``). It is loaded only in its own cycle, with zeros
  when bus_valid was low in that bus cycle. At the edge after the last
  position is loaded, all nine are copied into the snapshot, which lasts
  until the scan has read its last chunk. The next pass loads ``hold[0]`` at
  that same edge, so the copy can't be taken any later.

Counting
  Hypothesis ``h`` has one term bit per position,
  ``snapshot[k][POS[T][s][h]]``. The bit positions are constants, so the
  terms are wiring, and the count of ``h`` is the number of its terms that
  are set. For example, an A10 hypothesis whose bins are occupied in every
  superlayer but U5 has eight of its nine terms set and a count of 8. No
  count is stored. The scan adds up the terms of a chunk when it reads it.
  For A7 hypotheses the terms of positions 0 to 5 are the inner superlayers.

Scan
  The scan reads one chunk of three curvature rows (``3 D`` lanes) per cycle
  through an AND-OR multiplexer, nine term bits per lane, so the eight
  chunks take eight cycles. The next stage adds up the terms of every lane
  in a small tree of full adders. A7 lanes also get the number of missing
  inner superlayers there, from 0 to 2, with 3 for any larger number,
  because the record needs nothing more of the inner count. Each chunk then
  finds its maximum one bit per stage, from bit 3 down, keeping the lanes
  that still equal the maximum. The first remaining lane is the chunk's
  first maximum, and the dip neighbor is the next lane of the same row. The
  curvature neighbor is the lane ``D`` further on, except in the chunk's
  last row, where it lies in the next chunk. That neighbor is left pending
  and is settled when the next chunk arrives. It equals ``M`` exactly when
  the next chunk's maximum is ``M`` and its first row holds the maximum at
  the same dip. The last stage keeps the first maximum over the chunks,
  replacing it only on a strictly larger count.

Peak record
  The record is formed from the kept maximum. ``C2`` is ``2 c* + 1`` when the
  curvature neighbor equals ``M``, and ``D2`` is ``2 d* + 1`` when the dip
  neighbor does. The missing count is ``9 - M`` for A10 seeds and
  ``6 - inner[h*]`` for A7 seeds, which is the missing count that the lane
  of ``h*`` carried. A record that is not valid (invalid seed, ``M`` below
  ``MIN_HITS`` or more than two inner superlayers missing) is all zeros, as
  the model writes it.

The engine holds no table and no block RAM. The constants come from the
generated package ``trigger_constants_pkg`` (``N_DIP``, ``N_HYP``,
``BIN_OFFSET``, ``BIN_SHIFT``, ``BIN_COUNT``, ``HYP_POS``, ``MIN_HITS``).
Elaboration stops when ``N_HYP`` is not ``24 N_DIP`` or when a bin count lies
outside 1 to 32, a shift outside 0 to 12 or an offset outside -65536 to
65535, which are the ranges the datapath widths are built for. Nothing else
depends on the values, and ``N_DIP`` of 11 builds the same way.

Pipeline and latency
--------------------

Let edge 0 be the clock edge that samples a bus cycle. Its data then moves
through the following registers.

====  ====================================  =======================================
Edge  Registers                             Content
====  ====================================  =======================================
0     word_in, seed_hold, mark              bus word, seed and slot at bus_first
1     base, shift_select, high_mask         ``OFF - x_seed`` and the bin select
2     u                                     ``x + base`` of each segment
3     high, low                             bin as one-hot halves, zero if none
4     hold                                  occupancy bitmap of the position
5     snapshot                              nine bitmaps, after the last cycle
====  ====================================  =======================================

For the last bus cycle of a pass, the snapshot is loaded at edge 5 and
chunk ``k`` (0 to 7) is read in the cycle that follows edge ``6 + k``. The
cycle between the two keeps the scan where it was when the counts were
registers, so the latency has not changed.

====================  ===============================================
Edge                  Scan registers for chunk ``k``
====================  ===============================================
7 + k                 lane terms
8 + k                 lane counts, A7 missing inner counts
9 + k to 12 + k       remaining lanes after bits 3, 2, 1 and 0
13 + k                first maximum of the chunk
14 + k                chunk result: row, dip, neighbors, missing count
15 + k                first maximum over the chunks so far
23                    peak and peak_valid
====================  ===============================================

peak_valid is therefore set at the 23rd clock edge after the edge that
samples the last bus cycle of the pass, which is 255.6 ns at 90 MHz, and it
is high for exactly one cycle per pass. The figure is the same for both
variants and for ``N_DIP`` of 10 and 11. Eight of the 23 cycles are the
chunk reads. The rest are the binning stages, the snapshot, the lane counts
and the stages of the maximum search, each kept a few LUTs deep so that the
engine closes at 120 MHz.

Control and reset
-----------------

Every enable is a tap of one 31-bit shift register of ``bus_first and
bus_valid`` (``pass``), so the nine positions, the hold loads, the snapshot
load, the chunk selects and the output strobe all follow from the pass's
bus_first. The engine's ``mark[j]`` is ``pass[j]`` for ``j`` up to 13, and
the scan's ``step[i]`` is ``pass[13 + i]``, the end of the pass delayed by
``i`` cycles. The hold registers load at ``mark[k + 3]`` and the snapshot at
``mark[12]``. A 4-bit shift register of bus_valid (``cycle_valid``) keeps a
cycle with bus_valid low from adding hits. These 35 bits are the engine's
whole control state, and each of them is a ``tmr_reg`` of its own.

======  ==================  ================================================
Bit     Register            Content
======  ==================  ================================================
0-30    ``pass[0:30]``      bus_first and bus_valid delayed by 1 to 31 cycles
31-34   ``cycle_valid``     bus_valid delayed by 1 to 4 cycles
======  ==================  ================================================

The groups are ``control_bit[j].stage`` with the copies ``copy_a``,
``copy_b`` and ``copy_c``, and ``mismatch[j]`` is the flag of bit ``j``. Every
copy loads the vote of the bit before it at every edge, so the registers
never hold. Each copy is cleared by its own ``reset[i]``. ``peak_valid`` is
cleared asynchronously by the majority of the three, so it is low from the
moment reset is asserted, and no strobe leaves while the engine is in reset.
Every other register is frame-local datapath without reset, overwritten by
every pass before it is used.

A reset drops every pass that has not reached peak_valid, and no strobe
comes for it. A pass whose bus_first comes in the first cycle after reset
is processed normally, because its own markers load every hold register
before the snapshot is taken.
peak_valid therefore stays low from the assertion of reset until the strobe
of the first pass that starts after it. When the first edge after reset
samples that pass's bus_first, its strobe is set at the 31st edge after that
one (8 more bus cycles and the 23-cycle latency). The seed and slot ports
are read only with bus_first.

Upsets
------

An upset in one copy of a control bit is outvoted at once, and the copy is
overwritten at the next edge with the vote of the bit before it. No enable
changes, and the bit's mismatch flag is high in that one cycle. An upset in
one of the domain's reset synchronizers clears one copy of every control bit,
which the vote hides as well. As for every triplicated register of the
domain, each control bit that is set while that copy is held then reports a
mismatch, in up to two consecutive cycles, so the injection bench has to
predict that count from the chain's contents.

The control chain is the only state that spans passes. Every other
register is loaded by its own pass before that pass reads it, and the next
pass overwrites it before reading it again, so an upset there changes one
pass. Passes are at least 9 cycles apart and belong to one frame each.

=======================================  ========================  ============
Registers                                Loaded                    Last read
=======================================  ========================  ============
``word_in`` to ``high`` and ``low``      every cycle               next cycle
``hold[k]``                              ``mark[k + 3]``           ``mark[12]``
``seed_hold``, ``slot_hold``             bus_first                 ``mark[8]``
``seed_pass``, ``slot_pass``             ``mark[5]``               ``mark[13]``
``snapshot``                             ``mark[12]``              ``step[8]``
``seed_snapshot``, ``slot_snapshot``     ``step[0]``               ``step[8]``
chunk pipeline up to ``result_*``        every cycle               next cycle
``best_*``, ``pending``                  ``step[9]``               ``step[17]``
``seed_scan``, ``slot_scan``             ``step[8]``               ``step[17]``
``peak``                                 ``step[17]``              the strobe
=======================================  ========================  ============

``peak_valid`` is a plain register as well. An upset there removes the strobe
of one pass or adds one that repeats the held peak. The lane restarts its
peak sequence on every strobe, and the next real strobe comes at most 9
cycles later, so the damage stays with the pass the lane is working on. That
part of the bound rests on the lane's schedule and is not checked by the
finder testbench.

The chain is only as good as its inputs. An upset in the register that drives
bus_first or bus_valid reaches all three copies of every engine at once, so
the frame register has to hold those two signals in triplicated registers.

Resources and timing
--------------------

One engine was placed and routed out of context on the LFE5U-85F-8BG756 at
120 MHz, using the constants of the model and, to check that the structure
closes for any values in range, a set of stress constants with 32 bins in
every superlayer, eight different shifts and random hypothesis bins
(``flow/ooc/finder_constants.py`` writes them). The netlist was read with
``read_slang --best-effort-hierarchy``, so the three copies and voters of
every control bit stay apart as on the board, and ``scripts/check_tmr.py``
accepts it (35 groups). Fmax is the lowest and highest over three placement
seeds at speed grade 8, and ``TRELLIS_COMB`` counts LUT4 cells and the two
halves of every CCU2C.

========================  =======  ============  ======  =====  ================  ============
Case                      Variant  Fmax (MHz)    LUT4    CCU2C  ``TRELLIS_COMB``  TRELLIS_FF
========================  =======  ============  ======  =====  ================  ============
model constants, D = 10   A10      176.5-185.2   1,714   107    1,986             1,695
model constants, D = 10   A7       178.9-183.4   1,868   107    2,140             2,060
stress constants, D = 10  A10      163.9-174.3   3,224   119    3,520             2,370
stress constants, D = 10  A7       145.9-155.9   3,374   119    3,670             2,730
model constants, D = 11   A10      174.9-180.5   1,811   107    2,083             1,749
model constants, D = 11   A7       161.6-175.0   2,115   107    2,387             2,235
========================  =======  ============  ======  =====  ================  ============

Before the counts were taken from bitmaps, the same model cases needed
3,505 and 3,870 ``TRELLIS_COMB`` and 3,772 and 4,967 flip-flops, so the
engines are now about half as large, and both variants lie well below the
unit estimate of 3,600 LUTs per engine. Most flip-flops left are the input
and binning registers (about 600), the lane pipeline of the scan (480, and
360 more for the A7 missing count), the hold registers and the snapshot (218
and 222 with the model constants, 576 with the stress constants), the lane
terms and the 105 flip-flops of the control chain. The model's constants
use up to 19 bins per superlayer, and the stress constants show what wider
bin tables cost, mostly in the chunk multiplexer, whose lanes share no term
bits when the hypothesis bins are random. No case uses block RAM, LUT RAM or
multipliers. Stress constants with ``N_DIP`` of 11 have not been run on this
structure.

The triplicated control chain costs about 245 LUT4 and 70 flip-flops per
engine, seven LUT4 per bit. Each copy has its voter and a hold multiplexer,
which stays because the copy is kept as its own module and so never sees
that ``write_enable`` is tied high, and each bit has its mismatch flag.

Only six set/reset nets are used in an engine: the three copy resets of the
chain, the voted reset of ``peak_valid``, the zeroing of a rejected record
and the clear of the pending neighbor. Yosys makes a synchronous reset of
any register input that is zero under some condition, so the bin decode, the
offset selection, the hold loads and the encoders are written as compares
and AND-OR terms. Of the 16 enable nets, 14 are the chain input or taps (the
hold loads, the snapshot, the seed copies and the peak), and two load the
kept maximum and the pending neighbor.

The closest paths start at a copy of a control bit and run through copy
A's voter, either into the offset selection and the seed subtraction to
``base``, or into the chunk multiplexer, where each chunk select drives up
to 270 LUTs. They take 5.6 to 6.9 ns of the 8.33 ns period, with about 70%
in routing. Out of context nothing keeps the copies near their voter, and
the region script of the full design puts them in separate column stripes,
so these paths have to be watched at the top level. The run record of the
out-of-context runs gives the history, the grade 6 figures and the critical
paths.

Verification
------------

The finder testbench matches the model on its directed cases, on 1,000
random frames, on 200 frames with all 120 slots valid and across a reset in
mid-traffic, with the generated constants. In every run it also requires
peak_valid to be low at every edge that samples reset and until the first
pass after the reset can end, and every mismatch flag to be low unless the
bench has just upset that bit. The upset run flips one copy of a random
control bit in about one cycle in eight over 400 frames, sometimes two bits
in one cycle. Every peak must still match, and every upset must raise its
own flag at exactly one edge. The same run with two copies of a bit flipped
at once must fail on the peaks, which shows that the flips reach live control
bits. Two copies of the engine with one line changed each show that the
checks catch a peak_valid that reset sets (the planted fault F009) and flags
reported in the wrong bit.

The random, full-occupancy, reset and upset runs (300 and 60 frames) also
pass with the model's constants for ``N_DIP`` of 11, and with constants from
the model's geometry at the finest bins that fit 32 per superlayer (up to 29
bins, shifts 7 to 9) for ``N_DIP`` of 10. The full run repeats the CI run
with 10,000 random frames. The stress constants of the timing runs give no
valid peak in those frames, so the bench checks only their all-zero records.
