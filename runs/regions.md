# Copy regions and the annealing refinement

With the copy regions on, nextpnr-ecp5 0.11.1 never got through the
annealing refinement of the whole design (whole-design run record, run 14).
We found the cause in nextpnr's annealing placer, reproduced the stall on a
smaller design and tried three region forms. The form now in
`flow/pnr/tmr_regions.py` places and routes the trial designs and the whole
design with every copy inside its stripe and needs no earlier placement, but
the whole design then misses five of its seven clocks (see Whole design).

## Cause

Both the static and the heap placer end with nextpnr's simulated-annealing
placer in refinement mode (`placer1_refine` in `common/place/placer1.cc`).
Every move picks a random bel of the cell's type in a window of three tiles
around the cell and swaps the cell with whatever sits there. The bel is
drawn in a loop that has no limit and ends only when the bel passes the
region test:

    // SAPlacer::random_bel_for_cell
    while (true) {
        int nx = ctx->rng(2 * dx + 1) + std::max(curr_loc.x - dx, 0);
        int ny = ctx->rng(2 * dy + 1) + std::max(curr_loc.y - dy, 0);
        ...
        if (!cell->testRegion(bel))
            continue;
        ...
        return bel;
    }

The window is clamped to the bounding box of the cell's region, which the
placer takes from the region's bels. Our stripes run across the whole device,
so the box is the whole device and nothing is clamped. The loop still ends as
long as the cell sits inside its region, because its own bel is then in the
window.

A copy leaves its region through the swap itself. `try_swap_position` moves
the occupant of the chosen bel to the mover's old bel, and only the mover was
drawn against its region:

    ctx->bindBel(newBel, cell, STRENGTH_WEAK);
    if (other_cell != nullptr) {
        ctx->bindBel(oldBel, other_cell, STRENGTH_WEAK);

The only constraint term of the move cost, `get_constraints_distance` in
`common/place/place_common.cc`, counts cluster offsets and not regions, so
such a swap is taken whenever it shortens the wires. An unconstrained
flip-flop that swaps with a copy moves the copy up to three columns, into a
gap or a neighbouring stripe. Once further swaps carry it four columns away
from every stripe of its letter, no bel in its window passes the test and its
next move never returns. The hash lookup that perf showed in run 14 is that
test, `Region::bels.count()` inside `CellInfo::testRegion`. In the stalled
trial below, all 5,002 perf samples of five seconds fall in one 8 KB stretch
of code, whose hottest instructions take a hash modulo the table size and
walk the entry chain.

The static placer's strict legaliser does test every cell and every cluster
member against its region (`legalise_placement_strict` in
`common/place/placer_static.cc`), so every copy starts the refinement inside
its stripe. `--parallel-refine`, which only the heap placer offers, swaps
without a region test as well.

Only a flip-flop that moves alone can displace a copy. nextpnr-ecp5 ties a
flip-flop to the LUT that drives its D input (`SD = 1`, counted as "FFs
paired with LUTs" in the log), and the pair moves only through
`try_swap_chain`, which tests every cell it moves. A copy can be pushed out
only when it is unpaired itself, which is the case for about two copies in
three, because synthesis leaves one majority LUT for the three copies of a
bit and only one flip-flop can pair with it. The whole-design
netlist of run 13 has about 21,600 unpaired flip-flops that are not copies
(counted on the netlist, a flip-flop being paired when it is the first one on
a LUT or carry output). The six link units below have 969, which is why they
place with the old regions and the whole design does not.

The sources read are the YosysHQ nextpnr repository at commits 535709a and
24a9ad6, which agree in all these functions. The installed binary is
stripped, so the match with 0.11.1 rests on the behaviour below.

## Trial designs

Both designs are wrappers built only for these runs and synthesized like
`flow/synth.sh` (copies kept, rare controls unmapped). They are placed out of
context with the link clocks at 120 MHz and the proc clock at 90 MHz.

| Design | Content | LUT4 | CCU2C | FF | Copies | Paired copies | Other unpaired FF |
|---|---|---|---|---|---|---|---|
| Link bank | six `link_unit`s wired as in `trigger_top` | 10,255 | 570 | 7,023 | 4,572 | 1,495 | 969 |
| Dense link bank | the same behind a 64-deep plain delay line on each link input bit | 10,261 | 570 | 13,167 | 4,572 | 1,495 | 7,113 |

Both use 14 % of the logic cells, and the copy check passes on both
(1,536 groups, 1,524 flip-flops per copy).

    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed S \
        --json NETLIST --pre-pack clocks.py --pre-place FORM --placer static --threads 1

## Region forms

| Form | Regions | Copies constrained to |
|---|---|---|
| Stripes | the old script: three regions, every logic bel of a letter's stripes | their letter |
| Rectangles | one rectangle per stripe, full height (19 regions) | the stripe of their letter nearest to their place in an unconstrained run of the same design and seed |
| Sites | flip-flop bels only: the copy sites of each letter, and every other flip-flop bel in a fourth region | copies to their letter's sites, every unpaired flip-flop that is not a copy to the fourth region |

In the sites form a flip-flop that moves alone can never reach a copy site,
and a copy can only be swapped with a copy of its own letter, so no move can
take a copy out of its region. Paired flip-flops are left free, since they
move only with their LUT through tested moves, and they may sit on copy sites.
Two layouts of the copy sites were tried: slices A and B of every stripe tile
(`TMR_COPY_SLICES=AB TMR_COPY_ROWS=1`), and whole stripe tiles in every
second row (`TMR_COPY_SLICES=ABCD TMR_COPY_ROWS=2`, now the default).

## Results

The placement time runs from the start of nextpnr to the end of the
refinement, packing included. The machine was shared with other jobs, so
times vary by a third between repeats (the sites form on the link bank, run
twice with the same result, took 207 s and 164 s). Frequencies are the routed
figures of nextpnr in MHz, and "outside" counts the copies that
`scripts/check_regions.py` finds outside their stripes.

On the LFE5U-85F, seed 1:

| Design | Form | Placed (s) | Refinement (s) | Refinement ends | link_clk_left | link_clk_right | proc_clk | Region check |
|---|---|---|---|---|---|---|---|---|
| Link bank | none | 204 | 115 | yes | 163.2 | 163.8 | 165.1 | fail, 3,324 outside |
| Link bank | stripes | 188 | 99 | yes | 151.8 | 145.6 | 168.8 | fail, 7 outside |
| Link bank | rectangles | 180 | 75 | yes | 145.2 | 155.2 | 177.7 | fail, 7 outside |
| Link bank | sites, slices A and B | 207 | 102 | yes | 142.0 | 141.0 | 170.5 | pass |
| Link bank | sites, every second row | 172 | 77 | yes | 141.2 | 143.3 | 170.8 | pass |
| Dense | none | 246 | 126 | yes | 167.1 | 149.6 | 170.4 | fail, 3,370 outside |
| Dense | stripes | | | no, stopped after 819 s, 691 s of it in iteration 1 | | | | |
| Dense | rectangles | 195 | 96 | yes | 146.5 | 136.3 | 168.4 | fail, 15 outside |
| Dense | sites, slices A and B | 243 | 105 | yes | 118.4 | 146.9 | 168.8 | pass |
| Dense | sites, slice A only | 266 | 142 | yes | 88.5 | 136.7 | 157.9 | pass |
| Dense | sites, slices A and B, paired flip-flops kept off the copy sites | 249 | 126 | yes | 125.2 | 150.9 | 164.7 | pass |
| Dense | sites, every second row | 240 | 119 | yes | 139.1 | 130.2 | 163.5 | pass |

The dense design on more seeds:

| Form | Seed | Placed (s) | Refinement (s) | link_clk_left | link_clk_right | proc_clk | Region check |
|---|---|---|---|---|---|---|---|
| none | 2 | 213 | 104 | 165.3 | 157.4 | 160.6 | fail, 3,352 outside |
| sites, slices A and B | 2 | 267 | 148 | 122.8 | 136.9 | 152.7 | pass |
| sites, slices A and B | 3 | 244 | 128 | 140.6 | 142.3 | 175.6 | pass |
| sites, every second row | 2 | 239 | 118 | 135.8 | 132.9 | 177.5 | pass |
| sites, every second row | 3 | 239 | 133 | 139.7 | 143.0 | 165.6 | pass |

To see the forms at a density nearer the whole design's, the dense design
was also placed on the LFE5U-25F (`--25k --package CABGA381`), where it fills
50 % of the logic cells and 54 % of the flip-flops:

| Form | Seed | Placed (s) | Refinement (s) | Refinement ends | link_clk_left | link_clk_right | proc_clk | Region check |
|---|---|---|---|---|---|---|---|---|
| none | 1 | 268 | 139 | yes | 159.0 | 143.7 | 171.6 | fail, 3,346 outside |
| none | 2 | 214 | 127 | yes | 172.4 | 168.0 | 172.4 | fail, 3,340 outside |
| stripes | 1 | | | no, stopped after 795 s, 660 s of it in iteration 1 | | | | |
| sites, slices A and B | 1 | | | no, stopped after 900 s, 805 s of it in strict legalisation | | | | |
| sites, every second row | 1 | 270 | 139 | yes | 122.1 | 134.8 | 176.2 | pass |
| sites, every second row | 2 | 219 | 117 | yes | 134.6 | 133.5 | 167.3 | pass |
| sites, every second row | 3 | 211 | 119 | yes | 130.8 | 140.5 | 166.9 | pass |

With copy sites in slices A and B, the strict legaliser did not finish on the
smaller device, where a copy with the voted reset has to find a tile whose
other flip-flops share its clock and reset. With whole tiles as copy sites
only copies and paired flip-flops meet in a tile, and it finished in under
two minutes on every seed.

The heap placer (`--placer heap`, one thread) on the dense design, seed 1,
LFE5U-85F:

| Form | Placed (s) | Refinement (s) | Refinement ends | link_clk_left | link_clk_right | proc_clk | Region check |
|---|---|---|---|---|---|---|---|
| none | 191 | 126 | yes | 149.7 | 154.8 | 169.4 | fail, 3,339 outside |
| stripes | | | no, stopped after 783 s, nothing logged after iteration 10 at 165 s | | | | |
| sites, every second row | 229 | 99 | yes | 125.1 | 137.8 | 163.6 | pass |

The stripes form stalls on the dense design exactly as on the whole design:

    Info: Running simulated annealing placer for refinement.
    Info:   at iteration #1: temp = 0.000000, timing cost = 1757, wirelen = 85908

and nothing follows for eleven minutes, while the other forms run an
iteration in four to five seconds. On the link bank it finishes, but seven
copies end in a gap column although the legaliser had put all of them in
their stripes. The rectangles never stall, since the window is clamped to
one stripe, yet they leave copies outside too. On the dense design their 15
stray copies lie one to four columns from the nearest stripe of their letter
(11 at one, one at two, two at three, one at four), and the one at four
columns is the case that hangs the stripes form. Only the sites form keeps
every copy in place, on every run.

## Cost of the sites form

No form with regions reaches the unconstrained figures, since the three
copies of a bit now lie in stripes five columns apart. Over three seeds of
the dense design on the LFE5U-85F, the slower link clock reaches 118 to
141 MHz with copy sites in slices A and B and 130 to 140 MHz with whole tiles
in every second row, against 150 and 157 MHz without regions (seeds 1 and 2).
On the LFE5U-25F the row layout gives 122 to 134 MHz against 144 and 168 MHz.
The row layout is the default, because it legalises at the higher density and
its worst seed is better. It stays above the 120 MHz link target on every
trial, by 2 MHz on the worst.

The worst link path of the slice layout on seed 1 runs from a copy of the
receiver state at (48,28) through five LUTs between (56,41) and (71,40) to a
copy of the test state at (53,15), 7.15 ns of its 8.45 ns in routing. The
copy found no site in the stripe beside its logic. In the stripe-b tiles at
x = 65 to 68, rows 39 to 43, most copy sites hold paired flip-flops without a
reset, which the form leaves free, and several tiles hold delay-line
flip-flops of the right link clock. nextpnr puts all eight flip-flops of a
tile on one clock and one set/reset net, so a left-link copy with the voted
reset fits in neither. Keeping the paired flip-flops off the copy sites as
well (those fed by a plain LUT, not by a carry chain) raised that seed from
118.4 to 125.2 MHz, and with slice A alone the sites are half as many and the
left link falls to 88.5 MHz.

The LFE5U-85F holds these sites:

| Region | Slices A and B | Every second row | Link bank demand | Whole design, estimated |
|---|---|---|---|---|
| Copy a | 11,560 | 10,608 | 1,524 | 3,237 |
| Copy b | 10,880 | 9,984 | 1,524 | 3,237 |
| Copy c | 10,880 | 9,984 | 1,524 | 3,237 |
| Other unpaired flip-flops | 50,320 | 53,064 | 969 | about 21,600 |

## Flow

The sites form needs no earlier placement, and `flow/pnr.sh` calls it as
before (`--pre-place flow/pnr/tmr_regions.py` with `TMR_COPIES` set to the
list of `scripts/tmr_copies.py`). `TMR_COPY_SLICES` and `TMR_COPY_ROWS`
choose the copy sites, and `TMR_STRIPE` the stripe width as before.
`scripts/check_regions.py` checks the same stripes. The script stops nextpnr with a message when the copy list is
missing, unreadable or empty, when a letter is not a, b or c, when the three
letters have unequal counts (a group lacks a copy), when a listed copy is not
a flip-flop of the packed design or is packed into a carry chain (a chain's
flip-flops fill every slice it runs through), and when a region has more
flip-flops than sites. `tests/scripts/test_tmr_regions.py` feeds it each of
these.

The rectangles would need an unconstrained placement first, to pick each
copy's stripe, which on the whole design costs another placement of about
20 minutes (run 13: 10 minutes of global placement and legalisation and 601 s
of refinement). Since they also leave copies outside, they were not carried
further.

## Whole design

The sites form was then run on the whole design of commit 5813589 (run 18 of
the whole-design run record), seed 1, static placer, beside the four seeds
without regions. It put 3,225 copies of each letter on 10,608, 9,984 and
9,984 sites and 21,633 lone flip-flops in the fourth region. Legalisation
raised the wirelength from 434,628 to 755,857, the refinement finished in
547 s (the same as without regions), and routing took 2,461 s against 700 to
840 s. The region check passes: every one of the 9,675 copy flip-flops lies
in its stripe. Hold and every clock crossing pass too. The clocks do not:

| Clock | Target | Regions, seed 1 | No regions, seed 1 |
|---|---|---|---|
| link_clk_left | 120 | 99.5 | 125.4 |
| link_clk_right | 120 | 61.7 | 130.4 |
| proc_clk | 90 | 88.3 | 97.8 |
| eth_tx_clk | 125 | 74.8 | 149.7 |
| rgmii_rxc (eth_rx) | 125 | 97.1 | 179.1 |
| tick_clk | 40 | 124.7 | 129.1 |
| osc_clk (ctrl) | 25 | 57.4 | 80.8 |

Holding every lone flip-flop out of the copy rows spreads the logic around
them, which costs most where a unit is small and its registers are few and
triplicated, as in the link units and the MAC. So the regions now place, but
no form tried meets the clocks with them.

## Not tried

Constraining each copy together with the LUT that drives it was not tried.
A paired copy already moves with its LUT, and the majority LUT of an unpaired
copy feeds all three copies, so it can go in no single region. It would also
not keep an unpaired plain flip-flop from displacing a copy.

The heap placer was tried on one seed of one design, and `--parallel-refine`
not at all. nextpnr was not rebuilt, although testing the displaced cell against its
region in `try_swap_position` would remove the cause at its source.
