# Capim-TD

Capim-TD is the mesh-task distributor of a GPU shader engine. It takes
amplification-group results out of order from the export fabric, restores their
order in a 512-entry ring, gives each group its range in the draw's mesh-task
index space, cuts the ranges into batches of up to 32 tasks and sends them to 16
compute clusters. Completions come back out of order and leave for the raster
front end in batch order. The block is `capim_td`, one flat level in ASAP7 at
937.5 MHz with 16 SRAM macros, built with our own Yosys and OpenROAD scripts.

![first full pass, after global routing](runs/first-full-pass.png)

The design is not signed off. This revision is the base (round-robin cluster
choice). Its second pass, from the frozen RTL on the outline of the
specification, routed clean (no router violation, LVS and DRC clean) but keeps
setup and hold misses of the extracted route, since its post-route repair stage
could not route its changes; its sign-off run was still going when this was
written (runs/, second pass of the base). Its first full pass, from the RTL of commit 35f83a0, has a routed
database and GDS, but the route was stopped after two of its repair iterations
(each takes about 50 minutes at this size) with 13,433 router violations left.
`signoff run` in full ran on it in both modes at every corner; its misses
(router violations and shorts, DRC, LVS shorts, slew, setup -47.5 ps at SS, hold
-6.6 ps at FF, IR drop 3.29%, register matching against the RTL, clock-pin slew)
stand in signoff/pending with their figures, and the project's own checks pass on the final netlist. The RTL freeze
is proposed at commit 5d7e691, with the outline for both revisions derived in the
specification (Outline).

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| throughput, mixed-count workload | at least 875 per lane per kcycle | 930.7 (2,792 at `LANES` 3) | bench `workload`, commit 6e0a6d7 |
| latency, result to first batch | at most 12 cycles | 12 | bench `latency`, commit 6e0a6d7 |
| bench runs | 12 runs, under 40 s | 12 pass, 5.4 s | `signoff run --only bench`, commit 6e0a6d7 |
| coverage | 90% of lines and of branches | 99.86% and 99.80% | `signoff run --only coverage`, commit 6e0a6d7 |
| mutants | 26 of 30, 14 of 20 in control | 26 and 19 | `signoff run --only mutants`, commit 6e0a6d7 |
| synthesized cells | at most 144,000 logic cells | 98,610 (110,122 with buffers) | synthesis, commit 35f83a0 |
| utilization, routed | about 56% at the outline | 61.8% on the trial core | first full pass, routed database, `make utilization` |
| SLVT share | at most 28% of instances | 0% (139,672 cells, all LVT) | first full pass, final netlist, `make vt-mix` |
| port registers from the mean clock arrival | within 53.3 ps at every corner | 36.3 ps (SS), 33.5 ps (FF) after the tree | first full pass, `make clock-skew` |
| hold cells after repair | as few as the banks' clocking allows | 8,724 (85 at bank inputs) | first full pass, global route |
| scan shift through all 16 chains | every chain flushes | all 16 pass (15 of 1,519 or 1,520 flops, one of 68) | first full pass, final netlist, `make scan-flush` |
| no control output unknown after reset | none | none: 37 one-bit outputs free of X over 485 cycles | first full pass, final netlist, `make xcheck` |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: routing, drc, lvs, electrical, slack, ir, rtl and clocks miss, each now with a pending row; 20 checks pass | first full pass, `signoff run` in full |
| setup at SS, hold at FF, extracted | no miss | -47.5 ps (62 endpoints), -6.6 ps (9 endpoints) | first full pass, `signoff run` |
| static IR drop | at most 2% per rail | 3.29% VDD, 2.94% VSS | first full pass, `signoff run` |
| protocol models | no error | both pass | `make model` |

The full pass was routed from the RTL of commit 35f83a0, one change before the
freeze. Its figures and the list of misses are in runs/ (first full pass).

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD, KLayout, Verilator, Icarus Verilog and the ASAP7 platform
of OpenROAD-flow-scripts at `$FLOW_HOME`. `make model` installs rumur from Debian.

## Use

| command | what it does |
|---|---|
| `make bench` | the 12 bench runs on the RTL, through `signoff` |
| `make model` | the two Murphi models and the throughput model |
| `make place` | synthesis, floorplan, grid, taps, scan, placement and the timing report |
| `make route` | clock-gate copies, the tree, scan chains stitched again by leaf clock net, bank clocks, hold repair in both modes, global and detailed routing, repair on extracted parasitics with an incremental route (`eco` stage), fill and GDS |
| `make bumps` | checks that the committed bump feed points match the power grid |
| `make checks` | the project's own checks on the final database: scan flush, four-state reset check, Vt mix, utilization, clock skew (each has a `-test` target that feeds it a bad input) |
| `make signoff` | the flow from a clean checkout to GDS, `signoff run` in full and the own checks; takes hours and is not part of CI |
| `make ci` | what CI runs (`.ci/run` calls it) |

CI runs `.ci/run`, which calls `make ci`: `signoff run --only
lock,design,bench,coverage,mutants`, the flow through global placement with its
constraint, macro and supply checks and the floorplan check, and `signoff run
--early` on the placed database. It closes with a line `N passed, N failed`.

Flow stages follow the content of their inputs, not their dates, so a changed
comment in a stage script reruns that stage and the ones after it. Detailed
routing takes `ROUTE_ITERATIONS` (default 64) repair iterations at most.

## Documents

doc/ holds the Capim-TD specification (with the floorplan, clocking, outline and
RTL freeze), the Capim-TD interface (ports, formats, registers and resets),
Capim-TD units and internal interfaces, and the Capim-TD design review table.
runs/ holds the run table and the run records. checks/ describes the project's
own checks.
