w3-route-1: the derivative routed
=================================

The derivative was built with ``make w3-final`` from synthesis to the final stage and GDS: stages at 3 threads, detailed routing at 12.
The first attempt, on the placement of w3-trial-1 and the tree of w3-cts-1, was stopped in its first repair round at global route.

First attempt
-------------

The global route of the first attempt ended without overflow after 36 extra iterations, but its repair round then worked for 400 iterations on one path that moved between -54 and -57 ps:

.. code-block:: text

       390* |       0 |       2 |        0 |      0 |     0 |    +0.0% |  -57.425 |      -57.4 |    -3697.0 |     87 | u_cfg_port.addr_hold\[11\]$_DFFE_PP_/SE
       400* |       0 |       3 |        0 |      0 |     0 |    +0.0% |  -55.890 |      -55.9 |    -3587.7 |     87 | u_cfg_port.addr_hold\[11\]$_DFFE_PP_/SE

The path is ``scan_en`` into the scan enable of the 87 ``cfg_clk`` flip-flops, which the flow times because it leaves ``scan_en`` free so that shift paths get hold repair.
Under the 1,250 ps crossing bound it has 625 ps after the port's input delay to cross the whole scan-enable tree.
Sign-off holds ``scan_en`` at 0 in func mode and times it at 10 ns in shift, so the path is not one of the design's, and the repair could only spend cells and time on it.
The derivative's functional constraints now drop that setup check in the flow's branch only, with the same reason as the grade's, and the run was stopped and built again from synthesis, since every stage reads the constraints.
The rebuilt clock tree had one pad buffer and an SRAM clock lead of 63.1 ps at SS and 34.5 ps at FF, and the flow gave +96.2 ps of setup and +5.4 ps of hold after it.

Routing
-------

Global routing ended without overflow after 15 extra iterations, with 233,344 um of wire, and its two repair rounds added 255 buffers for transition and 48 hold buffers.
Detailed routing took 37 minutes 49 seconds at 12 threads and ended without a violation:

.. code-block:: text

   Start 0th optimization iteration.	 Number of violations = 6840.
   Start 1st optimization iteration.	 Number of violations = 1199.
   Start 2nd optimization iteration.	 Number of violations = 936.
   Start 3rd optimization iteration.	 Number of violations = 93.
   Start 4th guides tiles iteration.	 Number of violations = 0.

The routed wire is 200,181 um with 218,950 vias, and the final stage reported 5,283 um\ :sup:`2` of cells, taps and SRAMs (64% utilization).

Timing by group
---------------

Worst path of each group with the derivative's sign-off constraints (``make w3-timing-groups``): placement estimate with ideal clocks on the rebuilt placement, placement estimate with the built tree, and the routed database with extracted parasitics, setup at SS and hold at FF with 10 ps of uncertainty.

.. list-table::
   :header-rows: 1

   * - group
     - placed, setup
     - tree, setup
     - routed, setup
     - routed, hold
   * - I1 to X
     - +179.1
     - +118.3
     - +80.4
     - +8.9
   * - SRAM address and write data
     - +409.9
     - +274.4
     - +234.7
     - +12.2
   * - SRAM read data to M
     - +313.7
     - +338.3
     - +304.1
     - +144.0
   * - merge loop
     - +256.0
     - +222.4
     - +171.8
     - +13.4
   * - X to M
     - +237.6
     - +186.4
     - +155.7
     - +13.4
   * - I0 to I1
     - +308.8
     - +298.0
     - +296.4
     - +13.5
   * - event counters
     - +626.7
     - +618.6
     - +601.5
     - +8.5
   * - reset synchronizer out
     - +365.8
     - +168.2
     - +15.7
     - +9.9
   * - ``s_axis_*`` in
     - +468.9
     - +204.8
     - +229.7
     - +8.7
   * - ``m_axis_*`` out
     - +552.0
     - +548.5
     - +542.1
     - +33.4
   * - ``cfg_clk`` to ``clk``, ``clk`` to ``cfg_clk``
     - +544.2, +1,086.2
     - +541.2, +1,084.8
     - +479.3, +1,083.8
     - no hold check
   * - M to C
     - +546.2
     - +493.4
     - +479.5
     - +14.9
   * - to the formatter, to the register file
     - +672.7, +544.2
     - +668.2, +541.2
     - +649.1, +479.3
     - +6.7, +8.4

Every hold slack is met with 10 ps of uncertainty, the least +4.7 ps (``u_clu_table.c_entry[51]`` to the scan input of ``m_tag[8]``).
Every setup group keeps 80 ps or more but one: the synchronized reset into the enable of the O clock gate keeps +15.7 ps, against +237.5 ps for the same group on A0's signed-off database (signoff-7, same report).
The reset leaves ``u_reset_sync.stage2`` through a chain of 17 buffers, each stage of which drives 4 to 22 loads and the next stage, so the gate at the end of the chain, at the east edge, sees about 950 ps of buffers, while its own clock is taken early near the root of the tree:

.. code-block:: text

     1    6.6   36.9   63.8  323.6 ^ u_reset_sync.stage2$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
     2   25.9   62.1   46.9  370.5 ^ gain6623/Y (BUFx6f_ASAP7_75t_L)
     8   21.0   41.2   35.6  406.1 v _14953_/Y (INVx13_ASAP7_75t_R)
    17   31.4   36.6   48.9  455.0 v wire7135/Y (BUFx16f_ASAP7_75t_R)
    22   34.7   33.5   67.9  522.8 v gain5819/Y (BUFx24_ASAP7_75t_L)
   ...
    18   30.3   35.4   40.2 1211.4 v wire8111/Y (BUFx16f_ASAP7_75t_R)
     1    3.6   55.7   58.7 1270.1 ^ _26327_/Y (NAND2x1_ASAP7_75t_SL)
                55.8    1.7 1271.8 ^ u_o_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)

The group lost 150 ps between the tree's placement estimate and the routed database. The flow's own reports read +29.5 ps on the same path right after global routing, before any repair there, and +10.9 ps after the first repair round, so most of the loss came with the global-route parasitics of the chain's long wires and about 19 ps with the first round's transition repair.
The path meets its limit, and the ECO round keeps 5 ps of setup margin on it.

B0 preview
----------

The B0 preview on the routed database (``make w3-check-b0-preview``) failed as the plan expects: one of 17,804 data nets was over 160 ps, at 205.9 ps at SS and 209.9 ps at FF (``net6578``, a ``BUFx24`` driving 13 gates spread over about 50 x 50 um), and no hold endpoint was short with 10 ps of uncertainty (worst hold slack +4.7 ps at FF).
The ECO round on the routed database mends the net (run w3-signoff-1).
