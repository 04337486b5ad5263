# Capim-TD

Capim-TD is the mesh-task distributor of a GPU shader engine. It takes
amplification-group results out of order from the export fabric, restores their
order in a 512-entry ring, gives each group its range in the draw's mesh-task
index space, cuts the ranges into batches of up to 32 tasks and sends them to 16
compute clusters. Completions come back out of order and leave for the raster
front end in batch order. The block is `capim_td`, one flat level in ASAP7 at
937.5 MHz with 16 SRAM macros, built with our own Yosys and OpenROAD scripts.
It comes in two revisions with one outline and one pin placement: the base
(round-robin cluster choice) and the final drop (occupancy-weighted cluster
choice).

![base in the frozen outline with long wires bounded, after detailed routing and the ECO, signal wires and fill left out](runs/base-newflow-routed.png)

## Release 1.0

Release 1.0 is commit c7b042c (tag `v1.0`). Both revisions are signed off in the
frozen outline (die 194.724 by 271.08 um, 52,785.8 um2; specification,
Outline):

- The base: SIGNOFF PASS, 28 groups passed (runs/, both revisions, sign-off
  runs and the final drop's hand-off views; 18,142 s, started at commit
  5dcb212). It is built from the RTL frozen at commit 5d7e691 with the flow of
  3fe444e.
- The final drop: SIGNOFF PASS, 29 groups passed (runs/, final drop,
  clock fix with the router's rule check, and sign-off; 20,530 s, started at
  commit 9b8c03d). It is built from the base's RTL with the patches in eco/ and
  the same flow, then the clock_fix stage of 8b4e5be (design review C13 and
  C14). Its frozen items hold pins, pin order and outline to the routed base
  (3 of 3).

`make handoff` has written every hand-off view of both revisions from the
signed-off databases (Capim-TD integration, Views), and the own checks pass on
both. The shift-mode timing reports and shift SDC of that release leave the
gated registers unclocked (design review C15). Both revisions' databases were
later rebuilt from the committed files, and the corrected views were written
from them.

Closed: both revisions' sign-off, the frozen outline and pin placement, the
hand-off views, and design review rows C10, C12, C13, C14, C15 and C16.

Open, each with its reason:

- `make signoff` has not run in one go from a clean clone. It needs about 11
  hours per revision on this machine (about 6.5 to GDS, 5 of them the detailed
  route, and about 5 for sign-off). Both revisions' figures come from `make gds`
  and `signoff run` in one clean clone, resumed by the stages' content stamps.
  `signoff run --release` has not been run. Both pending lists are empty.
- Design review C6: detailed routing peaks at 47.8 GB on a 47 GB machine, and
  the final drop swapped 12 GB.
- Design review C11: a header `task_count` of 8,388,577 or more wraps the
  allocator's 18-bit batch count, and nothing flags it. The interface allows
  counts up to 4,194,304 only and does not specify what the block does after
  a larger one.
- The final drop's rtl check proves 24,045 of its 24,052 registers. The other 7
  (`u_place.recent`) rest on random runs.
- The first lane proof on the final drop is proved in five tasks
  (`tb/lane_rules_final.sby`, every task proved, 888 s in all): four prove the
  cluster order of the occupancy-weighted choice on `ctd_place` alone, and the
  last proves the lane rules with that order's table cut to free values and
  the stage facts assumed. That the tasks together give the whole claim is an
  argument, which no single run checks (Capim-TD verification, Formal proofs).
  The first lane proof as written for the base is still undecided there.
- The hand-off's own IR reports read over 2% at the flow's default activity
  (base 2.15% and 2.20%, final drop 2.29% and 2.31%). Sign-off's figures at the
  workload's power are 1.72% and 1.68% for the base and 1.74% and 1.68% for the
  final drop.
- The base's hand-off timing report in shift mode at FF reads -0.8 ps (TNS
  -1.6 ps) on four port inputs, where sign-off reads +1.62 ps. The hand-off
  reads OpenROAD's extraction, and the eco stage repairs hold in the
  functional mode only (Capim-TD integration, Views).
- The shift-mode timing reports and shift SDC delivered with release 1.0 leave
  every register behind a clock gate unclocked (design review C15). The
  current tree's were written again from both revisions' databases, rebuilt
  from the committed files, which repeat every figure compared with the
  signed-off runs. No full sign-off run was made on the rebuilds (runs/,
  shift-mode hand-off timing and CI of both revisions).
- `make route_fix` (a buffer for a pin still over a slew or capacitance limit
  after the ECO) stays outside the chain to GDS (design review C10). Neither
  revision needs it.
- The bench's two `STATUS` checks at the end of `bad_completions` came after
  both sign-off runs. CI runs the bench, coverage and mutants with them on
  both revisions' RTL. Gate-level simulation of the changed bench on the
  netlists was not run, because the routed databases are not on this machine
  (runs/, STATUS checks in the bench).
- Mutant survivors and the bench's limits are listed in the Capim-TD
  verification.

## Targets and results

Each figure names its run (runs/ holds the record) and commit. "Sign-off" is the
revision's full `signoff run --record`: the base's started at commit 5dcb212,
the final drop's at commit 9b8c03d, both on databases of the flow of 3fe444e
(the final drop's with the clock_fix stage of 8b4e5be). The final drop's record
is runs/, final drop, clock fix with the router's rule check, and sign-off.

| target | specification | base | final drop |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 groups, 18,142 s (sign-off) | SIGNOFF PASS, 29 groups, 20,530 s (sign-off) |
| throughput, mixed-count workload | at least 875 per lane per kcycle | 930.67 (sign-off, goals); bench `workload` 930.7, commit 6e0a6d7 | 924.67 (sign-off, goals); bench 924.7, commit ea824ac |
| latency, result to first batch | at most 12 cycles | 12 (sign-off, goals) | 12 (sign-off, goals) |
| bench runs | 12 runs, under 40 s | 12 pass, 5.4 s (`signoff run --only bench`, commit 6e0a6d7) | 12 pass, 2,774 batches per kcycle at `LANES` 3 (sign-off, bench) |
| coverage | 90% of lines and of branches | 99.86% and 99.80% (commit 6e0a6d7) | 99.87% and 99.81% (sign-off) |
| mutants | 26 of 30, 14 of 20 in control | 27 and 20; the survivor proved unobservable (runs/, mutant tests; bench of commit 1a3e5c6) | 93.3% and 100% (sign-off) |
| logic cells | at most 144,000 | 109,012 (124,032 synthesized) (sign-off, size) | 122,641 (139,172 synthesized) (sign-off, size) |
| die area | 52,700 to 52,800 um2 | 52,785.8 um2 (floorplan, frozen outline, commit 897e472) | the same outline: frozen 3 of 3 against the routed base (sign-off) |
| utilization, routed | about 52% (base), near 56% (final drop) | 53.5% (`make utilization`; runs/, base with long wires bounded, detailed route, ECO and own checks) | 56.9% (`make utilization`; runs/, final drop, clock fix with the router's rule check) |
| setup at SS, hold at FF, extracted | no miss | +14.42 ps, +1.62 ps, both modes (sign-off) | +8.68 ps, +1.39 ps, both modes (sign-off) |
| slew, capacitance | within Liberty's and the SDC's limits | worst slew 303 ps (limit 320), capacitance 19.96 fF (limit 23.04) (sign-off) | electrical 13 of 13, no pin over a limit (sign-off) |
| clock slew at TT | at most 60 ps | 34.1 ps (sign-off) | 30.96 ps (sign-off); 77.1 ps before the clock fix (design review C13) |
| port registers from the mean clock arrival | within 53.3 ps at every corner | 24.3 ps (SS), 18.7 ps (FF) (sign-off) | 29.5 ps (sign-off, the larger of the corners); `make clock-skew` 24.9 and 21.0 ps |
| timing audit | every endpoint timed, each exception with a reason | 99,370 endpoints, 18 exceptions, 252 excepted endpoints (sign-off) | 101,520 endpoints, 18 exceptions, 256 excepted endpoints (sign-off) |
| DRC, LVS, routing | clean | drc 3 of 3, lvs 7 of 7, routing 5 of 5 (0 opens of 142,749 nets) (sign-off) | drc 3 of 3, lvs 7 of 7, routing 5 of 5 (0 router violations) (sign-off); 1 corner spacing in the run before the rule check (design review C14) |
| static IR drop | at most 2% per rail | 1.72% VDD, 1.68% VSS (sign-off) | 1.74% VDD, 1.68% VSS (sign-off) |
| power over the workload at TT | reported | 159.3 mW (sign-off) | 160.4 mW (sign-off) |
| rtl check of the routed netlist | every register | 23,511 of 23,511 (sign-off) | 24,045 of 24,052; 7 on random runs (sign-off) |
| equivalence, gate-level simulation | pass | equiv 6 of 6, gatesim 24 of 24 (sign-off) | equiv 6 of 6, gatesim 24 of 24 (sign-off) |
| own checks | all pass | scan flush (16 chains, longest 1,527), xcheck, Vt mix (SLVT 0.0%), utilization, clock skew (22.7 and 15.2 ps), logic sources (runs/, base with long wires bounded, detailed route, ECO and own checks; flow of 3fe444e) | scan flush (16 chains, longest 1,563), xcheck, Vt mix (SLVT 0.08%), utilization, clock skew (24.9 and 21.0 ps), logic sources (runs/, final drop, clock fix with the router's rule check) |
| detailed routing | clean, in memory | 0 violations in 5 h 6 min on 14 threads, peak 47.8 GB (design review C6) | 0 violations in 6 h 48 min, 12 GB swapped; clock fix: two rounds of about a minute on the scratch copy, then no rule check violation on the changed nets (runs/, final drop, clock fix with the router's rule check) |
| hand-off views | every view from the signed-off database | all written again from the rebuilt database, exit 0; shift mode: setup +891.1 ps, hold -0.8 ps on four port inputs, chain paths +1.7 ps (runs/, shift-mode hand-off timing and CI of both revisions) | all written again from the rebuilt database, exit 0; shift mode: setup +889.0 ps, hold +1.4 ps, chain paths +2.2 ps (the same record) |
| protocol models | no error | both pass (`make model`) | the same models cover the final drop's protocols (specification) |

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
| `make route` | clock-gate copies, the tree, scan chains stitched again by leaf clock net, bank clocks, hold repair in both modes, global and detailed routing, the post-route ECO on extracted parasitics (cells swapped to a same-layout SLVT or RVT twin, no wire changed), the clock fix, fill and GDS |
| `make clock_fix` | after the ECO, in the chain to GDS: a register clock pin over sign-off's clock slew limit at typical, on a net that also drives tree buffers, moves onto the nearest leaf net; the two nets are routed again on a scratch copy where every other net is fixed, and their wiring goes into the database. The router's rule check on the result must name no changed net: the nets that a violation names stay regular in the next round's copy, three rounds at most. With no such pin the database goes on unchanged (design review C13 and C14) |
| `make route_fix` | after the ECO: a buffer for each pin still over a slew or capacitance limit, and only the changed nets routed again; not yet in the chain to GDS (design review C10) |
| `make bumps` | checks that the committed bump feed points match the power grid |
| `make checks` | the project's own checks on the final database: scan flush, four-state reset check, Vt mix, utilization, clock skew, and on the placed databases that the scan stitches keep every logic source (each has a `-test` target that feeds it a bad input) |
| `make signoff` | both revisions, base first, from a clean checkout to GDS, `signoff run` in full, the hand-off views and the own checks; not part of CI. For one revision it needs about 11 hours on this machine (about 6.5 to GDS, 5 of them the detailed route, and about 5 for sign-off), so it has not run in one go: both revisions' figures come from `make gds` and `signoff run` in one clean clone, resumed by the stages' content stamps |
| `make handoff` | a revision's hand-off views from its final database: GDS, LEF, netlists, Liberty at SS, TT and FF (a session each), SPEF, SDC per mode, extracted timing and IR reports, and the pin table check (Capim-TD integration, Views). The timing step stops when `check_setup -verbose` prints anything, and `make shift-gate-test` shows it stopping on a clock gate held by `scan_en` |
| `make final-src` | the final drop's sources in build/final/src: the base with the patches in eco/ applied |
| `make ci` | what CI runs (`.ci/run` calls it) |

CI runs `.ci/run`, which calls `make ci` and checks both revisions, one after
the other. For the base it runs `signoff run --only
lock,design,bench,coverage,mutants`, the flow through global placement in
build/ci with its constraint, macro and supply checks, the floorplan check and
the shift-gate test, and `signoff run --early` on the placed database. For the
final drop it first makes build/final/src again from the base with the patches
in eco/. A patch that does not apply fails that step and the three after it.
The final drop then gets the same function checks with `-D variant=final`, the
same flow and checks in build/ci-final, and the early check on its placed
database. CI leaves out everything that needs a routed database, such as gate
simulation, timing, layout, the decks and the check that holds the final
drop's pins and outline to the routed base. A run in a clean clone of commit
b3b8f2e took 2,077 s, 1,139 s of it for the final drop (runs/, STATUS checks in
the bench), and closes with a line `N passed, N failed`.

Flow stages follow the content of their inputs, not their dates, so a changed
comment in a stage script reruns that stage and the ones after it. Detailed
routing takes `ROUTE_ITERATIONS` (default 64) repair iterations at most.

## Documents

doc/ holds the Capim-TD specification (with the floorplan, clocking, outline and
RTL freeze), the Capim-TD interface (ports, formats, registers and resets),
Capim-TD units and internal interfaces, and the Capim-TD design review table.
runs/ holds the run table and the run records. checks/ describes the project's
own checks.
