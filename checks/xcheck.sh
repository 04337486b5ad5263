#!/bin/bash
# Four-state X check of a netlist after reset, in Icarus
# usage: xcheck.sh NETLIST BUILD_DIR
set -u
netlist=$1
build=$2
checks=$(dirname "$0")
time_limit=${SIM_TIMEOUT:-900}
# The ID that a read must give, as 8 hex digits (the revision's value from the interface)
id_value=${XCHECK_ID:-43540001}

[ -f "$netlist" ] || { echo "xcheck FAIL: no netlist $netlist"; exit 1; }
mkdir -p "$build"

python3 "$checks/sim_netlist.py" "$netlist" "$build/netlist.v" || exit 1
python3 "$checks/cells.py" "$build/cells.v" --netlist "$build/netlist.v" --models models/*.v || exit 1

timeout "$time_limit" iverilog -g2012 -o "$build/xcheck.vvp" -s xcheck_tb -Pxcheck_tb.ID_VALUE=32\'h$id_value \
    "$build/cells.v" models/*.v "$build/netlist.v" "$checks/xcheck_tb.sv" > "$build/build.log" 2>&1 \
    || { tail -n 20 "$build/build.log"; echo "xcheck FAIL: build"; exit 1; }
timeout "$time_limit" vvp -n "$build/xcheck.vvp" > "$build/sim.log" 2>&1
simulation=$?

grep -E "XCHECK ERROR|data X|xcheck" "$build/sim.log" | head -n 30
[ "$simulation" -eq 124 ] && echo "xcheck FAIL: time-out after $time_limit s"
[ "$simulation" -eq 0 ] && grep -q "^xcheck PASS" "$build/sim.log"
