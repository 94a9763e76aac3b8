signoff-13: one clean make signoff of the four designs
======================================================

``make signoff`` ran in a fresh clone of commit 2362392 beside a link to the locked limits, with an empty ``build/``, from 21:13 to 00:25 (3 hours 12 minutes).
It ended with status 2, because the derivative's floorplan check fails on its start utilization, the miss listed in ``signoff/pending``.
Every other part passed.
``make release`` then ran in the same clone, from 00:42 to 00:51, and gave ``SIGNOFF PASS`` for A0 (29 checks), B0 (30) and the grade (29) at ``--release``.
Detailed routing and the ECO rounds ran at 7 threads, as committed.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - B0
     - 1 GHz grade
     - three-way derivative
   * - ``signoff run``, record compared
     - ``SIGNOFF PASS``, 29 checks
     - ``SIGNOFF PASS``, 30 checks
     - ``SIGNOFF PASS``, 29 checks
     - ``SIGNOFF PASS``, 29 checks
   * - setup at SS, hold at FF
     - +59.9 ps, +1.0 ps (5 ps uncertainty)
     - +132.0 ps, +2.9 ps (10 ps)
     - +27.0 ps, +8.0 ps (10 ps)
     - +40.1 ps, +4.9 ps (10 ps)
   * - worst data-net transition at SS
     - 245.7 ps
     - 139.7 ps
     - 136.8 ps
     - 146.2 ps
   * - cells synthesized, placed, ECO cells
     - 16,254, 19,362
     - 19,709 placed, 347 added (1.79%)
     - 17,450, 21,021
     - 14,788, 18,198
   * - own checks, floorplan check
     - 8 of 8, pass
     - 8 of 8, pass, ECO check pass
     - 8 of 8, pass
     - 8 of 8, fails at 54.56% start utilization (listed)
   * - views check
     - pass
     - pass
     - pass
     - pass

Each final DEF is byte for byte the one of the runs that the clone of signoff-10 continued to: A0 and the grade of signoff-10, the derivative of signoff-11, and B0's three rounds of signoff-10, signoff-11 and signoff-12.
The sign-off figures are therefore those of the README's targets table, and the record passed at every level.

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - minutes
   * - A0 to GDS
     - 22:03
     - 50
   * - B0 round 1 at 140 ps
     - 22:41
     - 38
   * - B0 round 2 at 130 ps
     - 23:32
     - 51
   * - B0 round 3 at 150 ps, wires kept
     - 23:53
     - 21
   * - B0 sign-off run
     - 00:11
     -
   * - the derivative's sign-off run
     - 00:17
     -

Round 3 took 21 minutes here beside the grade's and the derivative's chains, against 12 minutes 50 seconds of routing alone in signoff-12.

Not run
-------

The hand-off views of every design were written and checked by ``make signoff``.
The derivative is not part of ``make release``, and its die area is not yet one of its locked limits.
