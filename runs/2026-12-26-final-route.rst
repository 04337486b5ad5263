Final drop: detailed route
==========================

The final drop's global route (record: long wires bounded at global route; 57%
utilization, setup +3.6 ps and hold +5.0 ps on estimates, no overflow) was
routed by ``make VARIANT=final gds`` in the clean clone that holds the routed
base, checked out at commit 730279f, whose flow files are those of 3fe444e. Its
stages up to global route were kept by their content stamps; the make began at
the detailed route. The router ran alone on the machine, on 14 threads, as the
flow pins it.

Detailed route
--------------

At the time of this record the route was in its third iteration (started 03:16,
record written at 08:20 the same day). Each iteration ran slower than the
base's, with more violations to repair:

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
     - 149 min (CPU 32 h 18 min in all)
     - 8,896
     - 123 min, 6,778
   * - 2
     - 61.5 min to 60% of the design (base 42.75 min)
     - 
     - 74 min, 5,219

The router's own lines after the first two iterations::

    [INFO DRT-0199]   Number of violations = 55158.
    [INFO DRT-0267] cpu time = 19:55:56, elapsed time = 01:31:34, memory = 46998.46 (MB), peak = 47740.13 (MB)
    [INFO DRT-0199]   Number of violations = 8896.
    [INFO DRT-0267] cpu time = 32:17:40, elapsed time = 02:29:39, memory = 44740.57 (MB), peak = 47740.13 (MB)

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
