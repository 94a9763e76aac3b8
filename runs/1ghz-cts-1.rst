1ghz-cts-1: the grade's clock tree on run C of 1ghz-trial-2
===========================================================

``make 1ghz-cts`` (4 threads, 3 minutes) built A0's tree on the placement of 1ghz-trial-2 run C: the register tree with leaf buffers moved to their registers, the SRAM clock pins on a branch of their own, and repair at SS and FF after it.
The figures below are from the flow's report and from OpenSTA at SS with propagated clocks, and the clock arrivals from ``make 1ghz-check-skew`` on that database.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - mean ``clk`` insertion at 2,066 flops
     - 277.3 ps (254.4 to 305.1)
     - 159.5 ps (144.0 to 177.7)
   * - SRAM clock pins against that mean
     - -70.0 to -63.8 ps
     - -38.9 to -33.7 ps
   * - port registers off the mean (limit 50 ps)
     - +5.8 ps
     - +5.5 ps
   * - ``cfg_clk`` insertion at 87 flops
     - 66.7 ps
     - 38.5 ps
   * - worst hold at the SRAM inputs, 10 ps of uncertainty
     -
     - +13.6 ps

.. list-table::
   :header-rows: 1

   * - path group (func, SS, propagated clocks)
     - worst slack
   * - ``s_axis_*`` in (``s_axis_tdata[3]`` to ``i0_data[3]``)
     - +115.1 ps
   * - SRAM read data to M
     - +75.3 ps
   * - SRAM address and write data
     - +520.8 ps
   * - merge loop
     - +160.3 ps
   * - X to M (``u_index.x_row[10]`` to ``u_row_table.m_write[2]``)
     - -1.4 ps
   * - stage K (``i1_group_count`` to ``k_bits``)
     - +33.7 ps
   * - ``m_axis_*`` out
     - +281.6 ps

The fail stream reaches only data inputs of I0 and keeps 115.1 ps (review row G2).
The SRAM branch leads the registers by about 67 ps at SS, so the read path gains that much over its placed slack, while the address and write paths, at over 500 ps, lose it without effect, and hold at the SRAM inputs holds at FF.

The two paths under 50 ps run between registers behind different clock gates, where the tree gives the gated branches unequal insertion: ``x_row`` (behind ``u_slot_gate``) is clocked at 319.2 ps and the free ``m_write`` at 256.0 ps, and ``i1_group_count`` at 316.7 ps against ``k_bits`` at 255.9 ps.
Repair after the tree works on these with its margin of 10 ps, and the run continues to global route, where they are judged again.

The flow's own report gave -109.1 ps, TNS -8,805.6 ps, on every ``cfg_clk`` register:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_cfg_port.xreq$_SDFFE_PN0P_
        303.8 ^ u_row_table.m_tag[16]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
   500.0  803.8 v input external delay
              1045.9   data arrival time
   1000.0 1000.0   max_delay
              -109.1   slack (VIOLATED)

That path exists only in the flow, which leaves ``scan_en`` free so that shift paths get hold repair: sign-off holds it at 0 in func, and in shift both clocks run at 10 ns.
In the flow the 1,000 ps crossing bound from ``clk`` to ``cfg_clk`` caught it, and repair had spent a string of SLVT BUFx24 buffers on it.
The grade's functional constraints now drop that setup check in the flow's branch only, with the reason beside it, and the build was run again from synthesis (the record of the next run follows).
