Capim-TD specification
======================

Capim-TD is the mesh-task distributor of one shader engine. A GPU carries six,
each feeding 16 compute clusters. The block takes amplification-group results
from the export fabric out of order, restores their order, gives each group its
range in the draw's mesh-task index space, cuts the ranges into batches of up to
32 tasks and sends the batches to the clusters. Clusters complete batches out of
order, and the block releases them to the raster front end in batch order.

The block is ``capim_td``, one flat level in ASAP7, clocked at 937.5 MHz
(``core_clk``, 1066.6 ps), with 16 SRAM macros. It comes in two revisions that share the outline, the pins and the
targets: ``base``, with round-robin cluster choice, and ``final``, with the
occupancy-weighted choice of the final RTL drop.

What is seen at the ports and registers, with every format, is in the Capim-TD
interface. This page explains how the block works inside and why.

Normal operation
----------------

A draw record arrives on the command link and waits in an eight-entry FIFO.
Results of the draw's groups arrive on the export link, one 128-bit beat per
cycle: a header with the group's sequence number, task count and payload length,
then up to two payload beats. Intake gives each result with tasks a payload
slot, writes the payload into the payload store and the header into the reorder
ring, and marks the group arrived once its last payload beat is in the store.

The ring head advances over arrived groups in sequence order, up to ``LANES``
groups a cycle, and hands them to the allocator. The allocator reads each
group's payload into its payload buffer, computes the group's first task index
from the draw's base (a prefix sum over the draw's earlier groups), and cuts the
group into batches of 32 tasks, the last one shorter. It emits ``LANES`` batches
per cycle, each with the next batch index.

The cluster choice gives every batch of the cycle a different cluster that holds
a credit and has room in its port queue. The crossbar carries the batches in two
register stages, one at the centre and one at each long edge, into the port
queues. A batch that is its cluster's first of the group is marked, and the edge
payload sender broadcasts the group's payload to every port on its edge that
holds a marked batch of the group, ahead of the batch.

Clusters send completions on their own ports. The completion FIFOs at the edges
feed per-bank write arbiters at the centre, which write the completion into the
scoreboard and set its done bit. The grant returns to the edge from a register
one cycle later, which keeps the long wires to each edge out of a loop, and a
port can therefore pass one completion every two cycles. Each cycle the
retirement loop counts the done slots in a row at its pointer, up to eight, and
moves the pointer past them. The retired records are read from the scoreboard
into the output queue, and leave four to a raster beat. Their credits return to
the choice logic, and the last batch of each group frees the group's payload
slot.

Units and pipeline
------------------

The units and the signals between them are listed in Capim-TD units and
internal interfaces. Their placement on the die is given under Floorplan below.

The latency path of a group with a 32-byte payload, with the block idle and the
payload beats following the header without a gap, is:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - stage
   * - 0
     - header beat transferred into the export link register
   * - 1
     - header decoded and classified, payload slot taken, idle bypass
   * - 2
     - group on the group stream, straight into the allocator's window; payload
       beat 0 written into the payload buffer
   * - 3
     - batch cut into the batch queue; payload beat 1 written
   * - 4
     - cluster choice into the lane registers, batch slot issued to the scoreboard
   * - 5
     - marking and the centre crossbar register; the edge sender opens the
       delivery and reads payload beat 0
   * - 6
     - edge crossbar register; payload beat 0 in the edge register
   * - 7
     - batch into the port queue; payload beat 0 into the port output register
   * - 8 to 10
     - payload beats 0, 1 and 2 at the port
   * - 11
     - batch beat at the port

This was the first RTL, which the bench measured at 11 cycles (``latency`` run,
commit 0c27ee0). To shorten the placed paths into the edge payload senders, the
marked lanes are now registered as they enter each sender, which adds one cycle
to the payload path: the payload beats reach the port in cycles 9 to 11 and the
batch beat in cycle 12, the limit (``latency`` run, commit 35f83a0). A batch with
no payload reaches its port in cycle 9.

A result whose header already waits at the head goes through the payload store
instead. Counting from the cycle that ends with its last payload beat (cycle 0),
that beat is written into the store in cycle 2, the store reports the slot
complete in cycle 3, and in cycle 4 the head takes the group and reads its ring
entry. The group is on the group stream in cycle 6, where the allocator starts
its store read and gives it a payload buffer entry. From there it follows the
table above four cycles later, so with an idle cluster its payload beats reach
the port in cycles 13 to 15 and its batch beat in cycle 16. Up to its store
read, only a shortage of payload buffer entries can hold it back (see payload
buffer under Protocol decisions).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 50

   * - memory
     - macros
     - organisation
     - access
   * - reorder ring
     - 4 x ``fakeregfile_128x64``
     - 512 entries
     - Sequence ``s`` is in bank ``s[1:0]``, row ``s[8:2]``. One write per cycle
       from intake. Each cycle the head reads up to four consecutive entries,
       which lie in four different banks.
   * - payload store
     - 4 x ``fakeram_256x64``
     - 256 slots of 32 bytes
     - Slot ``k`` is row ``k`` of every bank, bytes ``8b`` to ``8b+7`` in bank
       ``b``. An export payload beat writes two banks. A read takes the whole
       slot in one cycle, once per group. Reads win, and writes wait in a
       two-beat buffer.
   * - scoreboard
     - 8 x ``fakeregfile_64x64``
     - 512 batch slots
     - Slot ``i`` is in bank ``i[2:0]``, row ``i[8:3]``. One completion write per
       bank per cycle through a 16-way round-robin arbiter. Retirement reads the
       eight slots at its pointer, which lie one in each bank.

Neither the ring nor the scoreboard ever reads and writes one row in the same
cycle. A ring row is written only for a sequence that is not present and read
only once it has arrived. A scoreboard row is written only while its slot is
issued and not done, and read only once it is done. Assertions in the RTL hold
both rules, so the macros' behaviour in that case never matters. Our own models
of the regfiles return the old row.

The smaller arrays of the RTL, such as the intake's draw entries and the
completion FIFOs, are flip-flops. Synthesis maps them to registers word by word
before generic synthesis, so that every flop keeps the RTL name of its word and
bit, which sign-off's register matching against the RTL needs. Left to the
generic flow, memory sharing widened 17 of them (``u_intake.draw_entry[1][5]``
then held word 4, bit 5) and the read-address registers were copied under
generated names, and 13,737 registers of the first full pass could not be shown
equal to the RTL. The word-by-word mapping costs about 1.4% of cell area.

Ring word
    ``[36:14]`` task count, ``[13:6]`` payload slot, ``[5:0]`` payload bytes;
    ``[63:37]`` zero.

Scoreboard word
    ``[53:50]`` cluster (the completion port), ``[49:19]`` the completion's bits
    30 to 0 (last, task count minus one, primitive count and output pointer),
    ``[18:11]`` payload slot; the other bits zero.

The remaining formats (command records, export beats, batch and payload beats,
completions and raster records) are given in the interface document.

Protocol decisions
------------------

Order restoration
    The ring holds 512 sequence numbers from the head. The export fabric keeps to
    the 255-sequence rule of the interface, which bounds the distance of a
    delivered result from the oldest undelivered one, not from the head. A legal
    stream can therefore put a result 512 or more ahead of the head, for example
    when group 0 has 2^22 tasks and the following zero-task groups arrive in order.
    Such a result waits at intake with ``exp_ready`` low until the head has moved.
    It cannot deadlock: the head waits only for an undelivered result, and every
    result more than 255 beyond that one is still undelivered too. A result more
    than 32,767 behind the head is stale, and one whose sequence is already
    present is a duplicate. Both are dropped and counted.

Payload slots
    A result with tasks takes a payload slot at intake and keeps it until the
    record of its group's last batch retires, because until then a cluster may
    still run a batch that refers to the slot. A result with zero tasks makes no
    batch, so it takes no slot and its payload beats are dropped. Otherwise its
    slot would never be freed, and 256 such results would stop the export link.
    Under the 255-sequence rule at most 255 slots are held by results beyond the
    oldest missing one, so that result always finds a slot once retirement frees
    the slots of the groups before it.

Payload delivery
    Whether a batch needs its group's payload sent first is decided at dispatch,
    from a 16-bit mask per group of the clusters that already have it, and never
    by comparing slot numbers, since slots are reused. The edge payload sender
    keeps a queue of deliveries and broadcasts each group's payload once to every
    port on its edge that holds a marked batch of it. Round-robin order puts
    consecutive batches of a group on consecutive clusters of one edge, so one
    broadcast serves a whole group of up to eight batches on that edge. A delivery
    stays open while batches of its group are still being dispatched to that edge,
    and closes when the group's last batch has passed, when no batch of it came in
    the last cycle, or when all eight ports are in it.

    The marking stage hands every lane of a dispatch to both senders, with the
    batch's mark, group end, payload buffer entry and payload length. Only a
    batch with a payload is marked or ends its group for the senders. A group
    without a payload has no delivery to close and no entry to free, so its last
    batch leaves ``lane_last`` low. While a dispatch is in the marking stage, a
    lane without a batch has a length of zero, because the cutter clears every
    lane that it does not fill. In other cycles the lanes keep the values of the
    last dispatch, so a sender takes a lane only while its ``lane_valid`` is
    set.

    Each payload buffer entry has a valid bit per export payload beat. The sender
    sends a payload beat only when the export beats that hold its bits have
    arrived. This matters for the idle bypass, where a group's batches can reach
    the ports before its payload beats have crossed the export link.

Payload buffer
    The allocator keeps the payloads of up to eight groups, one in each payload
    buffer entry. A group with a payload takes a free entry when it enters the
    window, for its store read or its idle bypass. It keeps the entry until its
    last batch has been dispatched and both edge senders have read the last beat
    of its deliveries, and the entry is free again from the cycle before that
    beat reaches the ports.

    While the allocator is idle (group FIFO and window empty, no store read in
    the two cycles before), it keeps its lowest free entry for an idle bypass,
    and it still keeps it in the cycle after a group arrives. A group read from
    the store in that time takes another free entry in the cycle it arrives. It
    waits only when no other entry is free, and then for at most two cycles,
    until the kept entry is given up. The entries are interchangeable, so the
    number of free entries decides whether a group waits, and which ones are free
    never does. For example, when the eight groups ahead of it still hold their
    entries while one edge sends their payloads in turn, a group read from the
    store once the first two payloads have gone has the timing of an idle block.

Idle bypass
    The ring and the payload store cost about four cycles on the latency path. When
    the block is idle and a header arrives for the head sequence, intake hands the
    group straight to the allocator, and its payload beats go straight to a
    payload buffer entry. Such a group is never written into the ring or the
    payload store, and it never sets a present or arrived bit. A stale arrived bit
    left behind by a bypassed group would be taken for group ``s + 512`` one ring
    turn later.

Completions
    A scoreboard word is written once, when the completion is accepted. It holds
    the cluster number (the port it came in on), the primitive count and the
    output pointer, and the fields that retirement needs from dispatch (payload
    slot, last batch of the group, task count), which the cluster echoes from the
    batch beat. Credits return to the recorded cluster, and the payload slot is
    freed when a record with ``last`` set retires.

    A 512-bit issued vector is set at dispatch and cleared at retirement. A
    completion is accepted only for a slot that is issued and not done, and any
    other is dropped, flagged in ``STATUS`` and counted. Without this check a
    duplicated completion would set a done bit for the slot's next owner 512
    batches later, which would then retire before it completed. The check is made
    where the bank arbiter grants the write, one grant per bank per cycle, so two
    completions for one slot in one cycle are taken one after the other and the
    second finds the slot done.

    The echoed fields and the port number are trusted. A completion sent on the
    wrong port for an issued slot returns its credit to that port's cluster. This
    is a known limitation: guarding it needs the dispatch cluster of all 512 slots
    (2,048 flip-flops), and a cluster that misroutes completions is already
    broken.

Credits and slots
    Each cluster holds 32 credits, 512 in all, one per scoreboard slot. A credit is
    taken at dispatch and returned at retirement, so at most 511 batches are
    dispatched and not retired when the next one is chosen, and its slot
    (batch index modulo 512) was freed by retirement at least one batch earlier.

Core reset and the clusters
    A core reset restarts batch slots, payload slots and credits. Clusters must
    drop all their batches and completions before ``rst_n`` is released. A bench
    that resets its cluster models together with the block would not show what
    happens otherwise: an old completion for slot 5 would be taken for the new
    batch in slot 5.

Occupancy-weighted choice
-------------------------

The final drop changes only the order in which the choice stage takes the
eligible clusters. Eligibility stays as it is (enabled, holding a credit, room
in the port queue), the batches of a cycle still go to different clusters or
not at all, and the choice keeps its own cycle (cycle 4 of the latency path).
The dispatch condition, the 12-cycle latency and the pipeline around the choice
are therefore those of the base. The observable rule, with its timing and
registers, is given under cluster ports in the interface document.

Counts
    ``ctd_place`` keeps a count per cluster of the mesh tasks that the cluster
    has been sent and has not yet completed. A batch adds its task count when it
    is dispatched. A completion subtracts the task count that it echoes, from
    the count of the port it came in on, once the scoreboard has accepted it,
    and a dropped completion subtracts nothing. A batch is counted from its
    dispatch until its completion is accepted, which lies inside the time it
    holds its credit (dispatch to retirement). A cluster therefore has at most
    32 batches in its count, and at 32 tasks each the count cannot pass 1,024.
    The counts are 11 bits wide.

    A cluster gets at most one batch per cycle from the choice and has at most
    one completion accepted per cycle, because its completion port has one head.
    What arrives for a count at one edge is applied in one step, count plus
    added minus subtracted, and the result is clamped once to 0 to 2,047. The
    hardware has no order between the two, so we do not clamp after each of
    them. In legal traffic the clamp never acts. Only a cluster that breaks the
    completion rules, with a completion on another cluster's port or a wrong
    echoed task count, can make a count saturate (below 0 or above 2,047), and
    the count then stays wrong until the next core reset, as the credit does.
    The counts never decide eligibility, so a wrong count can skew the balance
    but cannot stop dispatch.

Order
    Each cluster has a weight, which is its count, or zero while the count is
    below ``SPLIT_THRESHOLD``. Lane 0, the oldest batch of the cycle, takes the
    eligible cluster that ranks first, lane 1 the next one, and so on. Clusters
    rank by weight, lightest first, and clusters of equal weight in round-robin
    order from the base's pointer. The pointer still moves past the cluster that
    took the cycle's last batch.

    The weights come from a table that is formed a cycle ahead (see timing
    below), so the choice of cycle ``t`` weighs the counts as they stood at the
    start of cycle ``t-1`` and does not see the batches dispatched in cycle
    ``t-1``. On its own, that would let a burst put batches on the same light
    cluster in two consecutive cycles. At threshold 0 and with counts of 40, 0,
    12 and 12 on clusters 0 to 3, for example, cluster 1 would take a 32-task
    batch in cycle ``t-1`` and, still weighing 0 in the table, another one in
    cycle ``t``. A cluster that took a batch in cycle ``t-1`` and whose count at
    the start of cycle ``t`` is at or above the threshold is therefore *recent*,
    and recent clusters rank after every cluster that is not.

    A cluster that stays below the threshold after its batch is not recent,
    because its weight is zero whether the table has seen the batch or not. We
    keep this condition so that clusters below the threshold stay in plain
    round-robin order. Without it a cluster from the previous cycle could be
    passed over when credits bind, and no threshold would give the base's order.

    Every lane sees the same table and recent flags. We do not add an earlier
    lane's batch to the count that a later lane reads. Each cluster takes at
    most one batch a cycle anyway, so the earlier lane's cluster simply drops out
    of the order, and the lanes cannot all land on the one least-occupied
    cluster.

    A batch dispatched in one cycle therefore acts on the next cycle's choice
    through its recent flag, and on the choice after that through its weight. An
    accepted completion passes a register in ``ctd_score`` and is subtracted in
    the count update of the cycle after its bank write, so it is in the count
    from the second cycle after the bank write. It can end a recent flag in the
    choice of that cycle, and it is in the weights from the choice of the third
    cycle after the bank write.

Split threshold
    The threshold sets how much load the choice ignores before it leaves
    round-robin order. Clusters below it count as equally idle and are filled
    round-robin, which keeps consecutive batches of a group on neighbouring
    clusters of one edge, where one payload broadcast serves them (see payload
    delivery under Protocol decisions). Once clusters pass it, a group's batches
    are split by occupancy, over both edges if need be, and each edge then sends
    the group's payload in a delivery of its own. The edge senders need no
    change for this.

    ``SPLIT_THRESHOLD`` is an 11-bit field and resets to 0, which weights every
    cluster by its count. A write of 2,048 or more sets it to 2,047 rather than
    keeping the low bits, so that a large value never turns into full weighting
    (0x800 would otherwise give 0). No legal count exceeds 1,024, so at 1,025 or
    more every weight is zero and no cluster is ever recent, which gives exactly
    the base's order.

    The base's choice-order tests hold on the final drop once a threshold of
    1,025 or more has been written after each core reset and before the first
    batch, as long as the clusters keep to the completion rules. A write cannot
    come sooner than about 28 core cycles after the reset ends (three ``pclk``
    cycles), so a test that sends traffic in the first cycle after a core reset,
    or resets in traffic, runs under count weighting and is checked against the
    weighted rule. With 69-task groups (batches of 32, 32 and 5 tasks) from an
    idle start at three lanes, the sixth cycle of dispatch goes to clusters 15,
    2 and 5 at threshold 0 and to 15, 0 and 1 in the base. The ``ID`` check
    changes as well, and 0x014 and 0x080 to 0x0BC no longer answer with
    ``apb_pslverr``.

    A write takes effect at some core edge before ``apb_pready``, up to 56 core
    cycles after the access starts, and choices in that window can use either
    value. Each choice uses one value, because its table and its recent flags
    are formed in the same cycle from the same register. The pointer cannot be
    read, and every later choice depends on it, so after such a write the bench
    cannot predict the order. The interface therefore gives the exact order only
    for a write made while ``CONTROL.PAUSE`` is set.

    We first looked at a threshold on the difference between two counts, so that
    two clusters within the threshold of each other would be taken round-robin.
    That relation is not transitive. With a threshold of 10 and counts of 18, 9
    and 0 on clusters A, B and C in pointer order, A comes before B and B before
    C by pointer order, while C comes before A by count, and no cluster ranks
    first. A threshold on each count alone keeps a strict order, and its compare
    feeds the table beside the pairwise ones.

Timing and size
    The base's worst path, into ``u_place.lane_cluster``, had +90.9 ps at SS on
    its second pass. Comparing the counts in the choice cycle would put the
    count fanout (about 32 pins per bit), an 11-bit magnitude compare and its
    combine with the threshold flags ahead of the rank, six to eight gate levels
    more, and would leave that path near -40 ps. The choice cannot move to a
    cycle of its own either, because the batch beat already reaches its port in
    cycle 12, the limit. The compares are therefore made a cycle ahead.

    In each cycle, the 16 counts are compared with the threshold and the 120
    pairs of weights with each other, and the results are registered as a table
    of two bits per pair (the first lighter, the second lighter, neither for
    equal), 240 flip-flops. This takes about 12 gate levels from the count
    registers, in a cycle of its own. The choice of the next cycle then starts
    from registers only, which are the table, the 16 recent flags, the pointer
    and the eligibility vector. For each pair it decides which cluster goes
    first (recent flags, then the table, then the pointer for equal weights),
    and it forms each cluster's rank as a saturating count of the eligible
    clusters ahead of it. The rank is a thermometer code up to ``LANES``, as in
    the base, and lane k takes the eligible cluster of rank k. The count over 15
    inputs replaces the base's count over 32 round-robin positions. We estimate
    the path at the base's plus about one gate level, some +65 ps at SS, and the
    trial placement of the final RTL decides.

    The next counts cannot be prepared for just two outcomes, because the task
    count that a cluster adds depends on the lane that takes it. A 69-task group
    gives lanes 0, 1 and 2 batches of 32, 32 and 5 tasks. Before the rank
    settles, each cluster therefore prepares ``LANES`` + 1 values, each clamped
    to 0 to 2,047. One is the count less its completion, for when it is not
    chosen, and the others add the task count of lane k for each lane k. Its own
    rank selects one of them. When the cluster is chosen, its recent flag for
    the next cycle is the selected value's compare with the threshold. Every
    prepared value is compared, and the rank selects the flag as it selects the
    count. The adds, clamps and compares take about 13 gate levels from
    registers and run beside the rank, so the count and flag registers end one
    select behind ``lane_cluster``.

    ``SPLIT_THRESHOLD`` is held in ``ctd_place``, beside the table logic. In
    ``ctd_ctrl``, in the south band, it would sit 100 to 130 um from the centre,
    and its 11 bits, fanned out to 16 compares and the recent flags, would pay
    roughly 40 to 60 ps of buffered wire at SS. ``ctd_ctrl`` decodes the write
    from its held APB bus and sends ``ctd_place`` a load strobe with the value,
    already limited to 2,047, and the register loads at the edge at which
    ``ctd_ctrl`` loads its own. The APB side holds only bits 15:0 of the write
    data, so for the limit it also holds a flag that is set when any of bits
    31:16 is set. A read returns the register in ``ctd_place``.

    The table, the recent flags, the counts and the threshold add about 450
    flip-flops to the base.

Resets
    A core reset clears the counts and the recent flags, sets every table entry
    to equal, returns the pointer to cluster 0 and ``SPLIT_THRESHOLD`` to 0,
    together with the credits. The counts can restart at zero because the
    clusters must drop all their batches before ``rst_n`` is released. An APB
    reset alone leaves the counts and the threshold as they are, and a threshold
    write that has already passed into ``core_clk`` completes.

Effect on throughput
    The throughput model (``--placement least-occupied``) gives the figures
    below for the mixed-count workload. Its clusters complete after a latency
    that does not depend on their load, so the model can show what the new order
    costs but not what it gains. The cost comes from the credits. A cluster
    whose batches completed early has a low count, but it holds their credits
    until they retire in batch order, so the choice keeps feeding it until its
    credits run out. Cycles with fewer than ``LANES`` eligible clusters rose
    from 193 to 764 at three lanes (seed 1).

    .. list-table::
       :header-rows: 1
       :widths: 40 15 15 15 15

       * - model, mixed-count workload
         - round-robin, ``LANES`` 3
         - least-occupied, ``LANES`` 3
         - round-robin, ``LANES`` 4
         - least-occupied, ``LANES`` 4
       * - batches per cycle, seed 1
         - 2.86
         - 2.79
         - 2.92
         - 2.84
       * - batches per lane and kcycle, seed 1
         - 954
         - 929
         - 731
         - 710
       * - batches per lane and kcycle, seed 2
         - 964
         - 939
         - 739
         - 722
       * - cycles without enough eligible clusters, seed 1
         - 193
         - 764
         - 5,148
         - 5,431

    The requirement at three lanes is 875 batches per lane and kcycle. The model
    puts the base at 954 where the RTL measured 931 (2,792 batches per
    kcycle), and if the final RTL falls short of its model by the same amount,
    it lands near 906. The bench's ``workload`` run on the final RTL, at the
    reset value of the threshold, decides. For single group sizes the model's
    rates fall by at most 0.07 batches per cycle (10- and 16-batch groups with
    32-byte payloads), so the extra payload deliveries cost little.
    Thresholds of 993 and more reproduce the round-robin figures exactly.

Protocol models
---------------

Two Murphi models, run by ``make model`` with rumur, check the protocol at the
smallest size at which requests collide. The message model has a ring of four
with a window of four, a contract distance of one, two payload slots, two clusters
with one credit each, two scoreboard slots and groups of zero to two batches. It
covers out-of-order results with zero counts and duplicates, the wait rule, the
idle bypass, payload masks and delivery, credits, completions with duplicates,
strays and early ones, and retirement. The pipeline model follows retirement
cycle by cycle with two slots in two banks, two ports, up to two retirements per
cycle, a two-record queue and one record per raster beat. Both check order,
payload data, slot lifetime, exact credits and deadlock, and both pass (818,844
and 728,064 states). They leave out draw records, the payload buffer and the edge
senders, packing four records into a beat, and the completion FIFOs. Two credits
per cluster, or two rows per bank, ran past five minutes, so a payload delivery
overtaking an earlier group's batch at one port is not covered by a model.

The models found four cases, and the rules now in the interface follow from them.

#. A repeated completion that arrives after its slot has been issued again is
   taken for the new batch. The block cannot tell the two apart, so the interface
   requires one completion per batch and says how long a duplicate is detected.
#. A completion is judged when it reaches its bank. One that arrives for a slot
   just before the slot is issued is accepted for the new batch. The interface
   says so, and the bench sends its early completions well ahead of the issue
   point.
#. An output queue space count that ignores records still being read from the
   banks overfills the queue when the raster stalls. The space is the queue size
   less its occupancy and the records retired in the previous cycle.
#. A header with tasks must wait while no payload slot is free. With a contract
   distance equal to the slot count, the oldest missing result would then wait for
   ever. The contract distance (255) is one under the slot count (256).

The final drop's occupancy counts are not in either model. The choice stage
reads them, and the scoreboard writes them a few stages later, but no rule of
the protocol depends on them. They only order clusters that are already
eligible. Both models let dispatch take any cluster that holds a credit, in any
cycle, so every choice that the counts can make is already among the states
checked. A count that has not yet seen a completion changes the balance, never
ownership, data, order or progress. The testbench checks the counts themselves.

Throughput
----------

Batches retire to the raster output at four records per beat, so the rate can
never pass four batches per cycle, whatever ``LANES`` is. The cluster ports carry
16 beats per cycle in all. A group of ``B`` batches costs ``B`` batch beats and,
for up to 16 clusters, one payload delivery each (three beats for 32 bytes), so
groups of 4 to 16 batches with full payloads load the ports most: each such batch
costs four port beats, and 16 ports give exactly four batches per cycle. The
export link carries one beat per cycle and a result with 32 bytes of payload
takes three, so small groups alone cannot fill the lanes.

Mixed-count workload
    The workload is fixed here and is not tuned. Draws have 32 to 256 groups
    (uniform), a random 32-bit ``task_base`` and consecutive ``draw_id`` values.
    Group task counts are zero for 10% of groups, uniform 1 to 32 for 15%, 33 to
    256 for 25%, 257 to 512 for 35% and 513 to 2,048 for 15%. Payload lengths are
    uniform 0 to 32 bytes with random bytes. The fabric picks at random among the
    undelivered results at most 255 sequence numbers ahead of the oldest
    undelivered one, offers a beat in 95% of cycles, and leaves an idle cycle
    between a result's beats in 5% of cycles. Clusters complete each batch after a
    uniform random 40 to 160 cycles from its batch beat, so credits bind at times.
    The run is split into 2,000-cycle phases, and in every fourth phase
    ``ras_ready`` is low in a random one of 16 cycles. The rate is measured as
    raster records per 1,000 cycles over 20,000 cycles from cycle 4,000 after
    reset. The offered work exceeds what the block can take.

The requirement is at least seven eighths of ``LANES`` batches per cycle on this
workload.

Rate for each group size
    With full 32-byte payloads each result takes three export beats, so groups of
    ``B`` batches arrive at ``B/3`` batches per cycle at most. The bench's
    ``group_sizes`` run (groups in order, clusters answering after 40 cycles,
    raster always ready) measures:

    .. list-table::
       :header-rows: 1
       :widths: 28 12 12 12 12 12 12

       * - batches per group
         - 4
         - 8
         - 10
         - 12
         - 14
         - 16
       * - ``LANES`` 3, per kcycle
         - 1330
         - 2665
         - 3000
         - 3000
         - 3010
         - 3000
       * - ``LANES`` 4, per kcycle
         - 1330
         - 2670
         - 3332
         - 4000
         - 3965
         - 3861

    Up to 11 batches per group the export link sets the rate, and above that the
    lanes do. The port side carries the four beats per batch of 12- to 16-batch
    groups without loss, which is what the queue of payload deliveries is for.

Reference model
    The throughput model (``make model``) was written from this page before the
    RTL. With the workload's completion latencies it gives, at ``LANES`` 4, ``B/3``
    batches per cycle for 32-byte groups of up to eight batches, 2.9 to 3.0 for 9
    to 20 batches, and 3.11 for groups with no payload from four batches up. The
    workload runs at 2.92 with four lanes and 2.86 with three. With a fixed
    40-cycle latency, 32-byte groups of 12 to 20 batches reach 4.0, so the payload
    delivery is not what limits the workload. With 64 credits per cluster and 1,024
    scoreboard slots the model reaches 3.55 at four lanes.

The scoreboard window
    Each batch holds its scoreboard slot and its credit from dispatch until it
    retires, and retirement is in batch order. A batch therefore retires only
    after the slowest of the batches around it has completed, so on this workload
    a slot is held for about the longest completion latency (160 cycles) plus the
    dispatch and completion pipelines (15 to 25 cycles under load). With 512 slots
    the rate cannot pass about 512 / 180 = 2.85 batches per cycle. The bench
    measured 2,899 batches per kcycle at ``LANES`` 4 and 2,832 at ``LANES`` 3
    on the first RTL (``workload`` run; see the run record of the lane choice).
    Three lanes give 2,796 after the timing changes of the trial placement and
    2,792 with the registered completion pop (``workload`` run, RTL of the freeze). More slots would
    need other memories, and the workload may not change once measured, so four
    lanes cannot meet seven eighths of their count on this workload.

Choice of LANES
---------------

Since the raster output caps the rate at four, a ``LANES`` of 5 or 6 cannot reach
seven eighths of its lane count (4.4 and 5.3 batches per cycle). Four lanes are
held to about 2.9 by the scoreboard window, under 3.5. Three lanes need 2.625
and reach 2.832 (944 per lane), and they are also the smaller design. ``LANES``
is therefore 3. The RTL still builds and passes the bench at 4.

Clocks, resets and test
-----------------------

``core_clk`` enters at ``clk`` on the north edge's centre, and ``apb_clk`` at
``pclk`` on the south edge. The two are asynchronous. The only crossing is the
APB handshake in ``ctd_ctrl``: a request level and an acknowledge level, each
through a two-flop ``ctd_sync``, qualify the address, write data and read data
registers, which are held stable while the handshake is open. The constraints
bound these held buses with a maximum delay of one core period, and the core
reset flag crosses to ``apb_clk`` through a ``ctd_sync`` of its own.

The clock tree is balanced across the die, so that the port registers on both
long edges land within 5% of the period (53 ps) of the mean clock arrival.

Synthesis gives each register enable one clock gate, with up to 279 registers
spread across the block. The tree builder puts such a gate high in the tree, and
its enable then loses most of a cycle to the subtree below the gate (setup at
the gates was -243 ps after the first tree). Before the tree is built, each gate
is therefore copied until no copy drives more than 24 registers and each copy's
registers lie within 80 um (half-perimeter), and each copy is placed among its
own registers. The span limit came later: the tree builder clusters no net under
200 sinks, so a gate whose 22 registers lay in two clumps 80 um apart got two
leaf buffers with wires across the whole group, and 14 register clock pins
routed at up to 66.6 ps of slew against the 60 ps limit (run record: first full
pass).

The macros' clock pins are taken off the clock net before the tree is built, or
the builder gives them a tree of their own that arrives far ahead of the
registers. Afterwards each bank gets a clock buffer of its own beside its clock
pins, fed from a tree buffer that leads the registers' mean arrival by about
40 ps plus that buffer's delay. The early clock pays part of the banks' 50 ps of
hold, and delay cells pay the rest. Joining a tree net directly, without the
local buffer, left 120 ps of wire delay on the bank's clock pin.

Resets are synchronous, because the kit's scan flip-flops have no asynchronous
reset. ``rst_n`` enters a register and then a pipelined tree of replicated reset
registers, one per unit group, and ``presetn`` does the same in ``apb_clk``. The
reset lengths and what each reset does are given in the interface document. The
64-cycle minimum of ``rst_n`` is set by the APB side: it must see the core reset
through its synchronizer (up to three ``pclk`` cycles, 32 core cycles), drop any
request in flight, and have that drop seen in ``core_clk`` before the core leaves
reset.

Scan is full. The kit's scan flip-flop (``SDFH``) has only an inverted output, so
chains invert. There are 16 chains, 15 in ``core_clk`` and one in ``apb_clk``.
They are stitched by placement after global placement, so that repair sees the
shift paths, and stitched again once the tree is built. The second stitch takes
all registers of one leaf clock net before moving to the next, so that a shift
path meets the skew between two leaves only where it changes net. Chains
stitched in placement order alone changed leaf at most steps, and hold repair
put 6,338 delay cells on their paths. No chain crosses a clock domain, and no
chain ends on a synchronizer's first stage. Every clock gate is an ICG
cell whose test enable is driven by ``scan_en``, so every register is clocked in
shift. The SRAMs are not on the chains. The ``shift`` mode holds ``scan_en`` high
by case analysis and the ``func`` mode holds it low.

Floorplan
---------

The outline is a 1.4:1 rectangle with the west and east edges long, because those
edges carry 2,352 of the block's pins (16 clusters of 97 output and 50 completion
pins). Cluster 0 and cluster 8 are at the north end.

.. code-block:: text

                      north: clk, rst_n, cmd_*, exp_*
      +--------------------------------------------------------------+
      |       |     |  intake, ring head           |     |       |
      | port  | PS0 |  RR0 ch RR1    RR2 ch RR3    | PS2 | port  |
      | strip | PS1 |  payload buffer              | PS3 | strip |
      | clu0  |-----+  allocator, cluster choice,  +-----| clu8  |
      |  to   |        credits, crossbar root            |  to   |
      | clu7, |        bank arbiters, done vector,       | clu15,|
      | cmp0  |     SB0 ch SB1  SB2 ch SB3               | cmp8  |
      |  to 7 |     SB4 ch SB5  SB6 ch SB7               | to 15 |
      |       |        retirement, output FIFO, control  |       |
      +--------------------------------------------------------------+
               south: ras_* (centre), apb_*, pclk, presetn, scan_*

The fit arithmetic, the macro positions and the pin plan follow from the
floorplan script and are recorded in the trial placement's run record.

Power grid
----------

Signals use M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps with a macro
grid that joins the banks' M4 pins, and a mesh on M8 and M9 joined to M6 through
M7. The macro grid has M5 straps of its own, 0.12 um wide with a pair every
1.08 um, joined to the banks' M4 pins and to the M6 straps. With the core's
5.4 um M5 pitch alone, one strap per rail crossed an 8.4 um scoreboard bank,
and most of the first full pass's 3.29% drop built up in it and in its few vias
(run record: first full pass). The block is fed at M9 through a bump array. Each bump is fed over its pad
footprint on the M9 straps, never at one point, because M9 is thin, and each
rail's bumps are at most 40 um apart.

The M8 and M9 straps are 1.6 um wide, with a VDD and VSS pair every 10 um on M8
and every 20 um on M9. M8 carries no signals, and its denser mesh shortens the
path from the bumps down to the scoreboard. The
bumps have 12 um pads and sit on straps of their own rail, 40 um apart along
each strap, and neighbouring straps of one rail are staggered by 20 um. A rail's
nearest bumps are therefore 28 um apart diagonally and 40 um along a strap, and
the closest bumps of the two rails are 20 um apart, which leaves 8 um between
pads. On the core of both revisions this gives 65 bumps per rail on 10 straps. Sign-off feeds
each bump at 13 points, one per micron along its strap over the pad's 12 um.
The points are generated from the power grid by the flow's ``bumps`` step and
committed with the sign-off configuration. The static drop is at most 2% per rail with
3.0 mW per payload bank, 2.5 mW per ring bank and 2.0 mW per scoreboard bank
(38 mW for the macros alone), so the payload banks are not packed against each
other.

Size
----

Trial synthesis at three lanes gives 110,122 cells, of which 11,512 are synthesis
buffers that the floorplan stage removes, with 22,529 flip-flops and 295 clock
gates (run record: lane count from trial synthesis). Four lanes give 120,178.

The plan's estimate of about 48,000 placed instances was low. It counted 18,000
flip-flops and 30,000 other cells. The built design has 25% more flip-flops, most
of them in the 16 port queues (about 6,900) and the allocator (about 4,100), and
every ASAP7 flip-flop has only an inverted output, which costs about 13,900
inverters. Nothing in the design is padded, and no function can be cut. The
planned size of the base was therefore corrected to about 110,000 placed
instances before routing. The first full pass ended global routing with 139,672
standard cells and 8,393 taps (run record: first full pass). The growth over
synthesis is 8,724 hold delay cells (6,338 of them on scan paths), 3,930 clock
tree buffers, 632 clock-gate copies and electrical and timing repair. The base
is now planned at about 148,000 placed instances and the final drop at about
155,000. The second pass, on the new outline with the chains stitched again
after the tree, ended global routing with 147,243 instances, of which 8,712 are
taps and 3,645 hold delay cells (805 of them on scan paths, 49 at bank inputs,
1,680 at flop data inputs), and 965 clock gates and copies (run record: second
pass of the base). The specification's synthesized-cell ceiling of
96,000, with its 1.5 margin for the size check, still holds the 98,610 logic
cells.

Until the outline is fixed at RTL freeze, the trial floorplan uses a core of
175.716 by 246.24 um (43,268 um2, 1.40 to 1). The scan netlist, taps and macros
fill about 52% of it, and 56% after placement repair (run record: trial
placement).

Outline
-------

The outline of both revisions is derived from the base's first routed database
(run record: first full pass of the base). Its standard cells, with every
synthesis, repair, clock-tree and hold buffer and the clock-gate copies, cover
20,697.1 um2 and its taps 244.7 um2. Fill and decap are left out, as they take
whatever room is left. The final drop's occupancy-weighted choice adds about 8%
to the block's logic, so the routed cells and taps grow by 8%, 1,675.3 um2. The
16 macros cover 5,805.2 um2.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - routed cells, taps included
     - 20,941.8
   * - final drop's extra logic (8%)
     - 1,675.3
   * - macros
     - 5,805.2
   * - total
     - 28,422.3
   * - core at 56% utilization
     - 50,754.2

An earlier version of this section took the 8% as a share of the allocator's
logic alone (402.2 um2) and sized the core at 48,498.3 um2. The base then filled
55.1% of the core on its second pass, where the requirements set about 52% for
the base and 56% with the final drop. The two figures agree only when the 8% is
of the whole block, so the outline was corrected before either revision was
closed.

The core is a 1.4:1 rectangle with the west and east edges long, rounded up to
whole sites (0.054 um) and rows (0.27 um): 190.404 um wide (3,526 sites) and
266.76 um high (988 rows), 50,792.2 um2. With the 2.16 um margin on each side
the die is 194.724 by 271.08 um, 52,785.8 um2, the figure that the locked limits
hold as a goal on the die area. ``scripts/outline.py`` computes these figures
from the utilization report of the routed database. The floorplan script
derives the macro places, channels, pins, power grid and bump feed points from
the outline, so nothing is placed by hand. The base is expected near 52.7%. The
outline is frozen for both revisions.

RTL freeze
----------

The base RTL is frozen at commit 5d7e691, the registered completion pop that
the first routed pass called for. From there on an RTL change needs a reason
from a report, a review finding or a failing test, given in its commit. The
first full pass was routed from the RTL of commit 35f83a0, one change before
the freeze.

Verification
------------

The reference model and the testbench come from this page and the interface
document. The results are recorded once measured. The bench runs, the formal proofs and the
mutants that survive are described in Capim-TD verification.
