Second pass of the base
=======================

The base was built again from the frozen RTL (commit 5d7e691) on the outline of
the specification, core 186.138 by 260.55 um, with the flow of commit d99a303.
The changes came
from the first full pass and its sign-off run: scan chains stitched again after
the tree by leaf clock net, clock-gate groups limited to 80 um, memories mapped
word by word in synthesis, the bank grid's own M5 straps and M8 at 10 um, a
25 ps setup margin at global route, per-layer global-route adjustments and a
repair stage on extracted parasitics after detailed routing. Stages up to global
routing ran on 8 threads, detailed routing on 12.

No picture of this pass is committed yet: detailed routing held 46 GB of the
machine's 47 for the whole of this record's time, and the picture was not drawn
while it ran.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - WNS (ps)
     - TNS (ps)
     - hold at FF (ps)
     - notes
   * - synthesis
     - 294 s
     -
     -
     -
     - 124,481 cells, memories word by word
   * - placement, setup repair
     - 57 s
     -
     -
     -
     - 50% utilization (OpenROAD's figure, macros out)
   * - clock-gate copies
     - 82 s
     -
     -
     -
     - 299 gates, 666 copies, at most 24 registers within 80 um
   * - tree and second stitch
     - 98 s
     -
     -
     -
     - 22,738 core_clk flops on 2,608 leaf nets, 68 apb_clk flops on 8
   * - banks joined, before repair
     - 489 s
     - -282.3
     -
     - -89.7
     - worst hold at an input port's register (``u_intake.exp_skid_data``)
   * - after repair on propagated clocks
     -
     - -0.8
     - -1.2
     - +4.5
     - 55% utilization
   * - shift-mode hold repair
     - 151 s
     -
     -
     - +5.0 (shift)
     - no endpoint needed repair
   * - global route, before repair
     - 1,502 s
     - -83.8
     - -4,886.1
     - -16.6
     - no overflow
   * - global route, after repair
     -
     - +17.5
     - 0.0
     - +4.5
     - one slew pin 1.2 ps over; 26,743 um2, 55% utilization

Global route usage by layer, before and after the per-layer adjustments (the
first from a trial of this pass with 0.25 on every layer, the same netlist up to
the clock tree)::

    layer   demand, 0.25 everywhere   demand, M2 0.5 M3 0.4 M4-M5 0.25 M6-M7 0.15
    M2        533,212                   398,978
    M3        954,019                   769,512
    M4        389,808                   459,655
    M5        444,709                   546,686
    M6        180,986                   254,688
    M7         74,571                   159,510

The database after global routing holds 147,243 instances: 8,712 taps, 965
clock gates and copies, and 3,645 hold delay cells against 8,724 in the first
pass. Of the delay cells, 805 are on scan inputs, 1,680 at flop data inputs
(mostly the input ports' registers, whose budgets start at the clock port) and
49 at bank inputs; the rest feed logic. The first pass had 6,338 on scan paths.

Detailed routing
----------------

Detailed routing started at 06:20 with at most 64 repair iterations. Its
violation counts, from the router's log::

    iteration   violations   elapsed
    0           48,329       38.6 min
    1            7,762       57.3 min
    2            5,598       34.1 min

The first pass had 67,995 and 13,433 after its first two iterations. Most of
what is left is end-of-line keep-out on M2 (2,208) and metal spacing on M3
(810). The router holds up to 47.7 GB, so part of it runs from swap on this
machine. When this record was written the route had not ended, so the repair
stage, fill, GDS and the sign-off run of this pass have no figures here.
