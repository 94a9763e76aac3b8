signoff-4: make signoff from a clean clone with both ECO rounds, A0 and B0
==========================================================================

``make signoff`` was run in a fresh clone of commit b3f6a09 beside a link to the locked limits, with an empty ``build/``, at the pinned thread counts (4 for every stage, 12 for detailed routing and for the ECO), from 11:11 to 13:56, 2 hours 45 minutes.
It rebuilt A0 to GDS, signed it off beside the ECO, built B0 by both rounds of ``flow/scripts/eco.tcl``, signed B0 off with its own configuration, and ran the own checks, the floorplan check, the ECO check and the views of both.
It ended with status 0.
``make release`` then ran ``signoff run --release`` on both configurations in the same clone.

A0
--

A0's detailed routing took 47 minutes in eight passes (8,266, 1,735, 1,437, 45, 8, 6, 6 and 0 violations), and every A0 figure equals signoff-3's.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS whinchat_fbd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   checks: 8 passed, 0 failed on build/flow/final.odb
   check-floorplan: PASS (848 checks)

B0
--

Round 1 (target 140 ps) made the changes of signoff-3's round 1, and round 2 (target 150 ps, on round 1's routed and extracted result) made those of run eco-4, net for net and with the same slews.

.. code-block:: text

   eco: 93 nets over 140 ps buffered with 184 buffers
   eco: 9 endpoints under 3 ps of hold slack
   eco: 190 cells added, 0 resized
   eco: 859 nets to route again, 286 of them on changed cells
   eco: 4 nets over 150 ps buffered with 7 buffers
   eco: 1 endpoints under 3 ps of hold slack
   eco: 8 cells added, 0 resized
   eco: 46 nets to route again, 12 of them on changed cells
   eco end: merge loop 220.3 ps, SRAM read 272.9 ps, SRAM address and write 297.8 ps, worst setup 21.2 ps, worst hold 3.1 ps
   eco: 0 data nets over 160 ps at either corner after the ECO

Round 1 took 45 minutes, 41 of them in seven passes of detailed routing (9,133, 986, 683, 13, 3, 3 and 0 violations).
Round 2 took 30 minutes, 25 of them in four passes (878, 142, 111 and 0).

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS whinchat_fbd_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   b0-preview final.odb SS func, extracted, propagated clocks: 0 of 20406 data nets over 160 ps, worst 157.6 ps on u_index.slot_enable; ...
   b0-preview final.odb FF func, extracted, propagated clocks: 0 of 20406 data nets over 160 ps, worst 149.0 ps on net5165; ... worst hold slack 3.1 ps
   checks: 8 passed, 0 failed on build/eco/final.odb
   check-floorplan: PASS (848 checks)
   eco-check: 19756 A0 instances without fillers and taps, 198 added (1.00%), 0 resized and 0 moved (0.00%), largest move 0.000 um, 379 of 379 SRAM and clock-tree cells unchanged

The record passed against the B0 rows of ``runs/signoff.csv``, which were taken from eco-4; this run's B0 figures equal them (setup +139.5 ps at SS, hold +3.1 ps at FF with 10 ps of uncertainty, 2,987.15 um\ :sup:`2` of cells, 244,883 um of wire, 1,286 nets rerouted).
The layout picture ``signoff-4.png`` is this run's B0.

Views
-----

.. code-block:: text

   view-check a0: PASS, 6 sessions in 0.7 min, tolerance 2.0 ps, against build/signoff/full/report.json
   view-check b0 func FF: setup +382.7 ps against +383.0 ps (-0.30) ok, hold +3.1 ps against +3.1 ps (+0.00) ok
   view-check b0: PASS, 6 sessions in 0.6 min, tolerance 2.0 ps, against build/signoff/b0/report.json

The largest difference was 1.5 ps (setup at TT in B0, func).

Release
-------

``make release`` in the clone, after the run, gave:

.. code-block:: text

   SIGNOFF PASS whinchat_fbd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS whinchat_fbd_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

At a release the extra gating testbench does not count, and mutant 90 survived the main bench, as listed in the README:

.. code-block:: text

   PASS  mutants      2 of 2 items passed
           note: survivor 90 (control): rtl/fbd_table.v:283: 'm_rec | m_drain' stuck at 1 in 'm_rec | m_drain | clear_busy', in the logic of u_row_table.c_enable

Not run: any corner or mode beyond the three corners and two modes of the limits.
