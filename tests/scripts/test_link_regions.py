"""Link box pre-place script: bands by pin row, narrowest width, disjoint regions, refused designs."""
import importlib.util
import types
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "flow" / "pnr" / "link_regions.py"


def load_script():
    spec = importlib.util.spec_from_file_location("link_regions", SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


regions = load_script()

# Logic columns 1 to 20 and rows 0 to 11, one site of each kind per tile, so a
# band of four rows gives a box of width w exactly 4w sites of each kind.
COLUMNS = range(1, 21)
ROWS = range(0, 12)
LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")

# Pins of links 0 to 2 left of column 1, of links 3 to 5 right of column 20,
# with the link numbers out of row order on both sides.
PINS = {0: (9.0, 0), 1: (1.0, 0), 2: (5.0, 0), 3: (2.0, 21), 4: (10.0, 21), 5: (6.0, 21)}
BANDS = {1: (0, 3), 2: (4, 7), 0: (8, 11), 3: (0, 3), 5: (4, 7), 4: (8, 11)}
LEFT = (0, 1, 2)


def grid(kinds=LOGIC, block_rams=()):
    sites = [(f"X{x}/Y{y}/{kind}", kind, x, y) for x in COLUMNS for y in ROWS for kind in kinds]
    sites += [(f"X{x}/Y{y}/DP16KD", "DP16KD", x, y) for x, y in block_rams]
    return sites


def demand(**counts):
    return {link: dict(counts) for link in PINS}


def span(link, width):
    """Columns of a box of the given width on the side of the link's pins."""
    return (1, width) if link in LEFT else (21 - width, 20)


def boxes_of(width):
    return {link: (span(link, width)[0], BANDS[link][0], span(link, width)[1], BANDS[link][1]) for link in PINS}


def inside(sites, box, kind):
    x0, y0, x1, y1 = box
    return sum(1 for _, other, x, y in sites if other == kind and x0 <= x <= x1 and y0 <= y <= y1)


# bands
def test_bands_follow_pin_rows():
    assert regions.bands({0: 30.0, 1: 5.0, 2: 17.0}, 0, 11) == {1: (0, 3), 2: (4, 7), 0: (8, 11)}
    assert regions.bands({4: 2.0, 5: 1.5}, 10, 19) == {5: (10, 14), 4: (15, 19)}


def test_bands_split_rows_evenly():
    result = regions.bands({0: 1.0, 1: 2.0, 2: 3.0}, 3, 12)
    rows = sorted(row for first, last in result.values() for row in range(first, last + 1))
    assert rows == list(range(3, 13))
    assert sorted(last - first + 1 for first, last in result.values()) == [3, 3, 4]


# boxes
def test_boxes_sit_beside_own_pins():
    boxes, _, _ = regions.plan(grid(), PINS, demand(TRELLIS_COMB=8), margin=1.8)
    assert boxes == boxes_of(4)


def test_side_follows_mean_column_against_middle():
    # the middle of columns 1 to 20 is 10.5
    pins = dict(PINS)
    pins[1] = (1.0, 10.0)
    pins[3] = (2.0, 11.0)
    boxes, _, _ = regions.plan(grid(), pins, demand(TRELLIS_COMB=8), margin=1.8)
    assert boxes[1] == (1, 0, 4, 3)
    assert boxes[3] == (17, 0, 20, 3)


def test_bands_split_each_side_by_own_links():
    # link 3 moves to the left, so four bands of three rows there and two of six on the right
    pins = dict(PINS)
    pins[3] = (2.0, 10.0)
    boxes, _, _ = regions.plan(grid(), pins, demand(TRELLIS_COMB=4), margin=1.8)
    assert boxes == {1: (1, 0, 3, 2), 3: (1, 3, 3, 5), 2: (1, 6, 3, 8), 0: (1, 9, 3, 11),
                     5: (18, 0, 20, 5), 4: (18, 6, 20, 11)}


# width
def test_narrowest_width_meeting_margin():
    boxes, capacity, _ = regions.plan(grid(), PINS, demand(TRELLIS_COMB=10), margin=1.8)
    assert boxes == boxes_of(5)
    assert all(capacity[link]["TRELLIS_COMB"] == 20 for link in PINS)
    assert all(inside(grid(), box, "TRELLIS_COMB") < 1.8 * 10 for box in boxes_of(4).values())


def test_width_four_taken_when_it_suffices():
    boxes, capacity, _ = regions.plan(grid(), PINS, demand(TRELLIS_COMB=8), margin=1.8)
    assert boxes == boxes_of(4)
    assert capacity[0]["TRELLIS_COMB"] == 16


def test_margin_sets_width():
    assert regions.plan(grid(), PINS, demand(TRELLIS_COMB=18), margin=1.0)[0] == boxes_of(5)
    assert regions.plan(grid(), PINS, demand(TRELLIS_COMB=18), margin=1.8)[0] == boxes_of(9)


@pytest.mark.parametrize("kind", LOGIC)
def test_every_logic_type_has_margin(kind):
    counts = {other: 1 for other in LOGIC}
    counts[kind] = 12
    boxes, _, _ = regions.plan(grid(), PINS, demand(**counts), margin=1.8)
    assert boxes == boxes_of(6)
    assert all(inside(grid(), box, kind) < 1.8 * 12 for box in boxes_of(5).values())


def test_one_block_ram_site_per_cell():
    block_rams = [(x, y) for x in (3, 7, 14, 18) for y in (0, 4, 8)]
    sites = grid(block_rams=block_rams)
    assert regions.plan(sites, PINS, demand(TRELLIS_COMB=1, DP16KD=1), margin=1.8)[0] == boxes_of(3)
    assert regions.plan(sites, PINS, demand(TRELLIS_COMB=1, DP16KD=2), margin=1.8)[0] == boxes_of(7)


def test_no_width_fits_fails():
    with pytest.raises(regions.RegionError, match="no box width gives every link 1.8 times its cells"):
        regions.plan(grid(), PINS, demand(TRELLIS_COMB=30), margin=1.8)
    block_rams = [(3, 0), (3, 4), (3, 8), (18, 0), (18, 4), (18, 8)]
    with pytest.raises(regions.RegionError, match="no box width"):
        regions.plan(grid(block_rams=block_rams), PINS, demand(TRELLIS_COMB=1, DP16KD=2), margin=1.8)


def test_no_logic_sites_fails():
    with pytest.raises(regions.RegionError, match="no logic sites"):
        regions.plan(grid(kinds=("TRELLIS_FF",)), PINS, demand(TRELLIS_FF=1), margin=1.8)


def test_margin_default_and_override(monkeypatch):
    monkeypatch.delenv("LINK_REGION_MARGIN", raising=False)
    assert load_script().MARGIN == 1.35
    monkeypatch.setenv("LINK_REGION_MARGIN", "2.5")
    assert load_script().MARGIN == 2.5


# regions
def test_every_site_in_exactly_one_region():
    sites = grid(block_rams=[(3, 0), (18, 4), (10, 8)])
    boxes, _, result = regions.plan(sites, PINS, demand(TRELLIS_COMB=10, TRELLIS_FF=3), margin=1.8)
    assert sorted(result) == ["link_%d" % link for link in range(6)] + ["link_rest"]
    bels = [bel for region in result.values() for bel in region]
    assert sorted(bels) == sorted(bel for bel, _, _, _ in sites)
    for bel, _, x, y in sites:
        inside = [link for link, (x0, y0, x1, y1) in boxes.items() if x0 <= x <= x1 and y0 <= y <= y1]
        assert len(inside) <= 1
        assert bel in result["link_%d" % inside[0] if inside else "link_rest"]
    assert len(result["link_1"]) == 5 * 4 * 3 + 1
    assert len(result["link_rest"]) == 20 * 12 * 3 + 3 - 6 * 5 * 4 * 3 - 2


# apply
class CellMap(dict):
    """Iterates as (name, cell) pairs like nextpnr's cell map."""

    def __iter__(self):
        return iter(list(self.items()))


class FakeContext:
    """The few calls of the nextpnr Python API the script makes."""

    def __init__(self, sites, cells):
        self.sites = {bel: (kind, x, y) for bel, kind, x, y in sites}
        self.cells = CellMap((name, types.SimpleNamespace(type=kind, attrs=attrs, ports={}, params={})) for name, kind, attrs in cells)
        self.regions = {}
        self.constraints = {}

    def getBels(self):
        return list(self.sites) + ["X0/Y3/PIOA"]

    def getBelType(self, bel):
        return self.sites[bel][0] if bel in self.sites else "TRELLIS_IO"

    def getBelLocation(self, bel):
        _, x, y = self.sites[bel]
        return types.SimpleNamespace(x=x, y=y)

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        assert x0 > x1 and name not in self.regions
        self.regions[name] = []

    def addBelToRegion(self, name, bel):
        self.regions[name].append(bel)

    def constrainCellToRegion(self, cell, name):
        assert name in self.regions
        self.constraints[cell] = name


@pytest.fixture(autouse=True)
def apply_margin(monkeypatch):
    # the designs below are sized for a margin of 1.8
    monkeypatch.setattr(regions, "MARGIN", 1.8)


def design(rest=50, links=range(6), unplaced=()):
    """Ten LUTs and ten flip-flops per link unit, the rest elsewhere, four placed pins per link."""
    cells = []
    for link in links:
        cells += [(f"g_link[{link}].link_unit.lut{index}", "TRELLIS_COMB", {}) for index in range(10)]
        cells += [(f"g_link[{link}].link_unit.ff{index}", "TRELLIS_FF", {}) for index in range(10)]
    cells += [(f"decision.lut{index}", "TRELLIS_COMB", {}) for index in range(rest)]
    cells += [(f"decision.ff{index}", "TRELLIS_FF", {}) for index in range(rest)]
    cells.append(("pll", "EHXPLLL", {}))
    for pin in range(24):
        row, column = PINS[pin // 4]
        place = {} if pin in unplaced else {"BEL": f"X{column}/Y{int(row) + pin % 2}/PIOA"}
        cells.append((f"link_rx[{pin}]$tr_io", "TRELLIS_IO", place))
    return cells


def test_design_gets_disjoint_regions(capsys):
    sites = grid(kinds=("TRELLIS_COMB", "TRELLIS_FF"))
    context = FakeContext(sites, design())
    regions.apply(context)

    assert sorted(context.regions) == ["link_%d" % link for link in range(6)] + ["link_rest"]
    bels = [bel for region in context.regions.values() for bel in region]
    assert sorted(bels) == sorted(bel for bel, _, _, _ in sites)
    assert sorted(context.regions["link_1"]) == sorted(
        f"X{x}/Y{y}/{kind}" for x in range(1, 6) for y in range(0, 4) for kind in ("TRELLIS_COMB", "TRELLIS_FF"))
    assert sorted(context.regions["link_4"]) == sorted(
        f"X{x}/Y{y}/{kind}" for x in range(16, 21) for y in range(8, 12) for kind in ("TRELLIS_COMB", "TRELLIS_FF"))

    assert context.constraints["g_link[4].link_unit.ff3"] == "link_4"
    assert context.constraints["g_link[0].link_unit.lut9"] == "link_0"
    assert context.constraints["decision.lut0"] == "link_rest"
    assert sum(region == "link_rest" for region in context.constraints.values()) == 100
    assert len(context.constraints) == 6 * 20 + 100
    assert "pll" not in context.constraints and "link_rx[0]$tr_io" not in context.constraints
    assert "link 1 pins at row 2, box x 1 to 5, y 0 to 3" in capsys.readouterr().out


def test_run_by_nextpnr():
    context = FakeContext(grid(kinds=("TRELLIS_COMB", "TRELLIS_FF")), design())
    exec(compile(SCRIPT.read_text(), str(SCRIPT), "exec"), {"ctx": context})
    assert len(context.constraints) == 6 * 20 + 100


def test_link_with_three_placed_pins_fails():
    context = FakeContext(grid(kinds=("TRELLIS_COMB", "TRELLIS_FF")), design(unplaced=(13,)))
    with pytest.raises(regions.RegionError, match="3 placed cells for the pins of link 3"):
        regions.apply(context)
    assert context.constraints == {}


def test_link_without_cells_fails():
    context = FakeContext(grid(kinds=("TRELLIS_COMB", "TRELLIS_FF")), design(links=(0, 1, 3, 4, 5)))
    with pytest.raises(regions.RegionError, match=r"cells found for links \[0, 1, 3, 4, 5\] only"):
        regions.apply(context)
    assert context.constraints == {}


def test_rest_filling_outside_sites_passes():
    # 240 sites of each kind, 120 of them in the six boxes of width 5
    context = FakeContext(grid(kinds=("TRELLIS_COMB", "TRELLIS_FF")), design(rest=120))
    regions.apply(context)
    assert len(context.regions["link_rest"]) == 240


def test_rest_beyond_outside_sites_fails():
    context = FakeContext(grid(kinds=("TRELLIS_COMB", "TRELLIS_FF")), design(rest=121))
    with pytest.raises(regions.RegionError, match="121 TRELLIS_COMB cells for 120 sites outside the boxes"):
        regions.apply(context)
    assert context.constraints == {}


def test_narrowest_width_may_be_one_column():
    boxes, _, _ = regions.plan(grid(), PINS, demand(TRELLIS_COMB=1), margin=1.8)
    assert boxes == boxes_of(1)


def test_links_on_one_side_only():
    pins = {link: (row, 0) for link, (row, _) in PINS.items()}
    boxes, _, _ = regions.plan(grid(), pins, demand(TRELLIS_COMB=1), margin=1.8)
    assert sorted(boxes) == sorted(PINS)
    assert all(box[0] == 1 for box in boxes.values())


def test_chain_cells_follow_their_link():
    # an unnamed cell that feeds the carry chain of link 4 goes with link 4
    context = FakeContext(grid(kinds=("TRELLIS_COMB", "TRELLIS_FF")), design())
    feed = types.SimpleNamespace(type="TRELLIS_COMB", attrs={}, ports={})
    named = context.cells["g_link[4].link_unit.lut0"]
    carry = types.SimpleNamespace(name="carry", driver=types.SimpleNamespace(cell=None), users=[])
    feed_ref = types.SimpleNamespace(cell=types.SimpleNamespace(name="$nextpnr_CCU2C_1$CCU2_COMB0"), port="FCO")
    carry.driver = feed_ref
    carry.users = [types.SimpleNamespace(cell=types.SimpleNamespace(name="g_link[4].link_unit.lut0"), port="FCI")]
    feed.ports = {"FCO": types.SimpleNamespace(net=carry)}
    named.ports = {"FCI": types.SimpleNamespace(net=carry)}
    context.cells["$nextpnr_CCU2C_1$CCU2_COMB0"] = feed
    regions.apply(context)
    assert context.constraints["$nextpnr_CCU2C_1$CCU2_COMB0"] == "link_4"


def test_paired_flip_flop_follows_its_lut():
    # a flip-flop packed with the link 2 LUT that drives it goes with link 2
    context = FakeContext(grid(kinds=("TRELLIS_COMB", "TRELLIS_FF")), design())
    data = types.SimpleNamespace(driver=types.SimpleNamespace(cell=types.SimpleNamespace(
        name="g_link[2].link_unit.lut3")), users=[])
    paired = types.SimpleNamespace(type="TRELLIS_FF", attrs={}, params={"SD": "1"},
                                   ports={"DI": types.SimpleNamespace(net=data)})
    loose = types.SimpleNamespace(type="TRELLIS_FF", attrs={}, params={"SD": "0"},
                                  ports={"DI": types.SimpleNamespace(net=data)})
    context.cells["status_held_TRELLIS_FF_Q"] = paired
    context.cells["status_loose_TRELLIS_FF_Q"] = loose
    regions.apply(context)
    assert context.constraints["status_held_TRELLIS_FF_Q"] == "link_2"
    assert context.constraints["status_loose_TRELLIS_FF_Q"] == "link_rest"
