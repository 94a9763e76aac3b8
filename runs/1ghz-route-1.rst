1ghz-route-1: the grade routed, and its first sign-off
======================================================

The grade's build continued from 1ghz-cts-1 with the scan_en constraint of that record, from synthesis (the constraints are an input of every stage) to GDS in ``build/1ghz/``: ``make 1ghz-global-route`` at 4 threads (19 minutes), ``make 1ghz-route`` at 12 threads (56 minutes) and ``make 1ghz-final`` (2 minutes).
The synthesized netlist was byte for byte that of 1ghz-trial-2.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (SS)
     - hold (FF, 10 ps uncertainty)
     - other
   * - placement (repair margin 50 ps)
     - +50.1 ps
     - -2.9 ps (not repaired)
     -
   * - clock tree
     - +4.4 ps
     - +1.5 ps
     - SRAM clock lead 69.3 ps at SS, 37.4 ps at FF
   * - global route, before repair
     - -51.7 ps, TNS -369.0 ps
     - -3.8 ps
     - overflow 0
   * - global route, after the first and second repair rounds
     - -0.4 ps, then +10.1 ps
     - +8.8 ps, then +10.0 ps
     - 64% utilization
   * - detailed route
     -
     -
     - 8,236 violations after the first pass, 0 at the end
   * - final, extracted
     - -1.7 ps, TNS -1.7 ps
     - +6.7 ps
     - 90.1 mW in the flow's own estimate

The second repair round at global route took the setup that the first left at -0.4 ps to +10.1 ps.
Global routing had no overflow on any layer (M2 43.5%, M3 48.4% used).

Sign-off
--------

``signoff run signoff/whinchat_fbd_1ghz.toml -j 10`` on that database took 9 minutes and gave 26 of 29 checks passed, with DRC, LVS, routing, equivalence, crossings, the bench on both netlists (gatesim 24 of 24 items), mutants, coverage, power and IR drop among them.
Three failed:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 120 s
           fail slew/func/SS: 15 pins over; worst _21050_/B 0.1681 ns (at most 0.16), _22036_/A2 0.1679 ns (at most 0.16)
           fail slew/func/FF: 10 pins over; worst _21050_/B 0.1705 ns (at most 0.16), _22036_/A2 0.1702 ns (at most 0.16)
   FAIL  slack        35 of 36 items passed, 122 s
           fail setup/func/SS: -0.001669 ns (at least 0), u_index.x_row[7]$_SDFF_PP0_/QN to u_clu_table.m_way[1]$_SDFF_PP0_/D; 1 of 5284 endpoints miss, by 0.001669 ns in all
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for whinchat_fbd_1ghz: run once with --record, and commit it

The setup miss is the path from X to M of 1ghz-trial-2 and 1ghz-cts-1: ``x_row`` behind ``u_slot_gate`` is clocked at 303.2 ps and ``m_way`` of ``u_clu_table`` at 239.5 ps, and the 20-bit compare against the entries of C and W and the hit select take the rest.
The transition misses are three data nets between 160 and 170.5 ps, which routing had taken up from the 123 ps that repair aimed at.
The record row is written by a sign-off run with ``--record`` once the other checks pass.

The project's checks on the same database (``make 1ghz-checks``) passed seven of eight: the scan shift through all 8 chains (2,153 flops), the four-state reset simulation with the grade's reset timing, clock-net transition (worst 79.1 ps at SS), skew (port registers within 9.0 ps of the mean, SRAM clock pins 60.2 to 65.2 ps ahead at SS), SLVT 1.7% of cells, hold buffers 2.96% of cell area and utilization 63.81%.
The B0 preview failed on the same three nets (worst 168.1 ps at SS, 170.5 ps at FF), with no hold endpoint short of 10 ps (worst +6.7 ps at FF).

ECO
---

The last misses are mended by the project's ECO script on the routed database, the one that makes B0, with a setup step that only the grade asks for (``ECO_SETUP_MARGIN`` = 5): ``repair_timing -setup`` that may resize cells and swap their threshold voltage but adds no buffer, before the script's own slew buffering and hold repair.
Its first run stopped at RSZ-0089, because the ECO session reads extracted parasitics and sets no wire values, which setup repair needs to judge its moves; the script now sources the platform's wire values in that step, and the extracted parasitics stay.
The ECO's record follows in the next run's record.
