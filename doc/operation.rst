Operation
=========

Frame timing
------------

The reference tick is 25 ns and a frame is eight ticks. The tick domain keeps
the frame number (12 bits) and the tick phase (0 to 7), both triplicated.
Tick ``8 (k + 1)`` is the boundary at which link frame ``k``'s last bit is
due, and the fixed latency ``L`` is counted from it.

Every other domain follows the tick domain's frame boundary. Proc, tick and
the link clocks come from one PLL with a 720 MHz VCO, so their edges repeat
every 100 ns and a frame is exactly 18 proc cycles and 24 link cycles. The
tick domain toggles a frame signal at every boundary and holds the frame
number for the whole frame. Proc and the link domains synchronize the toggle,
align their own triplicated frame counters to it, and sample the frame number
two cycles after the synchronized edge, when it has been stable for at least
one frame period less three cycles. A proc edge meets every fourth tick edge,
so it meets the boundary's at two of the eight slot phases, and a link edge
can meet it, so a synchronizer can see the toggle on either of two
neighbouring cycles.
Once a counter is aligned, a toggle seen within one cycle of where the counter
expects it leaves the counter alone, and only a realignment of the tick
domain, which moves the boundary by whole ticks, aligns it again.

In proc, frame ``k`` is copied into the frame register while frame ``k - 1``
is on the finder buses. Its two finder passes take 18 cycles, each engine
delivers its peak 23 cycles after the last bus cycle of a pass, the lane
buses repeat the finder buses 39 cycles later, and each lane delivers its four
tracks at fixed cycles after that. The decision unit forms the decision byte
and writes it, with the frame number, into the decision buffer. The tick
domain reads the entry of frame ``k`` at tick ``8 (k + 1) + L`` and launches
it.

The processing latency is the same number of proc cycles for every frame.
The decision of frame ``k`` is written 117 proc cycles (1.30 us) after tick
``8 (k + 1)``, measured in the proc-core bench. The decision buffer's
crossing rule then makes 61 ticks the smallest ``L`` (decision document, The
crossing bound). The default of 64 ticks (1.6 us) lies three ticks above it
and below the 80-tick (2.0 us) limit.

==============================================  ======  ======
Step from tick ``8 (k + 1)``                    Cycles  ns
==============================================  ======  ======
Ring arrival, ring reads and frame copy          25      278
Two finder passes                                18      200
Peak of the second pass after its last cycle     23      256
Lead from that peak to the second lane pass      8       89
Lane pass and fit of the last (A7) seed          34      378
Last track to the decision buffer write          9       100
Total, measured in the proc-core bench           117     1,300
==============================================  ======  ======

The unit rows come from the finder, lane and decision notes. The first row is
the measured total less the others, and it depends on the link arrival window
of the interface document.

Run states
----------

The board powers up in the configure state. The host loads tables and
registers, reads them back, and writes ``run_state`` to enter the running
state. While running, the bus refuses writes to every guarded register
(cuts, forced masks, ``L``, the accept latency, tables and readout
addressing) with status 3, so no frame is ever decided with half of a
change. Status registers and counters can be read and cleared in both states.

Configuration registers are triplicated in the domain that uses them. They
are set only by device configuration and host writes and are never cleared by
a domain reset, so the board comes back from a relock with the configuration
it had.

Loss of a link
--------------

A link whose frame fails sync, tag or CRC is masked for that frame. The
receiver keeps its delay taps and word alignment. After four bad frames in a
row the link retrains by itself. One training takes at most 0.57 ms (0.48 ms
in the top-level testbench), so a training that fails once and is repeated
ends within 1.14 ms, inside the 2 ms allowed for it. The link stays masked
until every one of its four ring slots has been written since the retrain,
because the 12-bit tag repeats every 4,096 frames and an old slot would
otherwise pass the tag check. Seeds whose window touches a masked link do not
vote, so a decision is never made from a partial frame.

Loss of the reference
---------------------

The watchdog runs in ctrl from the local oscillator. It sees the reference
stop through an activity monitor (no reference edge in 1 us) and through the
system PLL's lock output. It then

1. masks every link,
2. clears the decision outputs through their asynchronous reset, since the
   tick clock is gone,
3. holds the system PLL and the PLL domains (link, proc, tick) in reset,
4. switches the retained logic of those domains (triplicated configuration,
   tables and their scrub agents) to the local oscillator through a
   glitch-free clock selector, so that correction goes on during the loss.

When the reference has been present for a qualification time of 0.5 ms, the
watchdog releases the PLL reset, waits for lock, switches the retained logic
back to the PLL clocks, and releases the domain resets. The links retrain,
the tick domain finds the slot phase on the accept line and takes the frame
number from the link tags, and the output enable is set at a frame boundary
one full frame after every domain is out of reset.

=============================================  ===========
Step after the reference returns               Budget
=============================================  ===========
Qualification                                  0.5 ms
PLL lock, data sheet worst case (assumed)      15 ms
Link training                                  2 ms
Slot phase and frame number                    0.1 ms
Total, against the 20 ms limit                 17.6 ms
=============================================  ===========

The PLL lock time is an assumed figure until it is confirmed against the
ECP5 family data sheet.

Resets
------

Every domain has its own reset, asserted asynchronously and released
synchronously through three synchronizers. Their majority resets the
triplicated registers and the untriplicated logic alike, so an upset in one
synchronizer resets nothing. The ctrl reset is requested by a power-on
register that fills for 16 ctrl cycles after configuration and then stays
full, and the edge-clock start sequence is restarted by the system PLL lock
alone. Both are triplicated configuration registers that no reset touches,
so an upset in them resets nothing either.

=========  ==========================  ===========================  ==========================
Domain     Reset clears                Reset keeps                  Ports meanwhile
=========  ==========================  ===========================  ==========================
ctrl       watchdog, bus bridge,       nothing else (power-up       none
           scrub schedule, counters    only)
link_l,    training state, word        ring contents, retained      link masked until four
link_r     alignment, frame counter    configuration                fresh frames are written
proc       sequencer, datapath valid   configuration, tables,       bus answers status 2,
           bits, decision writes       cut sets                     no decision is written
tick       frame counter, slot phase,  L, accept latency            decision pairs low,
           output enable, launcher                                  accepts ignored
eth_tx,    MAC state, packet buffers   addressing configuration     no packet sent or taken
eth_rx
=========  ==========================  ===========================  ==========================

No port accepts a transfer while the logic behind it is in reset. The bus
bridge into a domain answers status 2 until the domain's reset release has
passed its synchronizer, and the first access after that is served normally.
