Capim-TD verification
=====================

The block is verified at its ports by one self-checking testbench,
``tb/capim_td_tb.sv``, written from the specification and the interface
document. Small formal proofs cover rules inside the block that the ports
cannot show, and one shows that a surviving mutant changes no output. The
sign-off command runs the bench on the RTL and the netlists, measures
coverage, and draws mutants of the RTL to see whether the bench notices them.

Testbench
---------

The bench drives ``capim_td`` as its neighbours would. A command processor
sends draw records, an export fabric sends results out of order within the
255-sequence rule, 16 cluster models take batch and payload beats and answer
with completions after a set latency, and a raster sink takes the records. An
APB requester reads and writes the registers in ``pclk``.

A reference model holds every draw, group and batch since the last core reset.
Every batch beat is checked against it when it appears: its fields, its
cluster's payload (byte by byte, from the payloads that cluster received), the
``payload_sent`` flag, the credits held, and the order of batches on each port.
Every raster record is checked for batch order and for the fields of its
completion. Counters, ``STATUS`` and ``CREDIT<n>`` are read back at the end of
each run. A run fails on any mismatch, on a watchdog of 10,000 cycles without a
retirement, or on a cycle budget.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - traffic and checks
   * - ``workload``
     - The mixed-count workload of the specification, with ``ras_ready`` low in
       every fourth phase. Prints the rate (``FIGURE batches_per_kcycle``).
   * - ``latency``
     - Nine groups one at a time on an idle block. The first batch beat must
       appear within 12 cycles of the header.
   * - ``reset_core``
     - Core resets in traffic and against every ``pclk`` cycle of a write, with a
       stray completion in the first cycle after the reset.
   * - ``reset_apb``
     - The register map, unlisted addresses, APB resets against reads and
       writes, and ``CLUSTER_ENABLE`` and ``PAUSE`` in traffic.
   * - ``reset_both``
     - Both resets together, released in either order.
   * - ``raster``
     - Four records a beat whenever four can retire, then random ``ras_ready``.
   * - ``slot_reuse``
     - Small groups one at a time, so that payload slots are reused, under
       changing ``CLUSTER_ENABLE`` masks. Checks round-robin order.
   * - ``culled``
     - 300 zero-task results with payload beats, then the workload.
   * - ``payload_delay``
     - Gaps after the header on an idle block, a backlog of long groups,
       bypassed groups that wait under ``PAUSE``, and groups read from the
       payload store while six payload buffer entries are held (below).
   * - ``bad_completions``
     - Completions for every unissued slot, early completions, duplicates and
       pairs on two ports in one cycle. Then ``STATUS``: a write of ``FFFF``
       to ``CLUSTER_ENABLE`` leaves ``COMPLETION_ERROR`` set, a write of zero
       leaves it set and a write of one clears it. A completion error that
       follows a clearing write, with no access between them, sets it again.
   * - ``group_sizes``
     - Groups of 4 to 16 batches with 32-byte payloads in order. Each rate must
       reach 95% of the lower of ``B/3`` and ``LANES`` batches per cycle. Then
       the backlog drain below.
   * - ``window``
     - Headers that wait ahead of the window, a ring wrap after a bypass,
       duplicate, stale and overlong results, and stale results at 16 heads.

The final drop's bench (``eco/final_tb.patch``) adds a model of the
occupancy-weighted choice that checks every choice, and directed cases for
``SPLIT_THRESHOLD``, ``OCCUPANCY<n>`` and the choice order in ``reset_core``,
``reset_apb``, ``reset_both``, ``slot_reuse`` and ``bad_completions``.

Backlog drain
~~~~~~~~~~~~~

At the end of ``group_sizes``, results 1 to 255 of a draw of 256 one-batch
groups (32 tasks, 32-byte payloads) are sent before result 0. Every group but
the first then waits in the ring and the payload store, and once result 0
arrives the allocator takes one group a cycle. Each batch needs its own
delivery of three payload beats, and each edge sender sends one beat a cycle,
so the 256 groups need at least 384 cycles with both senders busy throughout.
Round-robin order gives each edge eight groups in a row. The payload buffer
holds eight groups' payloads, so the other edge's next run can start while one
edge finishes its own. The bench requires the last group's first batch beat
within an eighth above the senders' limit, 432 cycles after the first group's.
In the final drop the run first writes ``SPLIT_THRESHOLD`` to 2,047, which
gives the base's order, because the limit is derived for round-robin order.

.. list-table::
   :header-rows: 1

   * - RTL
     - base
     - final drop
   * - as designed
     - 412 cycles
     - 415 cycles
   * - payload buffer entry 6 never freed
     - 442 cycles
     - 446 cycles

Held payload buffer entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the end of ``payload_delay``, a result whose header waits at the head is
first timed on an idle block, from its last payload beat to its first batch
beat, and must meet the 16 cycles of the specification. Then eight one-batch
groups with 32-byte payloads take all eight payload buffer entries, with the
round-robin pointer at cluster 0. Groups 1 to 7 wait in the ring until group 0
is bypassed, and group 0's payload is held back for 16 cycles, so the west
sender sends the eight payloads in order once it arrives, one entry freed
every three cycles. A ninth group follows group 0's payload on the link, after
0, 1 or 2 idle cycles, and goes through the ring to cluster 8 on the idle east
edge.

The bench counts the entries still held in cycle 6 after the ninth group's
last payload beat, when the specification places its store read, from the
cycle in which each of the eight payloads finished at its port. With six held,
two entries are free and one of them is kept for an idle bypass, so the group
must not wait and must reach its port as fast as on the idle block. The run
also fails if the groups land on other clusters, or if no gap meets exactly
two entries free, because the case then tests nothing.

.. list-table::
   :header-rows: 1

   * - RTL
     - revision
     - entries held at the store read
     - first batch after the last payload beat (gap 0, 1, 2)
   * - as designed
     - base and final drop
     - 6, 6, 6
     - 16, 16, 16 cycles
   * - bypass reservation bit 1 inverted
     - base and final drop
     - 6, 6, 6
     - 18, 18, 17 cycles

Formal proofs
-------------

The proofs use SymbiYosys with the ``read_slang`` front end, bind a property
module into the unit and start from registers at zero. They read the base RTL.
The final drop leaves ``ctd_ring`` and ``ctd_psend`` as they are and adds only
the ``batch_count_m1`` output to ``ctd_alloc``. Each proof is run from the
project's root (``sby -f -d build/formal/NAME tb/NAME.sby``) and is not part
of CI.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - files
     - property
     - result
   * - ``tb/place_order.sby``, ``tb/place_order_props.sv``
     - In ``ctd_place`` the clusters at or after the round-robin pointer
       (``after``) form an upper range, and no eligible cluster in the wrapped
       half of the 32-position order has an eligible cluster of the same or a
       lower number in the first half.
     - PDR, proved in 3 s
   * - ``tb/ring_rows.sby``, ``tb/ring_rows_props.sv``
     - After the first core reset, ``ctd_ring`` never reads and writes one row of
       a bank in the same cycle. The banks are stubs. The proof assumes what
       the ring's own assertions hold of intake and the payload store: a
       payload-done index is present and not yet arrived, the present bit used
       for a header is that entry's, and the empty flag matches the task count.
     - k-induction, depth 3, proved in 9 s
   * - ``tb/psend_coming.sby``, ``tb/psend_coming_props.sv``
     - After the first core reset, the west ``ctd_psend`` never queues more than
       eight deliveries, and the queue count plus the count of either lane stage
       is at most 9, under the lane rules listed below.
     - k-induction, depth 1, proved in 345 to 442 s
   * - ``tb/psend_coming_miter.sby``, ``tb/psend_coming_miter.sv``
     - The west ``ctd_psend`` and a copy with ``lane_valid[2]`` taken as 1 in
       ``coming_payload`` show the same ports after the first core reset, with
       the read address and length compared only when a read is made. The
       first cycle is a core reset, and the invariants of the sender proof
       are taken as proved.
     - k-induction, depth 1, proved in 64 to 90 s
   * - ``tb/alloc_lanes.sby``, ``tb/alloc_lanes_props.sv``
     - ``ctd_alloc`` marks and ends only lanes with a length, and while any lane
       is valid, a lane that is not has a length of zero. Both slots of the
       batch queue hold a zero length on every lane without a batch, which the
       induction needs. Of the choice, the proof assumes that it dispatches
       only a cycle with a batch and that ``lane_valid`` is either zero or the
       ``batch_valid`` of a dispatch in the cycle before.
     - k-induction, depth 1, proved in 7 s
   * - ``tb/lane_rules.sby``, ``tb/lane_rules_top.sv``, ``tb/lane_rules_props.sv``
     - ``ctd_alloc`` with ``ctd_place`` keeps the first, third and fourth lane
       rules below on every cycle after the first core reset, with every other
       unit's output left free. The proof rests on the group stream's rules
       (valid lanes contiguous from lane 0, a bypassed group alone on lane 0
       and only in the cycle after ``bypass_ready`` with no group in the two
       cycles before, no more groups than credits, as the Capim-TD units and
       internal interfaces give them under Group stream and Bypass) and on the
       task-count limit of the Capim-TD interface (Export link).
     - k-induction, depth 2, proved in 174 s
   * - ``tb/lane_rules_busy.sby``, ``tb/lane_rules_busy_top.sv``, ``tb/lane_rules_busy_props.sv``
     - With the west ``ctd_psend`` added and the first lane proof taken as
       proved, a group that starts holds an entry with no delivery still to
       read in that sender (the second rule), and the sender proofs' whole
       assumption on the lanes holds.
     - k-induction, depth 2, proved in 189 s
   * - ``tb/lane_rules_final.sby``, ``tb/lane_rules_final_props.sv``
     - The first lane proof on the final drop's ``ctd_alloc`` and
       ``ctd_place``, in five tasks (see below).
     - PDR and k-induction, every task proved, 888 s in all

The sender proofs leave the lanes free except for rules of the allocator and
the cluster choice, assumed in every cycle outside reset:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - rule on the lanes
     - source
   * - A group's batches come in order, and its last one ends it.
     - Capim-TD specification, Normal operation
   * - A group that starts holds an entry with no delivery still to read in
       this sender.
     - Capim-TD specification, Payload buffer under Protocol decisions
   * - That entry is carried by no earlier lane of its cycle and no lane of
       the two cycles before, because a group keeps its entry until its last
       batch is dispatched and reaches the marking stage three cycles after it
       takes an entry.
     - Capim-TD specification, Payload buffer and the latency table under
       Units and pipeline
   * - A group marks each cluster once.
     - Capim-TD specification, Normal operation
   * - Only a batch with a payload is marked or ends its group for the senders.
     - Capim-TD specification, Payload delivery under Protocol decisions
   * - In a cycle with a dispatch, a lane without a batch has a length of zero.
     - Capim-TD specification, Payload delivery under Protocol decisions

The last two rules are proved on ``ctd_alloc`` by ``tb/alloc_lanes.sby``. Its
two facts about the choice are how ``ctd_place`` forms ``dispatch`` and loads
``lane_valid``, but they are not proved with ``ctd_place`` itself. The first
four rules are proved on ``ctd_alloc`` and ``ctd_place`` together by the two
lane proofs. They treat the batches still to dispatch as one ordered list
(marking stage, both batch queue slots, then the window) and need lemmas over
it: a batch that does not end its group is followed by that group's next
batch, a group that has not started holds an entry that no earlier batch
carries and that was on no lane in the two cycles before, and every payload
batch's entry is in use and not yet ended. Structural lemmas cover the group
FIFO's pointers and credits, the window and queue counts, distinct clusters
on the lanes of a dispatch and the payload buffer's free entries. The busy
proof adds the sender's count bounds of ``tb/psend_coming.sby`` as lemmas of
its own. Both lane proofs check the west sender and west clusters only, at
``LANES`` 3, as the sender proofs do. Their reset fact, that ``ctd_reset``
holds every unit in reset from the first cycle, is read from the RTL and not
stated in the specification.

The queue proof needs a copy of the entries with a delivery to read, kept
from the sender's own starts and pops, so that the queue count is a count of
entries and the bound of eight follows without a pigeonhole argument. The
miter builds its mutant copy with ``sed`` in the proof script and stops if
line 60 of ``ctd_psend.sv`` no longer matches. Both copies get the same read
data, which the sender loads only in the cycle after a read. With the sender
invariants asserted instead of assumed, the miter proved once in 971 s and ran
out of a 20-minute limit on a second run, so it takes them from the sender
proof, which reads the same RTL under the same lane rules.

The allocator proof and both sender proofs also pass on the final drop's
sources from ``make final-src``, run through copies of the scripts that read
its ``rtl`` files. They took 7 s, 413 s and 56 s. Of the two lane proofs, the
busy proof passed there in 846 s. The first lane proof as written for the base
is undecided on the final drop. Its induction step had not ended after 1 h
50 min and was stopped, and with PDR (``abc pdr``) it proved none of the
properties in 4 hours.

The cause is the occupancy-weighted choice. ``ctd_place`` ranks the clusters
with a table of 120 compares of the outstanding counts (``pair_table``), with
the recent flags and the pointer on top, and the lanes of one dispatch get
distinct clusters only because that table is a consistent order. The base's
rotation needed no such argument. The solver has to find transitivity over
560 triples of clusters and a "first cluster" argument over the rank trees
inside the induction step. We prove those facts on ``ctd_place`` alone in
stages, and the lane proof then cuts ``pair_table`` and ``recent`` to free
values and assumes them (``tb/lane_rules_final.sby``,
``tb/lane_rules_final_props.sv``). The real table and flags are among the
free values, and the facts assumed hold for them, so the cut only adds
behaviour. Each stage asserts its own lemmas and assumes only those of the
stages before it.

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - task
     - property
     - engine
     - result
   * - weights
     - the table built from any counts and threshold is a strict weak order,
       one assertion per triple
     - PDR
     - proved in 53 s
   * - order
     - the registered table keeps that order, and the cluster order
       (``precedes``) is transitive
     - k-induction, depth 1
     - proved in 243 s
   * - rank
     - with the table and flags cut, an eligible cluster ranks above every
       eligible cluster ahead of it
     - PDR
     - proved in 41 s
   * - choice
     - with them cut, each lane hits exactly one cluster when enough are
       eligible, and the lanes of a dispatch get distinct clusters
     - k-induction, depth 1
     - proved in 83 s
   * - prove
     - the lane rules and lemmas of ``tb/lane_rules_props.sv``, unchanged, on
       ``ctd_alloc`` and the cut ``ctd_place``
     - k-induction, depth 2
     - proved in 468 s

The whole claim follows from the five results together. That last step is an
argument over the tasks, and no single run checks it. The bad tasks of the
base script, with the sed lines moved to the final drop's ``ctd_alloc``
(lines 430, 588 and 572), fail as they do on the base: the order rule in step 6, the lane rule in step 8 and the mark rule in step 6. A copy of
``ctd_place`` that orders every two clusters of different weight by cluster
number fails the weights lemma in step 2 of a bounded check (weights_bad), and
a cover under the prove task's cuts and assumptions reaches a three-lane
dispatch in step 5. Only ``LANES`` 3 and the west clusters are checked,
as on the base. The busy proof on the final drop (846 s, above) takes the
rules and lemmas of the first lane proof as proved, and the prove task now
proves exactly those on the final drop. The busy proof was not run again.

Each proof was seen to fail on a property that does not hold. With the second
condition of the first proof taken over every pair of positions, PDR finds the
ordinary wrap of the pointer in 4 steps. Without the row compare, the second
proof's property (no bank is read and written in one cycle) fails in a 3-step
trace. With the queue bound of the sender proof lowered to seven, a bounded
check queues eight deliveries in step 5. Without the rule that a lane without
a batch has no length, a bounded check of the miter's port comparisons finds
``send_ready`` apart in step 5, after two dispatches of two lanes with a
32-byte lane 2 left from the dispatch before (queue count 6, lane counts 2 and
1, which the mutant counts as 3 and 2). A copy of ``ctd_alloc`` whose batch
queue writes only the lanes with a batch fails the allocator proof's queue
lemma in step 5 of a bounded check. Without the lemma it fails the zero-length
rule in step 6, where a one-lane dispatch shows lane 1 with a 32-byte length
left from an earlier cut. With ``lane_last`` not gated by ``has_payload``, a
group ends on a batch without a payload in step 4. The lane proofs' tasks run
each rule alone, without the lemmas, as a bounded check on a copy of
``ctd_alloc`` made with ``sed``. A cut that never sets ``last`` fails the
order rule in step 6 (entry 1's group stays open after three batches, and lane
1 then carries entry 2). An entry freed before its group has ended fails the
lane rule in step 8 (entry 0 is taken again and starts while it was on the
lanes two cycles before). A mark that ignores the sent mask fails the mark
rule in step 6, and an entry freed while the west sender still holds one of
its deliveries fails the busy rule in step 11 (759 s).

Mutants
-------

``signoff run --only mutants`` draws 30 mutants over all modules and 20 more in
control logic, and the bench must catch 26 and 14 of them. Each mutant changes
one bit of the RTL as Yosys reads it, without assertions, so a mutant that only
an RTL assertion would catch counts as a survivor.

Survivors
~~~~~~~~~

These are the survivors of the draws on the base and the final drop, with what
each mutation does and why it is or is not caught. Numbers are the base's,
with the final drop's in parentheses.

1 (2): ``u_psend_west.coming_payload``, ``lane_valid[2]`` stuck at 1
    The lane registers keep the last dispatch's clusters and lengths through
    cycles without dispatch. The west sender then counts lane 2 as a delivery
    still coming, in ``coming_count`` and a cycle later in ``held_coming``.
    ``send_ready`` (room for two more cycles of deliveries) compares the queue
    count plus both lane counts with 10, so it can fall early by up to two. A
    lane dispatched without a batch carries a length of zero, so the extra
    count appears only after a full dispatch whose lane 2 went west with a
    payload, and only while a lane stage is empty. The true sum is then the
    queue count plus one lane stage. The mutant holds back a dispatch only if
    that sum is 10 in the first cycle without dispatch or in the first cycle
    with one after it, or if the queue count is 9 or 10 later. Each queued
    delivery holds its own payload buffer entry, and a group's second delivery
    on an edge starts only in the cycle in which its first one is popped, so
    the queue holds at most the eight entries that three bits name. Of either
    lane stage's entries, only the group running on from earlier dispatches
    can also be queued, because a group that starts carries an entry with no
    delivery still to read. ``tb/psend_coming.sby`` proves both bounds (eight,
    and 9 for the queue with either lane stage), and ``tb/psend_coming_miter.sby``
    proves that the mutant copy shows the same ports as the design. The same
    term also picks the read address for an empty queue, which the miter
    shows is used only when a lane of this edge was dispatched, and then both
    copies pick the same lane. Both proofs rest on the lane rules above. The
    two that come from the allocator's marking stage and cutter are proved on
    ``ctd_alloc``, and the other four on ``ctd_alloc`` with ``ctd_place`` by
    the lane proofs, under the group stream's rules. With those rules no input
    sequence at the ports shows the mutant, so no bench change can catch it.
    It stays.

2: ``u_place.ahead[120]`` stuck at 1 in ``a[p - 1] && b[m - p]``
    Bit 120 is ``ahead[4][23][0]``, and the term is the one that makes
    ``seen[23]`` say that three eligible clusters lie ahead of position 23 when
    positions 7 to 22 hold one and positions 0 to 6 hold two. With the mutation
    two in positions 0 to 6 are enough. Position 23 is cluster 7 below the
    pointer, which puts the pointer above 7, and then positions 0 to 6 are
    empty because the pointer mask is an upper range. ``seen[23]`` is read only
    together with ``ordered[23]``, so no input sequence tells the mutant from
    the design. ``tb/place_order.sby`` proves both facts, and a miter of
    ``ctd_place`` against a copy with the one change proved every output equal
    in every cycle from a start of zeros (PDR, 43 s). The same change one
    position over, where the pointer allows it, fails the miter in 3 steps.

14 (14): write clock inverted at ``u_ring.g_bank[3].u_bank.u_macro``
    The write enable, row and data of a ring bank come from registers on the
    rising edge of ``clk``, so a write on the falling edge stores what the next
    rising edge would, half a cycle earlier. In zero-delay simulation, RTL or
    netlist, the only difference is a read of the same row at the rising edge
    in between, which would then return the new row instead of the old one.
    ``tb/ring_rows.sby`` proves that the ring never reads and writes one row in
    the same cycle: a row is written the cycle after its header is accepted,
    which needs the entry not present, and it is read only once arrived. No
    input sequence at the ports can show this mutant. Only a simulation with
    the macro's timing, or static timing of the mutated netlist, would show it,
    as a write that gets half a period (533 ps) instead of a whole one.

23 (24): bit 1 of ``allocatable[bypass_entry] = 1'b0`` inverted before the NOT
    While the allocator reserves a payload buffer entry for an idle bypass,
    entry 1 is kept from store reads when another entry is reserved, and left
    to them when entry 1 is the reserved one. Most often the store read just
    takes another free entry, which no output shows. When entry 1 is the only
    free entry besides the reserved one, the read waits until the reservation
    drops, at most two cycles (and in the opposite case it takes the reserved
    entry where the design waits). The bypass itself cannot land on an entry
    taken this way, because the ring does not bypass in the two cycles after a
    group on the stream, and by then the reservation has been chosen again.
    The specification now gives the store path's timing and the rule that a
    group waits for an entry only when no entry besides the kept one is free.
    The held-entries case of ``payload_delay`` meets entries 0 and 1 free and
    0 kept, and the mutant's group is one or two cycles late there. Caught.

107 (107): ``u_alloc.releasing[6]`` stuck at 0 as the condition of the ``in_use`` clear
    Payload buffer entry 6 is never freed once used, so the allocator runs on
    seven entries. Nothing is lost or reordered, and every rate the
    specification states is still met (the ``workload`` rate falls from 2,792
    to 2,777 per kcycle). The backlog drain above catches it, at 442 cycles in
    the base and 446 in the final drop against the limit of 432.

Outside the draws: ``u_ctrl``, the condition of the ``STATUS`` update inverted to ``!(write_status)``
    A ``STATUS`` write then clears nothing, and in every cycle without one
    the bits set in the last APB access's write data are cleared. A read
    carries write data of zero, so the reads that follow each ``STATUS`` write
    see the same values as in the design. ``bad_completions`` writes ``FFFF``
    to ``CLUSTER_ENABLE`` while ``COMPLETION_ERROR`` is set, and raises a
    completion error after a clearing write with no access between them. Each
    of the two reads ``STATUS`` as zero on the mutant, where one is expected,
    in the base and in the final drop. Caught.
