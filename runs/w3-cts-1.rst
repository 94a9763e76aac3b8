w3-cts-1: the derivative's clock tree
=====================================

The clock-tree stage (``make w3-cts``, 3 threads) ran unchanged on the placed database of w3-trial-1.
It finds the SRAMs by query and builds their branch from each SRAM's own position, so the derivative's way 2 under the north pair needed no change to the script: each table's buffer stands at the mean of its three leaf buffers in the channel.
The stage took 3 minutes.

.. code-block:: text

   leaf buffers: 215 moved to their registers, 33 of them split in two
   SRAM clock lead: 93.4 ps at SS
   SRAM clock lead: 70.9 ps at SS after 1 pad buffers
   SRAM clock lead: 70.1 ps at SS, 38.4 ps at FF

One pad buffer brought the lead inside the stage's window of 45 to 75 ps, at 70.1 ps against A0's 62.4 ps with the same pad.
The repair after the tree added 895 hold buffers for 588 endpoints at 10 ps of hold uncertainty, SRAM inputs included (A0 570 at 5 ps, the grade 1,093 at 10 ps).

Clock figures on the database of the stage, placement parasitics (``make w3-check-skew``):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - mean ``clk`` insertion delay over 1,791 flip-flops
     - 268.9 ps (251.8 to 302.0)
     - 196.2 ps
     - 155.4 ps
   * - port registers off the mean (limit 62.5 ps)
     - +15.3 ps
     - +15.3 ps
     - +16.4 ps
   * - SRAM clock pins ahead of the mean
     - 65.9 to 69.8 ps
     - 46.4 to 50.0 ps
     - 35.5 to 39.0 ps
   * - mean ``cfg_clk`` insertion delay over 87 flip-flops
     - 66.7 ps
     - 48.8 ps
     - 38.7 ps

Worst path of each group with propagated clocks (``make w3-timing-groups`` on the stage's database), setup at SS and hold at FF with 10 ps of uncertainty:

.. list-table::
   :header-rows: 1

   * - group
     - setup (ps)
     - hold (ps)
   * - I1 to X
     - +177.6
     - +10.7
   * - SRAM address and write data
     - +311.3
     - +16.9
   * - SRAM read data to M
     - +338.2
     - +151.7
   * - merge loop
     - +273.3
     - +10.5
   * - X to M
     - +247.3
     - +13.3
   * - I0 to I1
     - +300.6
     - +14.7
   * - event counters
     - +634.2
     - +9.1
   * - reset synchronizer out
     - +95.6
     - +16.2
   * - ``s_axis_*`` in
     - +223.0
     - +10.5
   * - ``m_axis_*`` out
     - +529.1
     - +45.3
   * - crossings (1,250 ps bound)
     - +532.4, +1,086.2
     - no hold check
   * - M to C
     - +506.8
     - +8.9
   * - to the formatter, to the register file
     - +659.1, +532.4
     - +4.6, +9.1

The SRAM clock lead of about 70 ps adds to the read path (+338.2 ps, up from +309.2 ps with ideal clocks) and takes from the address and write paths (+311.3 ps, down from +408.6 ps), which keep far more than they need.
The worst setup path is now the synchronized reset into the I1 clock gate enable (+95.6 ps), whose gate sits at the root of its branch and so sees the full insertion delay of the registers it launches from, as in A0.
The flow's own setup report, which leaves ``scan_en`` free, gave +17.8 ps on ``scan_en`` into the ``cfg_clk`` hold registers under the 1,250 ps crossing bound, a path that sign-off holds at 0 in func mode and times at 10 ns in shift.

Rebuilt
-------

This tree was built before the functional constraints dropped the flow-only setup check of ``scan_en`` into the ``cfg_clk`` registers (run w3-route-1), and the chain was then rebuilt from synthesis.
The rebuilt tree had one pad buffer and a lead of 63.1 ps at SS and 34.5 ps at FF, and the flow's own report gave +96.2 ps of setup and +5.4 ps of hold at FF.
Its worst paths per group are in the record of w3-route-1.
