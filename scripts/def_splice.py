#!/usr/bin/env python3
"""Copy the wiring of some nets from one DEF into another that has the same nets unrouted."""
import argparse
import re
import sys


def net_entries(lines):
    """Start and end line of each entry of the NETS section, by net name."""
    entries = {}
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        stripped = line.strip()
        if re.match(r"^NETS\s+\d+\s*;", stripped):
            inside = True
            continue
        if inside and stripped.startswith("END NETS"):
            break
        if not inside:
            continue
        if start is None:
            match = re.match(r"^-\s+(\S+)", stripped)
            if not match:
                if stripped:
                    sys.exit(f"def_splice.py: line {number + 1} is outside a net entry: {stripped[:60]}")
                continue
            start = number
            name = match.group(1)
        if stripped.endswith(";"):
            entries[name] = (start, number)
            start = None
    if not inside:
        sys.exit("def_splice.py: no NETS section")
    return entries


parser = argparse.ArgumentParser()
parser.add_argument("--into", required=True, help="DEF whose changed nets have no wires")
parser.add_argument("--wires", required=True, help="DEF that holds the routed changed nets")
parser.add_argument("--nets", required=True, help="file with one changed net a line")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.nets) as handle:
    names = [line.strip() for line in handle if line.strip()]
with open(args.into) as handle:
    into = handle.read().split("\n")
with open(args.wires) as handle:
    wires = handle.read().split("\n")

into_entries = net_entries(into)
wire_entries = net_entries(wires)
replacements = {}
for name in names:
    escaped = re.sub(r"([\[\]])", r"\\\1", name) if name not in into_entries else name
    key = name if name in into_entries else escaped
    if key not in into_entries:
        sys.exit(f"def_splice.py: net {name} is not in {args.into}")
    if key not in wire_entries:
        sys.exit(f"def_splice.py: net {name} is not routed in {args.wires}")
    start, end = wire_entries[key]
    entry = wires[start:end + 1]
    if not any("ROUTED" in line for line in entry):
        sys.exit(f"def_splice.py: net {name} has no wiring in {args.wires}")
    replacements[into_entries[key][0]] = (into_entries[key][1], entry)

out = []
number = 0
while number < len(into):
    if number in replacements:
        end, entry = replacements[number]
        out.extend(entry)
        number = end + 1
        continue
    out.append(into[number])
    number += 1
with open(args.out, "w") as handle:
    handle.write("\n".join(out))
print(f"def_splice: {len(replacements)} nets copied into {args.out}")
