#!/usr/bin/env python3
# ===========================================================================
# cycle_model.py : texel-path throughput over the six faces
# ===========================================================================

import argparse
import concurrent.futures
import itertools
import math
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
BUILT_WIDTH = 8
TARGET = 0.85
STRIP_TEXELS = geo.FACE * 16


RULES = ("write", "issue")
GEOMETRIES = (("test", geo.CIRCLE_RADIUS), ("range", geo.RANGE_CIRCLE_RADIUS))
SCALE_LIMIT = 0.9
TABLE_MARK = "\x01"
DEFAULT_FOLDS = ("1:64", "3:66")
FOLD_COST_LIMIT = 0.005

RING_SEGMENTS = 16
RING_SAMPLES = 16 * geo.RING_OFFSETS
POINT_CREDITS = 24
POINT_BUFFER = 2
CREDIT_RETURN = 2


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


def parse_fold(text):
    try:
        fold, latency = (int(v) for v in text.split(":"))
    except ValueError:
        raise argparse.ArgumentTypeError("expected F:LATENCY, got " + text)
    if fold < 1 or latency < 1:
        raise argparse.ArgumentTypeError("F and LATENCY must be positive")
    return fold, latency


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


def write_kernel_input(path, span_texels, arrays, skips):
    with open(path, "wb") as handle:
        handle.write(np.array([arrays[0].size, span_texels, geo.FRAME_TILES,
                               geo.FRAME_TILES], dtype=np.int32).tobytes())
        for array in arrays + skips:
            handle.write(array.tobytes())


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
    write_kernel_input(path, 4, arrays, skips)
    return scales


def write_ring_job(path, segment, radius):
    """Kernel input of one ring job, one sample per span, columns outer."""
    engine = geo.engine_with(geo.common_registers(radius) +
                             geo.ring_job_registers(segment))
    job = engine.job()
    arrays = []
    skips = []
    for lens in range(2):
        x, y, theta, _ = sm.ring_samples(job, lens)
        arrays.append((x >> 5).reshape(-1).astype(np.int16))
        arrays.append((y >> 5).reshape(-1).astype(np.int16))
        skips.append((theta > job.lens[lens].theta_max).reshape(-1)
                     .astype(np.uint8))
    write_kernel_input(path, 1, arrays, skips)


def run_kernel(binary, path, width, mapping, strip_texels=0, timed=False):
    fold, latency = mapping
    command = [binary, "-w", str(width), "-f", str(fold), "-l", str(latency)]
    if strip_texels:
        command += ["-s", str(strip_texels)]
    if timed:
        command.append("-t")
    result = subprocess.run(command + [path], capture_output=True, text=True)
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


def worst_and_mean(rows):
    """(face, worst, mean) over rows of (face, texels, cycles, ...)."""
    face, texels, cycles = min(rows, key=lambda r: r[1] / r[2])[:3]
    return (face, texels / cycles,
            sum(r[1] for r in rows) / sum(r[2] for r in rows))


def table(lines, columns, rows):
    widths = [max(len(c), max(len(r[n]) for r in rows))
              for n, c in enumerate(columns)]
    rule = "  ".join("=" * w for w in widths)
    body = [rule,
            "  ".join(c.ljust(w) for c, w in zip(columns, widths)).rstrip(),
            rule]
    body += ["  ".join(v.ljust(w) for v, w in zip(row, widths)).rstrip()
             for row in rows]
    body.append(rule)
    lines.extend(TABLE_MARK + line for line in body)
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


def heading(lines, title, sections=itertools.count(1)):
    title = "%d. %s" % (next(sections), title)
    lines.extend([title, "=" * len(title), ""])


def fold_name(mapping):
    return "F = %d" % mapping[0]


def write_csv(command, folds, results, timed, rings):
    with open(os.path.join(RUNS, "cycle_model.csv"), "w") as handle:
        handle.write("# generated by model/cycle_model.py (%s), write "
                     "rule; tag 1 is the RTL's tag stage timing (kernel -t); "
                     "ring rows count samples as texels\n" % command)
        handle.write("job,F,latency,tag,geometry,W,face,texels,cycles,"
                     "texels_per_cycle,stall_pct,column_loads,read_beats\n")
        row_format = ",%d,%s,%d,%d,%.4f,%.2f,%d,%d\n"
        for mapping in folds:
            prefix = "face,%d,%d,0," % mapping
            for geometry, _ in GEOMETRIES:
                for row in results[(mapping, geometry, "write")]:
                    handle.write(prefix + geometry + row_format % row)
        for mapping in folds:
            prefix = "face,%d,%d,1," % mapping
            for geometry, _ in GEOMETRIES:
                for face, texels, cycles, loads, beats in \
                        timed[(mapping, geometry)]:
                    handle.write(prefix + geometry + row_format % (
                        BUILT_WIDTH, face, texels, cycles, texels / cycles,
                        100.0 * (cycles - texels) / cycles, loads, beats))
        for mapping in folds:
            prefix = "ring,%d,%d," % mapping
            for geometry, _ in GEOMETRIES:
                for tag in (0, 1):
                    samples, cycles, fills, loads = \
                        rings[(mapping, geometry, tag)]
                    handle.write(prefix + "%d,%s" % (tag, geometry) +
                                 row_format % (
                                     BUILT_WIDTH, "ring", samples, cycles,
                                     samples / cycles,
                                     100.0 * (cycles - samples) / cycles,
                                     loads, 16 * fills))


def latency_range(mapping):
    return [mapping[1] + step for step in range(0, 12, 2)]


def credit_loop_cycles(mapping):
    """Ring pass cycles if the credit loop alone set the sample rate."""
    fold, latency = mapping
    loop = latency + POINT_BUFFER + CREDIT_RETURN
    loop = fold * -(-loop // fold)
    rate = min(1.0 / fold, POINT_CREDITS / loop)
    return loop, rate, RING_SEGMENTS * RING_SAMPLES / rate


def wrap_lines(lines):
    text = []
    for line in lines:
        if line.startswith(TABLE_MARK):
            text.append(line[len(TABLE_MARK):])
        elif len(line) > 79:
            wrapped = textwrap.wrap(line.replace(" = ", "\0=\0"), 76,
                                    break_on_hyphens=False)
            text.extend(part.replace("\0", " ") for part in wrapped)
        else:
            text.append(line)
    return text


def write_report(command, folds, results, timed, rings, latencies,
                 latency_face, scales, strips, strip_rows, step, elapsed, jobs,
                 slowest):
    os.makedirs(RUNS, exist_ok=True)
    write_csv(command, folds, results, timed, rings)

    reference = folds[0]
    summaries = {key: summarize(rows) for key, rows in results.items()}
    coverage = ("every block row of all six faces" if step == 1 else
                "every %dth block row of all six faces" % step)
    test_scale, test_face = largest_scale(scales, "test")
    range_scale, range_face = largest_scale(scales, "range")
    mappings = " and ".join("F = %d with a latency of %d cycles" % m
                            for m in folds)

    lines = [".. " + "=" * 75,
             ".. cycle_model.rst : texel-path throughput against W and F",
             ".. " + "=" * 75,
             "",
             "=" * 34,
             "Henley-STCH Texel-Path Cycle Model",
             "=" * 34,
             "",
             "Generated by ``%s`` (model/texel_path.c compiled at run time "
             "with -O2)." % command.replace(" ", "\0"),
             ""]

    heading(lines, "Run")
    lines.append(
        "The model rendered %s at 1,920 x 1,920 texels, one face job each, "
        "in two lens geometries, for W = 6 to 12 and for %s (%.0f s on %d "
        "cores).  It follows the texel path cycle by cycle: "
        "a direction generator with 24 point credits that issues a point "
        "pair only in slot 0 of a modulo-F slot count, the mapping latency "
        "from issue to the pipelines' output, two cycles of point buffer to "
        "the tag stage, credits usable two cycles after the tag stage takes "
        "a point, tag stage with one point or tile lookup a cycle, 32 "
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
        % (coverage, mappings, elapsed, jobs))
    lines.append("")
    lines.append(
        "The slot count starts at 0 in the job's first cycle.  In the RTL it "
        "runs from reset, so a job may start in any slot, which moves its "
        "first issue by up to F - 1 cycles.")
    lines.append("")
    lines.append(
        "Two readings of the slot overwrite rule were run.  With the write "
        "rule a load may be issued while the last two earlier users of its "
        "slot are still unread, provided their reads can no longer stall, "
        "because the register file is written two cycles after issue.  With "
        "the issue rule the load waits until every earlier user has been "
        "read.  The CSV file holds the write rule for both geometries.")
    lines.append("")

    heading(lines, "Mapping latency")
    lines.append(
        "The mapping latency of release 1.1's RTL at F = 1 is counted below "
        "in cycles from the direction generator's issue cycle (a credit "
        "taken for both lenses) to the cycle in which the point is "
        "available to the next stage.")
    lines.append("")
    table(lines, ("Stage", "Module", "Cycles", "Total"),
          [["capture of the low half", "stch_dir_gen", "1", "1"],
           ["rounded direction register", "stch_dir_gen", "1", "2"],
           ["azimuth pre-rotation", "stch_map_pipe", "1", "3"],
           ["azimuth vectoring, 15 steps", "stch_cordic_vector", "15", "18"],
           ["off-axis pre-rotation", "stch_map_pipe", "1", "19"],
           ["off-axis vectoring, 15 steps", "stch_cordic_vector", "15",
            "34"],
           ["square and three Horner steps", "stch_lens_poly", "11", "45"],
           ["radius product", "stch_lens_poly", "2", "47"],
           ["pre-rotation and 14 rotation steps", "stch_cordic_rotate", "15",
            "62"],
           ["centre add", "stch_map_pipe", "1", "63"],
           ["frame clamp (pt_valid)", "stch_map_pipe", "1", "64"],
           ["buffer entry", "stch_point_fifo", "1", "65"],
           ["head register (point_valid)", "stch_point_fifo", "1", "66"]])
    lines.append(
        "The 64 cycles of the mapping latency therefore run from issue to "
        "``pt_valid``, two in the direction generator and 62 in "
        "``stch_map_pipe``.  The point buffer adds two cycles before the tag "
        "stage can take the point.  The credit comes back through the "
        "``point_credit`` register and the generator's credit counter, so "
        "a credit taken at issue can be used again 68 cycles later at the "
        "earliest.  The model uses the latency as given on the command line "
        "for the first part and adds the four cycles of buffer and credit "
        "return to it.  The folded pipelines are taken at 66 cycles from "
        "issue to ``pt_valid``, because the lens polynomial's shared "
        "multipliers add two cycles and each folded CORDIC keeps its "
        "15-cycle latency.")
    lines.append("")

    heading(lines, "Lens geometries")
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

    heading(lines, "Results at %s" % fold_name(reference))
    lines.append("The worst face and the mean over the six faces (total "
                 "texels over total cycles) are listed below for each "
                 "geometry, W and rule at %s." % fold_name(reference))
    lines.append("")
    rows = []
    for geometry, _ in GEOMETRIES:
        for n, width in enumerate(WIDTHS):
            row = [geometry, "%d" % width]
            for rule in RULES:
                _, face, worst, mean, _ = \
                    summaries[(reference, geometry, rule)][n]
                row += [face, "%.3f" % worst, "%.3f" % mean]
            rows.append(row)
    table(lines, ("Geometry", "W", "Write: worst face", "Worst", "Mean",
                  "Issue: worst face", "Worst", "Mean"), rows)
    lines.append("Every face at W = %d and %s is listed below."
                 % (BUILT_WIDTH, fold_name(reference)))
    lines.append("")
    rows = []
    for face in geo.FACES:
        row = [face]
        for geometry, _ in GEOMETRIES:
            for rule in RULES:
                value = [r[4] for r in results[(reference, geometry, rule)]
                         if r[0] == BUILT_WIDTH and r[1] == face][0]
                row.append("%.3f" % value)
        rows.append(row)
    table(lines, ("Face", "Test, write", "Test, issue", "Range, write",
                  "Range, issue"), rows)
    for geometry, _ in GEOMETRIES:
        for rule in RULES:
            passing = [s[0] for s in summaries[(reference, geometry, rule)]
                       if s[4]]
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

    rows = [r for r in results[(reference, "range", "write")]
            if r[0] == BUILT_WIDTH]
    loads = [r[6] / 2.0 / r[2] for r in rows]
    beats = [r[7] / r[2] for r in rows]
    lines.append(
        "In the range geometry at W = %d the faces take %.3f to %.3f column "
        "loads per texel and lens (the mean of both lenses) and %.3f to "
        "%.3f read beats per "
        "texel for both lenses together (CSV columns column_loads and "
        "read_beats)." % (BUILT_WIDTH, min(loads), max(loads), min(beats),
                          max(beats)))
    lines.append("")

    heading(lines, "Folded mapping")
    lines.append(
        "The worst face of each geometry, W and rule is listed below for "
        "every mapping rate, with its change against %s, first with the "
        "write rule and then with the issue rule." % fold_name(reference))
    lines.append("")
    for rule in RULES:
        lines.append("The %s rule gives these figures." % rule)
        lines.append("")
        rows = []
        for geometry, _ in GEOMETRIES:
            for n, width in enumerate(WIDTHS):
                worst = [summaries[(m, geometry, rule)][n][2] for m in folds]
                rows.append([geometry, "%d" % width] +
                            ["%.4f" % v for v in worst] +
                            ["%+.5f" % (v - worst[0]) for v in worst[1:]])
        table(lines, ["Geometry", "W"] + [fold_name(m) for m in folds] +
              ["Change at %s" % fold_name(m) for m in folds[1:]], rows)
    lines.append("Every face at W = %d with the write rule is listed below "
                 "for each mapping rate." % BUILT_WIDTH)
    lines.append("")
    rows = []
    for face in geo.FACES:
        row = [face]
        for geometry, _ in GEOMETRIES:
            for mapping in folds:
                value = [r[4] for r in results[(mapping, geometry, "write")]
                         if r[0] == BUILT_WIDTH and r[1] == face][0]
                row.append("%.4f" % value)
        rows.append(row)
    table(lines, ["Face"] + ["%s, %s" % (g.capitalize(), fold_name(m))
                             for g, _ in GEOMETRIES for m in folds], rows)
    index = list(WIDTHS).index(BUILT_WIDTH)
    base = summaries[(reference, "range", "write")][index]
    for mapping in folds[1:]:
        folded = summaries[(mapping, "range", "write")][index]
        cost = base[2] - folded[2]
        lines.append(
            "In the range geometry at W = %d with the write rule, the worst "
            "face reaches %.4f texels per cycle at %s (%s) and %.4f at %s "
            "(%s), a cost of %.5f.  The architecture plan (section 12) "
            "allows at most %.3f, so %s %s." % (
                BUILT_WIDTH, base[2], fold_name(reference), base[1],
                folded[2], fold_name(mapping), folded[1], cost,
                FOLD_COST_LIMIT, fold_name(mapping),
                "meets that limit" if cost <= FOLD_COST_LIMIT
                else "misses that limit"))
        lines.append("")
    lines.append(
        "A folded pipeline supplies one point every F cycles, 0.333 points "
        "a cycle at F = 3, against 0.266 at 0.85 texels a cycle and 0.3125 "
        "at the filters' peak of one texel a cycle.  While the point "
        "buffers are full the generator waits for credits at any F, so the "
        "slot rule only delays points while the buffers refill after a "
        "stall of the window stage.")
    lines.append("")

    heading(lines, "Tag stage timing")
    lines.append(
        "The model's tag stage takes a point and makes its first lookup in "
        "one cycle.  The RTL's tag stage (``stch_tag_stage``) takes a point "
        "that closes a span only two cycles after it reaches the buffer "
        "head, once its box has settled, and three in a ring job, where the "
        "point is first copied as the span start.  Its lookups start in the "
        "next cycle, the span leaves in the cycle after its last lookup, "
        "and allocation waits while four fetch requests are queued.  A "
        "face span therefore takes at least three cycles, and a box of k "
        "tiles k + 1.  The runs below repeat W = %d with the write rule "
        "with that timing (kernel option -t)." % BUILT_WIDTH)
    lines.append("")
    rows = []
    for geometry, _ in GEOMETRIES:
        for mapping in folds:
            face, worst, mean = worst_and_mean(timed[(mapping, geometry)])
            untimed = [(r[1], r[2], r[3])
                       for r in results[(mapping, geometry, "write")]
                       if r[0] == BUILT_WIDTH]
            _, plain, _ = worst_and_mean(untimed)
            rows.append([geometry, fold_name(mapping), face, "%.4f" % worst,
                         "%.4f" % mean, "%.4f" % plain])
    table(lines, ("Geometry", "Mapping", "Worst face", "Worst", "Mean",
                  "Worst, one-cycle tag stage"), rows)
    timed_base = worst_and_mean(timed[(reference, "range")])[1]
    for mapping in folds[1:]:
        timed_folded = worst_and_mean(timed[(mapping, "range")])[1]
        lines.append(
            "With the RTL's tag stage timing the range geometry's worst face "
            "reaches %.4f at %s and %.4f at %s, a cost of %.5f." % (
                timed_base, fold_name(reference), timed_folded,
                fold_name(mapping), timed_base - timed_folded))
        lines.append("")

    heading(lines, "Latency margin")
    lines.append(
        "The 24 credits allow at most 24 points per credit loop, which is "
        "the latency plus four cycles, rounded up to a multiple of F.  At "
        "the filters' peak of 0.3125 points a cycle the loop must therefore "
        "stay within 76 cycles, and at F = 3 the slot rate of 0.333 holds "
        "only up to 72.  The range geometry's worst face at %s (%s) "
        "was run again at W = %d with the write rule for the latencies "
        "below, with both tag stage timings." % (
            fold_name(reference), latency_face, BUILT_WIDTH))
    lines.append("")
    rows = []
    for mapping in folds:
        for latency in latency_range(mapping):
            rows.append([fold_name(mapping), "%d" % latency] +
                        ["%.4f" % latencies[(mapping, latency, tag)]
                         for tag in (False, True)])
    table(lines, ("Mapping", "Latency", "One-cycle tag stage",
                  "RTL tag stage"), rows)
    for mapping in folds[1:]:
        for tag, name in ((False, "one-cycle"), (True, "RTL")):
            base = latencies[(reference, reference[1], tag)]
            within = [latency for latency in latency_range(mapping)
                      if base - latencies[(mapping, latency, tag)]
                      <= FOLD_COST_LIMIT]
            if within:
                reach = "up to a latency of %d cycles" % max(within)
            else:
                reach = "at none of the latencies run"
            lines.append(
                "With the %s tag stage, the face at %s stays within %.3f of "
                "its figure at %s and %d cycles %s." % (
                    name, fold_name(mapping), FOLD_COST_LIMIT,
                    fold_name(reference), reference[1], reach))
            lines.append("")

    heading(lines, "Workload strip")
    lines.append("The bench's workload strip (face %s, rows %d to %d, "
                 "120 x 1 blocks, test geometry) gives the figures below in "
                 "the same model, start-up latency included." % strip_rows)
    lines.append("")
    rows = [["%d" % width] + ["%.4f" % strips[(m, rule, False)][n]
                              for rule in RULES for m in folds]
            for n, width in enumerate(WIDTHS)]
    table(lines, ["W"] + ["%s, %s" % (rule.capitalize(), fold_name(m))
                          for rule in RULES for m in folds], rows)
    lines.append(
        "With the RTL's tag stage timing the strip at W = %d with the "
        "write rule reaches %s.  The bench measured 0.8807 on release 1.1's "
        "RTL (the specification, section 6)." % (
            BUILT_WIDTH, " and ".join(
                "%.4f at %s" % (strips[(m, "write", True)][0], fold_name(m))
                for m in folds)))
    lines.append("")

    if slowest:
        heading(lines, "Slowest strips")
        lines.append("Inside the face jobs, the slowest 16-row strip of each "
                     "face (texels over the cycles between the ends of "
                     "consecutive strips) is listed below for W = 8 and "
                     "W = 12 with the write rule at %s, with the first row "
                     "of the strip." % fold_name(reference))
        lines.append("")
        rows = []
        for face in geo.FACES:
            row = [face]
            for geometry, _ in GEOMETRIES:
                for width in (8, 12):
                    rate, first = slowest[(reference, geometry, "write",
                                           width, face)]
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

    heading(lines, "Ring sampling")
    lines.append(
        "The same kernel ran the 16 ring jobs of a seam pass (16 columns x "
        "32 offsets each, one sample per span, columns outer) at W = %d "
        "with the write rule, with the tile caches empty at each job start "
        "as in the RTL.  Each job is counted with the same 24-cycle tail as "
        "a face job.  The passes are listed below with their cycles summed "
        "over the 16 jobs, the tiles fetched per ring column and lens, and "
        "the share of cycles in which the read port carries a beat."
        % BUILT_WIDTH)
    lines.append("")
    rows = []
    for geometry, _ in GEOMETRIES:
        for tag in (0, 1):
            for mapping in folds:
                samples, cycles, fills, _ = rings[(mapping, geometry, tag)]
                rows.append([geometry, "RTL" if tag else "one cycle",
                             fold_name(mapping), "{:,}".format(cycles),
                             "%.4f" % (samples / cycles),
                             "%.1f" % (fills / RING_SEGMENTS / 32.0),
                             "%.0f" % (100.0 * 16 * fills / cycles)])
    table(lines, ("Geometry", "Tag stage", "Mapping", "Cycles",
                  "Samples a cycle", "Tiles", "Read port %"), rows)
    bounds = [credit_loop_cycles(m) for m in folds]
    lines.append(
        "If the credit loop alone set the rate, the {:,} samples would take "
        "{}.".format(RING_SEGMENTS * RING_SAMPLES, " and ".join(
            "{:,.0f} cycles at {} ({:.3f} samples a cycle)".format(
                cycles, fold_name(m), rate)
            for m, (loop, rate, cycles) in zip(folds, bounds))))
    lines.append("")
    lines.append(
        "The RTL's tag stage takes at least four cycles for a ring sample "
        "(section 6), which holds ring sampling to 0.25 samples a cycle, "
        "below either credit-loop figure.")
    lines.append("")
    inner, outer = (geo.lens_radius(math.radians(
        geo.RING_THETA0_DEGREES + d), geo.CIRCLE_RADIUS)
        for d in (0.0, geo.RING_SPAN_DEGREES))
    lines.append(
        "A Verilator run of the bench's seam_overlap test on release 1.1's "
        "RTL (test geometry) took 110,916 cycles for the same 16 ring jobs, "
        "6,291 to 7,359 each, from the start request to the done seen by "
        "the bench.")
    lines.append("")
    lines.append(
        "In the test geometry a ring column is a radial line of about %.0f "
        "texels in each lens, and consecutive columns lie about %.0f texels "
        "apart at its inner end, more than a tile.  Each column therefore "
        "fetches its own tiles, and the read port carries a beat in most "
        "cycles of the pass.  The ring pass is bound by tile fills, not by "
        "the point rate, so the fold changes it by the figures above and "
        "not in proportion to the point rate." % (
            outer - inner, 2 * math.pi * inner / geo.RING_COLUMNS))
    lines.append("")

    with open(os.path.join(RUNS, "cycle_model.rst"), "w") as handle:
        handle.write("\n".join(wrap_lines(lines)) + "\n")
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
    parser.add_argument("--fold", type=parse_fold, action="append",
                        metavar="F:LATENCY",
                        help="mapping fold and issue-to-pt_valid latency, "
                             "repeatable, the first is the reference "
                             "(default %s)" % " ".join(DEFAULT_FOLDS))
    args = parser.parse_args()
    folds = args.fold or [parse_fold(f) for f in DEFAULT_FOLDS]
    command = "python3 model/cycle_model.py"
    if args.step != 1:
        command += " --step %d" % args.step
    command += "".join(" --fold %d:%d" % m for m in folds)
    if (args.strip_face, args.strip_row) != ("-x", 1824):
        command += " --strip-face %s --strip-row %d" % (args.strip_face,
                                                        args.strip_row)
    started = time.time()

    results = {}
    timed = {}
    rings = {}
    slowest = {}
    scales = {}
    strips = {}
    with tempfile.TemporaryDirectory() as folder, \
            concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        binaries = build_kernels(folder)

        # all faces, each geometry
        for geometry, radius in GEOMETRIES:
            for mapping in folds:
                timed[(mapping, geometry)] = []
                for rule in RULES:
                    results[(mapping, geometry, rule)] = []
            for face in geo.FACES:
                paths, scales[(geometry, face)] = face_paths(
                    folder, face, args.step, radius)
                strip_texels = STRIP_TEXELS if args.step == 1 else 0
                runs = [(m, rule, width, False) for m in folds
                        for rule in RULES for width in WIDTHS]
                runs += [(m, "write", BUILT_WIDTH, True) for m in folds]
                futures = {(run, path): pool.submit(
                    run_kernel, binaries[run[1]], path, run[2], run[0],
                    0 if run[3] else strip_texels, run[3])
                    for run in runs for path in paths}
                for run in runs:
                    mapping, rule, width, tag = run
                    texels = cycles = loads = beats = 0
                    for path in paths:
                        result = futures[(run, path)].result()
                        texels += result["texels"]
                        cycles += result["cycles"]
                        loads += result["loads0"] + result["loads1"]
                        beats += 16 * (result["fills0"] + result["fills1"])
                        if strip_texels and not tag:
                            slowest[(mapping, geometry, rule, width, face)] = \
                                slowest_strip(result["strip_end"])
                    if tag:
                        timed[(mapping, geometry)].append(
                            (face, texels, cycles, loads, beats))
                    else:
                        results[(mapping, geometry, rule)].append(
                            (width, face, texels, cycles, texels / cycles,
                             100.0 * (cycles - texels) / cycles, loads,
                             beats))
                    print("%s F %d %s W %2d%s face %s %.4f" % (
                        geometry, mapping[0], rule, width,
                        " tag" if tag else "", face, texels / cycles),
                        flush=True)
                for path in paths:
                    os.remove(path)

            # seam pass ring jobs
            paths = []
            for segment in range(RING_SEGMENTS):
                path = os.path.join(folder, "ring_%d" % segment)
                write_ring_job(path, segment, radius)
                paths.append(path)
            futures = {(m, tag, path): pool.submit(
                run_kernel, binaries["write"], path, BUILT_WIDTH, m, 0, tag)
                for m in folds for tag in (False, True) for path in paths}
            for mapping in folds:
                for tag in (False, True):
                    samples = cycles = fills = loads = 0
                    for path in paths:
                        result = futures[(mapping, tag, path)].result()
                        samples += result["texels"]
                        cycles += result["cycles"]
                        fills += result["fills0"] + result["fills1"]
                        loads += result["loads0"] + result["loads1"]
                    rings[(mapping, geometry, int(tag))] = (samples, cycles,
                                                            fills, loads)
                    print("%s F %d ring%s %d cycles" % (
                        geometry, mapping[0], " tag" if tag else "", cycles),
                        flush=True)
            for path in paths:
                os.remove(path)

        # latency margin, worst face of the range geometry
        rows = [r for r in results[(folds[0], "range", "write")]
                if r[0] == BUILT_WIDTH]
        latency_face = min(rows, key=lambda r: r[4])[1]
        paths, _ = face_paths(folder, latency_face, args.step,
                              geo.RANGE_CIRCLE_RADIUS)
        runs = [(m, latency, tag) for m in folds
                for latency in latency_range(m) for tag in (False, True)]
        futures = {(run, path): pool.submit(
            run_kernel, binaries["write"], path, BUILT_WIDTH,
            (run[0][0], run[1]), 0, run[2])
            for run in runs for path in paths}
        latencies = {}
        for run in runs:
            texels = sum(futures[(run, p)].result()["texels"] for p in paths)
            cycles = sum(futures[(run, p)].result()["cycles"] for p in paths)
            latencies[run] = texels / cycles
        for path in paths:
            os.remove(path)

        # bench workload strip, test geometry
        path = os.path.join(folder, "strip")
        write_job(path, args.strip_face, 0, args.strip_row, 120, 1,
                  geo.CIRCLE_RADIUS)
        for mapping in folds:
            for rule in RULES:
                strips[(mapping, rule, False)] = [
                    run_kernel(binaries[rule], path, width, mapping)
                    for width in WIDTHS]
            strips[(mapping, "write", True)] = [
                run_kernel(binaries["write"], path, BUILT_WIDTH, mapping,
                           timed=True)]
        strips = {key: [r["texels"] / r["cycles"] for r in value]
                  for key, value in strips.items()}

    summaries = write_report(command, folds, results, timed, rings,
                             latencies, latency_face, scales,
                             strips, (args.strip_face, args.strip_row,
                                      args.strip_row + 15),
                             args.step, time.time() - started, args.jobs,
                             slowest)
    for (mapping, geometry, rule), summary in sorted(summaries.items()):
        for width, face, worst, mean, ok in summary:
            print("%s F %d %s W %2d worst %s %.4f mean %.4f %s" % (
                geometry, mapping[0], rule, width, face, worst, mean,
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
