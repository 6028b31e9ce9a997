Pin and bank plan
=================

The board uses the LFE5U-85F-8BG756 (CABGA756). The LVDS links, the
reference, the accept line and the decisions sit in the left and right banks,
and the Ethernet PHY and the local oscillator sit in the top bank 1. Every
bank in use runs at 2.5 V. Pin names, banks, PIO letters and pin functions
are those of the Trellis database for the package.

The pin table is ``constraints/pins.csv``. The LPF (``constraints/trigger.lpf``)
is written by hand from it, and ``scripts/check_lpf.py`` checks the two against
each other and against the Trellis database.

Banks
-----

=====  ======  =====  =====================================================
Bank   Side    VCCIO  Contents
=====  ======  =====  =====================================================
6      left    2.5 V  links 0 and 1, decision 1
7      left    2.5 V  link 2, reference, accept, decision 0
2      right   2.5 V  link 5, decision 2
3      right   2.5 V  links 3 and 4, decision 3
1      top     2.5 V  RGMII, MDC, MDIO, PHY reset, 25 MHz oscillator
0      top     2.5 V  unused
=====  ======  =====  =====================================================

Decisions 1 and 3 are in banks 6 and 3 rather than next to decisions 0 and 2,
because nextpnr-ecp5 writes a bank's VCCIO setting only when one of its I/O
standards fixes the voltage. An LVDS input does not, an LVDS output does, so
with an output in each of the four link banks all four are configured for
2.5 V. For the same reason the oscillator sits in bank 1 with the PHY and
bank 0 stays empty. nextpnr ignores the ``BANK`` lines of the LPF, which are
kept for the checker.

Pins
----

.. csv-table:: Pin table
   :file: ../constraints/pins.csv
   :header-rows: 1

``pin`` is the true pin of a differential pair and ``complement`` its partner,
which the LVDS buffer takes as well. ``pio`` is the PIO letter, and ``role``
marks the pins that need a special function: ``pll_input`` a PLL input pin,
``clock_input`` a PCLK pin, ``link`` a link pair. Link ``l`` uses ports
``link_rx[4l]`` to ``link_rx[4l+3]``, pair ``p`` on ``link_rx[4l+p]``, and
carries bits ``4p+3`` to ``4p`` of each link word on pair ``p``.

Each link's four pairs sit in one bank, in two neighboring rows, using the
A/B and the C/D pair of each row. Links 0 to 2 are on the left and use the
left edge clock, links 3 to 5 are on the right and use the right one. The link
rows avoid pins with a clock, PLL or VREF function, so those stay free for the
board.

Differential pins
-----------------

A differential port is placed on the true pin of its pair, an A or a C pin.
True LVDS outputs exist only on A/B pairs of the left and right banks, as the
ECP5 and ECP5-5G sysI/O Usage Guide states in its sysI/O buffer overview. The
Trellis database agrees: its PIC tiles offer ``OUTPUT_LVDS`` only for PIO A on
the left and right sides, and ``INPUT_LVDS`` for PIOs A and C. The four
decision pairs are therefore on A/B pairs.

Note that nextpnr-ecp5 0.11.1 does not enforce this for a located port. An
LVDS output moved to a C pin places and routes, and only ecppack refuses the
configuration. The LPF check catches it first.

The plan's LVDS25 is the ECP5 I/O type ``LVDS``, the 2.5 V true LVDS buffer,
and the LPF uses that name. ``IO_TYPE=LVDS25`` also passes nextpnr 0.11.1,
which then writes a buffer type (``INPUT_LVDS25``) that ecppack rejects.
``LVDS25E`` is the emulated output standard and is not used.

Termination
-----------

Every LVDS input (24 link pairs, the reference and the accept pair) uses the
on-chip 100 ohm differential resistor, set with ``DIFFRESISTOR=100`` on its
``IOBUF`` line. The Trellis database has this setting for PIOs A and C of the
left and right banks, and nextpnr writes it into all 26 sites. The board puts
no resistor of its own across these pairs. We have not checked the sysI/O
usage guide's conditions for the on-chip resistor against these banks beyond
their 2.5 V supply, so this is an open item for the board design review.

The decision outputs are terminated at the receiver in the global trigger
crate.

I/O registers
-------------

The accept pair is sampled in the input register of its IOLOGIC, and the four
decisions leave from the output registers of theirs, all on the tick clock.
The decision registers keep their asynchronous clear in the IOLOGIC, so the
outputs can be forced low while the tick clock is absent. In the RTL (``line``
and ``decision_register`` in ``tick_unit``) these are ordinary flip-flops that
carry the ``syn_useioff`` attribute, which yosys passes on to the flip-flop
cells. nextpnr-ecp5 0.11.1 packs such a flip-flop into the IOLOGIC of its pad
when its data input comes from the pad and nothing else takes the pad's signal
(input register), or when its output drives nothing but the pad (output
register), and stops with an error when it cannot. The decision registers
therefore never hold their own value. They reload every tick, at a launch from
the decision buffer and otherwise from a fabric copy of the launch.

The RGMII data and control pins use IDDRX1F and ODDRX1F in the top-bank
IOLOGIC, and TXC is an ODDRX1F on the 90 degree transmit clock. RGMII outputs
are set to ``SLEWRATE=FAST``. MDC and the PHY reset leave through OB buffers
and MDIO through a BB with the internal pull-up enabled.

External timing
---------------

The accept line, the decisions and the RGMII port are timed against clocks
that nextpnr does not see, and nextpnr-ecp5 0.11.1 takes no input or output
delay constraints, so these interfaces are budgeted by hand. Their registers
sit in the IOLOGIC, so the path between pad and register is fixed by the pin
and does not change with the placement. Figures from the Project Trellis
timing database (speed grade 8, the cell and mode given) are nextpnr's own
cell delays, minimum to maximum. The I/O timing tables of the ECP5 and ECP5-5G
Family Data Sheet (DC and Switching Characteristics) were not available to us,
so every clock network and PLL figure below is assumed and marked so. All
times are in ns.

===================================================  =================  ==========================================
Figure                                               Value              Source
===================================================  =================  ==========================================
LVDS input buffer, pad to IOLOGIC                    0.437              Trellis, PIO ``LVDS``
LVDS output buffer, IOLOGIC to pad                   0.957 to 0.959     Trellis, PIO ``LVDS``
LVCMOS25 input buffer                                0.826 to 0.876     Trellis, PIO ``LVCMOS25``
LVCMOS25 output buffer                               1.736 to 1.766     Trellis, PIO ``LVCMOS25``
input register setup, hold                           0.317, 0.258       Trellis, IOLOGIC ``IREG``
output register clock to output                      1.018              Trellis, IOLOGIC ``OREG``
IDDRX1F setup, hold                                  0.305, 0.197       Trellis, IOLOGIC ``IDDRX1F``
ODDRX1F clock to output                              0.739 to 0.743     Trellis, IOLOGIC ``ODDRX1F``
primary clock network, PLL output or PCLK input      1.5 to 3.5,        data sheet figure not found, nextpnr
buffer to an IOLOGIC clock                           assumed            takes it as zero
reference pin to the system PLL input, beyond the    0 to 0.5,          not found
input buffer                                         assumed
tick clock edge against the reference at the PLL     -0.3 to 0.3,       data sheet PLL timing not found
input, and output jitter                             and 0.2, assumed
eth_tx90 against eth_tx at the local PLL             2.0 ± 0.1,         one VCO period (clock and reset plan,
                                                     assumed accuracy   PLL settings)
eth_tx and eth_tx90 half period                      4.0 ± 0.1,         VCO divided by 4 (clock and reset plan,
                                                     assumed accuracy   PLL settings)
skew between two primary clocks at neighbouring      ± 0.2, assumed     not found
IOLOGIC
clock-to-data trace skew on the board                ± 0.1, assumed     board design not available
===================================================  =================  ==========================================

The accept budget and the decision budget also assume that the system PLL,
which feeds back from CLKOP, puts the rising edge of the tick clock on the
rising edge of the reference at its input. The clock and reset plan relies on
no such phase elsewhere, and we have not confirmed it against the ECP5
sysCLOCK PLL usage guide. If the tick clock came up one VCO period or more off
that edge, both windows below would move by the same amount.

Accept line
~~~~~~~~~~~

The tick edge reaches the accept pair's input register 1.44 to 4.94 ns after
the rising reference edge at the board's pins (reference buffer 0.44, pin to
PLL 0 to 0.5, PLL phase and jitter -0.5 to 0.5, clock network 1.5 to 3.5). With
the register's setup and hold and the accept buffer's 0.44 ns:

=========================================  ==========================  ========
Window edge at the accept pins             Sum                         Time
=========================================  ==========================  ========
stable from, after the reference edge      1.44 - 0.317 - 0.437        0.7
stable until, after the reference edge     4.94 + 0.258 - 0.437        4.8
=========================================  ==========================  ========

Each accept bit must be stable at the board's pins from 0.7 to 4.8 ns after
the rising reference edge, and may change anywhere in the other 20.9 ns of the
tick. For example, bits that change 12.5 ns after the reference edge at the
pins may arrive up to 7.7 ns earlier or 13.2 ns later. This is a requirement
on the global trigger, whose launch and cable figures we do not have, so the
budget is open until they are known.

Decision outputs
~~~~~~~~~~~~~~~~

=========================================  ===============  ===============
Step after the rising reference edge       Earliest         Latest
=========================================  ===============  ===============
tick edge at the output register           1.44             4.94
output register clock to output            1.02             1.02
LVDS output buffer                         0.96             0.96
change at the decision pins                3.4              6.9
=========================================  ===============  ===============

Met. A pair changes 3.4 to 6.9 ns after the rising reference edge that begins
its tick, so every launch starts in its own tick, with at least 18 ns of the
tick left for the cable and the global trigger's receiver. The delay is set by
the pin and the clock network alone, not by the placement. The asynchronous
clear on a reference loss is not timed.

RGMII
~~~~~

The budget takes the PHY in the mode that the RTL assumes. It delays RXC
against the receive data by itself (the internal receive delay of RGMII 2.0),
and it adds no delay to TXC, because ``rgmii_io`` already sends TXC 2 ns after
the data. With its internal delay the PHY holds the receive data valid for at
least 1.2 ns before and after each RXC edge (TsetupT and TholdT of the Reduced
Gigabit Media Independent Interface, Version 2.0, Timing Specifics), and the
board takes 0.1 ns of each.

Inside the FPGA, RXC passes its input buffer and the clock network before it
reaches the IDDRX1F, and the data pass only their input buffer, so the clock
arrives 1.45 to 3.55 ns later than the data (0.826 + 1.5 - 0.876 to
0.876 + 3.5 - 0.826).

==================================  =====================  ======================  ===========
Receive, at the FPGA pins           Needed                 Given                   Margin
==================================  =====================  ======================  ===========
data valid before the RXC edge      0.305 - 1.45 = -1.15   1.2 - 0.1 = 1.1         2.25
data valid after the RXC edge       0.197 + 3.55 = 3.75    1.2 - 0.1 = 1.1         -2.65
==================================  =====================  ======================  ===========

Not met. The hold side misses by up to 2.65 ns, and it is met only for a clock
network below 0.85 ns. With the PHY's internal delay off, the data change
within 0.5 ns of each RXC edge (TskewT of the same table), so with an 8 ns
period at 45 % duty cycle (Duty_G) they are stable 0.6 to 3.0 ns after each
edge at the FPGA pins. That setting is met for a clock network of 1.0 to 2.7
ns and missed outside it. Neither setting covers the whole assumed range. A
delay on the five receive inputs in their IOLOGIC, of about the clock
network's delay, would center the window, and the design has none yet.

On the transmit side both clocks come from the local PLL and reach
neighbouring IOLOGIC in bank 1. TXC leaves 2.0 ns after the data, give or take
0.1 (PLL step), 0.2 (clock skew) and 0.034 (spread of the ODDRX1F and buffer
delays), so 1.67 to 2.33 ns, and the next data change follows one half period
(at least 3.9 ns) after the data change.

==================================  =====================  ======================  ===========
Transmit, at the FPGA pins          Needed                 Given                   Margin
==================================  =====================  ======================  ===========
data valid before the TXC edge      1.2 (TsetupT)          1.67                    0.47
data valid after the TXC edge       1.2 (TholdT)           3.9 - 2.33 = 1.57       0.37
==================================  =====================  ======================  ===========

Met, with 0.37 ns to spare at the FPGA pins. At the PHY, after the board's 0.1
ns, 0.57 ns (setup) and 0.47 ns (hold) remain over its 1.0 ns limits (TsetupR
and TholdR). A PHY that adds its own transmit delay would put the TXC edge
near the next data change, so its transmit delay must be off.

Floorplan
---------

Only the pins are fixed by the constraints. The timing runs leave the
logic to nextpnr's placer without regions, and ``make pnr`` applies the copy
regions of the protection document unless ``TMR_REGIONS=0`` (README, known
issue 2).

``flow/pnr/link_regions.py`` (``LINK_REGIONS=1``) keeps each link unit in a
box of logic sites next to its own pins and every other logic and block RAM
cell outside the boxes. On each side it splits the rows of logic sites into
three equal bands, gives them to the three links in the order of their pin
rows, and widens the boxes from the edge inwards until each holds 1.35 times
its link's LUTs, flip-flops and LUT RAM write cells and its two block RAMs.
Cells that the packer ties together (a carry chain with its unnamed end
cells, a flip-flop and the LUT that drives it, a LUT RAM and its write cell)
take the link of their named cells. The link unit is picked by cell name, and
synthesis names some shared logic after a link unit, among it part of the
proc register read multiplexer and of the link status read, which the boxes
then pull across the die. In run 27 (runs/pnr-full.md) the boxes were 14
columns wide and 64 to 70 % full, the remainder 79 % full, and proc fell to
74 to 79 MHz while the link clocks did not reach 120 MHz, so the script is
off by default.

Checking the constraints
------------------------

``scripts/check_lpf.py`` reads the LPF, the pin table, the clock table
(``constraints/clocks.csv``), the bank table (``constraints/banks.csv``) and
the Trellis database, and fails when

* a port is not located exactly once, or has no ``IOBUF`` line or a second one,
* a pin differs from the pin table, or its bank, side or PIO letter differs
  from the database,
* a pin, or the complement of a differential pin, is used twice,
* a bank's VCCIO differs from the bank table, or an I/O type needs another
  VCCIO than its bank,
* a link's four pairs are not in one bank,
* a differential port is on a complement pin, a differential output is not on
  an A/B pair, or the database has no buffer of that type and direction for
  the PIO,
* the reference is not on a PLL input pin or the oscillator or RXC is not on a
  PCLK pin, by the database's function names,
* an ``IOBUF`` setting differs from the pin table,
* a clock of the clock table has no ``FREQUENCY`` line, or one with another
  value or object type, or a ``FREQUENCY`` names something not in the table,
* a section of the LPF is missing or unknown, a statement sits outside its
  section, a line cannot be parsed, or an input file cannot be read.

``tests/constraints/test_check_lpf.py`` runs it on the committed files and on
planted faults: a changed and a missing frequency, a pin moved to another
bank, a missing ``LOCATE``, an output moved to a C/D pair (in the LPF alone and
in both LPF and pin table), a differential port on a complement pin, pins
used twice, the reference off its PLL pin, RXC off its PCLK pin, a changed I/O
type, a missing termination, wrong bank voltages, an unparsed line, a missing
section, an unknown port, and missing or empty input files.
