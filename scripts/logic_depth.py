#!/usr/bin/env python3
"""LUT levels in front of the flip-flops of each clock in a synthesized ECP5 netlist."""

import argparse
import json
import sys
from collections import Counter, defaultdict

# A carry cell counts as one level from its A to D inputs, and its carry
# input adds none, because the chain is fast next to a LUT and its routing.
LOGIC_TYPES = {"LUT4", "CCU2C"}
CARRY_INPUTS = ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1")
FLIP_FLOP_INPUTS = ("DI", "M", "CE", "LSR")


class NetlistError(Exception):
    pass


def top_module(netlist):
    tops = []
    for module in netlist.get("modules", {}).values():
        flag = str(module.get("attributes", {}).get("top", "0"))
        if set(flag) <= {"0", "1"} and "1" in flag:
            tops.append(module)
    if len(tops) != 1:
        raise NetlistError(f"expected one top module, found {len(tops)}")
    return tops[0]


def levels(module):
    """Per clock net name, a histogram of the deepest LUT level in front of each flip-flop."""
    cells = module["cells"]
    names = {}
    for name, net in module.get("netnames", {}).items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name

    driver = {}
    for name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        driver[bit] = name

    # iterative depth-first walk, so long carry chains need no deep recursion
    depth = {}

    def inputs(cell):
        if cell["type"] == "CCU2C":
            for port in CARRY_INPUTS:
                for bit in cell["connections"].get(port, []):
                    yield bit, 1
            for bit in cell["connections"].get("CIN", []):
                yield bit, 0
        else:
            for port, direction in cell["port_directions"].items():
                if direction == "input":
                    for bit in cell["connections"][port]:
                        yield bit, 1

    def level(bit):
        stack = [bit]
        visiting = set()
        while stack:
            current = stack[-1]
            if current in depth:
                stack.pop()
                continue
            cell = cells[driver[current]] if isinstance(current, int) and current in driver else None
            if cell is None or cell["type"] not in LOGIC_TYPES:
                depth[current] = 0
                stack.pop()
                continue
            pending = [source for source, _ in inputs(cell)
                       if source not in depth and isinstance(source, int)]
            if pending:
                if current in visiting:
                    raise NetlistError(f"combinational loop through {names.get(current, current)}")
                visiting.add(current)
                stack.extend(pending)
                continue
            depth[current] = max([depth.get(source, 0) + step for source, step in inputs(cell)] + [0])
            visiting.discard(current)
            stack.pop()
        return depth[bit]

    histogram = defaultdict(Counter)
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        clock_bits = cell["connections"].get("CLK")
        if not clock_bits:
            raise NetlistError(f"flip-flop {name} has no clock")
        clock = names.get(clock_bits[0], str(clock_bits[0]))
        deepest = max([level(bit) for port in FLIP_FLOP_INPUTS
                       for bit in cell["connections"].get(port, [])] + [0])
        histogram[clock][deepest] += 1
    return histogram


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="JSON netlist written by yosys after synth_ecp5")
    parser.add_argument("--max", action="append", default=[], metavar="CLOCK=LEVELS",
                        help="fail when a flip-flop of CLOCK has more LUT levels in front of it")
    args = parser.parse_args()

    limits = {}
    for item in args.max:
        clock, _, value = item.partition("=")
        if not clock or not value.isdigit():
            sys.exit(f"logic_depth: --max {item} is not CLOCK=LEVELS")
        limits[clock] = int(value)

    try:
        with open(args.netlist) as handle:
            module = top_module(json.load(handle))
        histogram = levels(module)
    except (OSError, ValueError, KeyError, NetlistError) as error:
        sys.exit(f"logic_depth: {args.netlist}: {error}")
    if not histogram:
        sys.exit(f"logic_depth: {args.netlist} has no flip-flops")

    status = 0
    print(f"{'clock':24} {'flip-flops':>10} {'deepest':>7}  flip-flops at the four deepest levels")
    for clock, counts in sorted(histogram.items(), key=lambda item: -sum(item[1].values())):
        deepest = max(counts)
        top = ", ".join(f"{level}: {count}" for level, count in sorted(counts.items(), reverse=True)[:4])
        print(f"{clock:24} {sum(counts.values()):10d} {deepest:7d}  {top}")
    for clock, limit in sorted(limits.items()):
        if clock not in histogram:
            print(f"FAIL: no flip-flop on clock {clock}")
            status = 1
        elif max(histogram[clock]) > limit:
            print(f"FAIL: {clock} has {max(histogram[clock])} LUT levels, limit {limit}")
            status = 1
    if limits and status == 0:
        print("PASS: " + ", ".join(f"{clock} within {limit}" for clock, limit in sorted(limits.items())))
    return status


if __name__ == "__main__":
    sys.exit(main())
