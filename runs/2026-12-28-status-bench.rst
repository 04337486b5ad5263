STATUS checks in the bench
==========================

A ``ctd_ctrl`` whose ``STATUS`` update takes ``!(write_status)`` as its
condition, where the design has ``write_status``, passed every CI step of
commit ceffba6. With that change a ``STATUS`` write clears nothing, and in every
cycle without one the bits set in the last APB access's write data are
cleared. The bench read ``STATUS`` only after ``STATUS`` writes, each read
carries write data of zero, and so every read gave the design's value.

The bench's ``bad_completions`` run now ends with two more ``STATUS`` checks
(Capim-TD interface, APB registers: ``STATUS`` is sticky and cleared by writing
one):

- with ``COMPLETION_ERROR`` set, a write of ``FFFF`` to ``CLUSTER_ENABLE`` (its
  value already) and a read of ``STATUS``, which must still read 1;
- a clearing write of ``STATUS``, then a completion for a slot not yet issued
  with no APB access in between, then a read, which must read 1; the run
  fails if the completion was not injected.

The final drop's bench patch was made again for the moved end of the run; its
own cases still follow there. No RTL changed.

Runs
----

``signoff run --only design,bench`` at commit b3b8f2e's bench, on the design and
on a scratch copy with the one-line change at ``ctd_ctrl`` (line 254 in the
base, 278 in the final drop's patched copy):

.. list-table::
   :header-rows: 1

   * - revision
     - design
     - with the change
   * - base
     - bench 16 of 16
     - bench 15 of 16: ``bad_completions`` fails on three reads: after the
       ``CLUSTER_ENABLE`` write, after the write of zero, and after the
       completion error that follows a clear (each reads 0, 1 expected)
   * - final drop
     - bench 16 of 16
     - bench 15 of 16, the same three reads

Report excerpt of the base with the change::

    FAIL  bench        15 of 16 items passed, 55 s
            fail run/test=bad_completions: BENCH FAIL t=12644000 cycle 11850: APB: STATUS after writing FFFF to CLUSTER_ENABLE reads 00000000, expected 00000001
    BENCH FAIL t=13134000 cycle 12309: APB: STATUS after a completion error that follows a clear reads 00000000, expected 00000001

CI (``.ci/run`` in a clean clone of b3b8f2e, empty HOME): 7 passed, 0 failed,
2,077 s (function 228 s, place 543 s, early 167 s, final-src 0 s,
final-function 288 s, final-place 708 s, final-early 143 s).

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final drop
   * - bench
     - 16 of 16, 10.0 s of simulation
     - 16 of 16, 28.1 s of simulation
   * - coverage, lines and branches
     - 99.86% and 99.80%
     - 99.87% and 99.81%
   * - mutants, all modules and control logic
     - 90.0% (27 of 30) and 100%
     - 93.3% (28 of 30) and 100%
   * - survivors
     - 1, 2 and 14 (Capim-TD verification, Mutants)
     - 2 and 14, the same mutations as the base's 1 and 14

Not run
-------

Gate-level simulation (sign-off's gatesim group) of the changed bench on the
synthesized and routed netlists was not run: the routed databases are not on
this machine, and rebuilding them takes about 6.5 hours per revision. Both
sign-off runs of release 1.0 used the bench as it was before this change.
