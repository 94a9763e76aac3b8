signoff-11: B0's second ECO round and the derivative's clock tree
=================================================================

The run continued signoff-10 in its clone (commit e097c07 with the vectors of 0644df3), rebuilding only the stages whose inputs changed: B0's second ECO round, and the derivative from its clock tree.
A0, B0's first round and the 1 GHz grade are signoff-10's databases.
Detailed routing and the ECO ran at 7 threads, the derivative's other stages at 3, and ``signoff run`` at ``-j 3``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - B0, round 2 at 130 ps, every data net routed again
     - B0, round 2 at 130 ps, round 1's wires kept (trial)
     - derivative, branch split at 40 um
     - derivative, 40 um and SRAM trunks
   * - ``signoff run``
     - ``SIGNOFF FAIL``: electrical, record
     - not run: the round ended with 271 router violations
     - ``SIGNOFF FAIL``: record only
     - ``SIGNOFF PASS`` with ``--record`` (28 checks); before it the record failed on wire length (207,029 against 200,633 um)
   * - setup at SS, hold at FF (10 ps uncertainty)
     - +132.4 ps, +2.9 ps
     - +54.8 ps and +3.1 ps in the ECO session's own timing
     - +33.1 ps, +4.2 ps
     - +40.1 ps, +4.9 ps
   * - worst data-net transition
     - 167.3 ps at SS, 2 pins over 160 ps
     - 0 data nets over 160 ps in the ECO session's own timing
     - under 160 ps
     - 146.2 ps at SS
   * - worst clock pin (own check, SS)
     - 90.1 ps
     -
     - 121.4 ps, 2 pins over 100 ps
     - 65.2 ps
   * - ECO cells
     - 249 + 96 = 345 (1.78%), check-eco passed
     - 249 + 96
     -
     - 23 in its own round
   * - own checks
     - 7 of 8 (B0 preview fails)
     -
     - 7 of 8 (clock-net transition fails)
     - 8 of 8; floorplan check fails at 54.56% start utilization only

B0
--

Round 2 at a target of 130 ps (150 ps before) buffered 55 nets with 96 buffers and, as every round did since signoff-9, routed every data net again.
The net that failed in signoff-10 was fixed, and another one failed instead:

.. code-block:: text

   eco: 55 nets over 130 ps buffered with 96 buffers
   eco: 20136 nets to route again, 150 of them on changed cells
   slew/func/SS  2 pins over; worst _27593_/B2 0.1673 ns (at most 0.16), _27592_/Y 0.1612 ns (at most 0.16)

The net is ``_09763_``, an ``AND5x2`` at (38.2, 8.1) um driving one ``OAI22x1`` at (105.5, 7.3) um.
Read with round 1's own parasitics it was 103.8 ps at the load, well under any target, and round 2 routed it again as 79 um, mostly on M6, which gave 167.3 ps.
Routing every data net again therefore moves a net that the round leaves alone by up to 63 ps, which no target below 160 ps can cover.
A trial of the second round kept round 1's wires and routed only the nets that its changes touched (434 nets, ``ECO_SECOND_REROUTE_ALL`` = 0).
The router stopped in its third iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin u_col_table.c_entry\[16\]$_SDFF_PN0_/SE does not have access point

The ECO stage now catches that stop, takes the wires off the net of the named pin (``net6258``, a scan enable net) and runs the router again, at most three times.
The second run went on, but its violations stayed at 271 from the third to the 64th iteration: 116 metal spacing, 55 shorts, 64 end-of-line keep-outs and 36 others, mostly between kept wires and the rails or the clock nets (``clknet_0_u_row_table.m_clock`` and others).
The stage then wrote its database without an error, so it now also fails when the router's violation report is not empty (FLW-96; it counts 271 on this run's report and 0 on round 1's).
That database was not signed off.
The second round is left routing every data net again (``ECO_SECOND_REROUTE_ALL`` = 1, target 130 ps), which gave the first column, the best B0 of the present RTL.
Run again with the committed settings after the trial (7 threads, 19:08 to 20:11), that round gave the same ECO figures and the same ``signoff run`` figures as the first column, all 104 but the RTL simulation time, including the 167.3 ps on ``_09763_``.
Why the kept wires did not converge was not found.

The derivative
--------------

Rebuilt from its clock tree with the branch level at 40 um (60 um before), the tree added 73 branch buffers on 28 nets, and no pin of the register tree was over 65 ps at SS.
The worst clock pin moved to the SRAM branch:

.. code-block:: text

   clock-slew final.odb SS func, extracted: FAIL, 2910 clock pins, worst 121.4 ps at u_clu_table_sram_clock_cell/A, 2 over 100 ps

The branch root at the ``clk`` pin (59.8, 3.2) um drives the three table buffers at a height of 59.1 um, 30 um west and east of it, on one net that was routed to 165.9 um (M5 101.8 um, M6 43.5 um).
In A0 the table buffers stand at half the height, where the same net gives 97.1 ps.
With ``CTS_SRAM_TRUNKS``, set only by the derivative, each table buffer is now driven by a ``BUFx12`` on the south edge below it, so the root net runs along the edge and each trunk goes straight up.
In the placement estimate of the clock-tree database the table buffer inputs went from 70.3 to 28.8 ps.
The clock-tree stage of A0, run again with the new script on signoff-10's placed database, wrote a database equal byte for byte (``cmp``) to signoff-10's, since A0 and the grade do not set the option.

.. code-block:: text

   SRAM clock lead: 101.0 ps at SS
   SRAM clock lead: 56.4 ps at SS after 2 pad buffers
   branch buffers: 28 nets wider than 40 um, 73 buffers

Global routing had no overflow, and detailed routing reached 0 violations in 22 minutes.
The ECO round buffered 11 nets over 140 ps with 23 buffers, with 0 data nets over 160 ps after it.
``signoff run`` passed every check but the record, whose wire length had moved by 3.2%, and with ``--record`` gave ``SIGNOFF PASS``.
Worst clock pin 65.2 ps at SS, register clock slew 50.2 ps at TT, SRAM clock lead 53.9 to 60.1 ps at SS, port register skew 20.7 ps, IR drop 1.32% in the flow, and the outline, exception report and views check passed.
The floorplan check still fails on start utilization alone (54.56%, pending row ``w3-check-floorplan``).

Not run
-------

A clean ``make signoff`` of the final commit, ``make release``, B0's views.
Round 1 of B0 and the ECO rounds of the grade and the derivative were not run again after the two changes of the ECO stage (the retry after DRT-1231 and the check of the router's violation report), since neither acts on a round that stops without DRT-1231 and ends with no violation, as those did.
