#!/usr/bin/env python3
"""Clock-crossing check of a routed nextpnr-ecp5 design against the committed crossing list."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import routed_timing
from routed_timing import TimingError, describe_pin

SYNCHRONIZED = {"synchronizer", "gray"}
METHODS = SYNCHRONIZED | {"reset", "held", "static", "memory", "control"}
DATA_PORTS = {"M", "DI"}


class ListError(Exception):
    pass


def read_list(path):
    """Rows of the crossing list: pattern, source clock, destination clock, method, bound, reason."""
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split(None, 5)
        if len(fields) < 6:
            raise ListError(f"{path}:{number}: expected six fields, found {len(fields)}")
        pattern, source, destination, method, bound, reason = fields
        if method not in METHODS:
            raise ListError(f"{path}:{number}: unknown method {method}")
        if bound == "-":
            if method != "memory":
                raise ListError(f"{path}:{number}: only a memory row may go without a bound")
            bound_value = None
        else:
            try:
                bound_value = float(bound)
            except ValueError:
                raise ListError(f"{path}:{number}: bound {bound} is not a number of ns") from None
        rows.append({"line": number, "pattern": pattern, "source": source, "destination": destination,
                     "method": method, "bound": bound_value, "reason": reason, "matches": [],
                     "pattern_regex": glob(pattern), "source_regex": glob(source),
                     "destination_regex": glob(destination)})
    if not rows:
        raise ListError(f"{path}: no rows")
    return rows


def find_crossings(design):
    """Every register or memory input on one clock reached from a register on another."""
    arrival, dead_ends = design.propagate("max")
    crossings = []

    # register inputs with setup and hold
    for pin, check in design.checks.items():
        capture = design.clock_of.get(check["clock"])
        if capture is None:
            continue
        for launch, (time_here, _, launch_pin) in arrival.get(pin, {}).items():
            if launch[0] == capture[0]:
                continue
            crossings.append({"pin": pin, "source": launch[0], "destination": capture[0],
                              "delay": time_here + check["setup"][1], "launch": launch_pin, "clock": launch})

    # hard-block clock controls, which nextpnr does not time
    for pin in dead_ends:
        cell_type = design.cells.get(pin[0], {}).get("type")
        if cell_type not in routed_timing.CLOCK_CONTROL_TYPES:
            continue
        destination = block_clock(design, pin[0])
        for launch, (time_here, _, launch_pin) in arrival[pin].items():
            crossings.append({"pin": pin, "source": launch[0], "destination": destination,
                              "delay": time_here, "launch": launch_pin, "clock": launch})

    # storage written on one clock and read on another, which has no routed path
    for cell, write_clocks, read_clocks in memories(design, arrival):
        for write in sorted(write_clocks):
            for read in sorted(read_clocks):
                if write != read:
                    crossings.append({"pin": (cell, "array"), "source": write, "destination": read,
                                      "delay": None, "launch": None, "clock": None})
    return arrival, crossings


def block_clock(design, cell):
    """The clock a clock-control block puts out, named like the clocks of registers."""
    for port in ("ECLKO", "CDIVX", "CLKO", "DCSOUT", "CLKOP"):
        net = design.pin_net.get((cell, port))
        if net:
            return routed_timing.clock_name(net)
    return "-"


def memories(design, arrival):
    """Write and read clocks of every EBR and LUT RAM."""
    written = defaultdict(set)
    for pin, check in design.checks.items():
        cell_type = design.cells.get(pin[0], {}).get("type")
        clock = design.clock_of.get(check["clock"])
        if clock is None:
            continue
        if cell_type == "DP16KD" and pin[1].startswith(("DIA", "DIB")):
            written[pin[0]].add(clock[0])
        if cell_type == "TRELLIS_COMB" and pin[1] in ("WD", "WD0", "WD1"):
            written[pin[0]].add(clock[0])

    read = defaultdict(set)
    for clock_pin, _, _ in design.launches:
        if design.cells.get(clock_pin[0], {}).get("type") == "DP16KD":
            clock = design.clock_of.get(clock_pin)
            if clock:
                read[clock_pin[0]].add(clock[0])
    for cell in written:
        if design.cells[cell]["type"] != "TRELLIS_COMB":
            continue
        for port in ("A", "B", "C", "D"):
            for launch in arrival.get((cell, port), {}):
                read[cell].add(launch[0])

    return [(cell, written[cell], read.get(cell, set())) for cell in sorted(written)]


def first_stage(design, cell):
    """An async_reg flip-flop whose output goes only to further async_reg flip-flops on its own clock."""
    if not design.is_async_stage(cell):
        return False
    clock = design.clock_of.get((cell, "CLK"))
    sinks = design.fanout.get((cell, "Q"), [])
    if not sinks:
        return False
    for (sink_cell, sink_port), _ in sinks:
        if sink_port not in DATA_PORTS or not design.is_async_stage(sink_cell):
            return False
        if design.clock_of.get((sink_cell, "CLK")) != clock:
            return False
    return True


def reset_stage(design, cell):
    """A stage of a reset synchronizer chain: an async_reg flip-flop, or the last one of a chain.

    Synthesis can name the last stage after the net it drives, so its output
    loses the async_reg net, but its data input still comes straight from an
    async_reg stage on the same clock.
    """
    if design.is_async_stage(cell):
        return True
    if design.cells.get(cell, {}).get("type") != "TRELLIS_FF":
        return False
    for port in ("DI", "M"):
        entry = design.fanin.get((cell, port))
        if entry is None:
            continue
        source_cell, source_port = entry[0]
        if (source_port == "Q" and design.is_async_stage(source_cell)
                and design.clock_of.get((source_cell, "CLK")) == design.clock_of.get((cell, "CLK"))):
            return True
    return False


def glob(pattern):
    """Pattern with * and ? as wildcards and every other character literal, brackets included."""
    text = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.compile(text + r"\Z")


def match(rows, crossing):
    for row in rows:
        if (row["pattern_regex"].match(crossing["pin"][0])
                and row["source_regex"].match(crossing["source"])
                and row["destination_regex"].match(crossing["destination"])):
            return row
    return None


def group_name(cell):
    """Cell name with bit and copy numbers folded, to group similar crossings."""
    name = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="routed design written by nextpnr-ecp5 --write")
    parser.add_argument("--work", required=True, help="folder for the extracted timing graph")
    parser.add_argument("--list", required=True, help="crossing list")
    parser.add_argument("--device", choices=sorted(routed_timing.DEVICES), default="85k")
    parser.add_argument("--report", help="file for the full report")
    arguments = parser.parse_args()

    output = []

    def say(line=""):
        output.append(line)
        print(line)

    try:
        rows = read_list(arguments.list)
        design = routed_timing.load(arguments.routed, arguments.work, arguments.device, log=say)
        arrival, crossings = find_crossings(design)
    except (TimingError, ListError, OSError) as error:
        print(f"check_crossings: cannot evaluate: {error}", file=sys.stderr)
        if arguments.report:
            Path(arguments.report).write_text("\n".join(output + [f"FAIL: cannot evaluate: {error}"]) + "\n")
        return 1

    failures = []
    unlisted = []
    for crossing in crossings:
        row = match(rows, crossing)
        if row is None:
            unlisted.append(crossing)
            continue
        row["matches"].append(crossing)
        cell, port = crossing["pin"]
        if row["method"] in SYNCHRONIZED and (port not in DATA_PORTS or not first_stage(design, cell)):
            crossing["fault"] = "not the first stage of an async_reg synchronizer"
        elif row["method"] == "reset" and (port != "LSR" or not reset_stage(design, cell)):
            crossing["fault"] = "not the reset input of an async_reg synchronizer"
        elif row["method"] == "memory" and port != "array":
            crossing["fault"] = "memory row on a routed connection"
        elif row["method"] != "memory" and crossing["delay"] is None:
            crossing["fault"] = "no routed delay"
        elif row["bound"] is not None and crossing["delay"] > row["bound"]:
            crossing["fault"] = f"delay {crossing['delay']:.3f} ns above the bound {row['bound']:.3f} ns"

    say(f"clock crossings of {arguments.routed} against {arguments.list}")
    say("delay: latest clock-to-out, routing, logic and setup, in ns")
    say("")
    say(f"{'line':>4s}  {'source':16s} {'destination':16s} {'method':12s} {'count':>5s} {'worst':>7s} "
        f"{'bound':>7s}  pattern")
    for row in rows:
        delays = [crossing["delay"] for crossing in row["matches"] if crossing["delay"] is not None]
        worst = f"{max(delays):7.3f}" if delays else f"{'-':>7s}"
        bound = f"{row['bound']:7.3f}" if row["bound"] is not None else f"{'-':>7s}"
        say(f"{row['line']:4d}  {row['source']:16s} {row['destination']:16s} {row['method']:12s} "
            f"{len(row['matches']):5d} {worst} {bound}  {row['pattern']}")
        if not row["matches"]:
            failures.append(f"line {row['line']} ({row['pattern']}) matches no crossing")
        for crossing in row["matches"]:
            if "fault" in crossing:
                failures.append(f"line {row['line']}: {describe_pin(crossing['pin'])} from {crossing['source']}: "
                                f"{crossing['fault']}")

    if unlisted:
        groups = defaultdict(list)
        for crossing in unlisted:
            groups[(crossing["source"], crossing["destination"], group_name(crossing["pin"][0]))].append(crossing)
        say("")
        say(f"{len(unlisted)} crossings match no row ({len(groups)} groups):")
        for (source, destination, name), members in sorted(groups.items()):
            delays = [crossing["delay"] for crossing in members if crossing["delay"] is not None]
            worst = f"{max(delays):.3f} ns" if delays else "no routed path"
            example = members[0]
            origin = describe_pin(example["launch"]) if example["launch"] else "-"
            say(f"  {source} -> {destination}: {name} ({len(members)}, worst {worst}), "
                f"e.g. {describe_pin(example['pin'])} from {origin}")
        failures.append(f"{len(unlisted)} crossings match no row")

    say("")
    say(f"{len(crossings)} crossings, {len(rows)} rows")
    for failure in failures[:200]:
        say(f"FAIL: {failure}")
    if len(failures) > 200:
        say(f"FAIL: {len(failures) - 200} more")
    if not failures:
        say("PASS: every crossing listed, synchronized as listed and within its bound")
    if arguments.report:
        Path(arguments.report).write_text("\n".join(output) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
