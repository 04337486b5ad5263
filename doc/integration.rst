Capim-TD integration
====================

Capim-TD (``capim_td``) is a hard block of 194.724 by 271.08 um in ASAP7, and
the GPU places six of them, one per shader engine. Each instance takes draw
records on its north edge, sends batches to 16 compute clusters on its two long
edges and hands completed batches to the raster front end on its south edge.
The base (round-robin cluster choice) and the final drop (occupancy-weighted
choice) share the outline, the pins and the power connection, and a GPU
floorplan made for one takes the other unchanged. The ports and their protocols
are given in the Capim-TD interface, and this page covers what the chip team
needs to place, clock, power, test and time the instances.

Clocks
------

The block has two clocks, and they are asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - pin
     - functional mode
     - shift mode
   * - ``core_clk``
     - ``clk``
     - north edge, centre (M5, x = 97.260 um)
     - 1066.6 ps (937.5 MHz)
     - 10,000 ps (100 MHz)
   * - ``apb_clk``
     - ``pclk``
     - south edge, west end of the APB pins (M5, x = 44.460 um)
     - 10,000 ps (100 MHz)
     - 10,000 ps (100 MHz)

Both constraint files set 32 ps of setup and 8 ps of hold uncertainty on both
clocks, with 5% early and late derates. The only crossing between the clocks is
the APB handshake inside the block, through two-flop synchronizers with a
maximum delay of one core period (Capim-TD specification, Clocks, resets and
test). The GPU therefore needs no phase relation between ``clk`` and ``pclk``.
Both must run at their stated frequencies, because the reset lengths below rest
on them.

The clock tree of each clock is built inside the block from its pin. The tree
keeps the port registers on both long edges within 5% of the period (53.3 ps) of
the mean clock arrival. On the routed base with long wires bounded, ``make
clock-skew`` measured 22.7 ps at SS and 15.2 ps at FF, with the clock reaching
the registers 492.6 ps after the ``clk`` pin on average at SS (444.8 to
535.9 ps) and 287.2 ps at FF (254.1 to 316.9 ps); ``pclk`` reaches its 68
registers 155.9 ps (SS) and 91.0 ps (FF) after its pin (run record: base with
long wires bounded, detailed route, ECO and own checks). On the routed final
drop the same check measured 31.0 ps at SS and 29.4 ps at FF, with the clock
reaching the registers 491.5 ps after the pin on average at SS (464.7 to
522.6 ps) and 286.0 ps at FF (268.2 to 315.3 ps), and ``pclk`` its 69 registers
157.6 ps (SS) and 91.8 ps (FF) after its pin (run record: final drop, detailed
route). The block's Liberty views carry the insertion delay from ``clk`` to the
registers, each revision's from its own tree.

Resets
------

Both resets are synchronous and active low. Each is timed like data against its
own clock (see Port timing), and the clock must run while the reset is held. The
block's reset pipelines add a few cycles between the pin and the logic.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum length
     - pin
   * - ``rst_n``
     - ``core_clk``
     - 64 ``clk`` cycles (68.3 ns)
     - north edge, beside ``clk`` (M7)
   * - ``presetn``
     - ``apb_clk``
     - 4 ``pclk`` cycles (40 ns at 100 MHz)
     - south edge, beside ``pclk`` (M7)

The resets may be applied and released in any order. The 64-cycle minimum of
``rst_n`` is set by the APB side, which must see the core reset through its
synchronizer (up to three ``pclk`` cycles at 100 MHz), drop an access in flight
and have that drop seen in ``core_clk`` before the core leaves reset. Before
``rst_n`` is released, each cluster must drop the batches and completions that
it holds, because batch slots and credits restart. What each reset clears is
given in the Capim-TD interface, section Resets.

Port timing
-----------

The budgets below are the outside share of the period in the functional mode,
as the functional-mode SDC sets them. An input budget is the latest arrival at
the pin, and an output budget is the time that the outside needs after the pin.
The minimum is 0 ps throughout. An input may change right at the clock edge,
and an output changes no earlier than the edge. The constraints assume a
``BUFx2_ASAP7_75t_R`` driving each input and 10 fF on each output.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - direction
     - budget (ps)
   * - ``cmd_valid``, ``cmd_data``
     - ``core_clk``
     - in
     - 480
   * - ``cmd_ready``
     - ``core_clk``
     - out
     - 480
   * - ``exp_valid``, ``exp_data``
     - ``core_clk``
     - in
     - 425
   * - ``exp_ready``
     - ``core_clk``
     - out
     - 425
   * - ``cmp<n>_valid``, ``cmp<n>_data``
     - ``core_clk``
     - in
     - 535
   * - ``cmp<n>_ready``
     - ``core_clk``
     - out
     - 535
   * - ``clu<n>_valid``, ``clu<n>_data``
     - ``core_clk``
     - out
     - 585
   * - ``ras_ready``
     - ``core_clk``
     - in
     - 425
   * - ``ras_valid``, ``ras_data``
     - ``core_clk``
     - out
     - 425
   * - ``rst_n``, ``scan_en``, ``scan_in[14:0]``
     - ``core_clk``
     - in
     - 533.3
   * - ``scan_out[14:0]``
     - ``core_clk``
     - out
     - 533.3
   * - ``presetn`` and the APB requester signals
     - ``apb_clk``
     - in
     - 4,000
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``apb_clk``
     - out
     - 4,000
   * - ``scan_in[15]``
     - ``apb_clk``
     - in
     - 5,000
   * - ``scan_out[15]``
     - ``apb_clk``
     - out
     - 5,000

The budgets count from the mean clock arrival at the block's registers, not from
the ``clk`` pin. A neighbour whose launching register is clocked at that mean
arrival has 480 ps for its clock-to-output and wire to our ``cmd_data`` pins, for
example. In the shift mode each port has a 4,000 ps budget against its own
clock, with both clocks at 100 MHz.

Note that ``ras_ready`` is the one input that is not registered at the pin. It
drives the output register's load enable and the output queue's read directly,
because a registered ready would halve the raster rate.

Pins
----

The block has 2,988 signal pins, placed in the floorplan stage and never moved
afterwards. Every pin shape is 0.2 um deep from the die edge, 0.024 um wide on
M4 and M5 and 0.032 um wide on M6 and M7. Along each edge the pins alternate
between the edge's two layers, on the routing tracks, 0.17 to 0.29 um apart.

.. list-table::
   :header-rows: 1

   * - edge
     - layers
     - pins
     - ports, in order along the edge
   * - west
     - M4, M6
     - 1,176
     - clusters 0 to 7, cluster 0 at the north end
   * - east
     - M4, M6
     - 1,176
     - clusters 8 to 15, cluster 8 at the north end
   * - north
     - M5, M7
     - 262
     - ``cmd_*`` (x = 64.1 to 95.1 um), ``clk`` and ``rst_n`` at the centre,
       ``exp_*`` (x = 99.4 to 130.3 um)
   * - south
     - M5, M7
     - 374
     - ``pclk``, ``presetn`` and ``apb_*`` (x = 44.5 to 64.1 um), ``ras_*``
       (x = 66.4 to 128.1 um), ``scan_*`` (x = 130.3 to 138.0 um)

Each long edge is cut into eight sections of 33.345 um, one per cluster, and
cluster n on the west edge sits at the same height as cluster n + 8 on the east
edge. Within a section the pins run from north to south as ``clu<n>_valid``,
``clu<n>_data[0]`` to ``[95]``, ``cmp<n>_valid``, ``cmp<n>_ready`` and
``cmp<n>_data[0]`` to ``[47]``.

The place of each pin is in the pin table (see Views), which is generated from
the floorplan database. A row gives the pin's name, direction, edge, layer, and
the centre and size of its shape in um from the die's lower left corner, with
the block in R0. ``make pins`` writes the table again from a revision's
floorplan and fails if it differs from the committed copy, which holds both
revisions to one table. An instance placed in MY swaps the west and east edges,
and with them the two cluster groups.

Power
-----

The block has one supply and one ground, ``VDD`` and ``VSS``, and takes them
through M9 only. Signals stay on M1 to M7, and M8 and M9 carry a power mesh of
1.6 um straps, a VDD and VSS pair every 10 um on M8 and every 20 um on M9. The
block pins of each rail are its 10 M9 straps, which run the height of the core
from y = 2.151 to 268.929 um, with VDD centred at x = 8.16 um plus multiples of
20 um and VSS at x = 6.16 um plus multiples of 20 um.

The supply reaches the straps through a bump array. Each bump has a 12 um pad on
a strap of its own rail, bumps are 40 um apart along a strap, and neighbouring
straps of one rail are staggered by 20 um, which gives 65 bumps per rail. The
bump table (see Views) lists the feed points, 13 per bump at 1 um steps over the
pad (845 per rail). It is generated from the power grid, and ``make bumps``
fails if the committed copy no longer matches the grid.

This block's share of the IR-drop budget is 2% of the supply per rail, static,
from the bump feed points to the cells. At the typical corner's 0.7 V that is
14 mV. Sign-off computes it at the workload's power, with 3.0 mW per payload
bank, 2.5 mW per ring bank and 2.0 mW per scoreboard bank, and with the feed
points as ideal sources. The drop in the package and in the GPU's distribution
down to the bumps is outside this figure and must be budgeted by the chip. The
figure holds only for a supply that reaches the straps at these bump sites. A
connection that lands elsewhere, or on fewer bumps, needs the drop computed
again. The routed base with long wires bounded drops 1.72% on VDD (12.0 mV) and
1.68% on VSS by sign-off's ir check with the 845 feed points per rail (run
record: base with long wires bounded, sign-off run, hand-off views and router
probe). The hand-off's own report of the same database, at the flow's default
activity rather than the workload's power, reads 2.15% on VDD and 2.20% on VSS,
over the limit, so the margin rests on the workload's activity: a GPU workload
that keeps the block busier than the bench's needs the drop computed again.

Scan
----

Scan is full, with 16 chains. Chains 0 to 14 shift in ``core_clk`` and chain 15
in ``apb_clk``, and no chain crosses a clock domain. The scan pins are on the
south edge, east of the raster pins (``scan_en``, ``scan_in[15:0]`` and
``scan_out[15:0]``). Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The
kit's scan flip-flop has only an inverted output, so a chain of odd length
inverts and one of even length does not. On the routed base the chains hold
22,966 flip-flops: chains 1, 3, 5, 7, 9, 11, 13 and 14 have 1,527 and invert,
chains 0, 2, 4, 6, 8, 10 and 12 have 1,526 and chain 15 has 68, and these do
not (``make scan-flush``, run record: base with long wires bounded, detailed
route, ECO and own checks). On the routed final drop they hold 23,507:
chains 1, 3, 5, 7, 9, 11, 13 and 14 have 1,563 and invert, chains 0, 2, 4, 6,
8, 10 and 12 have 1,562 and do not, and chain 15 has 69 and inverts (run
record: final drop, detailed route). The chain lengths follow the layout and
differ between the revisions, so the test program takes them from the
revision's own scan-flush report.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - clocks
     - constraints
   * - ``func``
     - low
     - ``core_clk`` 937.5 MHz, ``apb_clk`` 100 MHz
     - ``constraints/capim_td.func.sdc``
   * - ``shift``
     - high
     - both 100 MHz
     - ``constraints/capim_td.shift.sdc``

``scan_en`` drives the test enable of each clock gate, and all registers are
clocked in shift. Capture uses the functional mode's timing, with ``scan_en``
low. The GPU must hold ``scan_en`` low in functional use. The 16 banks are not on
the chains.

Memory models
-------------

The 16 banks are kit macros (4 ``fakeram_256x64``, 4 ``fakeregfile_128x64`` and
8 ``fakeregfile_64x64``). Each has one Liberty view, characterized at the typical
corner (0.7 V, 25 C), and the flow and sign-off read that view at SS and FF too.
To cover this, both constraint files give the bank cells a 10% early and late
derate, twice that of the standard cells. A figure at SS or FF on a path that
starts or ends at a bank pin is an estimate, and sign-off notes these paths as
such. This applies to the extracted timing reports of both modes, hold at the
bank inputs among them (where the second pass had its two hold misses), and to
the block's SS and FF Liberty views wherever an arc passes a bank. The power and
IR figures take the banks' power from the fixed values above and not from these
views. The banks have no layout either, and their cells in the block's GDS are
empty.

Views
-----

Each revision is built into a folder of its own (``build/base`` or
``build/final``, chosen by ``VARIANT``). ``make handoff`` writes the views below
from that revision's final database into its ``handoff`` folder, each in an
OpenROAD session of its own, and runs ``make pins`` as well. Databases, GDS, SPEF
and netlists are build products and are not committed. The pin and bump tables
are committed, because the GPU's floorplan and sign-off read them, and their
``make`` targets fail when the build no longer matches them.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - GDS
     - ``capim_td.gds``
   * - LEF abstract
     - ``capim_td.lef``
   * - netlist
     - ``capim_td.v``, and ``capim_td_pg.v`` with supply connections
   * - Liberty, functional mode
     - ``capim_td_SS.lib``, ``capim_td_TT.lib``, ``capim_td_FF.lib``
   * - SPEF
     - ``capim_td.SS.spef``, ``capim_td.TT.spef``, ``capim_td.FF.spef``
   * - SDC
     - ``capim_td.func.sdc``, ``capim_td.shift.sdc``
   * - extracted timing
     - ``timing_<mode>_SS.rpt`` (setup) and ``timing_<mode>_FF.rpt`` (hold)
   * - IR drop
     - ``ir_VDD.rpt`` and ``ir_VSS.rpt``, with a voltage map per rail
   * - pin table
     - ``signoff/capim_td.pins.csv``, committed, from ``flow/pin_table.tcl``
   * - bump table
     - ``signoff/capim_td.bumps.toml``, committed, from ``flow/bumps.tcl``

Each Liberty view is written in a session with only its corner loaded, because
with several corners loaded every view got the slow corner's clock-to-output.
The views are written from the functional SDC without its port driving cells,
or the model would count the clock port's driver into every arc. The committed
SDC files call a helper of the sign-off tool to place the budgets at the mean
clock arrival, so the hand-off SDC is the one that the timer writes back after
reading them, and it stands alone.

In shift mode the timing step holds the SE pin of every scan flop at 1 and
leaves ``scan_en`` free, because OpenSTA passes no clock edge through a clock
gate whose test enable is held at 1, and every register behind a gate would be
left unclocked. The delivered ``capim_td.shift.sdc`` is written back after this
change, so it holds the SE pins in place of ``scan_en``. An OpenSTA-based
top-level flow must apply its ``set_case_analysis`` lines on SE pins with
``current_instance`` set to the block's instance, and must not hold the net
into the block's ``scan_en`` at 1 itself, or the gated registers are unclocked
again. In both modes the step stops, with no
report, when ``check_setup -verbose`` prints anything (an unclocked register or
an unconstrained endpoint, for example).

The kit has one set of extraction rules, so
the three SPEF files hold the same extraction. The hand-off IR reports are the
flow's own analysis at default activity. The figures that count against the
limits are sign-off's, from its own extraction and workload power, under
``build/signoff/<variant>/`` (``timing/``, ``ir/`` and ``parasitics/``).

Release 1.0 (commit c7b042c, tag ``v1.0``) delivers both revisions. Both are
signed off, and their views above come from the signed-off databases, built by
``make handoff`` and ``make VARIANT=final handoff`` from that commit's files. The base's full sign-off run gave SIGNOFF PASS (setup
+14.42 ps at SS, hold +1.62 ps at FF, in both modes, IR drop 1.72% on VDD and
1.68% on VSS; run records: base with long wires bounded, sign-off run, hand-off
views and router probe; both revisions, sign-off runs and the final drop's
hand-off views). The final drop's first sign-off run failed on one clock pin (a
port register of ``cmp1`` at 77.1 ps of clock slew at TT, against 60 ps), which
the flow's clock_fix stage moved onto a leaf net of the tree, and its second on
one corner spacing on the net that the stage routed again (design review C13
and C14). With the stage's rule check the third gave SIGNOFF PASS (setup
+8.68 ps, hold +1.39 ps, worst clock slew 30.96 ps, IR drop 1.74% and 1.68%),
and ``make VARIANT=final handoff`` wrote every view from that database (run
record: final drop, clock fix with the router's rule check, and sign-off).

The shift-mode timing reports and shift SDC of release 1.0 were written with
``scan_en`` held at 1 and leave every register behind a clock gate unclocked
(design review C15). The views of the current tree were written again by the
timing step described above, from both revisions' databases rebuilt from the
committed files. No full sign-off run was made on the rebuilds, but every
figure compared with the signed-off runs' records came out the same, from the
router's violation counts and the functional-mode timing of the hand-off to
sign-off's size check (run record: shift-mode hand-off timing and CI of both
revisions).

Three weaknesses of the views are known. The base's shift-mode report at FF
reads -0.8 ps (TNS -1.6 ps) on four port inputs (``cmp14_data[10]``,
``cmp14_data[11]``, ``cmp15_valid`` and ``exp_data[100]``), where sign-off's
timing of the same database reads +1.62 ps as the worst hold in that mode. The
views carry OpenROAD's extraction, sign-off uses its own, and the eco stage
repairs hold in the functional mode only. The final drop's report reads
+1.4 ps there, and the worst chain paths read +1.7 ps in the base and +2.2 ps
in the final drop. The hand-off's IR reports read over 2% at the flow's default
activity for both revisions (base 2.15% and 2.20%, final drop 2.29% and 2.31%;
see Power). The final drop's rtl check passed with 7 of its 74,963 compare
points (registers ``u_place.recent``) resting on 20,000 random cycles rather
than a proof.
