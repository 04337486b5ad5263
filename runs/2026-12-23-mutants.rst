Mutant runs
===========

``signoff run --only mutants`` draws 30 mutants over all modules and 20 more in
control logic, and the bench must catch 26 and 14 of them.

.. list-table::
   :header-rows: 1

   * - RTL
     - all modules
     - control logic
     - verdict
   * - 0c27ee0
     - 24 of 30 (2 more proved equivalent)
     - passed
     - FAIL
   * - cfb06c7 (bench with new checks)
     - 26 of 30
     - 15 of 20
     - PASS
   * - 35f83a0
     - 26 of 30
     - passed
     - PASS

The first run's survivors led to three new bench checks, each made from a rule now
in the interface: ``apb_prdata`` holds the last access's value between accesses
(caught a held read-data bit and a write's read-data constant), round-robin order
at light load, and a rate floor for each group size in ``group_sizes``. Their
catches in the second run are where these checks were seen to fail.

Survivors at 35f83a0, each still owed a better test:

- ``ctd_psend``: a lane's valid stuck at 1 in the coming-payload count.
- ``ctd_place``: one term of the round-robin prefix (``ahead[120]``) stuck at 1.
- ``ctd_rf128x64``: a write clock inverted at one ring bank. The zero-delay
  simulation writes the same data half a cycle later, so no run sees it.
- ``ctd_alloc``: one bit of the payload buffer's bypass reservation inverted, and
  one entry's release stuck at 0 (an entry that is never freed only costs space).
- ``ctd_score``: the issued check stuck at 1 for one bank, so a stray completion
  for an unissued slot of that bank would be taken.

The last one points at a gap in ``bad_completions``: its stray completions should
cover every bank.
