Base with long wires bounded: sign-off run, hand-off views and router probe
==========================================================================

The routed base of the flow of commit 3fe444e (record: base with long wires
bounded, detailed route, ECO and own checks), built in the clean clone checked
out at be8d789 and brought to 09ee092 (commits after be8d789 change only
documents, records and proof files, none of them a flow input), went through a
full ``signoff run signoff/capim_td.toml -D variant=base -j 12 --record``
(signoff 1.6d, started 21:13, 13,058 s), ``make VARIANT=base handoff`` beside it,
and a probe of the router's speed on two global routes.

Sign-off run
------------

The run compared the lock (2 of 2 items) and ended::

    SIGNOFF FAIL capim_td-base (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

The four failed groups are the timing audit, which did not finish in either
mode::

    ERROR sdc          0 of 1 items passed, 11937 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see build/signoff/base/timing/func/SS/audit.log

The functional audit ran from 22:29 to 23:28 and the shift audit from 23:31 to
00:33, one after the other, each stopped at its time-out; both were still
writing their tables. Every other group passed:

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - lock, design, bench, size, structure, coverage, equiv, mutants, placement, crossings, rtl
     - all pass (rtl 6 of 6 items, equiv 6 of 6, mutants 2 of 2 with survivors 1, 2 and 14 as listed in the Capim-TD verification)
   * - grid, gatesim, lvs, drc
     - 7 of 7, 24 of 24, 7 of 7, 3 of 3 (83,105 markers in the 19 rules that stock blocks break too, not judged)
   * - power
     - 4 of 4: 159.3 mW over the workload, 110.8 mW of it the banks' fixed figures
   * - parasitics, corners
     - 3 of 3, 11 of 11
   * - electrical
     - 13 of 13: no pin over a limit; worst slew 303 ps at SS (limit 320) on
       ``g_port[2].u_port.queue[3][68]$_DFFE_PP_/SE``, worst capacitance 19.74 fF
       (limit 23.04)
   * - slack
     - 36 of 36: setup +14.42 ps at SS (``u_ring.group_valid[0]`` to a clock-gate
       enable), hold +1.62 ps at FF (``u_ring.head[1]`` to a ring bank's read
       address), the same worst paths in shift mode
   * - ir
     - 2 of 2: 1.72% on VDD (12.0 mV at ``u_score.g_bank[6]``), 1.68% on VSS
   * - macros, routing, goals
     - 15 of 15; 5 of 5 (0 opens of 142,749 nets, 0 shorts, 0 violations); 4 of 4
       (930.67 batches per lane per kcycle, first batch in 12 cycles, die 52,786 um2)

The electrical pass closes design review C10 on sign-off's own extraction: the
one slew pin of the rebuild (343.6 ps) is gone, and the worst pin is now 17 ps
under the limit. Setup and hold agree with the flow's extraction to the
picosecond (+14.4 and +1.6 ps).

``--record`` wrote 13 figures to runs/signoff.csv. The audit's figures
(``timed_endpoints``, ``exceptions``, ``excepted_endpoints``, ``max_delays_ns``)
are missing from it, since the audit did not finish.

The time-out
------------

The audit of the rebuild (flow of 79c1582) finished inside the same 60 minutes in
an earlier run. The audit lists every endpoint's path (``find_timing_paths``
with a group count of ten million) and each exception's cover, in one thread,
on 140,295 cells against the rebuild's 138,580. The remedy that sign-off documents for a large design is
``patience``, which multiplies every tool's time-out. The four groups were
started again on their own with ``patience = 6`` (``--only
sdc,exceptions,clocks,constrained``, out folder ``build/signoff/base-audit``,
with a CI run beside it for the first 20 minutes of its audit). That run
exports, extracts and times each corner first (about 45 minutes), then audits
the functional mode: after 63 minutes its table held
the port checks of 2,035 of the 2,827 ports, at about 27 ports a minute, so the
functional audit needs an estimated 95 minutes before its exception covers, and
the shift audit follows it. The run was stopped there, unfinished, with the
working day. The configuration now sets ``patience = 9`` (three hours a tool),
and a full run is planned at about five hours.

Hand-off views
--------------

``make VARIANT=base handoff`` wrote every view from this database, each step an
OpenROAD session of its own, all with exit 0: LEF 45 s, SPEF 166 s, Liberty at
SS, TT and FF 237, 253 and 229 s, timing reports 122 to 179 s each, IR 629 s;
``make pins`` found the committed pin table current.

.. list-table::
   :header-rows: 1

   * - report
     - flow's own figure
     - sign-off's figure
   * - func, SS, setup
     - +14.4 ps
     - +14.42 ps
   * - func, FF, hold
     - +1.6 ps
     - +1.62 ps
   * - shift, SS, setup
     - +935.1 ps
     - +891.1 ps
   * - shift, FF, hold
     - -0.8 ps (TNS -1.5 ps) on three port inputs: ``cmp14_data[10]``,
       ``cmp14_data[11]`` and ``cmp15_valid``
     - +1.62 ps, none below zero
   * - IR, VDD and VSS
     - 2.15% and 2.20% at the flow's default activity
     - 1.72% and 1.68% at the workload's power

The shift-mode hold of the hand-off report disagrees with sign-off by up to
2.4 ps on port inputs, as it did on the rebuild (-0.4 against +1.2 ps): the
hand-off reads OpenROAD's own extraction, sign-off its own. The eco stage repairs
hold in the functional mode only. This stays a listed weakness of the hand-off
views (Capim-TD integration, Views).

Router probe (design review C6)
-------------------------------

The route of this flow took twice as long as the rebuild's route of the flow of
79c1582. To tell the flow from the machine, the global-route stage of 79c1582
(its ``route_global.tcl``, no wire bound) was run again on this clone's
``scan_hold`` database into a scratch folder (26,904 um2, 1,754,073 um of
global-route wire against 1,763,436 um with the bound, no overflow in either), and
the detailed-route stage was started on each global route and stopped early in
its first iteration, 14 threads, with only the sign-off run's one-thread audit
beside it:

.. list-table::
   :header-rows: 1

   * - global route
     - 10% of iteration 0
     - 20%
     - memory at 20%
   * - flow of 79c1582 (no bound), this probe
     - 2 min 39 s
     - 5 min 01 s
     - 30.2 GB
   * - flow of 3fe444e (bound), this probe
     - 3 min 00 s
     - not reached (stopped)
     - 
   * - flow of 3fe444e, the full route
     - 2 min 38 s
     - 5 min 04 s
     - 30.3 GB

Both global routes route at the same rate today, so the wire bound does not
explain the doubling; the rebuild's route reached 50% of its first iteration in
8 min 55 s on an earlier day, where the full route of this flow took 18 min 56 s.
A small program that walks a 64 MB table at random ran 1.84 s as one copy and
3.34 s as 14 copies side by side (an arithmetic loop: 3.22 and 3.72 s), so work
that waits on memory scales poorly across this machine's cores. Which of the
machine's conditions changed between the two days was not found. Design review
C6 stays open with these figures, and the route is planned at five hours.

Unchecked
---------

The audit groups of this database: no run of them has finished;
``make signoff`` from a clean clone in one go (the flow to GDS, 5 h of it the
router, and sign-off, about 4 h, are more than one working day of this machine).
