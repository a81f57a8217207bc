#!/usr/bin/env python3
# ===========================================================================
# views_lef_bad.py : one fault put into a copy of the abstract
# ===========================================================================

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("output")
parser.add_argument("--mode", choices=("move", "layer", "drop", "keepout"), required=True)
parser.add_argument("--pin", default="axi_wr_wdata[0]")
args = parser.parse_args()

with open(args.lef) as file:
    text = file.read()
pin = re.escape(args.pin)
block = re.compile(rf"^  PIN {pin}\n.*?^  END {pin}\n", re.M | re.S)
found = block.search(text)
if not found:
    raise SystemExit(f"no pin {args.pin} in {args.lef}")

# one routing track (36 nm) along the edge
if args.mode == "move":
    def move(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        return f"RECT  {x0:g} {y0 + 0.036:g} {x1:g} {y1 + 0.036:g} ;"
    changed = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", move, found.group(0), count=1)

elif args.mode == "layer":
    changed = re.sub(r"LAYER M(\d) ;", lambda match: f"LAYER M{int(match.group(1)) + 2} ;",
                     found.group(0), count=1)

elif args.mode == "drop":
    changed = ""

# the M3 obstruction made to cover the whole die, keep-out included
if args.mode == "keepout":
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    text = re.sub(r"(    LAYER M3 ;\n)(     RECT .*\n)+",
                  lambda match: f"{match.group(1)}     RECT  0 0 {size.group(1)} {size.group(2)} ;\n",
                  text, count=1)
else:
    text = text[:found.start()] + changed + text[found.end():]

with open(args.output, "w") as file:
    file.write(text)
print(f"views_lef_bad: {args.mode} {args.pin if args.mode != 'keepout' else 'M3'} in {args.output}")
