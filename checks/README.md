# Capim-TD netlist and layout checks

These checks read the final netlist and database of `capim_td` and fail the build when the scan
chains, the reset behaviour, the threshold voltage mix, the utilization or the clock tree are
out of line, or when scan stitching has moved a logic connection. They are make targets in `checks/checks.mk`. Every target has a `-test` twin that
feeds it a broken input made at run time under `build/checks/` and passes only if the check
fails for the expected reason.

| target | reads | tool | what fails it |
|---|---|---|---|
| `scan-flush` | `CHECK_NETLIST` | Python trace, Verilator | a chain that does not trace from `scan_in[n]` to `scan_out[n]`, a scan flop on no chain, a flop on the wrong clock or without `scan_en` on SE, a shifted bit that differs, X, or a length by marker that differs from the trace |
| `xcheck` | `CHECK_NETLIST` | Icarus | X or Z on a one-bit output after reset, X on data where the interface does not allow it, readies not high eight cycles after reset, a wrong `ID` read (0x4354_0001 in the base, 0x4354_0002 in the final drop, as `XCHECK_ID` in checks.mk) |
| `vt-mix` | `CHECK_NETLIST` | Python | SLVT above 28% of standard cells |
| `utilization` | `CHECK_ODB` | OpenROAD | cells, taps and macros outside `UTIL_BAND` of the core area: 51.5 to 54.5% for the base, 54.5 to 57.5% for the final drop (the specification's Outline: near 52.7% and 56%) |
| `clock-skew` | `SKEW_ODB` | OpenROAD, once per corner | a port register further than 5% of the core period (53.3 ps) from the mean core_clk arrival |
| `logic-sources` | the flow's scan, global, gates and tree databases | OpenROAD, Python | a data input or output port whose driving cell or port (through buffers and inverters, with its polarity) differs across the scan stitch after placement or the stitch again after the tree; clock pins, scan inputs, scan enables and scan outputs are left out |

`CHECK_NETLIST` and `CHECK_ODB` default to `build/base/final/capim_td.v` and `.odb`, and
`SKEW_ODB` to `CHECK_ODB`. `NETLIST` is already the synthesized netlist in the flow's makefile,
which is why the checks use their own names. A check that cannot run (a missing file, a build
error, an unparsed netlist statement, a time-out) fails.

## Cell models

The simulations use the kit's Verilog models (`$FLOW_HOME/platforms/asap7/verilog/stdcell`) for
the combinational cells, copied by `cells.py` for the `_L`, `_SL` and `_R` suffixes because the
kit ships only RVT names. The flops, scan flops, clock gates and latches come from our own
`asap7_seq.v`. In a zero-delay run the kit's UDP flops race: a flop whose clock passes through
more tree buffers than its scan neighbour's takes the neighbour's new value in the same edge, so
the chain shifts two places. Our models update in the nonblocking region, and in Icarus an edge
on X makes the flop X unless its data equals its state.

`sim_netlist.py` renames any instance that shares a net's name before simulation, because
Verilog does not allow it in one scope and Icarus rejects such a netlist. Databases stitched
before the scan enable's nets got their `_net` suffix had 414 such names, and the script prints a
warning for each one it renames.

A netlist can be written from any database for these checks with
`ODB=build/base/cts/cts.odb NETLIST=build/checks/cts/capim_td.v openroad -no_init -exit checks/write_netlist.tcl`.

## Scan flush

The trace (`scan_trace.py`) walks each chain from `scan_in[n]` through buffers and inverters to
`scan_out[n]` and gives its length and whether it inverts. Every SDFH stage inverts, so a chain
of odd length with no inverters on its path inverts. The testbench shifts 64 bits of 0011, a
32-bit marker of the chain's own and 32 more bits of 0011 through every chain with `scan_en`
high. Chains 0 to 14 shift on `clk` while `pclk` is held low, then chain 15 shifts on `pclk`
while `clk` is held low, so a chain on the wrong clock does not move. From the first bit out
every `scan_out` bit is compared, and the marker's position gives the length as seen in
simulation.

Verilator is the default because it builds and runs in about two minutes, against five in
Icarus. It is two-state, so an X in the chain shows as a mismatch rather than as X.
`SIM=icarus` runs the same testbench in four states.

The test bypasses the middle flop of chain 7 (its successor's SI is moved to the bypassed flop's
SI net). The trace must report the fan-out on chain 7, and the simulation, run against the good
netlist's chain table, must fail chain 7 and no other.

## X check

The testbench starts with every flop and memory at X, runs `clk` at 1.0666 ns and `pclk` at
10 ns, holds `rst_n` low for 64 `clk` cycles and `presetn` for 4 `pclk` cycles (the minimum
lengths in the interface document, Resets), and then keeps every input idle: valids low,
`ras_ready` high, data zero and `scan_en` low. Over the 400 `clk` cycles after reset the
one-bit outputs are sampled on every falling edge of `clk`. It ends with one APB read of `ID`.

X is allowed on these data outputs only:

| output | allowed while | reason |
|---|---|---|
| `clu<n>_data` | `clu<n>_valid` is low | data is taken only with valid |
| `ras_data` | `ras_valid` is low | data is taken only with valid |
| `apb_prdata` | no access has completed since reset | it holds the last access's value and has no reset |
| `scan_out` | `scan_en` is low | the chains' last flops are not all reset |

The test cuts the D input of the first core reset register (`u_reset.run_pin`), so the core never
leaves X and the readies and valids must be reported.

## Threshold voltage mix

Instances are counted by the `_L`, `_SL` and `_R` suffix. Fill, decap and tap cells are left out
of the count, because they carry no switching transistors and would dilute the SLVT share.
Macros are left out too. The test netlist holds ten logic cells, three of them SLVT, with four
fill and two decap cells that would bring the share under 28% if they were counted.

## Clock skew

`clock_skew.tcl` reads the database, the libraries of one corner (`slow` for SS, `fast` for FF,
through `cell_libs` in the flow settings, for every flavour the database uses) and the functional
constraints with `::clock_tree_built` set, so clocks are propagated. Parasitics are estimated
from placement. A register's arrival is the midpoint of its early and late arrival at the active
edge. Clock gates and the banks are not counted as registers. The port registers are the flops
whose D or QN reaches a `cmp*` or `clu*` pin on the west or east edge through at most four
buffers or inverters (1,168 on each edge).

## Results on the placed database

The figures below are from `build/base/repair/repair.odb` and its netlist, before the clock tree.

| check | result | run time |
|---|---|---|
| scan-flush | PASS: chains 0 to 14 of 1,519 or 1,520 flops, chain 15 of 68, lengths by marker equal to the trace | 2 min 15 s (Verilator), 5 min 40 s (`SIM=icarus`, no X) |
| scan-flush-test | chain 7 fails by 1,518 against 1,519 with 62 mismatches, the others pass | 2 min 41 s |
| xcheck | PASS: 37 one-bit outputs free of X, `ID` reads 0x43540001 | 55 s |
| xcheck-test | readies and valids at X | 50 s |
| vt-mix | PASS: 125,831 cells, 100% LVT, 8,393 taps left out | 5 s |
| utilization | 55.7% (24,111 of 43,268 um2) | 2 s |
| clock-skew | FAIL as expected before the tree: core_clk skew 14.2 ns (SS) and 12.4 ns (FF) on the unbuffered net, apb_clk skew 108 ps (SS) and 57 ps (FF) | 2 min a corner |
| vt-mix-test, utilization-test | fail on 30% SLVT, a missing database and a 10 to 20% band | seconds |
