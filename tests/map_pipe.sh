#!/bin/bash
# ===========================================================================
# map_pipe.sh : mapping pipeline test against model vectors
# ===========================================================================
set -u

fail() {
    echo "map_pipe: FAIL ($*)"
    exit 1
}

usage() {
    echo "usage: tests/map_pipe.sh [--step N] [--phase N] [--seed N] [--points N]"
    echo "                         [--vectors FILE] [--rtl DIR]"
    exit 2
}

cd "$(dirname "$0")/.." || fail "no repository root"

step=3
phase=0
seed=1
points=1500
vectors=""
rtl=rtl
while [ $# -gt 0 ]; do
    case "$1" in
        --step)    step=$2; shift 2 ;;
        --phase)   phase=$2; shift 2 ;;
        --seed)    seed=$2; shift 2 ;;
        --points)  points=$2; shift 2 ;;
        --vectors) vectors=$2; shift 2 ;;
        --rtl)     rtl=$2; shift 2 ;;
        *)         usage ;;
    esac
done
for value in "$step" "$phase" "$seed" "$points"; do
    [[ "$value" =~ ^[0-9]+$ ]] || usage
done
[ "$step" -ge 1 ] || usage

for tool in python3 verilator timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
[ -r "$rtl/stch_map_pipe.sv" ] || fail "no $rtl/stch_map_pipe.sv"

work=${MAP_PIPE_DIR:-build/map_pipe}
mkdir -p "$work" || fail "cannot make $work"
work=$(realpath "$work")

# ---------------------------------------------------------------------------
# Vectors
# ---------------------------------------------------------------------------
if [ -z "$vectors" ]; then
    vectors=$work/vectors.txt
    rm -f "$vectors"
    timeout 300 python3 model/make_map_vectors.py --out "$vectors" --seed "$seed" \
        --points "$points" || fail "vector generator failed"
fi
[ -s "$vectors" ] || fail "no vectors in $vectors"
vectors=$(realpath "$vectors")

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
# Every file of the RTL is read, so that modules added to the pipeline are
# found.  The kit's clock gate is a UDP latch, so the project's two-state
# cell models stand in for it, as in the scan shift simulation.
rm -rf "$work/obj"
timeout 600 verilator --binary --assert -j 4 --threads 1 \
    --top-module map_pipe_tb -Wno-fatal -Wno-lint -Wno-style \
    -Mdir "$work/obj" -o map_pipe_sim \
    tests/map_pipe_tb.sv "$rtl"/*.sv tb/stch_scan_cells.v \
    > "$work/build.log" 2>&1
status=$?
grep "^%Warning\|^%Error" "$work/build.log" | head -n 20
[ $status -eq 0 ] && [ -x "$work/obj/map_pipe_sim" ] \
    || fail "verilator exit $status, see $work/build.log"

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------
log=$work/run_step$step.log
timeout 120 "$work/obj/map_pipe_sim" +vectors="$vectors" +step="$step" +phase="$phase" \
    +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1
status=$?
grep "^map_pipe_tb\|^MAP_PIPE" "$log"
[ $status -eq 0 ] || fail "simulation exit $status, see $log"
grep -q "^MAP_PIPE FAIL" "$log" && fail "MAP_PIPE FAIL in $log"
[ "$(grep "^MAP_PIPE" "$log" | tail -n 1)" = "MAP_PIPE PASS" ] || fail "no MAP_PIPE PASS in $log"
echo "map_pipe: PASS"
