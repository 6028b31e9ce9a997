#!/usr/bin/env python3
"""Prepare the top-level testbench stimulus: link words, accept slots and expected decisions."""

import argparse
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, ROOT)

from model.link import FRAME_WORDS, SEGMENT_WORDS, encode_frame  # noqa: E402

LINKS = 6
TICKS_PER_FRAME = 8
FRAME_FIELDS = 1 + 1 + 120 + 16 + 16 + 1
GENERATOR = "tb/top/stimulus.py"

# The bench checks that every hex file ends with its own word.
LINK_SENTINEL = 0x5A5A
CONTROL_SENTINEL = 0x5A5A5A5A5A5A5A5A
MASKED_SENTINEL = 0x5A5A5A5A5A5A

# accept slot commands
IDLE, ACCEPT, RESYNC, RESET = 0, 1, 2, 3

# control word fields
EXPECTED_SHIFT = 0
ALTERNATIVE_SHIFT = 8
EITHER_BIT = 16
MODEL_BIT = 17
COMMAND_SHIFT = 20
DROP_SHIFT = 24
MASK_SHIFT = 32
ALTERNATIVE_MASK_SHIFT = 40


class StimulusError(Exception):
    pass


def run_models(runs, args):
    """Model runs side by side, one (folder, masked frame:link pairs) each."""
    processes = []
    for out, masks in runs:
        command = [sys.executable, "-m", "model.vectors", "--events", str(args.events), "--seed", str(args.seed),
                   "--kind", args.kind, "--out", out]
        if masks:
            command += ["--mask-links", ",".join(f"{frame}:{link}" for frame, link in sorted(masks))]
        if args.full_occupancy:
            command.append("--full-occupancy")
        if args.constants:
            command += ["--constants", args.constants]
        processes.append((command, subprocess.Popen(command, cwd=ROOT)))
    failed = [command for command, process in processes if process.wait() != 0]
    if failed:
        raise StimulusError(f"model run failed: {' '.join(failed[0][:8])} ...")


def read_links(path, events):
    frames = [[None] * LINKS for _ in range(events)]
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) != events * LINKS:
        raise StimulusError(f"{path}: {len(lines)} lines, expected {events * LINKS}")
    for number, line in enumerate(lines):
        fields = line.split()
        if len(fields) != 2 + FRAME_WORDS:
            raise StimulusError(f"{path}:{number + 1}: {len(fields)} fields, expected {2 + FRAME_WORDS}")
        frame, link = divmod(number, LINKS)
        if int(fields[0], 16) != frame % 4096 or int(fields[1], 16) != link:
            raise StimulusError(f"{path}:{number + 1}: frame or link out of order")
        frames[frame][link] = [int(word, 16) for word in fields[2:]]
    return frames


def read_decisions(path, events):
    decisions = []
    masks = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) != events:
        raise StimulusError(f"{path}: {len(lines)} lines, expected {events}")
    for number, line in enumerate(lines):
        fields = line.split()
        if len(fields) != FRAME_FIELDS:
            raise StimulusError(f"{path}:{number + 1}: {len(fields)} fields, expected {FRAME_FIELDS}")
        if int(fields[0], 16) != number % 4096:
            raise StimulusError(f"{path}:{number + 1}: frame out of order")
        masks.append(int(fields[1], 16))
        decisions.append(int(fields[-1], 16))
    return decisions, masks


def idle_frame(frame):
    return [encode_frame(frame % 4096, link, [0] * SEGMENT_WORDS, 0) for link in range(LINKS)]


def parse_pairs(text, count, name):
    items = []
    for item in text.replace(",", " ").split():
        parts = item.split(":")
        if len(parts) != count:
            raise StimulusError(f"{name}: '{item}' needs {count} fields separated by ':'")
        items.append(tuple(int(part) for part in parts))
    return items


def launch_range(frame, latency):
    first = TICKS_PER_FRAME * (frame + 1) + latency
    return first, first + TICKS_PER_FRAME


def build(args):
    os.makedirs(args.out, exist_ok=True)
    events = args.events
    preamble = args.preamble
    postamble = args.postamble
    latency = args.latency
    total = preamble + events + postamble
    if preamble < 20:
        raise StimulusError("the preamble needs at least 20 frames for the accept slot phase")
    if not 1 <= latency <= 80:
        raise StimulusError(f"latency {latency} is outside 1 to 80 ticks")

    masks = set(parse_pairs(args.mask_links, 2, "--mask-links"))
    for frame, link in masks:
        if not (0 <= link < LINKS and 0 <= frame < events):
            raise StimulusError(f"--mask-links {frame}:{link} is outside the run")
    drops = parse_pairs(args.drop, 3, "--drop")
    for link, first, last in drops:
        if not (0 <= link < LINKS and 0 <= first < last <= events):
            raise StimulusError(f"--drop {link}:{first}:{last} is outside the run")

    # A link expected masked but sent intact, or a CRC error listed but not
    # sent, makes a wrong expectation, which the bench must report.
    wrong = set(parse_pairs(args.expect_mask, 2, "--expect-mask"))
    expected_masks = masks | wrong
    phantoms = set(parse_pairs(args.phantom_crc, 2, "--phantom-crc"))
    for frame, link in phantoms:
        if not (0 <= link < LINKS and 0 <= frame < events) or (frame, link) in masks:
            raise StimulusError(f"--phantom-crc {frame}:{link} is outside the run or sent with a bad CRC")

    # Model runs: the link words, the expected decisions, every dropped or
    # retraining link masked, each link masked in every frame on top of
    # either of the two (for frames that a failed eye probe costs), and no
    # planted mask at all.
    nominal_dir = os.path.join(args.out, "model")
    expected_dir = os.path.join(args.out, "model_expected") if wrong else nominal_dir
    masked_dir = os.path.join(args.out, "model_masked")
    clean_dir = os.path.join(args.out, "model_clean")
    single_dirs = [os.path.join(args.out, f"model_link{link}") for link in range(LINKS)]
    dropped_dirs = [os.path.join(args.out, f"model_dropped_link{link}") for link in range(LINKS)]
    dropped = set(expected_masks)
    for link, first, last in drops:
        for frame in range(first, min(events, last + args.retrain_frames)):
            dropped.add((frame, link))
    runs = [(nominal_dir, masks)]
    if wrong:
        runs.append((expected_dir, expected_masks))
    if drops:
        runs.append((masked_dir, dropped))
    if masks:
        runs.append((clean_dir, set()))
    for link in range(LINKS):
        runs.append((single_dirs[link], expected_masks | {(frame, link) for frame in range(events)}))
        if drops:
            runs.append((dropped_dirs[link], dropped | {(frame, link) for frame in range(events)}))
    run_models(runs, args)

    links = read_links(os.path.join(nominal_dir, "links.txt"), events)
    decisions, link_masks = read_decisions(os.path.join(expected_dir, "frames.txt"), events)
    alternative = list(decisions)
    alternative_masks = list(link_masks)
    if drops:
        alternative, alternative_masks = read_decisions(os.path.join(masked_dir, "frames.txt"), events)
    single = [read_decisions(os.path.join(folder, "frames.txt"), events)[0] for folder in single_dirs]
    single_dropped = single
    if drops:
        single_dropped = [read_decisions(os.path.join(folder, "frames.txt"), events)[0] for folder in dropped_dirs]
    dropped_frames = set()

    # per-frame control words, bench frame F at index F + preamble
    expected = [0] * total
    other = [0] * total
    either = [False] * total
    model = [False] * total
    command = [IDLE] * total
    drop_mask = [0] * total
    mask = [0] * total
    other_mask = [0] * total
    for k in range(events):
        expected[preamble + k] = decisions[k]
        other[preamble + k] = decisions[k]
        model[preamble + k] = True
        mask[preamble + k] = link_masks[k]
        other_mask[preamble + k] = link_masks[k]

    for link, first, last in drops:
        for k in range(first, last):
            dropped_frames.add(k)
            drop_mask[preamble + k] |= 1 << link
            expected[preamble + k] = alternative[k]
            other[preamble + k] = alternative[k]
            mask[preamble + k] = alternative_masks[k]
            other_mask[preamble + k] = alternative_masks[k]
        for k in range(last, min(events, last + args.retrain_frames)):
            if not either[preamble + k]:
                either[preamble + k] = True
                other[preamble + k] = alternative[k]
                other_mask[preamble + k] = alternative_masks[k]

    # Disturbances in mid-traffic: frames launched while the disturbance
    # holds the outputs off must be zero, and frames around it may be zero.
    hooks = []
    for name, text, grace in (("proc_reset", args.proc_reset, args.reset_grace),
                              ("ref_stop", args.ref_stop, args.ref_grace)):
        for frame, ticks in parse_pairs(text, 2, f"--{name.replace('_', '-')}"):
            start = TICKS_PER_FRAME * frame + 3
            end = start + ticks
            hooks.append((name, start, ticks))
            for index in range(total):
                first, last = launch_range(index - preamble, latency)
                if first >= start + grace and last <= end:
                    expected[index] = 0
                    other[index] = 0
                    either[index] = False
                elif last > start and first < end + args.recovery_frames * TICKS_PER_FRAME:
                    other[index] = 0
                    either[index] = True

    # accept line: a resync before frame 0, accepts every few frames
    command[preamble - 1] = RESYNC
    accepted = []
    if args.accept_every > 0:
        for k in range(args.accept_every - 1, events, args.accept_every):
            slot = k + 1 + args.accept_latency // TICKS_PER_FRAME
            if slot < events + postamble:
                command[preamble + slot] = ACCEPT
                accepted.append(k)
    for frame in parse_pairs(args.reset_command, 1, "--reset-command"):
        command[preamble + frame[0]] = RESET

    if args.corrupt_decision is not None:
        k = args.corrupt_decision
        if not 0 <= k < events:
            raise StimulusError(f"--corrupt-decision {k} is outside the run")
        expected[preamble + k] ^= 0x05
        other[preamble + k] = expected[preamble + k]
        either[preamble + k] = False

    # link words
    with open(os.path.join(args.out, "links.hex"), "w") as handle:
        handle.write(f"// generated by {GENERATOR}\n")
        for index in range(total):
            frame = index - preamble
            words = links[frame] if 0 <= frame < events else idle_frame(frame)
            for link in range(LINKS):
                handle.write("\n".join(f"{word:04x}" for word in words[link]) + "\n")
        handle.write(f"{LINK_SENTINEL:04x}\n")

    with open(os.path.join(args.out, "control.hex"), "w") as handle:
        handle.write(f"// generated by {GENERATOR}\n")
        for index in range(total):
            word = (expected[index] << EXPECTED_SHIFT) | (other[index] << ALTERNATIVE_SHIFT)
            word |= (either[index] << EITHER_BIT) | (model[index] << MODEL_BIT)
            word |= (command[index] << COMMAND_SHIFT) | (drop_mask[index] << DROP_SHIFT)
            word |= (mask[index] << MASK_SHIFT) | (other_mask[index] << ALTERNATIVE_MASK_SHIFT)
            handle.write(f"{word:016x}\n")
        handle.write(f"{CONTROL_SENTINEL:016x}\n")

    # decision bits of every model frame with one more link masked, one
    # nibble per link, for the expected mask and then for the other one
    with open(os.path.join(args.out, "masked.hex"), "w") as handle:
        handle.write(f"// generated by {GENERATOR}\n")
        for index in range(total):
            k = index - preamble
            word = 0
            if 0 <= k < events:
                primary = single_dropped if k in dropped_frames else single
                for link in range(LINKS):
                    word |= (primary[link][k] & 0xF) << (4 * link)
                    word |= (single_dropped[link][k] & 0xF) << (4 * link + 24)
            handle.write(f"{word:012x}\n")
        handle.write(f"{MASKED_SENTINEL:012x}\n")

    check_from = -TICKS_PER_FRAME * (preamble - args.settle_frames)
    with open(os.path.join(args.out, "run.txt"), "w") as handle:
        handle.write(f"# generated by {GENERATOR}\n")
        handle.write(f"preamble {preamble}\nframes {events}\npostamble {postamble}\n")
        handle.write(f"latency {latency}\ncheck_from {check_from}\n")
        for name, start, ticks in hooks:
            handle.write(f"{name} {start} {ticks}\n")
        for frame, link in sorted(masks | phantoms):
            handle.write(f"crc_error {frame} {link}\n")
        for link, first, last in drops:
            handle.write(f"drop {link} {first} {last}\n")
        handle.write(f"accepts {len(accepted)}\n")

    print(f"stimulus: {preamble} preamble, {events} model and {postamble} closing frames in {args.out}, "
          f"{len(accepted)} accepts, {len(drops)} drops, {len(hooks)} disturbances, latency {latency}")
    if masks:
        nominal, _ = read_decisions(os.path.join(clean_dir, "frames.txt"), events)
        for frame, link in sorted(masks):
            if 0 <= frame < events:
                print(f"stimulus: frame {frame} link {link} sent with a bad CRC, decision {decisions[frame]:02x} "
                      f"masked, {nominal[frame]:02x} intact")
    for frame, link in sorted(wrong):
        print(f"stimulus: frame {frame} link {link} expected masked but sent intact")
    for frame, link in sorted(phantoms):
        print(f"stimulus: frame {frame} link {link} listed with a bad CRC but sent intact and expected unmasked")
    if args.corrupt_decision is not None:
        print(f"stimulus: expected decision of frame {args.corrupt_decision} changed to "
              f"{expected[preamble + args.corrupt_decision]:02x}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--events", type=int, required=True)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--kind", choices=("signal", "background", "mixed"), default="mixed")
    parser.add_argument("--latency", type=int, required=True, help="L in ticks")
    parser.add_argument("--preamble", type=int, default=1200, help="idle frames before frame 0")
    parser.add_argument("--postamble", type=int, default=12, help="idle frames after the last one")
    parser.add_argument("--settle-frames", type=int, default=64,
                        help="preamble frames before the decision check starts")
    parser.add_argument("--full-occupancy", action="store_true")
    parser.add_argument("--constants", help="constants.json for the model")
    parser.add_argument("--mask-links", default="", help="frame:link pairs sent with a bad CRC")
    parser.add_argument("--expect-mask", default="",
                        help="frame:link pairs expected masked but sent intact (a bad input for the bench)")
    parser.add_argument("--phantom-crc", default="",
                        help="frame:link pairs listed with a bad CRC but sent intact (a bad input for the bench)")
    parser.add_argument("--drop", default="", help="link:first:last, link driven low for frames first to last-1")
    parser.add_argument("--retrain-frames", type=int, default=2850,
                        help="frames after a drop in which the link may still be masked, one training of 570 us")
    parser.add_argument("--proc-reset", default="", help="frame:ticks, proc reset from tick 8*frame+3")
    parser.add_argument("--ref-stop", default="", help="frame:ticks, reference stopped from tick 8*frame+3")
    parser.add_argument("--reset-grace", type=int, default=8, help="ticks before a proc reset must show")
    parser.add_argument("--ref-grace", type=int, default=48, help="ticks before a reference loss must show")
    parser.add_argument("--recovery-frames", type=int, default=16,
                        help="frames after a disturbance that may still be zero")
    parser.add_argument("--accept-every", type=int, default=37)
    parser.add_argument("--accept-latency", type=int, default=64)
    parser.add_argument("--reset-command", default="", help="frames whose slot carries a reset")
    parser.add_argument("--corrupt-decision", type=int, help="change the expected byte of this frame")
    args = parser.parse_args()
    try:
        build(args)
    except (StimulusError, OSError, subprocess.CalledProcessError) as error:
        print(f"stimulus: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
