#!/usr/bin/env python3
"""List the copy flip-flops of every triplicated register for the region constraints.

A flip-flop belongs to copy a, b or c when its output net carries the name of
a copy's state (tmr_reg) or stage (tmr_reset_sync, tmr_sync) in the netlist.
Cell names are not used, because synthesis names many other cells after the
copies' nets. The check fails when a register lacks a copy, or when a carry
chain drives flip-flops of more than one copy, which the placer packs into the
chain's slices and could then never place.
"""
import argparse
import collections
import json
import re
import sys

COPY_NET = re.compile(r"^(?P<register>.*)\.(?:copy|sync)_(?P<copy>[abc])\.(?P<net>state|stage|data_out)(?:\[\d+\])?$")


def load(path, top):
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    if top not in modules:
        raise SystemExit(f"tmr_copies: top module {top} not in {path}")
    return modules[top]


def bit_names(module):
    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        bits = net["bits"]
        for index, bit in enumerate(bits):
            if isinstance(bit, int):
                names[bit].append(name if len(bits) == 1 else f"{name}[{index}]")
    return names


def copies_of(module):
    names = bit_names(module)
    copies = {}
    groups = collections.defaultdict(set)
    for cell_name, cell in module["cells"].items():
        if cell["type"] != "TRELLIS_FF":
            continue
        found = set()
        for net_name in names.get(cell["connections"]["Q"][0], []):
            match = COPY_NET.match(net_name)
            if match:
                found.add((match.group("register"), match.group("net"), match.group("copy"),
                           net_name[net_name.rfind("["):] if net_name.endswith("]") else ""))
        letters = {item[2] for item in found}
        if len(letters) > 1:
            raise SystemExit(f"tmr_copies: {cell_name} drives nets of copies {''.join(sorted(letters))}")
        if letters:
            letter = letters.pop()
            copies[cell_name] = letter
            for register, net, _, index in found:
                groups[(register, net, index)].add(letter)
    return copies, groups


def shared_chains(module, copies):
    cells = module["cells"]
    carry_out = {}
    for name, cell in cells.items():
        if cell["type"] == "CCU2C":
            carry_out[cell["connections"]["COUT"][0]] = name
    parent = {}
    for name, cell in cells.items():
        if cell["type"] == "CCU2C":
            parent[name] = carry_out.get(cell["connections"]["CIN"][0], name)

    def root(name):
        while parent[name] != name:
            name = parent[name]
        return name

    sum_driver = {}
    for name, cell in cells.items():
        if cell["type"] == "CCU2C":
            for port in ("S0", "S1"):
                for bit in cell["connections"].get(port, []):
                    sum_driver[bit] = name
    chains = collections.defaultdict(set)
    for cell_name, letter in copies.items():
        bit = cells[cell_name]["connections"]["DI"][0]
        if bit in sum_driver:
            chains[root(sum_driver[bit])].add(letter)
    return sorted(chain for chain, letters in chains.items() if len(letters) > 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", default="trigger_top")
    parser.add_argument("--out", help="JSON file of cell name to copy letter")
    args = parser.parse_args()

    module = load(args.netlist, args.top)
    copies, groups = copies_of(module)
    incomplete = sorted(key for key, letters in groups.items() if letters != {"a", "b", "c"})
    chains = shared_chains(module, copies)
    counts = collections.Counter(copies.values())

    print(f"tmr_copies: {len(groups)} copy groups, flip-flops a={counts['a']} b={counts['b']} c={counts['c']}")
    for register, net, index in incomplete[:20]:
        print(f"tmr_copies: incomplete group {register}.{net}{index}: {''.join(sorted(groups[(register, net, index)]))}")
    for chain in chains[:20]:
        print(f"tmr_copies: carry chain {chain} drives several copies")
    if not groups or incomplete or chains:
        print(f"tmr_copies: FAIL, {len(incomplete)} incomplete groups, {len(chains)} shared carry chains")
        return 1

    if args.out:
        with open(args.out, "w") as handle:
            json.dump(copies, handle)
    print("tmr_copies: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
