Capim-TD design review
======================

The plan was read against the requirements before any design work, with concrete
cases worked through it, and the faults below were found. Each row gives the
failing case, its severity, the fix that the specification adopts and the test or
run that covers it. Bench runs are named by their ``+test=`` argument. Later
findings are added in the same form, below the first nine. Rows F1 to F8 come
from a separate review of the specification, interface and rate model as
changed for the final drop, made apart from the change and against the
requirements. Rows C1 to C7 come from a read of the base's second routed pass,
its sign-off run and the flow, before the base was closed, rows C8 and C9
from the sign-off run of the base in the frozen outline, row C10 from the
sign-off run of its rebuild, rows C13 and C14 from the final drop's sign-off
runs, and rows C15 and C16 from a read of the hand-off views and CI after
release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``ras_ready`` registered at the edge. Beat X is shown in cycle t and taken
       at the edge ending it, but the block learns of this only from the register
       loaded at that edge, so it must drop valid every other cycle. The raster
       rate halves to two records per cycle.
     - serious
     - ``ras_ready`` is the one unregistered input. It drives the output
       register's load enable and the output queue's read directly.
     - ``raster`` (ready high for a busy stretch, a full beat every cycle; then
       random ready); ``workload`` rate; placed timing of the ``ras_ready`` paths.
   * - R2
     - The port compared a group's payload slot with the last slot it sent. At
       light load every group gets slot 0, so group 16 reaches cluster 0 with the
       slot it already holds, no payload is sent and the cluster runs group 16 with
       group 0's payload. Also straight after a reset.
     - serious
     - Payload need is decided at dispatch from a 16-bit mask per group of the
       clusters that already have its payload.
     - ``slot_reuse`` (single-batch groups at light load, after reset too), payload
       checked for every batch in every run.
   * - R3
     - A zero-task result took a payload slot but makes no batch, so no last
       record frees it. 256 such results deadlock the export link.
     - serious
     - A zero-task result takes no slot and its payload beats are dropped.
     - ``culled`` (300 zero-task results with payloads, then traffic); zero counts
       in ``workload``; the Murphi message model.
   * - R4
     - The group was marked arrived at the ring write, before its payload reached
       the single-port store, where reads win. Under load the allocator read the
       slot with the second payload beat still waiting, and clusters got half of
       an old payload.
     - serious
     - A group is marked arrived only once its last payload beat is in the store.
     - ``payload_delay`` (payload beats delayed, a backlog of reads); every payload
       byte checked in every run.
   * - R5
     - A cluster sends one completion twice. The second rewrites the word and sets
       the done bit again, so 512 batches later the slot's next owner retires
       before it completes, a cluster gets 33 credits and a stale last flag frees a
       live payload slot.
     - serious
     - An issued vector; a completion is accepted only for a slot that is issued
       and not done, otherwise dropped, flagged and counted.
     - ``bad_completions`` (duplicate, stray, early and same-cycle completions;
       counter and status read over APB); Murphi pipeline model.
   * - R6
     - Eight upright banks in a row in the north third need 150.3 um against a
       144 um core before any logic, with most pin edges facing a neighbour's
       obstruction.
     - serious
     - Payload banks in columns beside the port strips; ring and scoreboard banks in
       facing pairs sharing one pin channel of at least 8 um; the fit is checked by
       arithmetic before placement.
     - Trial placement run with macros placed by script, layout picture, and the
       floorplan check in CI.
   * - R7
     - The outline came from synthesized area at exactly 56%, leaving nothing for
       port buffers, hold buffers, taps and the tree, or for the 8 to 24% growth
       from netlist to routing. The final drop would land near 59 to 65%.
     - serious
     - The outline is fixed at RTL freeze from the base's routed area plus the final
       drop's logic, over 0.56. Utilization is measured on the routed database.
     - First full pass of the base: 61.8% on the trial core after global
       routing (cells, taps and macros); the outline derived from it in the
       specification.
   * - R8
     - About 55 mW in 0.03 mm2. With one feed point per bump at 50 um per rail the
       thin M9 drops about 2.7%, over the 2% limit.
     - serious
     - Each bump fed over its pad footprint, each rail's bumps at most 40 um apart,
       payload banks apart.
     - Sign-off IR on the first full pass, with the bump array fed over its pads:
       3.29% on VDD and 2.94% on VSS, both at scoreboard bank 7, so the finding
       was not yet closed. One thin M5 strap per rail crossed each scoreboard
       bank. The bank grid now has M5 straps of its own at 1.08 um and M8 runs at
       10 um, which the project's own analysis of the same database puts at
       1.61% and 1.67%; the sign-off figure of the next full pass decides.
   * - R9
     - The edge payload sender served only ports whose queue head needed a payload.
       With 16-batch groups and 32-byte payloads each edge needs two three-cycle
       broadcasts per group, 2.67 batches per cycle.
     - serious
     - The sender keeps a queue of deliveries and broadcasts each group to every
       port on its edge holding a marked batch of it; a delivery stays open while
       the group is still being dispatched to that edge.
     - Reference model rates per group size; ``group_sizes``; ``workload`` rate.
   * - L1
     - Legal zero-task results behind a 2^22-task group reach sequence 516 while the
       head is still at 4. The plan flagged the result as outside the window, so
       it was lost (the head then waits forever) or overwrote entry 4.
     - serious
     - A result 512 or more ahead of the head waits at intake with ``exp_ready``
       low. The 255-sequence rule means this cannot deadlock.
     - ``window`` (a 4,096-batch group followed by 600 zero-task results).
   * - L2
     - The idle bypass still wrote the ring and set the arrived bit after the head
       had passed. When the head came back 512 groups later it read the old entry
       before result 512 arrived.
     - serious
     - A bypassed group is never written into the ring and never sets a present or
       arrived bit.
     - ``window`` (a ring wrap after a bypass with result 512 delayed); Murphi
       message model.
   * - L3
     - After a core reset alone, a cluster still running old slot 5 completes it and
       the completion is taken for the new batch in slot 5.
     - serious
     - The interface requires clusters to drop all batches and completions before
       ``rst_n`` is released.
     - ``reset_core`` (cluster models drop their work, as required).
   * - L4
     - The bypass sent a group's batches before its payload beats had crossed the
       export link, and the payload sender sent an earlier group's bytes.
     - serious
     - A valid bit per export payload beat in each payload buffer entry; a payload
       beat is sent only when its bytes are present.
     - ``payload_delay`` (gaps after the header on an idle block).
   * - L5
     - A completion sent on the wrong port for an issued slot returns its credit to
       the wrong cluster.
     - minor
     - None. Guarding it needs the dispatch cluster of every slot (2,048
       flip-flops), and a cluster that misroutes completions is already broken.
       The interface states the limitation.
     - Not tested.
   * - L6
     - The mixed-count workload completes batches 40 to 160 cycles after their
       batch beat. Retirement is in batch order, so each scoreboard slot stays held
       for about the longest latency of the batches around it plus the pipeline,
       about 180 cycles. With 512 slots (and 512 credits) the rate cannot pass
       about 2.85 batches per cycle, under the 3.5 that four lanes would need.
     - serious
     - The memories are fixed, and the workload was fixed before the first figure,
       so neither changes. ``LANES`` is set to 3, whose requirement (2.625 batches
       per cycle) the slot window allows. See the specification, Choice of LANES.
     - ``workload`` at ``LANES`` 3 and 4; ``group_sizes`` at both.
   * - L7
     - With fewer clusters enabled than ``LANES``, dispatch stops. With
       ``CLUSTER_ENABLE`` at 0x0003 and groups of three batches, none of 12 batches
       left in 3,000 cycles, and traffic resumed once all clusters were enabled
       again. The batches of one cycle are placed together on different clusters
       or not at all.
     - minor
     - The interface requires at least ``LANES`` enabled clusters while batches
       are pending, which still lets software disable any 13 of the 16. The RTL
       is unchanged.
     - Found with a bench probe that was not kept. ``slot_reuse`` keeps at least
       ``LANES`` clusters enabled under its random masks.
   * - F1
     - The final drop compared the counts in the choice cycle. The count
       fanout, an 11-bit magnitude compare and the combine with the threshold
       flags add six to eight gate levels ahead of the rank, which takes the
       base's +90.9 ps at SS into ``u_place.lane_cluster`` to about -40 ps. No
       cycle can be added, because the batch beat already reaches its port in
       cycle 12.
     - serious
     - The compares are made a cycle ahead into a registered table of the 120
       pairs, and a cluster that took a batch in the previous cycle and is at or
       above the threshold ranks after the others. Completions reach the
       weights a cycle later, from the third cycle after the bank write. The
       model gives 929 batches per lane and kcycle at ``LANES`` 3 (seed 1).
     - Trial synthesis and placement of the final RTL, setup at SS on
       ``u_place.lane_cluster`` and the count registers; ``signoff`` setup on
       the final drop; ``latency`` (12 cycles or fewer); ``choice``;
       ``workload`` rate at ``LANES`` 3.
   * - F2
     - The location of ``SPLIT_THRESHOLD`` was not given. Kept in ``ctd_ctrl``
       in the south band, its 11 bits run 100 to 130 um to the choice and fan
       out to 16 compares, roughly 40 to 60 ps of wire at SS.
     - minor
     - The register is held in ``ctd_place`` beside the table logic, loaded
       from the held APB write data, and read back from there.
     - Placed timing of the final RTL from the threshold register; ``threshold``
       (write and read back).
   * - F3
     - The next counts were said to be prepared for two outcomes. A 69-task
       group gives lanes 0, 1 and 2 batches of 32, 32 and 5 tasks, so a
       cluster's next count has ``LANES`` + 1 outcomes, and built as two the add
       and clamp follow the rank, 8 to 10 levels beyond ``lane_cluster``.
     - minor
     - Each cluster prepares its count less its completion, and that value plus
       each lane's task count, each clamped, and its own rank selects one.
     - Placed timing of the final RTL on the count registers; ``counts`` (three
       batch sizes in one cycle, ``OCCUPANCY<n>`` read).
   * - F4
     - The clamp order was open. With ``OCCUPANCY3`` at 4, a 5-task batch and a
       misrouted 32-task completion in one update give 0 by the specification
       and 5 by the model. At 2,040 with a 32-task batch and completion,
       adding first gives 2,015.
     - minor
     - One clamp to 0 to 2,047 on count plus added minus subtracted, stated in
       the interface. The model does the same.
     - ``counts`` (completions on another cluster's port and wrong echoed task
       counts, with ``OCCUPANCY<n>`` checked).
   * - F5
     - The base's round-robin tests were said to run unchanged. The threshold
       is 0 for at least 28 cycles after each core reset, so traffic sent in
       the first cycle after a reset is weighted. With 69-task groups the sixth
       cycle of dispatch goes to clusters 15, 2 and 5 instead of 15, 0 and 1.
       ``ID`` and the address map differ as well.
     - minor
     - The base's order checks apply once 1,025 or more has been written after
       each core reset and before the first batch. Reset tests use the
       weighted rule, and the ``ID`` and address map checks change.
     - The base's choice checks on the final RTL with the threshold written
       first; ``reset_core`` and ``reset_both`` against the weighted rule.
   * - F6
     - A write of 2,048 or more was not defined. Truncated, 0x800 gives 0,
       which is full weighting, the opposite of what a large value suggests.
     - minor
     - A write of 2,048 or more sets 2,047.
     - ``threshold`` (writes of 1,025, 2,047, 0x800 and 0xFFFF_FFFF, each read
       back and followed by a check of the order).
   * - F7
     - A threshold write during traffic takes effect somewhere in a window of
       up to 56 core cycles, and the pointer cannot be read, so the bench has
       no exact order afterwards and nothing said what it could check.
     - minor
     - The interface gives the exact order for a write made with
       ``CONTROL.PAUSE`` set, and the rules that a check can rely on after a
       write in traffic.
     - ``threshold`` (a paused write checked exactly, a write in traffic checked
       on those rules).
   * - F8
     - The specification said only a faulty cluster can drive a count to either
       end, but a count reaches 0 in normal use.
     - editorial
     - Reworded: only such a cluster can make a count saturate.
     - None (text).
   * - C1
     - The specification took the final drop's 8% as 8% of the allocator
       (402.2 um2) and sized the core at 48,498.3 um2. The base then filled
       55.1% of it on its second pass, where the requirements set about 52% for
       the base and 56% with the final drop.
     - serious
     - The 8% is of the block's routed cells and taps (1,675.3 um2). The core is
       190.404 by 266.76 um, the die 52,785.8 um2, frozen for both revisions and
       held by the locked limits as a goal on ``die_area_um2``.
     - Run: frozen-outline pass of the base, ``make utilization`` and sign-off's
       goals.
   * - C2
     - The rtl check left 5,249 of 23,261 registers and 7 bank read enables
       unproved. Synthesis merged registers with equal inputs
       (``u_retire.row_select[1]`` into ``[0]``, ``u_place.lane_valid`` into
       ``issue_valid``) and recoded ``u_intake.payload_mode``.
     - serious
     - Flops carry ``keep`` until they are mapped, and FSM recoding is off.
     - Run: sign-off's rtl check on the frozen-outline pass's placed database
       (0 registers unproved), then on its routed database.
   * - C3
     - Repair at global route ended at +17.5 ps and extraction read -60.6 ps.
       The flow's layer capacitance on M5 to M7 was 10 to 32% low, and every
       failing path had a long wire there.
     - serious
     - Layer R and C of M2 to M7 fitted to the extraction of the second pass.
     - Run record: global-route estimate against extraction; frozen-outline
       pass (estimate at global route against extraction).
   * - C4
     - The worst path, ``u_psend_west.queue_empty`` to
       ``u_alloc.send_read_data[62]``, ran about 330 um of wire between
       endpoints 86 um apart, through a select buffer tree spread over 100 um
       and an 83 um net driven by an OR3x1.
     - serious
     - Placement and buffering, with the estimate corrected (C3). The register
       transfer is unchanged.
     - Run: frozen-outline pass, setup at SS on this path after routing and
       the ECO.
   * - C5
     - The eco stage's detailed route worked on the whole design (2.4 million
       violations mid-iteration, out of memory). A second call of the router in
       the session that routed the design reruns pin access, reads every guide
       and assigns every track too.
     - serious
     - The post-route ECO swaps cells on failing paths to a flavour with the
       same layout (SLVT for setup, RVT for hold), so no wire changes. Misses
       that need new cells go back to repair at global route.
     - Run: frozen-outline pass, eco stage; the second pass's route replayed
       through the same stage.
   * - C6
     - Detailed routing on 12 threads held 47.7 GB on a 48 GB machine and ran
       partly from swap.
     - minor
     - The router's thread count is pinned (14), and nothing large runs
       beside it. Its memory does not fall with the threads (46.3 GB peak on
       10, 47.8 GB on 14, which routes the base in 2 h 32 min against 3 h 16
       min), so this stays open: the machine holds one detailed route at a
       time, with 14 to 17 GB of it in swap. With the wire bound of C10 the
       route of the base ran alone and CPU-bound for 5 h 6 min, each
       iteration about twice as long as before (first iteration 64 min
       against 35), peak 47.8 GB. A probe on one day of both global routes,
       with the bound and without it, reached 10% and 20% of the first
       iteration at the same times (2 min 39 s and 5 min 01 s without, 2 min
       38 s and 5 min 04 s in the full route with it), so the bound is not the
       cause; the machine routed slower than on the rebuild's day, for a
       reason not found. Routes are planned at five hours. The final drop's
       route (same flow, 57% at global route against 53%) ran slower again in
       the same clone: its first iteration took 91 min with 55,158 violations
       after it (base 64 min, 47,375), its second 149 min with 8,896 (base 123
       min, 6,778). The
       router's footprint grew past the 47 GB of memory (48.0 GB resident and
       12.0 GB swapped at the second iteration, 27 GB of swap in use on the
       machine). The route ended clean after 6 h 48 min (24,487 s for the
       stage, iterations 2 and 3 at 97 and 54 min against 74 and 39), which
       leaves no room in one working window of the machine for anything large
       after it. Its
       memory lies almost wholly in the C library's per-thread heaps (636
       heaps of 64 MB, 36.8 GB resident, against 4.3 GB in the main heap,
       read by ``pmap`` at the end of the first iteration); whether that is
       live routing data or freed space that the heaps keep has not been
       measured, so a lower heap count has not been tried.
     - Run records: base in the frozen outline, detailed routing; base closed
       in the frozen outline; long wires bounded at global route; base with
       long wires bounded, detailed route, ECO and own checks; base with long
       wires bounded, sign-off run, hand-off views and router probe; final
       drop, detailed route.
   * - C7
     - The README showed the first pass after global routing, and most of its
       figures were the first pass's.
     - minor
     - The README's figures and picture come from the closed base's run.
     - README.
   * - C8
     - Sign-off's equiv and gate-level simulation failed on the frozen-outline
       base after routing: ``clu2_data[42]`` and the bit 38 of all eight
       ``u_score.write_fields`` registers took another flop's value. The stitch
       after the tree moved each chain's scan output to its new last flop by
       rewiring the first buffer of the string that led to ``scan_out``, and
       two such strings began with a repair buffer that also fed logic
       (``wire3909`` behind ``g_port[2].u_port.clu_data[42]``).
     - serious
     - The stitch walks up from ``scan_out`` only through buffers whose output
       has no other load. A new own check (``make logic-sources``) compares the
       source of every data input and output port across both stitches; it
       fails on the routed pass's databases (16 data inputs and the port
       ``clu2_data[42]`` moved) and passes on the rebuild.
     - Run record: frozen-outline base, sign-off run and rebuild from
       placement.
   * - C9
     - Sign-off's drc failed on the frozen-outline base with V1.M2.EN.2 and
       corner-spacing rules that stock blocks never break, and 19 wires of the
       database were missing from the GDS. The router had left 258,347 M2
       patches and no V1 stacked on V2, but the final database had no patch and
       51,918 such stacks, each with the via's bare 5 nm M2 end-cap.
       ``extract_parasitics`` orders every net's wire in place, and the first
       ECO round extracted and then saved its database.
     - serious
     - The extraction for the ECO runs in a session of its own that writes the
       SPEF and saves nothing.
     - Run record: frozen-outline base, sign-off run; the same route through
       fill and GDS without extraction passes drc (3 of 3 items) and lvs (7 of
       7).
   * - C10
     - Sign-off's electrical check failed the rebuilt base on one pin:
       ``_202601_/B`` at 343.6 ps against the 320 ps slew limit at SS. Its
       net runs 103 um from a NAND2x1 to its only load. Repair at global route
       left it under the limit on estimates. The ECO's slew step made the
       driver SLVT (392.2 to 343.6 ps), and no same-layout flavour does more.
     - serious
     - Closed by sign-off's own extraction of the new flow's route: electrical
       13 of 13 items, no pin over a limit, worst slew 303 ps at SS against
       320 ps. The global-route stage bounds signal wires at 90 um on
       placement parasitics before the first global route, and repairs slew
       and capacitance with margins of 30% and 20% (15% and 10% before), again
       after setup repair. On the base this bound 1,165 long wires with 2,384
       buffers. The post-route stage (``make route_fix``) stays outside the
       chain to GDS, because its router stopped on an untouched scan-enable
       pin (DRT-1231) and, with that net routed again too, reported 2,492
       violations half-way through its first iteration; the flow no longer
       needs it on the base.
     - Run records: frozen-outline base, rebuild and sign-off; long wires
       bounded at global route; base with long wires bounded, detailed route,
       ECO and own checks; base with long wires bounded, sign-off run, hand-off
       views and router probe.
   * - C11
     - A header's ``task_count`` field has 23 bits, but the allocator keeps a
       group's batch count in 18, while the first cut takes its levels from
       the 23-bit count. A count of 8,388,577 or more wraps the batch count at
       262,144 batches, so the outcome depends on where the group sits in the
       window, and nothing flags the header. The interface allows counts up to
       4,194,304 only, and the intake does not check the limit.
     - minor
     - Open. The Capim-TD interface, under Export link, states that what the
       block does after such a result is not specified. The base RTL is
       frozen, and the final drop adds no range check either.
     - Found by reading ``ctd_alloc`` while its lane rules were proved; no
       bench run drives such a count.
   * - C12
     - The full sign-off run of the routed base (flow of 3fe444e) ended SIGNOFF
       FAIL on its timing audit alone: the audit's OpenROAD session had not
       finished after 60 minutes in either mode, so the sdc, exceptions,
       clocks and constrained groups failed with no figure. Every other
       group passed.
     - serious
     - Closed. In a rerun of the audit alone, the functional audit had
       checked 2,035 of 2,827 ports after 63 minutes. The configuration sets
       ``patience = 9``, sign-off's remedy for a large design (three hours a
       tool). With it the base's full run passed all four groups (shift audit
       100 min, functional audit 92 min) and gave SIGNOFF PASS in 18,142 s.
     - Run records: base with long wires bounded, sign-off run, hand-off views
       and router probe; both revisions, sign-off runs and the final drop's
       hand-off views.
   * - C13
     - The final drop's full sign-off run failed the clock check on one pin:
       ``g_cmpin[1].u_cmpin.input_data[47]`` CLK at 77.1 ps of clock slew at
       TT, against 60 ps. The tree builder hung this port register on a branch
       net (``clknet_6_40_0_clk_regs``, a BUFx12 43 um away that drives nine
       leaf buffers) and not on a leaf net. A stronger flavour of that buffer
       brought it only to 75.7 ps: the slew is the wire's. The base has two
       registers on branch nets as well, within the limit (the base's worst
       clock slew is 34.1 ps at TT).
     - serious
     - The flow has a clock_fix stage between the ECO and the final stage. It
       moves each register clock pin over the limit at typical, on a net that
       also drives tree buffers, onto the nearest leaf net of the same
       branch. The two nets are routed again in a scratch copy in which every
       other routed net is special and so fixed, and their wiring is spliced
       into the database (with the router's rule check on the result since
       C14). The stage fails if a pin is still over the limit.
       On the final drop the pin is at 18.7 ps on ``clknet_leaf_134_clk_regs``,
       with 0 of 23,507 pins over the limit. Given the unfixed database, the
       stage's check fails (77.11 ps). On the base the stage times 22,966 pins,
       finds none over the limit and passes the database on unchanged (the
       same bytes), in 658 s.
     - Run record: final drop, clock fix and sign-off (clocks 16 of 16 there,
       worst clock slew 30.96 ps at TT).
   * - C14
     - The final drop's sign-off run after the clock fix failed routing on one
       corner-spacing violation on M3, between ``clknet_leaf_134_clk_regs``,
       which the clock_fix stage routed again, and ``net4293`` at (4.419,
       204.180) um. The stage's scratch route, in which every other routed net
       is special wiring, had reported 0 violations, and the stage's check
       looked at clock slew only. Against special wiring the router checks few
       of its rules: the router's rule check over a DEF of that database with
       the other nets special found 0 violations, and with them regular and
       FIXED the corner spacing.
     - serious
     - The clock_fix stage runs the router's rule check over the changed nets'
       wiring on the spliced database (step rules). A violation there that
       names a changed net makes the other nets it names regular with FIXED
       wiring in the next round's scratch copy, three rounds at most, and the
       stage fails if one is left. On the final drop round 1 found the corner
       spacing with ``net4293`` and round 2 none (78 violations in the box,
       the same 78 as on the eco database before the stage). Given the first
       form's database the check fails (status 3). The final drop's full
       sign-off run on the new database passed routing 5 of 5 and gave
       SIGNOFF PASS.
     - Run record: final drop, clock fix with the router's rule check, and
       sign-off.
   * - C15
     - The hand-off's timing step read the shift constraints with ``scan_en``
       held at 1. OpenSTA passes no clock edge through an ICG whose SE is held
       at 1, so in the shift-mode reports and the delivered shift SDC of both
       revisions every register behind a clock gate was unclocked, and the
       chain paths between such registers were missing (20,995 unconstrained
       endpoints on the base). The reports' worst figures covered the ports
       and the ungated registers only.
     - serious
     - The step holds the scan flops' SE pins at 1 and leaves ``scan_en`` free,
       as the CI constraint check does, and stops when ``check_setup
       -verbose`` prints anything. The shift SDC that it writes back carries
       the same case analysis, and the Capim-TD integration says how a
       top-level flow must apply it. Both revisions' shift-mode reports were
       written again from their rebuilt signed-off databases.
     - ``make shift-gate-test``; run record: shift-mode hand-off timing and CI
       of both revisions.
   * - C16
     - CI ran the base alone. A change that stopped ``eco/final.patch`` or
       ``eco/final_tb.patch`` from applying, or that broke the final drop's
       testbench, passed, and a failed patch left a copy whose
       ``design.json`` named the base's files, so a final-drop bench run
       passed on the base.
     - serious
     - ``make ci`` makes the final drop's sources again and runs its function
       checks, the flow through global placement and the early check. A patch
       that does not apply removes the copy and fails the final drop's steps.
     - Run record: shift-mode hand-off timing and CI of both revisions.
