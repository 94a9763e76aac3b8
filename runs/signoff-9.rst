signoff-9: B0, the grade's ECO and the derivative from its clock tree
======================================================================

signoff-8 left three designs short of sign-off: B0 failed the electrical check on one net, and the derivative failed its electrical and clocks checks and the project's clock-net transition check on its clock tree.
signoff-9 rebuilt in the clone of signoff-8 the stages whose inputs changed since then, and signed off the results.

- B0's two ECO rounds, after the load split of the ECO script was changed (commit 033d793).
- The grade's ECO round, for the same change to the script. With A0's wires kept it stopped in the router, so every round now routes every data net again (commit 206b1fd).
- The derivative from its clock tree on, with the level of branch buffers of w3-cts-3 (commit ddeda0f), and its ECO round with every data net routed again.

A0's database is signoff-8's; ``signoff run`` on it again at commit 10d76cb, with the record compared, gave ``SIGNOFF PASS`` with 29 checks.
The clock-tree script changed for all designs, but run again on signoff-8's placed databases it wrote A0's and the grade's clock-tree databases byte for byte as before (w3-cts-3), so their later stages were kept, with their dates moved forward so that make would not rebuild them.
The same was done for B0's first round after a change to a comment of the ECO script.
This is therefore not one clean ``make signoff``; that run is still to be made.

B0
--

In signoff-8 the net ``_04921_`` (an ``INVx13`` driving 31 loads within 58 um) kept 172.1 ps at FF, because its loads formed one group of the load split, which was the group nearest the driver and so got no buffer.
Loads that all fit in one group are now halved once, and the half without the load nearest the driver gets the buffer.

.. code-block:: text

   slew       _04921_     split into 2 groups of 31 loads     191.6      48.7
   eco round budget: 22349 instances at the start without fillers, 206 added (0.92%), 0 resized and 0 moved (0.00%)
   eco round budget: 22555 instances at the start without fillers, 15 added (0.07%), 0 resized and 0 moved (0.00%)
   eco-check: 19593 A0 instances without fillers and taps, 221 added (1.13%), 0 resized and 0 moved (0.00%), largest move 0.000 um, 372 of 372 SRAM and clock-tree cells unchanged
   SIGNOFF PASS whinchat_fbd_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both rounds routed every data net again to 0 violations (round 1: 8,368, 1,158, 679, 40, 1, 1, 0; round 2: 8,403, 953, 600, 8, 4, 4, 0), 47 and 49 minutes at 7 threads.
The first ``signoff run`` failed only because the pending row of the electrical check no longer had a miss under it; with the row removed, ``signoff run --record`` gave ``SIGNOFF PASS``.
The ECO session's own timing put the path through ``net6367`` at -26.6 ps after round 2, while sign-off's worst setup slack is +91.6 ps; the session times the rerouted nets from its own extraction, and only sign-off's figure is used.

The grade
---------

The grade's round buffered 12 nets with 24 buffers and added 3 hold buffers (27 cells, 0.11%).
``_06531_`` and ``net9063``, single groups before, were halved (144.3 to 79.1 ps and 150.4 to 50.2 ps).
With A0's wires kept, the router stopped in its search and repair:

.. code-block:: text

   [ERROR DRT-1231] Pin u_col_table.m_tag\[10\]$_SDFF_PP0_/SE does not have access point
   Error: eco.tcl, 466 DRT-1231

With every data net routed again it reached 0 violations (8,410, 1,130, 693, 31, 4, 4, 0).
Setup rose from +10.7 to +17.0 ps at SS and hold from +3.5 to +4.1 ps at FF.

The derivative
--------------

The clock-tree stage put a level of 44 buffers on 19 branch nets and two pads ahead of the SRAM branch, as in w3-cts-3.
Global routing had no overflow and ended at +10.2 ps of setup and +10.0 ps of hold; detailed routing took 30 minutes (6,609, 1,218, 963, 40, 0).
The ECO round buffered 2 nets over 140 ps with 3 buffers and needed no setup step; it routed every data net again (6,909, 866, 598, 28, 3, 0).

.. code-block:: text

   clock-slew final.odb SS func, extracted: PASS, 2873 clock pins, worst 93.4 ps at u_row_table_sram_clock_cell/A, 0 over 100 ps
   clocks slew/func/TT 46.741 ps (at most 60), u_row_table.c_way[0]$_SDFF_PN0_/CLK; 0 of 1879 pins over
   SIGNOFF PASS whinchat_fbd_w3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst clock pin is now on the SRAM branch (the input of the row table's SRAM clock buffer), 6.6 ps under the limit; in signoff-8 the same pin read 75.3 ps.
The floorplan check still fails on the start utilization, 54.69% (synth-3).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - B0
     - 1 GHz grade
     - three-way derivative
   * - ``signoff run --record``
     - ``SIGNOFF PASS``, 29 checks
     - ``SIGNOFF PASS``, 28 checks
     - ``SIGNOFF PASS``, 28 checks
   * - setup at SS, hold at FF (10 ps uncertainty)
     - +91.6 ps, +2.6 ps
     - +17.0 ps, +4.1 ps
     - +22.2 ps, +2.9 ps
   * - worst data-net transition
     - 146.9 ps at SS (172.1 ps in signoff-8)
     - 147.2 ps at SS
     - 146.0 ps at FF
   * - register clock slew at TT
     - 33.4 ps
     - 27.1 ps
     - 46.7 ps (152.2 ps in signoff-8)
   * - worst clock pin (``make checks``), SS
     - 87.6 ps
     - 86.2 ps
     - 93.4 ps (172.4 ps in signoff-8)
   * - port register skew at SS
     - 27.3 ps
     - 19.4 ps
     - 26.3 ps
   * - SRAM clock pins ahead of the mean at SS
     - 69.4 to 78.3 ps
     - 58.5 to 64.5 ps
     - 51.4 to 57.8 ps
   * - cells placed, ECO cells added
     - 19,802, 221 (1.13%)
     - 21,069, 27
     - 18,642, 3
   * - utilization, SLVT, hold-buffer area
     - 62.81%, 2.3%, 1.86%
     - 63.76%, 1.9%, 2.94%
     - 65.64%, 1.9%, 3.89%
   * - IR drop (sign-off), power at TT
     - 1.08%, 89.7 mW
     - 1.34%, 113.0 mW
     - 1.07%, 68.8 mW
   * - own checks, floorplan check
     - 8 of 8, pass
     - 8 of 8, pass
     - 8 of 8, fails at 54.69% start utilization
   * - views check
     - pass
     - pass
     - pass

Power and IR drop rest on the specification's estimate of SRAM power.
