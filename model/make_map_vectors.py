#!/usr/bin/env python3
# ===========================================================================
# make_map_vectors.py : mapping pipeline vectors from the reference model
# ===========================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import geometry as geo  # noqa: E402
import stch_model as sm  # noqa: E402

FULL = 1 << 19
TOP = FULL - 1
BOTTOM = -FULL
UNIT = geo.DIRECTION_SCALE >> 12
K_TOP = (1 << 17) - 1
K_BOTTOM = -(1 << 17)
CENTER = 30704


# ---------------------------------------------------------------------------
# Lens register sets
# ---------------------------------------------------------------------------

def lens_sets(rng, random_count):
    """Named register sets: (name, LensRegs)."""
    lens_k = geo.lens_coefficients()
    sets = [
        ("lens", sm.LensRegs(CENTER, CENTER, k=lens_k)),
        ("lens_mirror", sm.LensRegs(CENTER, CENTER, k=tuple(-k for k in lens_k))),
        ("zero_k", sm.LensRegs(12345, 23456, k=(0, 0, 0, 0), frame_w=200, frame_h=120)),
        ("k1_only", sm.LensRegs(CENTER, CENTER, k=(16000, 0, 0, 0))),
        ("k_top", sm.LensRegs(CENTER, CENTER, k=(K_TOP,) * 4, frame_w=255, frame_h=255)),
        ("k_bottom", sm.LensRegs(CENTER, CENTER, k=(K_BOTTOM,) * 4, frame_w=255, frame_h=255)),
        ("k_alternate", sm.LensRegs(CENTER, CENTER, k=(K_TOP, K_BOTTOM, K_TOP, K_BOTTOM))),
        ("k_alternate_neg", sm.LensRegs(CENTER, CENTER, k=(K_BOTTOM, K_TOP, K_BOTTOM, K_TOP))),
        ("k7_top", sm.LensRegs(CENTER, CENTER, k=(0, 0, 0, K_TOP))),
        ("k5_bottom", sm.LensRegs(CENTER, CENTER, k=(0, 0, K_BOTTOM, 0))),
        ("corner_low", sm.LensRegs(0, 0, k=lens_k, frame_w=2, frame_h=2)),
        ("corner_high", sm.LensRegs(0xFFFF, 0xFFFF, k=lens_k, frame_w=255, frame_h=2)),
        ("small_frame", sm.LensRegs(300, 200, k=(2000, -300, 40, -5), frame_w=3, frame_h=5)),
    ]
    for n in range(random_count):
        k = tuple(rng.randint(K_BOTTOM, K_TOP) >> rng.choice((0, 2, 4, 6, 8))
                  for _ in range(4))
        width = rng.randint(2, 255)
        height = rng.randint(2, 255)
        sets.append(("random_%d" % n,
                     sm.LensRegs(rng.randint(0, 256 * width), rng.randint(0, 256 * height),
                                 k=k, frame_w=width, frame_h=height)))
    return sets


# ---------------------------------------------------------------------------
# Directions
# ---------------------------------------------------------------------------

def clip(value):
    return max(BOTTOM, min(TOP, value))


def fixed_directions():
    """Axes, quadrant boundaries, extremes and small vectors."""
    levels = (BOTTOM, BOTTOM + 1, -UNIT, -1, 0, 1, UNIT, TOP)
    found = [(x, y, z) for x in levels for y in levels for z in levels]

    # axes and diagonals at several magnitudes
    for m in (1, 2, 3, 7, 100, UNIT, 1 << 18, TOP):
        for sx in (-1, 0, 1):
            for sy in (-1, 0, 1):
                for z in (-m, -1, 0, 1, m):
                    found.append((sx * m, sy * m, z))

    # phi near the rotation fold at +/-90 degrees and the cut at 180
    for m in (UNIT, TOP):
        for d in (-2, -1, 1, 2, 64):
            found += [(d, m, UNIT), (d, -m, UNIT), (-m, d, UNIT), (-m, -d, UNIT)]

    # back axis, where theta clamps at half a turn
    for d in range(-3, 4):
        found += [(d, 0, -UNIT), (0, d, BOTTOM), (d, d, -TOP)]

    return [tuple(clip(v) for v in direction) for direction in found]


def random_direction(rng):
    kind = rng.random()
    if kind < 0.35:
        # sphere at the firmware's scale, z times the CORDIC gain
        x, y, z = (rng.gauss(0.0, 1.0) for _ in range(3))
        norm = max((x * x + y * y + z * z) ** 0.5, 1e-9)
        scale = UNIT * rng.choice((0.25, 1.0, 1.0, 1.7))
        return (round(x / norm * scale), round(y / norm * scale),
                round(z / norm * scale * sm.CORDIC_GAIN))
    if kind < 0.55:
        return tuple(rng.randint(BOTTOM, TOP) for _ in range(3))
    if kind < 0.65:
        # x = 0 or y = 0
        value = rng.randint(BOTTOM, TOP)
        other = rng.randint(BOTTOM, TOP)
        pair = (0, value) if rng.random() < 0.5 else (value, 0)
        return pair + (other,)
    if kind < 0.75:
        # z near 0 and negative
        return (rng.randint(BOTTOM, TOP), rng.randint(BOTTOM, TOP), rng.randint(-40, 8))
    if kind < 0.85:
        # near the back axis
        return (rng.randint(-300, 300), rng.randint(-300, 300), rng.randint(BOTTOM, -UNIT))
    # small vectors, where rounding dominates
    bits = rng.randint(1, 12)
    return tuple(rng.randint(-(1 << bits), 1 << bits) for _ in range(3))


# ---------------------------------------------------------------------------
# Statistics
# ---------------------------------------------------------------------------

def poly_saturates(lens, theta):
    s = sm.rsh(theta * theta, 14)
    p = lens.k7
    for k in (lens.k5, lens.k3, lens.k1):
        total = k + sm.rsh(p * s, 14)
        p = sm.sat(total, 18)
        if p != total:
            return True
    return False


# ---------------------------------------------------------------------------
# Vector file
# ---------------------------------------------------------------------------

def field(value, bits):
    return "%0*X" % ((bits + 3) // 4, value & ((1 << bits) - 1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--points", type=int, default=1500,
                        help="random points per register set")
    parser.add_argument("--random-sets", type=int, default=6)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    fixed = fixed_directions()
    counts = dict(points=0, saturated=0, theta_zero=0, theta_half=0,
                  x_clamped=0, y_clamped=0)
    quadrants = [0, 0, 0, 0]
    lines = ["// generated by model/make_map_vectors.py --seed %d --points %d --random-sets %d"
             % (args.seed, args.points, args.random_sets),
             "// L center_x center_y k1 k3 k5 k7 frame_w frame_h",
             "// P x y z flags  pt_x pt_y pt_theta pt_phi pt_flags"]

    sets = lens_sets(rng, args.random_sets)
    for name, lens in sets:
        lines.append("// set %s" % name)
        lines.append("L %s %s %s %s %s %s %s %s" % (
            field(lens.center_x, 16), field(lens.center_y, 16),
            field(lens.k1, 18), field(lens.k3, 18), field(lens.k5, 18), field(lens.k7, 18),
            field(lens.frame_w, 8), field(lens.frame_h, 8)))

        directions = [random_direction(rng) for _ in range(args.points)] + fixed
        rng.shuffle(directions)
        x_limit = 32 * (8 * lens.frame_w - 1) - 1
        y_limit = 32 * (8 * lens.frame_h - 1) - 1

        for x, y, z in directions:
            flags = rng.randint(0, 7)
            sx, sy, theta, phi = sm.map_point(lens, x, y, z)
            lines.append("P %s %s %s %X  %s %s %s %s %X" % (
                field(x, 20), field(y, 20), field(z, 20), flags,
                field(sx, 16), field(sy, 16), field(theta, 16), field(phi, 16), flags))

            counts["points"] += 1
            counts["saturated"] += poly_saturates(lens, theta)
            counts["theta_zero"] += theta == 0
            counts["theta_half"] += theta == sm.TURN // 2
            counts["x_clamped"] += sx in (0, x_limit)
            counts["y_clamped"] += sy in (0, y_limit)
            quadrants[phi >> 14] += 1

    lines.append("E %X" % counts["points"])
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print("make_map_vectors: %d points, %d register sets, polynomial saturated %d, "
          "theta 0 %d, theta half turn %d, x clamped %d, y clamped %d, quadrants %s"
          % (counts["points"], len(sets),
             counts["saturated"], counts["theta_zero"], counts["theta_half"],
             counts["x_clamped"], counts["y_clamped"], "/".join(map(str, quadrants))))


if __name__ == "__main__":
    main()
