w3-trial-1: the three-way derivative synthesized, floorplanned and placed
=========================================================================

The derivative's RTL (``design_w3.json``, ``WAYS`` = 3) was run from synthesis to detailed placement with ``make w3-place`` at 3 threads, with the grade's repair settings: data nets repaired to 123 ps (``REPAIR_SLEW_MARGIN`` = 23), a closing slew repair after timing repair, and 62.5 ps of setup margin in placement repair.
No clock tree was built, so every slack below is with ideal clocks.
Synthesis took under a minute, and the stages from floorplan to detailed placement took 9 minutes.

Synthesis and outline
---------------------

Synthesis gave 14,316 standard cells and nine SRAMs (14,325 cells in Yosys's count), 1,878 flip-flops, and 1,818.5 um\ :sup:`2` of cells by their LEF sizes, against the planned 15,000 cells.
The outline was derived from these figures by A0's rule and then frozen in ``flow/scripts/floorplan_w3.tcl``:

.. code-block:: text

   outline: cells 1844.0 um2, SRAMs 2528.1 um2, core 115.290 x 71.28 um, die 9042.5 um2, starting utilization 54.00% (planned 54%)
   strips: west 9.67 um, tables 3 x 32.87 um, east 7.03 um
   utilization: 53.99% (taps 0.79% of the core)

The floorplan check (``make w3-check-floorplan`` on the placed database) passed its 836 checks: nine SRAMs flush with their edges in the planned orientations, way 2 of each table under way 0 or way 1 in the same orientation, 14 um channels, abutting neighbours, empty halos, pins on their edges, the routing layers and eight scan chains of 256, 256, 256, 256, 256, 256, 255 and 87 flops.
The outline check read the frozen die box.

.. code-block:: text

   outline: core 115.29 x 71.28 um, aspect 1.617, utilization at the start 53.99%
   placed: 15713 cells and 0 fillers, utilization 61.45% without fillers, SLVT 1.8% of cells
   pins: south 104 east 66 west 178
   check-floorplan: PASS (836 checks)
   outline detail_place.odb: PASS, die (0.0, 0.0, 119.61, 75.6) um, core (2.16, 2.16, 117.45, 73.44) um

Timing
------

Placement repair found no setup violation at its 62.5 ps margin and added 2,004 buffers for transition, and the flow's own report gave +151.2 ps of setup.
The table gives the worst path of each group at SS in the func mode with the derivative's sign-off constraints (``make w3-timing-groups`` on the placed database, placement parasitics, ideal clocks, scan flip-flops and clock gates in, 5% OCV and 40 ps of uncertainty).
Every group keeps more than the 62.5 ps that the plan asks, so the arrangement of the plan was kept for the clock tree.
The report takes its groups and SRAM count from the revision, and it failed on A0's signed-off database read as the derivative's (``nothing matches 12 of 9 SRAMs``), while on the grade's database of signoff-7 it still gave +41.7 ps for stage K and +3.4 ps from X to M.

.. list-table::
   :header-rows: 1

   * - group
     - setup (ps)
     - worst path
   * - I1 to X (hazard flags and keys)
     - +192.5
     - ``u_ingress.i1_col[7]`` to ``u_clu_table.x_same3[2]``
   * - SRAM address and write data
     - +408.6
     - ``u_ingress.i1_col[7]`` to ``u_clu_table.u_way[2]`` ``raddr_in[2]``
   * - SRAM read data to M
     - +309.2
     - ``u_col_table.u_way[2]`` ``rdata_out[40]`` to ``m_count[6]``
   * - merge loop
     - +297.6
     - ``u_row_table.m_write[0]`` to ``m_bits[3]``
   * - X to M
     - +271.5
     - ``u_row_table.x_same1[0]`` to ``m_bits[3]``
   * - I0 to I1
     - +310.4
     - ``i0_data[129]`` to ``u_ingress.i1_group_count[29]``
   * - event counters
     - +639.5
     - ``u_cfg_port.addr_hold[13]`` to ``u_regs.event_counter[3].value[7]``
   * - reset synchronizer out
     - +299.5
     - ``u_reset_sync.stage2`` to the W gate of the row table
   * - ``s_axis_*`` in
     - +471.0
     - ``s_axis_tvalid`` to the I0 gate
   * - ``m_axis_*`` out
     - +552.6
     - ``m_axis_tdata[40]``
   * - ``cfg_clk`` to ``clk`` (1,250 ps bound)
     - +536.1
     - ``u_cfg_port.addr_hold[13]`` to ``u_regs.rdata_hold[4]``
   * - ``clk`` to ``cfg_clk`` (1,250 ps bound)
     - +1,086.5
     - ``u_regs.rdata_hold[31]`` to ``u_cfg_port.cfg_rdata[31]``
   * - M to C
     - +550.1
     - ``u_clu_table.m_count[0]`` to ``c_entry[7]``
   * - to the formatter, to the register file
     - +662.0, +536.1
     -

The worst path crosses the die: the column field of a record, registered in I1 in the west strip, reaches the cluster table's hazard flags in its channel, 75 um to the east.
Hold was not repaired before the tree, and the worst hold path at FF (-8.3 ps at an SRAM write address) is repaired by the clock-tree stage.

Congestion and power
--------------------

The global route of the detailed placement stage, whose guides are not kept, ended without overflow after 12 extra iterations (A0's took 4), with 30.9% of the derated resources used (44% on M2, 47% on M3) and 222,458 um of wire.
The congestion map (``w3-trial-1-congestion.png``, ``make w3-congestion-image``, the placement's RUDY estimate) shows where the extra iterations went: the 4.08 um band between the north and south SRAMs of each table is the only path for horizontal wires on M2 and M4 across a column, and it runs at 80% to 100% of its estimated capacity, while the channels, the free quarters and the strips stay under 60%.
Over the SRAMs only M6 carries horizontal wires.
The band's load is a property of the outline, which two stacked SRAMs leave at 4.08 um, and global routing resolved it, so the arrangement was kept and the global route after the clock tree was left to show whether it holds.
The flow's IR analysis of the placed database read 1.32% on VDD and 1.30% on VSS at SS with 2.5 mW for each SRAM and 28.3 mW in all, against A0's 1.39% and 1.05% with the same script.

The picture ``w3-trial-1.png`` (``make w3-layout-image``, reduced to four colours) shows the arrangement: the row table's free quarter at the south-west next to the west strip, the row and column tables' way 2 back to back under the north pair, and the cluster table's free quarter at the south-east next to the east strip.

Sign-off
--------

``signoff run signoff/whinchat_fbd_w3.toml --early build/w3/flow/detail_place.odb`` gave SIGNOFF PARTIAL with nothing failed: lock 3 of 3 (the derivative's limits equal the locked ones), placement 2 of 2, constrained 19 of 19, sdc 23 of 23 and exceptions 3 of 3.
It noted that ``rst_n`` and ``cfg_rst_n`` are timed by ``set_max_delay`` alone, as in A0.

Rebuilt
-------

The first global route after this placement (run w3-route-1) spent its repair rounds on ``scan_en`` into the ``cfg_clk`` registers, a path that exists only in the flow, so the derivative's functional constraints now drop that setup check in the flow's branch, as the grade's do, and the whole chain was rebuilt from synthesis.
The rebuilt placement kept every group at +179.1 ps or more at SS (I1 to X again the worst), and the outline, floorplan and congestion figures above are the same stage's.
