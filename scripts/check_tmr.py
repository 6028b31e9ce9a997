#!/usr/bin/env python3
"""Check that every triplicated register survived synthesis as three flip-flops and three voters per bit."""

import argparse
import json
import sys

FF_TYPES = ("TRELLIS_FF",)
FF_PREFIXES = ("$_DFF", "$_SDFF", "$_ALDFF", "$_DLATCH", "$dff", "$adff", "$sdff", "$aldff", "$dffsr")
LUT_TYPES = ("LUT4", "LUT3", "LUT2", "LUT1", "$lut", "TRELLIS_COMB")
COPIES = ("copy_a", "copy_b", "copy_c")
STATE_NET = "state"
MARKER_NET = "vote"


class NetlistError(Exception):
    pass


def is_ff(cell_type):
    return cell_type in FF_TYPES or cell_type.startswith(FF_PREFIXES)


def is_lut(cell_type):
    return cell_type in LUT_TYPES


def split_name(name, attributes):
    hdlname = attributes.get("hdlname")
    if isinstance(hdlname, str) and hdlname:
        return tuple(hdlname.split(" "))
    return tuple(name.lstrip("\\").split("."))


def find_top(modules, requested):
    if requested:
        if requested not in modules:
            raise NetlistError(f"top module '{requested}' is not in the netlist")
        return requested

    marked = [name for name, module in modules.items()
              if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
    if len(marked) == 1:
        return marked[0]

    used = {cell["type"] for module in modules.values() for cell in module.get("cells", {}).values()}
    roots = [name for name, module in modules.items()
             if name not in used and not is_blackbox(module) and not name.startswith("$")]
    if len(roots) == 1:
        return roots[0]
    raise NetlistError("cannot tell the top module (give --top); candidates: " + ", ".join(sorted(marked or roots)))


def is_blackbox(module):
    attributes = module.get("attributes", {})
    return any(str(attributes.get(key, "0")).strip("0") != "" for key in ("blackbox", "whitebox"))


class FlatNetlist:
    """Every leaf cell and named net of the design, with hierarchical paths and global net ids."""

    def __init__(self, modules, top):
        self.modules = modules
        self.cells = []
        self.nets = {}
        self.next_id = 0
        self.walk(top, (), {}, 0)

    def fresh(self):
        self.next_id += 1
        return f"n{self.next_id}"

    def walk(self, module_name, path, port_map, depth):
        if depth > 64:
            raise NetlistError("hierarchy deeper than 64 levels, probably recursive")
        module = self.modules[module_name]
        local = dict(port_map)

        def resolve(bit):
            if isinstance(bit, str):
                return bit
            if bit not in local:
                local[bit] = self.fresh()
            return local[bit]

        for net_name, net in module.get("netnames", {}).items():
            full = path + split_name(net_name, net.get("attributes", {}))
            self.nets.setdefault(full, [resolve(bit) for bit in net["bits"]])

        for cell_name, cell in module.get("cells", {}).items():
            cell_path = path + split_name(cell_name, cell.get("attributes", {}))
            cell_type = cell["type"]
            connections = {port: [resolve(bit) for bit in bits]
                           for port, bits in cell.get("connections", {}).items()}
            child = self.modules.get(cell_type)
            if child is not None and not is_blackbox(child) and child.get("cells") is not None:
                child_map = {}
                for port, info in child.get("ports", {}).items():
                    outer = connections.get(port)
                    if outer is None:
                        continue
                    for inner_bit, outer_bit in zip(info["bits"], outer):
                        if not isinstance(inner_bit, str):
                            child_map[inner_bit] = outer_bit
                self.walk(cell_type, cell_path, child_map, depth + 1)
            else:
                self.cells.append({
                    "path": cell_path,
                    "type": cell_type,
                    "connections": connections,
                    "directions": cell.get("port_directions", {}),
                })


def output_ports(cell):
    directions = cell["directions"]
    if directions:
        return [port for port, direction in directions.items() if direction == "output"]
    if is_ff(cell["type"]):
        return ["Q"]
    if cell["type"] == "TRELLIS_COMB":
        return ["F", "OFX"]
    return ["Z", "Y"]


def check(netlist, shared_voter=False):
    drivers = {}
    readers = {}
    for cell in netlist.cells:
        outputs = set(output_ports(cell))
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, str) and not bit.startswith("n"):
                    continue
                if port in outputs:
                    drivers.setdefault(bit, []).append(cell)
                else:
                    readers.setdefault(bit, []).append(cell)

    groups = sorted({path[:-2] for path in netlist.nets
                     if len(path) >= 2 and path[-1] in (STATE_NET, MARKER_NET) and path[-2] in COPIES})
    errors = []
    bits_checked = 0

    for group in groups:
        label = ".".join(group) or "<top>"
        states = [netlist.nets.get(group + (copy, STATE_NET)) for copy in COPIES]
        missing = [copy for copy, state in zip(COPIES, states) if state is None]
        if missing:
            errors.append(f"{label}: no state net left for {', '.join(missing)}, so the copy hierarchy "
                          f"was dissolved and the copies may have been merged")
            continue
        if len({len(state) for state in states}) != 1:
            errors.append(f"{label}: the copies differ in width")
            continue

        for index in range(len(states[0])):
            bits_checked += 1
            where = f"{label} bit {index}"
            nets = [state[index] for state in states]
            if any(not net.startswith("n") for net in nets):
                errors.append(f"{where}: a copy is tied to a constant")
                continue
            if len(set(nets)) != 3:
                errors.append(f"{where}: copies share one net, so flip-flops were merged")
                continue

            flops = []
            for copy, net in zip(COPIES, nets):
                driving = [cell for cell in drivers.get(net, []) if is_ff(cell["type"])]
                if len(driving) != 1:
                    errors.append(f"{where}: {copy} has {len(driving)} flip-flops driving its state")
                    continue
                # The flip-flop's cell name is not checked: synthesis names a cell after
                # any net it drives, and a copy that also serves an identical register
                # elsewhere may carry that register's name.
                flops.append(id(driving[0]))
            if len(flops) == 3 and len(set(flops)) != 3:
                errors.append(f"{where}: copies share a flip-flop")

            if shared_voter:
                # one majority LUT anywhere that reads all three copies
                voters = [cell for cell in readers.get(nets[0], [])
                          if is_lut(cell["type"])
                          and all(any(net in bits for bits in cell["connections"].values()) for net in nets)]
                if not voters:
                    errors.append(f"{where}: no voter LUT reads all three copies")
                continue

            for copy in COPIES:
                inside = group + (copy,)
                voters = [cell for cell in readers.get(nets[0], [])
                          if is_lut(cell["type"]) and cell["path"][:len(inside)] == inside
                          and all(any(net in bits for bits in cell["connections"].values()) for net in nets)]
                if not voters:
                    errors.append(f"{where}: no voter LUT of {copy} reads all three copies")

    return groups, bits_checked, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="yosys JSON netlist written after synth_ecp5")
    parser.add_argument("--top", help="top module name (default: the module marked top)")
    parser.add_argument("--quiet", action="store_true", help="print only errors and the summary")
    parser.add_argument("--shared-voter", action="store_true",
                        help="accept one voter per bit shared by the three copies (flattened netlist)")
    args = parser.parse_args()

    try:
        with open(args.netlist, encoding="utf-8") as handle:
            data = json.load(handle)
        modules = data.get("modules") if isinstance(data, dict) else None
        if not isinstance(modules, dict) or not modules:
            raise NetlistError("no modules in the file")
        top = find_top(modules, args.top)
        netlist = FlatNetlist(modules, top)
        groups, bits_checked, errors = check(netlist, args.shared_voter)
    except (OSError, ValueError, KeyError, TypeError, AttributeError, NetlistError) as error:
        print(f"check_tmr: FAIL: cannot read {args.netlist}: {error}", file=sys.stderr)
        return 2

    for error in errors:
        print(f"check_tmr: {error}", file=sys.stderr)

    if not groups:
        print(f"check_tmr: FAIL: no triplicated register found in {args.netlist} "
              f"(top {top}, {len(netlist.cells)} cells); if the design has any, read_slang "
              f"needs --best-effort-hierarchy to keep their copies", file=sys.stderr)
        return 1
    if errors:
        print(f"check_tmr: FAIL: {len(errors)} problems in {len(groups)} groups", file=sys.stderr)
        return 1

    if not args.quiet:
        for group in groups:
            print(f"check_tmr: ok {'.'.join(group) or '<top>'}")
    voters = "one shared voter" if args.shared_voter else "three voters"
    print(f"check_tmr: PASS: {len(groups)} groups, {bits_checked} bits, "
          f"three flip-flops and {voters} each")
    return 0


if __name__ == "__main__":
    sys.exit(main())
