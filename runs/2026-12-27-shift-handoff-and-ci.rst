Shift-mode hand-off timing and CI of both revisions
===================================================

The hand-off's timing step read the shift constraints with ``scan_en`` held at
1 by case analysis. OpenSTA passes no clock edge through an ICG whose SE is
held at 1, so in ``timing_shift_SS.rpt`` and ``timing_shift_FF.rpt`` of both
revisions every register behind one of the block's clock gates or their copies
had no timed check, and the chain paths between such registers were missing.
The worst figures of those reports (base -0.8 ps at FF, final drop +1.9 ps)
covered the port paths and the ungated registers only. The shift SDC that the
step writes back, delivered as ``capim_td.shift.sdc``, had the same hole. The
CI constraint check and the scan_hold stage already left ``scan_en`` free.

Fix
---

The timing step now does what the CI constraint check did, through one proc
in ``flow/common.tcl`` (``open_shift_gates``): it removes the case analysis on
``scan_en`` and holds the SE pin of every scan flop at 1 instead, so the gates'
enables are free and the chains are still selected. The written-back shift SDC
therefore carries ``set_case_analysis 1`` on the SE pins. In both modes the
step then runs ``check_setup -verbose`` and stops, with no report, when it
prints anything, such as an unclocked register or an unconstrained endpoint.
The committed constraints are unchanged, so sign-off's shift mode needs no new
run.

The check is seen to fail on a bad input in three places:

- ``make shift-gate-test`` (``tests/cases/shift_gate.tcl``, in CI's
  ``ci-place``) builds one ``ICGx1_ASAP7_75t_L`` with its SE on ``scan_en`` in
  front of two ``SDFHx1_ASAP7_75t_L`` chained from QN to SI, at the FF LVT
  corner. With ``scan_en`` held the check prints::

      Warning: There are 3 unconstrained endpoints.
        q
        q2
        f2/SI

  and with the gates opened it is clean, and ``f2/SI`` has a hold slack of
  +22.31 ps.
- On the base's own database after global placement (ideal clocks,
  placement parasitics), the shift constraints with ``scan_en`` held give
  ``Warning: There are 20995 unconstrained endpoints.``, and with the gates
  opened ``check_setup -verbose`` prints nothing.
- On the rebuilt signed-off base (below), a copy of the timing step with
  only the ``open_shift_gates`` line taken out stops in shift mode at FF,
  writes no report and exits with status 1::

      Warning: There are 20995 unconstrained endpoints.
      Error: handoff.tcl, 145 shift mode at FF: check_setup is not clean

Rebuilt databases
-----------------

The databases of both revisions are build products, and the signed-off ones
were not on the machine any more, so both were rebuilt from the committed files
by ``make VARIANT=base gds`` and ``make VARIANT=final gds`` (8 threads a stage
and 14 for the router, as the flow's settings pin them). The tree moved from
6b86fc8 to cfd7a9c during the runs. No stage script changed, and the two procs
added to ``flow/common.tcl`` are called only by the hand-off's timing step and
the CI constraint check. No byte hash of the
signed-off databases had been kept. The rebuilds are taken as the signed-off
databases because every figure compared with the records of those runs came
out the same:

.. list-table::
   :header-rows: 1

   * - figure
     - base, signed off
     - base, rebuilt
     - final drop, signed off
     - final drop, rebuilt
   * - router violations after iterations 0 to 3
     - 47,375, 6,778, 5,219, 116
     - the same
     - 55,158, 8,896, 6,914, 180
     - the same
   * - router, last iterations
     - 11, then 0 after iteration 5
     - the same
     - 3, then 1, 0 after iteration 25
     - the same
   * - ECO rounds
     - 22 cells swapped, then none
     - the same
     - 115 for setup, then 8, then none
     - the same
   * - clock fix
     - 22,966 clock pins, none over 60 ps
     - the same
     - one pin moved, 77.11 to 18.74 ps; 78 rule-check violations in the box
     - the same
   * - hand-off, func mode, setup at SS and hold at FF
     - +14.4 ps, +1.6 ps
     - +14.4 ps, +1.6 ps
     - +8.7 ps, +1.4 ps
     - +8.7 ps, +1.4 ps
   * - ``signoff run --only size`` (PARTIAL), logic and synthesized cells
     - 109,012 and 124,032
     - 109,012 and 124,032
     - 122,641 and 139,172
     - 122,641 and 139,172
   * - ``signoff run --only frozen`` (PARTIAL)
     -
     -
     - 3 of 3
     - 3 of 3, against the rebuilt base

Neither rebuild had an antenna violation. The router took 5,987 s for the base
and 6,559 s for the final drop here, against 18,586 s and 24,487 s in the
earlier runs, with peaks of 47,186 MB and 47,264 MB. The SHA-256 sums of the
rebuilt databases, for the next rebuild:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``build/base/final/capim_td.odb``
     - ``cf65bc4baeb64e211eef8d9728e73ae884bca0515e0219858830a9e7a70ffa9b``
   * - ``build/base/final/capim_td.gds``
     - ``8f798ca4eb08302c4682717eeda87f68df8b678012ba1b3f4a693811da787aaa``
   * - ``build/final/final/capim_td.odb``
     - ``2acdc77ddf15b0e9b512e4df873cf4b69faa2a2ad4c68376d8a416ea6a809903``
   * - ``build/final/final/capim_td.gds``
     - ``577fb62f208406315274ce8c60735f606639ff8598cb44b80c678ec6b11dfd3f``

.. image:: final-rebuilt-routed.png

The picture shows the rebuilt final drop, signal wires and fill left out
(``CELLS_ONLY=1`` of ``flow/picture.tcl``).

Shift-mode reports again
------------------------

``make handoff`` and ``make VARIANT=final handoff`` then wrote every view of
each revision with the corrected step, all with exit 0 (timing reports about a
minute each, every ``check_setup`` clean; Liberty 64 to 85 s a corner; IR
238 and 242 s). The IR reports read 15.0 and 15.4 mV for the base and 16.1 and
16.2 mV for the final drop at the flow's default activity, as in the earlier
records (2.15% and 2.20%, 2.29% and 2.31% of 0.7 V), and ``make pins`` found
the committed pin table current. The worst chain path is the
worst of the paths into the 22,966 (base) and 23,507 (final drop) scan flop SI
pins that the reports now list.

.. list-table::
   :header-rows: 1

   * - report
     - base, release 1.0
     - base, now
     - final drop, release 1.0
     - final drop, now
   * - shift, setup at SS
     - +935.1 ps
     - +891.1 ps; chain paths +5,588.2 ps
     - +928.3 ps
     - +889.0 ps; chain paths +5,637.3 ps
   * - shift, hold at FF
     - -0.8 ps (TNS -1.5 ps), three port inputs
     - -0.8 ps (TNS -1.6 ps), four port inputs; chain paths +1.7 ps
       (``core_clk``) and +6.1 ps (``apb_clk``)
     - +1.9 ps
     - +1.4 ps; chain paths +2.2 ps and +7.5 ps
   * - sign-off, shift mode (unchanged)
     - 
     - setup +891.1 ps, hold +1.62 ps
     - 
     - hold +1.39 ps

Opening the gates brought gated registers into the reports, and with them
worse figures. The base's fourth port input is ``exp_data[100]`` into
``u_intake.exp_skid_data[100]`` (-0.2 ps), a register behind a clock gate that
was not timed before. The final drop's worst shift hold is now the path from
``u_alloc.send_read_data[38]`` to ``u_psend_west.beat_data[38]`` (+1.4 ps),
also behind a gate. The base's shift setup now equals sign-off's +891.1 ps.
The hold misses on the base's port inputs stay: the hand-off reads OpenROAD's
extraction and sign-off its own, and the eco stage repairs hold in the
functional mode only. The written-back shift SDC holds the 22,966 (base) and
23,507 (final drop) SE pins and no longer holds ``scan_en``.

CI of the final drop
--------------------

``make ci`` ran the base alone. Nothing in it made the final drop's sources or
ran ``-D variant=final``, so a change that stopped ``eco/final.patch`` or
``eco/final_tb.patch`` from applying, or that broke the final drop's
testbench, still passed. ``scripts/ci.sh`` now loops over both revisions. For
the final drop it makes ``build/final/src`` again (``make -B final-src``),
then runs the function checks (``signoff run --only
lock,design,bench,coverage,mutants -D variant=final``), the flow through
global placement with the same checks in ``build/ci-final``, and the early
check on that placed database.

The old ``final-src`` rule was probed on a failing patch first: it left the
copy's ``design.json`` naming the base's files, and a final-drop sign-off run
on that copy passed (design 14 of 14, bench 16 of 16) while checking the base.
A patch that does not apply now removes the copy. In a scratch worktree with
one hunk of ``eco/final.patch`` changed, ``VARIANTS=final bash scripts/ci.sh``
ended::

    === final-src
    FAIL final-src (0 s)
    Hunk #5 FAILED at 499.
    1 out of 7 hunks FAILED -- saving rejects to file rtl/capim_td.sv.rej
    eco/final.patch does not apply: build/final/src removed
    === final-function
    FAIL final-function (not run: final-src failed)
    === final-place
    FAIL final-place (not run: final-src failed)
    === final-early
    FAIL final-early (not run: final-src failed)
    0 passed, 4 failed

``.ci/run`` in a clean clone of commit b07fde9, with an empty ``HOME`` and at
``nice 19`` beside the base's detailed route, passed in 1,579 s:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - function (base)
     - 260 s
     - design 14 of 14, bench 16 of 16, coverage 3 of 3, mutants 2 of 2
   * - place (base)
     - 415 s
     - floorplan check and its bad case, shift-gate test, constraint checks
       in both modes
   * - early (base)
     - 95 s
     - placement 2 of 2, exceptions 3 of 3, constrained 19 of 19, sdc 23 of 23
   * - final-src
     - 0 s
     - pass
   * - final-function
     - 308 s
     - design 14 of 14, bench 16 of 16, coverage 3 of 3, mutants 2 of 2
   * - final-place
     - 415 s
     - as for the base
   * - final-early
     - 86 s
     - as for the base

A second run, in a clean clone of commit cfd7a9c beside the hand-off runs,
passed all seven steps in 1,161 s (function 173 s, place 304 s, early 80 s,
final-src 0 s, final-function 200 s, final-place 326 s, final-early 78 s).

The lock group reads "not applicable" in that clone, which has no locked copy
of the limits beside it to compare with. CI still leaves out everything that needs a routed database, the final drop's
``[frozen]`` items among them (``frozen.start`` is the routed base's database,
which CI does not build).

Not checked
-----------

No full ``signoff run`` was made on the rebuilt databases, so the sign-off
figures above are those of the earlier records. The hold misses of up to
-0.8 ps on four of the base's port inputs in the hand-off's shift-mode report
at FF stay, against sign-off's +1.62 ps. A broken final-drop testbench was not
probed in CI; the bench group of ``final-function`` is what would catch it.
