1ghz-signoff-1: the grade after its ECO, signed off
===================================================

The routed database of 1ghz-route-1 went through the project's ECO script in one round (``make 1ghz-eco``, 12 threads, 26 minutes of detailed routing), with the grade's setup step (``ECO_SETUP_MARGIN`` = 5) and the script's slew target of 140 ps and hold margin of 3 ps.
Setup repair swapped the threshold voltage of 17 cells on the two endpoints under 5 ps and inserted nothing, the slew step buffered the 11 nets over 140 ps with 14 buffers, and no hold endpoint was under 3 ps.

.. code-block:: text

   eco start: merge loop 110.1 ps, SRAM read 40.7 ps, SRAM address and write 468.7 ps, worst setup -1.7 ps, worst hold 6.7 ps
   eco: 14 cells added, 16 resized
   eco end: merge loop 108.5 ps, SRAM read 46.7 ps, SRAM address and write 468.3 ps, worst setup 3.4 ps, worst hold 6.5 ps
   eco: 0 data nets over 160 ps at either corner after the ECO
   eco round budget: 23652 instances at the start without fillers, 14 added (0.06%), 16 resized and 0 moved (0.07%)

The grade's ECO runs one round (``ECO_ROUNDS`` = 1), whose result is copied as the final database, because the first round left nothing for a second.
A first ECO run had also started a second round under the two-round rule of B0, and it was stopped once the first round had written its database.

Sign-off
--------

``signoff run signoff/whinchat_fbd_1ghz.toml -j 8 --record`` on ``build/1ghz/eco/final.odb`` took 8 minutes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 89 s
   PASS  slack        36 of 36 items passed, 90 s
   PASS  lvs          7 of 7 items passed, 146 s
   PASS  gatesim      24 of 24 items passed, 376 s
   PASS  ir           2 of 2 items passed, 432 s
   PASS  drc          3 of 3 items passed, 446 s
   PASS  mutants      2 of 2 items passed, 474 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=8446 bench_latency_cycles=8 bench_records_per_cycle=1 synth_cells=17405 die_area_um2=11172 core_area_um2=10254 cell_area_um2=3096.1 wire_length_um=2.3444e+05 power_mw=113.03 period_ns=1 setup_slack_ns=0.003368 hold_slack_ns=0.006542 timed_endpoints=10780 exceptions=14 excepted_endpoints=1476 max_delays_ns=1 latency_spread_cycles=0
   SIGNOFF PASS whinchat_fbd_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The same run without ``--record`` (10 minutes, 6 jobs) then compared the figures with the rows that the first had written:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS whinchat_fbd_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, func
     - +3.4 ps
     - +183.7 ps
     - +224.6 ps
   * - setup, shift
     - +128.4 ps
     - +407.0 ps
     - +564.8 ps
   * - hold, func and shift (10 ps uncertainty)
     - +22.2 ps
     - +13.8 ps
     - +6.5 ps
   * - worst data-net transition (limit 160 ps)
     - 148.8 ps
     - 145.8 ps
     - 148.1 ps
   * - mean ``clk`` arrival at the registers
     - 270.6 ps
     - 198.3 ps
     - 157.8 ps

Static IR drop was 1.34% (9.4 mV) in sign-off, with 3.125 mW for each SRAM.
Power on the bench workload at TT was 113.0 mW, 103.8 mW of it in the SRAMs from their Liberty, which is an estimate.
Mutants: 30 of 30 caught in the full draw (2 more proved equivalent) and 19 of 20 in control with the gating testbench, 18 of 20 by the main bench alone.
Survivor 100, the row SRAMs' read enable held at 1, changes no port output (bench-3), and the other control mutant that the main bench misses is caught by the gating testbench.
The bench ran on both netlists from four start states each (24 of 24 items), DRC ran the deck's 258 rules on 36 of 126 windows with 0 judged markers, and LVS traced all 21,713 nets with no open or short.

The project's checks on the same database (``make 1ghz-checks``, ``1ghz-check-floorplan``, ``1ghz-ir-drop``, ``1ghz-exceptions-report``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - PASS, 8 chains of 2,153 flops (seven of 290 to 296 on ``clk``, one of 87 on ``cfg_clk``)
   * - four-state reset simulation, grade's RTL and reset timing
     - PASS, no X or Z on the control outputs, 360 ``clk`` and 33 ``cfg_clk`` cycles
   * - clock-net transition (limit 100 ps)
     - PASS, worst 79.3 ps at SS
   * - skew of the port registers (limit 50 ps)
     - PASS, 8.8 ps at SS
   * - SLVT share (limit 25%)
     - PASS, 1.8% (370 of 20,898 cells)
   * - hold-buffer area (limit under 8%)
     - PASS, 2.96% (1,257 buffers, 91.6 um\ :sup:`2`)
   * - utilization (limit 70%)
     - PASS, 63.85%
   * - B0 preview (no data net over 160 ps, no hold endpoint short of 10 ps)
     - PASS in all six sessions
   * - floorplan check and A0's die box
     - PASS, 846 checks, die 132.624 x 84.24 um
   * - the flow's own IR drop at 3.125 mW per SRAM (limit 2%)
     - 1.66% on VDD, 1.35% on VSS
   * - exception report, the grade's new registers in A0's groups
     - PASS, 1,476 endpoints under 14 exceptions in both modes, the flow-only ``scan_en`` exception listed as such

The picture (``runs/1ghz-signoff-1.png``, from ``make 1ghz-eco-image``) shows the routed grade after its ECO, with A0's arrangement of the twelve SRAMs.

Hand-off views
--------------

``make 1ghz-views`` wrote the grade's views into ``build/views/1ghz/`` (GDS, abstract LEF, netlist, SPEF, the stand-alone constraints of both modes, and Liberty models at SS, TT and FF, each corner in a session of its own), and ``make 1ghz-views-check`` read them back in six OpenSTA sessions against the sign-off report:

.. code-block:: text

   view-check 1ghz func SS: setup +3.4 ps against +3.4 ps (+0.00) ok, hold +22.2 ps against +22.2 ps (+0.00) ok
   view-check 1ghz func FF: setup +224.8 ps against +224.6 ps (+0.19) ok, hold +6.5 ps against +6.5 ps (+0.00) ok
   view-check 1ghz: PASS, 6 sessions in 0.8 min, tolerance 2.0 ps, against build/signoff/1ghz/report.json
