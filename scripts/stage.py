#!/usr/bin/env python3
"""Run a build stage only when the content of its inputs has changed.

A stage records the SHA-256 of its command and every input file in
build/stamps/NAME.sha256 after a successful run. File dates are ignored, so a
fresh checkout with a kept build folder does not rebuild what is up to date.
"""
import argparse
import glob
import hashlib
import os
import subprocess
import sys


def digest(command, patterns, outputs):
    hasher = hashlib.sha256()
    hasher.update("\0".join(command).encode())
    files = set()
    for pattern in patterns:
        matched = glob.glob(pattern, recursive=True)
        if not matched:
            sys.exit(f"stage: input pattern {pattern!r} matches no file")
        files.update(path for path in matched if os.path.isfile(path))
    for path in sorted(files):
        hasher.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            hasher.update(handle.read())
    for path in outputs:
        hasher.update(b"out\0" + path.encode())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--inputs", nargs="+", required=True)
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--stamps", default="build/stamps")
    # The command follows "--", so that its own options are not parsed here.
    argv = sys.argv[1:]
    split = argv.index("--") if "--" in argv else len(argv)
    args = parser.parse_args(argv[:split])
    command = argv[split + 1:]
    if not command:
        sys.exit("stage: no command given")

    stamp = os.path.join(args.stamps, args.name + ".sha256")
    current = digest(command, args.inputs, args.outputs)
    outputs_present = all(os.path.exists(path) for path in args.outputs)
    if outputs_present and os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == current:
                print(f"stage {args.name}: up to date")
                return 0

    if os.path.exists(stamp):
        os.remove(stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        print(f"stage {args.name}: failed with exit code {result.returncode}")
        return result.returncode
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        print(f"stage {args.name}: outputs missing after run: {' '.join(missing)}")
        return 1

    os.makedirs(args.stamps, exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(current + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
