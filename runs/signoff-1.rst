signoff-1: make signoff from a clean checkout
=============================================

``make signoff`` was run in a fresh clone of commit 8f0efc3, with an empty ``build/``, at the pinned thread counts (4 for every stage, 8 for detailed routing, 8 for the sign-off command).
It is the first run that carries the leaf-buffer moves of the clock-tree stage through routing.
It took 2 hours 1 minute from synthesis to the end of the project's own checks, with another route (route-4, below) sharing the machine during detailed routing.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - worst hold slack at FF, estimated (ps)
     - area (um\ :sup:`2`)
   * - repair (placed, before legalization)
     - -8.3
     - 5,698 (56%)
   * - detailed placement
     - +2.1
     - 6,197 (60%)
   * - clock tree
     - +4.8
     - 6,343 (62%)
   * - global route
     - +9.2
     - 6,388 (62%)

The clock-tree stage moved 219 leaf buffers to their registers and split 42 of them; the SRAM clock lead was 84.6 ps at SS before the pad buffer and 62.4 ps at SS and 33.8 ps at FF after one.
Its log is line for line that of the same stage run in the cache the evening before (all but run times), so the placement stages repeat exactly.
Detailed routing ended with 0 violations.

Sign-off
--------

The command's verdict, both modes, corners SS, TT and FF:

.. code-block:: text

   SIGNOFF OPEN whinchat_fbd (not signed off): 27 passed; open: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   OPEN  record       0 of 1 items passed
           error run: runs/signoff.csv has no row for whinchat_fbd: run once with --record, and commit it

``record`` was the one pending row.
``lock`` is not applicable in a clone outside the project's workspace, where the locked limits are not at hand; it is compared in the working checkout.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - value
   * - setup slack, func at SS
     - +134.6 ps (``u_regs.event_counter[2]``, an increment)
   * - hold slack, func and shift at FF
     - +3.0 ps (``u_col_table.m_valid`` to a scan input of ``u_col_table.w_body[55]``)
   * - hold slack at SS and TT
     - +20.5 ps and +10.9 ps
   * - register clock slew at TT
     - 54.2 ps (at most 60); it was 62.3 ps in route-3
   * - port register skew at SS
     - 18.9 ps (at most 62.5)
   * - mean clock arrival of ``clk`` at SS, TT and FF
     - 263.2, 193.0 and 153.9 ps
   * - data-net slew, worst
     - 193 ps at SS (at most 250)
   * - IR drop
     - 1.08% on VDD, 0.87% on VSS (at most 2%); the SRAM power is the Liberty's, so an estimate
   * - power on the bench's workload at TT
     - 89.7 mW
   * - routing, DRC and LVS
     - 0 violations, 0 shorts, 0 opens
   * - wire length
     - 241,130 um

The project's own checks
------------------------

``make checks`` on the final database passed 8 of 8:

.. code-block:: text

   scan-shift: PASS, 8 chains of 1893 flops shift in build/flow/final.odb
   reset: PASS, no X or Z on m_axis_tvalid, m_axis_tlast, cfg_ack or scan_out; 320 clk and 37 cfg_clk cycles checked
   clock-slew: PASS, 6 sessions; worst 79.4 ps at SS on a buffer input of the u_row_table.m_clock tree (limit 100)
   clock-skew: PASS, 3 sessions; clk insertion 263.2 ps at SS (233.7 to 286.7), port registers +15.4 ps off it, SRAM clock pins 52.5 to 58.4 ps ahead
   slvt-share: PASS, 367 of 19744 standard cells are SLVT, 1.9% (limit 25%)
   hold-buffers: PASS, 968 hold buffers of 70.6 um2, 2.40% of 2936.5 um2 of standard cells (limit under 8%)
   utilization: PASS, 62.29% of the core (limit 70%)
   b0-preview: PASS (a report): at SS 22 of 20208 data nets over 160 ps, worst 193.0 ps; with 10 ps of hold uncertainty
               1 endpoint short at FF func (-2.0 ps, not at an SRAM input), none in shift or at SS

Then ``check-floorplan`` on the final database failed, and so did ``make signoff`` (exit 2):

.. code-block:: text

   placed: 130483 cells, utilization 92.81%, SLVT 2.0% of cells
   FAIL: utilization 92.81300099203716% leaves too little room for the clock tree and hold buffers
   Error: check_floorplan.tcl, 242 Invalid method. Must be one of: configure cget -acquire ...

The script had only been run on placed databases: it counted the 110,739 fillers into utilization, and read wire layers with a method that ``dbWire`` does not have.
It now leaves out fillers and walks each wire with a wire decoder.
On this run's final database it then passed all 848 checks (62.29% without fillers); on a copy of it with one wire added on M9 it failed with ``3 signal wire shapes on M8 or M9``.

Record and views
----------------

``signoff run --record`` on the same database wrote ``runs/signoff.csv``.
``make views`` wrote the hand-off views in 2 minutes, and ``make route-image`` the picture ``signoff-1.png`` (wires of M2 to M4 over the cell and SRAM outlines).

route-4
-------

In the cache of the working checkout, detailed routing from the global-route database of the same commit ran at 7 threads beside signoff-1 and gave the same figures to the last digit (wire length, power, setup and hold slack): the router's result does not depend on its thread count here.
Its sign-off verdict was the same, with ``lock`` compared and passing.

Not checked
-----------

The B0 preview's one short hold endpoint at FF is left for the B0 revision, which sets the 10 ps of hold uncertainty.
