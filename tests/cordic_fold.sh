#!/bin/bash
# ===========================================================================
# cordic_fold.sh : folded CORDICs against release 1.1, cycle by cycle
# ===========================================================================
# usage: tests/cordic_fold.sh [--case tests/cases/FILE.sed] [+plusarg ...]
set -u

fail() {
    echo "cordic_fold: FAIL ($*)"
    exit 1
}

cd "$(dirname "$0")/.." || fail "no repository root"

case_file=
plusargs=()
while [ $# -gt 0 ]; do
    case $1 in
        --case)
            [ $# -ge 2 ] || fail "--case needs a file"
            case_file=$2
            shift 2
            ;;
        +*)
            plusargs+=("$1")
            shift
            ;;
        *)
            fail "unknown argument $1"
            ;;
    esac
done

for tool in git verilator sed; do
    command -v $tool > /dev/null || fail "$tool not found"
done

work=${CORDIC_FOLD_DIR:-build/cordic_fold}
rm -rf "$work"
mkdir -p "$work/src" || fail "cannot make $work"

# ---------------------------------------------------------------------------
# Released copies
# ---------------------------------------------------------------------------
# The reference is release 1.1's RTL, taken from the history at run time
# and renamed so that it can stand beside the folded modules.
release=c4d0b04
git rev-parse --verify --quiet "$release^{commit}" > /dev/null \
    || fail "commit $release of release 1.1 is not in this checkout's history"
for unit in vector rotate; do
    git show "$release:rtl/stch_cordic_$unit.sv" \
        | sed "s/\bstch_cordic_$unit\b/stch_cordic_${unit}_released/" \
        > "$work/src/stch_cordic_${unit}_released.sv"
    grep -q "^module stch_cordic_${unit}_released" "$work/src/stch_cordic_${unit}_released.sv" \
        || fail "no released stch_cordic_$unit from $release"
done

# ---------------------------------------------------------------------------
# Folded modules and bench
# ---------------------------------------------------------------------------
# A case is a sed script applied to copies of the folded RTL and the bench,
# so that a bad input can be run without touching either.
sources="rtl/stch_cordic_vector.sv rtl/stch_cordic_rotate.sv tests/cordic_fold_tb.sv"
changed=0
for file in $sources; do
    [ -r "$file" ] || fail "cannot read $file"
    copy=$work/src/$(basename "$file")
    if [ -n "$case_file" ]; then
        [ -r "$case_file" ] || fail "cannot read $case_file"
        sed -f "$case_file" "$file" > "$copy" || fail "sed -f $case_file failed on $file"
        cmp -s "$file" "$copy" || changed=$((changed + 1))
    else
        cp "$file" "$copy"
    fi
done
if [ -n "$case_file" ]; then
    [ $changed -gt 0 ] || fail "$case_file changed no file"
    echo "cordic_fold: case $case_file changed $changed file(s)"
fi

# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------
start=$SECONDS
timeout 300 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --top-module cordic_fold_tb --Mdir "$work/obj" -j 4 \
    --x-assign unique --x-initial unique \
    "$work/src/stch_cordic_vector_released.sv" "$work/src/stch_cordic_rotate_released.sv" \
    "$work/src/stch_cordic_vector.sv" "$work/src/stch_cordic_rotate.sv" \
    rtl/stch_clock_gate.sv tb/stch_scan_cells.v "$work/src/cordic_fold_tb.sv" \
    > "$work/build.log" 2>&1 \
    || fail "verilator build failed, see $work/build.log"
echo "cordic_fold: built in $((SECONDS - start)) s"

# Registers without a reset start from random values.
start=$SECONDS
timeout 300 "$work/obj/Vcordic_fold_tb" +verilator+rand+reset+2 +verilator+seed+7 \
    "${plusargs[@]}" > "$work/run.log" 2>&1
status=$?
grep "^cordic_fold:" "$work/run.log"
echo "cordic_fold: ran in $((SECONDS - start)) s"
[ $status -eq 0 ] || fail "simulation exit status $status, see $work/run.log"
grep -q "^cordic_fold: PASS" "$work/run.log" || fail "outputs differ or the run ended early, see $work/run.log"
echo "cordic_fold: PASS"
