#!/usr/bin/env python3
# ===========================================================================
# cycle_model.py : texel-path throughput over the six faces
# ===========================================================================

import argparse
import concurrent.futures
import os
import subprocess
import sys
import tempfile
import textwrap
import time

import numpy as np

import geometry as geo
import stch_model as sm

HERE = os.path.dirname(os.path.abspath(__file__))
RUNS = os.path.join(HERE, "..", "runs")
WIDTHS = range(6, 13)
TARGET = 0.85
STRIP_TEXELS = geo.FACE * 16


RULES = ("write", "issue")
GEOMETRIES = (("test", geo.CIRCLE_RADIUS), ("range", geo.RANGE_CIRCLE_RADIUS))
SCALE_LIMIT = 0.9


def build_kernels(folder):
    """Compiles the C kernel once per slot-overwrite rule."""
    binaries = {}
    for rule in RULES:
        binary = os.path.join(folder, "texel_path_" + rule)
        flags = ["-DISSUE_RULE"] if rule == "issue" else []
        subprocess.run(["gcc", "-O2"] + flags + ["-o", binary,
                        os.path.join(HERE, "texel_path.c")], check=True)
        binaries[rule] = binary
    return binaries


# ---------------------------------------------------------------------------
# Job texels in processing order
# ---------------------------------------------------------------------------

def job_order(array, blocks_x, blocks_y):
    """[j, i] texel array to block raster order, rows inside blocks."""
    blocks = array.reshape(blocks_y, 16, blocks_x, 16)
    return blocks.transpose(0, 2, 1, 3).reshape(-1)


def sensor_scale(points, theta_max):
    """Largest sensor texels per output texel along the face row and column.

    Both are taken over four texels, because single steps carry a few 1/32
    texel of CORDIC rounding.  Only steps between covered points count.
    """
    x, y, theta, _ = (p.astype(np.float64) for p in points)
    covered = points[2] <= theta_max
    row = np.hypot(np.diff(x, axis=1), np.diff(y, axis=1)) / 32 / 4
    row_ok = covered[:, 1:] & covered[:, :-1]
    column = np.hypot(x[4:, :] - x[:-4, :], y[4:, :] - y[:-4, :]) / 32 / 4
    column_ok = covered[4:, :] & covered[:-4, :]
    return (float(np.max(row[row_ok], initial=0.0)),
            float(np.max(column[column_ok], initial=0.0)))


def write_job(path, face, i0, j0, blocks_x, blocks_y, radius):
    """Writes the C kernel's input for one job; returns the sensor scales."""
    engine = geo.engine_with(geo.common_registers(radius) +
                             geo.face_job_registers(face, i0, j0, blocks_x,
                                                    blocks_y))
    job = engine.job()
    arrays = []
    scales = []
    skips = []
    for lens in range(2):
        points = sm.face_points(job, lens)
        scales.append(sensor_scale(points, job.lens[lens].theta_max))
        outside = points[2] > job.lens[lens].theta_max
        skip = outside[:, :-1] & outside[:, 1:]
        skips.append(skip.reshape(blocks_y, 16, blocks_x, 4)
                     .transpose(0, 2, 1, 3).reshape(-1).astype(np.uint8))
        x, y, _, _ = sm.face_texels(job, lens, points)
        del points
        arrays.append(job_order(x >> 5, blocks_x, blocks_y).astype(np.int16))
        arrays.append(job_order(y >> 5, blocks_x, blocks_y).astype(np.int16))
        del x, y
    with open(path, "wb") as handle:
        handle.write(np.array([arrays[0].size, 0, geo.FRAME_TILES,
                               geo.FRAME_TILES], dtype=np.int32).tobytes())
        for array in arrays + skips:
            handle.write(array.tobytes())
    return scales


def run_kernel(binary, path, width, strip_texels=0):
    result = subprocess.run([binary, path, str(width), str(strip_texels)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError("texel_path failed: " + result.stderr.strip())
    counters = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields and fields[0] == "strip_end":
            counters["strip_end"] = [int(v) for v in fields[1:]]
            continue
        counters.update((fields[n], int(fields[n + 1]))
                        for n in range(0, len(fields), 2))
    return counters


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def summarize(rows):
    summary = []
    for width in WIDTHS:
        values = [r for r in rows if r[0] == width]
        worst = min(values, key=lambda r: r[4])
        texels = sum(r[2] for r in values)
        cycles = sum(r[3] for r in values)
        summary.append((width, worst[1], worst[4], texels / cycles,
                        worst[4] >= TARGET))
    return summary


def table(lines, columns, rows):
    widths = [max(len(c), max(len(r[n]) for r in rows))
              for n, c in enumerate(columns)]
    rule = "  ".join("=" * w for w in widths)
    lines.append(rule)
    lines.append("  ".join(c.ljust(w) for c, w in zip(columns, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(v.ljust(w) for v, w in zip(row, widths)).rstrip())
    lines.append(rule)
    lines.append("")


def slowest_strip(ends):
    """(texels per cycle, first row) of the slowest 16-row strip."""
    rates = [(STRIP_TEXELS / (ends[k] - (ends[k - 1] if k else 0)), 16 * k)
             for k in range(len(ends))]
    return min(rates)


def largest_scale(scales, geometry):
    """(s, face) of the largest scale over both lenses and both axes."""
    return max((max(max(axes) for axes in scales[(geometry, face)]), face)
               for face in geo.FACES)


def heading(lines, title):
    lines.extend([title, "=" * len(title), ""])


def write_csv(results):
    with open(os.path.join(RUNS, "cycle_model.csv"), "w") as handle:
        handle.write("# generated by model/cycle_model.py "
                     "(python3 model/cycle_model.py), write rule\n")
        handle.write("geometry,W,face,texels,cycles,texels_per_cycle,"
                     "stall_pct\n")
        for geometry, _ in GEOMETRIES:
            for row in results[(geometry, "write")]:
                handle.write(geometry + ",%d,%s,%d,%d,%.4f,%.2f\n" % row)


def write_report(results, scales, strips, strip_rows, step, elapsed, jobs,
                 slowest):
    os.makedirs(RUNS, exist_ok=True)
    write_csv(results)

    summaries = {key: summarize(rows) for key, rows in results.items()}
    coverage = ("every block row of all six faces" if step == 1 else
                "every %dth block row of all six faces" % step)
    test_scale, test_face = largest_scale(scales, "test")
    range_scale, range_face = largest_scale(scales, "range")

    lines = [".. " + "=" * 75,
             ".. cycle_model.rst : texel-path throughput against W",
             ".. " + "=" * 75,
             "",
             "=" * 34,
             "Henley-STCH Texel-Path Cycle Model",
             "=" * 34,
             "",
             "Generated by ``python3 model/cycle_model.py`` "
             "(model/texel_path.c compiled at run time with -O2).",
             ""]

    heading(lines, "1. Run")
    lines.append(
        "The model rendered %s at 1,920 x 1,920 texels, one face job each, "
        "in two lens geometries, for W = 6 to 12 (%.0f s on %d cores).  It "
        "follows the texel path cycle by cycle: "
        "direction generator with 24 point credits, 64-cycle mapping "
        "latency, tag stage with one point or tile lookup a cycle, 32 "
        "direct-mapped slots with use counts, 16-span lookahead queues freed "
        "when the window has issued a span's last load, 64-cycle read "
        "latency with 16 bursts outstanding and one beat a cycle, fills of 8 "
        "cache cycles behind window loads, per-column row bases with slot = "
        "c mod W, one texel examined and at most one column load a cycle per "
        "lens, loads readable 3 cycles after issue, in-order reads at one "
        "texel a cycle at most 16 texels behind the loads, and two 8-entry "
        "join buffers.  A tile slot whose fill is still in flight is not "
        "allocated again, and a span whose two end points both lie beyond "
        "a lens's THETA_MAX takes no tile lookups and no loads in that "
        "lens, because none of its texels is covered there.  Cycles run "
        "from job start to the last joined texel plus 24 cycles for blend, "
        "packing and the write response.  The model is not the RTL, and "
        "its figures are estimates of the RTL's."
        % (coverage, elapsed, jobs))
    lines.append("")
    lines.append(
        "Two readings of the slot overwrite rule were run.  With the write "
        "rule a load may be issued while the last two earlier users of its "
        "slot are still unread, provided their reads can no longer stall, "
        "because the register file is written two cycles after issue.  With "
        "the issue rule the load waits until every earlier user has been "
        "read.  The CSV file holds the write rule for both geometries.")
    lines.append("")

    heading(lines, "2. Lens geometries")
    lines.append(
        "Both geometries keep the test cases' rig, calibration rotations, "
        "distortion polynomial, THETA_MAX of 97 degrees and 240 x 240 tile "
        "frames, and differ only in the image circle's radius at THETA_MAX. "
        " Every polynomial coefficient scales with that radius, so the "
        "sensor scale s (sensor texels per output texel) does too.  The "
        "test geometry is the one of the test cases.  The range geometry's "
        "radius is the test radius scaled by 0.9 over the test geometry's "
        "largest s (%.0f x 0.9 / %.3f = %.1f texels), rounded down to whole "
        "tens of texels, so that the CORDIC rounding of the mapped points "
        "cannot take it past 0.9.  The largest s below is measured by the "
        "model over four-texel steps along the face row and down the face "
        "column, over the texels that each lens covers, on all six faces."
        % (geo.CIRCLE_RADIUS, test_scale,
           geo.CIRCLE_RADIUS * SCALE_LIMIT / test_scale))
    lines.append("")
    lines.append("The two geometries are listed below.")
    lines.append("")
    table(lines, ("Geometry", "Circle radius (texels)", "Largest s",
                  "Face of largest s"),
          [["test", "%.0f" % geo.CIRCLE_RADIUS, "%.3f" % test_scale,
            test_face],
           ["range", "%.0f" % geo.RANGE_CIRCLE_RADIUS, "%.3f" % range_scale,
            range_face]])
    lines.append("The largest s of each face is listed below, along the face "
                 "row and down the face column, for each lens and geometry.")
    lines.append("")
    rows = []
    for geometry, _ in GEOMETRIES:
        for face in geo.FACES:
            (r0, c0), (r1, c1) = scales[(geometry, face)]
            rows.append([geometry, face] +
                        ["%.3f" % v for v in (r0, c0, r1, c1)])
    table(lines, ("Geometry", "Face", "Lens 0 row", "Lens 0 column",
                  "Lens 1 row", "Lens 1 column"), rows)

    heading(lines, "3. Results")
    lines.append("The worst face and the mean over the six faces (total "
                 "texels over total cycles) are listed below for each "
                 "geometry, W and rule.")
    lines.append("")
    rows = []
    for geometry, _ in GEOMETRIES:
        for n, width in enumerate(WIDTHS):
            row = [geometry, "%d" % width]
            for rule in RULES:
                _, face, worst, mean, _ = summaries[(geometry, rule)][n]
                row += [face, "%.3f" % worst, "%.3f" % mean]
            rows.append(row)
    table(lines, ("Geometry", "W", "Write: worst face", "Worst", "Mean",
                  "Issue: worst face", "Worst", "Mean"), rows)
    lines.append("Every face at W = 8 is listed below.")
    lines.append("")
    rows = []
    for face in geo.FACES:
        row = [face]
        for geometry, _ in GEOMETRIES:
            for rule in RULES:
                value = [r[4] for r in results[(geometry, rule)]
                         if r[0] == 8 and r[1] == face][0]
                row.append("%.3f" % value)
        rows.append(row)
    table(lines, ("Face", "Test, write", "Test, issue", "Range, write",
                  "Range, issue"), rows)
    for geometry, _ in GEOMETRIES:
        for rule in RULES:
            passing = [s[0] for s in summaries[(geometry, rule)] if s[4]]
            if passing:
                lines.append(
                    "In the %s geometry with the %s rule, W = %s meet%s "
                    "0.85 texels per cycle on the worst face." % (
                        geometry, rule, ", ".join(str(w) for w in passing),
                        "s" if len(passing) == 1 else ""))
            else:
                lines.append(
                    "In the %s geometry with the %s rule, no W from 6 to 12 "
                    "meets 0.85 texels per cycle on the worst face." % (
                        geometry, rule))
            lines.append("")

    heading(lines, "4. Workload strip")
    lines.append("The bench's workload strip (face %s, rows %d to %d, "
                 "120 x 1 blocks, test geometry) gives the figures below in "
                 "the same model, start-up latency included." % strip_rows)
    lines.append("")
    rows = [["%d" % width] + ["%.3f" % strips[rule][n] for rule in RULES]
            for n, width in enumerate(WIDTHS)]
    table(lines, ("W", "Write rule", "Issue rule"), rows)

    if slowest:
        heading(lines, "5. Slowest strips")
        lines.append("Inside the face jobs, the slowest 16-row strip of each "
                     "face (texels over the cycles between the ends of "
                     "consecutive strips) is listed below for W = 8 and "
                     "W = 12 with the write rule, with the first row of the "
                     "strip.")
        lines.append("")
        rows = []
        for face in geo.FACES:
            row = [face]
            for geometry, _ in GEOMETRIES:
                for width in (8, 12):
                    rate, first = slowest[(geometry, "write", width, face)]
                    row.append("%.3f at %d" % (rate, first))
            rows.append(row)
        table(lines, ("Face", "Test, W 8", "Test, W 12", "Range, W 8",
                      "Range, W 12"), rows)
        lines.append(
            "The slowest strips of faces +y and -y run along the seam, "
            "where the face rows move tangentially at about 90 degrees off "
            "axis.  In the test geometry s reaches %.3f there, above the "
            "specification's 0.9, and a block row loads about 17 columns in "
            "each lens, so these strips are bound by the cache port for "
            "every W.  The test geometry is kept as a stress case beyond "
            "the specification." % test_scale)
        lines.append("")

    text = []
    for line in lines:
        if len(line) > 79:
            wrapped = textwrap.wrap(line.replace(" = ", "\0=\0"), 76,
                                    break_on_hyphens=False)
            text.extend(part.replace("\0", " ") for part in wrapped)
        else:
            text.append(line)
    with open(os.path.join(RUNS, "cycle_model.rst"), "w") as handle:
        handle.write("\n".join(text) + "\n")
    return summaries


def face_paths(folder, face, step, radius):
    """Writes the C kernel inputs of one face; returns paths and scales."""
    name = face.replace("+", "p").replace("-", "m")
    if step == 1:
        path = os.path.join(folder, name)
        return [path], write_job(path, face, 0, 0, 120, 120, radius)
    paths = []
    scales = [(0.0, 0.0), (0.0, 0.0)]
    for by in range(0, geo.FACE // 16, step):
        path = os.path.join(folder, "%s_%d" % (name, by))
        found = write_job(path, face, 0, 16 * by, 120, 1, radius)
        scales = [tuple(max(a, b) for a, b in zip(p, q))
                  for p, q in zip(scales, found)]
        paths.append(path)
    return paths, scales


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--step", type=int, default=1,
                        help="model every STEP-th block row of each face")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--strip-face", default="-x")
    parser.add_argument("--strip-row", type=int, default=1824)
    args = parser.parse_args()
    started = time.time()

    results = {}
    slowest = {}
    scales = {}
    strips = {rule: [] for rule in RULES}
    with tempfile.TemporaryDirectory() as folder, \
            concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        binaries = build_kernels(folder)

        # all faces, each geometry
        for geometry, radius in GEOMETRIES:
            for rule in RULES:
                results[(geometry, rule)] = []
            for face in geo.FACES:
                paths, scales[(geometry, face)] = face_paths(
                    folder, face, args.step, radius)
                strip_texels = STRIP_TEXELS if args.step == 1 else 0
                futures = {(rule, width, path): pool.submit(
                    run_kernel, binaries[rule], path, width, strip_texels)
                    for rule in RULES for width in WIDTHS for path in paths}
                for rule in RULES:
                    for width in WIDTHS:
                        texels = cycles = 0
                        for path in paths:
                            result = futures[(rule, width, path)].result()
                            texels += result["texels"]
                            cycles += result["cycles"]
                            if strip_texels:
                                slowest[(geometry, rule, width, face)] = \
                                    slowest_strip(result["strip_end"])
                        results[(geometry, rule)].append(
                            (width, face, texels, cycles, texels / cycles,
                             100.0 * (cycles - texels) / cycles))
                        print("%s %s W %2d face %s %.4f" % (
                            geometry, rule, width, face, texels / cycles),
                            flush=True)
                for path in paths:
                    os.remove(path)

        # bench workload strip, test geometry
        path = os.path.join(folder, "strip")
        write_job(path, args.strip_face, 0, args.strip_row, 120, 1,
                  geo.CIRCLE_RADIUS)
        for rule in RULES:
            for width in WIDTHS:
                result = run_kernel(binaries[rule], path, width)
                strips[rule].append(result["texels"] / result["cycles"])

    summaries = write_report(results, scales, strips,
                             (args.strip_face, args.strip_row,
                              args.strip_row + 15),
                             args.step, time.time() - started, args.jobs,
                             slowest)
    for (geometry, rule), summary in sorted(summaries.items()):
        for width, face, worst, mean, ok in summary:
            print("%s %s W %2d worst %s %.3f mean %.3f %s" % (
                geometry, rule, width, face, worst, mean,
                "meets" if ok else "misses"))

    # the second geometry is only valid inside the specified scale
    test_scale, _ = largest_scale(scales, "test")
    range_scale, _ = largest_scale(scales, "range")
    rounded = 10 * int(geo.CIRCLE_RADIUS * SCALE_LIMIT / test_scale / 10)
    if range_scale > SCALE_LIMIT or (args.step == 1 and
                                     rounded != geo.RANGE_CIRCLE_RADIUS):
        print("range geometry: radius %.0f, rule gives %d, s = %.3f" % (
            geo.RANGE_CIRCLE_RADIUS, rounded, range_scale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
