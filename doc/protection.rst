Protection
==========

The board assumes that any single flip-flop or RAM bit can flip at any time.
Protected state masks every such upset and counts it. Datapath pipeline
registers are not protected, and we keep every one of them frame-local, so an
upset there spoils at most the frame that holds it.

Triplicated registers
---------------------

Every state machine, counter, alignment, tap, mask and configuration register
is a ``tmr_reg``. It holds three copies (``copy_a``, ``copy_b`` and
``copy_c``), each behind its own voter, and each copy reloads the majority of
all three on every cycle unless written. An upset copy is therefore repaired
on the next edge, and the mismatch flag is high for exactly that cycle. Each
domain adds its flags up every cycle in a pipelined population count, so two
upsets in neighbouring cycles or in two registers count as two. Every
register keeps its own flag on the way to the count, and each counter's own
flag is one of its inputs, so an upset in a counter's copies is counted too.
The ctrl flags (watchdog, start sequence, the MAC's register master) have no
counter of their own. The register map registers them and adds them to its
upset counter in the next cycle, and it gathers the low bytes of every other
domain's counts into the same ctrl counters (see the register map design
note).

Synthesis merges the three voters of a bit into one shared majority, so the
netlist holds three flip-flops and one voter per bit (the README's known
issues). ``scripts/tmr_copies.py`` lists the copy flip-flops from their
output nets before placement and fails when a register lacks a copy or when
one carry chain drives several copies, because nextpnr packs such flip-flops
into the chain's slices and the chain could then be placed in no region.

The copy flip-flops carry keep attributes so that synthesis cannot merge
them, and ``scripts/check_tmr.py`` confirms on the netlist that every group
has three distinct flip-flops per bit (its strict mode also asks for three
voters, which fails). At place and route, the pre-place script
``flow/pnr/tmr_regions.py`` keeps copies A, B and C in three
disjoint regions made of interleaved column stripes, four columns wide with
one empty column between stripes, so no two copies of a register share a
column while all three stay within a few tiles of each other.

The library cells carry an ``UPSET_INJECTION`` hook for simulation only,
which flips one bit of one copy, synchronizer stage or RAM word on request.
The proc-core testbench uses it for the 20,000-upset run (runs/upsets.md).

Each domain's reset passes three synchronizers (``tmr_reset_sync``), and the
majority of the three resets every copy and the untriplicated logic alike. An
upset in one synchronizer is outvoted and resets nothing. A link domain's
reset passes two such groups in series (link unit, Resets). The copies of a
register once took one synchronizer each, but nextpnr puts the eight
flip-flops of a logic tile on one set/reset net, so three reset nets per
domain kept the copies of every register out of a shared tile and left one of
them far from its logic (runs/pnr-full.md, run 16).

Configuration registers (``RESETTABLE = 0``) are set only at device
configuration and by host writes. A domain reset never clears them. The
ctrl power-on register is one too, because the ctrl reset comes from it. Its
16 bits fill with ones in the 16 cycles after configuration and then stay
full, so an upset copy is outvoted and repaired without a second power-on
reset. The edge-clock start sequence in ``board_clocking`` follows the
system PLL lock alone, and its state, count and outputs are configuration
registers that start in the hold state.

The start sequence drives the STOP inputs of both ECLKSYNCB and the RST
inputs of both CLKDIVF straight from the voters of its output register. The
three copies of a bit are loaded together with the same value, so the
majority changes at most once per edge, and the repair of an upset copy
leaves it unchanged. The pins therefore see no glitch. The PLL lock reaches
the sequence through a ``tmr_sync``, as it reaches the watchdog.
Synchronizer chains have no mismatch flag, because their chains differ for a
cycle whenever the input changes, so an upset there is outvoted but not
counted.

========================  ==============================================
Unit                      Triplicated state
========================  ==============================================
Link receiver             the shared training and probe state, the
                          active pair's word position, each pair's
                          centre, margin, bit offset and 3-bit alignment
                          field, frame counter, bad-frame run count,
                          fresh-frame count, ring slot records
Finder engines            the 35 control bits of the pass and scan
                          pipeline
Proc sequencer            frame cycle, frame number, alignment, the
                          boundary detector and reload pipeline, the
                          realignment hold count and hold flag
Lanes                     peak, lane-bus and fit step counters, the
                          state of the lane's one shared scrub agent
Decision unit             frame collection state, scrub agent address
Tick unit                 tick phase, frame number, slot phase and lock,
                          output enable, L, accept latency
Readout unit              builder, accept queue, ring write, FIFO
                          pointers, clear and drain state, sender, epoch
MAC                       receive, register master and transmit state,
                          buffer slot flags, addresses, event counter
Register map              access phase, board number, run state,
                          counters, bridge flags, link mask force
Control                   power-on register, watchdog state, qualification
                          and activity counters, scrub divider and pass
                          timer, relock count
Edge-clock start          start state, wait count, the STOP, divider
                          reset and ready outputs
Top                       corrected and uncorrectable RAM word counts of
                          the readout unit (proc), the decision buffer
                          (tick) and the MAC (eth_tx)
========================  ==============================================

Block RAM
---------

Tables and buffers in block RAM carry the project's SECDED code: 29 data and
7 check bits in a 36-bit table word, 16 and 6 in a link ring segment, 64 and
8 in a 72-bit buffer word. Every datapath read is corrected in its own
pipeline stage after a fabric register that follows the block RAM, because
yosys infers DP16KD only without its output register and an instantiated
DP16KD cannot take the generated table images.

Each table has a scrub agent on its second port (in a lane, one agent serves
all seven tables in turn). It reads one word per scrub
step, writes back the corrected word when it finds a single error, counts
that write-back once, and flags a word with two errors. It skips a
write-back when the datapath port addresses the same word in that cycle and
retries on the next cycle. The control unit issues a scrub step every four
ctrl cycles (160 ns), and the largest table has 1,024 words, so a full pass
takes about 164 us against the 10 ms limit. A pass watchdog in ctrl flags
any pass that takes longer than 10 ms.

Buffers (the link rings, the decision buffer) are read once per word at a
designated read, where a correction is counted. An upset in a buffer word
that is overwritten unread is neither corrected nor counted.

One frame at most
-----------------

Every datapath register belongs to one frame. The frame register and its
lane copies are rewritten for every frame, the engines' occupancy, counts and
snapshots are cleared at every pass, the lanes' association and fit registers
hold one seed each, and the decision unit's byte is cleared when its frame's
delivery window opens. Control never comes from a datapath register. The
frame schedule, the ring slot selection and every enable come from
triplicated counters, so an upset in a datapath register can change the
values of the frame that holds it, but never when or where a later frame is
written or read.

Not yet protected
-----------------

The retained logic of the PLL domains is not yet switched to the local
oscillator during a reference loss, so correction stops while the reference
is off. This is listed in the README's known issues.
