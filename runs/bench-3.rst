bench-3: the grade's RTL against its own vector set
===================================================

The 1 GHz grade's RTL is in ``rtl/1ghz/``: copies of the top, ``fbd_ingress``, ``fbd_index``, ``fbd_table``, ``fbd_format`` and ``fbd_regs``, edited as the implementation plan's section *1 GHz speed grade* gives.
``design_1ghz.json`` lists them beside the six unchanged units of ``rtl/``.
The reference model gained the grade as an option (``model/gen_cases.py --grade``), with stage K between I1 and X, the reset copies, the drain and seed rules with K and the gate list of 18 gates, and ``tests/cases/1000ps`` was written from it.
The option that added cycles after stage F is gone.

The runs ``seeds``, ``rst_clk``, ``drain`` and ``forward`` of the grade's set carry the cases of review rows G1, G4, G5 and G6.
Each was checked against a copy of the model with the fault put in, and the expected outputs differ in each case:

.. list-table::
   :header-rows: 1

   * - row
     - fault put into the model copy
     - first difference, from the case's first edge
   * - G1
     - seeds switched at the edge at which the last slot enters X
     - ``clk`` edge 42,668: the second record of the trial one edge before the switch gets class 2 in place of 4
   * - G1
     - the block register misses a record loaded into K one edge before the last slot
     - ``clk`` edge 40,837: class 2 in place of 4 (the trial three edges before)
   * - G4
     - the first beat after the table clear lost
     - ``clk`` edge 189,889: the first event's row, and RECORD_EVENTS 15 in place of 16
   * - G5
     - drain slots read the set of the last record
     - ``clk`` edge 15,601: the drain events
   * - G6
     - M's stored bit left set by a zero-vector record
     - ``clk`` edge 4,954: the record of K1 gets class 4 in place of 2

A record accepted two edges before the last slot's K load is not among the G1 trials, because it holds I1 at that edge and so delays the slot.

Runs
----

``signoff run signoff/whinchat_fbd_1ghz.toml --only lock,design,bench,mutants,coverage -j 6``, 1 minute 38 seconds:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 10 s
   PASS  coverage     3 of 3 items passed, 36 s
   PASS  bench        16 of 16 items passed, 49 s
   PASS  mutants      2 of 2 items passed, 96 s
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 100 (control): rtl/1ghz/fbd_index.v:282: u_index.k_drain_row stuck at 1 in 'k_rec | k_drain_row', in the logic of u_index.rd_en_row
   figures: bench_cycles=8446 bench_latency_cycles=8 bench_records_per_cycle=1

Coverage was 100% of lines and branches.
Survivor 100 holds the row tables' SRAM read enable at 1, so those SRAMs read in every cycle.
The tables use read data only while a record or a drain slot of that table is in stage X, and a read has no effect on the SRAM's contents, so no port output changes and no vector can catch this mutant.
It is listed as a survivor that the bench cannot reach.

``make check-vectors`` regenerated both sets and found them equal to the committed files, and ``git diff`` showed no change to A0's 72 vector files.
The gating testbench was also run outside sign-off with Verilator on all twelve runs, with a plain model of the clock-gate cell: 0 mismatches, every one of the 18 gates found once, no other clock-gate cell.
A side-by-side simulation of A0 and the grade on random traffic (records, zero-vector beats, seed writes, drains, counters near their wrap; no THRESH or AGGRESSOR writes, whose edge differs) gave the same outputs one edge later in 15 runs of 120,000 edges.
Neither of those two is a committed test.
The grade's seeds run is 36% longer than before, at 48,295 edges, because of the six G1 trials, and the set as a whole grew by 2.6%.
