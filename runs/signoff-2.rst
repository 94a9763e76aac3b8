signoff-2: make signoff from a clean checkout, SIGNOFF PASS
============================================================

``make signoff`` was run in a fresh clone of commit 138e23a, with an empty ``build/``, at the pinned thread counts (4 for every stage, 8 for detailed routing and for the sign-off command), alone on the machine.
Against signoff-1 it carries the fixed floorplan check, the run record ``runs/signoff.csv``, an empty pending list, and the hand-off views at the end of the target.
The flow's own scripts and sources are those of signoff-1.
It took 1 hour 54 minutes and exited with 0.

Result
------

.. code-block:: text

   SIGNOFF PASS whinchat_fbd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed
   checks: 8 passed, 0 failed on build/flow/final.odb
   placed: 19744 cells and 110739 fillers, utilization 62.29% without fillers, SLVT 1.9% of cells
   check-floorplan: PASS (848 checks)

Every figure of the command equals that of signoff-1 (the record item compares them: 19 of 19 within their bounds), and so does every line of the project's own checks: setup +134.6 ps at SS, hold +3.0 ps at FF in both modes, register clock slew 54.2 ps at TT, 0 routing, DRC and LVS faults, IR drop 1.08% on VDD.
The tables of ``signoff-1.rst`` hold for this run.

``lock`` is not applicable in a clone outside the project's workspace, where the locked limits are not at hand.
In the working checkout, ``signoff run`` on the database of route-4 (the same figures to the last digit) compared the lock and passed it:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS whinchat_fbd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults


Views
-----

``make views`` wrote the GDS, the abstract LEF, the netlist, the SPEF, both modes' constraints and the three timing models.
The netlist of this run still held the fillers and taps: leaving them out came with commit b48bb70, after this run's commit, and was tried on signoff-1's database only (19,744 cells in the netlist).

Not checked
-----------

The B0 preview is a report for the next revision: 22 data nets over 160 ps at SS (worst 193 ps) and one hold endpoint short of 10 ps of uncertainty at FF in func mode (-2.0 ps, not at an SRAM input).
