#!/usr/bin/env python3
"""Line coverage of rtl/ per file from lcov data (verilator_coverage --write-info)."""
import argparse
import sys

KNOWN_RECORDS = ("TN", "SF", "DA", "BRDA", "BRF", "BRH", "LF", "LH", "FN", "FNDA", "FNF", "FNH", "VER")


class CoverageError(Exception):
    pass


def design_path(path):
    """The path from rtl/ on, or None for a file outside the design."""
    marker = path.rfind("/rtl/")
    if marker >= 0:
        return path[marker + 1:]
    return path if path.startswith("rtl/") else None


def read_info(path, lines_by_file):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CoverageError(f"{path}: {error.strerror}")
    current = None
    records = 0
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if line == "end_of_record":
            current = None
            continue
        kind, colon, value = line.partition(":")
        if not colon or kind not in KNOWN_RECORDS:
            raise CoverageError(f"{path}:{number}: unparsed line {line!r}")
        if kind == "SF":
            current = design_path(value)
            if current is not None:
                lines_by_file.setdefault(current, {})
        elif kind == "DA":
            fields = value.split(",")
            if len(fields) < 2 or not fields[0].isdigit() or not fields[1].lstrip("-").isdigit():
                raise CoverageError(f"{path}:{number}: unparsed line {line!r}")
            records += 1
            if current is not None:
                line_number, hits = int(fields[0]), int(fields[1])
                counts = lines_by_file[current]
                counts[line_number] = max(counts.get(line_number, 0), hits)
    if records == 0:
        raise CoverageError(f"{path}: no line records")


def summarize(lines_by_file):
    rows = []
    for name in sorted(lines_by_file):
        counts = lines_by_file[name]
        if not counts:
            continue
        rows.append((name, sum(1 for hits in counts.values() if hits > 0), len(counts)))
    if not rows:
        raise CoverageError("no line of rtl/ in the coverage data")
    return rows


def percent(hit, found):
    return 100.0 * hit / found


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("info", nargs="+", help="lcov files, merged by line")
    parser.add_argument("--min", type=float, required=True, help="least total line coverage in percent")
    parser.add_argument("--markdown", action="store_true", help="print a Markdown table")
    args = parser.parse_args(argv)

    lines_by_file = {}
    try:
        for path in args.info:
            read_info(path, lines_by_file)
        rows = summarize(lines_by_file)
    except CoverageError as error:
        print(f"coverage: {error}", file=sys.stderr)
        return 2

    total_hit = sum(hit for _, hit, _ in rows)
    total_found = sum(found for _, _, found in rows)
    total = percent(total_hit, total_found)
    if args.markdown:
        print("| File | Lines hit | Lines | Coverage |")
        print("|---|---|---|---|")
        for name, hit, found in rows:
            print(f"| {name} | {hit:,} | {found:,} | {percent(hit, found):.1f} % |")
        print(f"| total | {total_hit:,} | {total_found:,} | {total:.1f} % |")
    else:
        width = max(len(name) for name, _, _ in rows)
        for name, hit, found in rows:
            print(f"{name:<{width}}  {hit:6d} / {found:6d}  {percent(hit, found):5.1f} %")
        print(f"{'total':<{width}}  {total_hit:6d} / {total_found:6d}  {total:5.1f} %")

    if total < args.min:
        print(f"coverage: total line coverage {total:.1f} % is below {args.min:g} %", file=sys.stderr)
        return 1
    print(f"coverage: total line coverage {total:.1f} % meets {args.min:g} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
