w3-cts-3: a level of buffers on the derivative's wide clock branches
=====================================================================

In signoff-8 the derivative failed sign-off's electrical and clocks checks and the project's clock-net transition check on its clock tree.
Seven leaf buffer inputs were over 160 ps, the worst 172.4 ps at ``clkbuf_3_0_0_u_row_table.c_clock_split/A``, and the register clock slew at TT was 152.2 ps at ``u_row_table.c_way[0]$_SDFF_PN0_/CLK``.

.. code-block:: text

   clkbuf_3_0_0_u_row_table.c_clock_split/A 172.437225
   clkbuf_3_0_0_u_row_table.c_clock/A 171.937744
   clkbuf_3_2_0_u_row_table.c_clock/A 171.408112
   clkbuf_leaf_53_clk_regs/A 144.704803

Cause
-----

The row table's stage C gate (``u_row_table.u_c_gate``, at 55.2, 47.1 um) clocks registers from x = 3.8 to 92.5 um and y = 23.9 to 70.1 um, on both sides of the stacked SRAM columns, because the class results of stage C feed the formatter in the east strip.
The tree builder gave it one buffer near the gate driving eight leaves, and the leaf step (moves to the centre of the registers, splits over 24 um) left fifteen leaf buffers on that one net, spread over about 90 x 45 um.
The ungated tree had the same fault on the net of ``clkbuf_3_6__f_clk_regs`` (at 86.4, 37.7 um), which drives leaves as far as x = 8.3 um.
The wire, not the driver, sets these slews.
The placement estimate of the stage's own database already showed it, at 114.4 ps with 14 pins over 100 ps.

Fix
---

After the leaf step, the derivative's clock-tree stage gives each clock net that drives only buffers (dummy loads aside) and whose loads spread over more than ``CTS_BRANCH_SPAN`` a level of ``BUFx12``, one at the centre of each group of loads, the groups cut in halves along the longer side until each spans at most that distance.
Every load of such a net gets a buffer, so the depth below the net stays equal.
The pad loop of the SRAM branch was also changed so that each pad goes ahead of the one before: before, each new pad replaced the last, and a second pad could never take effect (w3-cts-2).

Both settings were tried on signoff-8's placed database of the derivative, three threads, judged on the placement estimate of the stage's database (``clock_slew`` at SS) and on the stage's own figures.

.. list-table::
   :header-rows: 1

   * - figure
     - no level (signoff-8's flow)
     - 40 um
     - 60 um
   * - nets given a level, buffers
     - 
     - 31, 84
     - 19, 44
   * - SRAM clock lead before pads, pads, lead after
     - 90.8 ps, 1, 68.8 ps
     - 131.6 ps, 3, 65.5 ps
     - 108.5 ps, 2, 64.6 ps
   * - worst clock pin, placement estimate at SS
     - 114.4 ps, 14 over 100 ps
     - 89.1 ps, 0 over
     - 70.4 ps (SRAM branch root), 0 over
   * - worst register-tree pin
     - 114.4 ps
     - 89.1 ps
     - 58.0 ps (``clkbuf_0_clk/A``)
   * - setup, hold after the stage's repair
     - +46.2 ps, +5.9 ps
     -
     - +46.3 ps, +8.4 ps
   * - register clock arrival at SS, port registers off the mean
     - 249.5 to 314.5 ps, +25.8 ps
     -
     - 249.5 to 333.8 ps, -25.4 ps

At 40 um the groups are small, so their centres spread again and the new buffers' inputs become the slow pins.
60 um was taken (``CTS_BRANCH_SPAN=60`` in the derivative's settings).
A first try at 40 um counted the dummy loads of the balancing as other loads and skipped the nets that carried them, including ``clkbuf_3_6__f_clk_regs``, and it added pads without end through the old loop; it was stopped.

A0 and the grade set no span.
Their clock-tree stage was run again with the new script on signoff-8's placed databases, at their own thread counts, and wrote databases byte for byte equal to signoff-8's (``cmp``), so their later stages were kept.

The routed result is in signoff-9.
