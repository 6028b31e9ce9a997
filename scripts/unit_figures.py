#!/usr/bin/env python3
"""LUT4 equivalents, flip-flops, block RAMs and multipliers per unit of a synthesized netlist."""
import argparse
import collections
import json
import re
import sys

# Cells go to a unit by their names in the flattened netlist, which is
# approximate for logic that synthesis shares between units.
UNITS = [
    ("Finder engines (8)", r"^processing\.g_engine\["),
    ("Lanes (4)", r"^processing\.g_lane\["),
    ("Link units (6)", r"^g_link\["),
    ("Frame register", r"^processing\.frames\."),
    ("Decision unit and buffer", r"^processing\.decisions"),
    ("Readout unit", r"^readout"),
    ("MAC and register master", r"^mac\."),
    ("Register map, targets, counters", r"^registers\."),
]
REST = "Sequencer, ring reader, tick, control and the rest"
LUT_WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 4}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="yosys JSON netlist of trigger_top")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        modules = json.load(handle)["modules"]
    tops = [m for m in modules.values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1 or not tops[0]["cells"]:
        sys.exit("unit_figures: no single top module with cells in %s" % args.netlist)

    figures = collections.defaultdict(collections.Counter)
    for name, cell in tops[0]["cells"].items():
        unit = next((u for u, pattern in UNITS if re.search(pattern, name)), REST)
        kind = cell["type"]
        if kind in LUT_WEIGHT:
            figures[unit]["lut"] += LUT_WEIGHT[kind]
        elif kind in ("TRELLIS_FF", "DP16KD", "MULT18X18D"):
            figures[unit][kind] += 1

    total = collections.Counter()
    print("%-52s %8s %8s %5s %5s" % ("Unit", "LUTs", "FFs", "EBRs", "Mults"))
    for unit in [u for u, _ in UNITS] + [REST]:
        row = figures[unit]
        total.update(row)
        print("%-52s %8d %8d %5d %5d" % (unit, row["lut"], row["TRELLIS_FF"], row["DP16KD"], row["MULT18X18D"]))
    print("%-52s %8d %8d %5d %5d" % ("Total", total["lut"], total["TRELLIS_FF"], total["DP16KD"], total["MULT18X18D"]))
    if total["lut"] == 0 or total["TRELLIS_FF"] == 0:
        sys.exit("unit_figures: no LUT or flip-flop in the netlist")


if __name__ == "__main__":
    main()
