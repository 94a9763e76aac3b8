bench-1: gated-clock check in the release bench, and the drift run
=================================================================

Mutant 90 (``rtl/fbd_table.v:283``, the stage C clock-gate enable of ``u_row_table`` stuck at 1) makes the C registers of the row table load in empty slots as well.
In the RTL every reader of those registers (the SRAM write, the forwarding select, the class in stage F and the last-write register) is qualified by a valid or stored flag on an ungated flip-flop that is set only when the gate loads, so the extra loads change nothing at the ports.
The equivalence proof of ``signoff run``, which cuts the SRAMs out and so leaves their read data free, found a difference at frame 130 and did not set the mutant aside.
The gating testbench catches the mutant by counting the gate's pulses, but it is an extra bench, and at a release only the main bench counts.

Gated-clock probe in the main bench
-----------------------------------

The probe module and its ``bind`` to ``ICGx1_ASAP7_75t_R`` were first moved into ``tb/whinchat_fbd_tb.sv``, with the comparison starting at the first reset edge.
All eleven runs passed on the RTL and mutant 90 was caught, but the design check failed, because the bench that counts at a release may not reach inside the design:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 34 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/whinchat_fbd_tb.sv:628 bind ICGx1_ASAP7_75t_R
   PASS  bench        15 of 15 items passed, 50 s
   PASS  mutants      2 of 2 items passed, 76 s

With ``whinchat_fbd_gating_tb`` as the top of the main bench, in ``signoff run --only design`` on a copy of the tree, the same item failed at the ``bind`` of ``tb/whinchat_fbd_gating_tb.sv``.
The netlist runs could not use the probe either.
A trial build of the bench on signoff-4's flattened final netlist, the form that the gate-level check simulates, bound no probe, because every cell there is written out as logic.

The gated-clock comparison therefore stays in the extra bench, which is now ``tb/whinchat_fbd_gating_tb.sv``.
It replays all twelve runs, where it replayed seven, and it compares the gates from *k* + 2, the first edge in reset, where it started one edge later.
Corrupting the first line of ``drift.gat.hex`` (no gate expected at edge 3) made it report ``gating mismatch clk edge 3 i0`` and fail.

Drift run
---------

The new run ``drift`` has ``cfg_clk`` at 10,012 ps with an offset of 625 ps, so its phase walks through the whole ``clk`` period 18 times over 14,991 ``clk`` edges (phases 1 to 1,249 ps).
It holds 133 register accesses, three seed writes performed one edge before, at and one edge after a seed switch (at phases of 533, 837 and 683 ps), six ``rst_n`` resets, six ``cfg_rst_n`` resets and four of both, all at the minimum length.
The testbench now reads the ``cfg_clk`` period from the vectors, and fails a run in which a ``cfg_clk`` edge falls on a ``clk`` edge.
A flipped bit in ``drift.cxp.hex`` made it fail with ``mismatch cfg_clk edge 190 cfg_rdata``.

Result
------

``signoff run --only lock,design,bench,mutants,coverage`` at commit c170e13:

.. code-block:: text

   PASS  design       14 of 14 items passed, 22 s
   PASS  coverage     3 of 3 items passed, 44 s
   PASS  bench        16 of 16 items passed, 57 s
   PASS  mutants      2 of 2 items passed, 74 s
           note: all: 100.0% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release

The twelve runs passed, ``cfg_clk`` was applied at 10.0 and 10.01 ns, and the mutants were 30 of 30 and 20 of 20 with the gating testbench, 19 of 20 in control with the main bench alone.
Mutant 90 still survives the main bench, so it remains a survivor at a release.
