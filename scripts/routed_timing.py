#!/usr/bin/env python3
"""Cell and routing delays of a design routed by nextpnr-ecp5, read back from nextpnr's own SDF."""

import argparse
import json
import os
import pickle
import re
import subprocess
import sys
import time
from collections import defaultdict, deque
from pathlib import Path

DEVICES = {
    "85k": ["--85k", "--package", "CABGA756", "--speed", "8"],
    "25k": ["--25k", "--package", "CABGA381", "--speed", "8"],
}
CACHE_FORMAT = 2
CLOCK_PORTS = {"CLK", "CLKA", "CLKB", "WCK"}
TRELLIS_TIMING = Path("/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json")

# Hard-block inputs that nextpnr-ecp5 0.11.1 does not time. A register that
# reaches one of them is listed as an untimed connection, never as a path.
CLOCK_CONTROL_TYPES = {"ECLKSYNCB", "CLKDIVF", "EHXPLLL", "DCCA", "DCSC", "ECLKBRIDGECS",
                       "TRELLIS_ECLKBUF", "DDRDLL", "DLLDELD", "DQSBUFM"}
PAD_TYPES = {"TRELLIS_IO"}


class TimingError(Exception):
    pass


# ---------------------------------------------------------------------------
# inside nextpnr: every sink reached by its net's routing

def check_routes(ctx, out_path):
    start = time.time()
    unrouted = []
    sinks = 0
    for name, net in ctx.nets:
        if net.driver.cell is None:
            continue
        bound = set()
        for wire, _ in net.wires:
            bound.add(str(wire))
        for user in net.users:
            sinks += 1
            wire = ctx.getBelPinWire(user.cell.bel, user.port)
            if str(wire) not in bound:
                unrouted.append([name, user.cell.name, user.port])
    with open(out_path, "w") as handle:
        json.dump({"sinks": sinks, "unrouted": unrouted, "seconds": round(time.time() - start, 1)}, handle)


# ---------------------------------------------------------------------------
# nextpnr run

def run_nextpnr(routed, work, device, timeout):
    work.mkdir(parents=True, exist_ok=True)
    sdf = work / "routed.sdf"
    routes = work / "routes.json"
    log = work / "reload.log"
    for stale in (sdf, routes, log):
        if stale.exists():
            stale.unlink()

    # The loaded design keeps its placement and routing, so nextpnr only
    # binds it again, runs this file for the route check and writes the SDF.
    command = ["nextpnr-ecp5", *DEVICES[device], "--json", str(routed),
               "--no-pack", "--no-place", "--no-route",
               "--run", str(Path(__file__).resolve()), "--sdf", str(sdf), "-l", str(log), "-q"]
    environment = dict(os.environ, ROUTED_TIMING_ROUTES=str(routes))
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError as error:
        raise TimingError(f"nextpnr-ecp5 not found: {error}") from error
    except subprocess.TimeoutExpired as error:
        raise TimingError(f"nextpnr-ecp5 did not finish within {timeout} s") from error
    if result.returncode != 0:
        raise TimingError(f"nextpnr-ecp5 exited with {result.returncode}: {result.stderr.strip()[-2000:]}")
    if not log.exists() or "Program finished normally" not in log.read_text(errors="replace"):
        raise TimingError(f"nextpnr-ecp5 did not finish normally, see {log}")
    if not sdf.exists() or not routes.exists():
        raise TimingError("nextpnr-ecp5 wrote no SDF or no route check")
    return sdf, json.loads(routes.read_text())


# ---------------------------------------------------------------------------
# SDF

TRIPLE = r"\((-?[\d.]+):(-?[\d.]+):(-?[\d.]+)\)"
CELLTYPE_LINE = re.compile(r'^\s*\(CELLTYPE "([^"]*)"\)')
INSTANCE_LINE = re.compile(r"^\s*\(INSTANCE ?(.*)\)\s*$")
IOPATH_LINE = re.compile(r"^\s*\(IOPATH (\S+) (\S+) " + TRIPLE + " " + TRIPLE + r"\)")
SETUPHOLD_LINE = re.compile(r"^\s*\(SETUPHOLD \((posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) "
                            + TRIPLE + " " + TRIPLE + r"\)")
INTERCONNECT_LINE = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) " + TRIPLE + " " + TRIPLE + r"\)")
ESCAPE = re.compile(r"\\(.)")


def unescape(name):
    return ESCAPE.sub(r"\1", name)


def split_pin(text):
    # the divider is the last slash that is not escaped
    position = len(text) - 1
    while position >= 0:
        if text[position] == "/" and (position == 0 or text[position - 1] != "\\"):
            return unescape(text[:position]), unescape(text[position + 1:])
        position -= 1
    raise TimingError(f"SDF pin without a divider: {text}")


def span(values):
    # rise and fall triples, min:typ:max in ps, to a (min, max) pair in ns
    numbers = [float(value) for value in values]
    return (min(numbers[0], numbers[3]) / 1000.0, max(numbers[2], numbers[5]) / 1000.0)


def parse_sdf(path):
    celltypes = {}
    iopaths = []
    checks = []
    interconnects = []
    instance = None
    pending_type = None
    unparsed = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if stripped.startswith("(INTERCONNECT"):
                match = INTERCONNECT_LINE.match(line)
                if not match:
                    unparsed.append(number)
                    continue
                source = split_pin(match.group(1))
                sink = split_pin(match.group(2))
                interconnects.append((source, sink, span(match.groups()[2:8])))
            elif stripped.startswith("(IOPATH"):
                match = IOPATH_LINE.match(line)
                if not match or instance is None:
                    unparsed.append(number)
                    continue
                iopaths.append((instance, match.group(1), match.group(2), span(match.groups()[2:8])))
            elif stripped.startswith("(SETUPHOLD"):
                match = SETUPHOLD_LINE.match(line)
                if not match or instance is None:
                    unparsed.append(number)
                    continue
                if match.group(1) != "posedge":
                    continue
                setup = span(match.groups()[4:7] + match.groups()[4:7])
                hold = span(match.groups()[7:10] + match.groups()[7:10])
                checks.append((instance, match.group(2), match.group(4), match.group(3), setup, hold))
            elif stripped.startswith("(INSTANCE"):
                match = INSTANCE_LINE.match(line)
                if not match:
                    unparsed.append(number)
                    continue
                instance = unescape(match.group(1).strip())
                celltypes[instance] = pending_type
            elif stripped.startswith("(CELLTYPE"):
                match = CELLTYPE_LINE.match(line)
                if not match:
                    unparsed.append(number)
                    continue
                pending_type = match.group(1)
            elif stripped.startswith(("(TIMINGCHECK", "(DELAY", "(ABSOLUTE", "(CELL", "(DELAYFILE", "(SDFVERSION",
                                      "(DESIGN", "(VENDOR", "(PROGRAM", "(DIVIDER", "(TIMESCALE",
                                      "(WIDTH", "(PERIOD")) or stripped in ("", ")"):
                continue
            else:
                unparsed.append(number)
    if unparsed:
        raise TimingError(f"{path}: {len(unparsed)} SDF lines not understood, first at line {unparsed[0]}")
    return celltypes, iopaths, checks, interconnects


# ---------------------------------------------------------------------------
# netlist from the routed JSON

def read_netlist(path):
    with open(path) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        raise TimingError(f"{path}: expected one module, found {len(modules)}")
    module = next(iter(modules.values()))

    bit_names = {}
    async_bits = set()
    for name, entry in module["netnames"].items():
        attributes = entry.get("attributes", {})
        for bit in entry["bits"]:
            if not isinstance(bit, int):
                continue
            # the routed name, the one nextpnr keeps, carries the ROUTING attribute
            if "ROUTING" in attributes or bit not in bit_names:
                bit_names[bit] = name
            if str(attributes.get("async_reg", "")).lower() in ("1", "true", "00000000000000000000000000000001"):
                async_bits.add(bit)

    cells = {}
    pin_net = {}
    async_nets = set()
    for name, cell in module["cells"].items():
        cells[name] = {"type": cell["type"], "bel": cell.get("attributes", {}).get("NEXTPNR_BEL", ""),
                       "parameters": {key: value for key, value in cell["parameters"].items()
                                      if key.endswith("MUX") or key == "MODE"}}
        for port, bits in cell["connections"].items():
            if len(bits) != 1 or not isinstance(bits[0], int):
                continue
            net = bit_names.get(bits[0])
            if net is None:
                continue
            pin_net[(name, port)] = net
            if bits[0] in async_bits:
                async_nets.add(net)
    return cells, pin_net, async_nets


# ---------------------------------------------------------------------------
# design

def carry_arcs(path=TRELLIS_TIMING):
    """Carry arcs of the two halves of a CCU2 at the speed grade, as nextpnr-ecp5 builds them."""
    try:
        with open(path) as handle:
            cells = json.load(handle)
    except OSError as error:
        raise TimingError(f"Trellis timing data not readable: {error}") from error
    arcs = {}
    for entry in cells.get("SCCU2C", []):
        if entry.get("type") == "IOPath":
            arcs[(entry["from_pin"], entry["to_pin"])] = entry["rising"]
    try:
        through = arcs[("FCI", "FCO")]
        lower = arcs[("FCI", "F0")]
        upper = arcs[("FCI", "F1")]
    except KeyError as error:
        raise TimingError(f"{path}: SCCU2C carry arc {error} missing") from error
    return {
        "lower": {"FCO": (through[0] / 1000.0, through[2] / 1000.0), "F": (lower[0] / 1000.0, lower[2] / 1000.0)},
        "upper": {"FCO": (0.0, 0.0), "F": ((upper[0] - through[0]) / 1000.0, (upper[2] - through[2]) / 1000.0)},
    }


def correct_carries(cells, iopaths, arcs):
    """Carry arcs of the upper CCU2 halves, which a reloaded design gets wrong.

    nextpnr picks a half's carry table from a packing field that loading the routed
    JSON does not restore, so the SDF gives every half the lower one. The half is
    known from the bel, K0 or K1.
    """
    corrected = []
    for cell, source, target, delay in iopaths:
        entry = cells.get(cell, {})
        if entry.get("parameters", {}).get("MODE") == "CCU2" and source == "FCI" and target in ("F", "FCO"):
            half = "upper" if entry.get("bel", "").endswith(".K1") else "lower"
            expected = arcs["lower"][target]
            if abs(delay[0] - expected[0]) > 0.0015 or abs(delay[1] - expected[1]) > 0.0015:
                raise TimingError(f"{cell}: SDF carry arc {source} to {target} is {delay}, expected {expected}")
            delay = arcs[half][target]
        corrected.append((cell, source, target, delay))
    return corrected


def clock_name(net):
    name = net
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    if name.endswith("$TRELLIS_IO_IN"):
        name = name[:-len("$TRELLIS_IO_IN")]
    return name


class Design:
    """Timing graph of one routed design: pins are (cell, port) pairs, delays are (min, max) in ns."""

    def __init__(self, routed, cells, pin_net, async_nets, celltypes, iopaths, checks, interconnects, routes):
        self.routed = str(routed)
        self.cells = cells
        self.pin_net = pin_net
        self.async_nets = async_nets
        self.routes = routes

        missing = [name for name in celltypes if name and name not in cells]
        if missing:
            raise TimingError(f"{len(missing)} SDF cells are not in the netlist, first {missing[0]}")

        # routing arcs, driver pin to sink pin
        self.fanout = defaultdict(list)
        self.fanin = {}
        for source, sink, delay in interconnects:
            self.fanout[source].append((sink, delay))
            self.fanin[sink] = (source, delay)

        # cell arcs: clock-to-out launches, the rest is logic
        self.launches = []
        self.logic = defaultdict(list)
        for cell, source, target, delay in iopaths:
            if source in CLOCK_PORTS:
                self.launches.append(((cell, source), (cell, target), delay))
            else:
                self.logic[(cell, source)].append(((cell, target), delay))

        # setup and hold at register inputs
        self.checks = {}
        for cell, port, clock_port, edge, setup, hold in checks:
            self.checks[(cell, port)] = {"clock": (cell, clock_port), "edge": edge, "setup": setup, "hold": hold}

        self.clock_of = {}
        for pin in {launch[0] for launch in self.launches} | {check["clock"] for check in self.checks.values()}:
            self.clock_of[pin] = self._clock_domain(pin)

    def _clock_domain(self, pin):
        net = self.pin_net.get(pin)
        if net is None:
            return None
        cell = self.cells[pin[0]]
        edge = "negedge" if cell["parameters"].get(pin[1] + "MUX") == "INV" else "posedge"
        return clock_name(net), edge

    def clock_latency(self, pin):
        """Routing delay from the clock buffer to a clock pin, zero on the global network in nextpnr."""
        entry = self.fanin.get(pin)
        return entry[1] if entry else (0.0, 0.0)

    def is_async_stage(self, cell):
        """A flip-flop whose output net carries async_reg."""
        if self.cells.get(cell, {}).get("type") != "TRELLIS_FF":
            return False
        return self.pin_net.get((cell, "Q")) in self.async_nets

    # -----------------------------------------------------------------------
    # arrival times from every register launch through routing and logic

    def propagate(self, mode):
        """Earliest (mode "min") or latest ("max") arrival at every pin, per launching clock.

        Returns (arrival, dead_ends) where arrival[pin][clock] = (time, predecessor pin, launching clock pin)
        and dead_ends lists pins that a register reaches but that neither time nor drive anything.
        """
        pick = 0 if mode == "min" else 1
        better = (lambda new, old: new < old) if mode == "min" else (lambda new, old: new > old)

        # combinational graph in topological order
        successors = defaultdict(list)
        indegree = defaultdict(int)
        for source, sinks in self.fanout.items():
            for sink, delay in sinks:
                successors[source].append((sink, delay[pick]))
                indegree[sink] += 1
        for source, targets in self.logic.items():
            for target, delay in targets:
                successors[source].append((target, delay[pick]))
                indegree[target] += 1

        arrival = defaultdict(dict)
        for clock_pin, output, delay in self.launches:
            clock = self.clock_of.get(clock_pin)
            if clock is None:
                continue
            latency = self.clock_latency(clock_pin)[pick]
            time_here = latency + delay[pick]
            entry = arrival[output].get(clock)
            if entry is None or better(time_here, entry[0]):
                arrival[output][clock] = (time_here, clock_pin, clock_pin)

        queue = deque(pin for pin in successors if indegree[pin] == 0)
        while queue:
            pin = queue.popleft()
            here = arrival.get(pin)
            for target, delay in successors[pin]:
                if here:
                    slot = arrival[target]
                    for clock, (time_here, _, launch) in here.items():
                        new = time_here + delay
                        old = slot.get(clock)
                        if old is None or better(new, old[0]):
                            slot[clock] = (new, pin, launch)
                indegree[target] -= 1
                if indegree[target] == 0:
                    queue.append(target)
        looped = [pin for pin, count in indegree.items() if count > 0]
        if looped:
            raise TimingError(f"combinational loop through {len(looped)} pins, first {looped[0]}")

        # an input without arcs matters only when its cell drives something
        driving = {pin[0] for pin in self.fanout}
        dead_ends = [pin for pin in arrival
                     if pin in self.fanin and pin not in self.logic and pin not in self.checks
                     and pin[1] not in CLOCK_PORTS and pin[0] in driving]
        return arrival, dead_ends

    def path(self, arrival, pin, clock):
        """Pins from the launching clock pin to pin, each with its arrival time."""
        steps = []
        current = pin
        while True:
            entry = arrival[current][clock]
            steps.append((current, entry[0]))
            previous = entry[1]
            if clock not in arrival.get(previous, {}):
                steps.append((previous, self.clock_latency(previous)[0]))
                break
            current = previous
        steps.reverse()
        return steps


def describe_pin(pin):
    return f"{pin[0]}.{pin[1]}"


# ---------------------------------------------------------------------------
# cache

def source_signature(routed):
    status = os.stat(routed)
    return [str(Path(routed).resolve()), status.st_size, status.st_mtime_ns]


def signature(routed):
    return source_signature(routed) + [CACHE_FORMAT]


def load(routed, work, device="85k", timeout=3600, log=print):
    """Timing graph of a routed design, extracted once into work and reused while routed is unchanged."""
    routed = Path(routed)
    work = Path(work)
    if not routed.exists():
        raise TimingError(f"{routed} does not exist")
    cache = work / "design.pickle"
    if cache.exists():
        try:
            with open(cache, "rb") as handle:
                stored_signature, state = pickle.load(handle)
            if stored_signature == signature(routed):
                design = Design.__new__(Design)
                design.__dict__.update(state)
                log(f"timing graph reused from {cache}")
                return design
        except Exception as error:
            log(f"timing graph cache not usable ({error}), extracting again")

    # an SDF of this very design is parsed again without nextpnr
    start = time.time()
    stamp = work / "extracted.json"
    sdf = work / "routed.sdf"
    routes_file = work / "routes.json"
    if (stamp.exists() and sdf.exists() and routes_file.exists()
            and json.loads(stamp.read_text()) == source_signature(routed)):
        routes = json.loads(routes_file.read_text())
    else:
        if stamp.exists():
            stamp.unlink()
        sdf, routes = run_nextpnr(routed, work, device, timeout)
        stamp.write_text(json.dumps(source_signature(routed)))
    after_nextpnr = time.time()
    if routes["unrouted"]:
        first = routes["unrouted"][0]
        raise TimingError(f"{len(routes['unrouted'])} sinks are not routed, first {first[1]}.{first[2]} on {first[0]}")
    celltypes, iopaths, checks, interconnects = parse_sdf(sdf)
    cells, pin_net, async_nets = read_netlist(routed)
    iopaths = correct_carries(cells, iopaths, carry_arcs())
    design = Design(routed, cells, pin_net, async_nets, celltypes, iopaths, checks, interconnects, routes)
    design.extract_seconds = {"nextpnr": round(after_nextpnr - start, 1),
                              "parse": round(time.time() - after_nextpnr, 1)}
    with open(cache, "wb") as handle:
        # plain state, so the cache loads whether or not this file ran as __main__
        pickle.dump((signature(routed), dict(design.__dict__)), handle, protocol=pickle.HIGHEST_PROTOCOL)
    log(f"timing graph extracted in {time.time() - start:.0f} s "
        f"(nextpnr {design.extract_seconds['nextpnr']} s, parse {design.extract_seconds['parse']} s)")
    return design


def compare_log(design, log_text):
    """Worst path per clock and per pair of clocks against the last figures of nextpnr's own log.

    Returns rows of (what, nextpnr's figure, ours, agree) with delays in ns.
    """
    arrival, _ = design.propagate("max")
    worst = {}
    for pin, check in design.checks.items():
        capture = design.clock_of.get(check["clock"])
        if capture is None:
            continue
        for launch, (time_here, _, _) in arrival.get(pin, {}).items():
            key = (launch[0], capture[0])
            worst[key] = max(worst.get(key, 0.0), time_here + check["setup"][1])

    # later reports in the log replace earlier ones
    frequencies = {}
    for match in re.finditer(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz", log_text):
        frequencies[clock_name(match.group(1))] = float(match.group(2))
    delays = {}
    for match in re.finditer(r"Max delay posedge (\S+)\s+-> posedge (\S+)\s*: ([\d.]+) ns", log_text):
        delays[(clock_name(match.group(1)), clock_name(match.group(2)))] = float(match.group(3))

    rows = []
    for clock, frequency in sorted(frequencies.items()):
        ours = worst.get((clock, clock))
        agree = ours is not None and abs(1000.0 / ours - frequency) <= 0.011
        rows.append((f"{clock} period", 1000.0 / frequency, ours, agree))
    for (source, destination), delay in sorted(delays.items()):
        ours = worst.get((source, destination))
        agree = ours is not None and abs(ours - delay) <= 0.006
        rows.append((f"{source} to {destination}", delay, ours, agree))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="routed design written by nextpnr-ecp5 --write")
    parser.add_argument("--work", required=True, help="folder for the SDF and the timing graph")
    parser.add_argument("--device", choices=sorted(DEVICES), default="85k")
    parser.add_argument("--log", help="nextpnr log of the run, whose worst paths must be found again here")
    arguments = parser.parse_args()

    try:
        design = load(arguments.routed, arguments.work, arguments.device)
        rows = compare_log(design, Path(arguments.log).read_text()) if arguments.log else []
    except (TimingError, OSError) as error:
        print(f"routed_timing: {error}", file=sys.stderr)
        return 1
    print(f"cells {len(design.cells)}, routed sinks {design.routes['sinks']}, "
          f"launches {len(design.launches)}, timed inputs {len(design.checks)}")
    if not arguments.log:
        return 0

    # the extracted delays against nextpnr's own setup analysis
    print(f"{'worst path':40s} {'nextpnr ns':>10s} {'here ns':>8s}")
    for what, theirs, ours, agree in rows:
        shown = f"{ours:8.3f}" if ours is not None else f"{'-':>8s}"
        print(f"{what:40s} {theirs:10.3f} {shown}{'' if agree else '  MISMATCH'}")
    if not rows:
        print("routed_timing: no timing figures in the log", file=sys.stderr)
        return 1
    mismatches = [row for row in rows if not row[3]]
    if mismatches:
        print(f"FAIL: {len(mismatches)} of {len(rows)} figures differ from nextpnr's")
        return 1
    print(f"PASS: {len(rows)} figures agree with nextpnr's")
    return 0


if __name__ == "__main__":
    if "ctx" in globals():
        check_routes(globals()["ctx"], os.environ["ROUTED_TIMING_ROUTES"])
    else:
        sys.exit(main())
