#!/usr/bin/env python3
"""Every input port of the final netlist must drive one pin alone, of a buffer, inverter or delay cell."""
import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        print(f"port_buffers: {error}")
        return 1
    module = re.search(rf"\bmodule\s+{re.escape(args.top)}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        print(f"port_buffers: no module {args.top} in {args.netlist}")
        return 1
    body = module.group(1)

    # Input ports, bit by bit
    inputs = []
    for width, names in re.findall(r"\binput\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                inputs += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                inputs.append(name)
    if not inputs:
        print(f"port_buffers: no input ports found in {args.top}")
        return 1

    # Cells on each net
    loads = collections.defaultdict(list)
    cells = 0
    for master, name, pins in re.findall(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S):
        if master in ("input", "output", "wire", "inout"):
            continue
        cells += 1
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            net = net.replace("\\", "").replace(" ", "")
            loads[net].append((master, name, pin))
    if cells == 0:
        print(f"port_buffers: no cells in {args.top}")
        return 1

    failures = []
    for port in inputs:
        cells_on = loads.get(port, [])
        if len(cells_on) != 1 or not re.match(r"(BUF|INV|HB)", cells_on[0][0]):
            shown = ", ".join(f"{name.lstrip(chr(92))} ({master})" for master, name, _ in cells_on[:3]) or "nothing"
            failures.append(f"{port} drives {len(cells_on)} pins: {shown}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"port buffers: {len(inputs) - len(failures)} of {len(inputs)} input ports drive one repeater alone: "
          f"{'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
