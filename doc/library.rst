RTL library
===========

The library in ``rtl/lib`` holds the cells that every unit uses for protected
state, SECDED memories and clock crossings. Triplicated registers repair
themselves on every clock edge and report each upset for exactly one cycle,
SECDED tables are corrected on read and scrubbed through their second RAM
port, and the crossing cells carry the register bus, pulses and small buffers
between the clock domains.

All resets and enables are active high. A "cycle ``n``" is the clock period
that ends with the ``n``-th rising edge, so a value registered at the end of
cycle ``n`` is seen in cycle ``n + 1``. Every flip-flop has a defined power-up
value (given per cell), so a four-state simulation starts without unknowns.

Synthesis
---------

The files are read in the order of ``flow/lib/library.f`` (the package
``secded_pkg`` first). The triplicated cells rely on kept hierarchy: each
copy of a register, each synchronizer chain and each clock gate chain is a
module with the ``keep_hierarchy`` attribute. The default ``read_slang``
dissolves every module before yosys sees the attribute, so the design must be
read with ``read_slang --best-effort-hierarchy``. ``synth_ecp5`` then
flattens everything else and leaves the copies as separate modules, which
nextpnr-ecp5 accepts. Without the option yosys merges the three voters of
every bit, and ``scripts/check_tmr.py`` fails.

``scripts/check_tmr.py NETLIST.json`` reads the JSON that ``write_json``
writes after ``synth_ecp5``, either with the copies kept as hierarchy (the
normal case) or flattened afterwards. A group is any instance path ``P``
with nets ``P.copy_a.vote`` or ``P.copy_a.state``. For every bit of every
group it requires three distinct flip-flops, each inside its own copy and
driving that copy's ``state`` bit, and in each copy a LUT that reads all three
``state`` bits. It exits with 1 and one line per fault when a check fails or
when no group is found, and with 2 when the file can't be read. The test
``tests/lib/test_check_tmr.py`` builds netlists with yosys and shows it
passing on good ones and failing on a copy of ``tmr_reg`` without its keep
attributes, on a netlist read without the hierarchy option, on damaged and
truncated JSON and on a netlist without any group.

Placement scripts find copy A, B and C of a register under the hierarchical
cell names ``<instance>.copy_a.``, ``.copy_b.`` and ``.copy_c.``. The reset
synchronizer copies use the same names, the synchronizer chains of a
crossing are ``sync_a`` to ``sync_c``, and the clock gate chains are
``primary_a`` to ``fallback_c``.

Resource figures come from ``flow/lib/synth_figures.sh``, which runs each
cell alone through ``synth_ecp5 -nowidelut`` (``build/lib/figures``):

=============================  =====  =====  ==========  ======
Cell and parameters            LUT4   CCU2C  TRELLIS_FF  DP16KD
=============================  =====  =====  ==========  ======
tmr_reg, WIDTH 8               61     0      24          0
secded_encode, K 29            35     0      0           0
secded_decode, K 29            92     3      0           0
secded_decode, K 64            172    3      0           0
ram_secded, K 29, DEPTH 512    369    11     154         2
ram_secded, K 64, DEPTH 200    581    10     258         4
mismatch_counter, 8 flags, 32  277    17     114         0
reg_bridge, 16 + 32 bits       84     0      127         0
dual_clock_fifo, 26 x 4        66     0      72          0
clock_select                   50     0      39          0
tmr_reset_sync                 1      0      9           0
=============================  =====  =====  ==========  ======

The FIFO also uses seven TRELLIS_DPR16X4. A triplicated bit that can be
written costs about 7.5 LUT4: per copy one voter and one write multiplexer,
plus the mismatch tree.

tmr_reg
-------

A triplicated register. The three copies (``copy_a``, ``copy_b``,
``copy_c``, each a ``tmr_reg_copy``) hold the value. At every rising edge
each copy that is not in reset loads ``write_data`` when ``write_enable`` is
high and otherwise the bitwise majority of all three copies, computed by its
own voter. An upset copy is therefore repaired at the next edge.

=============  =========  ======  ================================================
Port           Direction  Width   Function
=============  =========  ======  ================================================
clk            in         1       clock
reset          in         3       ``reset[0]`` resets copy A, ``[1]`` B, ``[2]`` C
write_enable   in         1       load ``write_data`` into all three copies
write_data     in         WIDTH   value to load
value          out        WIDTH   majority of the three copies (copy A's voter)
mismatch       out        1       high while the three copies are not all equal
=============  =========  ======  ================================================

==========  =======  ===================================================
Parameter   Default  Meaning
==========  =======  ===================================================
WIDTH       1        bits
INIT        0        value at device configuration and after reset
RESETTABLE  1        1: ``reset[i]`` clears copy ``i`` to INIT
                     asynchronously while high. 0: ``reset`` is ignored
==========  =======  ===================================================

A write in cycle ``n`` shows on ``value`` in cycle ``n + 1``. ``value`` and
``mismatch`` are combinational from the copies. An upset of one copy between
two edges leaves ``value`` unchanged and raises ``mismatch`` until the next
edge, so a counter that samples ``mismatch`` at every edge counts it exactly
once, also when the edge writes the register. Upsets in two different
cycles give two mismatch cycles.

Configuration registers use ``RESETTABLE = 0``: they keep their value through
a domain reset and take INIT only at device configuration. When
``RESETTABLE = 1`` a copy held in reset while the others are not shows as a
mismatch, and it returns to the vote at the first edge after its reset falls.
The unit benches drive the three reset inputs apart to show this. In the
design all three take the same voted reset (see ``tmr_reset_sync``).

tmr_reset_sync
--------------

Three reset synchronizers (``copy_a`` to ``copy_c``, each a
``tmr_reset_chain``) and their majority, which resets the whole domain.

==============  =========  =====  ===============================================
Port            Direction  Width  Function
==============  =========  =====  ===============================================
clk             in         1      domain clock
reset_request   in         1      asynchronous reset request
reset_copy      out        3      reset of copy A, B and C of the domain's
                                  triplicated registers, each equal to
                                  ``reset_voted``
reset_voted     out        1      majority of the three chains
==============  =========  =====  ===============================================

Parameter ``STAGES`` (default 3, at least 1) is the chain length. A rising
``reset_request`` asserts all three outputs at once, without a clock. After
``reset_request`` falls, the outputs fall after the ``STAGES``-th rising edge
of ``clk``. The chains power up asserted, so a domain leaves configuration in
reset and is released ``STAGES`` edges after its clock starts with the
request low.

An upset in one flip-flop of a chain is outvoted and leaves every output
low. ``reset_voted`` is a LUT output that drives asynchronous resets. Its
inputs change one at a time except at a release, where all three fall and
the output can only fall once.

The three ``reset_copy`` outputs carry the same net. nextpnr places the eight
flip-flops of a logic tile on one clock and one set/reset net, so a reset net
per copy kept the copies of every register out of a shared tile. On the full
device that left one copy of many registers 30 to 90 tiles from its logic,
which was most of the routing on the worst link and proc paths of run 15
(runs/pnr-full.md). The port stays three bits wide so that the unit benches
can still reset one copy alone.

sync_bit and tmr_sync
---------------------

``sync_bit`` is a flip-flop synchronizer, one chain per bit, marked
``async_reg``. ``tmr_sync`` has the same parameters and ports and contains
three ``sync_bit`` chains (``sync_a`` to ``sync_c``) whose outputs are voted
bit by bit.

=========  =========  =====  =================================================
Port       Direction  Width  Function
=========  =========  =====  =================================================
clk        in         1      destination clock
data_in    in         WIDTH  signal from another domain
data_out   out        WIDTH  synchronized signal
=========  =========  =====  =================================================

=========  =======  =========================================================
Parameter  Default  Meaning
=========  =======  =========================================================
STAGES     2        flip-flops per chain, at least 2
WIDTH      1        independent chains
INIT       0        power-up value of every flip-flop
=========  =======  =========================================================

``data_out`` is ``data_in`` after ``STAGES`` rising edges of ``clk``, or one
more when the first flip-flop resolves late. There is no reset. A bus may only
cross if at most one bit changes at a time (Gray code) or it is stable for the
whole crossing. ``sync_bit`` keeps its hierarchy, so parallel synchronizers of
one signal stay separate and the crossing checks can find every chain by
module name. In ``tmr_sync`` an upset in one chain never reaches
``data_out``. When ``data_in`` changes, the chains may resolve a cycle apart,
and the vote follows the second one to see the new value.

nextpnr-ecp5 ignores ``async_reg``, so it does not place a chain's flip-flops
together. The routed delay of every crossing has to be checked from the
routed design.

pulse_sync
----------

A toggle synchronizer for single-cycle events.

================  =========  =====  =======================================
Port              Direction  Width  Function
================  =========  =====  =======================================
clk_source        in         1      source clock
pulse_in          in         1      one event per source cycle it is high
clk_destination   in         1      destination clock
pulse_out         out        1      one destination cycle per event
================  =========  =====  =======================================

Each source edge with ``pulse_in`` high inverts a toggle flip-flop, which
crosses through a ``sync_bit`` of ``STAGES`` (default 2) flip-flops.
``pulse_out`` is high for one destination cycle, ``STAGES`` or ``STAGES + 1``
destination edges after the source edge. Two events must be at least
``STAGES + 2`` destination periods apart, because closer events can merge
or cancel. Nothing is reset, so a reset on either side never creates or
drops a pulse. The cell is not protected, and an upset in any of its
flip-flops adds or removes one pulse. It suits scrub steps and status events, and the
register bus uses ``reg_bridge`` instead.

mismatch_counter
----------------

The upset counter of a clock domain. The domain's mismatch flags are
registered, summed four at a time by a pipelined adder tree and added every
cycle to a triplicated count, so simultaneous upsets and upsets in
neighbouring cycles all count. The count saturates. With ``SATURATE = 0`` it
is the low ``COUNT_WIDTH`` bits of a 32-bit saturating total, so it wraps. A
count that a count crossing takes modulo 256 (the 8-bit domain counts of the
top) must wrap, or every upset after the 255th would go uncounted.

=========  =========  ===========  ==============================================
Port       Direction  Width        Function
=========  =========  ===========  ==============================================
clk        in         1            domain clock
reset      in         3            copy resets of the count (``tmr_reg``)
clear      in         1            restart the count
flags      in         FLAGS        mismatch flags, each counted once per cycle high
count      out        COUNT_WIDTH  count, saturating or wrapping
mismatch   out        1            the count's own mismatch flag
=========  =========  ===========  ==============================================

Parameters are ``FLAGS`` (default 8), ``COUNT_WIDTH`` (default 32) and
``SATURATE`` (default 1). The tree
has ``LEVELS`` levels, the smallest number with ``4^LEVELS >= FLAGS`` (0 for a
single flag), and the latency is ``LATENCY = LEVELS + 2``. Let ``S(c)`` be the
number of flags that were high in cycle ``c - LATENCY + 1``. At the end of
every cycle ``c`` in which no copy is in reset, the count becomes ``S(c)``
when ``clear`` is high and otherwise ``count + S(c)``, held at
``2^COUNT_WIDTH - 1`` when the sum overflows. A flag high in cycle ``t`` is
thus first included in the count seen in cycle ``t + LATENCY``, a clear and
an increment in one cycle leave a count of the increment, and a read always
returns the value before the current cycle's increment. Reset clears the
count (asynchronously, per copy) and drops the sums that arrive meanwhile. The
count powers up at zero and the tree at zero sums.

The latency is 2 cycles for one flag, 3 for two to four, 4 for five to 16
and 5 for 17 to 64. The counter's own ``mismatch`` can be one of its flags,
so that upsets in the count are counted too. The adder tree registers are not
protected, and an upset there adds or loses the sums of one cycle.

SECDED code
-----------

``secded_pkg`` defines the code that the tables, buffers and the Python model
share. For ``K`` data bits, ``R = check_width(K)`` is the smallest ``r`` with
``2^r >= K + r + 1``. Data bit ``i`` takes the Hamming position
``data_position(i)``, the ``(i + 1)``-th positive integer that is not a power of
two (3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, 17 and so on). Check bit ``c[j]``
(``j < R``) is the XOR of every data bit whose position has bit ``j`` set, and
``c[R]`` is the XOR of all data bits and ``c[0]`` to ``c[R-1]``. The codeword is
``{c[R:0], d[K-1:0]}``, ``code_width(K) = K + R + 1`` bits wide.

====  ==  ==========  ==========================================================
K     R   Code width  Example
====  ==  ==========  ==========================================================
16    5   22          data 0xBEEF gives 0x0EBEEF
29    6   36          data 0x1 gives 0x860000001, 0x1234567 gives 0xA61234567
64    7   72          data 0x0123456789ABCDEF gives 0x9C0123456789ABCDEF
====  ==  ==========  ==========================================================

``secded_encode`` and ``secded_decode`` take the parameter ``DATA_WIDTH``
(K, default 29). Both are combinational, so the user registers around them.

=========  =========  ==========  ==========================================
Port       Direction  Width       Function (secded_encode)
=========  =========  ==========  ==========================================
data       in         K           data to protect
codeword   out        K + R + 1   ``{c[R:0], data}``
=========  =========  ==========  ==========================================

====================  =========  ==========  ==========================================
Port                  Direction  Width       Function (secded_decode)
====================  =========  ==========  ==========================================
codeword              in         K + R + 1   received word
data                  out        K           corrected data
corrected             out        1           one error was found and corrected
uncorrectable         out        1           the word can't be corrected
corrected_codeword    out        K + R + 1   received word with the error fixed
====================  =========  ==========  ==========================================

With the syndrome ``s[j] = received c[j] XOR c[j] recomputed from the received
data`` (``j < R``) and ``e`` the XOR of the whole received word:

===  ====================  =========  =============  ===================  ==========================
e    s                     corrected  uncorrectable  data                 corrected_codeword
===  ====================  =========  =============  ===================  ==========================
0    0                     0          0              received             received
1    0                     1          0              received             ``c[R]`` inverted
1    ``2^j``, ``j < R``    1          0              received             ``c[j]`` inverted
1    ``data_position(i)``  1          0              ``d[i]`` inverted    ``d[i]`` inverted
1    any other value       0          1              received             received
0    not 0                 0          1              received             received
===  ====================  =========  =============  ===================  ==========================

Positions 1 to ``K + R`` name every bit of the word, so with ``e = 1`` a
syndrome up to ``K + R`` is corrected and a larger one is uncorrectable.

ram_secded
----------

A SECDED table in true dual-port block RAM. Port A serves the datapath with a
fixed read latency and encodes host writes. Port B belongs to a scrub agent
that checks one word per scrub step and writes back the corrected codeword
after a single error.

===================  =========  =============  ===========================================
Port                 Direction  Width          Function
===================  =========  =============  ===========================================
clk                  in         1              table clock
reset                in         3              copy resets of the scrub agent state
a_enable             in         1              port A access in this cycle
a_write              in         1              the access is a write
a_address            in         ADDRESS_WIDTH  word address, below DEPTH
a_write_data         in         DATA_WIDTH     data to encode and write
a_read_valid         out        1              read data of the access three cycles ago
a_read_data          out        DATA_WIDTH     corrected read data
a_corrected          out        1              the word read had one error
a_uncorrectable      out        1              the word read can't be corrected
scrub_step           in         1              check the next word
scrub_corrected      out        1              one write-back of a corrected word
scrub_uncorrectable  out        1              an uncorrectable word was found
scrub_pass_done      out        1              the agent finished the last word
mismatch             out        1              mismatch flag of the agent state
===================  =========  =============  ===========================================

====================  ========  ==============================================
Parameter             Default   Meaning
====================  ========  ==============================================
DATA_WIDTH            29        K
DEPTH                 512       words, at least 2
INIT_FILE             ``""``    contents at configuration
CODE_WIDTH            (local)   ``code_width(DATA_WIDTH)``, 36 by default
ADDRESS_WIDTH         (local)   ``$clog2(DEPTH)``
====================  ========  ==============================================

``INIT_FILE`` is read with ``$readmemh``: one codeword per line in hex
(nine digits for 36 bits), from address 0, ``DEPTH`` lines, ``//`` comments
allowed. The name is relative to the directory in which yosys or the
simulator runs. With an empty name every word is zero, which is the valid
codeword of data zero. yosys infers DP16KD in 1024 x 18 mode, so a 36-bit word
takes two EBRs per 1024 words and a 72-bit word four.

**Port A.** An access in cycle ``n`` with ``a_write`` low is a read:
``a_read_valid`` is high in cycle ``n + 3`` with ``a_read_data``,
``a_corrected`` and ``a_uncorrectable`` for that word, decoded by the rules of
the SECDED code. ``a_read_valid`` is low in every other cycle, and the two
flags are low whenever it is. An access with ``a_write`` high writes the
encoded ``a_write_data`` at the end of cycle ``n``, and a read in cycle
``n + 1`` returns it. Reads and writes may follow each other in every cycle.
A read flags a word again every time it reads it, so tables count upsets
through the scrub agent and not through port A.

The three cycles are the RAM, a register right after the RAM and the
correction stage. The DP16KD output register is not used: yosys infers the
RAM only without it (``REGMODE`` ``NOREG``), and an instantiated DP16KD can't
take its contents from ``INIT_FILE``. The register after the RAM gives the
same latency and keeps the RAM's clock-to-out in a cycle of its own.

**Scrub agent.** The agent holds the address ``p`` of the next word, 0 after
reset. A ``scrub_step`` pulse sets a pending step, and steps that arrive while
one is pending are merged with it. With a step pending, an idle agent starts
the word in the next cycle and spends one cycle in each of these phases:

=======  =========================================================================
Phase    Action
=======  =========================================================================
READ     port B reads word ``p``
WAIT     the RAM delivers the word
CHECK    the word is decoded from the register after the RAM
WRITE    the agent acts on the result, and repeats this phase while it has to wait
=======  =========================================================================

A step in cycle ``n`` to an idle agent gives READ in cycle ``n + 2`` and
WRITE in ``n + 5``. In WRITE the agent does the first that applies:

1. If port A wrote word ``p`` in any cycle from READ to this WRITE, the agent
   goes back to READ for the same word, without an output.
2. An uncorrectable word raises ``scrub_uncorrectable`` for this cycle and
   stays as it is.
3. A clean word needs nothing.
4. A word with one error waits while port A addresses word ``p``
   (``a_enable`` high and ``a_address = p``). In the first cycle in which port
   A does not, port B writes the corrected codeword at the end of the cycle
   and ``scrub_corrected`` is high for this cycle.

In cases 2 to 4 the word is finished in that cycle: ``p`` advances (to 0
after ``DEPTH - 1``, with ``scrub_pass_done`` high in the same cycle) and the
agent goes to READ in the next cycle if a step is pending, including one that
arrived in this cycle, and to IDLE otherwise. A word therefore takes four
cycles, and a pass ``DEPTH`` steps. The three scrub outputs are
combinational and depend on ``a_enable``, ``a_write`` and ``a_address`` of the
same cycle. A reset returns the agent to IDLE at address 0 with no step
pending and does not touch the RAM.

Where the ports meet on one word:

==================================================  ==========================================
Case                                                Outcome
==================================================  ==========================================
Port A reads the word while the agent reads it      Both read the same word.
Port A reads the word in the write-back cycle       The write-back waits and is retried every
                                                    cycle. Port A gets the old word, corrected
                                                    on its own path and flagged ``a_corrected``.
Port A writes the word in the write-back cycle      Port A's data is written. The agent reads
                                                    the word again and finds it clean, so
                                                    nothing is counted.
Port A writes the word between READ and WRITE       As above.
Port A reads the word around a write-back           A read before the write-back cycle returns
                                                    the old word, a later one the corrected
                                                    word.
Port A writes another word                          No effect on the agent.
==================================================  ==========================================

The agent never writes while port A addresses the same word, so the RAM's
undefined cross-port read-during-write never reaches the design. A write-back
is delayed for as long as port A addresses the word in every cycle.

``scrub_corrected`` counts every write-back once, so a word is counted in each
pass that finds it with one error. An uncorrectable word is reported in every
pass until port A rewrites it. The agent's phase, address, pending step and
check result are one ``tmr_reg``. The register after port B's read is not
protected: an upset there makes a clean word look like one with one error (a
write-back of the correct word and one count) or makes a word with one error
look uncorrectable (reported, and repaired in the next pass).

table_bank
----------

A bank of read-only SECDED tables that share one scrub agent. Each table is a
``table_bank_ram`` with its own port A, corrected on read exactly as in
``ram_secded``. Port B of every table belongs to one ``table_bank``, which
holds the agent's triplicated state, reads the same word of all tables in one
cycle and checks them together, and corrects a word through its single
decoder. The user instantiates one ``table_bank_ram`` per table and one
``table_bank``, and connects the ``b_`` ports of each table to its slice of
the bank's ``b_`` ports. Both cells use the project's SECDED code. The tables
change only with the configuration image, because the bank has no write port
for the datapath.

``table_bank_ram``:

=================  =========  =============  ============================================
Port               Direction  Width          Function
=================  =========  =============  ============================================
clk                in         1              table clock
a_enable           in         1              port A read in this cycle
a_address          in         ADDRESS_WIDTH  word address, below DEPTH
a_read_valid       out        1              read data of the access three cycles ago
a_read_data        out        DATA_WIDTH     corrected read data
a_corrected        out        1              the word read had one error
a_uncorrectable    out        1              the word read can't be corrected
b_read             in         1              port B reads ``b_address``
b_write            in         1              request to write ``b_write_data`` there
b_address          in         ADDRESS_WIDTH  port B word address
b_write_data       in         CODE_WIDTH     codeword to write
b_written          out        1              the write goes in at the end of this cycle
b_word             out        CODE_WIDTH     word read two cycles ago, zero if none
b_odd              out        1              parity of ``b_word`` one cycle earlier
=================  =========  =============  ============================================

The parameters ``DATA_WIDTH``, ``DEPTH`` and ``INIT_FILE`` and the local
``CODE_WIDTH`` and ``ADDRESS_WIDTH`` are those of ``ram_secded``, and so are
the image format, the DP16KD mapping (1024 x 18 true dual port, two EBRs per
36-bit table of up to 1024 words) and port A. A read in cycle ``n`` gives
``a_read_valid`` and its data and flags in cycle ``n + 3``. ``b_written`` is
``b_write`` unless port A reads ``b_address`` in the same cycle, which is
the only place where the two ports meet on one word, so the RAM's undefined
cross-port read-during-write never reaches the design.

``table_bank``:

===================  =========  ====================  ===========================================
Port                 Direction  Width                 Function
===================  =========  ====================  ===========================================
clk                  in         1                     table clock
reset                in         3                     copy resets of the agent state
scrub_step           in         1                     one more word of every table to scrub
scrub_corrected      out        TABLES                one pulse per corrected word written back
scrub_uncorrectable  out        TABLES                one pulse per uncorrectable word found
scrub_pass_done      out        TABLES                the table's last word is finished
mismatch             out        1                     mismatch flag of the agent state
b_read               out        TABLES                to each table's ``b_read``
b_write              out        TABLES                to each table's ``b_write``
b_address            out        ADDRESS_WIDTH         to every table, low bits as its depth needs
b_write_data         out        CODE_WIDTH            to every table
b_written            in         TABLES                from each table
b_word               in         TABLES x CODE_WIDTH   from each table
b_odd                in         TABLES                from each table
===================  =========  ====================  ===========================================

==============  ===============  ==============================================
Parameter       Default          Meaning
==============  ===============  ==============================================
TABLES          2                tables in the bank
DEPTH           512 each         words of table ``t`` in bits ``32 t + 31`` to
                                 ``32 t``, each a power of two from 2 to
                                 ``2^ADDRESS_WIDTH``
DATA_WIDTH      29               K, the same for every table
ADDRESS_WIDTH   9                width of the agent's address
WAITING_WIDTH   6                width of the count of steps waiting
==============  ===============  ==============================================

**Sweep.** The agent holds the address ``p`` of the next word and a count of
steps waiting, both 0 after reset. Every ``scrub_step`` adds one to the
count. While the count is not zero, the agent takes one off it in every
cycle, reads word ``p`` of every table in that cycle (table ``t`` reads word
``p mod DEPTH[t]``) and advances ``p``. Four cycles later the word is
checked: the XOR of all ``b_word`` goes through the bank's decoder, and each
table adds its ``b_odd``. The XOR of codewords is a
codeword, so the check flags a word whenever some table has an odd number of
errors, or an even number that the other tables don't cancel. A word that no
check flags is finished. A word can be read in every cycle, so a step in
every cycle is taken, and a step in cycle ``n`` is finished in cycle
``n + 5`` with its reports in ``n + 6``.

**Correction.** A flagged word stops the sweep, the younger reads in flight
are dropped and go back to the count, and ``p`` returns to the flagged word.
The agent then visits each table in turn, from table 0, and spends one cycle
in each phase:

=======  ============================================================================
Phase    Action
=======  ============================================================================
READ     this table alone reads the word, so the XOR is its own word two cycles later
WAIT     the RAM delivers the word
SELECT   the XOR of all stages is registered
DECODE   the decoder's corrected codeword and flags are registered
WRITE    a word with one error is written back, and this phase repeats while port A
         reads the same word and once more after the write-back; an uncorrectable
         word is reported
=======  ============================================================================

After the last table one FINISH cycle finishes the word and the sweep goes on
with ``p + 1``, reading the dropped words again. A flagged word therefore
holds the sweep for ``5 TABLES + 1`` cycles, one more for each write-back,
and any wait. A step that arrives while the count is at
``2^WAITING_WIDTH - 1`` is lost. Steps in every cycle are taken for as long
as no word is flagged, and any slower rate works off what a flagged word left
waiting. In a bank of seven tables with a step in every cycle, one flagged
word leaves about 40 steps waiting against the 63 that the default count
holds.

**Reports.** The three reports are registered pulses, one cycle after their
cause. ``scrub_corrected[t]`` is high once for each write-back into table
``t``, so an upset is counted once, in the pass that repairs it.
``scrub_uncorrectable[t]`` is high once for each pass that finds the word
uncorrectable, until the word is reloaded. ``scrub_pass_done[t]`` is high when the finished word is the
last word of table ``t``, so table ``t`` reports a pass every ``DEPTH[t]``
steps and a reset starts every pass again from word 0. A reset returns the
agent to the sweep at address 0 with no step waiting and leaves the RAM as it
is.

**Protection.** The phase, table index, address, waiting count and the four
in-flight bits are one ``tmr_reg``. The stages, the XOR register, the
decoder results, the flag that a write-back went in and the report registers
are not protected. An upset in one of them can flag a clean word (it is
visited and nothing is written), hide an error for one pass, repeat a
write-back of the corrected word, or add or drop one report. An upset in the
decoded word while it waits in WRITE writes that word back with one error,
which the next pass corrects and counts.

The check has one blind spot. Two words of different tables that hold even
error patterns with the same syndrome cancel in the XOR whenever they are
read together, which is in every pass of the deeper table. The scrub then
never reports the word of the deeper table, and reports the other word only
in the passes that read it with a different partner (none if both tables
have the same depth). The datapath still flags both words when it reads them.
Single errors are always found, because each table adds its own parity.

Synthesized alone with ``synth_ecp5 -nowidelut`` and the keep attributes of
the whole-design flow, a ``table_bank_ram`` (K 29, DEPTH 512) takes 106 LUT4,
106 TRELLIS_FF and 2 DP16KD, and a ``table_bank`` of seven tables
(``ADDRESS_WIDTH`` 10) 364 LUT4, 26 CCU2C and 173 TRELLIS_FF. Seven
``ram_secded`` tables of the lane's depths take 1,605 LUT4 and 61 CCU2C in the
same flow, a bank of seven 1,112 LUT4 and 47 CCU2C.

The cells are covered only inside the lane testbench, which plants single
and double upsets in every table of a lane. That bench never has port A read
a word during its write-back, so the wait in WRITE is not covered there.

reg_bridge
----------

The register-bus bridge from the control domain (master side) into one
target domain. A request flips a triplicated request flag, which reaches the
target through three voted synchronizer chains, and the target answers by
flipping its acknowledge flag to the same value. Neither side clears its flags
on reset, so a reset can't replay an old request. Address, write flag and
write data are held in master registers from the request until the next
request, and the answer is held in target registers until the next answer,
so both cross as stable multi-bit paths.

Master side, clocked by ``clk_master``:

===============  =========  =============  =============================================
Port             Direction  Width          Function
===============  =========  =============  =============================================
clk_master       in         1              control clock
master_reset     in         1              master domain reset (asynchronous level)
m_request        in         1              start an access in this cycle
m_write          in         1              the access is a write
m_address        in         ADDRESS_WIDTH  register address
m_write_data     in         DATA_WIDTH     write data
m_busy           out        1              an accepted access is waiting for its answer
m_done           out        1              the access is answered in this cycle
m_refused        out        1              with ``m_done``: target in reset or silent
m_status         out        STATUS_WIDTH   with ``m_done`` and not refused: target status
m_read_data      out        DATA_WIDTH     with ``m_done`` and not refused: read data
master_mismatch  out        1              mismatch flag of the master state
===============  =========  =============  =============================================

Target side, clocked by ``clk_target``:

===============  =========  =============  =============================================
Port             Direction  Width          Function
===============  =========  =============  =============================================
clk_target       in         1              target clock
target_reset     in         1              target domain reset (asynchronous level)
t_request        out        1              one-cycle access request
t_write          out        1              the access is a write
t_address        out        ADDRESS_WIDTH  register address
t_write_data     out        DATA_WIDTH     write data
t_done           in         1              the target answers in this cycle
t_status         in         STATUS_WIDTH   answer status, 0 for done
t_read_data      in         DATA_WIDTH     read data, sampled with ``t_done``
target_mismatch  out        1              mismatch flag of the target state
===============  =========  =============  =============================================

==============  =======  ===================================================
Parameter       Default  Meaning
==============  =======  ===================================================
ADDRESS_WIDTH   16       address bits
DATA_WIDTH      32       data bits
STATUS_WIDTH    3        target status bits
TIMEOUT         14       master cycles to wait for an answer
STAGES          2        flip-flops per synchronizer chain
==============  =======  ===================================================

``master_reset`` and ``target_reset`` are each synchronized into their own
domain, and ``target_reset`` also into the master domain, with ``STAGES``
flip-flops that power up asserted. ``target_reset`` must stay high until the
target logic is out of reset, so the domain's ``reset_voted`` is the usual
source.

**Master.** A request in cycle ``n`` (``m_request`` high, ``m_busy`` low, the
synchronized master reset low) has one of three outcomes:

* Refused at once: when the synchronized ``target_reset`` is high, or when the
  target has not yet answered an earlier access that the master gave up on,
  ``m_done`` and ``m_refused`` are high in cycle ``n`` itself and nothing
  crosses. A bus that raises ``m_request`` must therefore look at ``m_done``
  in the same cycle.
* Answered: otherwise the request is sent, ``m_busy`` is high from cycle
  ``n + 1``, and ``m_done`` is high for one cycle when the acknowledge arrives.
  ``m_refused`` is then low with the target's ``t_status`` and ``t_read_data``,
  or high if the target side answered from reset.
* Timed out: if no acknowledge has arrived by cycle ``n + 1 + TIMEOUT``,
  ``m_done`` and ``m_refused`` are high in that cycle. With the default this is
  within 16 control cycles.

``m_request`` while ``m_busy`` is high is ignored. While the synchronized
master reset is high, requests are ignored and a waiting access is dropped
without ``m_done``.

**Target.** When a request arrives and the synchronized ``target_reset`` is
low, ``t_request`` is high for one cycle with the request's ``t_write``,
``t_address`` and ``t_write_data``, which stay valid until after the answer.
The target raises ``t_done`` for one cycle, in the cycle of ``t_request`` or
later, with ``t_status`` and ``t_read_data``. ``t_done`` outside an access is
ignored. When the synchronized ``target_reset`` is high, an arriving request
is answered as refused without ``t_request``, and an access waiting for
``t_done`` is answered as refused and forgotten.

A normal access takes ``STAGES`` or ``STAGES + 1`` target cycles to reach the
target, the target's own answer time, and ``STAGES`` or ``STAGES + 1`` master
cycles back. Into a 90 MHz domain whose target answers within a few cycles
this is four to six control cycles.

==================================================  ==========================================
Case                                                Outcome
==================================================  ==========================================
Access while the target domain is in reset          Refused, no effect.
Access in the first cycles after the target reset   Refused until the release has passed the
ends                                                bridge's synchronizers. The first access
                                                    after that is served normally, because every
                                                    target domain is faster than the master.
Target reset while the target works on an access    Refused. A write may or may not have taken
                                                    effect.
Target clock stopped                                Timed out and refused. Later requests are
                                                    refused at once until the target side runs
                                                    again and answers the old request. If the
                                                    target is not in reset by then, the old
                                                    access is carried out late.
Master reset while an access waits                  The access is dropped without an answer. The
                                                    bridge refuses requests until the target has
                                                    answered it.
==================================================  ==========================================

The board's watchdog holds a PLL domain in reset whenever its clock is gone,
so in practice the bridge refuses such accesses at once and the late case
does not occur. The flags and the crossings of the request and acknowledge
are triplicated. The payload, the answer and the three reset synchronizers
are not: an upset in the payload writes a wrong value (the host's read-back
finds it), and an upset in a reset synchronizer refuses one access.

dual_clock_fifo
---------------

A small first-word-fall-through FIFO between two clocks, with triplicated
Gray pointers. Each side's voted pointer crosses through a ``tmr_sync``. The
storage is LUT RAM and not protected, so the user writes SECDED codewords
into it and decodes them after the read.

===============  =========  =====  ===================================================
Port             Direction  Width  Function
===============  =========  =====  ===================================================
reset_request    in         1      asynchronous reset of both sides
clk_write        in         1      write clock
write_enable     in         1      push ``write_data`` unless ``full``
write_data       in         WIDTH  entry to push
full             out        1      no room, or the write side is in reset
write_mismatch   out        1      mismatch flag of the write pointer
clk_read         in         1      read clock
read_enable      in         1      pop the oldest entry unless ``empty``
read_data        out        WIDTH  oldest entry, valid while ``empty`` is low
empty            out        1      no entry, or the read side is in reset
read_mismatch    out        1      mismatch flag of the read pointer
===============  =========  =====  ===================================================

Parameters are ``WIDTH`` (default 26), ``DEPTH`` (default 4, a power of two of
at least 2) and ``STAGES`` (default 2). A push at the end of write cycle ``n``
is seen on the read side ``STAGES`` or ``STAGES + 1`` read edges later, and a
pop frees its place on the write side after the same number of write edges,
so ``full`` and ``empty`` are conservative. ``read_data`` changes after every
pop to the next entry. ``reset_request`` resets both pointers through one
``tmr_reset_sync`` per side, each released three edges of its own clock after
the request falls, and discards every entry. It must be raised whenever
either domain is reset, so that the two pointers never disagree. Meanwhile
``full`` is held high on the write side and ``empty`` on the read side, so no
transfer is accepted.

clock_select
------------

A glitch-free selector that runs the retained logic of a PLL domain from the
local oscillator while the PLL is out.

================  =========  =====  ===================================================
Port              Direction  Width  Function
================  =========  =====  ===================================================
clk_primary       in         1      PLL clock
clk_fallback      in         1      local 25 MHz oscillator
use_fallback      in         1      select the oscillator (level)
clk_out           out        1      selected clock
primary_active    out        1      ``clk_out`` follows ``clk_primary``
fallback_active   out        1      ``clk_out`` follows ``clk_fallback``
mismatch          out        1      mismatch flag of the stuck-clock detector
================  =========  =====  ===================================================

Parameters are ``HOLD_CYCLES`` (default 8) and ``STAGES`` (default 2). Each
input clock passes through a gate whose enable changes only on that clock's
falling edge, after ``STAGES`` falling edges of synchronization, and a gate
opens only once the other gate is seen closed. Between the two, ``clk_out``
stays low, and no high or low phase is shorter than the shorter half period
of the two clocks. Both gates power up closed, and the requested one opens
after ``STAGES`` falling edges of its clock. Each enable is three chains
(``primary_a`` to ``primary_c`` and ``fallback_a`` to ``fallback_c``) and a
vote.

A stopped PLL clock can't close its own gate. The oscillator domain therefore
watches the synchronized request and primary enable, and when
``use_fallback`` has been high for ``HOLD_CYCLES`` oscillator cycles with the
primary gate still open, it clears the primary gate asynchronously and keeps
it clear until ``use_fallback`` falls. A clock stopped high then ends with
one long high phase. A PLL clock that still ran at that moment would be cut
short. A running clock closes its own gate within ``STAGES + 1`` of its
periods, so this needs a PLL clock below about 7 MHz with the defaults. Switching over takes about ``STAGES + 1``
periods of each clock with both running (80 ns in simulation with a 90 MHz
PLL clock) and about ``HOLD_CYCLES + 4`` oscillator periods with the PLL
stopped (455 ns in simulation with the defaults). ``use_fallback`` should
stay high until ``fallback_active`` is seen.

``clk_out`` is a LUT output. nextpnr-ecp5 promotes it to a global network
when it has a large load (it did for 64 flip-flops) and needs a ``FREQUENCY
NET`` constraint on it. Logic on ``clk_out`` and logic on ``clk_primary`` are
different clock domains.

We chose the fabric selector because the ECP5 DCSC does not route in
nextpnr-ecp5 0.11.1. ``flow/lib/dcsc_trial.sh`` takes a PLL clock and a pin
clock through DCSC into four flip-flops. nextpnr places the DCSC, but router1
stops on an internal assertion and router2 can't route the net from
``DCSOUT``. There is also no simulation model of DCSC to check its behaviour
with a stopped input clock.

Status
------

Every cell is lint-clean with ``verilator --lint-only -Wall``, synthesizes
with ``read_slang --best-effort-hierarchy`` and ``synth_ecp5`` without
warnings, and compiles with Icarus Verilog 13 (``-g2012``), which notes that
a few ``always_comb`` blocks are sensitive to whole structures.
``tmr_reg_copy``, ``tmr_reset_chain`` and ``clock_gate_chain`` are parts of
the cells above and are not used on their own. The cells
have only been run through short smoke simulations in Verilator, and the unit
benches are still to be written from this document. In an out-of-context
place and route at 120 MHz with its ports on unconstrained pins,
``ram_secded`` (K 29, DEPTH 512) reached 122 MHz and ``mismatch_counter``
135 MHz. Nothing has been checked on hardware.
