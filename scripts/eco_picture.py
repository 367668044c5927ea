#!/usr/bin/env python3
"""Mark the cells that an ECO added on a layout picture of the ECO's DEF."""
import argparse
import re
import subprocess
import sys


def components(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if not cells:
        sys.exit(f"eco_picture.py: no placed components in {path}")
    return cells


def lit(picture, crop):
    """Positions of the pixels that are not black along one row or column."""
    text = subprocess.run(["convert", picture, "-crop", crop, "txt:-"], check=True,
                          capture_output=True, text=True).stdout
    positions = []
    for line in text.splitlines()[1:]:
        match = re.match(r"(\d+),(\d+):.*#([0-9A-F]{6})", line)
        if match and match.group(3) != "000000":
            positions.append((int(match.group(1)), int(match.group(2))))
    return positions


parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="DEF of the layout before the ECO")
parser.add_argument("--eco", required=True, help="DEF of the ECO's layout")
parser.add_argument("--picture", required=True, help="picture of the ECO's DEF, die outline drawn")
parser.add_argument("--out", required=True)
parser.add_argument("--list", required=True, help="file that gets the marked cells")
args = parser.parse_args()

base = components(args.base)
eco = components(args.eco)
die = None
with open(args.eco) as handle:
    for line in handle:
        match = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            die = [int(value) for value in match.groups()]
            break
if die is None:
    sys.exit("eco_picture.py: no DIEAREA")
added = sorted(name for name, (master, x, y) in eco.items()
               if name not in base and not master.startswith(("FILLER", "DECAP")))

# The die outline is the first and last lit pixel of the middle row and column
size = subprocess.run(["identify", "-format", "%w %h", args.picture], check=True,
                      capture_output=True, text=True).stdout.split()
width, height = int(size[0]), int(size[1])
row = [x for x, _ in lit(args.picture, f"{width}x1+0+{height // 2}")]
column = [y for _, y in lit(args.picture, f"1x{height}+{width // 2}+0")]
if len(row) < 2 or len(column) < 2:
    sys.exit("eco_picture.py: no die outline found in the picture")
left, right, top, bottom = min(row), max(row), min(column), max(column)
scale_x = (right - left) / (die[2] - die[0])
scale_y = (bottom - top) / (die[3] - die[1])

draw = []
for name in added:
    master, x, y = eco[name]
    px = left + (x - die[0]) * scale_x
    py = bottom - (y - die[1]) * scale_y
    draw.append(f"circle {px:.1f},{py:.1f} {px + 5:.1f},{py:.1f}")
subprocess.run(["convert", args.picture, "-fill", "none", "-stroke", "#ff3030", "-strokewidth", "2",
                "-draw", " ".join(draw), "-colors", "256", "-strip", args.out], check=True)
with open(args.list, "w") as handle:
    handle.write("\n".join(added) + "\n")
print(f"eco_picture: {len(added)} cells marked on {args.out}")
