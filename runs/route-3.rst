route-3: routed at the pinned 4 threads, GDS and a whole sign-off run
======================================================================

``make route`` and ``make final`` were run from the global-route database of place-5, at the 4 threads that the make files pin.
Detailed routing took 2 hours 3 minutes and gave the wiring of route-2 (255,246 vias, no violation after six passes: 7,995, 1,831, 1,458, 42, 2 and 0).
The final stage placed 111,356 fillers, wrote the database and DEF, and the GDS was streamed with KLayout from the DEF's folder, with the empty SRAM cells allowed.
Then ``signoff run signoff/whinchat_fbd.toml -j 8 --out build/signoff/full`` judged it in 9 minutes 36 seconds.

Sign-off
--------

Every check that the pending list held for want of a routed database now passed its own items, and failed only on its pending row, which had nothing left under it.
Two items failed for real:

.. code-block:: text

   OPEN  clocks       14 of 16 items passed
           fail slew/func/TT: 62.276 ps (at most 60), u_format.m_first[0]$_SDFF_PN0_/CLK; 9 of 1893 pins over
           fail slew/shift/TT: 62.276 ps (at most 60), u_format.m_first[0]$_SDFF_PN0_/CLK; 9 of 1893 pins over
   OPEN  record       0 of 1 items passed
           error run: runs/signoff.csv has no row for whinchat_fbd: run once with --record, and commit it

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
   * - setup slack, func at SS (ps)
     - +139.7
   * - hold slack, func at FF (ps)
     - +7.3
   * - router and DRC violations
     - 0 and 0
   * - IR drop
     - 1.07% (7.5 mV)
   * - power on the bench's workload (mW)
     - 89.5, of which the SRAMs 83.3
   * - clock latency at SS, skew, port skew (ps)
     - 262, 52, 16
   * - worst register clock slew at TT (ps)
     - 62.3
   * - utilization
     - 62.1%
   * - wire length (um)
     - 241,017

Clock slew
----------

All nine pins hang on one leaf net of the ``u_format.m_clock`` gate:

.. code-block:: text

   clknet_3_2__leaf_u_format.m_clock   BUFx12 at (62, 60) um, 10 loads, 15.6 fF
   u_format.m_first[0]/CLK             at (32, 68) um, slew 62.3 ps at TT, 65.6 ps at SS
   clkbuf_3_2__f_u_format.m_clock/Y    slew 14.1 ps at TT

The buffer's own edge is sharp, and the 30 um of wire to registers that placement had moved west of the rest of their group make the slew.
The tree builder leaves each leaf buffer at a branch point of its H-tree, and after the tree 40 leaf nets had a register more than 20 um from their buffer (worst 42 um).
Smaller sink clusters (``-sink_clustering_max_diameter 20``, with and without ``-sink_clustering_size 10``) left 37 and 38 such nets and raised the estimated worst clock slew, so they were not taken.
The clock-tree stage now moves each leaf buffer, with its balancing loads, to the centre of its registers, and splits in two a leaf whose registers spread over more than 24 um.
On the same placed database that moved 219 leaf buffers, split 42 of them, and brought the estimated worst register clock slew from 55 to 40 ps, with 570 hold buffers instead of 707.
route-4 carries the change through routing.

Not checked
-----------

The SRAM clock lead was measured at the clock-tree stage only (59.0 ps at SS, 32.2 ps at FF).
``runs/signoff.csv`` was not written by this run.
