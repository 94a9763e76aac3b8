w3-cts-2: a split of the spread clock branches, tried and withdrawn
===================================================================

The project's clock-net transition check failed on the derivative's final database (run w3-signoff-1): 13 of 2,775 clock pins were over 100 ps at SS, the worst 149.0 ps at the input of ``clkbuf_leaf_0_clk_regs``, and 5 at TT and FF (139.5 and 138.3 ps).
Every pin over the limit is the input of a leaf buffer: seven on the net of ``clkbuf_2_1_0_clk_regs``, five on that of ``clkbuf_2_2_0_clk_regs`` and one (100.2 ps) on that of ``clkbuf_2_3_0_clk_regs``.
The first drives 13 leaves spread over about 54 x 70 um of the west half, from (8.2, 72.1) to (61.9, 2.4) um, from a place at (54.3, 15.9) um.
The clock-tree stage moves every leaf buffer to the centre of its registers after the tree is built (section *Clock tree* of the floorplan document), and in the derivative the registers of one branch lie on both sides of the stacked SRAM columns, so the branch net grows across them.
The placement estimate of the stage's own database already showed the fault (125.3 ps at SS, 7 pins over 100 ps).

Attempt
-------

The stage was given a step after the leaf moves, for the derivative only: a buffer that drives only leaves spread over more than 40 um (width plus height) is split in two along the longer side, the twin fed from the same net, until every such net fits.
It split 46 buffers.
The extra loads on the nets above made the register tree about 40 ps later, so the SRAM clock led the registers by 124.9 ps at SS before any pad buffer.
The stage's pad loop then did not converge: one pad brought the lead to 102.5 ps, and every further pad raised it by about 0.3 ps.

.. code-block:: text

   leaf buffers: 214 moved to their registers, 36 of them split in two
   branch buffers: 46 split over leaves more than 40 um apart
   SRAM clock lead: 124.9 ps at SS
   SRAM clock lead: 102.5 ps at SS after 1 pad buffers
   SRAM clock lead: 102.8 ps at SS after 2 pad buffers

The loop puts each new pad between the clock net and the SRAM branch root in place of the one before, so the branch never has more than one pad.
A0 and the grade need one pad, where this does not show.
The run was stopped and the step withdrawn, so the derivative's database is still that of w3-route-1 and the miss stands in ``signoff/pending``.
A fix needs the split limited to the widest branches, the pad loop chaining its pads, and a rebuild from the clock tree, about two hours of the flow and its sign-off.

A second trial in a scratch folder, not in the flow, limited the split to spreads over 70 um and chained the pads so that each new one feeds the one before.
It split 12 buffers and brought the lead to 56.6 ps at SS with two pads, but the placement estimate of its database had 29 clock pins over 100 ps, the worst 269.9 ps at the input of ``clkbuf_0_u_row_table.c_clock``: that buffer drives only leaves, so the split moved it away from the clock gate that drives it, whose one-fold output then drives the long wire.
A split must therefore keep every buffer that a clock gate drives at its gate.

Two more scratch trials kept every buffer that a clock gate drives in place and chained the pads, and were judged on the placement estimate of the stage's database (``clock_slew`` of ``scripts/sessions.py``), which read 125.3 ps with 7 pins over 100 ps for the tree of the flow.

.. list-table::
   :header-rows: 1

   * - spread limit
     - buffers split
     - SRAM clock lead at SS
     - worst clock pin, placement estimate
   * - 60 um
     - 7
     - 69.3 ps, one pad
     - 102.7 ps, 15 pins over 100 ps, all leaf inputs on one 21-load branch net
   * - 35 um
     - 25
     - 70.2 ps, one pad
     - 129.0 ps, 20 pins over 100 ps, at the inputs of twins that the splits had piled onto the net above

Splitting a branch in place moves its load onto the net above, so a fix must also rebuild the level above the split branches, or limit the load of a branch net as well as its spread.
None of these trials is in the flow.
