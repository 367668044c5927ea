#!/usr/bin/env python3
"""Bad input for the intest rejects: a copy of the netlist in which the core signal that a
boundary cell captures is stuck, at the one gate input where it enters that cell's D logic.
The shift path and every other reader of the signal are left alone."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "H", "L"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")
PASSING = re.compile(r"^(INV|BUF|HB)\w*_ASAP7")


def fail(message):
    sys.exit(f"plant_fault: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell", required=True, help="register of the boundary cell, as the RTL names it")
    parser.add_argument("--source", required=True, help="register whose value the cell captures")
    parser.add_argument("--value", type=int, choices=(0, 1), required=True, help="the value the source is stuck at")
    parser.add_argument("--depth", type=int, default=4, help="gate levels searched before the cell's D")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(2), match.group(3)
        if master in KEYWORDS:
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(4))}
        cells[name] = (master, pins, match)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = (name, pin)

    def register(prefix):
        found = [name for name in cells if name.lstrip("\\").startswith(prefix + "$")]
        if len(found) != 1:
            fail(f"{len(found)} flops of the netlist are {prefix}, not 1")
        return found[0]

    cell = register(args.cell)
    source = register(args.source)
    source_master, source_pins, _ = cells[source]
    source_net, inverted = (source_pins["QN"], 1) if "QN" in source_pins else (source_pins["Q"], 0)

    # Nets that carry the source through buffers and inverters, with their inversion
    carriers = {source_net: inverted}
    pending = [source_net]
    while pending:
        net = pending.pop()
        for name, (master, pins, _) in cells.items():
            if PASSING.match(master) and pins.get("A") == net:
                output = pins.get("Y")
                if output and output not in carriers:
                    carriers[output] = carriers[net] ^ master.startswith("INV")
                    pending.append(output)

    # Gate inputs of the cell's D logic that take one of those nets
    hits = []
    visited = set()
    level = [cells[cell][1]["D"]]
    for _ in range(args.depth):
        following = []
        for net in level:
            if net in visited or net not in driver:
                continue
            visited.add(net)
            name, _ = driver[net]
            master, pins, _ = cells[name]
            if SEQUENTIAL.match(master):
                continue
            for pin, input_net in pins.items():
                if pin in OUTPUTS:
                    continue
                if input_net in carriers and not PASSING.match(master):
                    hits.append((name, master, pin, input_net))
                else:
                    following.append(input_net)
        level = following
    if len(hits) != 1:
        fail(f"{args.source} enters the D logic of {args.cell} at {len(hits)} gate inputs, not 1: {hits}")

    name, master, pin, net = hits[0]
    tied = args.value ^ carriers[net]
    statement = cells[name][2]
    body = statement.group(4)
    changed = re.sub(r"\." + pin + r"\(\s*" + re.escape(net) + r"\s*\)", f".{pin}(1'b{tied})", body, count=1)
    if changed == body:
        fail(f"pin {pin} of {name} was not rewritten")
    text = text[:statement.start(4)] + changed + text[statement.end(4):]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"plant_fault: {args.source} stuck at {args.value} where {args.cell} captures it "
          f"(pin {pin} of {master} {name.lstrip(chr(92))} tied to {tied})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
