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
     - ``rst_clk``: ``rst_n`` after ``cfg_ack`` rose, with ``cfg_req`` high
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
