#!/usr/bin/env bash
# ===========================================================================
# views.sh : hand-off views of the final stch layout
# ===========================================================================
set -euo pipefail

cd "$(dirname "$0")/.."
root=$(pwd)

fail() {
    echo "views: FAIL ($*)" >&2
    exit 1
}

BUILD=${BUILD:-build}
NUM_CORES=${NUM_CORES:-4}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
# The VIEWS_ variables point the script at another routed design.
results=$BUILD/orfs/results/asap7/stch/base
top=${VIEWS_TOP:-stch}
database=${VIEWS_ODB:-$results/6_final.odb}
gds=${VIEWS_GDS:-$results/6_final.gds}
func_sdc=${VIEWS_SDC:-constraints/func.sdc}
mode_sdc=$(ls constraints/*.sdc)
signoff_report=${VIEWS_SIGNOFF_REPORT:-$BUILD/signoff/$top/report.json}
python=${PYTHON_EXE:-python3}

for input in "$database" "$gds" "$func_sdc" $mode_sdc "$signoff_report"; do
    [ -s "$input" ] || fail "missing input $input"
done
for tool in openroad sta make python3 "$python" /usr/bin/time; do
    command -v $tool > /dev/null || fail "$tool not found"
done

views=$(realpath -m "$BUILD/views")
work=$(realpath -m "$BUILD/stch/views")
partial=$views.partial
rm -rf "$work" "$partial"
mkdir -p "$work" "$partial"

export STCH_DB=$(realpath "$database")

# The corners' libraries are the ones the flow times with.
corner_libs() {
    make --no-print-directory -s -C "$FLOW_HOME" \
        DESIGN_CONFIG="$root/flow/late.mk" STCH_ROOT="$root" \
        WORK_HOME="$work/orfs" "print-$1" | sed -n "s/^$1: //p"
}
slow_libs=$(corner_libs SLOW_LIB_FILES)
fast_libs=$(corner_libs FAST_LIB_FILES)
[ -n "$slow_libs" ] && [ -n "$fast_libs" ] || fail "no corner libraries from flow/late.mk"
for lib in $slow_libs $fast_libs; do
    [ -s "$lib" ] || fail "missing library $lib"
done

# Each step keeps its log, run time and peak memory in the work folder.
step() {
    local name=$1
    shift
    echo "views: $name"
    /usr/bin/time -o "$work/$name.time" -f "views: $name took %e s, %M kB" "$@" > "$work/$name.log" 2>&1 \
        || { tail -n 20 "$work/$name.log" >&2; fail "$name, see $work/$name.log"; }
    cat "$work/$name.time"
    if grep -n "not found" "$work/$name.log" >&2; then
        fail "$name names objects that are not in the design"
    fi
}

openroad_step() {
    step "$1" openroad -no_init -threads "$NUM_CORES" -exit "$2"
}

# ---------------------------------------------------------------------------
# Abstract, netlist and parasitics
# ---------------------------------------------------------------------------
export STCH_VIEWS=$partial
export STCH_SPEF=$work/$top.spef
export STCH_PORTS=$work/ports.txt
openroad_step layout flow/views_layout.tcl
[ -s "$STCH_SPEF" ] && grep -q "^\*D_NET" "$STCH_SPEF" || fail "extraction found no routed net"

# The abstract's pins must be the database's ports, by name, direction,
# layer and place, and its obstructions must leave exactly the keep-out
# open on M1 to M5.
step lef_check python3 scripts/views_lef_check.py --top "$top" "$partial/$top.lef" "$STCH_PORTS"
grep "^views_lef_check" "$work/lef_check.log"

# OpenRCX writes the flat instance names with bare slashes, which the
# database session reads as they are.  The hand-off copy escapes them,
# because in SPEF a bare slash divides hierarchy, and the netlist is flat.
sed '/^\*NAME_MAP/,/^\*PORTS/ s#\([^\\]\)/#\1\\/#g' "$STCH_SPEF" > "$partial/${top}_slow.spef"

# The kit has exactly one set of extraction rules (rcx_patterns.rules), with
# no minimum or maximum variant, so the fast corner gets the same parasitics.
cp "$partial/${top}_slow.spef" "$partial/${top}_fast.spef"

# ---------------------------------------------------------------------------
# Timing models
# ---------------------------------------------------------------------------
# write_timing_model adds a port's driving cell to every arc through that
# port (about 25 ps on the clock-to-output arcs), and the chip's timer adds
# its own driver in front of the model.  The model therefore reads the
# functional constraints without their set_driving_cell lines.
export STCH_SDC=$work/model.sdc
grep -v "^set_driving_cell" "$func_sdc" > "$STCH_SDC"
if grep -q "set_driving_cell" "$STCH_SDC"; then
    fail "set_driving_cell left in $STCH_SDC"
fi

# Each corner is modelled in a session of its own.  With both corners loaded
# the fast model takes the slow clock-to-output times and hides hold misses.
# The output side is explained in views_model.tcl.
for corner in ss ff; do
    case $corner in
        ss) export STCH_LIBS=$slow_libs STCH_OUTPUT_SIDE=max ;;
        ff) export STCH_LIBS=$fast_libs STCH_OUTPUT_SIDE=min ;;
    esac
    export STCH_LIBRARY=${top}_$corner
    export STCH_LIBERTY=$partial/${top}_$corner.lib
    openroad_step model_$corner flow/views_model.tcl
done

# ---------------------------------------------------------------------------
# Constraints and layout
# ---------------------------------------------------------------------------
cp $mode_sdc "$partial/"
cp "$gds" "$partial/$top.gds"

# ---------------------------------------------------------------------------
# Models against flat timing
# ---------------------------------------------------------------------------
# OpenSTA alone reads the hand-off netlist and SPEF, as the chip's timer
# will, and times every port of the model flat at the model's corner, each
# corner in a session of its own.  The tolerance is explained in
# views_liberty_check.py.
export STCH_TOP=$top
for corner in ss ff; do
    case $corner in
        ss) export STCH_LIBS=$slow_libs STCH_SPEF=$partial/${top}_slow.spef STCH_OUTPUT_SIDE=max ;;
        ff) export STCH_LIBS=$fast_libs STCH_SPEF=$partial/${top}_fast.spef STCH_OUTPUT_SIDE=min ;;
    esac
    export STCH_CORNER=$corner STCH_FLAT=$work/flat_$corner.txt
    step check_$corner sta -no_init -exit flow/views_check.tcl
    grep "^views_check" "$work/check_$corner.log"
    step liberty_check_$corner python3 scripts/views_liberty_check.py \
        --clock-to-output "$STCH_OUTPUT_SIDE" "$partial/${top}_$corner.lib" "$STCH_FLAT"
    grep "^views_liberty_check" "$work/liberty_check_$corner.log"
done

# ---------------------------------------------------------------------------
# Layout against the sign-off run
# ---------------------------------------------------------------------------
step gds_check "$python" scripts/views_gds_check.py --top "$top" --report "$signoff_report" \
    "$partial/$top.gds" "$database" "$STCH_PORTS"
grep "^views_gds_check" "$work/gds_check.log"

for file in "$partial"/*; do
    [ -s "$file" ] || fail "empty view $file"
done

rm -rf "$views"
mv "$partial" "$views"
ls -l "$views"
echo "views: PASS"
