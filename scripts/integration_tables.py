#!/usr/bin/env python3
# ===========================================================================
# integration_tables.py : figures of the integration notes from one build
# ===========================================================================
# Reads what a finished build holds and prints the figures of the tables in
# the integration notes (sections 6, 7 and 10): clock insertion, port
# register skew, worst port slack by interface, the models' port figures
# and the results of the view checks.  It judges nothing and prints no
# verdict; the notes copy its figures and name the run.
#
# Inputs (all must be present and parse, or it exits with 1):
#   BUILD/signoff/stch/report.json              sign-off figures and items
#   BUILD/signoff/stch/timing/func/C/sta.tsv    sign-off endpoint slacks, C = SS FF
#   BUILD/stch/views/flat_ss.txt, flat_ff.txt   flat timing of the views check
#   BUILD/stch/views/*_check*.log, model_*.log  logs of the views checks
#
# usage: integration_tables.py BUILD [SIGNOFF_DIR]
#        SIGNOFF_DIR defaults to BUILD/signoff/stch
# ===========================================================================
import json
import os
import re
import sys

INTERFACES = (("AXI4 read master", "axi_rd_"),
              ("AXI4 write master", "axi_wr_"),
              ("register port", "cfg_"))
NOT_INTERFACE = {"cfg_clk", "cfg_rst_n", "core_clk", "core_rst_n"}
RESETS = ("core_rst_n", "cfg_rst_n")


def fail(message):
    print("integration_tables: ERROR: " + message, file=sys.stderr)
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail("missing file " + path)
    with open(path) as handle:
        return handle.read()


def interface(port):
    if port in NOT_INTERFACE:
        return None
    for name, prefix in INTERFACES:
        if port.startswith(prefix):
            return name
    return None


def clocks(report):
    check = report["checks"].get("clocks")
    if check is None:
        fail("report has no clocks check")
    figures = {k: v["value"] for k, v in check["figures"].items()}
    print("Clock arrival (mean), functional mode, report.json clocks figures")
    for clock in ("core_clk", "cfg_clk"):
        for corner in ("SS", "TT", "FF"):
            key = "clock_arrival_%s_func_%s_ns" % (clock, corner)
            if key not in figures:
                fail("report has no figure " + key)
            print("  %-9s %s  %7.1f ps" % (clock, corner, 1000 * figures[key]))
    print("Port register skew around the mean, report.json clocks items")
    pattern = re.compile(r"^([0-9.e-]+) ns \(at most ([0-9.]+)\), .*; "
                         r"(\d+) of (\d+) port registers over$")
    rows = {}
    for item in check["items"]:
        if not item["name"].startswith("port_skew/"):
            continue
        _, mode, corner, clock = item["name"].split("/")
        match = pattern.match(item["text"])
        if not match:
            fail("unparsed clocks item: %s %s" % (item["name"], item["text"]))
        rows.setdefault((clock, mode), {})[corner] = (
            float(match.group(1)), float(match.group(2)), int(match.group(4)),
            item["status"])
    if not rows:
        fail("report has no port_skew items")
    for (clock, mode), by_corner in sorted(rows.items()):
        limit = by_corner["SS"][1]
        registers = by_corner["SS"][2]
        cells = "  ".join("%s %5.1f ps %s" % (c, 1000 * by_corner[c][0], by_corner[c][3])
                          for c in ("SS", "TT", "FF"))
        print("  %-9s %-6s limit %7.2f ps  %4d registers  %s"
              % (clock, mode, 1000 * limit, registers, cells))
    for item in check["items"]:
        if item["name"].startswith("slew/func"):
            print("  clock-pin slew %s: %s" % (item["name"], item["text"]))


def port_slack(signoff_dir):
    print("Worst port slack, functional mode, sign-off timing (sta.tsv)")
    for corner in ("SS", "FF"):
        path = os.path.join(signoff_dir, "timing", "func", corner, "sta.tsv")
        worst = {}
        resets = []
        lines = read(path).splitlines()
        ports = set(line.split("\t")[1] for line in lines if line.startswith("port\t"))
        for line in lines:
            fields = line.split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                fail("unparsed slack line in %s: %s" % (path, line))
            _, side, kind, _, value, end, start = fields
            value = float(value)
            if kind in ("setup", "hold") and start in ports and interface(start):
                column = "in " + kind
                name, port = interface(start), start
            elif kind in ("output setup", "output hold", "setup") and interface(end) \
                    and end in ports:
                if start in RESETS:
                    resets.append((value, start, end))
                    continue
                column = "out " + kind.split()[-1]
                name, port = interface(end), end
            else:
                continue
            key = (name, column)
            if key not in worst or value < worst[key][0]:
                worst[key] = (value, port, start, end)
        if not ports:
            fail("no port lines in " + path)
        for name, _ in INTERFACES:
            cells = []
            for column in ("in setup", "in hold", "out setup", "out hold"):
                if (name, column) not in worst:
                    fail("no %s path of %s at %s" % (column, name, corner))
                value, port, start, end = worst[(name, column)]
                cells.append("%s %7.1f ps (%s)" % (column, 1000 * value, port))
            print("  %-18s %s  %s" % (name, corner, "  ".join(cells)))
        if resets:
            value, start, end = min(resets)
            print("  reset to output   %s  %7.1f ps (%s to %s)" % (corner, 1000 * value, start, end))


def models(build):
    print("Port figures of the models, flat timing of the views check (ps, 5 fF)")
    for corner in ("ss", "ff"):
        path = os.path.join(build, "stch", "views", "flat_%s.txt" % corner)
        table = {}
        insertion = {}
        for line in read(path).splitlines():
            fields = line.split()
            if not fields or fields[0] in ("load", "combinational"):
                continue
            if fields[0] == "insertion" and len(fields) == 5:
                insertion[(fields[1], fields[2], fields[3])] = float(fields[4])
                continue
            if fields[0] in ("setup", "hold") and len(fields) == 5:
                name = interface(fields[1])
                if name:
                    key = (name, fields[0])
                    table[key] = max(table.get(key, -1e9), float(fields[4]))
                continue
            if fields[0] == "clock_to_output" and len(fields) == 6:
                name = interface(fields[1])
                if name and fields[4] == "max":
                    key = (name, "latest")
                    table[key] = max(table.get(key, -1e9), float(fields[5]))
                elif name:
                    key = (name, "earliest")
                    table[key] = min(table.get(key, 1e9), float(fields[5]))
                continue
            fail("unparsed line in %s: %s" % (path, line))
        for clock in ("core_clk", "cfg_clk"):
            low = insertion.get((clock, "rise", "min"))
            high = insertion.get((clock, "rise", "max"))
            if low is None or high is None:
                fail("no rising insertion of %s in %s" % (clock, path))
            print("  insertion %-9s %s  min %6.1f  max %6.1f" % (clock, corner.upper(), low, high))
        for name, _ in INTERFACES:
            values = []
            for column in ("setup", "hold", "latest", "earliest"):
                if (name, column) not in table:
                    fail("no %s figure of %s in %s" % (column, name, path))
                values.append("%s %7.1f" % (column, table[(name, column)]))
            print("  %-18s %s  %s" % (name, corner.upper(), "  ".join(values)))


def view_checks(build):
    print("View checks, last lines of the logs")
    folder = os.path.join(build, "stch", "views")
    for log in ("lef_check.log", "liberty_check_ss.log", "liberty_check_ff.log",
                "gds_check.log", "model_ss.log", "model_ff.log"):
        lines = read(os.path.join(folder, log)).splitlines()
        if not lines:
            fail("empty log " + log)
        if log.startswith("model"):
            shown = [l for l in lines if l.startswith("views_model:")]
            if not shown:
                fail("no views_model line in " + log)
        else:
            if lines[-1].split(":")[-1].strip() != "PASS":
                fail("%s does not end in PASS: %s" % (log, lines[-1]))
            shown = lines[-7:]
        for line in shown:
            print("  %s: %s" % (log, line))


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: integration_tables.py BUILD [SIGNOFF_DIR]")
    build = sys.argv[1]
    signoff_dir = sys.argv[2] if len(sys.argv) == 3 else os.path.join(build, "signoff", "stch")
    report = json.loads(read(os.path.join(signoff_dir, "report.json")))
    print("verdict of %s: %s" % (signoff_dir, report.get("verdict")))
    clocks(report)
    port_slack(signoff_dir)
    models(build)
    view_checks(build)


if __name__ == "__main__":
    main()
