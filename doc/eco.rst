B0 engineering change order
===========================

B0 is the second revision of ``whinchat_fbd``.
It adopts the revised aging guard band, which raises the hold uncertainty of every clock from 5 ps to 10 ps and lowers the transition limit of data nets from 250 ps to 160 ps, while the clock nets stay at 100 ps.
A0 is taped out on the base figures, and B0 is made from A0's routed database by a scripted stage, ``flow/scripts/eco.tcl`` (``make eco``), run in three rounds.
The RTL, the flow scripts of A0 and the testbench are not changed, so ``make`` rebuilds A0's database first and B0 from it.
No RTL or test patch is needed for B0, so ``eco/`` holds none.

Rules
-----

The ECO must leave the function unchanged, keep the clock tree and the SRAMs frozen, add at most 3% of A0's instances, resize or move at most 5%, move no instance by more than 2 um, and keep setup closed.
A0 holds 19,756 instances that are neither fillers nor taps (19,744 standard cells and 12 SRAMs, run signoff-2), so at most 592 instances may be added and at most 987 resized or moved.
The 2,756 taps are left out of the count, which makes the budget the smaller of the two readings.
Sign-off checks B0 with ``signoff/whinchat_fbd_b0.toml``, which includes the same locked limits as A0, tightens the hold uncertainty of both clocks to 10 ps, compares the layout with A0's routed database under ``[frozen]`` and proves B0's final netlist equivalent to A0's final netlist.
``make check-eco`` (``scripts/eco_check.tcl``) checks what sign-off does not: that no A0 instance moved by more than 2 um, that every SRAM and every cell that drives a clock net keeps its master, place and orientation, that no new cell drives a clock net, and the budget above.

The stage
---------

Each round reads the routed database of the round before (A0's for the first), the SPEF extracted from it (for SS and FF), and the B0 functional constraints with ``scan_en`` left free, so that shift paths are repaired too.
The first round fixes the data nets over 140 ps, the second those still over 130 ps once the first is routed and extracted, and the third those that the second's routing left over 150 ps.
Every SRAM and every cell on a clock net is marked dont_touch, and so is every clock net.
It then makes the changes below, in this order.

Transition
   Every data net over 140 ps at SS or FF in A0's parasitics is fixed at its cause (the wire sets these slews, so FF is no faster than SS, and A0's worst was 197.8 ps at FF), which leaves 20 ps for the rerouted wires and for the load that a new buffer puts on the old driver.
   On a net of a large driver (x12 and up) with four or more loads the slew comes from the wire, so the loads are cut in halves along the longer side until each group spans at most 60 um, and every group but the one nearest the driver gets a ``BUFx12f`` at its centre.
   Loads that all fit in one group are halved once, and the half without the load nearest the driver gets the buffer, since there the number of loads is the cause (31 loads within 60 um kept 172.1 ps in signoff-8's B0).
   Any other net gets a ``BUFx12f`` beside its driver, which is then left with a short wire.
   Loads on frozen cells (the enable pins of clock gates) are not moved to a new buffer, and a net whose only load is frozen is left alone below 160 ps.

Hold
   ``repair_timing -hold`` at SS and FF against the 10 ps of uncertainty, with 3 ps to spare for the difference between the session's parasitics and sign-off's extraction.
   The hold buffers go before the endpoint.

Placement
   Fillers are taken out before the changes, every A0 cell is locked, and the legalizer places the new cells within 20 um of where they were put, since the centre of a group can fall on an SRAM.
   A resized cell that would move more than 2 um stops the stage.

Routing
   The nets of every new, resized or moved cell lose their wires, and the global route is updated incrementally.
   The detailed router keeps the wires of routed nets through its first three passes and routes the nets without wires, so A0's wiring stays wherever the ECO did not reach.
   A0 wires on M1 and M2 that cross a new cell would stand against its pins through those passes, so the nets that own them lose their wires too and are routed from the start.
   The router still visits every region of the block in each pass, so the stage takes about as long as a few passes of A0's detailed route (run eco-1).
   Every round now takes the wires off every data net instead, and only the clock nets keep A0's wires (``ECO_REROUTE_ALL``).
   On A0 of the register-port and reset mend, the router's third pass with A0's wires kept ripped up the scan net of ``m_axis_tdata[60]`` in a window that held the pin but not its one access point, and stopped with DRT-1231, while A0's own route of the same cells had passed that pass (signoff-8).
   The grade's round stopped in the same way on the scan enable pin of ``u_col_table.m_tag[10]`` (signoff-9), so the grade and the derivative route every data net again as well.
   A round then takes about as long as A0's detailed route.
   Routing every data net again moves the slew of nets that a round leaves alone, by up to 33 ps in signoff-10 and up to 63 ps in signoff-11, so the second round's target is 130 ps.
   After a DRT-1231 stop the stage takes the wires off the net of the named pin and runs the router again, at most three times, and it fails when the router's violation report is not empty.
   The third round keeps every wire but those of the nets that its changes touch (``ECO_REROUTE_ALL`` = 0), so that it moves no other net.
   In signoff-12 its router started from 197 violations, which it also finds in a database that it wrote clean once the database is read again, and ended with none in five iterations.

Fill
   The fillers go back after routing, as in A0.
   The filler placer names each filler by its row and site, so a gap that the ECO left alone gets back A0's fillers under their A0 names.

Output
   The first round writes into ``build/eco/round1/``, the second into ``build/eco/round2/`` and the third into ``build/eco/``: the database, its DEF, and the SPEF extracted from it, with the GDS of B0 streamed from the third round's DEF as for A0.
   The stage reports the slack of the merge loop and of the SRAM paths before and after (``reports/groups.rpt``), each fix with its setup slack before and after (``reports/fixes.rpt``), and the budget (``reports/budget.rpt``).

Rounds
------

.. list-table::
   :header-rows: 1

   * - round
     - run
     - transition
     - hold
     - cells added, resized, moved
     - nets routed again
     - result
   * - 1
     - eco-1 (first version, 150 ps target)
     - 48 nets, 48 buffers
     - 9 endpoints, 6 buffers
     - 54, 0, 0
     - 108 (250 rerouted in sign-off's count)
     - 2 data nets over 160 ps after routing
   * - 1
     - signoff-3 (commit efcda2b)
     - 93 nets, 184 buffers
     - 9 endpoints, 6 buffers
     - 190, 0, 0
     - 859, 286 of them on new cells (1,225 rerouted in sign-off's count)
     - 2 pins of one net over 160 ps, 176.0 ps at worst
   * - 2
     - eco-4, on the round 1 database of signoff-3
     - 4 nets, 7 buffers
     - 1 endpoint, 1 buffer
     - 8, 0, 0
     - 46, 12 of them on new cells
     - no data net over 160 ps (157.6 ps at worst, on the enable of a frozen clock gate), sign-off passed
   * - 1 and 2
     - signoff-4 (commit b3f6a09), both rounds in one clean ``make signoff``
     - the changes of signoff-3's round 1, then those of eco-4
     - 9 endpoints and 1 endpoint, 7 buffers
     - 190 and 8, 0, 0
     - 859 and 46 (1,286 rerouted in sign-off's count)
     - no data net over 160 ps (157.6 ps at worst), sign-off and release passed
   * - 1 and 2
     - signoff-9, on A0 of the register-port and reset mend (signoff-8)
     - 116 nets, 205 buffers, then 4 nets, 12 buffers
     - 1 endpoint, then 3 endpoints
     - 206 and 15, 0, 0
     - every data net, 20,217 in round 1
     - no data net over 160 ps (146.9 ps at worst at SS), setup +91.6 ps and hold +2.6 ps at FF, sign-off passed
   * - 1 and 2
     - signoff-10, on A0 of the second register-port mend, second round at 150 ps
     - 118 nets, 225 buffers, then 9 nets, 18 buffers
     - 22 endpoints, then none
     - 249 and 18, 0, 0
     - every data net
     - 3 pins of ``_12370_`` over 160 ps (165.9 ps at SS), raised from 137.9 ps by round 2's routing; sign-off failed
   * - 2
     - signoff-11, on the round 1 database of signoff-10, at 130 ps
     - 55 nets, 96 buffers
     - none
     - 96, 0, 0
     - every data net
     - 2 pins of ``_09763_`` over 160 ps (167.3 ps at SS), raised from 103.8 ps by the routing; sign-off failed
   * - 2
     - signoff-11 trial, round 1's wires kept
     - 55 nets, 96 buffers
     - none
     - 96, 0, 0
     - 434, then the scan enable net of a DRT-1231 stop
     - 271 router violations from the third to the 64th iteration; not signed off
   * - 3
     - signoff-12, on the round 2 database of signoff-11, at 150 ps with the wires kept
     - 1 net, 1 buffer
     - 1 endpoint, 1 buffer
     - 2, 0, 0
     - 13, 4 of them on changed cells
     - ``_09763_`` from 167.3 to 31.0 ps, no data net over 160 ps (139.7 ps at worst at SS), setup +132.0 ps and hold +2.9 ps at FF, sign-off passed

Figures
-------

Sign-off figures of signoff-4 (both rounds), from ``signoff run`` on A0 with the A0 configuration and on B0 with the B0 configuration, each on its final database with extracted parasitics.
The data-net transition is that of the own B0 preview in ``make checks``, which reads every data net at each corner and mode.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - A0
     - B0
   * - setup slack, func at SS
     - 0 ps or better
     - +134.6 ps
     - +139.5 ps
   * - setup slack, shift at SS
     - 0 ps or better
     - +474.7 ps
     - +474.3 ps
   * - hold uncertainty
     - 5 ps in A0, 10 ps in B0
     - 5 ps
     - 10 ps
   * - hold slack at FF, func and shift
     - 0 ps or better
     - +3.0 ps
     - +3.1 ps
   * - hold slack at TT, func and shift
     - 0 ps or better
     - +10.9 ps
     - +10.6 ps
   * - hold slack at SS, func and shift
     - 0 ps or better
     - +20.5 ps
     - +15.1 ps
   * - data-net transition at SS
     - 250 ps in A0, 160 ps in B0
     - 193.0 ps (22 nets over 160 ps)
     - 157.6 ps (none over 160 ps)
   * - data-net transition at TT
     - as above
     - 191.9 ps (13 over 160 ps)
     - 146.3 ps
   * - data-net transition at FF
     - as above
     - 197.8 ps (16 over 160 ps)
     - 149.0 ps
   * - clock-net transition, every corner and mode
     - at most 100 ps
     - 79.4 ps at SS
     - 80.1 ps at SS
   * - register clock slew at TT
     - at most 60 ps
     - 54.2 ps
     - 55.0 ps
   * - port register skew at SS
     - at most 62.5 ps
     - 18.9 ps
     - 18.6 ps
   * - standard cell area
     -
     - 2,936.5 um\ :sup:`2`
     - 2,987.2 um\ :sup:`2`
   * - utilization
     - at most 70%
     - 62.29%
     - 62.79%

The first round alone (signoff-3) had left two pins of ``net5668``'s split buffers at 176.0 ps and hold at +2.7 ps at FF.

The merge loop and the SRAM paths kept their setup slack through both rounds (``reports/groups.rpt`` of each round, signoff-4):

.. code-block:: text

   eco start: merge loop 221.0 ps, SRAM read 269.8 ps, SRAM address and write 298.5 ps
   eco end:   merge loop 220.3 ps, SRAM read 271.9 ps, SRAM address and write 297.5 ps   (round 1)
   eco end:   merge loop 220.3 ps, SRAM read 272.9 ps, SRAM address and write 297.8 ps   (round 2)

The transition buffers cost the merge loop 0.7 ps and the SRAM read paths nothing.
The figures of round 1 below are from its ``reports/fixes.rpt``, and round 2's fixes are listed in run eco-4.
In ``reports/fixes.rpt`` the largest cost of one fix was 98.8 ps, on ``net6985`` (split into four groups), whose worst path kept 467.3 ps of setup slack.
The least slack left through a fixed net was 31.3 ps, on the ``scan_en`` net to the clock gates, which the ECO session times at the functional period and sign-off does not, and which the fix made 25 ps faster.
The hold buffers cost at most 42.8 ps of setup, at ``u_row_table.m_set[0]``, which kept 726.9 ps.

Budget and equivalence
----------------------

In signoff-4 the frozen check found 198 cells added over both rounds (limit 592), none removed, resized or moved, and the clock tree, ports, pins, pin order, outline and logic unchanged; ``make check-eco`` found the same 198 cells (1.00% of A0's instances against the 3% limit), no cell moved and every SRAM and clock-tree cell unchanged.
Round 1 alone (signoff-3) had added 190.
On A0 of the register-port and reset mend, the rounds of signoff-9 added 221 cells (1.13% of A0's 19,593 instances without fillers and taps), none resized or moved, and ``make check-eco`` passed.
On A0 of the second register-port mend, the three rounds of signoff-12 added 347 cells (1.79% of A0's 19,374 instances without fillers and taps), none resized or moved, and ``make check-eco`` passed.
``equiv`` proved B0's final netlist equivalent to A0's final netlist (6 of 6 items), and ``rtl`` proved it against the RTL with ``scan_en`` at 0.
``make check-eco`` was seen to fail on a copy of a B0 database with one SRAM moved by 1 um and one cell by 3 um, with both faults named.
