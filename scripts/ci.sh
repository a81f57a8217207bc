#!/usr/bin/env bash
# ===========================================================================
# ci.sh : checks run on every landing
# ===========================================================================
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
NUM_CORES=${NUM_CORES:-8}
OUT=$BUILD/stch
LOGS=$BUILD/ci
mkdir -p "$LOGS"

PREFIX=ci
source scripts/record.sh

# function checks, beside the flow
signoff run signoff/stch.toml --only lock,design,bench,coverage,mutants -j 4 \
    --out "$BUILD/signoff/ci-function" > "$LOGS/function.log" 2>&1 &
function_job=$!

# model self-test
python3 model/test_model.py > "$LOGS/model.log" 2>&1
record model $?

# folded mapping pipeline against release 1.1's units and the model; the
# first two take release 1.1's RTL from the history
CORDIC_FOLD_DIR="$BUILD/cordic_fold" tests/cordic_fold.sh > "$LOGS/cordic_fold.log" 2>&1
record cordic_fold $?
BUILD="$BUILD" tests/lens_poly_diff.sh > "$LOGS/lens_poly_diff.log" 2>&1
record lens_poly_diff $?
# a point enters the pipeline in slot 2 of its count from reset
MAP_PIPE_DIR="$BUILD/map_pipe" tests/map_pipe.sh --phase 2 > "$LOGS/map_pipe.log" 2>&1
record map_pipe $?
TAG_SLOTS_DIR="$BUILD/tag_slots" tests/tag_slots.sh > "$LOGS/tag_slots.log" 2>&1
record tag_slots $?

# flow through global placement; its own checks (check-gpl, about a
# minute) run beside the next stages, which need only the database
make gpl-db BUILD="$BUILD" NUM_CORES="$NUM_CORES" > "$LOGS/gpl.log" 2>&1
record gpl $?
make check-gpl-only BUILD="$BUILD" NUM_CORES="$NUM_CORES" > "$LOGS/check_gpl.log" 2>&1 &
check_gpl_job=$!

# The checks below read finished stages only, so each starts as soon as its
# stage is written and runs beside the rest of the flow.
early() {
    signoff run signoff/stch.toml --early "$OUT/gpl.odb" -j 4 \
        --out "$BUILD/signoff/ci-early" > "$LOGS/early.log" 2>&1
    status=$?
    grep -q "^SIGNOFF \(PARTIAL\|OPEN\)" "$LOGS/early.log" || status=1
    return $status
}
early &
early_job=$!

XCHECK_DIR="$OUT/reset_xcheck" scripts/reset_xcheck.sh "$BUILD/orfs/results/asap7/stch/base/1_2_yosys.v" \
    > "$LOGS/reset_xcheck.log" 2>&1 &
xcheck_job=$!

# legal placement, on which the floorplan and scan targets are judged
make place BUILD="$BUILD" NUM_CORES="$NUM_CORES" > "$LOGS/place.log" 2>&1
record place $?

# floorplan and scan targets
make check-floorplan BUILD="$BUILD" NUM_CORES="$NUM_CORES" CHECK_DB="$(pwd)/$OUT/placed.odb" \
    > "$LOGS/floorplan.log" 2>&1 &
floorplan_job=$!

# scan shift through all eight chains of the placed netlist
ODB="$OUT/placed.odb" SCAN_DIR="$OUT/scan_shift" scripts/scan_shift.sh > "$LOGS/scan_shift.log" 2>&1
record scan_shift $?

wait "$check_gpl_job"
record check_gpl $?
wait "$floorplan_job"
record floorplan $?
wait "$early_job"
record early $?
wait "$xcheck_job"
record reset_xcheck $?

wait "$function_job"
status=$?
grep -q "^SIGNOFF \(PARTIAL\|OPEN\)" "$LOGS/function.log" || status=1
record function $status
grep "^PASS\|^FAIL\|^OPEN\|figures:" "$LOGS/function.log"

summary
