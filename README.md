# Capim-TD

Capim-TD is the mesh-task distributor of a GPU shader engine. It takes
amplification-group results out of order from the export fabric, restores their
order in a 512-entry ring, gives each group its range in the draw's mesh-task
index space, cuts the ranges into batches of up to 32 tasks and sends them to 16
compute clusters. Completions come back out of order and leave for the raster
front end in batch order. The block is `capim_td`, one flat level in ASAP7 at
937.5 MHz with 16 SRAM macros, built with our own Yosys and OpenROAD scripts.

![trial placement](runs/trial-placement.png)

The design is not signed off. This revision is the base (round-robin cluster
choice) at the trial-netlist stage: placed, not yet routed.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| throughput, mixed-count workload | at least 875 per lane per kcycle | 932 (2,796 at `LANES` 3) | bench `workload`, commit 35f83a0 |
| latency, result to first batch | at most 12 cycles | 12 | bench `latency`, commit 35f83a0 |
| bench runs | 12 runs, under 40 s | 12 pass | `signoff run --only bench`, commit 35f83a0 |
| mutants | 26 of 30, 14 of 20 in control | passed both | `signoff run --only mutants`, commit 35f83a0 |
| placed setup WNS at SS | at least -53 ps | -1.6 ps (TNS -6.8 ps); -177.4 ps with global-route parasitics | trial placement 4, commit 35f83a0 |
| cluster-choice slack at SS | at least 150 ps | 214.2 ps | trial placement 4, commit 35f83a0 |
| hold at FF, before hold repair | met after the tree | -11.5 ps | trial placement 4, commit 35f83a0 |
| synthesized cells | at most 144,000 logic cells | 98,610 (110,122 with buffers) | synthesis, commit 0c27ee0 |
| utilization (base, placed) | about 52% | 56% | trial placement 4, commit 35f83a0 |
| global-route overflow | none | none | trial placement 4 |
| protocol models | no error | both pass | `make model` |

All timing figures are estimates from placement parasitics with ideal clocks and
macro models that have only a typical view.

Open: the clock tree, hold repair, routing, GDS and the full sign-off run;
coverage; the outline (fixed at RTL freeze); the scan shift simulation; IR drop.
Four mutants in all modules and two in control logic survive the bench (listed in
the mutant run record), and the throughput of four lanes is held under its
requirement by the 512 scoreboard slots, which is why `LANES` is 3 (see the
specification, Choice of LANES). The run table
in runs/ lists every run with its figures.

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`. `make model` installs rumur from Debian.

## Use

| command | what it does |
|---|---|
| `make bench` | the 12 bench runs on the RTL, through `signoff` |
| `make model` | the two Murphi models and the throughput model |
| `make place` | synthesis, floorplan, grid, taps, scan, placement and the timing report |
| `make ci` | what CI runs (`.ci/run` calls it) |

CI runs `.ci/run`, which calls `make ci`: `signoff run --only lock,design,bench,mutants`,
the flow through global placement with its constraint, macro and supply checks
and the floorplan check, and `signoff run --early` on the placed database. It
closes with a line `N passed, N failed`.

## Documents

doc/ holds the Capim-TD specification (with the floorplan and clocking), the
Capim-TD interface (ports, formats, registers and resets), Capim-TD units and
internal interfaces, and the Capim-TD design review table. runs/ holds the run
table and the run records.
