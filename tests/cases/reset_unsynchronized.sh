#!/bin/bash
# ===========================================================================
# reset_unsynchronized.sh : netlist whose reset synchronizers never clear
# ===========================================================================
set -eu

netlist=$1
output=$2

# Only the reset synchronizers have flops with an asynchronous clear.
clears=$(grep -c '\.RESETN(' "$netlist" || true)
if [ "$clears" -eq 0 ]; then
    echo "no asynchronous clear in $netlist"
    exit 1
fi

sed -E "s/\.RESETN\([^)]*\)/.RESETN(1'b1)/g" "$netlist" > "$output"
echo "tied $clears asynchronous clears high in $output"
