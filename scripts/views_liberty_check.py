#!/usr/bin/env python3
# ===========================================================================
# views_liberty_check.py : timing model against the flat port timing
# ===========================================================================

import argparse
import bisect
import re
import sys

SHOWN = 12

# The model and the flat timing come from the same delay calculator on the
# same parasitics, and the output tables are read at the constraints' own
# load, so the two should agree to rounding.  2 ps, a quarter of the 8 ps
# hold uncertainty that is the smallest margin at the ports, still catches
# a model built from other parasitics, another corner or a driving cell,
# each of which moves the arcs by 10 ps or more.
TOLERANCE = 2.0

# Liberty group and table keywords for each kind of flat figure
CHECKS = {"setup": "setup_rising", "hold": "hold_rising"}
TABLES = {"rise": ("rise_constraint", "cell_rise"), "fall": ("fall_constraint", "cell_fall")}


def fail(message):
    print(f"views_liberty_check: FAIL ({message})")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
def groups(text, start, end):
    """Yield (keyword, argument, body) for the groups directly inside text[start:end]."""
    pattern = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, index, end)
            if not brace:
                fail(f"unbalanced braces after {match.group(0)}")
            depth += 1 if brace.group(0) == "{" else -1
            index = brace.end()
        yield match.group(1), match.group(2), (match.end(), index - 1)
        position = index


def attribute(text, span, name):
    match = re.compile(rf"^\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;", re.M).search(text, *span)
    return match.group(1).strip() if match else None


def numbers(words):
    return [float(word) for word in words.replace('"', "").replace("\\", "").split(",") if word.strip()]


def read_liberty(path):
    with open(path) as file:
        text = file.read()
    library = next(groups(text, 0, len(text)), None)
    if not library or library[0] != "library":
        fail(f"{path} holds no library group")
    unit = attribute(text, library[2], "time_unit")
    if unit != "1ps":
        fail(f"{path}: time unit {unit}, expected 1ps")
    cells = [group for group in groups(text, *library[2]) if group[0] == "cell"]
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells, expected one")

    arcs = {}

    def pins(span):
        for keyword, name, body in groups(text, *span):
            if keyword == "pin":
                yield name, body
            elif keyword == "bus":
                yield from pins(body)

    for pin, body in pins(cells[0][2]):
        for keyword, _, timing in groups(text, *body):
            if keyword != "timing":
                continue
            kind = attribute(text, timing, "timing_type") or "combinational"
            related = attribute(text, timing, "related_pin") or "-"
            for table, _, values in groups(text, *timing):
                index = re.compile(r"index_1\s*\(\s*\"([^\"]*)\"\s*\)").search(text, *values)
                data = re.compile(r"values\s*\(\s*([^)]*)\)").search(text, *values)
                if not data:
                    fail(f"{path}: pin {pin}, {kind} {table} has no values")
                arcs[(pin, related, kind, table)] = (numbers(index.group(1)) if index else None,
                                                     numbers(data.group(1)))
    return arcs


def at_load(table, load):
    index, values = table
    if index is None:
        if len(values) != 1:
            fail("a scalar table with several values")
        return values[0]
    if len(index) != len(values):
        fail("a two-dimensional table, which this check does not read")
    slot = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    x0, x1 = index[slot - 1], index[slot]
    y0, y1 = values[slot - 1], values[slot]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("flat", help="flat port timing from views_check.tcl")
    parser.add_argument("--clock-to-output", choices=("max", "min"), default="max",
                        help="the arrival that the model's clock-to-output tables hold")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE, help="ps")
    args = parser.parse_args()

    arcs = read_liberty(args.liberty)
    flat = {}
    load = None
    with open(args.flat) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if len(words) == 2 and words[0] == "load":
                load = float(words[1])
            elif len(words) >= 5:
                flat[tuple(words[:-1])] = None if words[-1] == "none" else float(words[-1])
            else:
                fail(f"{args.flat}:{number}: unparsed line: {line.strip()}")
    if load is None:
        fail(f"{args.flat} gives no output load")

    # model arc, flat figure and the difference, by kind
    rows = []
    missing = []
    for key, value in flat.items():
        kind, port, other, edge = key[:4]
        if kind in CHECKS:
            arc = (port, other, CHECKS[kind], TABLES[edge][0])
        elif kind == "clock_to_output":
            arc = (port, other, "rising_edge", TABLES[edge][1])
        elif kind == "combinational":
            arc = (port, other, "combinational", TABLES[edge][1])
        elif kind == "insertion":
            arc = (port, "-", f"{key[3]}_clock_tree_path", TABLES[other][1])
            kind = f"insertion_{key[3]}"
        else:
            fail(f"{args.flat}: unknown figure {kind}")
        if arc not in arcs:
            if value is not None and kind != "clock_to_output":
                missing.append(f"{' '.join(key)} is timed flat at {value:.1f} ps, and the model has no arc")
            continue
        if value is None:
            missing.append(f"{' '.join(key)} has a model arc and no flat path")
            continue
        model = at_load(arcs[arc], load)
        if kind == "clock_to_output":
            kind = f"clock_to_output_{key[4]}"
        rows.append((kind, key, model, value))

    # every model arc at a port must have been timed flat
    timed = set()
    for key in flat:
        kind, port, other, edge = key[:4]
        if kind == "insertion":
            timed.add((port, "-", f"{edge}_clock_tree_path", other))
        else:
            timed.add((port, other, kind, edge))
    for pin, related, kind, table in arcs:
        if table.endswith("transition"):
            continue
        name = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock_to_output",
                "combinational": "combinational"}.get(kind, kind)
        edge = "rise" if table.startswith(("rise", "cell_rise")) else "fall"
        if (pin, related, name, edge) not in timed:
            missing.append(f"model arc {kind} {table} of {pin} from {related} is not timed flat")

    print(f"views_liberty_check: {args.liberty} against {args.flat}, at {load:g} fF, "
          f"tolerance {args.tolerance:g} ps, clock to output as the {args.clock_to_output} arrival")
    print(f"views_liberty_check: {'figure':24s} {'arcs':>5s} {'worst':>9s} {'mean':>8s}  worst arc")
    failures = []
    for kind in sorted({row[0] for row in rows}):
        selected = [row for row in rows if row[0] == kind]
        worst = max(selected, key=lambda row: abs(row[2] - row[3]))
        mean = sum(row[2] - row[3] for row in selected) / len(selected)
        delta = worst[2] - worst[3]
        print(f"views_liberty_check: {kind:24s} {len(selected):5d} {delta:+9.2f} {mean:+8.2f}  "
              f"{' '.join(worst[1][1:4])} model {worst[2]:.2f} flat {worst[3]:.2f}")
        if kind.startswith("clock_to_output") and not kind.endswith(args.clock_to_output):
            continue
        for row in selected:
            if abs(row[2] - row[3]) > args.tolerance:
                failures.append(f"{' '.join(row[1])}: model {row[2]:.2f} ps, flat {row[3]:.2f} ps")

    for line in (missing + failures)[:SHOWN]:
        print(f"views_liberty_check: {line}")
    if missing or failures:
        fail(f"{len(failures)} arcs beyond {args.tolerance:g} ps, {len(missing)} arcs unmatched")
    print("views_liberty_check: PASS")


if __name__ == "__main__":
    main()
