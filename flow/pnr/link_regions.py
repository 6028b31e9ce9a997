# nextpnr-ecp5 pre-place script: each link unit's logic in a box next to its own pins
import collections
import os
import re

LINKS = 6
PAIRS = 4
MARGIN = float(os.environ.get("LINK_REGION_MARGIN", "1.35"))
TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")
REST = "link_rest"
UNIT = re.compile(r"g_link\[(\d)\]\.link_unit\.")
PIN = re.compile(r"link_rx\[(\d+)\]\$")
SITE = re.compile(r"X(\d+)/Y(\d+)/")


class RegionError(RuntimeError):
    pass


class Chains:
    """Union-find over cell names."""

    def __init__(self):
        self.parent = {}

    def find(self, name):
        self.parent.setdefault(name, name)
        while self.parent[name] != name:
            self.parent[name] = self.parent[self.parent[name]]
            name = self.parent[name]
        return name

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def port_net(cell, port):
    try:
        return cell.ports[port].net
    except (KeyError, IndexError):
        return None


def bands(links, low, high):
    """Rows [first, last] of each link of one side, equal bands in the order of their pins."""
    order = sorted(links, key=lambda link: links[link])
    if not order:
        return {}
    height = (high - low + 1) / len(order)
    return {link: (low + round(index * height), low + round((index + 1) * height) - 1)
            for index, link in enumerate(order)}


def plan(sites, pins, demand, margin=None):
    """Box of every link and the region of every site.

    sites: (bel, type, x, y) of every logic and block RAM bel. pins: mean pin
    row and column of each link. demand: cells of each type for each link.
    """
    margin = MARGIN if margin is None else margin
    columns = sorted({x for _, kind, x, _ in sites if kind == "TRELLIS_COMB"})
    rows = sorted({y for _, kind, _, y in sites if kind == "TRELLIS_COMB"})
    if not columns or not rows:
        raise RegionError("link_regions: the device has no logic sites")
    middle = (columns[0] + columns[-1]) / 2
    sides = {"left": {}, "right": {}}
    for link, (row, column) in pins.items():
        sides["left" if column < middle else "right"][link] = row

    rows_of = {}
    for side, links in sides.items():
        rows_of.update(bands(links, rows[0], rows[-1]))

    # the narrowest width that gives every link its margin
    for width in range(1, len(columns) // 2 + 1):
        boxes = {}
        for link, (first, last) in rows_of.items():
            left = pins[link][1] < middle
            span = columns[:width] if left else columns[-width:]
            boxes[link] = (span[0], first, span[-1], last)
        capacity = collections.defaultdict(collections.Counter)
        for bel, kind, x, y in sites:
            for link, (x0, y0, x1, y1) in boxes.items():
                if x0 <= x <= x1 and y0 <= y <= y1:
                    capacity[link][kind] += 1
        # block RAMs lie in rows of their own and are placed one to a site
        if all(capacity[link][kind] >= (count if kind == "DP16KD" else margin * count)
               for link, needed in demand.items() for kind, count in needed.items()):
            break
    else:
        raise RegionError("link_regions: no box width gives every link %.1f times its cells" % margin)

    regions = collections.defaultdict(list)
    for bel, kind, x, y in sites:
        region = REST
        for link, (x0, y0, x1, y1) in boxes.items():
            if x0 <= x <= x1 and y0 <= y <= y1:
                region = "link_%d" % link
        regions[region].append(bel)
    return boxes, capacity, regions


def apply(ctx):
    sites = []
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind in TYPES:
            location = ctx.getBelLocation(bel)
            sites.append((str(bel), kind, location.x, location.y))

    # the pins' input registers, placed by the LPF
    places = collections.defaultdict(list)
    for name, cell in ctx.cells:
        match = PIN.match(name)
        site = SITE.match(cell.attrs["BEL"]) if match and "BEL" in cell.attrs else None
        if site:
            places[int(match.group(1)) // PAIRS].append((int(site.group(2)), int(site.group(1))))
    pins = {}
    for link in range(LINKS):
        if len(places[link]) < PAIRS:
            raise RegionError("link_regions: %d placed cells for the pins of link %d"
                              % (len(places[link]), link))
        pins[link] = (sum(y for y, _ in places[link]) / len(places[link]),
                      sum(x for _, x in places[link]) / len(places[link]))

    # Cells that the packer ties together are placed together: carry chains,
    # with unnamed cells at their ends, flip-flops paired with the LUT that
    # drives them, and LUT RAMs with their write cells. Every cell of such a
    # group takes the link of its named cells.
    chains = Chains()
    for name, cell in ctx.cells:
        if cell.type == "TRELLIS_COMB":
            for port in ("FCI", "FCO"):
                net = port_net(cell, port)
                if net is None:
                    continue
                if net.driver.cell is not None:
                    chains.join(name, net.driver.cell.name)
                for user in net.users:
                    chains.join(name, user.cell.name)
        elif cell.type == "TRELLIS_FF" and "SD" in cell.params and cell.params["SD"].strip() == "1":
            net = port_net(cell, "DI")
            if net is not None and net.driver.cell is not None:
                chains.join(name, net.driver.cell.name)
        elif cell.type == "TRELLIS_RAMW":
            for port in ("WDO0", "WDO1", "WDO2", "WDO3", "WADO0", "WADO1", "WADO2", "WADO3"):
                net = port_net(cell, port)
                if net is None:
                    continue
                for user in net.users:
                    if user.cell.type == "TRELLIS_COMB":
                        chains.join(name, user.cell.name)
    chain_link = {}
    for name in chains.parent:
        match = UNIT.match(name)
        if match:
            root = chains.find(name)
            if chain_link.setdefault(root, int(match.group(1))) != int(match.group(1)):
                raise RegionError("link_regions: carry chain of %s spans two links" % name)

    # Every cell of these types is constrained, the link units to their boxes
    # and the rest to the remainder, because nextpnr's annealing swaps two cells
    # without testing the displaced one against its region.
    constraints = {}
    demand = collections.defaultdict(collections.Counter)
    for name, cell in ctx.cells:
        if cell.type not in TYPES:
            continue
        match = UNIT.match(name)
        link = int(match.group(1)) if match else chain_link.get(chains.find(name)) if name in chains.parent else None
        if link is not None:
            constraints[name] = "link_%d" % link
            demand[link][cell.type] += 1
        else:
            constraints[name] = REST
    if sorted(demand) != list(range(LINKS)):
        raise RegionError("link_regions: cells found for links %s only" % sorted(demand))

    boxes, capacity, regions = plan(sites, pins, demand)
    rest = collections.Counter(ctx.cells[name].type for name, region in constraints.items() if region == REST)
    outside = set(regions[REST])
    rest_capacity = collections.Counter(kind for bel, kind, _, _ in sites if bel in outside)
    for kind, count in rest.items():
        if count > rest_capacity[kind]:
            raise RegionError("link_regions: %d %s cells for %d sites outside the boxes"
                              % (count, kind, rest_capacity[kind]))

    for region, bels in sorted(regions.items()):
        ctx.createRectangularRegion(region, 0, 0, -1, -1)
        for bel in bels:
            ctx.addBelToRegion(region, bel)
    for name, region in constraints.items():
        ctx.constrainCellToRegion(name, region)

    for link in range(LINKS):
        x0, y0, x1, y1 = boxes[link]
        print("link_regions: link %d pins at row %.0f, box x %d to %d, y %d to %d, %s"
              % (link, pins[link][0], x0, x1, y0, y1,
                 ", ".join("%s %d of %d" % (kind, demand[link][kind], capacity[link][kind])
                           for kind in TYPES if demand[link][kind])))
    print("link_regions: rest %s" % ", ".join("%s %d of %d" % (kind, rest[kind], rest_capacity[kind])
                                              for kind in TYPES if rest[kind]))


if "ctx" in globals():
    apply(ctx)
