Resource budget
===============

The LFE5U-85F has 83,640 LUT4s with as many flip-flops, 208 DP16KD block
RAMs, 156 MULT18X18D multipliers and four PLLs. The requirements' unit
estimates add up to 54,000 LUTs, 130 RAMs and 88 multipliers. They are
estimates, so the design is neither padded nor cut to match them. The
figures below are bottom-up counts from synthesis, with triplication, voters
and every SECDED encoder and decoder counted in the unit that owns them.

Whole design
------------

From the whole-design synthesis of run 9 in ``runs/pnr-full.md`` (the
integrated tree of commit 2f145fc, every unit built so far), with the three
flip-flops of every triplicated bit kept apart. LUTs are LUT4 plus two per
CCU2C carry cell and four per 16x4 LUT RAM. Cells are given to a unit by
their names in the flattened netlist, which is approximate for logic shared
between units.

================================  =======  =======  =====  =====  ========
Unit                              LUTs     FFs      EBRs   Mults  Estimate
================================  =======  =======  =====  =====  ========
Finder engines (8)                27,951   32,544   0      0      28,800
Lanes (4)                         16,515   15,469   56     32     8,800
Link units (6)                    12,374   8,396    12     0      5,400
Frame register                    1,392    6,986    0      0
Decision unit and buffer          1,973    1,568    3      0      1,800
Readout unit                      2,838    1,461    24     0      2,000
MAC and register master           4,016    3,586    4      0      2,500
Register map, targets, counters   4,324    2,749    0      0      3,500
Sequencer, ring reader, tick,     3,327    1,947    0      0
control and the rest
Total                             74,710   74,706   99     32     54,000
Device                            83,640   83,640   208    156
================================  =======  =======  =====  =====  ========

nextpnr packs this netlist into 79,268 logic cells (94 %) and 74,706
flip-flops (89 %), and the heap placer failed its first legalisation on it
(run 9). The main
path alone (commit 4fd4bbd, without the readout unit, MAC and register map)
packs into 75 % of the logic cells (run 8). The spy and playback memories
are not built yet, and the requirements estimate them at 1,200 LUTs and
12 RAMs more.

The lanes, the link units, the MAC and the register map are 1.5 to 2.3 times
their estimates. The causes are the triplicated state with its per-copy
write multiplexers and shared voters, the SECDED encoders and decoders on
every buffer and table port, and, in the lanes, the registered table and
multiplier stages that closure at 120 MHz needed. The flip-flop count is the
harder limit, because nextpnr-ecp5 allows only two set/reset lines per PLC
tile and the copies of a register need their own resets.

Unit figures
------------

Out-of-context figures come from each unit's run record.

====================  =============================  ===========================
Unit                  Figure                         Record
====================  =============================  ===========================
Finder engine         A10 3,233 LUT4, A7 3,598 LUT4  runs/ooc-finder.md, run 8
Lane                  4,925 LUT4 eq., 14 DP16KD,     runs/ooc-lane.md, run 5
                      8 multipliers
Link unit             6,003 LUT4 with the hierarchy  runs/ooc-link.md
                      kept
Decision unit         about 2,616 LUT4 eq.           runs/ooc-decision.md
====================  =============================  ===========================

Protection cost
---------------

A triplicated bit costs three flip-flops and, in the whole-design netlist,
one shared majority function. The library's ``tmr_reg`` with three separate
voters and write multiplexers costs about 7.5 LUT4 per bit (doc/library.rst),
which the device cannot afford for the design's triplicated state: a link
unit with its hierarchy kept is 6,003 LUT4 against 2,035 with the copies
merged. A 36-bit SECDED decoder costs 92 LUT4 and a 72-bit one 172
(doc/library.rst).

The frame register without wide multiplexers, one scrub agent per lane and
shared training logic in the link units brought the main path from 101 % to
75 % of the logic cells. The reductions still needed for the whole design
are tracked in the README's known issues.
