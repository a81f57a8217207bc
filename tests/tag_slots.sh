#!/bin/bash
# ===========================================================================
# tag_slots.sh : tag stage slot and fill request test
# ===========================================================================
# usage: tests/tag_slots.sh [--rtl DIR] [--case tests/cases/FILE.sed] [+plusarg ...]
set -u

fail() {
    echo "tag_slots: FAIL ($*)"
    exit 1
}

cd "$(dirname "$0")/.." || fail "no repository root"

rtl=rtl
case_file=
plusargs=()
while [ $# -gt 0 ]; do
    case $1 in
        --rtl)
            [ $# -ge 2 ] || fail "--rtl needs a folder"
            rtl=$2
            shift 2
            ;;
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

for tool in verilator sed timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done

work=${TAG_SLOTS_DIR:-build/tag_slots}
rm -rf "$work"
mkdir -p "$work/src" || fail "cannot make $work"

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
# A case is a sed script applied to copies of the tag stage and the bench.
sources="$rtl/stch_tag_stage.sv tests/tag_slots_tb.sv"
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
    echo "tag_slots: case $case_file changed $changed file(s)"
fi
for file in stch_fifo.sv stch_clock_gate.sv; do
    [ -r "$rtl/$file" ] || fail "cannot read $rtl/$file"
done

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
# The kit's clock gate is a UDP latch, so the project's two-state cell
# models stand in for it.
timeout 600 verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tag_slots_tb -Mdir "$work/obj" -o tag_slots_sim \
    "$work/src/tag_slots_tb.sv" "$work/src/stch_tag_stage.sv" "$rtl/stch_fifo.sv" \
    "$rtl/stch_clock_gate.sv" tb/stch_scan_cells.v > "$work/build.log" 2>&1
status=$?
[ $status -eq 0 ] && [ -x "$work/obj/tag_slots_sim" ] \
    || fail "verilator exit $status, see $work/build.log"

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
# The second run holds both ready inputs low three cycles in four, so that
# the request queue fills and the stage waits on it.
failed=0
for run in "1 70" "2 25"; do
    read -r seed ready <<< "$run"
    log=$work/seed$seed.log
    timeout 120 "$work/obj/tag_slots_sim" +seed="$seed" +ready_percent="$ready" \
        +verilator+rand+reset+2 +verilator+seed+"$seed" "${plusargs[@]}" > "$log" 2>&1
    status=$?
    grep "^tag_slots_tb\|^TAG_SLOTS\|Assertion\|%Error" "$log" | head -n 14
    if [ $status -ne 0 ] || [ "$(grep "^TAG_SLOTS" "$log" | tail -n 1)" != "TAG_SLOTS PASS" ]; then
        echo "tag_slots: seed $seed failed (exit $status), see $log"
        failed=$((failed + 1))
    fi
done
[ $failed -eq 0 ] || fail "$failed of 2 runs"
echo "tag_slots: PASS"
