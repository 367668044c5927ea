#!/usr/bin/env python3
"""Bad input for make ctl-rejects: a copy of the final netlist in which the buffer that drives
one scan_out port becomes an inverter. The CTL writer must then report that chain's inversion
flipped, which shows that it counts the inverters on a chain and not only its flops."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chain", type=int, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
port = re.escape(f"scan_out[{args.chain}]")
# One instance statement: master, name, pins up to the closing ");", with Y on the port
pattern = re.compile(r"(^\s*)(BUF\w+)(\s+\S+\s*\((?:(?!;).)*?\.Y\(" + port + r"\)\s*\);)", re.M | re.S)
found = pattern.findall(text)
if len(found) != 1:
    sys.exit(f"invert_scan_out: {len(found)} buffers drive scan_out[{args.chain}], not 1")
master = found[0][1]
text = pattern.sub(lambda match: match.group(1) + "INVx2_ASAP7_75t_R" + match.group(3), text)
open(args.out, "w").write(text)
print(f"invert_scan_out: the {master} that drives scan_out[{args.chain}] is now INVx2_ASAP7_75t_R")
