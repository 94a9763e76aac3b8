signoff-7: make signoff of release 1.3 from a clean clone, A0, B0 and the 1 GHz grade
======================================================================================

``make signoff`` was run in a fresh clone of commit de6a524 beside a link to the locked limits, with an empty ``build/``, from 06:08 to 09:55, 3 hours 47 minutes.
It built A0 and B0 as before and, beside them, the whole chain of the 1 GHz grade (``make 1ghz-signoff``): synthesis from ``design_1ghz.json`` to GDS, its ECO round, ``signoff run``, its own checks, the floorplan and outline check, the IR drop, the exception report and its views.
Every session held its pinned thread count in the pool of ``scripts/thread_pool.py`` (15 slots, the machine's cores): 4 threads for A0's and B0's stages, 3 for the grade's, 12 for each detailed routing and ECO round, 3 for A0's and the grade's ``signoff run`` and 8 for B0's.
The same sampler read the slot locks held: at most 15 at once.
A sampler of ``/proc/loadavg`` each minute read a mean one-minute load of 9.9 over the run and at most 16.2, once, at 09:08, while B0's second ECO round (12) and the grade's ``signoff run`` (``-j 3``) ran together; ``signoff run`` is counted by its ``-j`` in the pool.
The run ended with status 0, and ``make release`` then ran in the same clone.
Against release 1.2 the commit changes the grade's RTL, vectors and flow variables (bench-3 to 1ghz-signoff-1), and the make files, which now hold every session in the pool; A0's and B0's commands and settings are unchanged.
The run therefore had to rebuild the layouts of signoff-6 unchanged.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - step
     - A0 and B0
     - 1 GHz grade
   * - synthesis to global routing
     - 06:08 to 06:21 (4 threads)
     - 06:08 to 06:24 (3 threads)
   * - detailed routing (12 threads)
     - 06:21 to 07:07, 46 minutes
     - 07:07 to 07:46, 38 minutes, after A0's
   * - final stage and GDS
     - 07:46 to 07:47
     - 07:46 to 07:47
   * - ECO (12 threads)
     - round 1 07:50 to 08:26, round 2 08:55 to 09:29
     - one round, 08:26 to 08:55
   * - ``signoff run``
     - A0 07:48 to 08:07 (``-j 3``), B0 09:34 to 09:42 (``-j 8``)
     - 09:00 to 09:26 (``-j 3``)
   * - checks and views
     - A0's checks 08:07 to 09:33, much of it waiting for slots behind the ECO rounds; B0's checks and both revisions' views 09:34 to 09:55
     - 09:26 to 09:45

A detailed routing at 12 threads leaves 3 slots, so the two routings and the three ECO rounds ran one after the other, and the grade's stages at 3 threads fitted beside A0's routing.

Layouts of A0 and B0
--------------------

Both layouts came out equal to signoff-6's.
``strmcmp`` of KLayout ended with status 0 and printed nothing for this run's ``final.gds`` against signoff-6's, for A0 and for B0.
Run on A0's against B0's ``final.gds`` of this run, it ended with status 1 and listed the differing instances, so it does see a change.
The final netlists that ``signoff run`` wrote (``layout/final.v`` and ``layout/final.pg.v`` of both revisions) are byte for byte those of signoff-6, and so are the views' netlists, abstracts and Liberty models.
Every figure of both reports equals signoff-6's except the RTL simulation time.

A0's detailed routing repeated signoff-6 pass for pass (8,266, 1,735, 1,437, 45, 8, 6, 6 and 0 violations), and so did the ECO: round 1 buffered 93 nets with 184 buffers and added 6 hold buffers (9,133, 986, 683, 13, 3, 3 and 0), and round 2 added 8 cells (878, 142, 111 and 0).

The 1 GHz grade
---------------

The grade's synthesized netlist equals that of 1ghz-signoff-1 except for the checkout path in its source attributes, and its global routing read the same slacks at each repair round (setup -0.4 ps, then +10.1 ps).
Its detailed routing repeated 1ghz-route-1 pass for pass (8,236, 1,904, 1,268, 31, 1, 1 and 0 violations), and its ECO round 1ghz-signoff-1 (2,471, 330, 262, 1 and 0; 16 cells resized, 14 added).

``strmcmp`` found no difference between the grade's ``eco/final.gds`` and that of 1ghz-signoff-1, its final netlists that ``signoff run`` wrote are byte for byte those of 1ghz-signoff-1, and every figure of its report but the RTL simulation time is the same.
Its views equal those of 1ghz-signoff-1 but for the checkout path in the header of each constraint file and the date in the SPEF.
The layout pictures ``signoff-4.png`` (B0) and ``1ghz-signoff-1.png`` (the grade) show this run's layouts too.

.. code-block:: text

   eco start: merge loop 110.1 ps, SRAM read 40.7 ps, SRAM address and write 468.7 ps, worst setup -1.7 ps, worst hold 6.7 ps
   eco end: merge loop 108.5 ps, SRAM read 46.7 ps, SRAM address and write 468.3 ps, worst setup 3.4 ps, worst hold 6.5 ps
   eco round budget: 23652 instances at the start without fillers, 14 added (0.06%), 16 resized and 0 moved (0.07%)
   PASS  equiv        6 of 6 items passed, 278 s
   PASS  bench        16 of 16 items passed, 998 s
   PASS  gatesim      24 of 24 items passed, 1250 s
   PASS  mutants      2 of 2 items passed, 1415 s
           note: survivor 100 (control): rtl/1ghz/fbd_index.v:282: u_index.k_drain_row stuck at 1 in 'k_rec | k_drain_row', in the logic of u_index.rd_en_row
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS whinchat_fbd_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan-shift: PASS, 8 chains of 2153 flops shift in build/1ghz/eco/final.odb
   reset: PASS, no X or Z on m_axis_tvalid, m_axis_tlast, cfg_ack or scan_out; 360 clk and 33 cfg_clk cycles checked from 3 edges after reset, 5 of 5 events, register read acknowledged
   b0-preview final.odb SS func, extracted, propagated clocks: 0 of 21335 data nets over 160 ps, worst 148.8 ps on net10390; 0 hold endpoints short with 10 ps of uncertainty, ...
   checks: 8 passed, 0 failed on build/1ghz/eco/final.odb
   check-floorplan: PASS (846 checks)
   outline final.odb: PASS, die (0.0, 0.0, 132.624, 84.24) um, core (2.16, 2.16, 130.464, 82.08) um
   Percentage drop  : 1.66 %   (flow, VDD)
   Percentage drop  : 1.35 %   (flow, VSS)
   exceptions-report: 1476 excepted endpoints under 14 exceptions in both modes
   view-check 1ghz: PASS, 6 sessions in 0.8 min, tolerance 2.0 ps, against build/signoff/1ghz/report.json
   1ghz-signoff: ended with status 0

The record passed against the grade's rows of ``runs/signoff.csv`` written in 1ghz-signoff-1, so every recorded figure repeated: setup +3.4 ps at SS and hold +6.5 ps at FF at 10 ps of uncertainty, 17,405 cells synthesized and 20,898 placed, 3,096.1 um\ :sup:`2` of standard cells, 234,440 um of wire, 113.03 mW on the workload at TT, IR drop 1.34%, 1,476 endpoints under 14 exceptions.
The control mutants were 19 of 20 with the gating testbench (survivor 100, which changes no port output).

Worst path of each group of the grade's plan (*Budgets at 1.0 ns*) on this run's ``build/1ghz/eco/final.odb``, by ``make 1ghz-timing-groups`` from commit e04a343 (the same as on 1ghz-signoff-1's database, line for line): setup at SS and hold at FF in the func mode, extracted parasitics, propagated clocks.

.. list-table::
   :header-rows: 1

   * - group
     - setup at SS (ps)
     - worst setup path
     - hold at FF (ps)
   * - I1 to K (``k_stage``)
     - +41.7
     - ``u_ingress.i1_group_count[14]`` to ``u_index.k_bits[5]``
     - +9.1
   * - K to X flags (``x_flags``)
     - +407.8
     - ``u_index.k_mem[4]`` to ``u_index.x_samekey1_clu``
     - +9.5
   * - SRAM address and write data (``sram_address``)
     - +468.3
     - ``u_col_table.c_stored`` to ``wdata_in[24]`` of way 3
     - +9.5
   * - SRAM read to M (``sram_to_m``)
     - +46.7
     - ``rdata_out[0]`` of ``u_col_table`` way 3 to ``m_bits[5]``
     - +176.0
   * - merge loop (``merge_loop``)
     - +108.5
     - ``u_col_table.m_bits[0]`` to ``m_bits[5]``
     - +13.4
   * - X to M (``x_to_m``)
     - +3.4
     - ``u_index.x_row[7]`` to ``u_clu_table.m_way[1]``
     - +12.6
   * - I0 to I1 (``i0_to_i1``)
     - +152.1
     - ``i0_data[139]`` to ``u_ingress.i1_group_count[46]``
     - +8.2
   * - event counters (``counters``)
     - +196.4
     - ``u_cfg_port.addr_hold[11]`` to ``u_regs.event_counter[3].all_ones`` (``cfg_clk`` crossing)
     - +10.2
   * - reset copies (``reset_copies``)
     - +223.5
     - ``reset_copy`` to the enable of ``u_o_gate``
     - +27.4
   * - reset synchronizer (``reset_sync``)
     - +236.5
     - ``u_reset_sync.stage2`` to ``scan_out[3]``
     - +26.5
   * - fail stream in (``s_axis_in``)
     - +106.9
     - ``s_axis_tdata[3]`` to ``i0_data[3]``
     - +15.0
   * - events out (``m_axis_out``)
     - +296.5
     - ``m_axis_tdata[12]`` to its port
     - +31.9
   * - ``cfg_clk`` to ``clk`` (``cfg_to_clk``, bound 1,000 ps)
     - +128.4
     - ``u_cfg_port.addr_hold[11]`` to ``u_format.drain_table[1]``
     - no hold check
   * - ``clk`` to ``cfg_clk`` (``clk_to_cfg``, bound 1,000 ps)
     - +751.1
     - ``u_regs.rdata_hold[9]`` to ``u_cfg_port.cfg_rdata[9]``
     - no hold check
   * - M to C (``m_to_c``)
     - +214.2
     - ``u_col_table.m_count[0]`` to ``c_entry[7]``
     - +9.3
   * - into the formatter (``to_format``)
     - +128.4
     - as ``cfg_to_clk``
     - +9.8
   * - into the registers (``to_regs``)
     - +196.4
     - as ``counters``
     - +10.0
   * - overall
     - +3.4
     - X to M
     - +6.5, ``u_format.c_first[7]`` to ``u_row_table.w_body[57]`` (scan input)

Hold is judged with 10 ps of uncertainty. Every group but X to M keeps the plan's 40 ps or more of setup; X to M, the tag compare, has 3.4 ps (1ghz-route-1).

A0 and B0
---------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 672 s
   PASS  gatesim      24 of 24 items passed, 1040 s
   PASS  mutants      2 of 2 items passed, 1198 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS whinchat_fbd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   checks: 8 passed, 0 failed on build/flow/final.odb
   check-floorplan: PASS (848 checks)
   SIGNOFF PASS whinchat_fbd_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   checks: 8 passed, 0 failed on build/eco/final.odb
   check-floorplan: PASS (848 checks)
   eco-check: 19756 A0 instances without fillers and taps, 198 added (1.00%), 0 resized and 0 moved (0.00%), largest move 0.000 um, 379 of 379 SRAM and clock-tree cells unchanged

Setup +134.6 and +139.5 ps at SS, hold +3.0 and +3.1 ps at FF, 198 cells added by the ECO, as in signoff-6; the record passed on both against ``runs/signoff.csv``, which was not renewed.

Views
-----

.. code-block:: text

   view-check a0: PASS, 6 sessions in 0.6 min, tolerance 2.0 ps, against build/signoff/full/report.json
   view-check b0: PASS, 6 sessions in 0.6 min, tolerance 2.0 ps, against build/signoff/b0/report.json
   view-check 1ghz: PASS, 6 sessions in 0.8 min, tolerance 2.0 ps, against build/signoff/1ghz/report.json

The largest difference was 1.5 ps (setup at TT in B0, func), as in signoff-6, and 0.19 ps in the grade (setup at FF, func).

Release
-------

``make release`` in the clone, after the run, ran the three side by side at ``-j 5`` each (09:55 to 10:08):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 744 s
           note: survivor 90 (control): rtl/fbd_table.v:283: 'm_rec | m_drain' stuck at 1 in 'm_rec | m_drain | clear_busy', in the logic of u_row_table.c_enable
   SIGNOFF PASS whinchat_fbd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 763 s
           note: survivor 90 (control): rtl/fbd_table.v:283: 'm_rec | m_drain' stuck at 1 in 'm_rec | m_drain | clear_busy', in the logic of u_row_table.c_enable
   SIGNOFF PASS whinchat_fbd_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 790 s
           note: survivor 90 (control): rtl/1ghz/fbd_table.v:330: 'm_rec | m_drain' stuck at 1 in 'm_rec | m_drain | clear_busy', in the logic of u_row_table.c_enable
           note: survivor 100 (control): rtl/1ghz/fbd_index.v:282: u_index.k_drain_row stuck at 1 in 'k_rec | k_drain_row', in the logic of u_index.rd_en_row
   SIGNOFF PASS whinchat_fbd_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a release only the main bench counts: mutant 90 survived it on A0 and B0 (19 of 20 control mutants, 30 of 30 over all modules), as in signoff-6, and mutants 90 and 100 on the grade (18 of 20 control mutants, 30 of 30 over all modules), as in bench-3.

Not run: any corner or mode beyond the three corners and two modes of the limits.
