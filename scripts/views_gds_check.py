#!/usr/bin/env python3
# ===========================================================================
# views_gds_check.py : hand-off GDS against the sign-off run's layout
# ===========================================================================

import argparse
import hashlib
import json
import sys
import tomllib


def fail(message):
    print(f"views_gds_check: FAIL ({message})")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 24), b""):
            digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", help="the hand-off GDS")
    parser.add_argument("database", help="the database the other views were written from")
    parser.add_argument("dump", help="units and die of that database, from views_layout.tcl")
    parser.add_argument("--config", default="signoff/stch.toml")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--top", default="stch")
    args = parser.parse_args()

    # ---------------------------------------------------------------------------
    # Files that the sign-off run judged
    # ---------------------------------------------------------------------------
    try:
        with open(args.config, "rb") as file:
            files = tomllib.load(file)["files"]
        with open(args.report) as file:
            report = json.load(file)
        judged_gds = report["inputs"][files["gds"]]
        judged_odb = report["inputs"][files["odb"]]
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read the judged files from {args.config} and {args.report}: {error!r}")
    if report.get("top") != args.top:
        fail(f"{args.report} is a sign-off run of {report.get('top')}, not {args.top}")

    gds_hash = sha256(args.gds)
    odb_hash = sha256(args.database)
    print(f"views_gds_check: sign-off run {args.report}, verdict {report.get('verdict')}")
    print(f"views_gds_check: GDS      {gds_hash}  hand-off {args.gds}")
    print(f"views_gds_check:          {judged_gds}  judged {files['gds']}")
    print(f"views_gds_check: database {odb_hash}  views from {args.database}")
    print(f"views_gds_check:          {judged_odb}  judged {files['odb']}")
    errors = []
    if gds_hash != judged_gds:
        errors.append("the GDS is not the file that the sign-off run judged")
    if odb_hash != judged_odb:
        errors.append("the views were written from another database than the sign-off run judged")

    # ---------------------------------------------------------------------------
    # Top cell and outline against the database
    # ---------------------------------------------------------------------------
    die = None
    with open(args.dump) as file:
        for line in file:
            words = line.split()
            if words and words[0] == "units":
                units = int(words[1])
            elif words and words[0] == "die":
                die = [int(word) for word in words[1:]]
    if die is None:
        fail(f"{args.dump} has no die line")
    die_um = [value / units for value in die]

    import klayout.db

    layout = klayout.db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        errors.append(f"top cells {tops}, expected only {args.top}")
    else:
        box = layout.top_cell().dbbox()
        outline = [box.left, box.bottom, box.right, box.top]
        print(f"views_gds_check: top cell {tops[0]}, bounding box {outline} um, die {die_um} um")
        if any(abs(a - b) > 0.5 / units for a, b in zip(outline, die_um)):
            errors.append(f"bounding box {outline} differs from the die {die_um}")

    for error in errors:
        print(f"views_gds_check: {error}")
    if errors:
        fail(f"{len(errors)} differences")
    print("views_gds_check: PASS")


if __name__ == "__main__":
    main()
