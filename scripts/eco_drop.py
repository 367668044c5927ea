#!/usr/bin/env python3
"""Static drop of each supply net in a sign-off report against the base's, within a bound in points."""
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="report.json of the sign-off run")
parser.add_argument("--base", nargs="+", required=True, metavar="NET=PCT", help="the base's drop of each net")
parser.add_argument("--bound", type=float, default=0.02, help="points by which the drop may differ")
args = parser.parse_args()

try:
    with open(args.report) as handle:
        report = json.load(handle)
    items = report["checks"]["ir"]["items"]
except (OSError, ValueError, KeyError, TypeError) as error:
    sys.exit(f"eco_drop.py: no drop items in {args.report} ({error})")

drops = {}
for item in items:
    match = re.match(r"drop/(\w+)$", item.get("name", ""))
    if not match:
        continue
    value = re.match(r"\s*([\d.]+)\s*%", item.get("text", ""))
    if not value:
        sys.exit(f"eco_drop.py: cannot read the drop of {match.group(1)}: {item.get('text')!r}")
    drops[match.group(1)] = float(value.group(1))

failed = 0
for entry in args.base:
    net, base = entry.split("=")
    if net not in drops:
        print(f"eco_drop: FAIL {net}: no drop in the report")
        failed += 1
        continue
    rise = drops[net] - float(base)
    verdict = "PASS" if abs(rise) <= args.bound else "FAIL"
    failed += verdict == "FAIL"
    print(f"eco_drop: {verdict} {net} {drops[net]:.4f}% against the base's {float(base):.4f}% "
          f"({rise:+.4f} points, at most {args.bound} either way)")
sys.exit(1 if failed else 0)
