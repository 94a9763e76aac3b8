Runs
====

Runs of the flow, newest last.
Slacks are at SS with 5% OCV and 40 ps setup uncertainty, and hold at FF, with ideal clocks up to placement and the built tree after it.
Overflow is that of a global route after detailed placement.
The DRC column counts the router's own violations at the end of detailed routing.
Area is standard cells, taps and SRAMs as ``report_design_area`` gives it.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um\ :sup:`2`)
     - record
   * - synth-1
     - synthesis
     -
     -
     -
     -
     -
     - 1,878 of cells
     -
   * - synth-2
     - synthesis, ``WAYS`` 4 and 3
     -
     -
     -
     -
     -
     - 1,867 and 1,697 of cells
     - synth-2.rst
   * - place-1
     - detailed placement
     - -6.5
     - -9.9
     - +1.8
     - 0
     -
     - 5,961 (61%)
     - place-1.rst
   * - place-2
     - detailed placement
     - -4.9
     - -8.9
     - +1.4
     - 0
     -
     - 5,966 (60%)
     -
   * - place-3
     - detailed placement
     - -7.4
     - -18.9
     - +0.8
     - 0
     -
     - 5,965 (60%)
     - place-3.rst
   * - place-4
     - detailed placement
     - -3.2
     - -5.4
     - -0.8
     - 0
     -
     - 5,987 (60%)
     - place-4.rst
   * - place-5
     - detailed placement
     - +148.0
     - 0.0
     -
     - 0
     -
     -
     - place-5.rst
   * - route-1
     - detailed route, database lost in the filler step
     - +12.2 at global route
     - 0.0
     - +9.2 at global route
     - 0
     - 0
     - 6,342 (62%) after the clock tree
     - route-1.rst
   * - route-2
     - final stage on extracted parasitics, no GDS
     - +25.6 (+46.2 on ``clk``)
     - 0.0
     - +7.6
     - 0
     - 0
     - 6,370 (62%)
     - route-2.rst
   * - route-3
     - GDS and a whole sign-off run
     - +139.7 (sign-off, func)
     - 0.0
     - +7.3 (sign-off, func)
     - 0
     - 0
     - 62.1% utilization
     - route-3.rst
   * - signoff-1
     - ``make signoff`` from a clean checkout: GDS, sign-off OPEN on the run record alone
     - +134.6 (sign-off, func)
     - 0.0
     - +3.0 (sign-off, func and shift)
     - 0
     - 0
     - 62.29% utilization, 2,936.5 of standard cells
     - signoff-1.rst
   * - route-4
     - route of signoff-1's commit at 7 threads in the cache; same figures as signoff-1
     - +134.6
     - 0.0
     - +3.0
     - 0
     - 0
     - as signoff-1
     - signoff-1.rst
   * - signoff-2
     - ``make signoff`` from a clean checkout: GDS, SIGNOFF PASS, own checks and floorplan check passed, views
     - +134.6 (sign-off, func)
     - 0.0
     - +3.0 (sign-off, func and shift)
     - 0
     - 0
     - 62.29% utilization, 2,936.5 of standard cells
     - signoff-2.rst
   * - eco-1
     - first B0 ECO on signoff-2's database, routed: 54 cells added, 2 data nets still over 160 ps
     - +134.6 in A0; B0 not signed off
     -
     - +3.0 in the session, 10 ps uncertainty
     - 0
     - 0
     - 54 cells added
     - eco-1.rst
   * - eco-2, eco-3
     - trials of the second ECO version on signoff-2's database, stopped in detailed routing
     -
     -
     -
     -
     - 3,858 and 7,351 in the first pass
     - 190 cells added
     - eco-2.rst
   * - signoff-3, A0
     - ``make signoff`` from a clean clone with the lock compared: GDS, SIGNOFF PASS, own checks and floorplan check passed, release run passed
     - +134.6 (sign-off, func)
     - 0.0
     - +3.0 (sign-off, func and shift)
     - 0
     - 0
     - 62.29% utilization, 2,936.5 of standard cells
     - signoff-3.rst
   * - signoff-3, B0
     - the same run, one ECO round: SIGNOFF FAIL on the transition of two pins (176.0 ps), every other check passed
     - +139.5 (sign-off, func)
     - 0.0
     - +2.7 (sign-off, func and shift, 10 ps uncertainty)
     - 0
     - 0
     - 62.77% utilization, 2,985.2 of standard cells, 190 cells added
     - signoff-3.rst
   * - eco-4
     - second ECO round on signoff-3's B0 database: no data net over 160 ps; sign-off passed but for the stale pending row, which was removed
     - +139.5 (sign-off, func)
     - 0.0
     - +3.1 (sign-off, func and shift, 10 ps uncertainty)
     - 0
     - 0
     - 62.79% utilization, 2,987.2 of standard cells, 198 cells added
     - eco-4.rst
   * - signoff-4, A0
     - ``make signoff`` from a clean clone of b3f6a09 with the lock compared: GDS, SIGNOFF PASS, own checks, floorplan check and views passed, release run passed
     - +134.6 (sign-off, func)
     - 0.0
     - +3.0 (sign-off, func and shift)
     - 0
     - 0
     - 62.29% utilization, 2,936.5 of standard cells
     - signoff-4.rst
   * - signoff-4, B0
     - the same run, both ECO rounds: SIGNOFF PASS, own checks, floorplan, ECO and view checks passed, release run passed
     - +139.5 (sign-off, func)
     - 0.0
     - +3.1 (sign-off, func and shift, 10 ps uncertainty)
     - 0
     - 0
     - 62.79% utilization, 2,987.2 of standard cells, 198 cells added
     - signoff-4.rst
   * - bench-1
     - testbench, coverage and mutants on the RTL: the gated-clock probe in the main bench fails the design check, so it stays in the gating testbench, now over all twelve runs; the drift run added
     -
     -
     -
     -
     -
     -
     - bench-1.rst
   * - signoff-5, A0
     - ``make signoff`` of release 1.1 from a clean clone of c170e13 with the lock compared: GDS equal to signoff-4's, SIGNOFF PASS, own checks, floorplan check and views passed, release run passed
     - +134.6 (sign-off, func)
     - 0.0
     - +3.0 (sign-off, func and shift)
     - 0
     - 0
     - 62.29% utilization, 2,936.5 of standard cells
     - signoff-5.rst
   * - signoff-5, B0
     - the same run, both ECO rounds: GDS equal to signoff-4's, SIGNOFF PASS, own checks, floorplan, ECO and view checks passed, release run passed
     - +139.5 (sign-off, func)
     - 0.0
     - +3.1 (sign-off, func and shift, 10 ps uncertainty)
     - 0
     - 0
     - 62.79% utilization, 2,987.2 of standard cells, 198 cells added
     - signoff-5.rst
   * - bench-2
     - testbench and reference model at any ``clk`` period: the period, the latency and the gate list come from the vectors, and a 1,000 ps set is added; all twelve runs pass on both sets, A0's vector files unchanged, mutants 30 of 30 and 20 of 20
     -
     -
     -
     -
     -
     -
     - bench-2.rst
   * - 1ghz-trial-1
     - 1 GHz grade: synthesis to detailed placement of the present RTL at 1,000 ps on A0's floorplan with the grade's constraints; ideal clocks, hold not yet repaired; stage X, the reset tree and the counters within 6 ps of the period, the merge loop and the SRAM read about 50 ps
     - +1.4 (ideal clocks)
     - 0.0
     - -4.3 (FF, ideal clocks, 10 ps uncertainty, not repaired)
     - 0
     -
     - 60.47% utilization, 18,195 cells, 1.5% SLVT
     - 1ghz-trial-1.rst
   * - bench-3
     - 1 GHz grade: its own RTL (stage K, latency 8) against the grade's vector set from the model's grade option; twelve runs pass, coverage 100%, mutants pass with survivor 100 (an SRAM read enable, not visible at the ports), G1, G4, G5 and G6 cases in the set
     -
     -
     -
     -
     -
     -
     - bench-3.rst
   * - 1ghz-trial-2
     - 1 GHz grade: its own RTL placed at 1,000 ps, three runs; the merge reworked so that the hit is the last select (loop +172.7 ps), and placement repaired with a 50 ps margin; every group at about 50 ps or more with ideal clocks
     - +50.6 (ideal clocks)
     - 0.0
     - -3.0 (FF, ideal clocks, not repaired)
     -
     -
     - 61.70% utilization, 18,929 cells, 1.3% SLVT
     - 1ghz-trial-2.rst
   * - 1ghz-cts-1
     - 1 GHz grade: clock tree on 1ghz-trial-2 run C; SRAM clock 64 to 70 ps ahead of the registers at SS, port registers within 5.8 ps of the mean, fail stream +115.1 ps; the flow's own report caught a flow-only scan_en path into the cfg_clk registers, whose setup check the grade's constraints now drop in the flow
     - -109.1 (flow-only scan_en path); -1.4 otherwise
     - -8,805.6
     - +4.7 (FF, 10 ps uncertainty)
     -
     -
     - 64% utilization
     - 1ghz-cts-1.rst
   * - 1ghz-route-1
     - 1 GHz grade: global route without overflow, detailed route, final and a first sign-off: 26 of 29 checks pass, one setup endpoint at -1.7 ps, three data nets between 160 and 170.5 ps, and no record row yet; the ECO stage mends the rest
     - -1.7 (sign-off, func)
     - -1.7
     - +6.7 (FF, 10 ps uncertainty)
     - 0
     - 0
     - 63.81% utilization, 3,092.5 of standard cells, 1.7% SLVT
     - 1ghz-route-1.rst
   * - 1ghz-signoff-1
     - 1 GHz grade: one round of the ECO script with a setup step (16 cells resized to another threshold voltage, 14 buffers on 11 nets over 140 ps), then SIGNOFF PASS with the lock compared, own checks, floorplan check with A0's die box, IR drop and exception report passed; figures recorded
     - +3.4 (sign-off, func)
     - 0.0
     - +6.5 (FF, 10 ps uncertainty)
     - 0
     - 0
     - 63.85% utilization, 3,096.1 of standard cells, 1.8% SLVT, 14 cells added
     - 1ghz-signoff-1.rst
   * - signoff-6, A0
     - ``make signoff`` of release 1.2 from a clean clone of e6371d4 with the lock compared: GDS and final netlists equal to signoff-5's, SIGNOFF PASS, own checks, floorplan check and views passed, release run passed
     - +134.6 (sign-off, func)
     - 0.0
     - +3.0 (sign-off, func and shift)
     - 0
     - 0
     - 62.29% utilization, 2,936.5 of standard cells
     - signoff-6.rst
   * - signoff-6, B0
     - the same run, both ECO rounds: GDS and final netlists equal to signoff-5's, SIGNOFF PASS, own checks, floorplan, ECO and view checks passed, release run passed
     - +139.5 (sign-off, func)
     - 0.0
     - +3.1 (sign-off, func and shift, 10 ps uncertainty)
     - 0
     - 0
     - 62.79% utilization, 2,987.2 of standard cells, 198 cells added
     - signoff-6.rst
   * - signoff-7, A0
     - ``make signoff`` of release 1.3 from a clean clone of de6a524 with the lock compared, the grade's chain beside: GDS and final netlists equal to signoff-6's, SIGNOFF PASS, own checks, floorplan check and views passed, release run passed
     - +134.6 (sign-off, func)
     - 0.0
     - +3.0 (sign-off, func and shift)
     - 0
     - 0
     - 62.29% utilization, 2,936.5 of standard cells
     - signoff-7.rst
   * - signoff-7, B0
     - the same run, both ECO rounds: GDS and final netlists equal to signoff-6's, SIGNOFF PASS, own checks, floorplan, ECO and view checks passed, release run passed
     - +139.5 (sign-off, func)
     - 0.0
     - +3.1 (sign-off, func and shift, 10 ps uncertainty)
     - 0
     - 0
     - 62.79% utilization, 2,987.2 of standard cells, 198 cells added
     - signoff-7.rst
   * - signoff-7, 1 GHz grade
     - the same run, the grade from synthesis to its ECO round: GDS, final netlists, views and every recorded figure equal to 1ghz-signoff-1's, SIGNOFF PASS with the record passed, own checks, floorplan and outline check, IR drop, exception report and views passed, release run passed; worst path per group of the plan
     - +3.4 (sign-off, func)
     - 0.0
     - +6.5 (FF, 10 ps uncertainty)
     - 0
     - 0
     - 63.85% utilization, 3,096.1 of standard cells, 1.8% SLVT, 14 cells added
     - signoff-7.rst
   * - w3-trial-1
     - three-way derivative: synthesis (14,316 cells), outline derived and frozen (115.29 x 71.28 um core, 54.00% at the start), floorplan and detailed placement with 62.5 ps of setup margin; floorplan and outline checks and the early sign-off passed; every timing group at +192.5 ps or more
     - +192.5 (sign-off constraints)
     - 0.0
     - -8.3 (not repaired before the tree)
     - 0 (12 extra iterations)
     -
     - 61.45% utilization, 15,713 cells, 1.8% SLVT
     - w3-trial-1.rst
   * - w3-cts-1
     - three-way derivative: clock tree; SRAM clock 66 to 70 ps ahead of the registers at SS, port registers within 16.4 ps of the mean, 895 hold buffers at 10 ps uncertainty
     - +95.6 (sign-off constraints); +17.8 (flow-only scan_en path)
     - 0.0
     - +4.6 (FF, 10 ps uncertainty)
     -
     -
     - 63% utilization
     - w3-cts-1.rst
   * - w3-route-1
     - three-way derivative: the first global route spent its repair on a flow-only ``scan_en`` path (-55 ps), whose setup check the flow's constraints now drop; rebuilt from synthesis, global route without overflow, detailed route without violation, final and GDS; B0 preview: one data net at 205.9 ps, no hold endpoint short
     - +15.7 (reset synchronizer into the O gate)
     - 0.0
     - +4.7 (FF, 10 ps uncertainty)
     - 0 (15 extra iterations)
     - 0
     - 64% utilization
     - w3-route-1.rst
   * - w3-signoff-1
     - three-way derivative: one ECO round (12 buffers on 8 nets over 140 ps), SIGNOFF PASS 28 with the figures recorded; 7 of 8 own checks (clock-net transition 149.0 ps at SS on 13 leaf-buffer inputs, listed in pending), floorplan, outline, IR, exception report and views check passed; repeated by ``make w3-signoff`` in a clean clone
     - +16.2 (sign-off, func)
     - 0.0
     - +4.5 (FF, 10 ps uncertainty)
     - 0
     - 0
     - 64.32% utilization, 2,693.3 of standard cells, 2.0% SLVT, 12 cells added
     - w3-signoff-1.rst
   * - w3-cts-2
     - three-way derivative: a split of the clock branch buffers whose leaves spread over 40 um, to mend the clock-net transition of w3-signoff-1; 46 splits made the register tree 40 ps later and the SRAM pad loop did not converge, so it was withdrawn; a scratch trial at 70 um moved a gated-clock root away from its gate
     -
     -
     -
     -
     -
     -
     - w3-cts-2.rst
   * - signoff-8 A0
     - ``make signoff`` of every design after the register-port and reset mend (commit 3e63fca): A0 routed at 7 threads in 15 iterations; sign-off passed but for the record, then ``SIGNOFF PASS`` 28 with ``--record``; 8 of 8 own checks and the floorplan check
     - +76.9 (sign-off, func)
     - 0.0
     - +6.1 (FF, 5 ps uncertainty)
     - 0
     - 0
     - 62.25% utilization, 2,931.9 of standard cells, 2.3% SLVT
     - signoff-8.rst
   * - signoff-8 B0
     - ECO on the new A0: with A0's wires kept, round 1 (199 buffers on 116 nets, 1 hold buffer) stopped in the router's third iteration with DRT-1231 on the scan input of ``m_axis_tdata[60]``, again at 12 threads, with 6 access points a pin and with the router called twice, and repeated two-iteration calls left 933 and then 1,863 violations; with every data net routed again both rounds routed clean (208 cells added, none resized or moved); sign-off fails electrical on the 31 loads of ``_04921_`` (172.1 ps at FF), which the load split left unbuffered
     - +88.3 (sign-off, func)
     - 0.0
     - +2.6 (FF, 10 ps uncertainty)
     - 0
     - 0
     - 62.77% utilization, 2,985.5 of standard cells, 2.3% SLVT, 208 cells added
     - signoff-8.rst
   * - signoff-8 grade
     - the 1 GHz grade laid out again: routed in 7 iterations, one ECO round (22 buffers on 12 nets, 3 hold buffers); ``SIGNOFF PASS`` 28 with ``--record``; 8 of 8 own checks, floorplan check, IR 1.66% in the flow, exception report after be41395, views check
     - +10.7 (sign-off, func)
     - 0.0
     - +3.5 (FF, 10 ps uncertainty)
     - 0
     - 0
     - 63.75% utilization, 3,086.2 of standard cells, 1.9% SLVT
     - signoff-8.rst
   * - signoff-8 w3
     - the derivative laid out again: routed in 7 iterations, one ECO round (1 buffer on 2 nets, 2 cells resized); sign-off fails electrical (7 clock-tree pins over 160 ps, worst 172.4 ps) and clocks (152.2 ps at TT on a register clock pin); own clock-net transition 172.4 ps on 19 pins; floorplan check fails at 54.69% start utilization (14,925 cells synthesized)
     - +7.6 (sign-off, func)
     - 0.0
     - +5.3 (FF, 10 ps uncertainty)
     - 0
     - 0
     - 65.75% utilization, 2,810.7 of standard cells, 2.0% SLVT
     - signoff-8.rst
   * - synth-3
     - the derivative's synthesis at commits 9e1fd01 and 1945a1d, and ABC on the same netlists with the cells in other orders: the 609 extra cells come from the order of the cells, not from the mend (six orders gave 14,620 to 15,062 cells)
     -
     -
     -
     -
     -
     - 4,295.2 and 4,352.3 in Yosys, SRAMs included
     - synth-3.rst
   * - w3-cts-3
     - three-way derivative: a level of buffers on clock nets whose loads spread over 40 and 60 um, and the SRAM pad loop chained, on signoff-8's placed database; at 60 um 44 buffers on 19 nets, worst register-tree clock pin 58.0 ps against 114.4 ps (placement estimate), two pads; A0's and the grade's clock-tree databases equal to signoff-8's with the new script
     - +46.3 (after the tree)
     - 0.0
     - +8.4 (FF, 10 ps uncertainty)
     -
     -
     -
     - w3-cts-3.rst
   * - signoff-9 B0
     - B0's two ECO rounds again on signoff-8's A0, with loads that fit in one group halved once (``_04921_`` 191.6 to 48.7 ps) and every data net routed again: 206 and 15 cells added, none resized or moved; ``SIGNOFF PASS`` 29 with ``--record``; 8 of 8 own checks, floorplan check, ECO check and views check
     - +91.6 (sign-off, func)
     - 0.0
     - +2.6 (FF, 10 ps uncertainty)
     - 0
     - 0
     - 62.81% utilization, 2,989.1 of standard cells, 2.3% SLVT, 221 cells added
     - signoff-9.rst
   * - signoff-9 grade
     - the grade's ECO round again: with A0's wires kept it stopped with DRT-1231 on ``u_col_table.m_tag[10]``/SE, then with every data net routed again 24 buffers on 12 nets and 3 hold buffers; ``SIGNOFF PASS`` 28 with ``--record``; 8 of 8 own checks, floorplan check, IR, exception report, views check
     - +17.0 (sign-off, func)
     - 0.0
     - +4.1 (FF, 10 ps uncertainty)
     - 0
     - 0
     - 63.76% utilization, 3,086.7 of standard cells, 1.9% SLVT, 27 cells added
     - signoff-9.rst
   * - signoff-9 w3
     - the derivative from its clock tree on, with 44 branch buffers on 19 nets and two SRAM pads (w3-cts-3); routed in 5 iterations, one ECO round (3 buffers on 2 nets) with every data net routed again; ``SIGNOFF PASS`` 28 with ``--record``; 8 of 8 own checks (worst clock pin 93.4 ps); floorplan check fails at 54.69% start utilization
     - +22.2 (sign-off, func)
     - 0.0
     - +2.9 (FF, 10 ps uncertainty)
     - 0
     - 0
     - 65.64% utilization, 2,801.1 of standard cells, 1.9% SLVT, 3 cells added
     - signoff-9.rst
   * - signoff-10 A0
     - clean ``make signoff`` of e097c07: A0 routed to 0 violations in 36 minutes; ``SIGNOFF PASS`` with ``--record`` (the synthesized count had moved by over 2%); 8 of 8 own checks, floorplan check
     - +59.9 (sign-off, func)
     - 0.0
     - +1.0 (FF, 5 ps uncertainty)
     - 0
     - 0
     - 62.08% utilization, 2,914.4 of standard cells, 2.3% SLVT
     - signoff-10.rst
   * - signoff-10 B0
     - two ECO rounds, 249 and 18 cells; one net (``_12370_``) raised from 137.9 to 165.9 ps by round 2's routing; ``SIGNOFF FAIL`` on electrical and record; B0 preview fails, ECO check passes
     - +117.0 (sign-off, func)
     - 0.0
     - +3.1 (FF, 10 ps uncertainty)
     - 0
     - 0
     - 62.72% utilization, 2,979.9 of standard cells, 267 cells added
     - signoff-10.rst
   * - signoff-10 grade
     - the grade from synthesis; ECO round of 29 cells; ``SIGNOFF PASS`` 29 with the record compared; own checks, floorplan, IR, exceptions and views checks pass
     - +27.0 (sign-off, func)
     - 0.0
     - +8.0 (FF, 10 ps uncertainty)
     - 0
     - 0
     - 64.00% utilization, 3,111.5 of standard cells, 1.7% SLVT
     - signoff-10.rst
   * - signoff-10 w3
     - the derivative from synthesis; one clock net of 20 leaf buffers over 27 x 18 um at 146.9 ps (own clock-net check fails); ``SIGNOFF FAIL`` on record only; floorplan check fails at 54.56%
     - +28.6 (sign-off, func)
     - 0.0
     - +3.8 (FF, 10 ps uncertainty)
     - 0
     - 0
     - 65.68% utilization, 2,804.4 of standard cells, 22 cells added
     - signoff-10.rst
   * - signoff-11 w3, 40 um
     - the derivative from its clock tree with the branch level at 40 um (73 buffers on 28 nets); the SRAM branch's root net at 121.4 ps (own clock-net check fails); ``SIGNOFF FAIL`` on record only
     - +33.1 (sign-off, func)
     - 0.0
     - +4.2 (FF, 10 ps uncertainty)
     -
     - 0
     - 65.58% utilization, 2,796.2 of standard cells
     - signoff-11.rst
   * - signoff-11 w3
     - again from its clock tree with a trunk buffer for each table on the SRAM branch; ECO round of 23 cells; ``SIGNOFF PASS`` with ``--record``; 8 of 8 own checks; floorplan check fails at 54.56% only
     - +40.1 (sign-off, func)
     - 0.0
     - +4.9 (FF, 10 ps uncertainty)
     - 0
     - 0
     - 65.45% utilization, 2,786.0 of standard cells, 2.3% SLVT
     - signoff-11.rst
   * - signoff-11 B0
     - round 2 at 130 ps, every data net routed again: 96 buffers on 55 nets (345 cells in all, 1.78%); ``_09763_`` raised from 103.8 to 167.3 ps by that routing; ``SIGNOFF FAIL`` on electrical and record; B0 preview fails, ECO check passes
     - +132.4 (sign-off, func)
     - 0.0
     - +2.9 (FF, 10 ps uncertainty)
     - 0
     - 0
     - 62.92% utilization, 3,000.3 of standard cells, 345 cells added
     - signoff-11.rst
   * - signoff-11 B0, kept wires
     - round 2 at 130 ps with round 1's wires kept: DRT-1231 on a scan enable pin, then, with that net's wires off, 271 violations from the third to the 64th iteration; not signed off
     - +54.8 (ECO session)
     -
     - +3.1 (ECO session)
     - 0
     - 271
     -
     - signoff-11.rst
   * - signoff-12 B0
     - round 3 at 150 ps on signoff-11's round 2, wires kept: 1 buffer on ``_09763_`` (167.3 to 31.0 ps) and 1 hold buffer, 13 nets routed again, 197 router violations in the first iteration and 0 after the sixth; ``SIGNOFF PASS`` with ``--record``; 8 of 8 own checks, ECO check and floorplan check pass
     - +132.0 (sign-off, func)
     - 0.0
     - +2.9 (FF, 10 ps uncertainty)
     - 0
     - 0
     - 62.92% utilization, 3,000.7 of standard cells, 347 cells added
     - signoff-12.rst
   * - signoff-13
     - one clean ``make signoff`` of 2362392, 3 hours 12 minutes: ``SIGNOFF PASS`` for A0, B0, the grade and the derivative with the record compared, own checks and views checks pass; status 2 only from the derivative's listed floorplan miss; every final DEF equal to the runs before
     - +59.9, +132.0, +27.0, +40.1 (sign-off, func)
     - 0.0
     - +1.0, +2.9, +8.0, +4.9 (FF)
     - 0
     - 0
     - as signoff-10 to signoff-12
     - signoff-13.rst

place-2 took over the fixes found in place-1 (gain-based buffering, no blockages at legalization, tie cells counted in the outline) and made no decision of its own.
