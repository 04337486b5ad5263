Final drop: clock fix with the router's rule check, and sign-off
================================================================

The final drop's sign-off run after the first clock fix (record: final drop,
clock fix and sign-off) failed routing on one corner-spacing violation on M3,
between ``clknet_leaf_134_clk_regs``, which the clock_fix stage had routed
again, and ``net4293``, at (4.419, 204.180) um (design review C14). This record
covers the change to the stage, its run on both revisions and the final drop's
sign-off run after it. Everything ran in the clean clone that holds both
routed databases (flow of 3fe444e up to the eco stage; clock_fix of 8b4e5be).

Probes
------

Each probe read the stage's output of the first form (the database that
sign-off had failed) and ran the router's rule check (``drt::check_drc``) over
the changed nets' wiring and a margin, in a session that only read the
database and the rule check's inputs:

.. list-table::
   :header-rows: 1

   * - what was read
     - violations in the box
     - on a changed net
   * - the stage's database
     - 81 (box 2 um wider), 79 (box of the stage's check, 1 um margin)
     - 1: the corner spacing that sign-off found
   * - a DEF of it in which every other routed net is special, as in the
       stage's scratch copy
     - 0
     - 0
   * - a DEF of it in which every other routed net is regular with FIXED
       wiring
     - 81
     - 1, the same
   * - the eco database, before the stage, same box as the stage's check
     - 78
     - none (the changed nets are not yet changed); the 78 are the same, by
       type and nets, as the 78 that are left after the fix

Against special wiring the router keeps clear of shapes but checks few of its
rules: with every other net special, it reported nothing at all. That is why
the scratch route of the first form reported 0 violations. The other 78
violations in the box lie on nets that no stage after the eco touched, and
sign-off's routing check, which sets the design up in its own way, did not
judge them on either revision.

Two probes did not go into the stage:

- A scratch copy with all 157,125 other routed nets regular and FIXED ran the
  router's first iteration over the whole die with 10 GB for minutes, and was
  stopped.
- A copy with the 6,392 routed nets that reach into the box around the changed
  nets' pins (3 um margin) regular and FIXED, and the rest special: each
  iteration swept the whole die in about 11 minutes at 17 to 20 GB, with 15 to
  18 violations after the first. It was stopped in the second iteration.

The rule check run in the same session after the check step's extraction gave
55,231 violations over the same box, most of them shorts of the branch net
with its neighbours; read in a session of its own, the same database gives 79.
The cause was not traced. The stage runs the check in a session of its own.

The stage
---------

``make VARIANT=final clock_fix`` at 8b4e5be (flow/clock_fix.tcl,
flow/clock_fix_def.py, flow/flow.mk). After the move, each round builds the
scratch copy, in which the other routed nets are special except the
neighbours (neighbours.txt), which stay regular with FIXED wiring. It routes
the two changed nets, splices their wiring into the eco database, and runs the
router's rule check on the result (step rules, route_check.rpt). A violation
there that names a changed net adds the other nets it names to the neighbours
for the next round, three rounds at most. The stage fails if one is left after
the third round, or if the scratch route's report names a changed net. The
stage then times the clock pins at TT as before.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - find
     - 23,507 register clock pins, 1 over 60 ps (77.11 ps); it moves to
       ``clknet_leaf_134_clk_regs``, 5.319 um away
   * - round 1
     - no neighbours; scratch route 2 violations after iteration 0, 0 after
       iteration 1, 66 s of detailed routing, peak 6.5 GB. Its wiring is the
       same as the first form's. Rule check: 79 violations, 1 on a changed net
       (the corner spacing with ``net4293``), so ``net4293`` becomes a
       neighbour
   * - round 2
     - ``net4293`` regular with FIXED wiring; scratch route 2 violations after
       iteration 0, 0 after iteration 1, 76 s, peak 6.4 GB. Rule check: 78
       violations, none on a changed net
   * - check
     - 0 of 23,507 register clock pins over 60 ps; the moved pin at 18.74 ps
   * - whole stage
     - 1,149 s, exit 0; final stage 116 s; GDS written

The second round's wiring differs from the first in one patch of the leaf net:
the rectangle ``RECT -9 -22 9 -17`` became ``RECT -9 -26 9 -17`` (dbu). The
rest of the 805 encoder operations are the same.

The check is seen to fail on a bad input. Given the first form's database, the
rules step wrote route_check.rpt with 79 violations, and
``clock_fix_def.py markers`` printed the corner spacing with ``net4293``, added
``net4293`` to the neighbours file and exited with status 3. Given the
report of the first probe above (81 violations) it also exited with status 3,
and given the report of the special copy (0 violations) with 0. A missing
report and a report with a line that it does not know both end it with
status 1, which fails the stage as well.

On the base, ``make VARIANT=base clock_fix`` found no pin over the limit
(22,966 pins) and wrote the same database, byte for byte (602 s). A later
``make VARIANT=base gds`` ran the stage again (650 s): the copy of an unchanged
database kept the input's date, so make found the stage out of date on every
run. The flow now touches the output (b83e3c3); the base's final database and
GDS stayed byte for byte the same.

.. image:: final-clock-fix-rules.png

The picture shows the die from x = 1 to 9 um and y = 200 to 208 um after the
fix, with the cells and the wiring of ``clknet_leaf_134_clk_regs`` and
``net4293`` only; the violation had been at (4.419, 204.180) um. It was made
with ``ODB=build/final/final/capim_td.odb CELLS_ONLY=1
NETS="clknet_leaf_134_clk_regs net4293" AREA="1 200 9 208"
QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl`` (with
IMAGE set) and enlarged with ``convert -filter point -resize 480x -colors 64``.

Sign-off run
------------

signoff/pending was emptied (9b8c03d) and ``signoff run signoff/capim_td.toml
-D variant=final --out build/signoff/final -j 12 --record`` started at 01:41
on the new database, with ``make VARIANT=final handoff`` and the own checks
beside it.

Beside it, ``signoff run signoff/capim_td.toml -D variant=final --out
build/signoff/final_routing --only routing -j 3`` checked the routing alone on
the same database, to learn early whether the violation was gone. It ended
SIGNOFF PARTIAL (only one group run) with::

    PASS  routing      5 of 5 items passed, 2744 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The strip of the first width at the die's left edge, where the violation had
been, reports no violation on ``clknet_leaf_134_clk_regs`` or ``net4293``.
This partial run is not a sign-off; the full run's routing group is.

Hand-off views and own checks
-----------------------------

``make VARIANT=final handoff`` wrote every view again from the new database,
each step in a session of its own with exit 0 (LEF 34 s, SPEF 189 s, Liberty
at SS, TT and FF 283, 212 and 281 s, the four timing reports 224 to 278 s, IR
808 s). The flow-extracted figures are those of the first fix: functional mode
+8.7 ps setup at SS and +1.4 ps hold at FF, shift mode +928.3 ps and +1.9 ps,
and the IR reports 2.29% on VDD and 2.31% on VSS at the flow's default
activity, over 2% as before.

Every own check and every ``-test`` target passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-flush``
     - 16 chains, longest 1,563, every one as traced
   * - ``make xcheck``
     - 37 one-bit outputs free of X over 485 cycles after reset, ID read
       43540002
   * - ``make vt-mix``
     - 155,334 standard cells, SLVT 0.08% (limit 28%)
   * - ``make utilization``
     - 56.9%, band 54.5 to 57.5%
   * - ``make clock-skew``
     - port registers within 24.9 ps (SS) and 21.0 ps (FF) of the mean,
       limit 53.3 ps
   * - ``make logic-sources``
     - 292,579 and 293,261 data inputs keep their source

Result of the sign-off run
--------------------------

The run ended after 20,530 s::

    PASS  clocks       16 of 16 items passed, 18412 s
    PASS  ir           2 of 2 items passed, 19162 s
    PASS  routing      5 of 5 items passed, 20530 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    SIGNOFF PASS capim_td-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - group
     - this run
     - run before (first clock fix)
   * - routing
     - 5 of 5, 0 router violations, 1,603,452 um of wire
     - 4 of 5, 1 corner spacing on M3
   * - clocks
     - 16 of 16, worst clock slew 30.96 ps at TT, port registers within
       29.5 ps
     - the same
   * - slack
     - 36 of 36, setup +8.68 ps at SS, hold +1.39 ps at FF
     - the same
   * - timing audit
     - 101,520 endpoints, 18 exceptions, 256 excepted endpoints
       (functional and shift audits about 100 min each)
     - the same figures
   * - ir, power, goals
     - 1.74% VDD, 1.68% VSS; 160.4 mW; 924.67 batches per lane per kcycle,
       first batch in 12 cycles
     - the same
   * - the other groups
     - pass (frozen 3 of 3, drc 3 of 3, lvs 7 of 7, rtl 24,045 of 24,052 with
       7 on random runs, coverage 99.87% and 99.81%, mutants 93.3% and 100%)
     - pass

``--record`` wrote the same 17 figures to runs/signoff.csv as the run before.
The run took about 28 minutes longer than the one before, with the partial
routing run, the hand-off views and the own checks beside it. The final drop is
signed off.

Not checked here: ``make signoff`` in one go, and ``signoff run --release``.
