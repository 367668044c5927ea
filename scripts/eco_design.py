#!/usr/bin/env python3
"""Rewrite design.json of the patched copy so that its sources name the copy."""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="design.json of the base")
parser.add_argument("--copy", required=True, help="folder of the patched copy, from the project root")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

copied = ("rtl/", "model/", "tb/")


def moved(path):
    return f"{args.copy}/{path}" if path.startswith(copied) else path


try:
    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
except (KeyError, TypeError) as error:
    sys.exit(f"eco_design.py: design.json lacks {error}")

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
