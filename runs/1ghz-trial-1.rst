1ghz-trial-1: the 1 GHz speed grade placed on the A0 floorplan
===============================================================

The RTL of commit 23d2a9a was run from synthesis to detailed placement at ``clk`` 1,000 ps, with the grade's constraints (``constraints/whinchat_fbd_1ghz_func.sdc`` and ``_shift.sdc``), on A0's outline, SRAM placement, pins and power grid.
The run was ``make 1ghz-place NUM_CORES=4`` into ``build/1ghz/`` and took 11 minutes, from 20:14 to 20:25.
Repair held data nets 15% under the grade's 160 ps limit (``REPAIR_SLEW_MARGIN=15``, 136 ps), where A0 holds them 40% under its 250 ps.
No clock tree was built and nothing was routed but the congestion estimate, so every slack below is with ideal clocks.

Synthesis at 1,000 ps gave a netlist byte for byte equal to A0's (``1_2_yosys.v``), and the floorplan, power grid and scan swap databases are equal to A0's as well.
The grade therefore differs from A0 only from timing-driven global placement on.
The scan chains are those of A0, seven chains of 258 flip-flops on ``clk`` and one of 87 on ``cfg_clk``, and ``make 1ghz-check-floorplan`` passed its 848 checks.

Timing
------

Setup met at SS in func, by 1.4 ps, with no endpoint short (TNS 0).
Repair closed the block to zero and no further, since ``repair_timing`` at placement has no setup margin.
Global placement had left -880.6 ps before repair, and repair inserted 2,252 buffers and changed the threshold voltage of 12 cells.
Shift met by 267.2 ps, on the ``cfg_clk`` to ``clk`` bound, and its ``clk`` paths have the 10 ns period.

.. list-table::
   :header-rows: 1

   * - path group (func, SS)
     - worst path
     - slack (ps)
     - main stages
   * - stage X
     - ``u_ingress.i1_row[6]`` to ``u_index.x_samekey1_clu``
     - +1.4
     - seed XOR, hash, set compare against the record ahead, 922 ps of arrival
   * - ``u_regs`` counters
     - ``u_reset_sync.stage2`` to ``u_regs.event_counter[0].value[2]``
     - +2.5
     - the synchronized reset through a tree of 13 buffers, 927 ps
   * - I1 registers
     - ``u_reset_sync.stage2`` to ``u_ingress.i1_fold[0]``
     - +4.8
     - the same reset tree, 918 ps
   * - counter increment
     - ``u_regs.event_counter[4].value[2]`` to ``value[30]``
     - +5.9
     - carry of the 32-bit increment in OR3 and OR4 gates, 924 ps
   * - merge loop (M to M)
     - ``u_row_table.m_write[3]`` to ``u_row_table.m_valid``
     - +49.6
     - forward select, hit compare on four ways, victim select, 874 ps
   * - SRAM read data to M
     - ``u_clu_table.u_way[2]`` ``rdata_out[38]`` to ``u_clu_table.m_count[5]``
     - +53.7
     - SRAM read of 239.8 ps with the 10% derate, then 15 cells, 876 ps
   * - ingress count (I0 to I1)
     - ``i0_data[51]`` to ``u_ingress.i1_group_count[13]``
     - +75.3
     - XNOR and majority tree of one 24-bit group, 842 ps
   * - SRAM address and write
     - ``u_ingress.i1_col[0]`` to ``u_col_table.u_way[0]`` ``raddr_in[1]``
     - +175.2
     -
   * - ``s_axis_*`` in
     - ``s_axis_tvalid`` to the enable of ``u_i0_gate``
     - +208.4
     - 625 ps outside
   * - ``m_axis_*`` out
     - ``m_axis_tdata[2]`` to its port
     - +291.7
     - 500 ps outside
   * - ``cfg_clk`` to ``clk`` (1,000 ps bound)
     - ``u_cfg_port.addr_hold[10]`` to ``u_regs.rdata_hold[4]``
     - +263.2
     - address decode and read select into the holding register, 701 ps
   * - ``clk`` to ``cfg_clk`` (1,000 ps bound)
     - ``u_regs.rdata_hold[28]`` to ``u_cfg_port.cfg_rdata[28]``
     - +818.0
     -
   * - reset inputs (1,000 ps bound)
     - ``cfg_rst_n`` to ``u_cfg_reset_sync.stage1``
     - +933.5
     -

The four worst groups lie within 5 ps of each other.
The synchronized ``clk`` reset, which every stage and counter register takes as a synchronous clear, is as critical as any logic path.
The SRAM read and the merge loop, which set the budgets at 800 MHz, keep about 50 ps.
A0's clock tree clocks the SRAMs 52 to 58 ps ahead of the flip-flops at SS, which adds to the read path and takes from the SRAM address and write paths, so the order of these groups after the tree is not known.

Hold was not repaired, because the flow repairs it after the clock tree.
With ideal clocks and 10 ps of hold uncertainty, 10 endpoints are short at FF in func (worst -4.3 ps, the ``wen_in`` pin of ``u_clu_table.u_way[1]``) and 5 in shift, and none at SS (worst +9.3 ps).
In func, five are SRAM write inputs loaded from the C registers (``wen_in`` and ``waddr_in``, -4.3 to -0.3 ps) and five are the first scan inputs after a ``scan_in`` port (-2.3 to -0.8 ps).

One data net is over 160 ps.
``net8382``, driven by a BUFx24 buffer, reaches 188.0 ps at the far end of its 21 NOR2 loads, and ``repair.drv.rpt`` shows it already after the repair stage.
The data nets are repaired again after the clock tree, which this run did not reach.

Size and congestion
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - A0's placed database in ``build/flow``
   * - standard cells
     - 18,195
     - 18,157
   * - SLVT share
     - 1.5% (274 cells)
     - 1.5% (272 cells)
   * - cells, taps and SRAMs
     - 6,201.0 um\ :sup:`2`
     - 6,196.7 um\ :sup:`2`
   * - utilization
     - 60.47%
     - 60.43%
   * - hold buffers
     - none, hold not repaired
     - none, hold not repaired
   * - global route wire length
     - 268,275 um
     - 268,933 um
   * - global route overflow
     - 0
     - 0

The global route is the congestion estimate at the end of the detailed placement stage, whose guides are not kept.
Its demand was 31% of the derated resources, 46% on M3.
The grade costs 38 cells and 4.3 um\ :sup:`2` over A0 at placement.
The IR analysis read 1.66% on VDD and 1.34% on VSS at SS with 3.125 mW for each SRAM (``make 1ghz-ir-drop``), an estimate on placed cells.
The picture ``1ghz-trial-1.png`` was made by ``make 1ghz-layout-image`` and reduced to four colours.

Sign-off
--------

``signoff run signoff/whinchat_fbd_1ghz.toml --early build/1ghz/flow/detail_place.odb`` gave SIGNOFF PARTIAL with nothing failed.
It noted that ``rst_n`` and ``cfg_rst_n`` are timed by ``set_max_delay`` alone.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   figures: timed_endpoints=9742 exceptions=14 excepted_endpoints=1432 max_delays_ns=1

``--only lock,design`` passed both.
Once the 1,000 ps vector set of run bench-2 was in place, ``signoff run signoff/whinchat_fbd_1ghz.toml --only lock,design,bench`` (``make bench-1ghz``) passed all twelve runs on the present RTL:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        16 of 16 items passed, 25 s
   figures: bench_cycles=8446 bench_latency_cycles=7 bench_records_per_cycle=1

Figures
-------

The timing figures come from an OpenROAD session on ``build/1ghz/flow/detail_place.odb`` that loads the SS and FF Liberty sets as the flow does, reads the grade's SDC without ``SCAN_EN_FREE`` (so ``scan_en`` is held at 0 in func, as in sign-off), and runs ``setRC.tcl`` and ``estimate_parasitics -placement``.
Each group is the first path of ``find_timing_paths -path_delay max -scenes ss -sort_by_slack`` with the group's ``-from`` and ``-to`` (the M registers are the flip-flops of ``u_*_table.m_*``), and TNS is the sum over ``-slack_max 0`` with one path for each endpoint.
Transition is the largest ``slew_max`` on each net's pins over both corners, with the nets at clock pins left out.
The flow's own report of the stage, with ``scan_en`` free, gives the same +1.4 ps and -4.3 ps.
SLVT share, utilization and hold-buffer area are those of ``scripts/sessions.py`` with ``slvt_share``, ``utilization`` and ``hold_buffers``.

Not checked
~~~~~~~~~~~

No clock tree, hold repair, routing or extraction, so there is no DRC count and no figure at TT.
The clock latencies, the SRAM clock lead and the port skew of the grade are not known.
The gating testbench of the grade's configuration ran on the 1,000 ps set in a Verilator build of its own (run bench-2), not through the command's mutant and coverage checks.
The figures of A0's placed database are from ``build/flow/detail_place.odb`` of 25 December, which has the same netlist and floorplan as this run.
