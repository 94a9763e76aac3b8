signoff-10: every design laid out again after the second register-port mend
============================================================================

Commit e097c07 added ``cfg_ack`` to the accept term of ``fbd_cfg_port``, which every design uses, so every design was laid out again from synthesis.
``make signoff`` ran in a fresh clone of e097c07 beside a link to the locked limits, with an empty ``build/``, from 07:17 to 10:16 (2 hours 59 minutes, status 2).
The vectors of commit 0644df3 (model and ``tests/cases`` only, no layout input) were taken into the clone at 07:40, before the first ``signoff run``.
A0's ``signoff-a0`` failed only on the record, so the make file did not start B0's sign-off; ``signoff-b0`` was then run by hand in the same clone.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - B0
     - 1 GHz grade
     - three-way derivative
   * - ``signoff run``
     - ``SIGNOFF PASS`` with ``--record`` (28 checks); before it the record failed on the synthesized cell count (16,254 against 16,630)
     - ``SIGNOFF FAIL``: electrical, record
     - ``SIGNOFF PASS``, 29 checks
     - ``SIGNOFF FAIL``: record (wire length moved)
   * - setup at SS, hold at FF
     - +59.9 ps, +1.0 ps (5 ps uncertainty)
     - +117.0 ps, +3.1 ps (10 ps)
     - +27.0 ps, +8.0 ps (10 ps)
     - +28.6 ps, +3.8 ps (10 ps)
   * - worst data-net transition
     - 245.7 ps at SS
     - 165.9 ps at SS, 3 pins over 160 ps
     - 136.8 ps at SS
     - 148.3 ps at FF (a clock leaf input)
   * - worst clock pin (own check)
     - 97.1 ps
     - 93.0 ps
     - 73.7 ps
     - 146.9 ps, 16 pins over 100 ps
   * - cells synthesized, placed, ECO cells
     - 16,254, 19,362
     - 19,629, 267 (1.38%)
     - 17,450, 21,021, 29
     - 14,788, 18,547, 22 (1 resized)
   * - own checks, floorplan check
     - 8 of 8, pass (53.81%)
     - 7 of 8 (B0 preview fails), pass, ECO check pass
     - 8 of 8, pass, IR, exceptions, views check pass
     - 7 of 8 (clock-net transition fails), fails at 54.56%

Routing of A0 took 36 minutes to 0 violations; the grade's ECO round held 17 violations for three iterations and then reached 0.

B0
--

Round 1 added 249 cells, round 2 buffered 9 nets over 150 ps with 18 buffers and routed every data net again.

.. code-block:: text

   eco: 1 data nets over 160 ps at either corner after the ECO
   slew/func/SS  3 pins over; worst _16812_/B 0.1659 ns (at most 0.16), _16732_/B 0.1658 ns (at most 0.16)

The net is ``_12370_``, an ``XNOR2x1`` at x = 39.5 um driving two loads at x = 99 to 101 um.
Read in a plain OpenSTA session on round 1's database it was 137.9 ps, under round 2's 150 ps target, and round 2's routing of every data net again raised it to 165.9 ps.
Compared pin by pin, that routing moved slews by -0.1 ps on average and by up to +33 ps, with 47 of 68,629 pins rising by more than 15 ps.
A second round with a target of 130 ps was prepared and stopped unfinished at the end of the session, so no figure of it exists.

The derivative
--------------

.. code-block:: text

   branch buffers: 12 nets wider than 60 um, 28 buffers
   clock-slew final.odb SS func, extracted: FAIL, 2818 clock pins, worst 146.9 ps at clkbuf_leaf_27_clk_regs/A, 16 over 100 ps

All 16 pins are loads of ``clknet_2_2_0_clk_regs``: 20 leaf buffers over 27 x 18 um, driven from 13 um north of them.
Its span is under the 60 um at which the clock-tree stage adds a branch level, so it kept one driver.
A rebuild from the clock tree at 40 um added 73 buffers on 28 nets and was stopped during its ECO round at the end of the session, unchecked.
``signoff run``'s own electrical check passed these pins, since it holds them to the 160 ps data limit.
The start utilization is 54.56% on the frozen outline (14,797 cells in the synthesis report).

Not run
-------

``make release``, a second ``signoff run`` of B0 and of the derivative with ``--record``, the hand-off views of B0 on a passing database, and a new layout picture of A0.
