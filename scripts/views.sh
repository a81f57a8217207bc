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

for input in "$database" "$gds" "$func_sdc" $mode_sdc; do
    [ -s "$input" ] || fail "missing input $input"
done
for tool in openroad sta make /usr/bin/time; do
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

openroad_step() {
    local name=$1 script=$2
    echo "views: $name"
    /usr/bin/time -f "views: $name took %e s, %M kB" \
        openroad -no_init -threads "$NUM_CORES" -exit "$script" > "$work/$name.log" 2>&1 \
        || { tail -n 20 "$work/$name.log" >&2; fail "$name, see $work/$name.log"; }
    tail -n 1 "$work/$name.log"
    if grep -n "not found" "$work/$name.log" >&2; then
        fail "$name names objects that are not in the design"
    fi
}

# ---------------------------------------------------------------------------
# Abstract, netlist and parasitics
# ---------------------------------------------------------------------------
export STCH_VIEWS=$partial
export STCH_SPEF=$work/$top.spef
openroad_step layout flow/views_layout.tcl
[ -s "$STCH_SPEF" ] && grep -q "^\*D_NET" "$STCH_SPEF" || fail "extraction found no routed net"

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
for corner in ss ff; do
    case $corner in
        ss) export STCH_LIBS=$slow_libs ;;
        ff) export STCH_LIBS=$fast_libs ;;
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
# Read-back
# ---------------------------------------------------------------------------
# The netlist, the hand-off SPEF and both models are read by OpenSTA alone,
# as the chip's timer will read them.
export STCH_LIBS=$slow_libs
echo "views: check"
STCH_TOP=$top sta -no_init -exit flow/views_check.tcl > "$work/check.log" 2>&1 \
    || { tail -n 20 "$work/check.log" >&2; fail "read-back, see $work/check.log"; }
if grep -n "not found" "$work/check.log" >&2; then
    fail "the hand-off SPEF names nets that are not in the netlist"
fi
grep "^views_check" "$work/check.log"

for file in "$partial"/*; do
    [ -s "$file" ] || fail "empty view $file"
done

rm -rf "$views"
mv "$partial" "$views"
ls -l "$views"
echo "views: PASS"
