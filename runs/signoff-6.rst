signoff-6: make signoff of release 1.2 from a clean clone, A0 and B0
====================================================================

``make signoff`` was run in a fresh clone of commit e6371d4 beside a link to the locked limits, with an empty ``build/``, at the pinned thread counts (4 for every stage, 12 for detailed routing and for the ECO), from 20:47 to 23:52, 3 hours 5 minutes.
Against release 1.1 the commit changes the testbench, its vectors and the reference model (bench-2), and adds the 1 GHz grade's configuration, constraints and make targets with two environment variables of the flow whose defaults are A0's values (1ghz-trial-1).
The run therefore had to rebuild the layouts of signoff-5 unchanged.
It ended with status 0, and ``make release`` then ran in the same clone.
A CI run (20:53 to 21:06) and OpenSTA sessions of the grade's plan shared the machine during the run.

Layouts
-------

Both layouts came out equal to signoff-5's.
``strmcmp`` of KLayout ended with status 0 and printed nothing for this run's ``final.gds`` against signoff-5's, for A0 and for B0.
Run on A0's against B0's ``final.gds`` of this run, it ended with status 1 and listed the differing instances, so it does see a change.
The final netlists that ``signoff run`` wrote (``layout/final.v`` and ``layout/final.pg.v`` of both revisions) are byte for byte those of signoff-5, and the synthesized netlist differs in the source paths of its attributes alone.
Every figure of both reports equals signoff-5's except the RTL simulation time.

A0's detailed routing took 55 minutes in eight passes (45 in signoff-5), with signoff-5's counts (8,266, 1,735, 1,437, 45, 8, 6, 6 and 0 violations).
The ECO repeated signoff-5 change for change: round 1 buffered 93 nets with 184 buffers and added 6 hold buffers, with 41 minutes of detailed routing (9,133, 986, 683, 13, 3, 3 and 0), and round 2 added 8 cells, with 29 minutes (878, 142, 111 and 0).

.. list-table::
   :header-rows: 1

   * - figure
     - A0, signoff-5
     - A0, signoff-6
     - B0, signoff-5
     - B0, signoff-6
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

   PASS  bench        16 of 16 items passed, 830 s
   PASS  gatesim      24 of 24 items passed, 1140 s
   PASS  mutants      2 of 2 items passed, 1264 s
           note: all: 100.0% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS whinchat_fbd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   checks: 8 passed, 0 failed on build/flow/final.odb
   check-floorplan: PASS (848 checks)

The bench and the gate-level runs used the testbench of bench-2, which takes the ``clk`` period and the vector set from the vectors, on A0's unchanged set.

B0
--

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 154 s
   PASS  equiv        6 of 6 items passed, 85 s
   PASS  gatesim      24 of 24 items passed, 499 s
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
   view-check b0: PASS, 6 sessions in 1.1 min, tolerance 2.0 ps, against build/signoff/b0/report.json

The largest difference was 1.5 ps (setup at TT in B0, func), as in signoff-5.

Release
-------

``make release`` in the clone, after the run, gave (23:52 to 00:14):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 581 s
           note: survivor 90 (control): rtl/fbd_table.v:283: 'm_rec | m_drain' stuck at 1 in 'm_rec | m_drain | clear_busy', in the logic of u_row_table.c_enable
   SIGNOFF PASS whinchat_fbd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 682 s
           note: survivor 90 (control): rtl/fbd_table.v:283: 'm_rec | m_drain' stuck at 1 in 'm_rec | m_drain | clear_busy', in the logic of u_row_table.c_enable
   SIGNOFF PASS whinchat_fbd_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

At a release only the main bench counts, and mutant 90 survived it on both revisions (19 of 20 control mutants, 30 of 30 over all modules), as in signoff-5.

Not run: any corner or mode beyond the three corners and two modes of the limits, and any run of the 1 GHz grade beyond its bench and trial, which have records of their own.
