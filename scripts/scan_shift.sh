#!/bin/bash
# ===========================================================================
# scan_shift.sh : scan shift simulation through every stch chain
# ===========================================================================
set -u

reasons=()

fail() {
    echo "scan_shift: FAIL ($*)"
    exit 1
}

elapsed() {
    echo "scan_shift: $1 in $((SECONDS - $2)) s"
}

cd "$(dirname "$0")/.." || fail "no repository root"
root=$(pwd)
work=${SCAN_DIR:-build/scan_shift}
mkdir -p "$work" || fail "cannot make $work"
work=$(realpath "$work")

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
for tool in python3 verilator; do
    command -v $tool > /dev/null || fail "$tool not found"
done

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
# The database named by ODB is written out, or a netlist given by NETLIST
# is taken as it is.
start=$SECONDS
if [ -n "${ODB:-}" ]; then
    [ -r "$ODB" ] || fail "cannot read $ODB"
    command -v openroad > /dev/null || fail "openroad not found"
    netlist=$work/stch.v
    rm -f "$netlist"
    ODB=$(realpath "$ODB") NETLIST=$netlist timeout 600 \
        openroad -no_init -exit scripts/scan_netlist.tcl > "$work/netlist.log" 2>&1
    status=$?
    grep "^scan_netlist" "$work/netlist.log"
    [ $status -eq 0 ] && [ -s "$netlist" ] || fail "no netlist from $ODB, see $work/netlist.log"
elif [ -n "${NETLIST:-}" ]; then
    [ -r "$NETLIST" ] || fail "cannot read $NETLIST"
    netlist=$(realpath "$NETLIST")
else
    fail "set ODB to a database or NETLIST to a netlist"
fi
elapsed "netlist" $start

# ---------------------------------------------------------------------------
# Chain trace
# ---------------------------------------------------------------------------
start=$SECONDS
plusargs=$work/chains.plusargs
rm -f "$plusargs"
python3 scripts/scan_chains.py "$netlist" --plusargs "$plusargs" > "$work/trace.log" 2>&1
status=$?
cat "$work/trace.log"
[ -s "$plusargs" ] || fail "chain trace did not run, see $work/trace.log"
if [ $status -ne 0 ]; then
    mapfile -t found < <(grep '^FAIL ' "$work/trace.log" | cut -c6-)
    reasons+=("${found[@]:-chain trace exit $status}")
fi
elapsed "trace" $start

# ---------------------------------------------------------------------------
# Bench build
# ---------------------------------------------------------------------------
# The kit has Verilog models of the RVT cells only, and the other flavours
# share their function, so every instance is renamed to its RVT twin.  The
# kit's sequential models are replaced by tb/stch_scan_cells.v.  The
# simulation takes seconds, so the C++ is compiled without optimization to
# save build time.
start=$SECONDS
models=()
for group in AO INVBUF OA SIMPLE; do
    file=$(ls "$stdcell"/asap7sc7p5t_${group}_RVT_*.v 2>/dev/null | head -n 1)
    [ -n "$file" ] || fail "no $group cell models in $stdcell"
    models+=("$file")
done
models+=("$stdcell/empty.v")

sed -E 's/(_ASAP7_75t)_(L|SL|SRAM)\b/\1_R/g' "$netlist" > "$work/stch_rvt.v" \
    || fail "cannot rewrite $netlist"

rm -rf "$work/obj"
timeout 900 verilator --binary --timing -j 4 --threads 1 \
    --top-module stch_scan_tb --timescale 1ps/1ps --x-initial unique \
    --no-sched-zero-delay -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -Mdir "$work/obj" -o stch_scan_sim \
    tb/stch_scan_tb.sv tb/stch_scan_cells.v "$work/stch_rvt.v" \
    tb/fakeram_256x128.sv tb/fakeram_256x64.sv "${models[@]}" \
    > "$work/build.log" 2>&1
status=$?
grep "^%Warning\|^%Error" "$work/build.log" | head -n 20
[ $status -eq 0 ] && [ -x "$work/obj/stch_scan_sim" ] \
    || fail "verilator exit $status, see $work/build.log"
elapsed "build" $start

# ---------------------------------------------------------------------------
# Shift runs
# ---------------------------------------------------------------------------
# Flops start from random values.  The tester holds the clock ports within
# half a period of each other, so cfg_clk is run in step with core_clk and
# 4 ns after and before it.
for skew in 0 4000 -4000; do
    start=$SECONDS
    log=$work/shift_skew$skew.log
    timeout 600 "$work/obj/stch_scan_sim" $(cat "$plusargs") +skew_ps=$skew \
        +verilator+rand+reset+2 +verilator+seed+1 > "$log" 2>&1
    status=$?
    grep "^chain\|^SCAN" "$log"
    if [ $status -ne 0 ]; then
        reasons+=("simulation exit $status at skew $skew ps, see $log")
    elif ! grep -q "^SCAN PASS" "$log"; then
        line=$(grep -m 1 "^chain .*: \(.* wrong\|no traced\|scan_out\)\|^SCAN FAIL" "$log")
        reasons+=("${line:-no result in $log} at skew $skew ps")
    fi
    elapsed "shift at skew $skew ps" $start
done

if [ ${#reasons[@]} -gt 0 ]; then
    more=""
    [ ${#reasons[@]} -gt 1 ] && more=", and $((${#reasons[@]} - 1)) more above"
    fail "${reasons[0]}$more"
fi
echo "scan_shift: PASS"
