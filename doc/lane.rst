Associator and helix-fitter lane
================================

Lane ``j`` takes the A10 peaks of engine ``j`` and the A7 peaks of engine
``j + 4``, two of each per frame, and turns every peak into one track record
at a fixed latency. It has two association units, one per seed type, that
work in step. When a peak arrives we read the expected phi of every
superlayer from the EXPA and EXPB tables and park it in the unit. During the
matching pass of the lane bus each unit compares its slot's expected phi
with the 12 segments of one superlayer per cycle. When the pass ends, one
fit unit shared by both seeds reads the weight tables and computes the
curvature, the dip and z0. The arithmetic is the specification's (sections
Lanes and Track record) bit for bit, and the lane adds no rule of its own.

All timing below is in proc cycles. A signal "at cycle ``c``" is sampled by
the rising edge that ends cycle ``c``. Registered outputs change after that
edge and hold through cycle ``c + 1``.

Ports
-----

==================== ===== ============ ==================================================
Port                 Dir   Type         Function
==================== ===== ============ ==================================================
clk                  in    1            proc clock
reset[2:0]           in    3            three synchronized copies of the proc reset
peak_a10_valid       in    1            peak strobe of engine ``j``, once per pass
peak_a10             in    ``peak_t``   peak record of engine ``j``
peak_a7_valid        in    1            peak strobe of engine ``j + 4``, same cycle as A10
peak_a7              in    ``peak_t``   peak record of engine ``j + 4``
lane_bus_valid       in    1            lane bus carries a frame in this cycle
lane_bus_first       in    1            first cycle of a pass, with ``lane_bus_valid``
lane_bus_a10         in    bus_word_t   superlayers 0 to 8, one per cycle
lane_bus_a7          in    bus_word_t   superlayers 0 to 5, 7, 8, 9, one per cycle
track_valid          out   1            one strobe per seed, four per frame
track                out   ``track_t``  track record, zero outside ``track_valid``
scrub_step           in    1            one more word of every table to scrub
scrub_corrected      out   7            one pulse per corrected word written back
scrub_uncorrectable  out   7            one pulse per uncorrectable word found
scrub_pass_done      out   7            pulse when a table's last word has been scrubbed
read_uncorrectable   out   1            a datapath table read found an uncorrectable word
mismatch             out   10           triplicated register mismatch, one cycle each
==================== ===== ============ ==================================================

The seven table bits of the scrub ports are, from bit 0: EXPA of the A10
unit, EXPA of the A7 unit, EXPB, ARCW, ZW0, ZW1 and ZC. Each is a pulse of
one cycle for its own table, so a consumer adds them up. Mismatch bits 0 to 2
are the peak, lane-bus and fit sequencers, bit 3 is the scrub agent that all
seven tables share, and bits 4 to 9 are always zero. ``read_uncorrectable``
is high in the cycle after the bad word reaches the datapath, and the track
that used it is still sent.

The parameter ``TABLE_DIRECTORY`` names the folder of the generated images
(``expa.hex``, ``expb.hex``, ``arcw.hex``, ``zw0.hex``, ``zw1.hex`` and
``zc.hex``). Both EXPA tables load the whole of ``expa.hex``.

Timing
------

Let ``b`` be the cycle in which ``lane_bus_first`` and ``lane_bus_valid``
are high, so the pass puts slot ``q`` (0 to 8) on the bus at ``b + q``.
Peaks and passes pair up in order, and the strobe of a pass's peaks must
come at a cycle ``a`` with

``6 <= b - a <= 14``.

The lane then sends the A10 track at ``b + 31`` and the A7 track at
``b + 34``, that is 23 and 26 cycles after the last bus cycle of the pass. A
strobe is sent for every pass, also when the peak is invalid, and the record
is then all zeros. A pass must also put all nine slots on the bus before
the next pass starts, as the frame register's schedule does, because each
unit reads a slot's expected phi one cycle ahead. A simulation assertion in
``lane`` checks the window and the start of every pass and that both peak
strobes come together.

With the finder's peak strobe ``F`` cycles after the last cycle of its bus
pass, and the lane bus ``LANE_BUS_DELAY`` cycles behind the finder bus,
``b - a = LANE_BUS_DELAY - 8 - F``. The lane therefore needs

``F + 14 <= LANE_BUS_DELAY <= F + 22``.

The smallest delay is ``F + 14``, 26 cycles for ``F = 12``. The delay of 27
works for any ``F`` from 5 to 13, and at ``F = 12`` it gives 7 cycles of lead
and one cycle of margin. The upper limit comes from the single set of
expected-phi registers, which the next pass's peak starts to overwrite 14
cycles after the peak.

From the finder pass start ``t0`` the tracks of pass ``p`` leave at
``t0 + 9 p + LANE_BUS_DELAY + 31`` (A10) and ``+ 34`` (A7), 58 and 61 cycles
for pass 0 with the delay of 27. The last track of a frame leaves 34 cycles
after the pass-1 lead, 41 cycles (456 ns) after the second peak strobe for
``F = 12``.

Expected phi
------------

A peak strobe starts a nine-step sequence, and step ``q`` runs in cycle
``a + 1 + q``. Slot ``q`` of the coming pass is formed three cycles after its
step.

================== ================================================================
Cycle              Work
================== ================================================================
``a``              both peak records are registered
``a + 1 + q``      EXPA read for slot ``q`` when its word differs from slot
                   ``q - 1``'s, EXPB read in steps 0, 1, 3, 4, 6 and 7
``a + 4 + q``      corrected EXPA word, seed phi plus the slot's field
``a + 5 + q``      plus the EXPB field, expected phi of slot ``q`` written, and
                   available to the pass from this cycle to ``a + 14 + q``
================== ================================================================

The A10 unit reads EXPA words 0 to 4 in steps 0, 2, 4, 6 and 8, and the A7
unit in steps 0, 2, 4, 6 and 7, because its slots 6 to 8 hold superlayers 7,
8 and 9. The slot after a read uses the same word, which is still on the
table port, because a table's corrected read data holds until its next
read. EXPB is shared, and its six reads per pass are A10 pair 0, A7 pair 0,
A10 pair 1, A7 pair 1, A7 pair 2 and A10 pair 2 in steps 0, 1, 3, 4, 6 and
7. Each pair word is held per unit from three cycles after its read until
the next pair word of that unit replaces it, which is after the last slot
that needs it.
The expected phi is 17 bits signed and not wrapped, as the specification
asks. The seed record goes with slot 0 into a handover register that the
pass takes at ``b``. A pass that finds no fresh handover has an invalid
seed.

Association
-----------

Both units run the same pipeline on their own bus, one slot per cycle. The
bus word is not registered again in the lane, because the frame register
drives the lane buses from flip-flops.

================== ================================================================
Cycle              Work
================== ================================================================
``b + q - 1``      expected phi of slot ``q`` read from the slot registers
``b + q``          per segment the magnitude, the sign and an outside flag
``b + q + 1``      nearest of each group of four, three left
``b + q + 2``      nearest of twelve
``b + q + 3``      window check, residual (zero when missing) shifted into the chain
``b + 17``         slots 0 to 8 sit at places 13 to 5 of the chain, the fit takes them
================== ================================================================

The expected phi of a slot is read in the cycle before its bus slot. At the
shortest lead (``b - a = 6``) that is the cycle in which the slot is
written, so the write is passed through. The result chain holds 14 results
and shifts in every cycle, so a slot's place is fixed when the fit takes
the pass, counting the newest result as place 0. The fit takes the pass at
``b + 17``, 14 cycles before the A10 track leaves, which is as long as the
fit takes. It could not start later, because the unit replaces the pass's
seed record after ``b + 17``. The five extra places cover the wait, which
costs 55 flip-flops per unit and is the narrowest point to wait at.

A segment is marked outside when it is invalid or when its difference is
beyond the magnitude range. The subtraction is 17 bits wide and the
magnitude is taken in the same cycle. The range is ``2^9`` here, because
the widest association window in the generated constants is 494, and it
follows the constants. The tree keeps the lower bus position on a tie, so
the first minimum wins as the specification asks. We check the window only on the
nearest segment. That is exact, because every segment inside the window is
nearer than every segment outside it. Residuals are 10 bits signed.

Fit
---

When both units finish a pass the fit keeps, for each seed, the three axial
and six stereo residuals, the associated mask and the seed fields (valid,
slot and both half bins). It then reads one word of ARCW, ZW0 and ZW1 per
cycle, three for the A10 seed followed by three for the A7 seed. Each word
holds two weights, so six multipliers work on two weights of each table in
every cycle. The arc and stereo masks that address the tables come from the
associated mask, and the pair points (the arithmetic half of the pair sum,
zero unless both members are present) are formed as they enter the
multiplier input registers, which takes two adders instead of six. ZC is
read so that ``C0`` and ``C1`` are in their registers when the seed's
``dk`` is. The codes ``KHYP`` and ``TDIP`` are looked up one cycle before
they are added, with one table each for both seeds, and the missing count
and the z0 error class are formed from the mask as the track record is
registered.

================== ================================================================
Cycle              Work
================== ================================================================
``b + 17``         residuals, masks and seed fields registered
``b + 18 + k``     reads ``k = 0`` to 5, A10 words 0 to 2 then A7 words 0 to 2,
                   ZC in ``k = 4`` (A10) and ``k = 7`` (A7)
``b + 21 + k``     corrected words and points into the multiplier input registers
``b + 22 + k``     products added in pairs, the word sums
``b + 23 + k``     seed sums, complete at ``b + 26`` (A10) and ``b + 29`` (A7)
``+ 0``            ``dk``, z0 and dip sums less ``C0 dk`` and ``C1 dk``,
                   ``KHYP + dk``
``+ 1``            z0 and dip sums shifted, z0 and curvature saturated
``+ 2``            ``TDIP + dt``
``+ 3``            tan dip saturated
``+ 4``            track record registered, out at ``b + 31`` and ``b + 34``
================== ================================================================

The rounding constants ``2^(SA-1)`` and ``2^(SW-1)`` start the seed sums,
so the shifts of ``rshift`` are plain arithmetic shifts afterwards. The sums
are wide enough for any 14-bit weight with any residual the windows allow:
products of 24 bits, seed sums of 27, ``dk`` of 15, corrections of 29 and
z sums of 30 bits. The widths follow ``ASSOC_WINDOW``, ``ARC_SHIFT`` and
``Z_SHIFT`` of the constants package, and an elaboration check stops the
build if a shift does not fit.

The specification needs 20 products per seed, 40 per pass. The lane uses 8
multipliers (MULT18X18D, inferred): two per weight table and two for the
``dk`` corrections. The table ports set the pace, because one word with two
weights is read per cycle, so more multipliers would only wait. All
multiplier inputs are registers. The weight products go straight into the
word-sum adders and the corrections straight into the z sums, which saves
about 190 flip-flops. Each of these paths takes about 7.8 ns of the 8.3 ns
cycle out of context. The weights are 14 bits and the residuals 10, and
``C0`` and ``C1`` (14 bits) meet the 15-bit ``dk``, so every product fits
one MULT18X18D.

Tables
------

The seven tables form one ``table_bank``: each table is a
``table_bank_ram`` loaded from its image at configuration, and one shared
scrub agent serves them all. Port A of every table serves the datapath with
its own read register and correction stage, three cycles from address to
corrected data. Addresses and enables come straight from
registers. Port B of every table belongs to the agent.

======= ======= ================= ====================== =====================
Table   Words   Address           Reads per pass          Idle cycles per pass
======= ======= ================= ====================== =====================
EXPA    1024    ``{T, C2, w}``    5 (each unit's copy)    4 of 9
EXPB    128     ``{D2, w}``       6                       3 of 9
ARCW    512     ``{T, m_arc, w}`` 6                       3 of 9
ZW0     256     ``{m_st, w}``     6                       3 of 9
ZW1     256     ``{m_st, w}``     6                       3 of 9
ZC      128     ``{T, m_st}``     2                       7 of 9
======= ======= ================= ====================== =====================

Each unit has its own EXPA copy, because both read in the same cycles. It
holds the full image and reads its own half, which costs no EBR, because a
36-bit table of up to 1,024 words takes two DP16KD in 1024 by 18 true
dual-port mode in any case.

A scrub step asks for one more word of every table. The agent reads word
``p`` of all seven tables in one cycle (``p`` modulo the depth of each),
checks them together and finishes the word four cycles later, so it takes a
step in every cycle and a full pass of every table takes 1,024 steps. At the
control unit's rate of one step per 160 ns that is 164 us. The lane's rule is
that ``scrub_step`` may be high in every cycle. A word with an error holds
the agent for about 40 cycles while it reads, corrects and writes back that
word table by table, and up to 63 steps wait meanwhile. Steps in every cycle
around a correction can therefore overflow that count and be lost. At the
control unit's rate a corrected word leaves about three steps waiting. The
``table_bank`` section of the RTL library note gives the agent's phases and
its one blind spot.

We kept two DP16KD per table. A table in one DP16KD (512 by 36) has a single
read port, which the datapath takes in up to 6 of every 9 cycles. The agent
could then read a table in at most 3 of 9 cycles, in different cycles for
different tables, so it could not take a step in every cycle, and it would
need a check of its own per table instead of the shared one. That would trade
7 EBRs, of which the device has plenty, for LUTs, of which it has too few.

A host write port is not built yet. Port A has no write, and the tables
change only with the configuration image. A later host port can take port A
in the idle cycles above, and it has to make the agent read a word again when
it is written between the agent's read and its write-back.

Protection
----------

The three step counters (peak, lane bus and fit) are triplicated with
``tmr_reg``, and each counter restarts from its strobe. The scrub agent's
address, waiting count and phase are one more ``tmr_reg``. Everything else is
datapath and not protected. Every datapath register holds data of one pass
and is rewritten by the next pass of the same kind within 9 cycles, and the
longest-lived value (the fit's record fields) is gone 34 cycles after the
pass started. A single upset there can spoil the tracks of one pass, both
seeds of it at most. An upset in a pipeline valid bit can also restart the
fit sequence or add a strobe outside the fixed cycles. The pass whose fit is
running is then spoiled, the next pass starts clean, and a consumer that
takes tracks at the fixed cycles sees no more than that. Table words are
corrected on every read and scrubbed by the agent.

A reset clears the counters and every valid and tag bit of every pipeline
stage, from the table reads to the track register, in its first cycle. Every
pass in flight is therefore dropped without a strobe, for a reset of any
length, and ``track`` is zero whenever ``track_valid`` is low. A track whose
cycle comes before the reset is first sampled leaves normally, and a peak in
the first cycle after the reset is taken.

Resources
---------

Out-of-context results at 120 MHz on the LFE5U-85F, speed grade 8, are in
the run record of the lane. The lane figure below comes from the
whole-design synthesis recipe (``read_slang``, the keep attributes on the
register copies, the control unmapping of ``flow/synth.sh`` and
``synth_ecp5 -nowidelut``) with the lane flattened. The parts come from one
synthesis of the lane with its hierarchy kept (``read_slang
--keep-hierarchy``, ``synth_ecp5 -nowidelut -noflatten``), so their sum is
above the flattened lane. The budget is a quarter of the requirements' line
(8,800 LUTs, 32 EBRs and 88 multipliers for four lanes).

=============================== =========== ====== ====== ======
Part                            LUT4 equiv. FF     EBR    MULT
=============================== =========== ====== ====== ======
association unit (each of 2)    821         416    0      0
expected phi                    189         232    0      0
fit                             857         921    0      8
tables and scrub agent          1,435       929    14     0
step counters (3)               138         36     0      0
lane, flattened                 3,890       2,905  14     8
budget per lane                 2,200              8      22
=============================== =========== ====== ====== ======

LUT4 equivalents count a CCU2C as two LUT4. The expected-phi registers of
the two units are 10 DPR16X4 in all. The tables hold seven datapath
decoders, seven parity trees and one agent with one more decoder, and still
twice the EBRs that the budget assumed. The library cells (tables, agent and
counters) are now 37 % of the lane's logic and 33 % of its flip-flops.

Most of the flip-flops saved came out of the association pipeline. The bus
word is no longer registered in the lane, the subtraction and the magnitude
share a cycle, the tree takes two compare levels per cycle, and the wait for
the fit moved to the 11-bit results. The LUT count fell far less, because the 24
subtractions, 24 magnitudes and 22 compares per cycle that association
needs are about 1,470 LUT4 equivalents, and the tables are library cells.
