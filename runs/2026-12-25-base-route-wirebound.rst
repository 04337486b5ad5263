Base with long wires bounded: detailed route, ECO and own checks
================================================================

The base's global route of the flow of commit 3fe444e (record: long wires
bounded at global route) was routed, repaired on its extraction, filled and
streamed to GDS by ``make gds`` in the same clean clone, checked out at commit
be8d789, whose flow files are those of 3fe444e. Its stages up to global route
were kept by their content stamps. The router ran alone on the machine, apart
from two single-core proof runs under ``nice``.

Detailed route
--------------

The route ended clean in six iterations, with no antenna violation, but took
5 h 6 min (18,586 s for the stage) against 2 h 32 min for the flow of
79c1582. Every iteration up to the fourth took about twice as long as before,
at nearly the same violation counts. The router was CPU-bound the whole time
(1,342% of 14 threads in ``top``), and swap reached about 11 GB with low paging
(``vmstat`` read 500 to 3,400 pages in per second), so memory does not explain
the slowdown.

.. list-table::
   :header-rows: 1

   * - iteration
     - this route
     - violations after it
     - flow of 79c1582
   * - 0
     - 64 min (CPU 14 h 14 min)
     - 47,375
     - 35 min, 47,928
   * - 1
     - 123 min (CPU 26 h 56 min)
     - 6,778
     - 55 min, 6,974
   * - 2
     - 74 min
     - 5,219
     - 37 min, 5,063
   * - 3
     - 39 min
     - 116
     - 17 min, 158
   * - 4 and 5
     - 5.5 min
     - 11, then 0
     - 6 min in all, 0 after iteration 17
   * - peak memory
     - 47,778 MB
     - 
     - 47,760 MB

The router's own lines::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 66:46:12, elapsed time = 05:05:40, memory = 42293.12 (MB), peak = 47777.97 (MB)
    [INFO ANT-0002] Found 0 net violations.

Memory rose from 6.0 GB at the start of routing to 18.7 GB at 10% of the first
iteration and 30.3 GB at 20%, in steps, before any violation was found. That
fits all workers of a batch being built at once (about 3,300 workers of seven
gcells, four batches), but we have not checked it in the router's code, and
``detailed_route`` has no option for the batch size. Why the iterations take
twice as long on the new flow is not known either. The new flow has 2,849 more
buffers (about 2% of the cells), which alone would not double the work.
Design review C6 stays open.

ECO and extraction
------------------

Extraction ran in its own session (``routed.spef``), and the eco stage read it
at both corners. OpenROAD's own report of the extracted route found no pin
over its slew, capacitance or fanout limit (``electrical_0.rpt`` is empty),
where the flow of 79c1582 had 14 slew pins at this point. Round 0 swapped 22
cells for hold (10 scan flops and 6 inverters, NAND and delay cells to RVT, 6
clock buffers to SLVT), and round 1 found nothing left.

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS (ps)
     - hold at FF (ps)
     - slew, capacitance and fanout pins
   * - global route, estimates
     - -7.9 (TNS -10.0)
     - +5.0
     - 0
   * - extraction of the route (ECO round 0)
     - +14.4 (TNS 0)
     - -3.9 (TNS -13.0)
     - 0
   * - after the ECO (round 1)
     - +14.4
     - +1.6
     - 0

Setup on extraction came out 22 ps better than on the global route's
estimates, which matches this kit's experience at this size (20 to 45 ps).
These are the flow's figures on its own extraction, not sign-off's.

Own checks
----------

Run on the final database and netlist of this route (``make VARIANT=base``),
each with its ``-test`` target, and every ``-test`` target passed, that is, its
check failed on the bad input:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make utilization``
     - PASS: 53.5%, 27,169 um2 of cells, taps and macros over 50,792 um2 (band 51.5 to 54.5%)
   * - ``make vt-mix``
     - PASS: 140,295 standard cells, SLVT 0.0% (limit 28%)
   * - ``make clock-skew``
     - PASS: port registers within 22.7 ps (SS) and 15.2 ps (FF) of the mean arrival, limit
       53.3 ps; core_clk skew 91.1 and 62.8 ps
   * - ``make scan-flush``
     - PASS: 16 chains, 22,966 flops, longest 1,527
   * - ``make xcheck``
     - PASS: 37 one-bit outputs free of X over 485 cycles after reset
   * - ``make logic-sources``
     - PASS: 256,786 and 257,475 data inputs keep their source

``make bumps`` and ``make pins`` found the committed bump and pin tables current.

Layout picture of the routed base, signal wires and fill left out:
``runs/base-newflow-routed.png``.

Unchecked
---------

The sign-off run of this database has not been made. A full ``signoff run``
takes about three hours here, so whether sign-off's own extraction agrees that
the slew miss of design review C10 is gone is still open, as are DRC, LVS, IR
and the rest of sign-off on this route.
