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
+0.1 ps, hold +3.4 ps), so detailed routing started on it. Its first iteration
took 35 to 39 minutes on 12 threads, used up to 47 GB and left 67,995 violations.
The second iteration ran at about 50 minutes, with the machine swapping. The
first attempt was killed by the kernel (out of memory, 44 GB resident) at 70% of
its first iteration while a mutant run ran beside it. A later attempt allowed 64
iterations and was stopped 20% into its second, because it could not end in
time. The attempt now running allows two iterations (``ROUTE_ITERATIONS=1``; the
router counts from zero), so its database will keep violations.

The violation count after the first iteration is high for a route with no
global overflow. Not yet read, because the router writes its report only at
the end: which rules and layers, and whether the 8,724 HB delay cells, whose
sizes the platform bars by default, are where the pins cannot be reached.

Not run yet
-----------

- ``signoff run`` in full, on the routed database and its GDS.
- The own checks on the final netlist and database (scan flush, four-state reset
  check, Vt mix, utilization, clock skew). They were run on the placed netlist
  (checks/README) and the clock skew on the database after the tree (above).
- IR drop with the bump array, power, DRC and LVS, which come with the sign-off
  run.
