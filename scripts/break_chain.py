#!/usr/bin/env python3
"""Copy of a stitched netlist with one scan chain cut short, for the scan testbench's failure check."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--order", required=True, help="chain order file of the stitching stage")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--position", type=int, default=100)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flops = {}
    with open(args.order) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[2] == "flop" and int(fields[0]) == args.chain:
                flops[int(fields[1])] = fields[3]
    if args.position < 2 or args.position not in flops or args.position - 2 not in flops:
        sys.exit(f"break_chain: chain {args.chain} has no flops at {args.position - 2} and {args.position}")

    with open(args.netlist) as handle:
        text = handle.read()

    def instance(name):
        pattern = re.compile(r"\s\\?" + re.escape(name) + r"\s+\((.*?)\);", re.S)
        match = pattern.search(text)
        if not match:
            sys.exit(f"break_chain: {name} is not in {args.netlist}")
        return match

    # The flop two places back feeds this one, so the flop between them drops out of the chain
    source = instance(flops[args.position - 2])
    skipped_output = re.search(r"\.QN\(\s*(\\\S+\s|[^()\s]+)\s*\)", source.group(1))
    target = instance(flops[args.position])
    scan_input = re.search(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)", target.group(1))
    if not skipped_output or not scan_input:
        sys.exit("break_chain: no QN or SI connection found")
    start = target.start(1) + scan_input.start(1)
    end = target.start(1) + scan_input.end(1)
    text = text[:start] + skipped_output.group(1) + text[end:]

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"break_chain: chain {args.chain} skips {flops[args.position - 1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
