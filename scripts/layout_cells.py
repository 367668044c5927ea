#!/usr/bin/env python3
"""Cells that the layout adds to the synthesized netlist, by kind."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w[\w\[\]\.]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}

# Kinds by instance name, then by cell. The first match wins.
NAME_KINDS = [
    ("scan lockup latches", r"^scan_lockup_"),
    ("scan-out gates", r"^scan_out_gate"),
    ("SRAM clock chains", r"^clkbuf_macro_"),
    ("clock tree buffers", r"^clkbuf_|^clkload"),
    ("port buffers", r"^(input|output)\d+$|_buffer\d*$"),
    ("hold buffers", r"^hold\d+"),
    ("repair buffers", r"^rebuffer\d+|^split\d+|^clone_"),
    ("restructured logic", r"^remap\d+"),
    ("design-rule repair buffers", r"^(wire|max_cap|max_length|load_slew|fanout)\d+"),
    ("ECO buffers", r"^eco"),
]
CELL_KINDS = [
    ("taps and end caps", r"^TAPCELL"),
    ("tie cells", r"^TIE"),
    ("fill and decap", r"^(FILLER|DECAP)"),
]


def instances(path):
    found = {}
    with open(path) as netlist:
        for cell, name in INSTANCE.findall(netlist.read()):
            if cell not in KEYWORDS:
                found[name.lstrip("\\")] = cell
    if not found:
        sys.exit(f"layout_cells: no instances read from {path}")
    return found


def scan_enable_tree(path):
    """Buffers and inverters in the fanout of the scan_en port."""
    with open(path) as netlist:
        text = netlist.read()
    drives = collections.defaultdict(list)
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        if not re.match(r"(BUF|INV)", cell):
            continue
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body))
        if "A" in pins and "Y" in pins:
            drives[pins["A"]].append((name.lstrip("\\"), pins["Y"]))
    tree = set()
    pending = ["scan_en"]
    while pending:
        net = pending.pop()
        for name, output in drives.get(net, []):
            if name not in tree:
                tree.add(name)
                pending.append(output)
    if not tree:
        sys.exit(f"layout_cells: no buffer behind scan_en in {path}")
    return tree


def kind(name, cell):
    for label, pattern in NAME_KINDS:
        if re.search(pattern, name):
            return label
    for label, pattern in CELL_KINDS:
        if re.search(pattern, cell):
            return label
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--def", dest="def_file", help="final DEF, for the cells that the netlist leaves out")
    parser.add_argument("--placed", help="netlist after placement: repair buffers already there count as placement's")
    args = parser.parse_args()

    synth = instances(args.synth)
    final = instances(args.final)
    if args.def_file:
        with open(args.def_file) as layout:
            text = layout.read()
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            sys.exit(f"layout_cells: no COMPONENTS section in {args.def_file}")
        for name, cell in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
            final.setdefault(name.replace("\\", ""), cell)

    placed = instances(args.placed) if args.placed else {}
    scan_enable = scan_enable_tree(args.final)

    added = collections.Counter()
    unknown = collections.Counter()
    for name, cell in final.items():
        if name in synth:
            continue
        label = kind(name, cell)
        if label == "repair buffers":
            if name in scan_enable:
                label = "scan enable tree"
            elif name in placed:
                label = "repair buffers, placement"
            elif placed:
                label = "repair buffers, after the tree"
        if label is None:
            unknown[re.sub(r"\d+", "N", name)[:40]] += 1
            label = "other"
        added[label] += 1
    removed = sum(1 for name in synth if name not in final)
    resized = sum(1 for name, cell in synth.items() if name in final and final[name] != cell)

    print(f"synthesized netlist  {len(synth):7d}")
    print(f"final                {len(final):7d}")
    for label, count in added.most_common():
        print(f"  {label:28s} {count:7d}")
    print(f"  {'removed by the layout':28s} {-removed:7d}")
    print(f"resized in place     {resized:7d}")
    for pattern, count in unknown.most_common(10):
        print(f"other: {pattern} {count}")


if __name__ == "__main__":
    main()
