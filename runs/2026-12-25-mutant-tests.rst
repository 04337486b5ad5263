Mutant tests for the bypass reservation and the west sender's coming count
==========================================================================

The mutant survivors record left two survivors on both revisions: the stale
lane 2 in the west sender's coming count (base 1, final drop 2) and the
inverted bit 1 of the bypass reservation (base 23, final drop 24). The runs
after the change are on b722d9c with the bench change of commit 1a3e5c6, and the final drop's sources
come from ``make final-src`` in the same tree.

Bypass reservation
------------------

While the allocator keeps a payload buffer entry for an idle bypass, the
mutant takes entry 1 away from store reads as well, or gives it to them when
entry 1 is the kept one. With entries 0 and 1 free and 0 kept, the design
reads a group into entry 1 at once and the mutant waits two cycles for the
reservation to drop. The specification gave no timing for a group read from
the store, so we added it. It now gives the store path (store read in cycle 6
after the last payload beat, first batch beat in cycle 16 on an idle cluster)
and the payload buffer rule: a group read from the store waits only when no
entry besides the kept one is free, and the entries are interchangeable.

The new held-entries case at the end of ``payload_delay`` first times a
result through the ring on an idle block. Then eight one-batch groups take all
eight entries behind a bypassed group whose payload is held back for 16 cycles,
so the west sender frees one entry every three cycles once the payload arrives.
A ninth group follows on the link after 0, 1 or 2 idle cycles and goes to
cluster 8. The bench counts the entries still held at the stated store read
from the cycles in which the eight payloads finished at their ports, and with
two entries free it requires the idle block's latency. It fails as well if the
groups land on other clusters or if no gap meets exactly two entries free.
Both guards were seen to fail on a copy of the bench, once with the ninth
group's payload 10 cycles later (``held entries: no store read found exactly
two entries free``, with 3, 3 and 2 entries held) and once without the filler
group that brings the pointer to cluster 0 (``held entries: group 0 on cluster
8, the run needs cluster 0``).

Hand-built mutants, each a copy of the RTL with ``allocatable`` masked by
``~((8'd1 << bypass_entry) ^ 8'b0000_0010)`` while reserving, built with
``--no-assert`` and run as ``bench +test=payload_delay +period_ns=1.0666``::

    base, as designed
    held entries: idle block, first batch 16 cycles after the last payload beat
    held entries: gap 0, 6 entries held at the store read, first batch after 16 cycles
    held entries: gap 1, 6 entries held at the store read, first batch after 16 cycles
    held entries: gap 2, 6 entries held at the store read, first batch after 16 cycles
    BENCH PASS
    base, mutant
    BENCH FAIL t=30467000 cycle 28554: held entries: group read with 6 entries held reached its port after 18 cycles, 16 on an idle block
    BENCH FAIL t=30695000 cycle 28768: held entries: group read with 6 entries held reached its port after 18 cycles, 16 on an idle block
    BENCH FAIL t=30924000 cycle 28982: held entries: group read with 6 entries held reached its port after 17 cycles, 16 on an idle block
    final drop, as designed: 16, 16, 16 cycles, BENCH PASS
    final drop, mutant
    BENCH FAIL t=33198000 cycle 31113: held entries: group read with 6 entries held reached its port after 18 cycles, 16 on an idle block
    BENCH FAIL t=33426000 cycle 31327: held entries: group read with 6 entries held reached its port after 18 cycles, 16 on an idle block
    BENCH FAIL t=33654000 cycle 31541: held entries: group read with 6 entries held reached its port after 17 cycles, 16 on an idle block

The final drop runs the case at the reset threshold of 0. With every
occupancy back at zero, the eight groups still go to clusters 0 to 7 and the
ninth to cluster 8, which the bench checks before it judges the latency.
``eco/final_tb.patch`` still applies to the changed bench with line offsets
only, so it was left as it was.

West sender's coming count
--------------------------

The mutant counts lane 2 of the last dispatch as a delivery still to come
once a cycle passes without dispatch, in ``coming_count`` and a cycle later in
``held_coming``. The sum behind ``send_ready`` then rises by one in the first
cycle without dispatch, by two after that, and by one again in the first cycle
with a dispatch, where ``held_coming`` still holds the stale lane. The earlier
argument missed the last case, which needs the queue count plus the marking
stage's count to stay at 9 or below. We proved all three bounds and then the
mutant itself, on be8d789 with this change.

The bounded check that reported two queued deliveries of one entry value was
a fault of its own set-up. Its ``e_star`` was never assigned, and ``setundef
-undriven -anyconst w:u_coming_props.e_star`` gave the wire a constant that
drove nothing, because each comparison with ``e_star`` read its own undefined
value. The following ``setundef -undriven -anyseq`` made each of those a free
input in every cycle. In the trace the queue held entries 1 and 7 in step 3,
and the free inputs of its two comparisons were 1 and 7. Neither the
assumptions nor the design was at fault.

The new property module for ``ctd_psend`` alone states the lane rules as
assumptions (listed with their sources in Capim-TD verification, under Formal
proofs) and the queue, open-delivery, held-stage and group invariants as
assertions. An earlier induction had stalled on a single step for 15 minutes
or more. With the count bounds assumed, the other invariants went through in
97 s, and the bounds then stalled alone in a 300 s limit even with a popcount
of the queued entries. The count needs a pigeonhole argument over eight entry
values, so we added a register of the entries with a delivery to read, kept
from the sender's starts and pops, and the facts that a pop takes a queued
entry and a start a new one. The queue count is then a popcount of eight bits,
and the whole proof passes. The miter puts the design and a copy with
``lane_valid[2]`` taken as 1 in ``coming_payload`` side by side, compares
every register that is used, and checks the ports. Its induction needed two
more facts, that a beat past the first has its predecessor in the centre
stage, and that a stale lane in the held stage comes from a cycle without
dispatch. With the sender invariants asserted as well, it proved once in
971 s and ran out of the 20-minute limit when run again with the same model,
so the miter in ``tb`` takes them as proved from ``tb/psend_coming.sby``.
That is sound because both proofs read the same RTL under the same lane
rules, and every state the miter reaches is one the sender proof covers.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - run
     - time
     - result
   * - ``psend_coming``, all invariants asserted, no helpers
     - 1200 s
     - stopped at the limit
   * - ``psend_coming``, count bounds assumed
     - 97 s
     - other invariants proved
   * - ``psend_coming``, popcount of the queued entries
     - 300 s
     - stopped at the limit
   * - ``psend_coming``, entries kept from starts and pops, bounds assumed
     - 240 s
     - stopped at the limit
   * - the same, other invariants assumed, lemmas asserted
     - 9 s
     - passed
   * - ``tb/psend_coming.sby``
     - 345, 380, 442 s
     - proved (k-induction, depth 1), three runs
   * - miter with the sender invariants asserted
     - 971 s, 1201 s
     - proved, then stopped at the limit on a second run
   * - ``tb/psend_coming_miter.sby``, sender invariants assumed
     - 90, 64 s
     - proved (k-induction, depth 1)
   * - ``psend_coming``, queue bound lowered to 7, bounded
     - 32 s
     - fails in step 5 with eight deliveries queued
   * - miter without the zero-length rule, ports only, bounded
     - 13 s
     - fails in step 5 on ``send_ready``
   * - ``tb/alloc_lanes.sby``
     - 7 s
     - proved (k-induction, depth 1)
   * - ``alloc_lanes``, queue writes only lanes with a batch, bounded
     - 10 s
     - fails in step 5 on the queue lemma
   * - the same without the queue lemma, bounded
     - 11 s
     - fails in step 6 on the zero-length rule
   * - ``alloc_lanes``, ``lane_last`` without ``has_payload``, bounded
     - 9 s
     - fails in step 4 on the first rule
   * - final drop, ``tb/alloc_lanes.sby``
     - 8 s
     - proved (k-induction, depth 1)
   * - final drop, ``tb/psend_coming.sby``
     - 413 s
     - proved (k-induction, depth 1)
   * - final drop, ``tb/psend_coming_miter.sby``
     - 56 s
     - proved (k-induction, depth 1)

The proof summaries::

    tb/psend_coming.sby
    engine_0 (smtbmc yices) returned pass for basecase
    engine_0 (smtbmc yices) returned pass for induction
    successful proof by k-induction.
    DONE (PASS, rc=0)
    tb/psend_coming_miter.sby
    engine_0 (smtbmc yices) returned pass for basecase
    engine_0 (smtbmc yices) returned pass for induction
    successful proof by k-induction.
    DONE (PASS, rc=0)
    tb/alloc_lanes.sby
    engine_0 (smtbmc yices) returned pass for basecase
    engine_0 (smtbmc yices) returned pass for induction
    successful proof by k-induction.
    DONE (PASS, rc=0)

The control without the zero-length rule shows why that rule is needed. Two
dispatches of two lanes follow one of three, and lane 2 keeps its 32-byte
length. In step 4 the design's sum is 9 (queue 6, lane counts 2 and 1) and the
mutant's 11.

Two of the lane rules were until now only what the allocator happens to do.
Both come from its marking stage and its cutter, and the specification now
states them under payload delivery. ``lane_marked`` and ``lane_last`` are
gated by ``has_payload``, a nonzero length of the batch in the marking stage,
so a batch without a payload is neither marked nor the end of its group for
the senders. The cutter starts every lane at zero and fills only the lanes
that a window entry owns, the batch queue stores all lanes with their valid
bits, and a dispatch loads the queue head into the marking stage. A lane
without a batch therefore reaches the senders with a length of zero in the
cycle after its dispatch, and in later cycles without a dispatch it keeps its
old length, which is the stale lane 2 that the mutant counts.
``tb/alloc_lanes.sby`` proves both rules on ``ctd_alloc``. It takes two facts
of the choice as assumptions, that a dispatch needs a valid batch and that
``lane_valid`` is zero or the dispatched ``batch_valid`` of the cycle before,
and its induction needed one lemma, that both queue slots hold a zero length
on a lane without a batch. A copy of the allocator whose queue writes only the
lanes with a batch keeps a 32-byte length on lane 1 and shows it in a one-lane
dispatch, and a copy with ``lane_last`` not gated by ``has_payload`` ends a
group on a batch without a payload. Both fail::

    queue writes only lanes with a batch
    failed assertion ctd_alloc._witness_.check_2055 at alloc_lanes_props.sv:39.9-39.66 step 5
    the same without the queue lemma
    failed assertion ctd_alloc._witness_.check_2041 at alloc_lanes_props.sv:35.7-35.82 step 6
    lane_last without has_payload
    failed assertion ctd_alloc._witness_.check_2003 at alloc_lanes_props.sv:34.7-34.82 step 4

We then ran the allocator proof and both sender proofs on the final drop's
sources from ``make final-src`` on be8d789 with this change, through copies of
the three scripts whose files point into ``build/final/src/rtl``. All three
ended with the same summary lines as on the base. The copies are not in the
repository. All runs used one core under ``nice -n 19`` with a 4 GB limit, on
a machine shared with a routing run. The bench was not changed, because no
input sequence at the ports shows the mutant.

Survivors before and after
--------------------------

Before, from ``signoff run signoff/capim_td.toml --only
lock,design,bench,mutants -j 2`` on b722d9c as it stood, and the same with
``-D variant=final``::

    base
    1,all,survived,,"rtl/ctd_psend.sv:60: u_place.lane_valid[2] stuck at 1 in 'lane_valid[k] && lane_cluster[k*4 + 3] == EDGE', in the logic of u_psend_west.coming_payload"
    23,all,survived,,"bit 1 of 'allocatable[bypass_entry] = 1'b0' inverted in 'not', in the logic of u_alloc.allocatable (Yosys's $not, pin A, bit 1 of 8)"
    107,control,caught,test=group_sizes,"rtl/ctd_alloc.sv:601: u_alloc.releasing[6] stuck at 0 as the condition of 'in_use[e] <= 1'b0;', in the logic of u_alloc.in_use"
    final drop
    2,all,survived,,"build/final/src/rtl/ctd_psend.sv:60: u_place.lane_valid[2] stuck at 1 in 'lane_valid[k] && lane_cluster[k*4 + 3] == EDGE', in the logic of u_psend_west.coming_payload"
    24,all,survived,,"bit 1 of 'allocatable[bypass_entry] = 1'b0' inverted in 'not', in the logic of u_alloc.allocatable (Yosys's $not, pin A, bit 1 of 8)"
    107,control,caught,test=group_sizes,"build/final/src/rtl/ctd_alloc.sv:603: u_alloc.releasing[6] stuck at 0 as the condition of 'in_use[e] <= 1'b0;', in the logic of u_alloc.in_use"

After, with ``-j 3 --out build/signoff/mutants-base`` and ``-D variant=final
-j 3 --out build/signoff/mutants-final`` on b722d9c with this change. Every
other verdict is unchanged. Mutant 107 is now caught first by ``payload_delay``,
whose new case needs all eight entries. In the final drop 18 other caught
mutants name another failing run than before (``culled`` for ``raster``, and
``slot_reuse`` for ``group_sizes`` at 17). The draw names the first run that
fails, and this draw ran with three jobs instead of two::

    base
    1,all,survived,,"rtl/ctd_psend.sv:60: u_place.lane_valid[2] stuck at 1 in 'lane_valid[k] && lane_cluster[k*4 + 3] == EDGE', in the logic of u_psend_west.coming_payload"
    23,all,caught,test=payload_delay,"bit 1 of 'allocatable[bypass_entry] = 1'b0' inverted in 'not', in the logic of u_alloc.allocatable (Yosys's $not, pin A, bit 1 of 8)"
    107,control,caught,test=payload_delay,"rtl/ctd_alloc.sv:601: u_alloc.releasing[6] stuck at 0 as the condition of 'in_use[e] <= 1'b0;', in the logic of u_alloc.in_use"
    final drop
    2,all,survived,,"build/final/src/rtl/ctd_psend.sv:60: u_place.lane_valid[2] stuck at 1 in 'lane_valid[k] && lane_cluster[k*4 + 3] == EDGE', in the logic of u_psend_west.coming_payload"
    24,all,caught,test=payload_delay,"bit 1 of 'allocatable[bypass_entry] = 1'b0' inverted in 'not', in the logic of u_alloc.allocatable (Yosys's $not, pin A, bit 1 of 8)"
    107,control,caught,test=payload_delay,"build/final/src/rtl/ctd_alloc.sv:603: u_alloc.releasing[6] stuck at 0 as the condition of 'in_use[e] <= 1'b0;', in the logic of u_alloc.in_use"

.. list-table::
   :header-rows: 1

   * - survivor
     - base before
     - base after
     - final before
     - final after
   * - ``ctd_psend`` coming count, stale lane 2
     - 1
     - 1, survives, proved unobservable
     - 2
     - 2, survives, proved unobservable
   * - ``ctd_alloc`` bypass reservation bit 1
     - 23
     - caught (``payload_delay``)
     - 24
     - caught (``payload_delay``)
   * - all modules
     - 26 of 30
     - 27 of 30
     - 27 of 30
     - 28 of 30
   * - control logic
     - 20 of 20
     - 20 of 20
     - 20 of 20
     - 20 of 20

In the final drop's draw, 18 other caught mutants name a different first
failing run than before (mostly ``culled`` where it was ``raster``); the
before and after draws ran on 2 and 3 cores, which may order the runs
differently, and this was not looked into further.

Sign-off lines after the change::

    base
    PASS  bench        16 of 16 items passed, 148 s
    PASS  mutants      2 of 2 items passed, 610 s
    figures: bench_batches_per_kcycle=2792 bench_lanes=3 bench_first_batch_cycles=12
    final drop
    PASS  bench        16 of 16 items passed, 297 s
    PASS  mutants      2 of 2 items passed, 787 s
    figures: bench_batches_per_kcycle=2774 bench_lanes=3 bench_first_batch_cycles=12

The twelve runs took 13.0 s of wall time in all on the base, on a machine
shared with a layout run (``window`` 3.7 s, ``payload_delay`` 1.4 s, against
0.77 s before the change and 0.83 s in an earlier run of the same bench).

Unchecked
---------

The held-entries case reaches its state through fixed timing, the store read
of cycle 6 and one entry freed every three cycles, as the specification states
them. Its guard fails the run if no gap meets two free entries, but a design
change that moved the store read while keeping the bench's count at six would
go unnoticed. The final drop's case runs at
threshold 0 and was checked against the mutant only there. The hand-built
mutants ran on RTL with ``-O0`` builds of our own, not through the sign-off
tool's netlist mutants, which the sign-off draw covers.

The coming-count proofs rest on six lane rules of the allocator and the
cluster choice. The two that the specification did not state are now stated
there and proved on ``ctd_alloc``, with two facts of the choice about
``dispatch`` and ``lane_valid`` taken as assumptions and not proved with
``ctd_place``. The other four are stated by the specification but are not
checked on the design. A bounded check of the first, third and fourth on
``ctd_alloc`` alone, with the group stream held to what the ring drives (lanes
filled from lane 0, a bypass alone and only when ready, at most 4,194,304
tasks) and the allocator's own assertions taken as assumptions, passed 10
cycles from reset and did not finish the eleventh within the 20-minute limit.
It is not in the repository. We did not add the four rules to the bench
either, because it checks only at the ports and also runs on the netlists,
where the allocator's lane signals have no names to refer to.

The proofs use ``LANES`` 3, and the sender proofs the west edge only. They
pass on the final drop's sources as on the base's. The sign-off draw was not
run again, and it still counts the mutant as a survivor. The hand-built mutant
was not run through the bench again. The allocator proof starts from registers
at zero, as the others do, so it says nothing of batch queue slots left from
power-up, which are written before they are read.
