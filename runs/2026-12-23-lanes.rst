Lane count from trial synthesis and the workload
================================================

Trial synthesis of the whole block, at three and four lanes, and the bench's
``workload`` and ``group_sizes`` runs at both, decided ``LANES``.

Both syntheses read the RTL of commit 0c27ee0 with ``flow/synth.tcl`` (ASAP7 LVT,
SS libraries). The four-lane run used a copy of the RTL whose top default was set
back to 4, the only difference.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - of which synthesis buffers
     - flip-flops
     - clock gates
     - cell and macro area (um2)
     - workload (per kcycle)
     - per lane
   * - 3
     - 110,122
     - 11,512
     - 22,529
     - 295
     - 20,378
     - 2,832
     - 944
   * - 4
     - 120,178
     - 12,704
     - 23,198
     - 298
     - 21,456
     - 2,899
     - 725

Yosys's own lines (``stat``, three lanes)::

    110122 2.04E+04 cells
     22529 6.57E+03   DFFHQNx1_ASAP7_75t_L
     13881  607.155   INVx1_ASAP7_75t_L
     11512  839.225   BUFx2_ASAP7_75t_L
       295    77.42   ICGx1_ASAP7_75t_L
    Chip area for module '\capim_td': 20378.240120

Bench lines (``signoff run --only bench``, three lanes)::

    PASS  bench        16 of 16 items passed, 38 s
    figures: bench_batches_per_kcycle=2832 bench_lanes=3 bench_first_batch_cycles=11

Diagnosis
---------

At four lanes the workload runs at 2,899 batches per kcycle, under the 3,500 that
seven eighths of four needs. A probe of the four-lane run showed the choice stage
without an eligible cluster in 6,318 of 29,085 cycles and intake holding a header
in 8,391, with 24 payload slots free on average. The scoreboard window sets this
rate: a slot is held from dispatch until the slowest neighbouring batch has
completed, about 180 cycles with the workload's 40 to 160 cycle latencies, and
512 / 180 is about 2.85. The throughput model agrees (2.92). Payload delivery is
not the cause: ``group_sizes`` gives 3,861 to 4,000 for 12- to 16-batch groups at
four lanes.

Three lanes need 2,625 and reach 2,832. Both lane counts are far above the
planned 48,000 instances; three lanes are the nearer and the only one that meets
its throughput requirement, so ``LANES`` is 3.

Not checked here: placed timing at either lane count (see the trial placement
record).
