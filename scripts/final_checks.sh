#!/usr/bin/env bash
# ===========================================================================
# final_checks.sh : sign-off run and own checks on the final layout
# ===========================================================================
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
NUM_CORES=${NUM_CORES:-8}
RESULTS=$BUILD/orfs/results/asap7/stch/base
FINAL=$RESULTS/6_final.odb
LOGS=$BUILD/stch/final_checks
SIGNOFF_OUT=$BUILD/signoff/stch

# The sign-off configuration names its files under build/ (signoff/stch.toml,
# [files]), so the sign-off run reads the checkout's build folder whatever
# BUILD says.  Another folder would be judged on files it does not hold, and
# --record would overwrite runs/signoff.csv with that run's figures.
if [ "$(realpath -m "$BUILD")" != "$(realpath -m build)" ]; then
    echo "final_checks: FAIL (BUILD $BUILD is not the checkout's build folder, $(realpath -m build), which the sign-off configuration reads)"
    exit 1
fi
mkdir -p "$LOGS"

PREFIX=signoff
source scripts/record.sh

openroad_check() {
    ODB=$FINAL openroad -no_init -exit -threads "$NUM_CORES" "$2" > "$LOGS/$1.log" 2>&1
    status=$?
    grep -q "^$1: PASS" "$LOGS/$1.log" || status=1
    record "$1" $status
}

# every check of the sign-off command; only SIGNOFF PASS is signed off
signoff run signoff/stch.toml -j "$NUM_CORES" --record --out "$SIGNOFF_OUT" > "$LOGS/signoff.log" 2>&1
status=$?
grep -q "^SIGNOFF PASS" "$LOGS/signoff.log" || status=1
record signoff $status
grep "^SIGNOFF" "$LOGS/signoff.log"

# keep-out, SLVT share and texel region
openroad_check keepout_check scripts/keepout_check.tcl
openroad_check slvt_share scripts/slvt_share.tcl
openroad_check region_report scripts/region_report.tcl

# structure behind the shift-mode hold exceptions
openroad_check shift_exceptions_check scripts/shift_exceptions_check.tcl

# utilization and the clock tree at TT, on the extracted parasitics
spef=$SIGNOFF_OUT/parasitics/TT.spef
ODB=$FINAL SPEF_TYPICAL=$spef openroad -no_init -exit -threads "$NUM_CORES" \
    scripts/layout_metrics.tcl > "$LOGS/layout_metrics.log" 2>&1
status=$?
grep -q "^layout_metrics: PASS" "$LOGS/layout_metrics.log" || status=1
record layout_metrics $status

# floorplan and scan targets
make check-floorplan BUILD="$BUILD" NUM_CORES="$NUM_CORES" CHECK_DB="$(realpath -m "$FINAL")" \
    > "$LOGS/check_floorplan.log" 2>&1
record check_floorplan $?

# scan shift through all eight chains
ODB=$FINAL SCAN_DIR=$LOGS/scan_shift scripts/scan_shift.sh > "$LOGS/scan_shift.log" 2>&1
record scan_shift $?

# no unknown control output after reset, on the final netlist
XCHECK_DIR=$LOGS/reset_xcheck scripts/reset_xcheck.sh "$RESULTS/6_final.v" \
    > "$LOGS/reset_xcheck.log" 2>&1
record reset_xcheck $?

summary
