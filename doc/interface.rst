Capim-TD interface
==================

Capim-TD takes draw records from the command processor and amplification-group
results from the export fabric, cuts each group's mesh tasks into batches of up
to 32 tasks, sends the batches to 16 compute clusters and releases the clusters'
completions to the raster front end in batch order. This page gives what is seen
at the ports and registers. Internal structure is in the Capim-TD specification.

Bit fields are written ``[msb:lsb]``. A field marked *reserved* is driven as
zero by the block and ignored on input. All counts and indices are unsigned.

Ports
-----

``LANES`` (default 3, accepted 3 and 4) sets the number of batches the block can
dispatch per cycle. It changes no port.

.. list-table::
   :header-rows: 1
   :widths: 28 8 12 52

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 937.5 MHz (``core_clk``)
   * - ``rst_n``
     - in
     - core_clk
     - core reset, active low, synchronous
   * - ``pclk``
     - in
     -
     - APB clock, 100 MHz, asynchronous to ``clk`` (``apb_clk``)
   * - ``presetn``
     - in
     - apb_clk
     - APB reset, active low, synchronous
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data[127:0]``
     - in, out, in
     - core_clk
     - command link: one draw record per transfer
   * - ``exp_valid``, ``exp_ready``, ``exp_data[127:0]``
     - in, out, in
     - core_clk
     - export link: result header and payload beats
   * - ``clu<n>_valid``, ``clu<n>_data[95:0]``, n = 0 to 15
     - out
     - core_clk
     - cluster port n: batch and payload beats, no ready
   * - ``cmp<n>_valid``, ``cmp<n>_ready``, ``cmp<n>_data[47:0]``
     - in, out, in
     - core_clk
     - completion port n: one completion per transfer
   * - ``ras_valid``, ``ras_ready``, ``ras_data[255:0]``
     - out, in, out
     - core_clk
     - raster output: up to four batch records per beat
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``
     - in
     - apb_clk
     - APB requester signals
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - apb_clk
     - APB completer signals
   * - ``scan_en``, ``scan_in[15:0]``
     - in
     -
     - scan shift enable and chain inputs; ``scan_en`` is low in functional use
   * - ``scan_out[15:0]``
     - out
     -
     - scan chain outputs

Every valid/ready link transfers on a rising edge of ``clk`` at which both
valid and ready are high. A sender must hold valid and data stable until the
transfer. The block's own ``cmd_ready``, ``exp_ready`` and ``cmp<n>_ready``
come straight from registers and may fall without a transfer. ``ras_valid``
and ``ras_data`` are held stable until ``ras_ready`` takes the beat.

Command link
------------

Each transfer carries one draw record. The block keeps up to eight records
besides the one that the allocator is working on.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - meaning
   * - ``[127:120]``
     - ``draw_id``
     - copied into every batch beat of the draw
   * - ``[119:96]``
     - ``group_count``
     - number of amplification groups in the draw; zero makes a draw with no groups
   * - ``[95:64]``
     - ``task_base``
     - mesh-task index of the draw's first task
   * - ``[63:0]``
     - reserved
     -

Draws own consecutive ranges of group sequence numbers, in record order. With
sequence numbers starting at zero after a core reset, the first draw owns
groups ``0`` to ``group_count - 1``, the next draw the following
``group_count`` groups, and so on. A draw with ``group_count`` zero is taken
and counted but owns no group. A group is held until the record of its draw has
arrived.

Export link
-----------

A result is one header beat followed by its payload beats, on consecutive
transfers with no other result's beat between them. Idle cycles between the
beats of one result are allowed.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - meaning
   * - ``[127:112]``
     - ``seq``
     - group sequence number, modulo 65,536
   * - ``[111:89]``
     - ``task_count``
     - mesh tasks in the group, 0 to 4,194,304
   * - ``[88:83]``
     - ``payload_bytes``
     - inline payload length, 0 to 32
   * - ``[82:0]``
     - reserved
     -

A header with ``payload_bytes`` of 1 to 16 is followed by one payload beat,
and one with 17 to 32 by two. Payload byte ``k`` is ``exp_data[8k+7:8k]`` of
the first payload beat for ``k`` below 16, and ``exp_data[8(k-16)+7:8(k-16)]``
of the second beat otherwise. A ``payload_bytes`` value above 32 is taken as
32, sets ``STATUS.BAD_LENGTH`` and counts in ``RESULT_ERRORS``. The result is
still used.

A ``task_count`` above 4,194,304 is outside the export fabric's contract and
is not checked. What the block does after such a result is not specified.

Results arrive out of order. The export fabric must keep to one rule: it
delivers no result more than 255 sequence numbers ahead of the oldest result
of the current draw stream that it has not delivered yet. The block holds the
results in a window of 512 sequence numbers that starts at the head. The head
is the oldest group that the ring has not yet passed to the allocator. The
allocator can hold groups beyond the one it is cutting, so the head cannot be
seen at the ports. Each header is classified by its distance
``d = (seq - head) mod 65536``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - distance
     - outcome
   * - ``d`` below 512, sequence not held
     - accepted
   * - ``d`` below 512, sequence already held
     - duplicate: dropped with its payload beats, ``STATUS.RESULT_ERROR`` set, ``RESULT_ERRORS`` counted
   * - ``d`` from 512 to 32,767
     - ahead of the window: the header waits and ``exp_ready`` stays low until the head has moved to within 512.
       The waiting header has been transferred, and the link can take one more beat behind it before
       ``exp_ready`` falls.
   * - ``d`` of 32,768 or more
     - stale (behind the head): dropped with its payload beats, ``STATUS.RESULT_ERROR`` set, ``RESULT_ERRORS`` counted

A waiting header cannot deadlock under the fabric's rule. The head only waits
for a result that has not been delivered, and every result more than 255 ahead
of it is then still undelivered as well. A header with tasks that would be
accepted also waits, in the same way, while no payload slot is free. Duplicate
and stale results never wait. The 255-sequence rule keeps this from
deadlocking: results beyond the oldest undelivered one hold
at most 255 of the 256 slots. A result with ``task_count`` zero
(a culled group) is accepted, makes no batch, holds no payload slot, and its
payload beats are read and dropped.

Cluster ports
-------------

Each cluster port carries one beat per cycle when ``clu<n>_valid`` is high.
``clu<n>_data[95:94]`` gives the beat's kind. A cluster has no ready. The block
never has more than 32 batches issued to one cluster and not yet retired
(32 credits per cluster).

.. list-table:: Batch beat (``[95:94]`` = 0)
   :header-rows: 1
   :widths: 20 22 58

   * - bits
     - field
     - meaning
   * - ``[93:85]``
     - ``batch_slot``
     - batch index modulo 512; echoed in the completion
   * - ``[84:77]``
     - ``payload_slot``
     - payload slot of the group; echoed in the completion
   * - ``[76]``
     - ``last``
     - the group's last batch; echoed in the completion
   * - ``[75]``
     - ``payload_sent``
     - this group's payload was sent to this cluster ahead of this beat
   * - ``[74:70]``
     - ``task_count_m1``
     - tasks in the batch minus one (1 to 32 tasks); echoed in the completion
   * - ``[69:38]``
     - ``first_task``
     - mesh-task index of the batch's first task in the draw's index space, modulo 2^32
   * - ``[37:16]``
     - ``group_offset``
     - offset of the batch's first task within its group
   * - ``[15:8]``
     - ``draw_id``
     - from the draw record
   * - ``[7:0]``
     - reserved
     -

.. list-table:: Payload beat (``[95:94]`` = 1, 2 or 3 for beat 0, 1 or 2)
   :header-rows: 1
   :widths: 20 22 58

   * - bits
     - field
     - meaning
   * - ``[93:86]``
     - ``payload_slot``
     - slot that this payload is stored under
   * - ``[85:0]``
     - ``payload_part``
     - bits ``[86j+85:86j]`` of the 256-bit payload for beat ``j``

The 256-bit payload holds byte ``k`` at bits ``[8k+7:8k]``. A payload of
``L`` bytes is sent in ``ceil(8L/86)`` beats: none for 0 bytes, one for 1 to
10, two for 11 to 21 and three for 22 to 32. Bits at and above ``8L`` are
undefined and must be ignored.

Batches are numbered in one sequence over all groups and draws, from 0 after a
core reset. A group with ``T`` tasks makes ``ceil(T/32)`` batches in order:
every batch but the last carries 32 tasks, and no batch holds tasks of two
groups. ``first_task`` of a batch is ``task_base`` plus the task counts of the
draw's earlier groups plus ``group_offset``.

Payload delivery follows these rules:

- A cluster receives a group's payload once, before its first batch of that
  group, and only when ``payload_bytes`` is not zero. That batch has
  ``payload_sent`` set and no other batch of the group has.
- The beats of one payload delivery are sent on consecutive cycles in beat
  order with nothing between them.
- Payload beats can arrive before batches of earlier groups that are still
  waiting at the same port. The cluster stores the payload under
  ``payload_slot`` and replaces whatever that slot held. A slot is not given
  to another group until every batch of its group has retired, so no pending
  batch refers to a slot that is being replaced.
- Batch beats to one cluster keep batch index order.

Which cluster gets a batch is the block's choice. A cluster is eligible when it
is enabled in ``CLUSTER_ENABLE``, holds a credit and has room in its port queue,
and the batches of one cycle go to different eligible clusters. Each port queue
holds four batches. A batch counts against its cluster's room from its choice
through the cycle in which it appears at the port. The two
revisions take the eligible clusters in different orders.

The base chooses round-robin, in the order 0 to 15. After a core reset the
first batch goes to the first eligible cluster from cluster 0, and each later
batch to the first eligible cluster after the one that took the batch before
it. At light load, when every enabled cluster is eligible, consecutive batches
therefore go to consecutive enabled clusters.

The final drop weights the clusters by occupancy, the number of mesh tasks sent
to a cluster whose completions have not been accepted (``OCCUPANCY<n>``). Below,
``O(t)`` is a cluster's occupancy at the start of cycle ``t``, and the choice of
cycle ``t`` is the one made in that cycle.

- A batch chosen for a cluster in cycle ``t`` adds its ``task_count_m1 + 1``
  to ``O(t+1)``. A completion accepted at its scoreboard bank in cycle ``w``
  subtracts its ``task_count_m1 + 1`` from ``O(w+2)`` of the cluster whose port
  it arrived on. A dropped completion changes nothing.
- What is added and subtracted at one edge is applied together and clamped
  once: ``O(t+1) = min(max(O(t) + added - subtracted, 0), 2047)``. With
  ``OCCUPANCY3`` at 4, a 5-task batch and a 32-task completion that enter
  together give 0. At 2,040, a 32-task batch and a 32-task completion give
  2,040. While clusters keep to the rules for completions below, an occupancy
  stays between 0 and 1,024 and the clamp never acts.
- In the choice of cycle ``t``, a cluster's weight is ``O(t-1)``, or zero while
  ``O(t-1)`` is below ``SPLIT_THRESHOLD``. A cluster is recent when it took a
  batch in cycle ``t-1`` and its ``O(t)`` is at or above ``SPLIT_THRESHOLD``.
  Both use the threshold as it was in cycle ``t-1``.
- The eligible clusters are ranked with the clusters that are not recent
  first, then by weight, lowest first, and then in round-robin order starting
  at the pointer. The cycle's batches, in batch index order, take the clusters
  in rank order.
- The pointer is cluster 0 after a core reset. After each cycle that
  dispatches, it moves to the cluster after the one that took the cycle's last
  batch.

A batch therefore acts on the choice of the next cycle only through the recent
flag, and is in the weights from the choice after that. A completion can
end a recent flag from the choice of the second cycle after its bank write and
is in the weights from the choice of the third. After a core reset no cluster
is recent and every weight is zero.

For example, take three batches in every cycle from 69-task groups (32, 32 and
5 tasks), every cluster eligible and no completion accepted. The pointer is at
cluster 3, and no batch was dispatched in the cycle before the first one shown.
At the start of both the first cycle and the one before it, the occupancies
were 40 on cluster 0, 0 on cluster 1, 12 on clusters 2 and 3 and 50 on every
other cluster. The batches of three consecutive cycles go to these clusters,
in batch order:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - ``SPLIT_THRESHOLD``
     - first cycle
     - second cycle
     - third cycle
   * - 0 or 1
     - 1, 3, 2 (pointer to 3)
     - 0, 4, 5 (pointer to 6)
     - 2, 1, 3 (pointer to 4)
   * - 20
     - 3, 1, 2 (pointer to 3)
     - 2, 0, 4 (pointer to 5)
     - 1, 3, 5 (pointer to 6)
   * - 1,025 or more
     - 3, 4, 5
     - 6, 7, 8
     - 9, 10, 11

At threshold 0, clusters 1, 2 and 3 are recent in the second cycle, so the
batches pass over them although their weights still show the first cycle's
start. At 20, cluster 2 holds 17 tasks after its 5-task batch, stays below the
threshold and is not recent, so it keeps its round-robin turn at weight zero.
With ``SPLIT_THRESHOLD`` at 1,025 or more, and clusters keeping to the rules
for completions, every weight is zero and no cluster is recent, so the order is
exactly the base's, also when credits bind.

The choice cannot be seen at the ports directly, but two timings tie it to them.
A completion that does not wait for its bank is accepted in the third cycle
after the cycle that ends with its transfer. A batch of a group without payload
that finds its port queue empty appears at its port in the fifth cycle after
the cycle of its choice, together with every other such batch of that choice.

``CLUSTER_ENABLE`` must keep at least ``LANES`` clusters (three) enabled while
batches are pending. The batches of one cycle are placed together on different
clusters or not at all, so with fewer enabled clusters a group of ``LANES`` or
more batches is never placed and dispatch stops until more clusters are enabled.

Completion ports
----------------

A cluster sends one completion per batch, on the completion port of its own
number, in any order. ``cmp<n>_ready`` is registered.

.. list-table::
   :header-rows: 1
   :widths: 20 24 56

   * - bits
     - field
     - meaning
   * - ``[47:39]``
     - ``batch_slot``
     - from the batch beat
   * - ``[38:31]``
     - ``payload_slot``
     - from the batch beat
   * - ``[30]``
     - ``last``
     - from the batch beat
   * - ``[29:25]``
     - ``task_count_m1``
     - from the batch beat
   * - ``[24:13]``
     - ``primitive_count``
     - primitives that the batch emitted
   * - ``[12:0]``
     - ``output_pointer``
     - where the batch's output lies, passed to the raster front end

A completion is accepted only for a batch slot that is issued and not yet
completed. Any other completion (a duplicate, one for a slot that was never
issued, or one that arrives before its batch was issued) is dropped. It sets
``STATUS.COMPLETION_ERROR`` and counts in ``COMPLETION_ERRORS``.

A completion is judged when it reaches its scoreboard bank, not when it is
transferred, so a completion sent for a slot shortly before the slot is issued
can be taken for the new batch. A duplicate is detected only while its slot has
not been issued again; the next batch in that slot is issued at the earliest 512
batches later. Clusters must send at most one completion per batch, and never one
for a batch that they have not received.

Completions wait in the block until the write arbiter of their scoreboard bank
takes them, which can be up to 48 cycles when all 16 ports hold completions for
one bank. Completions on one port are taken in arrival order. Completions for
one slot that wait on different ports at the same time are taken in arbitration
order, not arrival order: the first one taken is accepted and the other is
dropped as a duplicate. Which one is accepted is not specified.

The block takes the echoed fields as sent. A completion sent on another
cluster's port for an issued slot is not detected: its credit returns to the
port on which it arrived.

Raster output
-------------

Completed batches leave in batch index order, up to four records in each beat.
Record ``i`` is ``ras_data[64i+63:64i]``. Valid records fill a beat from record
0 upwards, and record 0 is the oldest.

.. list-table:: Batch record
   :header-rows: 1
   :widths: 20 24 56

   * - bits
     - field
     - meaning
   * - ``[63]``
     - ``valid``
     - the record holds a batch
   * - ``[62:54]``
     - ``batch_slot``
     -
   * - ``[53:50]``
     - ``cluster``
     - port on which the completion arrived
   * - ``[49]``
     - ``last``
     - from the completion
   * - ``[48:44]``
     - ``task_count_m1``
     - from the completion
   * - ``[43:32]``
     - ``primitive_count``
     - from the completion
   * - ``[31:19]``
     - ``output_pointer``
     - from the completion
   * - ``[18:0]``
     - reserved
     -

A beat is sent as soon as one record is ready, so a beat may hold fewer than
four records. ``ras_ready`` may be low for any number of cycles. The block then
stops retiring once its 16-record output queue is full, and completions wait.
The beat held at the port is not part of the queue, so up to 20 records can be
retired and not yet taken. A record with ``valid`` low is all zero.

A batch retires when it leaves for the output queue. Its credit returns to the
cluster of its record, and a record with ``last`` set frees its group's payload
slot.

APB registers
-------------

The APB completer follows the AMBA 3 APB protocol with wait states. Each access
to a register passes into ``core_clk`` and back, so an access has three to six
wait states. ``apb_paddr[1:0]`` is ignored. Addresses not listed answer with
``apb_pslverr`` high, read data zero and no effect. Writes to read-only
registers have no effect and no error. Register bits that are not listed read
zero, and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 24 8 14 44

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4354_0001
     - block identifier and version, 0x4354_0002 in the final drop
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``PAUSE``: no batch is dispatched while set; batches already dispatched still leave
   * - 0x008
     - ``CLUSTER_ENABLE``
     - RW
     - 0xFFFF
     - bit n: cluster n may be chosen for new batches; bits 31:16 read zero
   * - 0x00C
     - ``STATUS``
     - W1C
     - 0
     - bit 0 ``COMPLETION_ERROR``, bit 1 ``RESULT_ERROR``, bit 2 ``BAD_LENGTH``; sticky, cleared by writing one
   * - 0x010
     - ``LANES``
     - RO
     - ``LANES``
     - the lane count
   * - 0x014
     - ``SPLIT_THRESHOLD``
     - RW
     - 0
     - final drop only: bits 10:0, occupancy below which a cluster weighs zero in
       the cluster choice. A write of 2,048 or more sets 2,047. Bits 31:11 read
       zero.
   * - 0x020
     - ``DRAWS``
     - RO
     - 0
     - draw records transferred on the command link
   * - 0x024
     - ``RESULTS``
     - RO
     - 0
     - results accepted, culled groups included. A result counts when it is
       accepted, after any wait for the window or a payload slot.
   * - 0x028
     - ``BATCHES_ISSUED``
     - RO
     - 0
     - batch beats dispatched
   * - 0x02C
     - ``BATCHES_RETIRED``
     - RO
     - 0
     - batch records retired
   * - 0x030
     - ``COMPLETION_ERRORS``
     - RO
     - 0
     - completions dropped
   * - 0x034
     - ``RESULT_ERRORS``
     - RO
     - 0
     - duplicate and stale results, and lengths above 32. A duplicate or stale
       result with ``payload_bytes`` above 32 counts twice.
   * - 0x040 + 4n
     - ``CREDIT<n>``
     - RO
     - 32
     - batch credits that cluster n holds, n = 0 to 15
   * - 0x080 + 4n
     - ``OCCUPANCY<n>``
     - RO
     - 0
     - final drop only: bits 10:0, occupancy of cluster n, n = 0 to 15

Between accesses ``apb_prdata`` holds the value of the last access: its read
data, or zero after a write or an access that ended with ``apb_pslverr``.

In the base, ``SPLIT_THRESHOLD`` and ``OCCUPANCY<n>`` are not present and their
addresses answer like any address not listed.

Counters are 32 bits wide and wrap. A read of a counter, ``CREDIT<n>`` or
``OCCUPANCY<n>`` returns its value at one ``core_clk`` edge during the access.
When an error sets a ``STATUS`` bit in the same cycle as a write clears it, the
bit stays set. A write to ``CONTROL``, ``CLUSTER_ENABLE`` or ``SPLIT_THRESHOLD``
takes effect at a ``core_clk`` edge before ``apb_pready`` rises, and its order
against batches in flight is not specified.

A choice made while a ``SPLIT_THRESHOLD`` write is in progress uses either the
old or the new value, and later choices depend on it through the pointer. For
an exact order, set ``CONTROL.PAUSE``, write ``SPLIT_THRESHOLD`` and then clear
``PAUSE``. The first choice after ``PAUSE`` clears uses the new value, and no
cluster is recent in it. After a write made with batches flowing, the order
cannot be predicted until the next core reset, and a check can rely only on
these rules: the batches of one cycle go to different eligible clusters,
``OCCUPANCY<n>`` follows the rules under cluster ports, and no batch is lost or
reordered.

Resets
------

Both resets are synchronous and active low. Inside the block each reset passes
through a pipeline of registers, so the logic enters and leaves reset a few
cycles after the pin changes.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - reset
     - minimum length
     - effect
   * - ``rst_n`` alone
     - 64 ``clk`` cycles
     - All core state returns to its reset value: ring, payload slots, batch and
       sequence numbers, credits (32 each), occupancies (0), the choice
       pointer (cluster 0) with no cluster recent, issued and completed slots,
       output queue, configuration registers and counters. While the core
       logic is in reset ``cmd_ready``, ``exp_ready`` and every
       ``cmp<n>_ready`` are low and ``clu<n>_valid`` and ``ras_valid`` are low. An APB access during a core
       reset ends with ``apb_pslverr`` high and has no effect. An access in
       progress when ``rst_n`` falls ends normally if the core answered it
       before its logic entered reset, and otherwise with ``apb_pslverr`` high.
       Either way the reset leaves no effect of it.
   * - ``presetn`` alone
     - 4 ``pclk`` cycles
     - The APB completer returns to idle, and ``apb_pready`` is low while it is in
       reset. Core registers keep their values. A write that had already been
       passed into ``core_clk`` is completed; none is half done.
   * - both
     - both lengths
     - Both of the above. The resets may be applied and released in any order.

The 64-cycle minimum of ``rst_n`` covers the reset pipelines and lets the APB
side see the core reset and abandon an access in flight, so that no request
crosses into the core after its reset ends.

After ``rst_n`` is released, ``cmd_ready``, ``exp_ready`` and ``cmp<n>_ready``
rise within eight ``clk`` cycles. After ``presetn`` is released, the next APB
access is served normally.

What a core reset asks of the neighbours:

- Before ``rst_n`` is released, every cluster must drop all batches and
  completions that it holds, because batch slots, payload slots and credits
  restart. A completion for a batch sent before the reset would otherwise be
  taken for a new batch with the same slot.
- The export fabric restarts at sequence number 0 with a header beat, and the
  command processor with a new draw record.
- The raster front end drops nothing: every record it took before the reset is
  complete.

Latency
-------

With the block idle (no group in the ring or the allocator, every cluster
holding credits), the first batch beat of a result appears at its cluster port
at most 12 cycles after the result's header beat is transferred. Cycle 0 is the
``clk`` cycle that ends with the header transfer, and the latency is the number
of the cycle in which ``clu<n>_valid`` is high with that batch beat. The
payload beats that precede it count in the 12 cycles when the result's payload
beats follow its header without idle cycles.
