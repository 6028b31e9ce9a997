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

From the whole-design synthesis of run 13 in ``runs/pnr-full.md`` (commit
d22208e), with the three flip-flops of every triplicated bit kept apart, and
of run 10 (commit 8b86020) before the finder engines, lanes, link units and
MAC were reworked. LUTs are LUT4 plus two per CCU2C carry cell and four per
16x4 LUT RAM. ``scripts/unit_figures.py`` gives a cell to a unit by its name
in the flattened netlist, which is approximate for logic shared between
units.

================================  =============  =============  =====  =====  ========
Unit                              LUTs           FFs            EBRs   Mults  Estimate
                                  run 10 / 13    run 10 / 13
================================  =============  =============  =====  =====  ========
Finder engines (8)                27,973/14,557  32,544/12,612  0      0      28,800
Lanes (4)                         16,445/15,713  15,469/11,523  56     32     8,800
Link units (6)                    12,347/11,220  8,396/6,920    12     0      5,400
Frame register                    1,391/1,757    6,986/6,988    0      0
Decision unit and buffer          1,789/1,799    1,506/1,505    3      0      1,800
Readout unit                      2,802/2,791    1,475/1,475    24     0      2,000
MAC and register master           4,021/3,548    3,585/2,438    4      0      2,500
Register map, targets, counters   2,853/2,952    1,611/1,611    0      0      3,500
Sequencer, ring reader, tick,     5,006/3,530    3,131/2,993    0      0
control and the rest
Total                             74,627/57,867  74,703/48,065  99     32     54,000
Device                            83,640         83,640         208    156
================================  =============  =============  =====  =====  ========

nextpnr packs the run 13 netlist into 74 % of the logic cells and 57 % of
the flip-flops, against 94 % and 89 % for run 10. Most of the saving is in
the finder engines, which now keep the nine occupancy bitmaps of a pass
instead of 240 hypothesis counters and a 240-count snapshot
(doc/finder.rst). The lanes lost a third of their flip-flops in a shorter
association pipeline, the link units a sixth of their logic in fewer
triplicated bits, and the MAC its header register and address copy. The
spy and playback memories are not built yet, and the requirements estimate
them at 1,200 LUTs and 12 RAMs more.

The lanes, the link units and the MAC are still 1.4 to 2.1 times their
estimates. In the lanes the association alone (24 subtractions, 24
magnitudes and 22 compares per cycle) is about 1,470 LUT4 equivalents per
lane, and the table banks with their SECDED decoders and scrub agent are
37 % of a lane's logic (doc/lane.rst). In the link units and the MAC most of
what is left is triplicated state with its voters and mismatch trees and
the SECDED encoders and decoders. The frame register keeps three frames in
flip-flops (the finder rings, the wait chain and the lane rings), about
6,900 flip-flops, because its words are read by two buses in every cycle.

Unit figures
------------

Out-of-context figures come from each unit's run record.

====================  ===================================  =====================================
Unit                  Figure                               Record
====================  ===================================  =====================================
Finder engine         A10 1,714 LUT4 and 1,695 FFs,        runs/ooc-finder.md, run 9
                      A7 1,868 LUT4 and 2,060 FFs,
                      copies kept
Lane                  3,890 LUT4 eq., 2,905 FFs,           runs/ooc-lane.md, run 17
                      14 DP16KD, 8 multipliers
Link unit             1,903 LUT4 eq., 1,156 FFs,           runs/ooc-link.md, area cut,
                      copies kept                          copies kept
MAC                   3,800 LUT4 eq., 2,445 FFs,           runs/ooc-ethernet.md, run 2
                      4 DP16KD, copies kept
Decision unit         about 2,616 LUT4 eq.                 runs/ooc-decision.md
====================  ===================================  =====================================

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
75 % of the logic cells, and the reworked engines, lanes, link units and MAC
brought the whole design from 94 % to 74 %.
