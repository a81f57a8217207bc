#!/bin/bash
# ===========================================================================
# lens_poly_diff.sh : lens polynomial against the release 1.1 copy
# ===========================================================================
# Usage: tests/lens_poly_diff.sh [RUNS_FILE]   (default tests/cases/lens_poly.runs)
set -u

fail() {
    echo "lens_poly_diff: FAIL $*"
    exit 1
}

cd "$(dirname "$0")/.." || fail "no repository root"
runs=${1:-tests/cases/lens_poly.runs}
release=c4d0b04
work=${BUILD:-build}/lens_poly_diff
[ -r "$runs" ] || fail "cannot read $runs"
command -v verilator > /dev/null || fail "verilator not found"
mkdir -p "$work" || fail "cannot make $work"

# ---------------------------------------------------------------------------
# Released copy
# ---------------------------------------------------------------------------
# The release's polynomial and multiplier are renamed, so that both designs
# build into one bench.
for name in stch_lens_poly stch_mult_2stage; do
    git show "$release:rtl/$name.sv" \
        | sed -e 's/\bstch_lens_poly\b/stch_lens_poly_released/' \
              -e 's/\bstch_mult_2stage\b/stch_mult_2stage_released/' \
        > "$work/${name}_released.sv" || fail "cannot read rtl/$name.sv of $release"
    [ -s "$work/${name}_released.sv" ] || fail "empty rtl/$name.sv of $release"
done

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
verilator --binary --timing --assert -Wno-fatal -j 4 \
    --top-module lens_poly_tb -Mdir "$work/obj" -o lens_poly_tb \
    tests/lens_poly_tb.sv rtl/stch_lens_poly.sv rtl/stch_mult_2stage.sv \
    rtl/stch_clock_gate.sv tb/formal/icg_model.sv \
    "$work/stch_lens_poly_released.sv" "$work/stch_mult_2stage_released.sv" \
    > "$work/build.log" 2>&1 || fail "build failed, see $work/build.log"

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
# Each line of the runs file is a name and the bench's plusargs.
failed=0
count=0
while read -r name arguments; do
    case "$name" in
        ''|'#'*) continue ;;
    esac
    count=$((count + 1))
    # shellcheck disable=SC2086
    timeout 300 "$work/obj/lens_poly_tb" $arguments > "$work/$name.log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -qx PASS "$work/$name.log" \
            && ! grep -qE 'MISMATCH|FAIL|%Error|%Fatal' "$work/$name.log"; then
        echo "PASS  $name  $(grep '^points' "$work/$name.log")"
    else
        echo "FAIL  $name  (exit $status)"
        grep -E 'MISMATCH|FAIL|Assertion|Error|^points' "$work/$name.log" | head -n 4 | sed 's/^/      /'
        failed=$((failed + 1))
    fi
done < "$runs"

[ $count -gt 0 ] || fail "no runs in $runs"
if [ $failed -ne 0 ]; then
    echo "lens_poly_diff: FAIL $failed of $count runs"
    exit 1
fi
echo "lens_poly_diff: PASS $count runs"
