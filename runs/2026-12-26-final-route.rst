Final drop: detailed route
==========================

The final drop's global route (record: long wires bounded at global route; 57%
utilization, setup +3.6 ps and hold +5.0 ps on estimates, no overflow) was
routed, repaired on its extraction, filled and streamed to GDS by ``make
VARIANT=final gds`` in the clean clone that holds the routed
base, checked out at commit 730279f, whose flow files are those of 3fe444e. Its
stages up to global route were kept by their content stamps; the make began at
the detailed route. The router ran alone on the machine, on 14 threads, as the
flow pins it.

The picture (``final-routed.png``) shows the final database with its signal
wires and fill left out.

Detailed route
--------------

The route ended clean after iteration 25, with no antenna violation, in 6 h
48 min for the stage (24,487 s; started 03:16, ended 10:00 the same day),
against 5 h 10 min (18,586 s) for the base. Each of the long iterations ran
slower than the base's, with more violations to repair; one violation then
stood through 19 short iterations before it cleared.

.. list-table::
   :header-rows: 1

   * - iteration
     - final drop
     - violations after it
     - base, same flow
   * - 0
     - 91 min (CPU 19 h 56 min)
     - 55,158
     - 64 min, 47,375
   * - 1
     - 150 min (CPU 32 h 18 min)
     - 8,896
     - 123 min, 6,778
   * - 2
     - 97 min
     - 6,914
     - 74 min, 5,219
   * - 3
     - 54 min
     - 180
     - 39 min, 116
   * - 4 to 25
     - about 11 min in all
     - 3, then 1 from iteration 6 to 24, 0 after 25
     - 5.5 min, 11 then 0 after iteration 5
   * - peak memory
     - 47,740 MB resident
     - 
     - 47,778 MB

The router's own lines::

    [INFO DRT-0199]   Number of violations = 55158.
    [INFO DRT-0267] cpu time = 19:55:56, elapsed time = 01:31:34, memory = 46998.46 (MB), peak = 47740.13 (MB)
    [INFO DRT-0199]   Number of violations = 8896.
    [INFO DRT-0267] cpu time = 32:17:40, elapsed time = 02:29:39, memory = 44740.57 (MB), peak = 47740.13 (MB)
    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 87:15:17, elapsed time = 06:43:30, memory = 42707.42 (MB), peak = 47740.13 (MB)
    [INFO ANT-0002] Found 0 net violations.

Total wire length 1,603,450 um (base 1,475,087 um),
1,926,687 vias.

After the first iteration, most violations lay on M2 (18,609 end-of-line
keep-out, 7,465 to recheck, 3,224 shorts), as on the base (15,768, 6,490 and
2,953). The final drop has 8% more logic in the same core, so more of its M2
tracks serve pin access.

Memory
------

The router's footprint grew beyond the machine's 47 GB: at the end of the first
iteration ``pmap`` read 636 heaps of 64 MB of the C library's per-thread
allocator, 36.8 GB of them resident, against 4.3 GB in the main heap; in the
second iteration the process held 48.0 GB resident and 12.0 GB in swap
(``/proc`` status), and the machine had 27 GB of swap in use. Swap-in ran at
about 3,500 pages a second (``vmstat``). Whether the per-thread heaps hold live
routing data or freed space that they keep has not been measured (design
review C6).

ECO and extraction
------------------

Extraction ran in its own session (``routed.spef``), and the eco stage read it
at both corners, in three rounds (1,253 s in all). OpenROAD's own report of the
extracted route found no pin over its slew, capacitance or fanout limit in any
round (``electrical_0.rpt`` to ``electrical_2.rpt`` are empty). Round 0 swapped
115 cells on the failing setup paths to SLVT, round 1 swapped 8 cells for hold,
and round 2 found nothing left. Unlike the base, setup came out worse on
extraction than on the global route's estimates, by 16.9 ps: the four worst
endpoints were registers of the occupancy score (``u_score.write_fields[2][15]``
at -13.3 ps, ``u_score.write_row[1][4]``, ``u_score.write_fields[6][3]``) and a
clock-gate copy's enable (-8.5 ps), the logic that the final drop adds. The
hold misses lay at score-bank inputs (``u_score.g_bank[2].u_bank.u_macro``
``waddr_in[2]`` at -3.0 ps, ``g_bank[4]`` ``wdata_in[36]`` at -2.9 ps).

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS (ps)
     - hold at FF (ps)
     - slew, capacitance and fanout pins
   * - global route, estimates
     - +3.6
     - +5.0
     - 0
   * - extraction of the route (ECO round 0)
     - -13.3 (TNS -27.6)
     - -3.0 (TNS -6.6)
     - 0
   * - after round 0 (115 cells to SLVT)
     - +8.7 (TNS 0)
     - -3.0 (TNS -6.6)
     - 0
   * - after round 1 (8 cells for hold)
     - +8.7
     - +1.4
     - 0

These are the flow's figures on its own extraction, not sign-off's.

Fill, GDS and own checks
------------------------

Fill (720,693 filler cells) took 119 s and the GDS about a minute. The final
drop's bump feed points and pin table match the committed ones, which were
made from the base (``make VARIANT=final bumps`` and ``pins`` pass); that its
pins equal the base's counts for sign-off only through its [frozen] items, which
have not run yet. The own checks ran on the final database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - utilization
     - PASS: 56.9% (28,887 um2 of cells, taps and macros over 50,792 um2 of core; band 54.5 to 57.5%)
   * - vt-mix
     - PASS: 155,334 standard cells, LVT 99.92%, SLVT 0.08% (118), RVT 5 cells
   * - clock-skew
     - PASS: port registers within 31.0 ps (SS) and 29.4 ps (FF) of the mean arrival (limit 53.3 ps); insertion at the registers 491.5 ps mean at SS (464.7 to 522.6), 286.0 ps at FF; ``pclk`` registers 157.6 ps (SS), 91.8 ps (FF)
   * - scan-flush
     - PASS: 16 chains, longest 1,563 flops (``pclk`` chain 69), each as traced
   * - logic-sources
     - PASS: 292,579 and 293,261 data inputs keep their source across the two stitches
   * - xcheck
     - FAIL on the first run: ``XCHECK ERROR t=5600000: ID read gave 43540002``. The check's bench expected the base's ID (0x4354_0001) for both revisions, while the final drop's is 0x4354_0002 (Capim-TD interface, register table); no output was X. The bench now takes the revision's value from ``checks/checks.mk`` (commit 1965857). Run again on the same netlist: PASS, 37 one-bit outputs free of X over 485 cycles after reset, ``ID`` read 43540002; the base's netlist still passes with 43540001

Each ``-test`` target (scan-flush, xcheck, vt-mix, utilization, clock-skew and
logic-sources) failed its bad input and passed, on this database; xcheck-test ran
again after the fix.

Sign-off has not run on the final drop, and its hand-off views have not been
written.
