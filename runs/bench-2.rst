bench-2: the clk period, latency and gate list taken from the vectors
=====================================================================

The 1 GHz speed grade has the ports and function of A0 with ``clk`` at 1,000 ps and ``cfg_clk`` still at 10 ns.
Its RTL will later gain pipeline stages (a latency of up to 9 cycles) and possibly clock gates, while the testbench files stay unchanged until the grade is released.
The testbench had the ``clk`` period of 1,250 ps built in, read only ``tests/cases`` and took 1.25 ns when ``+period_ns`` was missing, and the gating testbench had the 19 gate names and the rule that maps an instance path to each of them built in.
The reference model and the generator had the period of 1,250 ps, the latency of 7 cycles and eight ``clk`` edges per ``cfg_clk`` cycle built in.

Changes
-------

The testbench drives ``clk`` at the period of the header (word 12, in ps) and uses it wherever it used the fixed 1,250 ps: the ``cfg_clk`` phase check, the offset check and the watchdog.
It fails a run without ``+period_ns`` and a run whose ``+period_ns`` is more than 1% away from the header's period.
``+vectors=DIR`` selects the vector set (``tests/cases`` by default, so the plusargs of A0 and B0 are unchanged).
Every file of a run is opened before it is read, because ``$readmemh`` only warns about a missing file, and a missing one fails the run with its name.
The arrays keep their sizes, and a file with more lines than its array still fails the run from the line counts of the header.
The ``cfg_clk`` period stays bounded to 9,900 to 10,100 ps, because both grades run ``cfg_clk`` at 10 ns.

The gating testbench reads its ``gat`` file and the new ``gates.txt`` from the same set.
``gates.txt`` lists the gates in bit order, each with the instance names that the path of its cell contains, and the width of the gate field of a ``gat`` line follows from the number of gates, so the 19 gates of the present RTL keep the layout of the present files.
A probe that matches no gate or more than one fails the run, as does a gate found other than exactly once and a ``gat`` file that fills the whole array.

The model takes the ``clk`` period and the latency.
A latency above 7 adds pass-through stages between stage F and stage O, with no clock gate, until the RTL of the grade fixes its stages.
The generator takes ``--clk-ps``, ``--latency`` and ``--out``, places the five ``cfg_clk`` phases at the same fractions of the period (500, 8, 992, 248 and 752 ps at 1,000 ps), and derives the ``drift`` clock from the period (10,014 ps with an offset of 501 ps at 1,000 ps, so every phase is odd and the walk visits each odd phase).
The constructions that counted eight ``clk`` edges per ``cfg_clk`` cycle now count the edges of the run: ``rst_n`` first sampled low in each ``clk`` cycle of a crossing spans offsets -4 to 41 at ten edges (-4 to 33 at eight), and the resets after ``cfg_ack`` rose, the long resets of ``rst_both`` and the late resets of ``drift`` scale the same way.
The counter read and write against its increment places its records by the latency, and the seed writes one edge before, at and one edge after the switch edge compute their zero-vector delay from the edge at which the write is performed.
``make vectors`` writes both sets and ``make check-vectors`` regenerates both and compares them.

With the defaults the generator rewrites every file of ``tests/cases`` byte for byte: ``git diff`` shows no change to the 72 vector files of A0, and only ``gates.txt`` and the folder ``tests/cases/1000ps`` are new.

Runs
----

``signoff run signoff/whinchat_fbd.toml --only lock,design,bench`` on the 1,250 ps set:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 34 s
   PASS  bench        16 of 16 items passed, 49 s
   figures: bench_cycles=8270 bench_latency_cycles=7 bench_records_per_cycle=1

The same with ``--only design,bench`` on a configuration of the grade (the limits of the 1 GHz grade, ``design_1ghz.json`` and A0's SRAM model), which ran the twelve runs of ``tests/cases/1000ps``:

.. code-block:: text

   PASS  design       14 of 14 items passed, 14 s
   PASS  bench        16 of 16 items passed, 28 s
   figures: bench_cycles=8446 bench_latency_cycles=7 bench_records_per_cycle=1

The bench check gave ``period_ns is 1.0; the runs applied 1.0 ns`` for ``clk`` and ``the runs applied 10.0, 10.01 ns`` for ``cfg_clk``, and the design check found no write, DPI call or reach into the design.
A Verilator 5.046 build of both testbenches on the RTL passed all twelve runs of both sets, the gating testbench included, with a latency of 7 cycles in every run.

``signoff run signoff/whinchat_fbd.toml --only mutants`` on A0, with the gating testbench as the extra bench:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 88 s
           note: all: 100.0% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release

The mutants were 30 of 30 and 20 of 20 in control with the gating testbench, as at the last release, and 19 of 20 in control with the main bench alone.
Mutant 90 still survives the main bench.

Failures seen
-------------

The 1,000 ps set with ``+period_ns=1.25`` and a missing set, both as runs of ``signoff run --only bench``:

.. code-block:: text

   fail run/test=workload,vectors=1000ps: BENCH FAIL, after: cfg_clk phase 500 ps from cfg_clk edge 0
   fail run/test=workload,vectors=none: BENCH FAIL, after: vector set tests/cases/none: workload.cxp.hex missing or unreadable

The first log holds ``+period_ns=1.250000 differs from the clk period of the vectors (1000 ps) by more than 1%``.
A run without ``+period_ns`` reported ``no +period_ns given`` and failed, and values of 1.009 and 1.011 ns on the 1,000 ps set passed and failed.

The 1,000 ps set generated with ``--latency 8`` failed on the present RTL of 7 cycles, which shows that the latency comes from the vectors:

.. code-block:: text

   fail run/test=workload,vectors=c1000l8: BENCH FAIL, after: mismatch clk edge 265 m_axis_tvalid expected 0000000000000000 got 0000000000000001
   fail run/test=drift,vectors=c1000l8: BENCH FAIL, after: mismatch clk edge 261 m_axis_tvalid expected 0000000000000000 got 0000000000000001

In the gating testbench, a set without ``gates.txt`` failed with ``gate list .../gates.txt missing or unreadable``, a list without the gate ``o`` failed with ``gated clock whinchat_fbd_gating_tb.u_bench.dut.u_o_gate.u_icg.u_gate_probe not known``, and a list with an extra gate failed on the wider gate field and on ``gated clock p1 found 0 times``.
``make check-vectors`` with one character changed in ``tests/cases/1000ps/drift.cxp.hex`` failed with ``Files tests/cases/1000ps/drift.cxp.hex and .../1000ps/drift.cxp.hex differ``.

Not checked
-----------

- The gate-level runs, coverage and the grade's mutants were not run on either set; the grade has no netlist yet.
- The gating testbench ran on the 1,000 ps set only in the Verilator build, because the temporary configuration of the grade had no extra bench.
- Sets generated with latencies 8 and 9 were checked for their line counts and seen to fail on the present RTL, but no RTL of 8 or 9 cycles exists to pass them, and the model's placement of the extra stages is an assumption until the grade's RTL fixes them.
- The testbench does not compare the measured latency with a value of the set, because the header has no free word and A0's headers must stay as they are; a wrong latency fails on the expected outputs instead.
