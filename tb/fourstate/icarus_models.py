#!/usr/bin/env python3
"""Copies of the bench's primitive models with the constructs Icarus rejects rewritten."""
import argparse
import pathlib
import re
import sys

ARRAY = re.compile(r"localparam\s+(int|bit)\s+(\w+)\s*\[4\]\s*=\s*'\{(.*?)\};", re.S)

# Icarus does not take automatic variables inside an always block. A
# nonblocking assignment with an intra-assignment delay is a transport delay
# as well, so every edge of A still reaches Z on its own.
DELAY_BLOCK = re.compile(r"always @\(A\) begin\s*automatic.*?join_none\s*end", re.S)
DELAY_REPLACEMENT = "always @(A) Z <= #(STEP_PS * tap) A;"


def rewrite_arrays(text):
    """Four-entry parameter arrays become lookup functions."""
    names = []

    def function(match):
        kind, name, body = match.groups()
        entries = [entry.strip() for entry in body.split(",")]
        if len(entries) != 4:
            raise ValueError(f"{name}: expected four entries")
        names.append(name)
        cases = "\n".join(f"      {index}: {name}_at = {entry};" for index, entry in enumerate(entries))
        return (f"function automatic {kind} {name}_at(input int index);\n    case (index)\n{cases}\n"
                f"      default: {name}_at = 0;\n    endcase\n  endfunction")

    text = ARRAY.sub(function, text)
    for name in names:
        text = re.sub(rf"\b{name}\[(\w+)\]", rf"{name}_at(\1)", text)
    return text, names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", required=True, help="the bench's model folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    models = pathlib.Path(args.models)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    for path in sorted(models.glob("*.sv")):
        text = path.read_text()
        if path.name == "EHXPLLL.sv":
            text, names = rewrite_arrays(text)
            if sorted(names) != ["CPHASE", "DIVIDER", "ENABLED", "FPHASE"]:
                sys.exit(f"icarus_models: EHXPLLL arrays not as expected: {names}")
        elif path.name == "DELAYF.sv":
            text, count = DELAY_BLOCK.subn(DELAY_REPLACEMENT, text)
            if count != 1:
                sys.exit("icarus_models: DELAYF transport block not found")
        (out / path.name).write_text(f"// Rewritten for Icarus by tb/fourstate/icarus_models.py from {path.name}\n"
                                     + text)


if __name__ == "__main__":
    main()
