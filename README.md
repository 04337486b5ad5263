# Capim-TD

Capim-TD is the mesh-task distributor of a GPU shader engine. It takes
amplification-group results out of order from the export fabric, restores their
order in a 512-entry ring, gives each group its range in the draw's mesh-task
index space, cuts the ranges into batches of up to 32 tasks and sends them to 16
compute clusters. Completions come back out of order and leave for the raster
front end in batch order. The block is `capim_td`, one flat level in ASAP7 at
937.5 MHz with 16 SRAM macros, built with our own Yosys and OpenROAD scripts.

![base, frozen outline, after detailed routing, signal wires and fill left out](runs/frozen-outline-routed.png)

The design is not signed off. This revision is the base (round-robin cluster
choice), built from the RTL frozen at commit 5d7e691 in the outline that is fixed
for both revisions (die 194.724 by 271.08 um, 52,785.8 um2; specification,
Outline). Its routed pass in that outline closed timing after the post-route ECO,
which swaps cells to a same-layout SLVT or RVT twin: sign-off read setup +5.1 ps
at SS and hold +1.5 ps at FF, with no slew or capacitance miss. The same sign-off
run found two faults of the flow, both now fixed at their cause (design review
C8 and C9; runs/, frozen-outline base, sign-off run). The scan stitch after the
clock tree rewired a repair buffer that also fed logic, so gate-level simulation
and the equivalence checks failed on one output and eight registers; a new own
check (`make logic-sources`) guards the stitch. And the ECO's extraction rewrote
the routed wires, which broke the DRC deck; the same route without it passes DRC
and LVS. The base is rebuilt with both fixes through global routing (no overflow,
setup -2.4 ps on estimates, hold +5.0 ps, 53%); its detailed route, ECO and
sign-off run have not run yet, and signoff/pending lists the misses of the last
run with their causes.

The final drop (occupancy-weighted cluster choice) is specified, reviewed
(design review rows F1 to F8) and written as patches in eco/ that
`make final-src` applies to a copy. Its bench, coverage and mutant runs pass on
the final RTL, and its layout has been built through global routing in the same
outline (56% utilization, setup -26.3 ps on estimates, no overflow); it has not
been routed. `make handoff` has written every hand-off view of a routed
Capim-TD database (runs/, frozen-outline base, sign-off run), but none of a
signed-off revision yet. Release 1.0 has not been made.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| throughput, mixed-count workload | at least 875 per lane per kcycle | 930.7 (2,792 at `LANES` 3) | bench `workload`, commit 6e0a6d7 |
| latency, result to first batch | at most 12 cycles | 12 | bench `latency`, commit 6e0a6d7 |
| bench runs | 12 runs, under 40 s | 12 pass, 5.4 s | `signoff run --only bench`, commit 6e0a6d7 |
| coverage | 90% of lines and of branches | 99.86% and 99.80% | `signoff run --only coverage`, commit 6e0a6d7 |
| mutants | 26 of 30, 14 of 20 in control | 26 and 20 | `signoff run --only mutants`, commit ea824ac |
| final drop: bench, workload, latency | as for the base | 12 runs pass; 924.7 per lane per kcycle (2,774 at `LANES` 3); 12 cycles | `signoff run -D variant=final --only bench`, commit ea824ac |
| final drop: coverage, mutants | as for the base | 99.87% and 99.81%; 27 of 30 and 20 of 20 | `signoff run -D variant=final --only coverage,mutants`, commit ea824ac |
| synthesized cells | at most 144,000 logic cells | 124,048 with buffers, 22,966 flops | synthesis, frozen outline, commit 2917f57 |
| die area | 52,700 to 52,800 um2 | 52,785.8 um2 | floorplan, frozen outline, commit 897e472 |
| utilization, routed | about 52% for the base | 53.0% (`make utilization`, fill and decap out) | frozen outline, routed, commit 0408264 |
| rtl check, registers proved | all | 23,511 of 23,511, 2,036 bank inputs of 2,036 | frozen outline, placed database, `signoff run --only rtl`, commit 06c0476 |
| rtl check on the routed pass | all | 8 of 23,511 differ (the stitch fault, C8) | frozen outline, `signoff run`, commit 0408264 |
| scan stitches keep every logic source | none moved | 0 of 257,475 on the rebuild's placement (17 moved on the routed pass) | `make logic-sources`, commit 8d9eb63 |
| setup at SS after global route, estimated | no miss | +0.1 ps (was -51.9 ps before repair) | frozen outline, global route, commit 2917f57 |
| same, the rebuild with both flow fixes | no miss | -2.4 ps (TNS -2.5 ps), hold +5.0 ps, no overflow; final drop -26.3 ps, 56% | rebuild, global route, commit 633dce9 |
| SLVT share | at most 28% of instances | 0.03% (45 SLVT and 23 RVT of 138,565 cells) | frozen outline, routed, `make vt-mix`, commit 0408264 |
| port registers from the mean clock arrival | within 53.3 ps at every corner | 22.7 ps (SS), 15.4 ps (FF) | frozen outline, routed, `make clock-skew`, commit 0408264 |
| scan shift through all 16 chains | every chain flushes | all 16 pass, longest 1,527 flops | frozen outline, routed, `make scan-flush`, commit 0408264 |
| no control output unknown after reset | none | none: 37 one-bit outputs free of X over 485 cycles | frozen outline, routed, `make xcheck`, commit 0408264 |
| sign-off | SIGNOFF PASS | no verdict: the frozen-outline run was stopped before routing, IR, clocks and goals finished; gatesim, equiv, rtl, drc and lvs failed on the two flow faults above, since fixed | frozen outline, `signoff run`, commit 0408264 |
| setup at SS, hold at FF, extracted | no miss | +5.1 ps, +1.5 ps; no slew or capacitance miss | frozen outline, `signoff run` (slack, electrical), commit 0408264 |
| same, before the post-route ECO | | -7.5 ps, -14.5 ps, 15 slew pins | frozen outline, eco stage's extraction |
| DRC and LVS of the routed pass without the ECO's extraction | clean | drc 3 of 3 items, lvs 7 of 7 | `signoff run --only drc,lvs`, commit d8870c4 |
| static IR drop | at most 2% per rail | under 2% on both rails | second pass, `signoff run` |
| protocol models | no error | both pass | `make model` |

The first full pass was routed from the RTL of commit 35f83a0, one change before
the freeze. Its figures and the list of misses are in runs/ (first full pass),
and the second pass's in runs/ (second pass of the base).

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
| `make route` | clock-gate copies, the tree, scan chains stitched again by leaf clock net, bank clocks, hold repair in both modes, global and detailed routing, the post-route ECO on extracted parasitics (cells swapped to a same-layout SLVT or RVT twin, no wire changed), fill and GDS |
| `make bumps` | checks that the committed bump feed points match the power grid |
| `make checks` | the project's own checks on the final database: scan flush, four-state reset check, Vt mix, utilization, clock skew, and on the placed databases that the scan stitches keep every logic source (each has a `-test` target that feeds it a bad input) |
| `make signoff` | both revisions, base first, from a clean checkout to GDS, `signoff run` in full and the own checks; takes hours and is not part of CI |
| `make final-src` | the final drop's sources in build/final/src: the base with the patches in eco/ applied |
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
