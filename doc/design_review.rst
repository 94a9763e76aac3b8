Design review
=============

The plan was reviewed against the block implementation specification by working concrete cases through it.
Every finding below held for the plan, and the plan was changed as its row says.
The last column names the testbench run (``+test=NAME``) or the flow run that shows the case.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - A set holds keys A to D and three records of a new key E arrive back to back. The first overflows, the second takes the first's merge register through the same-key shortcut and writes {E, 2} over A, so A's fails are lost and the overflow count is 1. A drain slot with a stale key, or a seed change between two records of one key, gives the same take.
     - Every record carries a stored bit. The shortcut needs the record just ahead to be stored in the same set with the same key, and only slots that wrote are forwarded.
     - ``overflow``: a full set, then a run of one new key, in each table; the overflow counters are read and a drain shows the untouched entries
   * - R2
     - serious
     - With clock gates enabled by stage valid alone, the classify register keeps its way enable after an empty slot and rewrites its set every cycle, so a later record of that set reads during a write. In reset the gated registers keep their power-up values.
     - Valid bits and SRAM enables are on ungated flip-flops that clear when their stage is empty, and each gate is also enabled by the reset.
     - ``forward``: write, one empty slot, a record of the same set four slots later; the four-state reset check of ``make checks`` (signoff-1, signoff-2); the gating testbench, which compares every gated clock's pulses with the model in all twelve runs on the RTL from the first reset edge (bench-1)
   * - R3
     - serious
     - A table clear inside the synchronous reset never advances, since the reset holds its counter, and the first record after reset reads power-up contents.
     - The clear starts when the synchronized reset falls, runs 128 cycles behind a busy flag that blocks the stream, the events and register accesses, and the interface states when the reset ends at the ports.
     - ``rst_clk`` and ``rst_both``: reset with a record in the first accepted cycle; the gate-level runs of every bench run on the synthesized and the final netlist, from three random starts and from all ones (signoff-2)
   * - R4
     - serious
     - A seed write between two records of key K makes the second take the first's entry into another set, or splits K into two entries so that a threshold is never reached.
     - Seeds are written to a pending copy that becomes active only at the next clear of all tables, and the shortcut also needs the same set.
     - ``seeds``: seed write in mid-traffic, both seed registers read, then a drain showing one entry per key
   * - R5
     - moderate
     - One row failing in all columns gives cluster entries that look like true clusters, and a classifier that sees one table's entry cannot tell them apart.
     - Each table applies only its own tests, and stage F decides the record's class from all three, row before cluster.
     - ``classify``: a row fault, a column fault and a true cluster, each classified
   * - R6
     - moderate
     - A read acknowledge is crossing when a ``clk`` reset starts. If the reset cleared the read data, the master would complete with a word that is neither the value read nor the reset value.
     - The read holding register has no reset and loads only at an access, and the interface states the outcome.
     - ``rst_clk``: ``rst_n`` in each cycle of a read crossing; ``drift``: ``rst_n`` in read and write crossings at ``cfg_clk`` phases across the ``clk`` period
   * - R7
     - moderate
     - The early SRAM clock branch shrinks from about 60 ps at SS to 35 ps at FF, so the SRAM inputs have about -1 ps of hold slack at the 10 ps uncertainty of the revised guard band, and the later ECO would pad about 860 pins.
     - A0 repairs hold at the SRAM input pins at FF against 10 ps of uncertainty, and the write mask is tied high.
     - A0 (signoff-1 and signoff-2): with 10 ps of hold uncertainty at FF no SRAM input is short in func or shift (B0 preview of ``make checks``), and the one endpoint short, -2.0 ps in func, is not at an SRAM. The final stage of signoff-2 reports +2.1 ps as the worst hold slack at an SRAM input. In the B0 ECO of signoff-3, 9 endpoints were under 3 ps of hold slack with 10 ps of uncertainty, 5 of them SRAM write address inputs at +2.1 to +2.9 ps, and they took 6 hold buffers, so round 1 of B0 added 190 cells (184 for transition); with round 2, B0 added 198 cells in signoff-4, 7 of them for hold, against the 860 hold pads that the finding foresaw (:doc:`eco`)
   * - R8
     - minor
     - The third record ahead was to be forwarded, but no register held its entry after its write had landed.
     - A last-write register in each table holds entry, set and way for one more cycle.
     - ``forward``: records of one set one, two, three and four slots apart
   * - R9
     - minor
     - A drain event copied from a raw entry carries no type or table, so it looks like a record event or another table's entry.
     - Drain events carry their type and table number.
     - ``drain``: entries of all three tables drained and identified
   * - R10
     - minor
     - The kit's model of the SRAM has other ports and ORs each write into the old word, so writing an invalid entry clears nothing.
     - The project's own SRAM model has the Liberty's pins, writes plainly and returns a corrupted word for a read during a write to the same address.
     - every run, on RTL and on both netlists, uses that model
   * - R11
     - minor
     - Seven register stages give 7 cycles of latency, not 6, counted from the edge that samples the record to the edge at which the receiver samples its event.
     - The latency is stated as 7 cycles and defined by those edges.
     - every run prints ``FIGURE latency_cycles``
   * - R12
     - serious
     - A drain with clear of every table runs while records arrive. A record of key K allocates in a set that the drain has already cleared, then the seeds switch, and the next record of K hashes elsewhere and allocates a second entry.
     - The seeds switch at the end of the drain only if no record with failing bits entered stage X during it. Otherwise they stay pending, STATUS shows the blocked switch, and software repeats the drain.
     - ``seeds``: a drain with clear under traffic, the seeds stay pending, a repeat on an idle stream switches them
   * - R13
     - serious
     - A ``clk`` reset clears the acknowledge while ``cfg_req`` is still high. ``cfg_ack`` falls early, and after the clear the access runs again, so a drain that nobody asked for erases new entries.
     - The cfg side withdraws its request when the acknowledge arrives, holds ``cfg_ack`` until ``cfg_req`` falls, and sends the next request only after the crossed acknowledge is low.
     - ``rst_clk``: ``rst_n`` after ``cfg_ack`` rose, with ``cfg_req`` high, and ``rst_n`` clearing the acknowledge between the two synchronizer samples of a performed access, with ``cfg_req`` held at the edges after ``cfg_ack`` rises
   * - R14
     - moderate
     - A drain slot directly behind a record that took an entry over its threshold reads the entry before its new class is computed, so the drain event reports the old class.
     - Stage C computes the class of every drained entry with the thresholds then in force, and the drain event carries it. The reference model does the same.
     - ``classify``: in each way of each table, a drain slot with clear right behind and two slots behind a record that takes its entry over the threshold
   * - R15
     - moderate
     - A TLAST beat with no failing bits allocates entries that later merge every march element, so a good memory shows faults and uses ways that real fails need.
     - A record with a zero vector gives its event and passes TLAST but takes no part in any table and is not counted as overflow.
     - ``overflow``: zero-vector beats with and without TLAST among records, and one of the overflowing key in a full set, with the overflow counters read after them
   * - R16
     - moderate
     - A ``cfg_clk`` reset clears the address and data flip-flops while the ``clk`` side, whose synchronized request is still high, may perform the access with a mix of old and cleared bits.
     - The address, write enable and write data hold registers have no reset and load only when a request is accepted. Only the request is reset, and the minimum ``cfg_rst_n`` length is far above its crossing time.
     - ``rst_cfg``: ``cfg_rst_n`` in each cycle of a write crossing; ``drift``: the same at phases across the ``clk`` period

*Bench vectors of whinchat_fbd* (sections *Runs* and *Gated clocks*) also lists seed writes at the switch edge in ``seeds`` and ``drift``, the reset runs repeated at five ``cfg_clk`` phases, the ``drift`` run whose ``cfg_clk`` phase walks through the whole ``clk`` period, and the gating testbench for the clock-gate pulses of R2.

Cases that were worked through and found to hold: the forwarding window of three records, the SRAM read and write timing, the read path (about 830 to 890 ps of 1,250 ps), the merge loop (about 360 ps), the port budgets, the outline (about 155 x 97 um at 54%), the pin counts on each edge, and the hold-buffer area and SLVT share as planned.

1 GHz speed grade
-----------------

The plan of the 1 GHz grade (implementation plan, section *1 GHz speed grade*, with *Budgets at 1.0 ns*) was reviewed in the same way, against the specification and the grade's definition, in three parts: ordinary operation, the limits, resets and the crossing at ten ``clk`` periods a ``cfg_clk`` period, and the budgets at 1.0 ns.
The plan was then changed as each row says.
The last column names the run that covers each case, in the grade's vector set or on its layout.
The runs of G1, G4, G5 and G6 are in the grade's set and pass on the grade's RTL (run bench-3), and each was seen to fail on a copy of the reference model with the fault put in.
The others are runs of the grade's flow.
Stage K kept +75.5 ps at placement (G9, run 1ghz-trial-2), the fail stream +115.1 ps after the tree (G2, run 1ghz-cts-1), the exception report named the new registers in A0's groups on the global-route database (G7), and the floorplan check with A0's die box passed on the placed database (G8).
The B0 preview of G3 failed on the routed database, with three data nets between 160 and 170.5 ps that routing had taken up from 123 ps (run 1ghz-route-1), and passed in all six sessions after the grade's ECO round (run 1ghz-signoff-1).
In the clean build of run signoff-7 the B0 preview, the exception report and the floorplan check passed again on the grade's final database, and on that database the fail stream kept +106.9 ps and stage K +41.7 ps of setup at SS (``make 1ghz-timing-groups``).

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - serious
     - A drain with clear of all three tables runs on an idle stream with a row seed pending, and its last slot enters X at *L*. A record accepted at *L* - 2 is loaded into K at *L* and hashed with the old seed, while a switch decided from records loaded into K up to *L* - 1 makes the new seed active at *L*. The record allocates in a cleared set under the old seed, and the next record of its key hashes to another set and allocates a second entry, so a row threshold of 2 is never reached (class 2 in place of class 4). Found in all three parts.
     - Drain slots are loaded into K, and the seeds switch at the edge at which the last slot is loaded into K, so every record loaded into K later hashes with the new seeds. The switch is blocked by a record with a nonzero vector loaded into K after the DRAIN write and before that edge, from registered terms only. Rules 9 and 11 to 13 of the interface document read with K in place of X for the grade.
     - grade ``seeds``: a drain with clear of every table with a seed pending, and one record accepted at each edge from five before to one after the last slot, each followed by a record of the same key; STATUS, the active seeds, the second record's class and a drain showing one entry per key
   * - G2
     - serious
     - ``s_axis_tvalid`` enables the I0 clock gate. A0's path keeps +184.4 ps at 1.25 ns and -66 ps at 1.0 ns, and eight gates with a branch of one buffer each gain 89 ps, which leaves about 23 ps against the plan's 50 ps, not the 100 ps first claimed. The enable net also spans the west edge to reach eight gates.
     - I0 is clocked from the free clock and cleared by the synchronous reset, so the port reaches only data inputs (380.0 ps at 1.25 ns on A0's layout, +130 ps at 1.0 ns). ``i0_valid`` qualifies I0 as in A0. The cost is about 0.3 mW of clock power.
     - the grade's first trial with a clock tree: every ``s_axis_*`` path at 50 ps or more at SS with propagated clocks; the port budgets of the grade's sign-off
   * - G3
     - serious
     - The plan repaired data nets to 136 ps while citing 36 ps of growth from routing, so a net repaired to 136 ps ends at 172 ps, and the grade has no ECO to mend it. A timing repair after the last slew repair can also leave a new buffer over the limit, as the trial's 188.0 ps net shows.
     - Repair to 123 ps (``REPAIR_SLEW_MARGIN`` = 23), end every repair with ``repair_design``, and repair again after global route.
     - the B0 preview check on the grade's routed database: no data net over 160 ps, no hold endpoint short of 10 ps
   * - G4
     - moderate
     - An I0 gate enabled by ``s_axis_tvalid`` and a registered ready term loaded from the present busy flag stays shut at the first edge at which a beat is accepted after the clear, so the first beat is lost, or accepted with I0 still at its reset value.
     - No I0 gate (G2). ``i0_valid`` is loaded from the beat and the busy flag as in A0.
     - grade ``rst_clk``: ``rst_n`` at minimum length with ``s_axis_tvalid`` held at 1 throughout, the first event's fields and RECORD_EVENTS
   * - G5
     - minor
     - With drain slots entering X while K is empty, a read address taken from K's gated set register points at the last record's set, so a slot meant for set 5 reads and clears set 37.
     - Drain slots are loaded into K (G1), so K's set is the read address of records and slots alike.
     - grade ``drain``: a drain with clear right after traffic to one set, with every set then read empty
   * - G6
     - minor
     - The hit on the way forwarded from M now rests on M's stored bit and the key flag. If the stored bit were gated with M's data, a zero-vector record between two records of different keys in one set would leave it set, and the third record would merge into the first one's entry.
     - M's stored bit, way enables and drain-clear bit stay on free flip-flops that clear for an empty slot and a zero-vector record, as in A0.
     - grade ``forward``: a record of key K2 stored in set *s*, a zero-vector beat of key K1 in *s*, then a record of K1
   * - G7
     - minor
     - The counter flags and the sequencer's last-slot flag are new registers reached from the register port's hold registers, which no endpoint group of the exception report names, so the report fails on the grade.
     - The grade's exception report names them in the counter and sequencer groups.
     - ``make exceptions-report`` on the grade's database
   * - G8
     - minor
     - A core sized from the synthesized area would grow with stage K and move the grade off A0's slot.
     - The floorplan stage takes A0's core as fixed numbers, and the grade's starting utilization is about 55%.
     - the floorplan check on the grade's placed database, with A0's die box
   * - G9
     - minor
     - Stage K completes a sum of twelve group counts, which the plan had not budgeted, and six 5-bit sums already took 912 ps in A0's stage X.
     - The sum is written as four levels of pairwise additions and budgeted at about 600 ps of the 870 ps.
     - the grade's first placement trial: every stage K endpoint at 50 ps or more

Cases worked through and found to hold: the three forwarding sources and their order with stage K, back-to-back hits and the hit on the forwarded way from the flags, allocation and overflow behind a key of its own, the threshold rule at *A* - 4, drain slots against records, the two-half counters at a wrap, at saturation and against a write, register accesses at ten ``clk`` periods a ``cfg_clk`` period, both resets with the reset copies, the port, read-path, loop and counter budgets, IR drop at 3.125 mW (about 1.3%), hold-buffer area (3 to 4%), the SLVT plan and SRAM input hold at FF.

Three-way derivative
--------------------

The plan of the three-way derivative (implementation plan, section *Three-way derivative*) was reviewed against the specification, the plan and the built A0's documents, looking for faults between the parts.
The function at three ways was worked through and found sound: overflow at a set's fourth distinct key, a drain of at most 3 x 128 x 3 entries, way numbers 0 to 2 in the 2-bit way field.
The plan was then changed as each row says.
The derivative's floorplan check passed on its placed database (w3-trial-1) and on its final database, with the outline check of the frozen die box (W1, W3).
On the synthesis of the present RTL it fails on the start utilization alone, 54.69% (synth-3, signoff-9), and the outline check passes.
The B0 preview failed on the routed database with one data net at 205.9 ps and passed in all six sessions after the ECO round, whose database gave ``SIGNOFF PASS`` (W2, runs w3-route-1 and w3-signoff-1), again after the RTL mend and the clock-tree change (signoff-9), and after the second RTL mend and the SRAM trunks (signoff-11).
The ``regs`` and ``drift`` runs read 0x46424403 from the ID register on the RTL and on both netlists (W4), and the views check read the derivative's views back within 0.7 ps of its sign-off slacks (W5).
W6 can no longer be covered by GDS equality, because A0's RTL changed at commit 1945a1d.
A0's floorplan and power-grid scripts are unchanged since signoff-7, and A0 was built by them in signoff-8.
The clock-tree script later gained the derivative's level of branch buffers, set only by the derivative's build, and run again on signoff-8's placed databases it wrote A0's and the grade's clock-tree databases byte for byte as before (w3-cts-3). With the derivative's SRAM trunks added, it wrote A0's clock-tree database of signoff-10 byte for byte again (signoff-11).
W7 is covered: ``make signoff`` of the four designs, B0's three ECO rounds included, ran from a clean clone in 3 hours 12 minutes in signoff-13, with the routing sessions at 7 threads, two side by side.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - W1
     - serious
     - The first plan put the nine SRAMs in one row at the north edge in about 75 um of the 115 um width. With pin channels the row needs about 126 um at the narrowest channel and about 145 um at A0's 16.15 um channel, against a core about 116.5 um wide before any strip, and a staggered row fails the same way.
     - A0's table columns (32.87 um each, 98.6 um for three), ways 0 and 1 facing each other at the north edge and way 2 at the south edge under one of them, the free quarter beside the strip that needs the area. The widths are shown to add up in the plan.
     - the derivative's floorplan check (SRAM count, orientation, flush edges, channels, halos, pin sides, 54% at the start) and placement trial w3-trial-1 with its congestion map and picture
   * - W2
     - serious
     - The derivative was planned through A0's stages with no closing step, but no routed database of this flow has met 160 ps without one (A0 197.8 ps, and the grade, repaired to 123 ps, still had three nets of 160 to 170.5 ps and -1.7 ps of setup before its ECO round).
     - The grade's closing sequence: repair to 123 ps with ``repair_design`` last, a second repair round after global routing, the B0 preview on the routed database, and one round of the ECO script on the routed database, whose result is signed off.
     - the B0 preview on the routed database, and the sign-off of the ECO round's database
   * - W3
     - serious
     - The limits had no die-area goal, so a trial that widened the core to fit the one-row arrangement (about 145.5 x 71.28 um, 43% at the start, aspect 2.0) would pass sign-off.
     - The outline follows A0's rule from the derivative's first synthesis and is frozen in the floorplan script. The floorplan check holds 54% at the start and the 1.6:1 core from the first placement, and an outline check holds the frozen die box. The die-area goal joins the locked limits after the first full pass, before the derivative is released.
     - the derivative's floorplan and outline checks, and ``signoff run`` with the die-area goal at the release
   * - W4
     - minor
     - The ID register reads A0's value, so software cannot tell a 384-entry table from a 512-entry one.
     - The derivative's ID register reads 0x46424403, given in the interface document.
     - the derivative's ``regs`` and ``drift`` runs, which read the ID
   * - W5
     - minor
     - The hand-off views carry the cell name ``whinchat_fbd`` with another footprint than A0's (119.61 x 75.6 um against 132.62 x 84.24 um).
     - The views are delivered as a library of their own, and the integration notes say so.
     - the views check of the derivative
   * - W6
     - minor
     - A0's floorplan stage uses fixed core numbers and places ways 0 and 1 north and 2 and 3 south, and its SRAM clock branch assumes that placement, so editing them would change A0's GDS.
     - The derivative has a floorplan script of its own (``flow/scripts/floorplan_w3.tcl``). The clock-tree stage finds the SRAMs and their tables by query and places each branch buffer from the SRAM's own position, so it serves both without a change. A0's scripts stay as they are.
     - A0's floorplan and power-grid scripts unchanged since signoff-7 and used by A0 in signoff-8, and A0's clock-tree database equal to signoff-8's with the present clock-tree script (w3-cts-3); GDS equality no longer applies after the RTL change of commit 1945a1d
   * - W7
     - minor
     - The derivative's routing and ECO round add about an hour of 12-thread sessions to ``make signoff`` (3 h 47 min for three designs).
     - Thread counts planned so that ``make signoff`` of four designs ends within about 5 hours.
     - signoff-13 (3 hours 12 minutes for the four designs)
   * - W8
     - minor
     - ``cells = 30000`` lets synthesis hold up to 1.5 times that, about three times the planned count.
     - Kept, since it is the convention of A0's and the grade's limits (a ceiling of twice the estimate). The plan gives the synthesized count against the planned 15,000.
     - the synthesis of the derivative (14,316 standard cells, run w3-trial-1)
