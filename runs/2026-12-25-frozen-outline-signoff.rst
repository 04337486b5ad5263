Base in the frozen outline: ECO, sign-off run and rebuild
==========================================================

The clean detailed route of the base in the frozen outline (record: base in the
frozen outline) went through the eco stage, fill and GDS at commit 0408264, and
then through a full ``signoff run --record`` (signoff 1.6d, 10 cores, started
23:16) and the own checks. Timing and electrical closed, but the run found two
faults of the flow that change the layout itself. Both are fixed at their
cause, and the base is being rebuilt from placement.

ECO on the routed database
--------------------------

The eco stage read the extraction of the clean route and swapped cells to a
same-layout flavour, one round per session. The hold step of the first version
swapped only each failing endpoint's driver and stopped at -4.3 ps on two paths
that run from a port through its RVT input buffer straight into a register. The
stage now also swaps slew drivers to SLVT, takes one LVT cell a hold path to RVT,
and for a path with no data cell swaps the capture register to RVT (3 to 6 ps
less hold time for a slow data edge) or the nearest LVT cell of its capture clock
to SLVT, guarded at every register below it.

.. list-table::
   :header-rows: 1

   * - round
     - setup at SS (ps)
     - hold at FF (ps)
     - slew pins
     - cells swapped
   * - 0 (extraction of the route)
     - -7.5
     - -14.5
     - 15
     - 25 to SLVT (setup)
   * - 1
     - +5.1
     - -14.5
     - 15
     - 36 (slew and hold)
   * - 2 to 4
     - +5.1
     - -5.1, -1.5, -0.5
     - 0
     - 3, 3, 1
   * - 5
     - +5.1
     - +0.6
     - 0
     - none: done

Sign-off's own timing of the result agrees: setup +5.1 ps at SS and hold
+1.5 ps at FF in func mode (+889 and +1.5 ps in shift), slack 36 of 38 items and
electrical 13 of 15 items, the misses being only the second pass's pending rows,
which had nothing left under them. 68 cells changed flavour (45 SLVT, 23 RVT).

Sign-off run
------------

::

    PASS  structure    7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    FAIL  gatesim      12 of 24 items passed
            fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL ...
            cluster 2: batch 34 of group 4 finds payload byte 16 = 67 in slot 123, expected 66
    FAIL  equiv        4 of 6 items passed
            fail outputs: 1 of 1861 outputs differ from the synthesised netlist: clu2_data[42]
            fail registers: 8 of 22966 registers' next states differ from the synthesised
            netlist: u_score.write_fields[0][38], ...
    FAIL  drc          2 of 9 items passed
            fail gds/wires: 19 wires, vias or pins of the database are missing from the GDS
            fail rule/V1.M2.EN.2: 28070 of 'enclosure of V1 by M2 on one side : 5nm' ...
    FAIL  lvs          6 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    PASS  grid         7 of 7 items passed

The routing, IR, clock and goal checks had not finished when the run was stopped
to free the machine for the rebuild's detailed route, so this run wrote no
verdict and no runs/signoff.csv rows.

Scan stitch rewired logic (design review C8)
--------------------------------------------

The wrong values came from two chain tails. After the clock tree the chains are
stitched again, and each chain's scan output moves to its new last flop by
rewiring the first buffer of the string that leads to ``scan_out``. Repair had
buffered two old tails' QN nets for their logic loads as well, so the string
began with a buffer shared with logic (``wire3909`` behind
``g_port[2].u_port.clu_data[42]``, and one behind
``g_cmpin[8].u_cmpin.completion_data[38]``). Rewiring it fed
``u_alloc.fifo[2][26]`` and ``g_cmpin[6].u_cmpin.completion_bank[4]`` to that
logic. The stitch now climbs only through buffers whose output has no other load,
and ``make logic-sources`` compares the driving cell and polarity of every data
input and output port across both stitches.

.. list-table::
   :header-rows: 1

   * - databases
     - logic-sources
   * - routed pass, gates to tree
     - FAIL: 17 of 257,475 moved (16 inputs and ``clu2_data[42]``)
   * - rebuild of the base, scan to global and gates to tree
     - PASS: 256,786 and 257,475 keep their source
   * - final drop (its own flow), scan to global and gates to tree
     - PASS: 292,579 and 293,261

Extraction rewrote the routed wires (design review C9)
-------------------------------------------------------

The router's database had 258,347 M2 patches and no V1 stacked on V2; the DEF of
the final database had no patch and 51,918 such stacks, each with the via's bare
5 nm M2 end-cap, which the deck's V1.M2.EN.2 rejects. A session that only reads
the routed database, runs ``extract_parasitics`` and writes a DEF shows the same
0 patches and 51,918 stacks. The first ECO round extracted and then saved its
database. Extraction now runs in a session of its own that writes only the SPEF.
The same route through fill and GDS without extraction passes sign-off's drc
(3 of 3 items; 82,130 markers in the 19 rules that stock blocks break too) and
lvs (7 of 7), run with ``--only drc,lvs``.

Own checks on the routed pass
-----------------------------

All passed on the final database of 0408264, and each ``-test`` target failed on
its bad input: vt-mix (45 SLVT and 23 RVT of 138,565 cells), utilization 53.0%
(band 51.5 to 54.5%), clock-skew (port registers within 22.7 ps of the mean at SS
and 15.4 ps at FF, limit 53.3 ps; core_clk skew 91.1 and 62.8 ps), scan-flush (16
chains, longest 1,527) and xcheck (37 one-bit outputs free of X). The scan flush
and four-state checks did not see the rewired logic, since neither compares
function.

Hand-off views
--------------

``make handoff`` ran in full on Capim-TD for the first time, on the routed pass
through fill and GDS without the ECO (build folder of its own, the route of this
record): LEF (20 s), SPEF (90 s), timing models at SS, TT and FF (one session
each, 138 to 148 s), timing reports in both modes at SS and FF (99 to 136 s) and
static IR on both rails (439 s). Without the ECO the reports read setup -7.5 ps
at SS and hold -6.7 ps at FF in func mode, and IR drop 1.92% on VDD and
1.99% on VSS against the 2% limit. The hold figure, with only the fast corner
loaded, is 7.8 ps better than the eco stage's first reading of the same route
with both corners loaded (-14.5 ps), as sign-off's single-corner timing was
after the ECO (+1.5 against +0.6 ps). These views are of a pass with the
stitch fault, so they are not delivered.

Rebuild
-------

The base is rebuilt from global placement with both fixes (the stitch is an input
of that stage), and again from the clock-gate copies once the router was set to
14 threads; both rebuilds gave the same global route. A detailed route from it
reached half of the first iteration in 8 min 55 s on 14 threads against
11 min 53 s on 10, at 39.5 GB against 38.7 GB, and was stopped there, since a
full route (about 2.5 hours on 14 threads) and a sign-off run did not fit in the
time left. The final drop was rebuilt the same way.

.. list-table::
   :header-rows: 1

   * - revision
     - setup at SS, estimated (ps)
     - hold at FF (ps)
     - overflow
     - utilization
     - logic-sources
   * - base
     - -2.4 (TNS -2.5)
     - +5.0
     - none
     - 53% (26,904 um2 with macros)
     - PASS on both stitches
   * - final drop
     - -26.3 (TNS -46.8)
     - +4.3
     - none
     - 56% (28,586 um2 with macros)
     - PASS on both stitches

The layout picture (runs/frozen-outline-routed.png) is the routed pass of this
record with its signal wires and fill left out; the rebuild keeps its floorplan.

Not run or unchecked: the routing, IR, clocks and goals checks of the sign-off
run of this pass; the detailed route, ECO, GDS and sign-off of the rebuild of
either revision; ``make signoff`` from a clean clone.
