Capim-TD runs
=============

One row per run that decided something. WNS and TNS are setup at SS in ps, hold
is the worst hold slack at FF in ps, all with placement parasitics unless the
stage says otherwise. Overflow and DRC are given once routing has run.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area, utilization
   * - lane count (record: lanes)
     - 0c27ee0
     - synthesis and bench
     - not timed
     -
     -
     -
     -
     - 20,378 um2 with macros
   * - trial placement 1 (record: trial placement)
     - integration build before 0c27ee0, four lanes
     - detailed placement
     - -469.4
     - -353,064
     - -13.8
     - not run
     - not run
     - 22,859 um2, 53%
   * - trial placement 2 (record: trial placement)
     - mid-way through the timing changes, three lanes, not committed
     - detailed placement
     - -356.7
     - -102,642
     - -11.0
     - not run
     - not run
     - 54 to 55%
   * - trial placement 3 (record: trial placement)
     - 35f83a0
     - detailed placement, then setup repair
     - -2.5
     - -6.9
     - -10.8
     - 0 at global route (before setup repair)
     - not run
     - 24,048 um2, 56%
   * - trial placement 4 (record: trial placement)
     - 35f83a0
     - run 3 rebuilt from synthesis; setup repair; global route
     - -1.6 (-177.4 at global route)
     - -6.8
     - -11.5
     - 0
     - not run
     - 24,111 um2, 56%
   * - first full pass, clock tree (record: first full pass)
     - 35f83a0
     - gate copies, tree, bank clocks, repair on propagated clocks
     - -1.0 (-242.8 before repair)
     - -1.7
     - +3.7
     - not run
     - not run
     - 62%
   * - first full pass, global route (record: first full pass)
     - 35f83a0
     - global route and repair on its parasitics
     - +0.1 (-136.2 before repair)
     - 0.0
     - +3.4
     - 0
     - not run
     - 20,942 um2 of cells and taps, 61.8%
   * - first full pass, detailed route and sign-off (record: first full pass)
     - 35f83a0
     - two route iterations, fill, GDS, ``signoff run`` with extracted parasitics
     - -47.5
     - -716
     - -6.6
     - 0
     - 13,433 router violations
     - 20,942 um2 of cells and taps, 61.8%
   * - second pass, clock tree (record: second pass of the base)
     - 5d7e691
     - tree, second scan stitch, banks joined, repair
     - -0.8
     - -1.2
     - +4.5
     - not run
     - not run
     - 55% (OpenROAD's figure)
   * - second pass, global route (record: second pass of the base)
     - 5d7e691
     - global route with repair, 25 ps setup margin
     - +17.5
     - 0.0
     - +4.5
     - 0
     - not run
     - 26,743 um2, 55% (OpenROAD's figure)
   * - base in the frozen outline, global route (record: base in the frozen outline)
     - 5d7e691
     - global route and repair, estimates fitted to extraction
     - +0.1 (-51.9 before repair)
     - 0 (-7,616.8 before repair)
     - +4.7
     - none
     - not run
     - 26,903 um2 with macros, 53%
   * - second pass's route through the post-route ECO (record: base in the frozen outline)
     - 5d7e691
     - extracted, after three ECO rounds
     - +7.2 (-60.6 before)
     - 0 (-278.6 before)
     - 0.0 (-2.7 before)
     - none
     - clean
     - 229 cells to SLVT, 2 to RVT
   * - base in the frozen outline, routed, ECO and sign-off (record: frozen-outline base, sign-off run)
     - 5d7e691
     - detailed route, six ECO rounds, sign-off's extracted timing
     - +5.1 (-7.5 before the ECO)
     - 0
     - +1.5 (-14.5 before the ECO)
     - none
     - router clean; sign-off drc failed (wires rewritten by extraction, since fixed); the same route without it clean
     - 26,903 um2 with macros, 53.0%; 45 cells SLVT, 23 RVT
   * - mutant survivors of both revisions (record: mutant survivors)
     - 5d7e691 and the final drop's patch
     - bench and mutant draws
     - not timed
     -
     -
     -
     -
     - base 26 of 30 and 20 of 20, final drop 27 of 30 and 20 of 20
   * - rebuild of the base with the stitch and extraction fixes (record: frozen-outline base, sign-off run)
     - 5d7e691
     - global route and repair
     - -2.4 (estimate)
     - -2.5
     - +5.0
     - none
     - not run
     - 26,904 um2 with macros, 53%
   * - final drop, same flow (record: frozen-outline base, sign-off run)
     - 5d7e691 with the final drop's patch
     - global route and repair
     - -26.3 (estimate)
     - -46.8
     - +4.3
     - none
     - not run
     - 28,586 um2 with macros, 56%
   * - rebuild of the base, routed, ECO and sign-off (record: frozen-outline base, rebuild and sign-off)
     - 5d7e691
     - detailed route, ECO (extracted), sign-off
     - +5.2 (sign-off, extracted)
     - 0
     - +1.2
     - none
     - router clean; sign-off drc 3 of 3, lvs 7 of 7; one slew pin over its limit (343.6 ps against 320)
     - 26,904 um2 with macros, 53.0%; 31 cells SLVT, 19 RVT
   * - base, long wires bounded at global route, clean clone (record: long wires bounded at global route)
     - 5d7e691
     - global route and repair, flow of 3fe444e
     - -7.9 (estimate)
     - -10.0
     - +5.0
     - none
     - detailed route stopped in iteration 1 (47,375 violations after iteration 0)
     - 27,169 um2 with macros, 53%
   * - final drop, same flow (record: long wires bounded at global route)
     - 5d7e691 with the final drop's patch
     - global route and repair, flow of 3fe444e
     - +3.6 (estimate)
     - 0
     - +5.0
     - none
     - not run
     - 28,887 um2 with macros, 57%
   * - mutant tests for the bypass reservation and the coming count (record: mutant tests)
     - bench of 7de6425 with the held-entries case (RTL of 5d7e691) and the final drop's patch
     - bench and mutant draws
     - not timed
     -
     -
     -
     -
     - base 27 of 30 and 20 of 20, final drop 28 of 30 and 20 of 20
   * - coming-count proofs and allocator lane rules (record: mutant tests)
     - 5d7e691, and the final drop's patch
     - formal proofs, k-induction
     - not timed
     -
     -
     -
     -
     - three proofs pass on both revisions; the coming-count survivor is unobservable
   * - base with long wires bounded, routed and repaired (record: base with long wires bounded, detailed route, ECO and own checks)
     - 5d7e691
     - detailed route, ECO on the flow's extraction, flow of 3fe444e
     - +14.4 (flow's extraction)
     - 0
     - +1.6
     - none
     - router clean in 5 h 6 min, 0 antenna violations, no slew, capacitance or fanout pin on the flow's extraction; sign-off not run
     - 27,169 um2 with macros, 53.5%; the ECO swapped 22 cells (16 to RVT, 6 to SLVT)
   * - base with long wires bounded, sign-off run (record: base with long wires bounded, sign-off run, hand-off views and router probe)
     - 5d7e691
     - full ``signoff run --record`` of the routed base, flow of 3fe444e; hand-off views
     - +14.42 (sign-off's extraction)
     - 0
     - +1.62
     - none
     - 0 router violations; drc 3 of 3, lvs 7 of 7, routing 5 of 5, electrical 13 of 13, IR 1.72% and 1.68%; SIGNOFF FAIL on the timing audit's time-out alone (sdc, exceptions, clocks, constrained)
     - 21,106 um2 of cells, 53.5% with macros
   * - final drop, routed and repaired (record: final drop, detailed route)
     - 5d7e691 with the final drop's patch
     - detailed route, ECO on the flow's extraction, fill and GDS, flow of 3fe444e; own checks
     - +8.7 (flow's extraction; -13.3 before the ECO)
     - 0
     - +1.4 (-3.0 before the ECO)
     - none
     - router clean in 6 h 48 min (24,487 s), 0 antenna violations, no slew, capacitance or fanout pin on the flow's extraction; own checks pass (xcheck after its bench's ID fix); sign-off not run
     - 28,887 um2 with macros, 56.9%; the ECO swapped 123 cells (115 for setup, 8 for hold)
   * - base, full sign-off with patience 9 (record: both revisions, sign-off runs and the final drop's hand-off views)
     - 5d7e691
     - full ``signoff run --record`` of the routed base, flow of 3fe444e
     - +14.42 (sign-off's extraction)
     - 0
     - +1.62
     - none
     - SIGNOFF PASS, 28 groups in 18,142 s: timing audit passed (99,370 timed endpoints, 18 exceptions), drc 3 of 3, lvs 7 of 7, routing 5 of 5, electrical 13 of 13, IR 1.72% and 1.68%
     - 21,106 um2 of cells, 53.5% with macros
   * - final drop, full sign-off (record: both revisions, sign-off runs and the final drop's hand-off views)
     - 5d7e691 with the final drop's patch
     - full ``signoff run --record`` of the routed final drop, flow of 3fe444e; hand-off views
     - +8.68 (sign-off's extraction)
     - 0
     - +1.38
     - none
     - SIGNOFF FAIL on clocks alone: one clock pin at 77.1 ps of slew at TT (limit 60), a port register on a branch net of the tree; 28 groups pass, frozen 3 of 3, IR 1.74% and 1.68%
     - 22,824 um2 of cells, 56.9% with macros
   * - final drop, clock fix and full sign-off (record: final drop, clock fix and sign-off)
     - 5d7e691 with the final drop's patch
     - clock_fix stage (commit be712e0) on the routed final drop, fill and GDS; full ``signoff run --record`` started at 6f7af0c; hand-off views and own checks
     - +8.68 (sign-off's extraction)
     - 0
     - +1.39
     - none
     - SIGNOFF FAIL on routing alone: 1 corner-spacing violation on M3 on the re-routed leaf net (design review C14); clocks 16 of 16, worst clock slew 30.96 ps at TT (77.1 before the fix); 28 groups pass
     - 22,824 um2 of cells, 56.9% with macros
   * - final drop, clock fix with the router's rule check, and full sign-off (record: final drop, clock fix with the router's rule check, and sign-off)
     - 5d7e691 with the final drop's patch
     - clock_fix stage of 8b4e5be (two rounds, rule check clean on the changed nets) on the routed final drop, fill and GDS; ``signoff run --only routing``; full ``signoff run --record`` started at 9b8c03d; hand-off views and own checks
     - +8.68 (sign-off's extraction)
     - 0
     - +1.39
     - none
     - SIGNOFF PASS, 29 groups in 20,530 s: routing 5 of 5 (0 router violations), clocks 16 of 16 (30.96 ps), drc 3 of 3, lvs 7 of 7, IR 1.74% and 1.68%
     - 22,824 um2 of cells, 56.9% with macros
   * - both revisions rebuilt, shift-mode hand-off timing and CI (record: shift-mode hand-off timing and CI of both revisions)
     - 5d7e691, and with the final drop's patch
     - ``make gds`` of both revisions from the committed files (same router counts, ECO swaps and clock fix as the signed-off runs); hand-off views with the shift-mode timing step corrected; CI with the final drop
     - +14.4 and +8.7 (flow's extraction)
     - 0
     - +1.6 and +1.4 in func mode; shift mode -0.8 (four port inputs) and +1.4, chain paths +1.7 and +2.2
     - none
     - router clean (5,987 s and 6,559 s), 0 antenna violations; ``signoff run --only size`` 109,012 and 122,641 logic cells, ``--only frozen`` 3 of 3 (PARTIAL runs); CI 7 of 7 in 1,579 s and 1,161 s
     - as signed off
   * - STATUS checks in the bench (record: STATUS checks in the bench)
     - 5d7e691, and with the final drop's patch
     - bench, coverage and mutants on the RTL; CI of b3b8f2e
     - not timed
     -
     -
     -
     -
     - no layout run
