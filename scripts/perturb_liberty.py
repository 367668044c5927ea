#!/usr/bin/env python3
"""Shift the delay or constraint tables of chosen pins in a copy of a Liberty model."""

import argparse
import re
import sys

TABLES = re.compile(r"\b(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{\s*values\((.*?)\);",
                    re.S)


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def shift_tables(group, delta):
    def shift_values(match):
        values = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                        lambda number: f"{float(number.group()) + delta:.2f}", match.group(2))
        return match.group(0).replace(match.group(2), values)
    return TABLES.subn(shift_values, group)


def perturb(text, pin, timing_type, delta):
    anchor = re.search(r'\n\s*pin\("' + re.escape(pin) + r'"\)\s*\{', text)
    if not anchor:
        raise ValueError(f"no pin {pin}")
    start = anchor.end() - 1
    end = group_end(text, start)
    body = text[start:end]
    changed = 0
    pieces = []
    position = 0
    for timing in re.finditer(r"timing\(\)\s*\{", body):
        if timing.start() < position:
            continue
        timing_end = group_end(body, timing.end() - 1)
        group = body[timing.start():timing_end]
        if re.search(r"timing_type\s*:\s*" + re.escape(timing_type) + r"\s*;", group):
            group, count = shift_tables(group, delta)
            changed += count
        pieces.append(body[position:timing.start()])
        pieces.append(group)
        position = timing_end
    pieces.append(body[position:])
    if changed == 0:
        raise ValueError(f"no {timing_type} tables on pin {pin}")
    return text[:start] + "".join(pieces) + text[end:], changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--changes", required=True, help="lines of pin, timing type and shift in ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.liberty) as handle:
        text = handle.read()
    with open(args.changes) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            pin, timing_type, delta = fields
            try:
                text, count = perturb(text, pin, timing_type, float(delta))
            except ValueError as error:
                print(f"perturb_liberty: {error}")
                return 1
            print(f"perturb_liberty: {pin} {timing_type} shifted by {delta} ps in {count} tables")
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
