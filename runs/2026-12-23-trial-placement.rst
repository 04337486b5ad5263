Trial placement of the full-size base
=====================================

The full design (three lanes, 16 macros) was synthesized and placed on the
designed floorplan with ``make place``: Yosys synthesis to LVT, floorplan with
macros and pins placed by script, grid, taps, scan swap and stitching, global
placement, electrical repair, detailed placement, setup repair and a timing
report at SS with scan flops, clock gates, 5% derates (10% on the macros) and
32 ps of uncertainty, with placement parasitics and ideal clocks. All runs used
8 threads.

.. image:: trial-placement.png
   :width: 400

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - WNS (ps)
     - TNS (ps)
     - hold at FF (ps)
     - violating endpoints
   * - 1, no setup repair
     - integration build, four lanes, before 0c27ee0
     - -469.4
     - -353,064
     - -13.8
     - 2,678
   * - 2, no setup repair
     - three lanes, mid-way through the timing changes
     - -356.7
     - -102,642
     - -11.0
     -
   * - 3, no setup repair
     - 35f83a0
     - -225.2
     - -6,520
     - -11.3
     - 169
   * - 3, with setup repair
     - 35f83a0
     - -2.5
     - -6.9
     - -10.8
     -
   * - 4, the same inputs rebuilt from synthesis
     - 35f83a0
     - -1.6
     - -6.8
     - -11.5
     -

Run 4 rebuilt run 3's inputs from synthesis. It is the database in the pictures,
and its report lines are::

    setup at SS
    wns max -1.6
    tns max -6.8
    worst slack max -1.6
    hold at FF
    worst slack min -11.5
    Design area 24111 um^2 56% utilization.

Runs 3 and 4 differ by under a picosecond of WNS from the same files at the same
thread count, so the flow is not exactly repeatable yet; the cause was not looked
for. The cluster-choice stage (``u_place`` eligibility to the lane registers) has
214.2 ps of slack in run 4 (233.7 in run 3), above the 150 ps kept for the final
drop.

Diagnosis
---------

Run 1 placed the first integrated RTL. Its 2,678 violating endpoints fell into a
few unit pairs, each an RTL path and not a placement fault:

.. list-table::
   :header-rows: 1

   * - start, end
     - worst (ps)
     - endpoints
     - cause
     - change
   * - ``u_alloc``, ``u_alloc``
     - -469
     - 551
     - marking logic fed the payload buffer read select of both edge senders
     - sender lanes registered on entry; read address from registers
   * - ``u_alloc``, ``u_pstore``
     - -429
     - 191
     - the store read request came through the window's take logic
     - request built from registered FIFO head flags
   * - ``u_place``, ``u_psend_east``
     - -293
     - 411
     - lane choice straight into the senders' queue logic
     - lane registers at the senders
   * - ``u_intake``, ``u_intake``
     - -287
     - 271
     - next free payload slot searched in the 256-bit map in the decode cycle
     - a two-entry pool of free slots refilled a cycle ahead
   * - ``u_intake``, ``u_ring``
     - -251
     - 647
     - 512-way present lookup and a subtracting window test at decision time
     - present bits of the header's block registered a cycle ahead; split compare
   * - ``u_retire``, ``u_retire``
     - -171
     - 71
     - row select of the retirement loop through a 16-gate fan-out
     - direct all-done row advance, row selects kept four times

Run 3 left 169 endpoints before setup repair: the ring's present-bit block select
(-225, 18 endpoints, driven by the late ``header_load``), the completion pop from
the centre arbiters back to the edge FIFOs (-100) and the completions into the
scoreboard (-76). Setup repair then closed all but 6.9 ps of TNS. A change to the
ring's block select that takes ``header_load`` off the path was written and passes
the bench, but it came after run 3 and was not placed, so it is not in this
revision.

Global routing of run 4 (``make congestion``) has no overflow on any layer. M3 is
the fullest at 59.7% of its capacity, and M7 carries 10%. With global-route
parasitics the setup WNS reads -177.4 ps (TNS -23.2 ns), against -1.6 ps with
placement parasitics, so the margin at placement is thin and the clock-tree stage
must start with setup repair on global-route parasitics. The congestion map below
counts route guides per 2 um tile over all signal layers (white is the busiest,
803 guides). The banks are dark because M1 to M4 are blocked over them; the edge
strips and the centre are evenly loaded, and no hot spot sits at a channel mouth.

.. image:: trial-congestion.png
   :width: 300

The global router's per-layer usage::

    M2              948235        438920           46.29%             0 /  0 /  0
    M3             1357960        810356           59.67%             0 /  0 /  0
    M4             1042288        347135           33.31%             0 /  0 /  0
    M5             1067268        392451           36.77%             0 /  0 /  0
    M6              732254        173962           23.76%             0 /  0 /  0
    M7              738437         73829           10.00%             0 /  0 /  0
    Total          5886442       2236653           38.00%             0 /  0 /  0


Not checked yet: the clock tree, hold repair, routing, extraction and any sign-off
timing. The placement parasitics and ideal clocks make these figures estimates.
