# nextpnr-ecp5 pre-place script: keep copies A, B and C of every triplicated
# register in three disjoint regions.
#
# The regions are interleaved column stripes, each STRIPE columns wide with one
# empty column between neighbours, so the copies of any one register are never
# more than a few tiles apart while no two copies share a column. The copy
# flip-flops are listed in TMR_COPIES by scripts/tmr_copies.py, which also
# checks that every register has all three. Only flip-flops are constrained,
# because synthesis merges the three voters of a bit into one majority.
import json
import os

STRIPE = int(os.environ.get("TMR_STRIPE", "4"))
PERIOD = 3 * (STRIPE + 1)
LOGIC_BELS = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")


def stripe_of(x):
    offset = x % PERIOD
    index, within = divmod(offset, STRIPE + 1)
    return None if within == STRIPE else "abc"[index]


with open(os.environ["TMR_COPIES"]) as handle:
    copies = json.load(handle)

first = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) not in LOGIC_BELS:
        continue
    loc = ctx.getBelLocation(bel)
    copy = stripe_of(loc.x)
    if copy is None:
        continue
    region = "tmr_" + copy
    if copy not in first:
        ctx.createRectangularRegion(region, loc.x, loc.y, loc.x, loc.y)
        first[copy] = True
    ctx.addBelToRegion(region, bel)

if len(first) != 3:
    raise RuntimeError("tmr_regions: could not build three regions")

counts = {"a": 0, "b": 0, "c": 0}
for name, cell in ctx.cells:
    if name not in copies:
        continue
    if cell.type != "TRELLIS_FF":
        raise RuntimeError("tmr_regions: copy %s is a %s after packing" % (name, cell.type))
    ctx.constrainCellToRegion(name, "tmr_" + copies[name])
    counts[copies[name]] += 1

print("tmr_regions: stripe %d, copy flip-flops a=%d b=%d c=%d"
      % (STRIPE, counts["a"], counts["b"], counts["c"]))
if sum(counts.values()) != len(copies):
    raise RuntimeError("tmr_regions: %d listed copies are not in the design"
                       % (len(copies) - sum(counts.values())))
