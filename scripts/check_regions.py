#!/usr/bin/env python3
"""Check on a placed or routed design that every copy flip-flop sits in its own copy's region.

The regions are the column stripes of flow/pnr/tmr_regions.py: STRIPE columns
for copy a, one empty column, STRIPE for b, one empty, STRIPE for c, one
empty, repeated across the device. The copy of each flip-flop comes from the
list that scripts/tmr_copies.py writes for the same netlist.
"""
import argparse
import collections
import json
import os
import re
import sys

BEL = re.compile(r"^X(?P<x>\d+)/Y(?P<y>\d+)/")


def stripe_of(x, stripe):
    index, within = divmod(x % (3 * (stripe + 1)), stripe + 1)
    return None if within == stripe else "abc"[index]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="JSON netlist written by nextpnr-ecp5 --write")
    parser.add_argument("copies", help="copy list written by scripts/tmr_copies.py")
    parser.add_argument("--stripe", type=int, default=int(os.environ.get("TMR_STRIPE", "4")))
    args = parser.parse_args()

    with open(args.copies) as handle:
        copies = json.load(handle)
    with open(args.routed) as handle:
        modules = json.load(handle)["modules"]
    if not copies:
        sys.exit("check_regions: the copy list is empty")
    if len(modules) != 1:
        sys.exit("check_regions: expected one module in %s, found %d" % (args.routed, len(modules)))
    cells = next(iter(modules.values()))["cells"]

    placed = collections.Counter()
    wrong = []
    for name, letter in sorted(copies.items()):
        cell = cells.get(name)
        if cell is None:
            sys.exit("check_regions: copy flip-flop %s is not in %s" % (name, args.routed))
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = BEL.match(bel)
        if not match:
            sys.exit("check_regions: copy flip-flop %s has no placement (%r)" % (name, bel))
        region = stripe_of(int(match.group("x")), args.stripe)
        if region == letter:
            placed[letter] += 1
        else:
            wrong.append((name, letter, region, bel))

    print("check_regions: stripe %d, copy flip-flops in their regions a=%d b=%d c=%d"
          % (args.stripe, placed["a"], placed["b"], placed["c"]))
    for name, letter, region, bel in wrong[:20]:
        print("check_regions: %s of copy %s at %s, region %s" % (name, letter, bel, region or "gap"))
    if wrong:
        print("check_regions: FAIL: %d of %d copy flip-flops outside their regions" % (len(wrong), len(copies)))
        sys.exit(1)
    print("check_regions: PASS")


if __name__ == "__main__":
    main()
