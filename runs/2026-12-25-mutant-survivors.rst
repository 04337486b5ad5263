Mutant survivors of the base and the final drop
===============================================

The mutant draws left five survivors on the base and four on the final drop
(the base's ``ctd_place`` survivor is gone with the final drop's new choice
logic). Each was rebuilt by hand as a copy of the RTL with the one change, and
every bench run was repeated on it with the bench check's Verilator options and
the RTL assertions off, as the mutant runs have them. All twelve runs passed on
every copy, and on four of the five their output matched the design's line for
line. The fifth (payload buffer entry 6 never freed) only moved figures, such
as the ``workload`` rate from 2,792 to 2,777 per kcycle.

Cause and fix
-------------

Two survivors cannot be told from the design at the ports. The ``ctd_place``
term can only act when an eligible cluster below the pointer is in the wrapped
half of the order together with eligible clusters of lower numbers in the
first half, which the pointer mask rules out. The inverted write clock of ring
bank 3 stores the same data half a cycle early, which a read sees only if it
reads the row being written, and the ring never does that. Both are now proved
(``tb/place_order.sby``, ``tb/ring_rows.sby``, and a miter of ``ctd_place``
against the mutated copy), and the verification document explains them.

The lost payload buffer entry only costs throughput, and only where the
entries bind. A drain of 256 one-batch groups with 32-byte payloads from a
full ring was added to ``group_sizes``, held to an eighth above the limit of
the two edge senders (432 cycles). In the final drop the run first writes
``SPLIT_THRESHOLD`` to 2,047, because the limit is derived for round-robin
order, and at threshold 0 the mutant took only 423 cycles against the design's
415.

Two survivors stay. The stale lane in the west sender's coming count could
only hold back a dispatch with nine or ten deliveries counted, which no run
and no seed of a stress run reached (8 at most with a stale lane). The
inverted bit of the bypass reservation moves a group by one or two cycles when
six or seven payload entries are held with the allocator's window empty, which
a stress run reached in three of nine seeds. In both cases every output stays
correct, and the specification gives no timing for the state, so a check that
follows it cannot fail.

Runs on the hand-built mutants
------------------------------

The bench was built once for each copy, with ``--no-assert`` for the mutants
only, and run from the project's root::

    verilator [--no-assert] --timing --timescale 1ns/1ps ... --top-module capim_td_tb -o bench
    obj/bench +test=group_sizes +period_ns=1.0666

.. list-table::
   :header-rows: 1

   * - RTL
     - revision
     - ``group_sizes``
   * - as designed
     - base
     - ``backlog: 256 one-batch groups with 32-byte payloads left in 412 cycles, limit 432``, BENCH PASS
   * - entry 6 never freed
     - base
     - ``BENCH FAIL t=24025000 cycle 22516: backlog: 256 one-batch groups took 442 cycles from the first batch to the last, limit 432``
   * - as designed
     - final
     - ``backlog: 256 one-batch groups with 32-byte payloads left in 415 cycles, limit 432``, BENCH PASS
   * - entry 6 never freed
     - final
     - ``BENCH FAIL t=24089000 cycle 22576: backlog: 256 one-batch groups took 446 cycles from the first batch to the last, limit 432``

Proofs (``sby -f -d DIR FILE.sby``):

.. list-table::
   :header-rows: 1

   * - proof
     - result
     - control
   * - ``tb/place_order.sby``
     - PASS (abc pdr, 3 s)
     - second condition over every pair of positions: FAIL at step 4
   * - ``tb/ring_rows.sby``
     - PASS (k-induction, depth 3, 9 s)
     - no bank read and written in one cycle, rows not compared: FAIL at step 3
   * - miter of ``ctd_place`` and the mutated copy, every output in every cycle
     - PASS (abc pdr, 43 s)
     - the same change at ``seen[12]``: FAIL at step 3

Survivors before and after
--------------------------

Before, from ``signoff run signoff/capim_td.toml --only
lock,design,bench,mutants`` on the base (the final drop's draw, with
``-D variant=final`` and coverage, left the same rows under numbers 2, 14, 24
and 107)::

    1,all,survived,,"rtl/ctd_psend.sv:60: u_place.lane_valid[2] stuck at 1 in 'lane_valid[k] && lane_cluster[k*4 + 3] == EDGE', in the logic of u_psend_west.coming_payload"
    2,all,survived,,"rtl/ctd_place.sv:85: u_place.ahead[120] stuck at 1 in 'a[p - 1] && b[m - p]', in the logic of u_place.ahead"
    14,all,survived,,rtl/ctd_rf128x64.sv:12: u_pstore.g_bank[0].u_bank.clk inverted at pin wclk of u_ring.g_bank[3].u_bank.u_macro
    23,all,survived,,"bit 1 of 'allocatable[bypass_entry] = 1'b0' inverted in 'not', in the logic of u_alloc.allocatable (Yosys's $not, pin A, bit 1 of 8)"
    107,control,survived,,"rtl/ctd_alloc.sv:601: u_alloc.releasing[6] stuck at 0 as the condition of 'in_use[e] <= 1'b0;', in the logic of u_alloc.in_use"

After, with the same commands and ``-j 4``, the other rows are unchanged and
mutant 107 is caught in both revisions::

    107,control,caught,test=group_sizes,"rtl/ctd_alloc.sv:601: u_alloc.releasing[6] stuck at 0 as the condition of 'in_use[e] <= 1'b0;', in the logic of u_alloc.in_use"
    107,control,caught,test=group_sizes,".../build/final/src/rtl/ctd_alloc.sv:603: u_alloc.releasing[6] stuck at 0 as the condition of 'in_use[e] <= 1'b0;', in the logic of u_alloc.in_use"

.. list-table::
   :header-rows: 1

   * - survivor
     - base before
     - base after
     - final before
     - final after
   * - ``ctd_psend`` coming count, stale lane 2
     - 1
     - 1, survives
     - 2
     - 2, survives
   * - ``ctd_place`` ``ahead[120]``
     - 2
     - 2, survives, proved unobservable
     - not drawn
     - not drawn
   * - ring bank 3 write clock inverted
     - 14
     - 14, survives, proved unobservable
     - 14
     - 14, survives, proved unobservable
   * - ``ctd_alloc`` bypass reservation bit 1
     - 23
     - 23, survives
     - 24
     - 24, survives
   * - ``ctd_alloc`` entry 6 never freed
     - 107
     - caught (``group_sizes``)
     - 107
     - caught (``group_sizes``)
   * - all modules
     - 26 of 30
     - 26 of 30
     - 27 of 30
     - 27 of 30
   * - control logic
     - 19 of 20
     - 20 of 20
     - 19 of 20
     - 20 of 20

Sign-off lines after the change::

    base, --only lock,design,bench
    PASS  bench        16 of 16 items passed, 39 s
    figures: bench_batches_per_kcycle=2792 bench_lanes=3 bench_first_batch_cycles=12
    final drop, -D variant=final --only lock,design,bench
    PASS  bench        16 of 16 items passed, 75 s
    figures: bench_batches_per_kcycle=2774 bench_lanes=3 bench_first_batch_cycles=12
    base, --only lock,design,bench,mutants
    PASS  mutants      2 of 2 items passed, 438 s
    final drop, -D variant=final --only lock,design,bench,coverage,mutants
    PASS  coverage     3 of 3 items passed, 150 s
    PASS  mutants      2 of 2 items passed, 570 s

Unchecked
---------

The two proofs run by hand and are not part of CI. The stale-lane mutant was
not proved unobservable, only never seen to act. The inverted write clock was
not simulated with the macro's timing.
