#!/usr/bin/env python3
"""Share of SLVT cells in an ASAP7 gate netlist, against the specification's limit of 32%.

Exit status: 0 within the limit, 1 over it, 2 when the netlist holds no standard cell or
cannot be read. Tap, fill and decap cells are left out of both counts.
"""

import argparse
import re
import sys
from collections import Counter

LIMIT_PCT = 32.0

MODULE = re.compile(r"^\s*module\s+(\\\S+|[\w$]+)", re.M)
ENDMODULE = re.compile(r"^\s*endmodule\b", re.M)
INSTANCE = re.compile(r"^\s*(\\\S+|[\w$]+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+\s|[\w$]+)\s*\(", re.M | re.S)
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def read_modules(text):
    modules = {}
    for match in MODULE.finditer(text):
        end = ENDMODULE.search(text, match.end())
        if end is None:
            raise ValueError(f"module {match.group(1)} has no endmodule")
        body = text[match.end():end.start()]
        body = body[body.find(";") + 1:]
        modules[match.group(1)] = [m.group(1) for m in INSTANCE.finditer(body) if m.group(1) not in KEYWORDS]
    return modules


def count(modules, name, memo):
    if name in memo:
        return memo[name]
    total = Counter()
    for reference in modules[name]:
        if reference in modules:
            total.update(count(modules, reference, memo))
        else:
            total[reference] += 1
    memo[name] = total
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module (default: the one that no other instantiates)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = re.sub(r"/\*.*?\*/|//[^\n]*", "", handle.read(), flags=re.S)
        modules = read_modules(text)
    except (OSError, ValueError) as error:
        print(f"cannot read {args.netlist}: {error}")
        return 2

    used = {reference for references in modules.values() for reference in references}
    tops = [args.top] if args.top else [name for name in modules if name not in used]
    if len(tops) != 1 or tops[0] not in modules:
        print(f"cannot tell the top module of {args.netlist}: {tops or 'none'}")
        return 2

    cells = count(modules, tops[0], {})
    flavours = Counter()
    for reference, number in cells.items():
        match = CELL.search(reference)
        if match and not PHYSICAL.match(reference):
            flavours[match.group(1)] += number
    total = sum(flavours.values())
    if total == 0:
        print(f"{args.netlist}: no ASAP7 standard cell found")
        return 2

    share = 100.0 * flavours["SL"] / total
    print(f"netlist {args.netlist}, top {tops[0]}")
    print(f"cells {total}: LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']}")
    verdict = "within" if share <= args.limit else "over"
    print(f"SLVT share {share:.1f}% ({verdict} the limit of {args.limit:g}%)")
    return 0 if share <= args.limit else 1


if __name__ == "__main__":
    sys.exit(main())
