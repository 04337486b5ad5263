First full pass of the base
===========================

The base (RTL of commit 35f83a0, three lanes) was taken from the placed trial
netlist through the clock tree and global routing, and into detailed routing. The flow is that of commit 1c5a595 up to
global routing and of commit 72bc17c for detailed routing, whose only change
there is that ``detailed_route`` takes its layers from ``set_routing_layers``
(it refuses its own layer options, DRT-0509). Stages up to global routing ran on
8 threads and detailed routing on 12. All timing in the flow is at SS for setup
and FF for hold, with 5% derates (10% on the macros), 32 ps and 8 ps of
uncertainty, and estimated parasitics.

.. image:: first-full-pass.png
   :width: 400

The picture is the database after global routing, without the grid's wires.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - WNS (ps)
     - TNS (ps)
     - hold at FF (ps)
     - notes
   * - placement, setup repair
     - 79 s
     - -1.6
     - -6.8
     - -11.5
     - ideal clocks, 56% utilization
   * - clock-gate copies
     - 68 s
     -
     -
     -
     - 299 gates, 632 copies, at most 24 registers each
   * - tree, then banks joined, before repair
     - 71 s and 495 s
     - -242.8
     -
     - -88.8
     - worst setup at a gate copy's enable, worst hold at a bank input
   * - after repair on propagated clocks
     -
     - -1.0
     - -1.7
     - +3.7
     - 62% utilization
   * - shift-mode hold repair
     - 127 s
     -
     -
     - +5.0 (shift)
     - 12 endpoints repaired
   * - global route, before repair
     - 1,155 s
     - -136.2
     - -12,563.8
     - -9.3
     - no overflow after 9 extra iterations; M3 at 63.4%
   * - global route, after repair
     -
     - +0.1
     - 0.0
     - +3.4
     - 61.8% utilization (cells, taps and macros)

Causes and fixes
----------------

The first tree put the clock gates high in the tree. Synthesis gives each enable
one gate with up to 279 registers, and the builder balanced the gated subtrees
by clocking the gate about 200 ps before the registers, so the enables missed
setup by 243 ps at 795 endpoints. The gates are now copied by placement before
the tree, at most 24 registers to a copy, each copy among its own registers. The
enables then lose only the copy's own delay, and setup repair closed them.

The banks' clock pins were first joined straight to a tree net near the bank.
The estimate gave 120 ps of wire from the tree buffer to the pin, so the banks
were clocked late and their inputs missed hold by 120 ps. Each bank now has a
clock buffer of its own beside its clock pins, fed from a tree buffer that leads
the registers' mean arrival by about 65 ps at SS. After that the worst bank hold
was -41 ps before repair, and 85 delay cells were left at bank inputs.

Hold repair left 8,724 delay cells (HB1 to HB4) in the database after global
routing. Most of them are not at the banks:

.. list-table::
   :header-rows: 1

   * - where the delay cells sit
     - cells
   * - scan inputs (QN to SI of the next flop)
     - 6,338
   * - input ports into logic or flop D pins
     - 1,678
   * - bank inputs
     - 85
   * - other register-to-register paths
     - 623

The scan chains are stitched by placement before the tree, so neighbours on a
chain often hang on different leaves, and their QN-to-SI paths have almost no
delay. The next pass should stitch after the tree, ordering each chain by its
leaf buffer. The input ports carry a minimum input delay of zero against the
mean arrival, while their registers sit up to 36 ps after the mean, so every
input bit needs about 70 ps at FF.

Two faults of the flow were found on the way. The scan-enable buffers shared
their names with their own nets, which Yosys refuses when it reads the written
netlist (signoff's structure check stopped on it). The first detailed route was
killed by the kernel at 70% of its first iteration with 44 GB resident, while a
mutant run ran beside it; the second ran alone with 24 GB of swap added.

Clock tree
----------

From ``make clock-skew`` on the database after the tree (placement parasitics),
the registers' clock arrival and the port registers' distance from the mean:

.. list-table::
   :header-rows: 1

   * - corner
     - core_clk min / mean / max (ps)
     - skew (ps)
     - port registers from the mean (ps)
     - apb_clk skew (ps)
   * - SS
     - 421.0 / 450.3 / 487.2
     - 66.2
     - 36.3 (limit 53.3)
     - 5.4
   * - FF
     - 242.5 / 261.3 / 295.3
     - 52.9
     - 33.5 (limit 53.3)
     - 1.0

Detailed routing
----------------

Global routing ended with no overflow and timing met at its estimates (setup
+0.1 ps, hold +3.4 ps), so detailed routing started on it. Each iteration took
most of an hour on 12 threads, with up to 47.8 GB in use and the machine
swapping. The first attempt was killed by the kernel (out of memory, 44 GB
resident) at 70% of its first iteration while a mutant run ran beside it. A
second attempt allowed 64 iterations and was stopped early in its second
iteration, because it could not end in the session. The database kept here is
from a third attempt that allowed two iterations (``ROUTE_ITERATIONS=1``; the
router counts from zero), 98 minutes in all. It holds router violations:

.. list-table::
   :header-rows: 1

   * - after iteration
     - violations
   * - 0
     - 67,995
   * - 1
     - 13,433

The second iteration's violations by rule and layer, from the router's log::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      0    268      0    164      0     14      0     10
    EOL                  0    998      0    302      0    169      0     15      0      0      0
    Metal Spacing       40    304      0   2259      0    194      0     68      0      1      0
    Recheck             22    476      0    375      0     59      0      2      0      0      0
    Short                0    654     24    619      1    193      0     11      0      1      0
    eolKeepOut           0   4377      0    936      0    814      0     63      0      0      0

The count fell by a factor of five in one iteration, so the route converges, but
at this size and speed it needs more iterations than one session holds. Wire
length is 1.45 m (M3 507 mm, M4 281 mm, M5 258 mm). Fill (531,204 cells) and
the GDS (250 MB, with the banks as abstracts) followed.

Sign-off run
------------

``signoff run signoff/capim_td.toml -j 6 --record`` ran in full from a checkout
of commit 1c5a595 (RTL of 35f83a0, the configuration with the bump array), on
the routed database and its GDS, in both modes at every corner. A first attempt
at -j 13 had not ended after 67 minutes; this run took 102 minutes (6,112 s to
the routing check, the slowest). The verdict line::

    SIGNOFF FAIL capim_td-base (not signed off): 20 passed; failed: routing;
    open: rtl, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

The routing check failed outright because it had no pending row when the run
started; its two items now have one, so every miss of this run is listed. The
checks, in the order they ended::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    7 of 7 items passed, 59 s
    PASS  bench        16 of 16 items passed, 89 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 192 s
    PASS  equiv        6 of 6 items passed, 193 s
    PASS  crossings    6 of 6 items passed, 194 s
    PASS  grid         7 of 7 items passed, 261 s
    PASS  placement    4 of 4 items passed, 282 s
    OPEN  lvs          6 of 7 items passed, 552 s
    PASS  gatesim      24 of 24 items passed, 1007 s
    PASS  power        4 of 4 items passed, 1298 s
    PASS  macros       15 of 15 items passed, 1426 s
    OPEN  ir           0 of 2 items passed, 1550 s
    OPEN  electrical   1 of 13 items passed, 1561 s
    PASS  parasitics   3 of 3 items passed, 1564 s
    PASS  corners      11 of 11 items passed, 1565 s
    OPEN  slack        31 of 36 items passed, 1566 s
    OPEN  drc          3 of 10 items passed, 1724 s
    PASS  mutants      2 of 2 items passed, 1822 s
    OPEN  rtl          4 of 6 items passed, 4425 s
    PASS  exceptions   3 of 3 items passed, 4615 s
    PASS  constrained  19 of 19 items passed, 4615 s
    OPEN  clocks       14 of 16 items passed, 4615 s
    PASS  sdc          23 of 23 items passed, 4625 s
    FAIL  routing      3 of 30 items passed, 6112 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared

The figures that ``--record`` wrote to ``runs/signoff.csv`` (the file is
written by that option, and the next full run compares with it)::

    bench_batches_per_kcycle=2796 bench_lanes=3 bench_first_batch_cycles=12
    synth_cells=1.2158e+05 die_area_um2=45110 core_area_um2=43268
    cell_area_um2=20697 wire_length_um=1.4537e+06 power_mw=156.77
    period_ns=1.0666 setup_slack_ns=-0.047479 hold_slack_ns=-0.006628
    timed_endpoints=98824 exceptions=18 excepted_endpoints=252
    max_delays_ns=1.0666 batches_per_kcycle_per_lane=932

The misses, each with a pending row:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - routing
     - 12,015 router violations (4,377 of them end-of-line keep-out on M2), 1,312
       shorts, no open net
     - detailed routing stopped after two repair iterations
   * - drc
     - new-rule markers M4.AUX.3 70, M4.S.1 43, M4.S.2 126, M5.S.2 12, V4 39,
       V5 2, V6 3 (99 of 494 windows)
     - the same unfinished route; the three V6 markers are signal vias 32 nm
       apart, not the grid's arrays
   * - lvs
     - 773 shorts
     - the same unfinished route
   * - electrical
     - 2,905 pins over 320 ps at SS (worst 454.5 ps), one driver at 23.9 fF
       against 23.04
     - detours of the unfinished route, and no repair after routing
   * - slack
     - setup -47.5 ps at SS (62 endpoints), hold -6.6 ps at FF (9) and -0.5 ps at
       TT (1)
     - extracted wires slower than the estimate, no repair after routing
   * - ir
     - 3.29% VDD, 2.94% VSS at scoreboard bank 7
     - one thin M5 strap per rail across each scoreboard bank
   * - rtl
     - 13,737 of 22,404 registers and 108 of 2,036 bank inputs not shown equal
     - synthesis renamed array registers (below)
   * - clocks
     - clock-pin slew 66.6 ps at TT, 14 pins
     - leaf wires across clock-gate groups up to 157 um wide

Gate simulation of all 12 runs from random and all-ones starts, equivalence of
the final netlist with the synthesized one in the functional mode, crossings,
structure, coverage, mutants, constraints, exceptions and goals pass.

The rtl check failed on names, not on logic. The flow after synthesis keeps
every flop name (synthesized and final netlists share all 22,858), but inside
Yosys's generic synthesis memory_share widened 17 flop arrays, so that
``u_intake.draw_entry[1][5]`` held RTL word 4, bit 5, and memory_dff left 68
read-address copies with generated names (``_206911_`` to ``_206978_``).
sign-off reads the RTL one register per word, so equal names meant different
bits. Every failing register has one of these in itself or in its cone. The
flow now maps memories word by word before generic synthesis; in a trial
synthesis no flop is left with a generated name, for 1.4% more area.

Own checks on the final database
--------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - bad-input test
   * - ``make scan-flush``
     - pass: 15 chains of 1,519 or 1,520 flops in ``core_clk`` and one of 68 in
       ``apb_clk``, each length by marker equal to the netlist trace (171 s,
       Verilator)
     - fails chain 7 alone when one flop is bypassed (221 s)
   * - ``make xcheck``
     - pass: 37 one-bit outputs free of X over 485 cycles after reset, ``ID``
       reads 0x43540001 (Icarus, 76 s)
     - readies and valids at X with a cut reset register (156 s)
   * - ``make vt-mix``
     - pass: 139,672 cells, all LVT, SLVT 0% (limit 28%)
     - fails a netlist at 30% SLVT
   * - ``make utilization``
     - 61.8%: cells 20,697.1 um2, taps 244.7 um2, macros 5,805.2 um2 over a
       43,268.3 um2 core; fill (531,204 cells, 14,915.3 um2) left out
     - fails a missing database and a 10 to 20% band
   * - ``make clock-skew``
     - pass at SS and FF (figures as after the tree above; estimated parasitics)
     - fails a missing database and a 1 ps limit

Not checked: the clock-skew script estimates wire parasitics from placement and
does not read the extracted ones, so its figures on the routed database equal
those after the tree.

Next pass
---------

The base moves to the outline of the specification with the frozen RTL. Its
misses point to four changes: stitch the scan chains after the tree by leaf
buffer, to remove most of the 6,338 scan delay cells and the pin congestion
they bring; widen the M6-M7 via pitch of the grid; analyse the IR drop at the
scoreboard banks before the grid changes; and give detailed routing the hours
it needs, followed by a repair stage on extracted parasitics.
