# Spy and playback unit out of context

The spy unit (`rtl/spy/spy_unit.sv`, doc/spy.rst) was synthesized and placed
and routed alone on the LFE5U-85F-8BG756, speed grade 8, with the static
placer, against 120 MHz (the proc clock closed alone a third faster):

    flow/ooc/ooc.sh -t spy_unit -f flow/ooc/spy_unit.f -o build/h-spy/ooc -s "1 2 3" \
        -x --speed -x 8 -x --placer -x static

## Run 1: first build

| Figure | Value |
|---|---|
| LUT4 (ooc.sh, copies merged) | 7,134, plus 141 CCU2C |
| LUT4 with the copies kept as flow/synth.sh keeps them | 7,479 |
| Flip-flops | 4,422 (4,683 with the copies kept) |
| DP16KD | 16 |
| Seed 1, 2, 3 | 104.5, 99.7, 103.8 MHz |

The unit misses 120 MHz by 13 to 17 %. The worst path (9.6 to 10 ns, nine
LUT levels, 7.8 ns of routing) runs from the voted port plan into the port A
address of a `ram_secded`, through its comparison with the scrub agent's
address, to the port B enable. The next runs from the host's access decision
into the next cycle's port plan. Closing it needs the address comparison of
`ram_secded` registered (a library change that every table would take) or a
port plan decided a cycle earlier. Neither was tried.

The unit needs 7,134 to 8,876 LUT4 depending on how the copies are kept,
against 4,450 estimated in doc/spy.rst and 1,200 in the requirements' table.
With the copy hierarchy kept, 4,464 are the datapath, 1,962 the copies and
their voters, 1,404 the SECDED decoders and 480 the encoders. The decoders
match the estimate. The rest comes from about 60 more triplicated bits than
estimated (port plans, the host's free-cycle and state bits), write words
registered a cycle ahead of their encoders, two playback register sets in the
track stage, and the host's word select and merge.

The unit is not part of the whole design yet, so its figures are not in the
whole-design runs. The ports are not timed out of context, as for the other
units.
