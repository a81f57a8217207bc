#!/bin/bash
# ===========================================================================
# reset_xcheck.sh : four-state reset simulation of the stch netlist
# ===========================================================================
set -u

fail() {
    echo "reset_xcheck: FAIL $*"
    exit 1
}

[ $# -eq 1 ] || fail "usage: scripts/reset_xcheck.sh NETLIST.v"
[ -r "$1" ] || fail "cannot read $1"
netlist=$(realpath "$1")
cd "$(dirname "$0")/.." || fail "no repository root"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
work=${XCHECK_DIR:-build/reset_xcheck}
mkdir -p "$work" || fail "cannot make $work"

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------
# The kit has Verilog models of the RVT cells only. The LVT, SLVT and SRAM
# cells share their function, so the netlist is simulated with every
# instance renamed to its RVT twin. dff.v is left out, because it replaces
# the flop UDPs with two-state code for Verilator.
models=()
for group in AO INVBUF OA SEQ SIMPLE; do
    file=$(ls "$stdcell"/asap7sc7p5t_${group}_RVT_*.v 2>/dev/null | head -n 1)
    [ -n "$file" ] || fail "no $group cell models in $stdcell"
    models+=("$file")
done
models+=("$stdcell/empty.v")

sed -E 's/(_ASAP7_75t)_(L|SL|SRAM)\b/\1_R/g' "$netlist" > "$work/netlist_rvt.v" \
    || fail "cannot rewrite $netlist"

# ---------------------------------------------------------------------------
# Compile and run
# ---------------------------------------------------------------------------
# Icarus cannot model "ifnone" on edge-sensitive specify paths and says so
# with "sorry"; those delays are not used here.
iverilog -g2012 -o "$work/xcheck.vvp" -s stch_xcheck_tb \
    tb/stch_xcheck_tb.v "$work/netlist_rvt.v" \
    tb/fakeram_256x128.sv tb/fakeram_256x64.sv \
    "${models[@]}" > "$work/compile.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$work/compile.log"
[ $status -eq 0 ] || fail "iverilog exit $status, see $work/compile.log"

timeout 1800 vvp -n "$work/xcheck.vvp" > "$work/sim.log" 2>&1
status=$?
tail -n 40 "$work/sim.log"
[ $status -eq 0 ] || fail "vvp exit $status, see $work/sim.log"
grep -q "^XCHECK PASS" "$work/sim.log" || fail "no pass line in $work/sim.log"
echo "reset_xcheck: PASS"
