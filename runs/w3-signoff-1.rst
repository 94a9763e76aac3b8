w3-signoff-1: the derivative's ECO round and sign-off
=====================================================

The derivative's closing round ran on the routed database of w3-route-1 with ``make w3-eco`` (one round of the ECO script at 12 threads, 33 minutes), and its result was signed off with ``signoff run signoff/whinchat_fbd_w3.toml -D build=build/w3 -j 3 --record`` (27 minutes) and checked with the targets of ``make w3-signoff`` that follow it.

ECO round
---------

The script took the derivative's own constraints and aimed every data net at 140 ps.

.. code-block:: text

   eco start: merge loop 171.8 ps, SRAM read 304.1 ps, SRAM address and write 234.7 ps, worst setup 15.7 ps, worst hold 4.7 ps
   eco: 8 nets over 140 ps buffered with 12 buffers
   eco: 0 endpoints under 3 ps of hold slack
   eco: 12 cells added, 0 resized
   eco end: merge loop 172.4 ps, SRAM read 303.5 ps, SRAM address and write 233.1 ps, worst setup 16.2 ps, worst hold 4.5 ps
   eco: 0 data nets over 160 ps at either corner after the ECO

The setup step resized nothing, since every path already kept its 5 ps margin, and the net at 205.9 ps of the routed database was among the eight that were buffered.

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS whinchat_fbd_w3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path is the synchronized reset into the O clock gate (+16.2 ps at SS), and the worst hold path is ``u_clu_table.c_entry[51]`` into the scan input of ``m_tag[8]`` (+4.5 ps at FF with 10 ps of uncertainty).
The worst transition at any pin was 149 ps (a leaf buffer input of the clock tree, under the 160 ps that sign-off applies to every net), the worst register clock slew 37.6 ps at TT against 60 ps, and the port registers 24.5 ps off the mean clock at SS against 62.5 ps.
The IR drop was 1.07% on VDD and 1.05% on VSS at 2.5 mW per SRAM, and the power on the bench workload 68.5 mW at TT, both estimates.
Mutants were caught 30 of 30 and 20 of 20 with the gating testbench, and coverage was 100% of 521 lines and 193 branches.

The project's own checks
------------------------

``make w3-checks`` passed 7 of 8 checks:

.. code-block:: text

   scan-shift: PASS, 8 chains of 1878 flops shift in build/w3/eco/final.odb
   reset: PASS, no X or Z on m_axis_tvalid, m_axis_tlast, cfg_ack or scan_out; 320 clk and 37 cfg_clk cycles checked from 2 edges after reset, 5 of 5 events, register read acknowledged
   clock-slew final.odb SS func, extracted: FAIL, 2775 clock pins, worst 149.0 ps at clkbuf_leaf_0_clk_regs/A, 13 over 100 ps
   clock-slew final.odb TT func, extracted: FAIL, 2775 clock pins, worst 139.5 ps at clkbuf_leaf_0_clk_regs/A, 5 over 100 ps
   clock-slew final.odb FF func, extracted: FAIL, 2775 clock pins, worst 138.3 ps at clkbuf_leaf_0_clk_regs/A, 5 over 100 ps
   clock-skew: PASS, port registers off their mean arrival: clk +24.5 of 62.5 ps, cfg_clk +1.6 of 500.0 ps
   slvt-share final.odb: PASS, 346 of 17525 standard cells are SLVT, 2.0% (limit 25%)
   hold-buffers final.odb: PASS, 1030 hold buffers (instances hold<N>) of 75.1 um2, 2.79% of 2693.3 um2 of standard cells (limit under 8%)
   utilization final.odb: PASS, cells, taps and SRAMs 5286.1 um2 of a 8217.9 um2 core, 64.32%, within the routable limit of 70%
   b0-preview final.odb FF func, extracted, propagated clocks: 0 of 17816 data nets over 160 ps, worst 143.5 ps on net8479; 0 hold endpoints short with 10 ps of uncertainty

The clock-net transition check fails in all six sessions (shift gives the same pins as func): the inputs of 13 leaf buffers on three branch nets of the register tree are over 100 ps, and the cause and a withdrawn fix are in run w3-cts-2.
The miss stands in ``signoff/pending``.
The SRAM clock pins led the mean register clock by 58.4 to 67.3 ps at SS.

The floorplan check passed its 836 checks on the final database and the outline check read the frozen die box.
The flow's IR analysis (``make w3-ir-drop``) read 1.32% on VDD and 1.30% on VSS, the exception report counted 1,432 endpoints under 14 exceptions in both modes (716 in each), and ``make w3-views`` wrote the views into ``build/views/w3/``, which ``make w3-views-check`` read back within 0.7 ps of every sign-off slack in both modes at SS, TT and FF.
The picture ``w3-signoff-1.png`` (``make w3-eco-image``) shows the routed layout with the wires of M2 to M4.

Clean clone
-----------

``make w3-signoff`` ran in a fresh clone of commit 12664c2, whose flow and constraints are those of the working build, from 11:46 to 14:36 (2 hours 50 minutes) with the working build's sessions beside it in one thread pool.
It built the derivative again from synthesis and repeated the working build:

- ``strmcmp`` of KLayout found no difference between the two ``final.gds`` of the ECO round, nor between the two routed ``final.gds``, and gave status 1 on a routed stream against an ECO stream, so the compare does see a difference.
- The final netlists that ``signoff run`` wrote (``final.v``, ``final.pg.v``) and the views' netlist, abstract LEF and Liberty at SS, TT and FF are byte for byte the working build's, and the view constraints differ only in the database path of their first line.
- Every sign-off figure equals the working build's except the RTL simulation time (2.0 s against 1.5 s).
- The same checks failed: the clock-net transition check (149.0 ps at SS, 13 pins), and the record of ``signoff run``, since commit 12664c2 has no row of the derivative yet (28 passed, record failed). The floorplan and outline checks, the IR drop (1.32% and 1.30%), the exception report (1,432 endpoints) and the views check passed.

The clone was then moved to commit 8eaae8a, which adds the derivative's rows to ``runs/signoff.csv`` and changes documents only, and ``make w3-signoff-command`` ran in it again on the same databases (14:37 to 14:53): ``SIGNOFF PASS whinchat_fbd_w3: 29 passed``, with the lock compared and the record passed (19 of 19 items).
