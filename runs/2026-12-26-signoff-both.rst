Both revisions: sign-off runs and the final drop's hand-off views
================================================================

The clean clone that holds both routed databases (records: base with long
wires bounded, detailed route, ECO and own checks; final drop, detailed route)
ran ``signoff run signoff/capim_td.toml -D variant=<revision> -j 6 --record``
for both revisions side by side (signoff 1.6d, ``patience = 9``), with ``make
VARIANT=final handoff`` beside them. No flow stage ran again: both databases
are those of the flow of 3fe444e.

Base
----

The run started at 11:05 at commit 5dcb212 (the clone was brought to 102c400
at 11:53, which moved the unread-input allow list into each revision's file
with the base's list unchanged) and ended after 18,142 s::

    SIGNOFF PASS capim_td-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The timing audit that had run out of its 60-minute time-out in the run before
(design review C12) finished inside the new one of three hours. The shift audit
ran from 12:31 to 14:11 (100 min) and the functional audit after it to 15:43
(92 min), and all four groups passed::

    PASS  exceptions   3 of 3 items passed, 16604 s
    PASS  constrained  19 of 19 items passed, 16605 s
    PASS  clocks       16 of 16 items passed, 16605 s
    PASS  sdc          23 of 23 items passed, 16610 s

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - lock, design, size, structure, bench, coverage, equiv, rtl, gatesim, mutants
     - all pass: 109,012 logic cells (limit 144,000) and 22,966 registers; rtl
       23,511 of 23,511 registers and 2,036 of 2,036 bank inputs proved;
       survivors 1, 2 and 14 as listed in the Capim-TD verification
   * - timing audit (sdc, exceptions, clocks, constrained)
     - 99,370 timed endpoints, 0 unconstrained; 18 exceptions with reasons,
       each matching a path, 252 excepted endpoints; port registers within
       24.3 ps (SS) and 18.7 ps (FF) of the mean arrival (limit 53.3 ps), clock
       slew 34.1 ps at TT (limit 60)
   * - slack
     - 36 of 36: setup +14.42 ps at SS (``u_ring.group_valid[0]`` to a clock-gate
       copy's enable), hold +1.62 ps at FF (``u_ring.head[1]`` to a ring bank's
       read address), the same worst hold in shift mode
   * - electrical
     - 13 of 13: worst slew 303 ps at SS (limit 320), worst capacitance
       19.96 fF at FF (limit 23.04)
   * - drc, lvs, routing
     - 3 of 3 (the deck ran on 112 of the die's 560 windows, and 83,105
       markers in the 19 rules that stock blocks break too are not judged);
       7 of 7; 5 of 5 (0 opens of 142,749 nets, 0 shorts, 0 violations)
   * - ir
     - 1.72% on VDD (12.0 mV at ``u_score.g_bank[6]``), 1.68% on VSS
   * - power, goals
     - 159.3 mW over the workload at TT (110.8 mW of it the banks' fixed
       figures); 930.67 batches per lane per kcycle, first batch in 12 cycles,
       die 52,786 um2

``--record`` wrote 17 figures to runs/signoff.csv, the audit's four among them
(``timed_endpoints``, ``exceptions``, ``excepted_endpoints``, ``max_delays_ns``).
The own checks of this database passed in the earlier record (utilization
53.5%, Vt mix, clock skew, scan flush, xcheck and logic sources). The base is
signed off.

Not checked here: drc judges a sample of windows, as the tool's note says, and
``make signoff`` has not rebuilt the base from a clean checkout in one go.
