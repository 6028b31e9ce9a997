#!/usr/bin/env python3
"""Hold check of a routed nextpnr-ecp5 design on every same-clock register path."""

import argparse
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import routed_timing
from routed_timing import TimingError, describe_pin

WORST_PATHS = 10


def hold_paths(design, skew):
    arrival, dead_ends = design.propagate("min")

    endpoints = []
    other_edge = []
    for pin, check in design.checks.items():
        capture = design.clock_of.get(check["clock"])
        if capture is None:
            continue
        for launch, (time_here, _, launch_pin) in arrival.get(pin, {}).items():
            if launch[0] != capture[0]:
                continue
            if launch[1] != capture[1]:
                other_edge.append((pin, launch))
                continue
            required = design.clock_latency(check["clock"])[1] + check["hold"][1] + skew
            endpoints.append({"pin": pin, "clock": capture, "arrival": time_here, "required": required,
                              "slack": time_here - required, "hold": check["hold"][1]})
    return arrival, dead_ends, endpoints, other_edge


def untimed(design, dead_ends):
    """Dead ends split into pads and clock-control inputs, which hold does not concern, and the rest."""
    outside = []
    unknown = []
    for pin in dead_ends:
        cell_type = design.cells.get(pin[0], {}).get("type")
        if cell_type in routed_timing.PAD_TYPES or cell_type in routed_timing.CLOCK_CONTROL_TYPES:
            outside.append(pin)
        else:
            unknown.append(pin)
    return outside, unknown


def format_path(design, arrival, endpoint):
    lines = []
    steps = design.path(arrival, endpoint["pin"], endpoint["clock"])
    previous = None
    for pin, time_here in steps:
        step = time_here if previous is None else time_here - previous
        lines.append(f"      {time_here:7.3f}  {step:+7.3f}  {describe_pin(pin)}")
        previous = time_here
    lines.append(f"      hold {endpoint['hold']:.3f}, required {endpoint['required']:.3f}, "
                 f"slack {endpoint['slack']:.3f} ns")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="routed design written by nextpnr-ecp5 --write")
    parser.add_argument("--work", required=True, help="folder for the extracted timing graph")
    parser.add_argument("--device", choices=sorted(routed_timing.DEVICES), default="85k")
    parser.add_argument("--skew", type=float, default=0.0,
                        help="clock skew in ns taken off every slack (nextpnr gives the global network none)")
    parser.add_argument("--clock", action="append", default=[],
                        help="clock that must have timed paths; repeat for each")
    parser.add_argument("--report", help="file for the full report")
    arguments = parser.parse_args()

    output = []

    def say(line=""):
        output.append(line)
        print(line)

    failures = []
    try:
        design = routed_timing.load(arguments.routed, arguments.work, arguments.device, log=say)
        arrival, dead_ends, endpoints, other_edge = hold_paths(design, arguments.skew)
    except TimingError as error:
        print(f"check_hold: cannot evaluate: {error}", file=sys.stderr)
        if arguments.report:
            Path(arguments.report).write_text("\n".join(output + [f"FAIL: cannot evaluate: {error}"]) + "\n")
        return 1

    say(f"hold check of {arguments.routed}")
    say(f"assumed clock skew {arguments.skew:.3f} ns, minimum delays for the data path, maximum hold times")
    say("")

    # things the check cannot time
    outside, unknown = untimed(design, dead_ends)
    if unknown:
        failures.append(f"{len(unknown)} register-driven inputs have no timing data")
        for pin in sorted(unknown)[:20]:
            say(f"  no timing data: {describe_pin(pin)}")
    if other_edge:
        failures.append(f"{len(other_edge)} same-clock paths change edge, which this check does not time")
    unclocked = [pin for pin, clock in design.clock_of.items() if clock is None]
    if unclocked:
        failures.append(f"{len(unclocked)} clock pins have no clock net, first {describe_pin(unclocked[0])}")
    gated = [pin for pin in arrival if pin[1] in routed_timing.CLOCK_PORTS]
    if gated:
        failures.append(f"{len(gated)} clock pins are driven from register outputs, first {describe_pin(gated[0])}")

    # worst slack per clock
    per_clock = defaultdict(list)
    for endpoint in endpoints:
        per_clock[endpoint["clock"][0]].append(endpoint)
    say(f"{'clock':24s} {'endpoints':>9s} {'worst slack ns':>14s}  worst endpoint")
    for clock in sorted(per_clock):
        worst = min(per_clock[clock], key=lambda endpoint: endpoint["slack"])
        say(f"{clock:24s} {len(per_clock[clock]):9d} {worst['slack']:14.3f}  {describe_pin(worst['pin'])}")
    clocks_seen = {clock for clock in per_clock}
    clocks_present = {clock[0] for clock in design.clock_of.values() if clock}
    for clock in sorted(clocks_present | set(arguments.clock)):
        if clock not in clocks_seen:
            say(f"{clock:24s} {0:9d} {'-':>14s}  no same-clock register path")
    for clock in arguments.clock:
        if clock not in clocks_seen:
            failures.append(f"clock {clock} has no timed hold path")

    # worst paths
    ranked = sorted(endpoints, key=lambda endpoint: endpoint["slack"])
    say("")
    say(f"{WORST_PATHS} worst paths (arrival, step, pin):")
    for number, endpoint in enumerate(ranked[:WORST_PATHS], 1):
        say(f"  {number:2d}. {endpoint['clock'][0]}: slack {endpoint['slack']:.3f} ns "
            f"at {describe_pin(endpoint['pin'])}")
        for line in format_path(design, arrival, endpoint):
            say(line)

    negative = [endpoint for endpoint in endpoints if endpoint["slack"] < 0]
    if negative:
        failures.append(f"{len(negative)} endpoints have negative hold slack")
    if not endpoints:
        failures.append("no hold path found")

    say("")
    say(f"{len(endpoints)} endpoint paths timed, {len(outside)} register-driven pad or clock-control inputs not "
        f"concerned")
    for failure in failures:
        say(f"FAIL: {failure}")
    if not failures:
        say("PASS: no negative hold slack")
    if arguments.report:
        Path(arguments.report).write_text("\n".join(output) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
