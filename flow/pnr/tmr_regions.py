# nextpnr-ecp5 pre-place script: copies A, B and C of every triplicated register in their own column stripes
import collections
import json
import os

STRIPE = int(os.environ.get("TMR_STRIPE", "4"))
COPY_SLICES = os.environ.get("TMR_COPY_SLICES", "ABCD")
COPY_ROWS = int(os.environ.get("TMR_COPY_ROWS", "2"))
LETTERS = "abc"
REST = "tmr_rest"


class RegionError(RuntimeError):
    pass


def stripe_of(x, stripe=STRIPE):
    index, within = divmod(x % (3 * (stripe + 1)), stripe + 1)
    return None if within == stripe else LETTERS[index]


def region_of_site(bel, x, y, stripe=STRIPE, slices=COPY_SLICES, rows=COPY_ROWS):
    site = bel.rsplit("/", 1)[-1]
    letter = stripe_of(x, stripe)
    if letter and y % rows == 0 and site.startswith("SLICE") and site[5:6] in slices:
        return "tmr_" + letter
    return REST


def load_copies(path):
    if not path:
        raise RegionError("tmr_regions: TMR_COPIES names no copy list")
    try:
        with open(path) as handle:
            copies = json.load(handle)
    except (OSError, ValueError) as error:
        raise RegionError("tmr_regions: cannot read copy list %s: %s" % (path, error))
    if not isinstance(copies, dict) or not copies:
        raise RegionError("tmr_regions: copy list %s is empty" % path)
    wrong = sorted(name for name, letter in copies.items() if letter not in LETTERS)
    if wrong:
        raise RegionError("tmr_regions: %d copies have no letter a, b or c, first %s" % (len(wrong), wrong[0]))

    # A group that lost a copy leaves the three counts unequal.
    counts = collections.Counter(copies.values())
    if len({counts[letter] for letter in LETTERS}) != 1:
        raise RegionError("tmr_regions: copy counts differ (a=%d b=%d c=%d), a group lacks a copy"
                          % (counts["a"], counts["b"], counts["c"]))
    return copies


def plan(sites, flip_flops, copies, stripe=STRIPE, slices=COPY_SLICES, rows=COPY_ROWS):
    """Region of every flip-flop site and of every constrained flip-flop.

    sites: (bel name, x, y) of every TRELLIS_FF bel. flip_flops: (cell name,
    paired) of every TRELLIS_FF cell, paired when the packer tied it to the
    LUT that drives it.
    """
    regions = collections.defaultdict(list)
    for bel, x, y in sites:
        regions[region_of_site(bel, x, y, stripe, slices, rows)].append(bel)
    if any(not regions["tmr_" + letter] for letter in LETTERS):
        raise RegionError("tmr_regions: slices %r give no copy sites" % slices)

    # nextpnr's annealing swaps two flip-flops without testing the displaced
    # one against its region, so every flip-flop that can move alone is kept
    # off the copy sites. Paired flip-flops move only with their LUT, and those
    # moves are tested.
    constraints = {}
    for name, paired in flip_flops:
        if name in copies:
            constraints[name] = "tmr_" + copies[name]
        elif not paired:
            constraints[name] = REST
    missing = sorted(set(copies) - set(constraints))
    if missing:
        raise RegionError("tmr_regions: %d listed copies are not flip-flops of the design, first %s"
                          % (len(missing), missing[0]))

    demand = collections.Counter(constraints.values())
    for region, cells in sorted(demand.items()):
        if cells > len(regions[region]):
            raise RegionError("tmr_regions: %d flip-flops for the %d sites of %s"
                              % (cells, len(regions[region]), region))
    return regions, constraints


def mode_of(cell):
    return cell.params["MODE"].strip() if "MODE" in cell.params else "LOGIC"


def apply(ctx, copies):
    sites = []
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "TRELLIS_FF":
            location = ctx.getBelLocation(bel)
            sites.append((str(bel), location.x, location.y))
    flip_flops = []
    carried = []
    for name, cell in ctx.cells:
        if cell.type == "TRELLIS_FF":
            paired = "SD" in cell.params and cell.params["SD"].strip() == "1"
            flip_flops.append((name, paired))
            if paired and name in copies and mode_of(cell.ports["DI"].net.driver.cell) == "CCU2":
                carried.append(name)
        elif name in copies:
            raise RegionError("tmr_regions: copy %s is a %s after packing" % (name, cell.type))

    # A chain's flip-flops sit in every slice it runs through, not only on the copy sites.
    if carried:
        raise RegionError("tmr_regions: %d copies are packed into carry chains, first %s"
                          % (len(carried), carried[0]))

    regions, constraints = plan(sites, flip_flops, copies)

    # an empty rectangle makes a region that holds only the bels added to it
    for region, bels in sorted(regions.items()):
        ctx.createRectangularRegion(region, 0, 0, -1, -1)
        for bel in bels:
            ctx.addBelToRegion(region, bel)
    for name, region in constraints.items():
        ctx.constrainCellToRegion(name, region)

    demand = collections.Counter(constraints.values())
    paired = sum(1 for name, tied in flip_flops if tied and name in copies)
    print("tmr_regions: stripe %d, copy sites in slices %s of one row in %d, %d of %d copies paired with their LUT"
          % (STRIPE, COPY_SLICES, COPY_ROWS, paired, len(copies)))
    for region in ["tmr_" + letter for letter in LETTERS] + [REST]:
        print("tmr_regions: %s %d flip-flops on %d sites" % (region, demand[region], len(regions[region])))


if "ctx" in globals():
    apply(ctx, load_copies(os.environ.get("TMR_COPIES")))
