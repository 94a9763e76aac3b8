signoff-12: B0's third ECO round
================================

The run continued signoff-11 in the clone of signoff-10 (commit e097c07 with the vectors of 0644df3).
It added a third round to B0's ECO on the database of signoff-11's second round and signed off the result.
A0, B0's first two rounds, the 1 GHz grade and the derivative are the databases of signoff-10 and signoff-11.
The round ran at 7 threads and ``signoff run`` at ``-j 6`` and ``-j 8``.

Cause
-----

In signoff-11 the second round at 130 ps routed every data net again and took ``_09763_`` (an ``AND5x2`` driving one load 67 um away) from 103.8 to 167.3 ps.
Since the routing of every data net moves nets that a round leaves alone, a lower target for that round only moves the miss to another net.
The fix is a round that routes only what it changes.
It takes what is over 150 ps on the second round's routed and extracted database, with ``ECO_REROUTE_ALL`` = 0, so that only the nets of changed cells and those whose M1 or M2 wires cross a changed cell lose their wires.

Run
---

.. code-block:: text

   eco start: merge loop 280.5 ps, SRAM read 336.8 ps, SRAM address and write 264.2 ps, worst setup 59.1 ps, worst hold 2.9 ps
   eco: 1 nets over 150 ps buffered with 1 buffers
   eco: 1 endpoints under 3 ps of hold slack
   eco: 2 cells added, 0 resized
   eco: 13 nets to route again, 4 of them on changed cells
   eco end: merge loop 281.0 ps, SRAM read 336.8 ps, SRAM address and write 264.1 ps, worst setup 59.2 ps, worst hold 2.9 ps
   eco: 0 data nets over 160 ps at either corner after the ECO

The buffer went beside the driver of ``_09763_``, whose worst pin fell from 167.3 to 31.0 ps, and the hold buffer went before ``u_index.x_col[3]$_SDFF_PN0_/SI`` (2.9 to 14.2 ps).
The detailed router took 12 minutes 50 seconds.
Its first iteration ended with 197 violations on M1 to M6, although only 13 nets had lost their wires:

.. code-block:: text

   0th optimization iteration      197 violations
   1st optimization iteration       62
   2nd optimization iteration       62
   3rd guides tiles iteration        1
   4th guides tiles iteration        1
   5th stubborn tiles iteration      0

A session that loaded the second round's database and ran the router with no net changed counted 55 violations at 90% of its first iteration before it was stopped.
The router therefore finds violations in a database that it wrote clean, once the database is read again, and KLayout's DRC of the same databases finds none.
Here it cleared them in five iterations. The trial of signoff-11, with 96 new buffers, 434 nets without wires and a retry after DRT-1231 in the same session, stayed at 271. The difference was not investigated further.

``signoff run`` failed only the record, with setup +132.0 ps against the +91.6 ps recorded for signoff-9's B0.
``signoff run --record`` wrote B0's figures into ``runs/signoff.csv``, and failed on the pending rows of B0, which nothing failed under any more.
With those rows removed, ``signoff run`` gave ``SIGNOFF PASS`` (30 checks, the record compared).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - B0 after round 2 (signoff-11)
     - B0 after round 3
   * - ``signoff run``
     - ``SIGNOFF FAIL``: electrical, record
     - ``SIGNOFF PASS``, 30 checks
   * - worst data-net transition at SS
     - 167.3 ps at ``_27593_/B2``, 2 pins over 160 ps
     - 139.7 ps at ``_21109_/C``
   * - setup at SS, hold at FF (10 ps uncertainty)
     - +132.4 ps, +2.9 ps
     - +132.0 ps, +2.9 ps
   * - ECO cells added, resized or moved
     - 345 (1.78%), 0
     - 347 (1.79%), 0
   * - own checks
     - 7 of 8 (B0 preview fails)
     - 8 of 8
   * - floorplan check, ECO check
     - pass
     - pass

Own checks on the result: worst clock pin 90.1 ps at SS, port register skew 13.1 ps at SS, SRAM clock lead 45.3 to 60.4 ps at SS, SLVT 2.2%, hold buffers 2.16% of cell area, final utilization 62.92%.
``signoff run`` gives IR drop 1.08% at 2.5 mW per SRAM (an estimate) and 89.7 mW on the bench workload at TT.

Not run
-------

B0's views and ``make release`` were not run in this clone.
The whole chain is rebuilt by the clean ``make signoff`` of signoff-13.
