#!/usr/bin/env python3
# ===========================================================================
# views_lef_check.py : abstract pins and obstructions against the database
# ===========================================================================

import argparse
import re
import sys

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
SHOWN = 10


def fail(message):
    print(f"views_lef_check: FAIL ({message})")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Database dump
# ---------------------------------------------------------------------------
def read_dump(path):
    dump = {"ports": {}, "blockages": [], "obstructions": {}}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "units" and len(words) == 2:
                dump["units"] = int(words[1])
            elif kind == "die" and len(words) == 5:
                dump["die"] = tuple(int(word) for word in words[1:])
            elif kind == "blockage" and len(words) == 5:
                dump["blockages"].append(tuple(int(word) for word in words[1:]))
            elif kind == "obstruction" and len(words) == 6:
                box = tuple(int(word) for word in words[2:])
                dump["obstructions"].setdefault(words[1], []).append(box)
            elif kind == "port" and len(words) == 9:
                name, direction, use, layer = words[1:5]
                box = tuple(int(word) for word in words[5:])
                port = dump["ports"].setdefault(name, {"direction": direction, "use": use, "shapes": []})
                port["shapes"].append((layer, box))
            else:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
    for key in ("units", "die"):
        if key not in dump:
            fail(f"{path} has no {key} line")
    if not dump["ports"]:
        fail(f"{path} lists no port")
    return dump


# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
def read_lef(path, top, units, corner):
    with open(path) as file:
        text = file.read()

    match = re.search(rf"^MACRO {re.escape(top)}\s*$(.*?)^END {re.escape(top)}\s*$", text, re.M | re.S)
    if not match:
        fail(f"{path} has no MACRO {top}")
    body = match.group(1)

    def number(word):
        return round(float(word) * units)

    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        fail(f"{path} has no SIZE")
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    origin = (number(origin.group(1)), number(origin.group(2))) if origin else (0, 0)
    origin = (origin[0] + corner[0], origin[1] + corner[1])

    def shapes(block, where):
        found = []
        layer = None
        for line in block.splitlines():
            words = line.split()
            if not words or words[0] in ("PORT", "END"):
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 6 and words[5] == ";" and layer:
                x0, y0, x1, y1 = (number(word) for word in words[1:5])
                found.append((layer, (x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1])))
            else:
                fail(f"{where}: unparsed line: {line.strip()}")
        return found

    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.M | re.S):
        name, block = pin.groups()
        direction = re.search(r"^\s*DIRECTION (\S+) ;", block, re.M)
        use = re.search(r"^\s*USE (\S+) ;", block, re.M)
        ports = re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", block, re.M | re.S)
        if not direction or not use or not ports:
            fail(f"{path}: pin {name} lacks a direction, a use or a port")
        if name in pins:
            fail(f"{path}: pin {name} written twice")
        pins[name] = {
            "direction": direction.group(1),
            "use": use.group(1),
            "shapes": [shape for port in ports for shape in shapes(port, f"{path}: pin {name}")],
        }

    obstructions = {}
    obs = re.findall(r"^  OBS\s*$(.*?)^  END\s*$", body, re.M | re.S)
    if len(obs) != 1:
        fail(f"{path} has {len(obs)} OBS sections, expected one")
    for layer, box in shapes(obs[0], f"{path}: OBS"):
        obstructions.setdefault(layer, []).append(box)

    return (number(size.group(1)), number(size.group(2))), pins, obstructions


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------
def side(box, die):
    x0, y0, x1, y1 = box
    sides = []
    if x0 == die[0]:
        sides.append("west")
    if x1 == die[2]:
        sides.append("east")
    if y0 == die[1]:
        sides.append("south")
    if y1 == die[3]:
        sides.append("north")
    return "+".join(sides) if sides else "area"


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def cells(boxes, area, edges):
    """Grid cells of area, each marked covered or not by the union of boxes."""
    corners = boxes + [edges]
    xs = sorted({area[0], area[2]} | {min(max(v, area[0]), area[2]) for b in corners for v in (b[0], b[2])})
    ys = sorted({area[1], area[3]} | {min(max(v, area[1]), area[3]) for b in corners for v in (b[1], b[3])})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if x0 == x1 or y0 == y1:
                continue
            centre = ((x0 + x1) / 2, (y0 + y1) / 2)
            covered = any(b[0] <= centre[0] <= b[2] and b[1] <= centre[1] <= b[3] for b in boxes)
            yield (x0, y0, x1, y1), covered


def microns(box, units):
    return "(" + ", ".join(f"{value / units:g}" for value in box) + ")"


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("dump")
    parser.add_argument("--top", default="stch")
    parser.add_argument("--keepout-um", type=float, default=22.0)
    args = parser.parse_args()

    dump = read_dump(args.dump)
    units = dump["units"]
    die = dump["die"]
    size, pins, obstructions = read_lef(args.lef, args.top, units, die[:2])
    errors = []

    # outline
    if size != (die[2] - die[0], die[3] - die[1]):
        errors.append(f"SIZE {size} differs from the die {die}")
    lef_die = (die[0], die[1], die[0] + size[0], die[1] + size[1])

    # pins by name, direction, use, layer and place
    ports = dump["ports"]
    for name in sorted(set(ports) - set(pins)):
        errors.append(f"port {name} has no pin in the abstract")
    for name in sorted(set(pins) - set(ports)):
        errors.append(f"pin {name} is not a port of the database")
    sides = {}
    for name in sorted(set(ports) & set(pins)):
        port, pin = ports[name], pins[name]
        for key in ("direction", "use"):
            if port[key] != pin[key]:
                errors.append(f"pin {name}: {key} {pin[key]} in the abstract, {port[key]} in the database")
        expected = sorted((layer, box, side(box, die)) for layer, box in port["shapes"])
        written = sorted((layer, box, side(box, lef_die)) for layer, box in pin["shapes"])
        if expected != written:
            errors.append(f"pin {name}: abstract {[(l, microns(b, units), s) for l, b, s in written]}, "
                          f"database {[(l, microns(b, units), s) for l, b, s in expected]}")
        for layer, _, where in expected:
            key = (where, layer, port["use"])
            sides[key] = sides.get(key, 0) + 1

    # keep-out: the hard blockage at the die's north-east corner
    size_dbu = round(args.keepout_um * units)
    keepout = (die[2] - size_dbu, die[3] - size_dbu, die[2], die[3])
    if keepout not in dump["blockages"]:
        errors.append(f"no placement blockage {microns(keepout, units)} at the north-east corner")
    for layer in KEEPOUT_LAYERS:
        if keepout not in dump["obstructions"].get(layer, []):
            errors.append(f"the database has no {layer} routing blockage over the keep-out")

    # obstructions: every signal layer covered, except the keep-out on M1 to M5
    for layer in SIGNAL_LAYERS:
        boxes = obstructions.get(layer, [])
        for cell, covered in cells(boxes, die, keepout):
            free = layer in KEEPOUT_LAYERS and overlap(cell, keepout)
            if covered and free:
                errors.append(f"{layer} obstruction {microns(cell, units)} lies in the keep-out")
            elif not covered and not free:
                errors.append(f"{layer} is open at {microns(cell, units)}")
    for layer in sorted(obstructions):
        if layer not in SIGNAL_LAYERS:
            print(f"views_lef_check: {layer} obstructed beside the signal layers")

    print(f"views_lef_check: {len(pins)} pins in the abstract, {len(ports)} ports in the database")
    for (where, layer, use), count in sorted(sides.items()):
        print(f"views_lef_check: {count:4d} {use.lower():6s} shapes on {layer} at {where}")
    print(f"views_lef_check: keep-out {microns(keepout, units)} open on {KEEPOUT_LAYERS[0]} to {KEEPOUT_LAYERS[-1]}")
    if errors:
        for error in errors[:SHOWN]:
            print(f"views_lef_check: {error}")
        fail(f"{len(errors)} differences between the abstract and the database")
    print("views_lef_check: PASS")


if __name__ == "__main__":
    main()
