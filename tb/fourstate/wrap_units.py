#!/usr/bin/env python3
"""A wrapper that picks one of yosys's elaborations of a unit by a parameter value."""
import argparse
import pathlib
import re
import sys


def ports_of(path, module):
    text = path.read_text()
    header = re.search(rf"^module\s+{module}\s*\((.*?)\);", text, re.S | re.M)
    if header is None:
        sys.exit(f"wrap_units: no module {module} in {path}")
    order = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():text.index("endmodule", header.end())]
    declarations = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*(\w+)\s*;", body, re.M):
        declarations[match.group(3)] = (match.group(1), match.group(2) or "")
    missing = [name for name in order if name not in declarations]
    if missing:
        sys.exit(f"wrap_units: {path}: no declaration of {', '.join(missing)}")
    return [(name, *declarations[name]) for name in order]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="the unit's module name")
    parser.add_argument("--select", required=True, help="parameter that picks the elaboration")
    parser.add_argument("--keep", nargs="*", default=[], help="further parameters taken and ignored")
    parser.add_argument("--out", required=True)
    parser.add_argument("variants", nargs="+", help="value=file, the module in file being NAME_value")
    args = parser.parse_args()

    variants = []
    for item in args.variants:
        value, _, file = item.partition("=")
        variants.append((value, pathlib.Path(file)))
    ports = ports_of(variants[0][1], f"{args.name}_{variants[0][0]}")
    for value, file in variants[1:]:
        if ports_of(file, f"{args.name}_{value}") != ports:
            sys.exit(f"wrap_units: {file} has other ports than {variants[0][1]}")

    parameters = [f"  parameter {args.select} = {variants[0][0]}"]
    parameters += [f"  parameter {name} = 0" for name in args.keep]
    lines = [f"// Written by tb/fourstate/wrap_units.py from yosys's elaborations of {args.name}",
             f"module {args.name} #(", ",\n".join(parameters), ") (",
             ",\n".join(f"  {name}" for name, _, _ in ports), ");"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for name, direction, width in ports]
    connections = ", ".join(f".{name}({name})" for name, _, _ in ports)
    for index, (value, _) in enumerate(variants):
        keyword = "if" if index == 0 else "else if"
        lines.append(f"  {keyword} ({args.select} == {value}) begin : variant_{value}")
        lines.append(f"    {args.name}_{value} unit ({connections});")
        lines.append("  end")
    lines.append(f"  else begin : unknown\n    initial $fatal(1, \"%m: no elaboration for {args.select} %0d\", "
                 f"{args.select});\n  end")
    lines.append("endmodule")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
