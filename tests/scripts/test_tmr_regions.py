"""Region pre-place script: copy sites by stripe and slice, bad copy lists and designs refused."""
import importlib.util
import json
import types
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "flow" / "pnr" / "tmr_regions.py"


def load_script():
    spec = importlib.util.spec_from_file_location("tmr_regions", SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


regions = load_script()


def cell(kind, params, driver_mode=None):
    """A packed cell, its D input driven by a LUT or, given a mode, by that kind of logic cell."""
    driver = types.SimpleNamespace(params={} if driver_mode is None else {"MODE": driver_mode + " "})
    net = types.SimpleNamespace(driver=types.SimpleNamespace(cell=driver))
    return types.SimpleNamespace(type=kind, params=params, ports={"DI": types.SimpleNamespace(net=net)})


class FakeContext:
    """The few calls of the nextpnr Python API the script makes."""

    def __init__(self, bels, cells):
        self.bels = bels
        self.cells = [(name, cell(kind, params)) for name, kind, params in cells]
        self.regions = {}
        self.constraints = {}

    def getBels(self):
        return list(self.bels)

    def getBelType(self, bel):
        return "TRELLIS_FF" if ".FF" in bel else "TRELLIS_COMB"

    def getBelLocation(self, bel):
        column, row = bel.split("/")[:2]
        return types.SimpleNamespace(x=int(column[1:]), y=int(row[1:]))

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        assert x0 > x1 and name not in self.regions
        self.regions[name] = set()

    def addBelToRegion(self, name, bel):
        self.regions[name].add(bel)

    def constrainCellToRegion(self, cell, name):
        self.constraints[cell] = name


# Two rows of the stripes a (x = 2), b (x = 6) and c (x = 11) and the gap at x = 4.
BELS = [f"X{x}/Y{y}/SLICE{s}.{kind}{i}" for x in (2, 4, 6, 11) for y in (5, 6)
        for s in "ABCD" for kind in ("FF", "K") for i in (0, 1)]
PAIRED = {"SD": "1 "}
ALONE = {"SD": "0 "}
CELLS = [("copy_a", "TRELLIS_FF", ALONE), ("copy_b", "TRELLIS_FF", PAIRED), ("copy_c", "TRELLIS_FF", ALONE),
         ("plain", "TRELLIS_FF", ALONE), ("counter", "TRELLIS_FF", PAIRED), ("lut", "TRELLIS_COMB", {})]
COPIES = {"copy_a": "a", "copy_b": "b", "copy_c": "c"}


def write(tmp_path, copies):
    path = tmp_path / "copies.json"
    path.write_text(json.dumps(copies))
    return str(path)


def test_sites_follow_stripe_and_slice():
    assert regions.region_of_site("X2/Y5/SLICEA.FF0", 2, 5, 4, "AB", 1) == "tmr_a"
    assert regions.region_of_site("X6/Y5/SLICEB.FF1", 6, 5, 4, "AB", 1) == "tmr_b"
    assert regions.region_of_site("X11/Y5/SLICEA.FF1", 11, 5, 4, "A", 1) == "tmr_c"
    assert regions.region_of_site("X11/Y5/SLICEB.FF1", 11, 5, 4, "A", 1) == "tmr_rest"
    assert regions.region_of_site("X6/Y5/SLICEC.FF0", 6, 5, 4, "AB", 1) == "tmr_rest"
    assert regions.region_of_site("X4/Y5/SLICEA.FF0", 4, 5, 4, "AB", 1) == "tmr_rest"
    assert regions.region_of_site("X6/Y6/SLICED.FF0", 6, 6, 4, "ABCD", 2) == "tmr_b"
    assert regions.region_of_site("X6/Y5/SLICED.FF0", 6, 5, 4, "ABCD", 2) == "tmr_rest"


def test_design_gets_disjoint_regions(tmp_path):
    context = FakeContext(BELS, CELLS)
    regions.apply(context, regions.load_copies(write(tmp_path, COPIES)))
    assert context.constraints == {"copy_a": "tmr_a", "copy_b": "tmr_b", "copy_c": "tmr_c", "plain": "tmr_rest"}
    assert len(context.regions["tmr_a"]) == 8 and len(context.regions["tmr_rest"]) == 40
    seen = set()
    for bels in context.regions.values():
        assert not seen & bels
        seen |= bels
    assert len(seen) == sum(1 for bel in BELS if ".FF" in bel)


def test_missing_copy_list_fails(tmp_path):
    with pytest.raises(regions.RegionError, match="names no copy list"):
        regions.load_copies(None)
    with pytest.raises(regions.RegionError, match="cannot read"):
        regions.load_copies(str(tmp_path / "absent.json"))
    with pytest.raises(regions.RegionError, match="empty"):
        regions.load_copies(write(tmp_path, {}))


def test_group_missing_a_letter_fails(tmp_path):
    copies = dict(COPIES, copy_a2="a", copy_b2="b")
    with pytest.raises(regions.RegionError, match="a=2 b=2 c=1"):
        regions.load_copies(write(tmp_path, copies))
    with pytest.raises(regions.RegionError, match="no letter"):
        regions.load_copies(write(tmp_path, dict(COPIES, copy_c="d")))


def test_copy_missing_from_design_fails(tmp_path):
    copies = dict(COPIES, ghost_a="a", ghost_b="b", ghost_c="c")
    with pytest.raises(regions.RegionError, match="3 listed copies are not flip-flops"):
        regions.apply(FakeContext(BELS, CELLS), regions.load_copies(write(tmp_path, copies)))


def test_copy_packed_as_logic_fails(tmp_path):
    cells = CELLS + [("lut_a", "TRELLIS_COMB", {}), ("more_b", "TRELLIS_FF", ALONE), ("more_c", "TRELLIS_FF", ALONE)]
    copies = dict(COPIES, lut_a="a", more_b="b", more_c="c")
    with pytest.raises(regions.RegionError, match="lut_a is a TRELLIS_COMB"):
        regions.apply(FakeContext(BELS, cells), regions.load_copies(write(tmp_path, copies)))


def test_copy_in_a_carry_chain_fails(tmp_path):
    context = FakeContext(BELS, CELLS)
    context.cells[1] = ("copy_b", cell("TRELLIS_FF", PAIRED, driver_mode="CCU2"))
    with pytest.raises(regions.RegionError, match="1 copies are packed into carry chains, first copy_b"):
        regions.apply(context, regions.load_copies(write(tmp_path, COPIES)))


def test_more_copies_than_sites_fails():
    sites = [("X2/Y5/SLICEA.FF0", 2, 5), ("X6/Y5/SLICEA.FF0", 6, 5), ("X11/Y5/SLICEA.FF0", 11, 5)]
    flip_flops = [("a1", False), ("a2", False), ("b1", False), ("b2", False), ("c1", False), ("c2", False)]
    copies = {"a1": "a", "a2": "a", "b1": "b", "b2": "b", "c1": "c", "c2": "c"}
    with pytest.raises(regions.RegionError, match="2 flip-flops for the 1 sites of tmr_a"):
        regions.plan(sites, flip_flops, copies, 4, "A", 1)


def test_run_by_nextpnr_without_copy_list(monkeypatch):
    monkeypatch.delenv("TMR_COPIES", raising=False)
    with pytest.raises(RuntimeError, match="names no copy list"):
        exec(compile(SCRIPT.read_text(), str(SCRIPT), "exec"), {"ctx": FakeContext(BELS, CELLS)})
