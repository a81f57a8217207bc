#!/usr/bin/env python3
# ===========================================================================
# map_pipe_bad.py : mapping pipeline vectors or RTL with one fault
# ===========================================================================

import argparse
import os
import shutil
import sys

PIPE = "stch_map_pipe.sv"
VALID = "            pt_valid <= sum_valid;\n"
LATE = ("            late_valid <= sum_valid && sum_flags == 3'd5;\n"
        "            pt_valid <= (sum_valid && sum_flags != 3'd5) || late_valid;\n")
DROP = "            pt_valid <= sum_valid && sum_flags != 3'd5;\n"
DECLARE = "    logic [2:0]         sum_flags;\n"
CLEAR = "            pt_valid <= 1'b0;\n"


def nth_point(lines, number):
    found = [n for n, line in enumerate(lines) if line.startswith("P ")]
    if len(found) < number:
        sys.exit("only %d points in the vector file" % len(found))
    return found[number - 1]


def bad_vectors(args):
    with open(args.input) as handle:
        lines = handle.readlines()
    index = nth_point(lines, args.point)
    fields = lines[index].split()

    # pt_y is field 6, and its lowest bit is flipped
    if args.mode == "value":
        fields[6] = "%04X" % (int(fields[6], 16) ^ 1)
        lines[index] = " ".join(fields) + "\n"
    else:
        lines[index] = " ".join(fields[:-1]) + "\n"

    with open(args.output, "w") as handle:
        handle.writelines(lines)
    print("%s: line %d of %s changed, written to %s"
          % (args.mode, index + 1, args.input, args.output))


def bad_rtl(args):
    if os.path.exists(args.output):
        shutil.rmtree(args.output)
    shutil.copytree(args.input, args.output)
    path = os.path.join(args.output, PIPE)
    with open(path) as handle:
        text = handle.read()
    if text.count(VALID) != 1 or text.count(DECLARE) != 1 or text.count(CLEAR) != 1:
        sys.exit("the output valid register of %s is not in the released form" % PIPE)

    # points with flags 5 leave a cycle late, or not at all
    if args.mode == "late":
        text = text.replace(DECLARE, DECLARE + "    logic               late_valid;\n")
        text = text.replace(VALID, LATE)
        text = text.replace(CLEAR, CLEAR + "            late_valid <= 1'b0;\n")
    else:
        text = text.replace(VALID, DROP)

    with open(path, "w") as handle:
        handle.write(text)
    print("%s: %s of %s changed, written to %s" % (args.mode, PIPE, args.input, args.output))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True, choices=("value", "garble", "late", "drop"))
    parser.add_argument("--point", type=int, default=1000, help="point changed in a vector file")
    parser.add_argument("input", help="vector file, or RTL folder for late and drop")
    parser.add_argument("output")
    args = parser.parse_args()
    if args.mode in ("value", "garble"):
        bad_vectors(args)
    else:
        bad_rtl(args)


if __name__ == "__main__":
    main()
