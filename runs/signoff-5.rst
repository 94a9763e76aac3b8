signoff-5: make signoff of release 1.1 from a clean clone, A0 and B0
====================================================================

``make signoff`` was run in a fresh clone of commit c170e13 beside a link to the locked limits, with an empty ``build/``, at the pinned thread counts (4 for every stage, 12 for detailed routing and for the ECO), from 16:33 to 19:12, 2 hours 39 minutes.
The commit changes only the testbench, its vectors, the reference model and the extra bench of both sign-off configurations against release 1.0, so the run had to rebuild the layouts of signoff-4 unchanged.
It ended with status 0, and ``make release`` then ran in the same clone.

Layouts
-------

Both layouts came out equal to signoff-4's.
``strmcmp`` of KLayout found no difference between signoff-4's and this run's ``final.gds``, for A0 and for B0, and the final netlists that ``signoff run`` wrote from the two databases are byte for byte the same.
The SS parasitics of A0 differ from signoff-4's in the date line alone, and the synthesized netlist in the source paths of its attributes alone.

A0's detailed routing took 45 minutes in eight passes, with signoff-4's counts (8,266, 1,735, 1,437, 45, 8, 6, 6 and 0 violations).
The ECO repeated signoff-4 change for change: round 1 buffered 93 nets with 184 buffers and added 6 hold buffers, with 32 minutes of detailed routing (9,133, 986, 683, 13, 3, 3 and 0), and round 2 buffered 4 nets with 7 buffers and added 1 hold buffer, with 24 minutes (878, 142, 111 and 0).

.. list-table::
   :header-rows: 1

   * - figure
     - A0, signoff-4
     - A0, signoff-5
     - B0, signoff-4
     - B0, signoff-5
   * - setup slack at SS, func
     - +134.6 ps
     - +134.6 ps
     - +139.5 ps
     - +139.5 ps
   * - hold slack at FF
     - +3.0 ps
     - +3.0 ps
     - +3.1 ps
     - +3.1 ps
   * - standard-cell area
     - 2,936.5 um\ :sup:`2`
     - 2,936.5 um\ :sup:`2`
     - 2,987.2 um\ :sup:`2`
     - 2,987.2 um\ :sup:`2`
   * - wire length
     - 241,131 um
     - 241,131 um
     - 244,883 um
     - 244,883 um
   * - power on the workload at TT
     - 89.666 mW
     - 89.666 mW
     - 89.766 mW
     - 89.766 mW
   * - cells added by the ECO
     -
     -
     - 198
     - 198
   * - worst data-net transition
     - 197.8 ps at FF
     - 197.8 ps at FF
     - 157.6 ps at SS
     - 157.6 ps at SS

A0
--

.. code-block:: text

   PASS  bench        16 of 16 items passed, 604 s
   PASS  gatesim      24 of 24 items passed, 790 s
   PASS  mutants      2 of 2 items passed, 931 s
           note: all: 100.0% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS whinchat_fbd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   checks: 8 passed, 0 failed on build/flow/final.odb
   check-floorplan: PASS (848 checks)

The bench has twelve runs, so the gate-level check has 24 items where release 1.0 had 22.
With the gating testbench the mutants were 30 of 30 and 20 of 20 in control.

B0
--

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 132 s
   PASS  equiv        6 of 6 items passed, 102 s
   PASS  gatesim      24 of 24 items passed, 430 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS whinchat_fbd_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   b0-preview final.odb SS func, extracted, propagated clocks: 0 of 20406 data nets over 160 ps, worst 157.6 ps on u_index.slot_enable; ...
   checks: 8 passed, 0 failed on build/eco/final.odb
   check-floorplan: PASS (848 checks)
   eco-check: 19756 A0 instances without fillers and taps, 198 added (1.00%), 0 resized and 0 moved (0.00%), largest move 0.000 um, 379 of 379 SRAM and clock-tree cells unchanged

No bench figure moved (``bench_cycles`` 8,270, latency 7 cycles, 1 record per cycle), and the record passed on both revisions against ``runs/signoff.csv``, which was not renewed.
The layout picture of release 1.0, ``signoff-4.png``, shows this run's B0 too.

Views
-----

.. code-block:: text

   view-check a0: PASS, 6 sessions in 1.1 min, tolerance 2.0 ps, against build/signoff/full/report.json
   view-check b0: PASS, 6 sessions in 1.0 min, tolerance 2.0 ps, against build/signoff/b0/report.json

The largest difference was 1.5 ps (setup at TT in B0, func), as in signoff-4.

Release
-------

``make release`` in the clone, after the run, gave (19:12 to 19:32):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 575 s
           note: survivor 90 (control): rtl/fbd_table.v:283: 'm_rec | m_drain' stuck at 1 in 'm_rec | m_drain | clear_busy', in the logic of u_row_table.c_enable
   SIGNOFF PASS whinchat_fbd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 589 s
           note: survivor 90 (control): rtl/fbd_table.v:283: 'm_rec | m_drain' stuck at 1 in 'm_rec | m_drain | clear_busy', in the logic of u_row_table.c_enable
   SIGNOFF PASS whinchat_fbd_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

At a release only the main bench counts, and mutant 90 survived it on both revisions (19 of 20 control mutants, 30 of 30 over all modules).
The gating testbench that catches it can't be the release bench, because its probe reaches inside the design (bench-1).

Not run: any corner or mode beyond the three corners and two modes of the limits.
