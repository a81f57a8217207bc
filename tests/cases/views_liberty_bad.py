#!/usr/bin/env python3
# ===========================================================================
# views_liberty_bad.py : one arc moved in a copy of a timing model
# ===========================================================================

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("liberty")
parser.add_argument("output")
parser.add_argument("--pin", default="axi_wr_awready")
parser.add_argument("--type", default="setup_rising")
parser.add_argument("--shift", type=float, default=3.0, help="ps")
args = parser.parse_args()

with open(args.liberty) as file:
    lines = file.read().split("\n")

# the first values line of the named arc type under the pin
pin = None
kind = None
for number, line in enumerate(lines):
    match = re.match(r'\s*pin\("([^"]+)"\)', line)
    if match:
        pin = match.group(1)
    match = re.match(r"\s*timing_type : (\w+)", line)
    if match:
        kind = match.group(1)
    match = re.match(r'(\s*)values\("([^"]+)"\)', line)
    if match and pin == args.pin and kind == args.type:
        values = [float(value) + args.shift for value in match.group(2).split(",")]
        lines[number] = f'{match.group(1)}values("{",".join(f"{value:.5f}" for value in values)}");'
        break
else:
    raise SystemExit(f"no {args.type} arc on pin {args.pin} in {args.liberty}")

with open(args.output, "w") as file:
    file.write("\n".join(lines))
print(f"views_liberty_bad: {args.type} of {args.pin} moved by {args.shift:+g} ps in {args.output}")
