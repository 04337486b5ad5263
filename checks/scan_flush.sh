#!/bin/bash
# Scan flush: trace the chains of a netlist, then shift every chain in Verilator (or Icarus)
# usage: scan_flush.sh NETLIST BUILD_DIR [CHAIN_TABLE]
set -u
netlist=$1
build=$2
table=${3:-}
checks=$(dirname "$0")
simulator=${SIM:-verilator}
time_limit=${SIM_TIMEOUT:-1800}

[ -f "$netlist" ] || { echo "scan flush FAIL: no netlist $netlist"; exit 1; }
mkdir -p "$build"
status=0

# chain table from this netlist's own trace, unless one is given
if python3 "$checks/scan_trace.py" "$netlist" --mem "$build/chains.mem" > "$build/trace.log" 2>&1; then
    tail -n 1 "$build/trace.log"
else
    cat "$build/trace.log" | head -n 30
    status=1
fi
[ -n "$table" ] || table=$build/chains.mem

# simulation netlist and cell models
python3 "$checks/sim_netlist.py" "$netlist" "$build/netlist.v" || exit 1
python3 "$checks/cells.py" "$build/cells.v" --netlist "$build/netlist.v" --models models/*.v || exit 1

sources=("$build/cells.v" models/*.v "$build/netlist.v" "$checks/scan_flush_tb.sv")
case $simulator in
    verilator)
        timeout "$time_limit" verilator --binary --timing -j 3 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style \
            -Wno-SPECIFYIGN --top-module scan_flush_tb --Mdir "$build/obj" "${sources[@]}" \
            > "$build/build.log" 2>&1 || { tail -n 20 "$build/build.log"; echo "scan flush FAIL: build"; exit 1; }
        timeout "$time_limit" "$build/obj/Vscan_flush_tb" "+chains=$table" > "$build/sim.log" 2>&1
        ;;
    icarus)
        timeout "$time_limit" iverilog -g2012 -o "$build/flush.vvp" -s scan_flush_tb "${sources[@]}" \
            > "$build/build.log" 2>&1 || { tail -n 20 "$build/build.log"; echo "scan flush FAIL: build"; exit 1; }
        timeout "$time_limit" vvp -n "$build/flush.vvp" "+chains=$table" > "$build/sim.log" 2>&1
        ;;
    *)
        echo "scan flush FAIL: unknown simulator $simulator"
        exit 1
        ;;
esac
simulation=$?

grep -E "^chain|scan flush" "$build/sim.log"
if [ "$simulation" -ne 0 ] || ! grep -q "^scan flush PASS" "$build/sim.log"; then
    [ "$simulation" -eq 124 ] && echo "scan flush FAIL: time-out after $time_limit s"
    status=1
fi
exit $status
