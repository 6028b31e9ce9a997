Clock and reset plan
====================

Clocks
------

Every processing clock comes from the system PLL on the 40 MHz reference.
Its VCO runs at 720 MHz, so every clock edge repeats every 100 ns and a 200 ns
frame is a whole number of cycles in each domain. The local 25 MHz oscillator
is never lost with the reference. It clocks ctrl directly and drives the local
PLL that makes the Ethernet transmit clocks. The PHY's receive clock is the
third source. The clocks are generated in ``rtl/top/clocking.sv`` (module
``board_clocking``).

The clock table is ``constraints/clocks.csv``, and the LPF has one
``FREQUENCY`` line for each of its rows.

.. csv-table:: Clock table
   :file: ../constraints/clocks.csv
   :header-rows: 1

``kind`` and ``name`` are the object of the ``FREQUENCY`` line. The three
board inputs are constrained on their ports, which the integrated top must
keep as ``ref_clk``, ``osc_clk`` and ``rgmii_rxc``. The other names are nets
inside the clocking instance, so the integrated top must name that instance
``clocks``. yosys keeps the instance's port names as aliases of the flattened
nets, and nextpnr accepts a constraint on any alias, so the names in the top
itself are free.

PLL settings
------------

Both PLLs feed back from CLKOP. Every output has ``CPHASE`` one below its
divider except the local PLL's CLKOS, which is one step later. One step is one
VCO period, so that output lags eth_tx by 2 ns, 90 degrees at 125 MHz. Nothing
relies on the phase of the other outputs to the reference or to each other.

=======  =======  =======  ======  =========  ===========
PLL      Output   Divider  CPHASE  Frequency  Clock
=======  =======  =======  ======  =========  ===========
system   CLKOP    3        2       240 MHz    edge clocks
system   CLKOS    8        7       90 MHz     proc
system   CLKOS2   18       17      40 MHz     tick
local    CLKOP    4        3       125 MHz    eth_tx
local    CLKOS    4        4       125 MHz    eth_tx90
=======  =======  =======  ======  =========  ===========

The input dividers are 1 and the feedback dividers 6 (system) and 5 (local),
so the system VCO runs at 40 MHz x 6 x 3 = 720 MHz and the local one at
25 MHz x 5 x 4 = 500 MHz. The system PLL sits at the upper-left PLL site,
next to its dedicated input pin C5 (``ULC_GPLL0T_IN``). nextpnr places the
local PLL at the upper-right site and feeds it from the oscillator's global
clock. Note that this global enters the clock network through fabric routing
(``G_JTLQPCLKCIB0``) and not through the dedicated path of the oscillator's
PCLK pin, while RXC does use its pin's path (``G_JPCLKT10``). At 25 MHz the
longer insertion delay does no harm, but it is not the path the pin was
chosen for. Both PLL reset inputs are tied low in the shell. The recovery
sequence of the reset plan will drive the system PLL's reset, and its
``PLLRST_ENA`` must then be enabled.

Edge clocks
-----------

The links run at 480 Mb/s, so each IDDRX2F takes a 240 MHz edge clock (ECLK)
and a 120 MHz link clock (SCLK) divided from it by a CLKDIVF. Each side has
one ECLKSYNCB and one CLKDIVF, and one PLL output serves both sides. The
placed and routed shell uses these sites (arcs of the written configuration
in parentheses):

=====  ========================================================================
Side   Edge clock tree
=====  ========================================================================
left   CLKOP enters bank 6's ECLKSYNC0 through that bank's edge-clock input
       mux. Bank 6 takes ECLK0 from its own ECLKSYNCB
       (``S1W2_JECLK0 S1W2_SYNCECLK0``) and bank 7 through its neighbor mux
       (``W2_JECLK0 W2_JNEIGHBORECLK0``). CLKDIV_L0 divides bank 6's ECLK0
       into ``link_clk_left``.
right  CLKOP enters the edge-clock bridge ECLKBRIDGECS1 through the left
       side's ECLKI1 muxes. The bridge's own ECLKSYNCB (BRGECLKSYNC1) drives
       the bridge edge clock (``G_JLECLK1 W2_JECLKO_BRGECLKSYNC1``), which
       banks 2 and 3 both select as ECLK1 (``E2_JECLK1 E2_JBRGECLK1`` and
       ``S1E2_JECLK1 S1E2_JBRGECLK1``). CLKDIV_R1 divides bank 2's ECLK1 into
       ``link_clk_right``.
=====  ========================================================================

``flow/io/run.sh`` checks these five arcs after every run.

The plan's arrangement holds on the left. On the right it differs in three
ways, all forced by the fabric:

* The right side's ECLKSYNCB is the bridge's own synchronizer, which sits in
  the left edge-clock tile, and not one of the ECLKSYNCBs of banks 2 and 3.
  The edge-clock input muxes of the right banks offer only the two right-side
  PLLs, the right PCLK pins and fabric routing (Trellis tile ECLK_R), so a
  PLL on the left reaches the right banks only through the bridge.
* Neither right bank takes the edge clock through its neighbor mux. That mux
  offers the other bank's own ECLKSYNCB output (``E2_JNEIGHBORECLK1`` is
  ``S1E2_JECLKO_ECLKSYNC1``), never the bridge clock, so both banks select
  the bridge clock directly. They still share one ECLKSYNCB, so every IDDRX2F
  on a side sees one edge clock and the link clock divided from it, which is
  what the review asked for.
* Both bridge inputs take CLKOP and SEL is tied low.

nextpnr-ecp5 0.11.1 supports the whole arrangement. It promotes the edge
clock to ECLK0 of banks 6 and 7 and to ECLK1 of banks 2 and 3, places the
bridge on the PLL's side and its ECLKSYNCB on BRGECLKSYNC1, routes CLKOP over
the dedicated paths, and places each CLKDIVF on the ECLK index it divides. It
does not set the bridge's mode bit (``ECLKBRIDGECS1.MODE``, default ``NONE``
in the Trellis database), so the flow adds ``ECLKBRIDGECS1.MODE
ECLKBRIDGECS`` to the written configuration before ecppack
(``flow/io/set_bridge_mode.py``) and reads the bit back from the packed
bitstream. Whether the bridge needs the bit when both of its inputs carry the
same clock is not documented, and none of this has been tried on a device.

IDDRX2F gives the four bits of a link cycle with Q0 the earliest and Q3 the
latest, as in the Lattice simulation library model of IDDRX2F for ECP5.
``link_io`` therefore puts Q0 on bit ``4p+3`` and Q3 on bit ``4p`` of the link
word, so that the most significant bit is the first received. ALIGNWD is tied
low because word alignment is done in fabric. Note that the nextpnr ECP5
packer source we read connects the IOLOGIC's slip input only for IDDR71B, so
ALIGNWD of an IDDRX2F would have no effect in this flow anyway. We have not
checked this in the 0.11.1 source itself.

Edge clock start
----------------

The dividers and gearboxes of a side must start from the same edge clock
edge. After every lock of the system PLL a short sequence in ctrl does this:

=========  ===========  ======================  ==========================
State      Edge clocks  CLKDIVF, IDDRX2F reset  Leaves after
=========  ===========  ======================  ==========================
hold       stopped      asserted                256 ctrl cycles of lock
release    stopped      released                8 ctrl cycles
start      running      released                8 ctrl cycles
running    running      released                loss of lock
=========  ===========  ======================  ==========================

``edge_clocks_ready`` is asserted in the running state, about 11 µs after the
PLL reports lock. A loss of lock returns to hold at once. The state, count,
outputs and lock synchronizer are triplicated (doc/protection.rst).

Shell run
---------

``flow/io/run.sh`` lints the shell, runs the LPF check, synthesizes
``io_shell_top`` (the shell with a stand-in core) with ``synth_ecp5
-nowidelut``, places and routes it with ``nextpnr-ecp5 --85k --package
CABGA756 --speed 8`` and the committed LPF, without
``--lpf-allow-unconstrained`` or ``--timing-allow-fail``, and packs it. It
routed with seeds 1 to 4, with no warning from nextpnr. Achieved frequencies:

==========  ==========  ========  ========  ========  ========
Clock       Constraint  Seed 1    Seed 2    Seed 3    Seed 4
==========  ==========  ========  ========  ========  ========
link_l      120 MHz     207 MHz   208 MHz   209 MHz   193 MHz
link_r      120 MHz     197 MHz   235 MHz   220 MHz   200 MHz
proc        90 MHz      485 MHz   459 MHz   459 MHz   502 MHz
tick        40 MHz      113 MHz   113 MHz   112 MHz   115 MHz
ctrl        25 MHz      212 MHz   252 MHz   214 MHz   259 MHz
eth_tx      125 MHz     204 MHz   178 MHz   198 MHz   207 MHz
eth_rx      125 MHz     436 MHz   414 MHz   436 MHz   413 MHz
==========  ==========  ========  ========  ========  ========

The stand-in core is small, so these figures say only that every clock
reaches its logic over a global and that the shell closes on its own. The
reference, the two edge clocks and eth_tx90 have no timed path, because they
reach only PLL, CLKDIVF and IOLOGIC inputs, which nextpnr does not time.
nextpnr-ecp5 0.11.1 printed no hold analysis, so hold is not checked by this
run. The stand-in core's synchronizers are not the design's crossings.

Logic mapping
-------------

The LUT mapper of ``synth_ecp5`` (yosys ``abc9``) maps a module for its
deepest path and then trades depth for area on every shorter path, up to that
depth. The design is one flat module, so the 25 MHz control logic, with the
register map's request decode at 17 LUT levels, let the link logic grow to
ten levels where six are enough. ``flow/synth.sh`` therefore maps the logic
in front of the flip-flops of each fast clock first, one clock at a time,
with ``abc`` on that selection alone, so that each is mapped against its own
deepest path. The order is link_l and link_r together, eth_rx, eth_tx, proc
and tick, and logic in front of two clocks goes with the first of them.
``abc9`` then maps what is left, which is the control logic. Unlike a split
into modules, this gives the same netlist on every run. ``scripts/logic_depth.py``
gives the LUT levels in front of the flip-flops of every clock:

=========  ============  ==========
Clock      One mapping   By clock
=========  ============  ==========
link_l     10            6
link_r     10            6
eth_tx     8             6
eth_rx     6             4
proc       13            11
tick       12            7
ctrl       17            16
=========  ============  ==========

The left column is the synthesis of run 25, the right one that of run 31
(``runs/pnr-full.md``).

Crossings
---------

Every connection from a register or EBR on one clock to a register, EBR or
IOLOGIC input on another, through logic only, is a crossing. So is an EBR or
LUT RAM written on one clock and read on another, and a register that drives
a clock-control block. ``flow/crossings.txt`` lists them, one row per
destination pattern and pair of clocks, with the method and the bound on the
latest routed delay (clock-to-out, routing, logic and the destination's
setup time) and the reason for it. The table below gives each crossing once.
Where a unit document states no bound, we use one destination cycle for a
synchronized bit and two destination cycles for a payload that is held still
and taken after a two-stage handshake.

==================================  ========================  ====================  ===================
Crossing                            Clocks                    Method                Bound
==================================  ========================  ====================  ===================
register bus request flags          ctrl to tick, proc,       ``reg_bridge``,       one destination
                                    link_l, link_r, eth_tx    ``tmr_sync``          cycle
register bus address and data       same                      held from the         two destination
                                                              request               cycles
register bus acknowledges and       those to ctrl             ``tmr_sync``,         40 ns
target resets                                                 ``sync_bit``
register bus answers                those to ctrl             held to the next      80 ns
                                                              access
count requests                      ctrl to tick, proc,       ``count_crossing``,   one destination
                                    link_l, link_r, eth_tx,   ``tmr_sync``          cycle
                                    eth_rx
count acknowledges                  those to ctrl             ``tmr_sync``          40 ns
count hold registers                those to ctrl             held to the next      80 ns
                                                              request
PLL locks, output enable, trained   tick, link_l, link_r to   ``sync_bit``          40 ns
                                    ctrl
``board_number``                    ctrl to proc              ``tmr_sync``          11.111 ns
domain reset requests               ctrl to proc, tick,       ``tmr_reset_sync``    40 ns
                                    link_l, link_r
scrub step                          ctrl to proc              ``pulse_sync``        11.111 ns
scrub pass done                     proc to ctrl              ``pulse_sync``        40 ns
``enable_request``                  ctrl to tick              ``tmr_sync``          25 ns
frame toggle                        tick to proc, link_l,     ``tmr_sync``          one destination
                                    link_r, ctrl                                    cycle
frame number                        tick to proc, link_l,     held for the frame    two destination
                                    link_r                                          cycles
accept, reset command               tick to proc              ``pulse_sync``        11.111 ns
accept frame number                 tick to proc              held to the next      22 ns
                                                              accept
event counter clear                 tick to eth_tx            ``pulse_sync``        8 ns
decision buffer valid flags         proc to tick              written ahead of      150 ns
                                                              the sample
decision buffer entries             proc to tick              LUT RAM               no routed path
ring ``live``                       link_l, link_r to proc    ``tmr_sync``          11.111 ns
ring slot record                    link_l, link_r to proc    read window           8.333 ns
ring words                          link_l, link_r to proc    dual-clock EBR        no routed path
published slot count                proc to eth_tx            6-bit Gray,           8 ns
                                                              ``tmr_sync``
discard request                     proc to eth_tx            ``tmr_sync``          8 ns
readout FIFO words                  proc to eth_tx            dual-clock EBR        no routed path
freed slot count                    eth_tx to proc            6-bit Gray,           11.1 ns
                                                              ``tmr_sync``
correction and mismatch counts      eth_tx to proc            5-bit Gray,           8 ns
                                                              ``tmr_sync``
request slot fill flags             eth_rx to ctrl            ``tmr_sync``          40 ns
request slot taken flags            ctrl to eth_rx            ``tmr_sync``          8 ns
reply slot ready flags              ctrl to eth_tx            ``tmr_sync``          8 ns
reply slot sent flags               eth_tx to ctrl            ``tmr_sync``          40 ns
request and reply buffers           eth_rx to ctrl, ctrl to   dual-clock EBR        no routed path
                                    eth_tx
MAC and IPv4 address bytes          eth_tx to eth_rx          quasi-static          8 ns
corrected, uncorrectable pulses     ctrl to eth_tx            ``pulse_sync``        8 ns
edge clock stop, CLKDIVF and        ctrl to edge and link     changed while the     320 ns
IDDRX2F resets                      clocks                    edge clocks stop
==================================  ========================  ====================  ===================

``scripts/check_crossings.py`` finds every crossing in the routed design and
fails when one matches no row, when a row matches nothing, when the bound is
exceeded, or when the first flip-flop of a synchronized crossing is not an
``async_reg`` stage whose output goes only to further stages (for a reset,
when the flip-flop is not an ``async_reg`` stage reached on its reset input).
The dropped-request pulse of the Ethernet unit has no load in the integrated
design, so synthesis removes its ``pulse_sync`` and the list has no row for
it. Signals that start at a pin or at a PLL's lock output are not register
crossings and are not in the list.

Every domain reset request is a ctrl register, so it is held for a ctrl
cycle or more, and every copy takes the voted reset of its domain, so chains
released on neighbouring edges are outvoted. The reset rows are therefore
bounded by one ctrl cycle. Synthesis can name the last flip-flop of a reset
chain after the net it drives, so the check also accepts a flip-flop reached
on its reset whose data input comes straight from an ``async_reg`` stage on
the same clock.

On the four seeds of run 31 (runs/pnr-full.md) every crossing was listed,
synchronized as listed and within its bound, as on those of runs 16 to 32.
The crossings with the least margin were these (latest delay in ns):

============================================  ======  ======  ======  ======  ======
Crossing                                      Bound   Seed 1  Seed 2  Seed 3  Seed 4
============================================  ======  ======  ======  ======  ======
frame toggle, tick to link_l                  8.333   6.07    5.63    5.55    6.66
ring slot record, link_l to proc              8.333   5.22    5.29    5.40    5.37
ring slot record, link_r to proc              8.333   6.01    5.29    5.73    5.27
link status answer, ctrl to link_l            16.667  8.50    8.01    7.58    9.19
MAC address bytes, eth_tx to eth_rx           8.000   3.79    3.95    3.85    3.92
============================================  ======  ======  ======  ======  ======

On run 15, before the reset rows had their present bound, the reset request
reached the left link synchronizers of seed 3 after 9.50 ns.

Hold
----

nextpnr-ecp5 0.11.1 does no hold analysis, so ``scripts/check_hold.py`` does
it on the routed design. ``scripts/routed_timing.py`` loads the routed JSON
back into nextpnr with packing, placement and routing switched off, checks
that every sink is reached by its net's routing, and has nextpnr write an SDF
file. That file carries nextpnr's own figures for every cell arc, every
clock-to-out, setup and hold time and every routed connection. For each
register input the check takes the earliest arrival from a register on the
same clock (minimum clock-to-out, routing and logic) and subtracts the
largest hold time. It fails on a negative slack and on anything it cannot
time, such as an unrouted sink, a register input without timing data or a
combinational loop.

A reloaded design loses one packing detail. nextpnr picks the carry arcs of a
CCU2 half from a packer field that the routed JSON does not keep, so the SDF
gives the upper half (LUT ``K1``) the lower half's carry-in arcs.
``routed_timing.py`` puts back the upper half's arcs (carry-in to carry-out
0, carry-in to F the Trellis ``FCI`` to ``F1`` delay less ``FCI`` to
``FCO``), as nextpnr builds them. With ``--log`` it then compares the worst
setup path of every clock and every pair of clocks with the last report in
nextpnr's log. On each of the four seeds of run 15 all 29 figures agreed to
the printed precision.

The ECP5 timing data does distinguish minimum from maximum delays. The
Trellis database gives each pip class and cell arc a minimum, typical and
maximum figure for the speed grade, and nextpnr keeps the minimum and the
maximum. A flip-flop's clock-to-out is 0.329 to 0.395 ns and its hold time on
M is 0.196 to 0.231 ns, for example. We do not know which process, voltage
and temperature corners these figures stand for, so the minimum is not a
proven fast-corner delay. nextpnr gives the global clock network no delay
(every clock pin's connection in the SDF is 0), so the routed design shows no
clock skew. We assume none, because we have no skew figure for the primary
clock tree, and ``--skew`` adds a margin (0 by default) to every hold
requirement. Jitter, the phase of related PLL outputs, pads and the paths
inside IOLOGIC, EBRs and LUT RAM are not modeled. Crossings are not
hold-checked.

On the four seeds of run 31 the worst hold slack is 0.317 to 0.359 ns (a
register straight into the M input of the next register), so a skew above
0.317 ns would fail. Runs 15 to 32 gave 0.311 to 0.359 ns. Every placement has such direct neighbours, so the figures
barely change from seed to seed. eth_tx90 clocks only the transmit clock's output register,
whose data are constants, so it has no path to check.

Open items
----------

* The glitch-free selector that runs retained registers from the local
  oscillator while the system PLL is out (design review, row 19) is not in
  the shell yet. The device has two DCSC blocks and nextpnr places them.
* The bridge mode bit is set by the flow, not by nextpnr.
* The reset part of this plan is still to be written.
