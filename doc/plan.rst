WHINCHAT-FBD implementation plan
================================

WHINCHAT-FBD is the fail-bitmap compression and diagnosis engine of the server SoC.
It takes one fail record per cycle from the memory BIST fabric, looks the record up in three set-associative fail tables (row, column and cluster), merges it into an entry or allocates one, classifies the entry, and sends one 64-bit event for every record after a fixed latency of 7 cycles.
On command it drains the tables as events of their own.
The block is one flat level, ``whinchat_fbd``, in ASAP7 at 800 MHz (SS, 0.63 V, 100 C), with twelve ``fakeregfile_128x64`` 1R1W SRAMs, and it is signed off as one level.

The ports, events, registers and every externally visible timing rule are given in the interface document (:doc:`interface`).
This document gives the internal organisation and the derivation of the main sizes.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain contents
   * - ``clk``
     - 1.25 ns (800 MHz)
     - fail stream, pipeline, tables, register file, counters
   * - ``cfg_clk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - register port front end (``fbd_cfg_port``)

The two modes are ``func`` and ``shift``.
In ``shift`` both clocks run at 100 MHz and ``scan_en`` is 1.
Every flip-flop is a scan flip-flop and the design has 8 scan chains, none of which mixes the two domains.

Each domain has its own active-low reset (``rst_n`` for ``clk``, ``cfg_rst_n`` for ``cfg_clk``).
The reset input passes through a two-flop synchronizer (``fbd_reset_sync``) and is then applied synchronously.
No flip-flop has an asynchronous reset, because no scan flip-flop of the kit has one.
The one output that must follow a reset at once, ``m_axis_tvalid``, is therefore the output flip-flop gated by the ``rst_n`` pin, since the synchronized reset clears that flip-flop only two ``clk`` edges after the pin is first sampled low.

Pipeline
--------

One record enters per cycle and nothing stalls.
Stages are named by their register.
A record sampled at ``clk`` edge *e* is in register I0 after *e*, I1 after *e* + 1, and so on, and its event is sampled by the receiver at *e* + 7.

.. list-table::
   :header-rows: 1

   * - stage
     - loaded at
     - module
     - work done before the register
   * - I0
     - *e*
     - ``whinchat_fbd``
     - port flops for TDATA, TVALID and TLAST
   * - I1
     - *e* + 1
     - ``fbd_ingress``
     - sums of ones and of run starts in six 24-bit groups, first and last failing bit, 144-to-16 folded position mask
   * - X
     - *e* + 2
     - ``fbd_index``, flags in ``fbd_table``
     - failing-bit count and run count from the group sums, three keys, seeded hash to a 7-bit set, hazard flags with one copy per way; the set drives the SRAM read address and is sampled by the SRAMs at *e* + 2
   * - M
     - *e* + 3
     - ``fbd_table`` (3)
     - SRAM read data of all ways, forwarding, hit compare, merge or allocate, overflow
   * - C
     - *e* + 4
     - ``fbd_table`` with ``fbd_classify``
     - the table's class tests; write address, data and way enable registered; the SRAM write lands at *e* + 5
   * - W
     - *e* + 5
     - ``fbd_table``
     - holds the entry written at *e* + 5 for one more cycle, for forwarding only
   * - F
     - *e* + 5
     - ``fbd_format``
     - the record's class from the three tables, the event word, drain events
   * - O
     - *e* + 6
     - ``whinchat_fbd``
     - port flops for ``m_axis_*``

The latency is 7 cycles, two under the limit of 9.
The failing-bit count and the run count are too deep for one cycle, so they are split over I1 and X, and the count is completed in X beside the hash.
The spare cycles are kept for the wide bus, if placed timing needs them.
Each table registers its hazard flags once for every way, so that a flag drives the forwarding select of one way only.
The flags against C and W include the way enables that those registers load at the same edge.
Only the record summary (about 80 bits) travels east of I1, so the 176-bit bus stays in the west strip.

Ingress
-------

From the 144-bit failing-bit vector ``v`` stages I1 and X compute:

.. list-table::
   :header-rows: 1

   * - field
     - width
     - definition
   * - count
     - 8
     - number of ones in ``v`` (0 to 144)
   * - first
     - 8
     - index of the lowest one, 0 when ``v`` is zero
   * - last
     - 8
     - index of the highest one, 0 when ``v`` is zero
   * - runs
     - 4
     - number of maximal runs of adjacent ones, saturating at 15
   * - fold
     - 16
     - bit *i* is the OR of ``v[9i+8:9i]``
   * - nonzero
     - 1
     - ``v`` has at least one one

Stage I1 splits ``v`` into six groups of 24 bits and registers, for each group, the number of ones (5 bits) and the number of run starts (4 bits).
A run starts at a one whose lower neighbour is zero, so a run that crosses a group boundary is counted once, in the group of its start.
A group holds at most 12 run starts, which is why four bits suffice.
Stage X adds up the six sums of each kind before its register, where it also saturates the run count at 15 and the count for the maximum bits at 63, so every later stage sees complete fields.
First, last, fold and nonzero are completed in I1.

Keys and hash
-------------

Each table has a 20-bit key (the column key is zero-extended):

.. list-table::
   :header-rows: 1

   * - table
     - key
   * - row (``u_row_table``, table 0)
     - {memory ID, row}
   * - column (``u_col_table``, table 1)
     - {4'b0, memory ID, column}
   * - cluster (``u_clu_table``, table 2)
     - {memory ID, row[11:4], column[7:4]}

The set of key ``k`` under the table's active seed ``s`` (24 bits) is computed as follows.
``x = k ^ s[19:0]`` is rotated left within 20 bits by ``s[23:20]`` places to give ``y``, and the set is ``y[6:0] ^ y[13:7] ^ {1'b0, y[19:14]}``.
Seeds are written to a pending copy, which becomes active only at the next clear of all tables (see *Hash seeds*).

Fail tables
-----------

Each table has ``WAYS`` = 4 ways, one ``fakeregfile_128x64`` per way through the wrapper ``fbd_sram``, so a table holds 128 sets of 4 entries.
An entry is one 64-bit word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - contents
   * - 63
     - valid
     - entry in use
   * - 62:43
     - tag
     - the full 20-bit key
   * - 42:35
     - count
     - records merged, saturating at 255
   * - 34:19
     - position mask
     - OR of the folded position masks
   * - 18:17
     - polarity mask
     - bit *p* set when a record of expected polarity *p* merged
   * - 16:9
     - element mask
     - bit *m* set when a record of march element *m* merged
   * - 8:6
     - class
     - the table's class at the entry's last write
   * - 5:0
     - maximum bits
     - largest failing-bit count of a merged record, saturating at 63

A record with a nonzero vector reads its set and compares the tag of each valid way with its key.
On a hit, the entry's count is incremented (saturating), the masks are ORed with the record's, and the maximum bits is updated.
On a miss, the record allocates the lowest-numbered invalid way with a count of 1.
A record that misses in a full set is not stored in that table, and that table's overflow counter counts it.
Overflow never stalls the stream.
A record whose vector is zero (a closing beat with no fails) takes no part in any table: it reads nothing, writes nothing and is not counted as overflow.
It still gives its one event (R15).

A record that hit or allocated carries a *stored* bit and writes its entry.
An overflowed record, an empty slot and a drain slot without clear write nothing.

Forwarding and the merge loop
-----------------------------

Record N reads its set at *e* + 2.
The three records ahead have not all reached the SRAM by then.
Record N-1 is in the M register, N-2 in the C register (written at *e* + 3), and N-3 is written at the same edge as N reads, which gives a corrupted word, so its entry is held in the W register.
The entries that N-1, N-2 and N-3 wrote are forwarded into N's read data by set and way, newest first.
Only slots that wrote are forwarded.

Set equality against the three records ahead, and key equality against N-1, are compared in stage X and registered as flags, so that every forwarding select in stage M comes from a register.
When N-1 was stored in the same set with the same key, N takes N-1's merged entry from the M register directly as its hit entry.
The loop is then only the M register, the saturating update and a two-way select.
A record behind an overflow of its own key finds the same full set and overflows too, so no entry is overwritten (design review finding R1).

Drain slots never match a key.
A drain with clear writes an invalid entry and is forwarded like a stored record, so a record directly behind it sees the cleared way.

The long path is the SRAM read data (218 ps in the view, 240 ps with the 10% derate for a typical-only view), the forward select, the 20-bit tag compare on four ways, the hit and victim select and the merge.
It is budgeted at about 900 ps of the 1,250 ps period including setup, uncertainty and derates.

Classification
--------------

Stage C applies the table's own tests to the entry in its M register, with the thresholds and aggressor mask in force in that cycle.
It does so for records and for drain slots, so a drained entry carries the class that the current thresholds give, even when the entry was merged by the record just ahead (design review finding R14).
The first test that passes gives the class:

.. list-table::
   :header-rows: 1

   * - order
     - code
     - class
     - test on the entry
   * - 1
     - 7
     - decoder
     - decoder threshold nonzero and maximum bits at least the threshold
   * - 2
     - 4, 5, 6
     - row, column or cluster (the table's own)
     - the table's threshold nonzero and count at least the threshold
   * - 3
     - 3
     - coupling
     - aggressor mask nonzero and no element outside it in the element mask
   * - 4
     - 1
     - stuck-at
     - one polarity only and two or more march elements
   * - 5
     - 2
     - transition
     - one polarity only and exactly one march element
   * - 6
     - 0
     - none
     - otherwise

A row fault in all columns would give the cluster table many entries that look like true clusters, so no table decides a record's class alone (R5).
Stage F takes the first of these that applies, using only tables that stored the record:
decoder in any table, row in the row table, column in the column table, cluster in the cluster table, then the first nonzero cell class (codes 1 to 3) of the row table, the column table and the cluster table in that order, then none.

Drain
-----

A drain is started by a register write that names the tables and whether to clear.
The sequencer in ``fbd_format`` walks the named tables in order (row, column, cluster), each set from 0 to 127 and each way from 0 to ``WAYS`` - 1.
Each slot travels the pipeline as a record without a key, and is injected at stage X only in a cycle in which I1 holds no record.
It reads one way of one set through the same forwarding as a record, sends the entry as a drain event if it is valid, and, for a drain with clear, writes back an invalid entry.
Under a record every cycle a drain makes no progress.
The exact slot and edge rules are in the interface document.

Hash seeds
----------

Seeds are written to pending registers.
The pending seeds of all three tables become active at the end of the table clear after ``rst_n``, and at the end of a drain with clear of all three tables during which no record with a nonzero vector entered stage X.
If such a record entered, its entry was stored under the old seeds after its set had been cleared, so the seeds stay pending, the status register shows that the switch was blocked, and software repeats the drain.
This keeps one entry per key in each table (design review findings R4 and R12).

Register port and clock domains
-------------------------------

``fbd_cfg_port`` (``cfg_clk``) samples a request and loads the address, write enable and write data into hold registers that have no reset and load only when a new request is accepted.
The crossing request ``xreq`` is the only cfg-side signal that the ``clk`` side samples without qualification, through a two-flop ``fbd_sync``.
``fbd_regs`` (``clk``) performs the access when the synchronized request is high and its own acknowledge is low, captures read data in a holding register without reset, and raises its acknowledge, which returns through a two-flop ``fbd_sync``.
When the acknowledge arrives the cfg side withdraws ``xreq``, raises ``cfg_ack`` and holds it until ``cfg_req`` falls.
It accepts the next request only once the crossed acknowledge is low again and no acknowledged request is still held.
That mark (``req_acked``) follows ``cfg_ack`` while ``cfg_req`` stays high and has no reset, because a master that is not reset with the port may hold ``cfg_req`` through a ``cfg_rst_n`` reset that clears ``cfg_ack``.
A ``clk`` reset therefore never drops ``cfg_ack`` early, and an acknowledged access is never performed twice, across either reset (R13).
A ``cfg_rst_n`` reset clears only the request, so the address and data that the ``clk`` side may still be using stay stable (R16).

Every crossing path (the request, the hold registers, the acknowledge and the read holding register) is bounded by ``set_max_delay -ignore_clock_latency`` of 1.25 ns with its hold check cut.
The hold registers and the read holding register are qualified data: they are stable for at least two cycles of the receiving clock before the synchronized request or acknowledge selects them.

Resets
------

A synchronous reset holds every counter, so the table clear cannot run inside it.
It starts when the synchronized ``rst_n`` falls, writes an invalid entry to every set of all twelve SRAMs in 128 cycles, and holds a busy flag that blocks the stream, the events and register accesses until it ends (design review finding R3).
Pipeline data registers are behind ``fbd_clock_gate`` cells enabled by their stage's valid bit or by the reset, so the reset clears them too.
The edges at which each gated group loads are part of the function of the block.
Every gated clock pulses at each edge at which the ``clk`` domain is in reset (from *k* + 2 to *j* + 1 in the terms of the interface document), and outside reset exactly at the edges in the table below and at no other.
There *e* is the edge that accepts a record, *x* the edge at which a drain slot enters stage X, and *j* + 2 to *j* + 129 are the edges of the table clear.

.. list-table::
   :header-rows: 1

   * - gated group
     - instance
     - pulses at
   * - I0 data
     - ``u_i0_gate``
     - *e*
   * - I1
     - ``u_ingress.u_i1_gate``
     - *e* + 1
   * - X record summary
     - ``u_index.u_record_gate``
     - *e* + 2
   * - X slot fields
     - ``u_index.u_slot_gate``
     - *e* + 2, *x*
   * - X set two slots ahead
     - ``u_index.u_ahead2_gate``
     - *e* + 3 for a record with a nonzero vector, *x* + 1
   * - X set three slots ahead
     - ``u_index.u_ahead3_gate``
     - *e* + 4 for a record with a nonzero vector, *x* + 2
   * - M of a table
     - ``u_row_table.u_m_gate`` and the same in each table
     - *e* + 3 for a record with a nonzero vector, *x* + 1 for a slot of this table
   * - C of a table
     - ``u_row_table.u_c_gate`` and the same in each table
     - *e* + 4 for a record with a nonzero vector, *x* + 2 for a slot of this table, every edge of the table clear
   * - W of a table
     - ``u_row_table.u_w_gate`` and the same in each table
     - *e* + 5 for a record stored in this table, *x* + 3 for a slot of a drain with clear of this table, *j* + 3 to *j* + 130
   * - stage F summary in M
     - ``u_format.u_m_gate``
     - *e* + 3
   * - stage F summary in C
     - ``u_format.u_c_gate``
     - *e* + 4
   * - F
     - ``u_format.u_f_gate``
     - *e* + 5, *x* + 3 for a slot that reads a valid entry
   * - O data
     - ``u_o_gate``
     - *e* + 6, *x* + 4 for a slot that reads a valid entry

Stage valid bits and the SRAM read and write enables are on ungated flip-flops that clear when their stage is empty, so an empty slot never repeats a write or an event (R2).
The read holding register of the register port, and its address and data hold registers, have no reset.
The reset timing seen at the ports, and the minimum reset lengths, are given in the interface document.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - instances
     - contents
   * - ``whinchat_fbd``
     - top
     - ports, stages I0 and O, reset synchronizers, table clear
   * - ``fbd_ingress``
     - 1
     - stage I1
   * - ``fbd_index``
     - 1
     - stage X, active and pending seeds are inputs
   * - ``fbd_table``
     - 3
     - stages M, C and W for one table, ``WAYS`` ``fbd_sram``
   * - ``fbd_classify``
     - 1 in each table
     - the table's own tests
   * - ``fbd_format``
     - 1
     - stage F, drain sequencer
   * - ``fbd_regs``
     - 1
     - register file, counters, seed switch, ``clk`` side of the handshake
   * - ``fbd_cfg_port``
     - 1
     - four-phase front end on ``cfg_clk``
   * - ``fbd_sram``
     - 12
     - wrapper of ``fakeregfile_128x64``, write mask tied high
   * - ``fbd_sync``, ``fbd_reset_sync``, ``fbd_clock_gate``
     - many
     - two-flop synchronizer, reset synchronizer, ``ICGx1`` with its test enable on ``scan_en``

Size
----

.. include:: size.rst

Floorplan
---------

.. include:: floorplan.rst

Timing budgets
--------------

.. include:: budgets.rst

Power grid
----------

.. include:: power_grid.rst

Sign-off levels
---------------

The design is one level, so sign-off times it flat and no separate flat-timing script is needed.

1 GHz speed grade
-----------------

The grade ``whinchat_fbd_1ghz`` is this block with ``clk`` at 1.0 ns and ``cfg_clk`` at 10 ns.
It has the function, ports, pin sides, twelve SRAMs, outline and power grid of A0, so it fits the same slot, and it is built from its own RTL through the same stages to GDS rather than as an ECO of A0.
It is taped out on the guard band of the B0 stepping: 10 ps of hold uncertainty, 160 ps of data-net transition and 100 ps on clock nets, with 40 ps of setup uncertainty and 5% OCV as for A0.
Port delays stay the same in nanoseconds, the crossings and reset inputs are bounded at 1.0 ns, and each SRAM is taken as 3.125 mW for IR drop.
The configuration is ``signoff/whinchat_fbd_1ghz.toml`` with the constraints ``constraints/whinchat_fbd_1ghz_func.sdc`` and ``_shift.sdc``, and the grade builds into ``build/1ghz/``.

Starting point
~~~~~~~~~~~~~~

Two measurements set the plan.
Run 1ghz-trial-1 placed and repaired the present RTL at 1.0 ns on A0's floorplan with ideal clocks: setup met by 1.4 ps, after repair had added 2,252 buffers to a placement that missed by 880.6 ps.
The routed A0 database of run signoff-5, timed at 1.25 ns, shows what the clock tree and routing do to the same paths: a path with slack *s* there keeps *s* - 250 ps at 1.0 ns before any repair.
A0 lost 13 ps between placement and sign-off (+148.0 ps in run place-5, +134.6 ps in signoff-5).
Neither measurement alone shows the clock gates at 1.0 ns, because the trial has ideal clocks and A0's repair never had to work on them.

.. list-table::
   :header-rows: 1

   * - path group
     - A0 routed, 1.25 ns
     - the same at 1.0 ns
     - trial, 1.0 ns, ideal clocks
     - change
   * - stage X flags (``x_samekey1``, ``x_same1`` to ``x_same3``)
     - +148.9 ps
     - -101 ps
     - +1.4 ps
     - stage K
   * - event counters in ``u_regs``
     - +134.6 ps
     - -115 ps
     - +5.9 ps
     - counters in two halves
   * - synchronized ``clk`` reset to registers and gate enables
     - +242.8 ps (gate of ``u_format`` stage M)
     - -7 ps
     - +2.5 ps
     - a reset copy in each unit
   * - ``s_axis_tvalid`` to the I0 gate enable
     - +184.4 ps
     - -66 ps
     - +208.4 ps
     - I0 on the free clock, no gate
   * - seed switch into the active seeds
     - +192.3 ps
     - -58 ps
     - not reported
     - switch decided from registered terms
   * - merge loop, M to M
     - +221.0 ps
     - -29 ps
     - +49.6 ps
     - hit on the way forwarded from M taken from the flags
   * - SRAM read data to M
     - +269.8 ps
     - +20 ps
     - +53.7 ps
     - merge worked out for each way
   * - ingress count, I0 to I1, and the first and last failing bit
     - +278.4 ps
     - +28 ps
     - +75.3 ps
     - 12-bit groups, completed in K
   * - SRAM read address
     - +298.5 ps
     - +49 ps
     - +175.2 ps
     - taken from the K register, for records and drain slots
   * - ``m_axis_*`` out
     - +533.2 ps
     - +283 ps
     - +291.7 ps
     - none
   * - ``cfg_clk`` to ``clk`` under the bound
     - +474.7 ps
     - +225 ps
     - +263.2 ps
     - none

Every group that misses, or keeps under 50 ps (5% of the period) in either column, gets a change, and the changes are made in the RTL so that the block closes without leaning on repair.
The A0 figures are from OpenSTA on the routed database with its extracted parasitics at SS.

Pipeline of the grade
~~~~~~~~~~~~~~~~~~~~~

One stage, K, is added between I1 and X, so the latency is 8 cycles, one under the limit of 9.
A record sampled at edge *e* is in I1 after *e* + 1, in K after *e* + 2 and in X after *e* + 3, and its event is sampled by the receiver at *e* + 8.

.. list-table::
   :header-rows: 1

   * - stage
     - loaded at
     - work done before the register
   * - I0
     - *e*
     - port flops, on the free clock with a synchronous reset
   * - I1
     - *e* + 1
     - for each of twelve 12-bit groups: ones (4 bits), run starts (3 bits), any one, lowest and highest one; fold mask and nonzero
   * - K
     - *e* + 2
     - count, runs, first and last from the group results; three keys; three set indices with the active seeds; or a drain slot's table, set and way
   * - X
     - *e* + 3
     - hazard flags from the registered keys and sets against the three records ahead; the K register's set drives the SRAM read address, sampled at *e* + 3
   * - M to O
     - *e* + 4 to *e* + 7
     - as A0, each one edge later

Stage K comes before the SRAM read, so the read still sees the same three records ahead of it, in M, C and W, and forwarding keeps A0's three sources and their order.
No new forwarding path is needed.
The X logic compares registered sets and keys only, 7 and 20 bits with the stored and way flags, and the hash moves into K, where it has a whole cycle.
Stage K also completes the count and the runs, so the ingress count takes three stages.
A 12-bit group holds at most six run starts, so 3 bits serve.

Drain slots are loaded into K, at edges at which I1 holds no record, so the K register's set is the SRAM read address for records and slots alike.
A slot is loaded into K at edge *t* only if no record was accepted at *t* - 2, and it enters X at *t* + 1.
The count in K is written as a tree of pairwise sums (twelve 4-bit values, then six, three, two and one), so that its depth does not rest on how synthesis maps a wide addition.

Merge and read paths
~~~~~~~~~~~~~~~~~~~~

In A0 the tag of the entry forwarded from the M register is compared with the record's key like any other way, which puts a 20-bit compare inside the merge loop.
That compare is not needed: when record N-1 was stored in N's set, the way that it wrote holds N-1's key, so N hits that way exactly when the registered key flag of N against N-1 is set, and the way is valid unless N-1 was a drain slot with clear.
The grade takes the hit and valid bits of that way from the flags, so the loop is the M register, the way select, the hit and victim select and the merge, without the compare (154 ps of cells on A0's worst loop path).
With the compare gone, nothing checks a wrong flag, so the bits that select this way (M's stored bit, its way enables and its drain-clear bit) stay on free flip-flops that clear for an empty slot and for a zero-vector record, as in A0.

For the SRAM read path the merged entry is worked out for each way beside the tag compare (saturating count, masks, maximum bits), and the hit selects one of the four, so that only a select follows the compare.
That takes 265 ps of cells after the hit on A0's worst read path down to about 110 ps, for four copies of the small merge per table.
The first placement of the grade's RTL (run 1ghz-trial-2, run A) still put 380 ps after the tag compare, because the record's new count and bits were selected through the term that no way hits, which waits for all four compares.
The grade therefore raises the count and compares the bits of every source (the SRAM word of each way, and the entries held in M, C and W) before the forward select, and makes the hit the last select: the hit way's raised count or 1, and the hit way's bits where they are the larger or the record's.
A record that overflows gets the values of an allocation, which nothing reads because it is not stored.
That took the merge loop from +83.6 ps to +172.7 ps at placement.
The 20-bit tag compare itself stays at about 360 ps, because ABC maps it as a chain of OR gates: it takes every register and SRAM output as arriving at 0 ps, so it recovers area on the compares that start at the SRAM's 240 ps read.

Counters, reset and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each 32-bit event counter is held as two 16-bit halves, with a registered flag that the lower half is all ones and one that the whole counter is.
Both flags are loaded with the counter, from its next value, so at every edge the upper half increments in the same cycle as the lower half wraps and the value read is exactly that of A0's counter.
A write still wins over an increment at the same edge.

The synchronized ``clk`` reset reaches every control flip-flop and clock gate.
In the grade, ``u_reset_sync`` drives one reset register in each unit (ingress, index, each table, format, the register file and the top), and that copy drives the unit.
The copies carry a keep attribute, because synthesis merges equal registers.
They are loaded from the synchronizer's second stage at the same edge, so the whole domain leaves reset at one edge, and every ``rst_n`` time of the interface document's *Resets* moves one ``clk`` edge later: beats are still accepted at *k* + 2, the control flip-flops clear at *k* + 3, the clear ends at *j* + 130 and the first beat is accepted at *j* + 131.
The minimum lengths stay as they are, and the ``cfg_clk`` domain is unchanged.
Copying the second stage of the synchronizer instead would save the edge, but two copies can resolve a metastable first stage differently and leave reset one cycle apart.

A0's I0 gate is enabled by ``s_axis_tvalid`` itself, which reaches the enable with the 625 ps of input delay against a gate clocked 149 ps ahead of its 177 flip-flops and with about 84 ps of setup.
At 1.0 ns that path keeps about 23 ps even with the gate split into eight of one buffer each (1,000 ps - 40 - 625 - 84 - 60, less the 168 ps that the input buffer, wire and enable logic take on A0's layout).
The grade therefore clocks the I0 flip-flops from the free clock and clears them by the synchronous reset, so that the port reaches only data inputs.
On A0's layout that path, the input buffer, the wire and the reset AND into an I0 flip-flop, keeps 380.0 ps at 1.25 ns, which is +130 ps at 1.0 ns.
``i0_valid`` stays as in A0, loaded from the beat and the busy flag, and qualifies I0 for every later stage.
I0 then takes a clock pulse in every cycle, which costs about 0.3 mW at 1 GHz (177 of A0's 1,893 flip-flops, whose clock power was 2.45 mW at 800 MHz on the bench workload).
The gate list of the grade has 18 gates: ``i0`` is gone, K has one gate for records and drain slots alike (``k``), and X loads both from K through one gate (``x``) in place of A0's ``x_record`` and ``x_slot``.

In A0 the seed switch is decided in one cycle from the pipeline's valid bits and the drain sequencer, at the edge at which the last slot enters X.
Because K hashes with the active seeds, the grade switches at the edge at which the last slot is loaded into K.
A record loaded into K after that edge hashes with the new seeds, and a record loaded into K after the DRAIN write and before that edge blocks the switch, so a switch happens only when no record hashed with the old seeds since the DRAIN write is in the tables or still ahead of X.
The decision depends on registered terms only: the sequencer's flag that the next slot is the last, I1's valid bit, which lets the slot be loaded, and a register that notes every record with a nonzero vector loaded into K since the drain started.

Visible timing of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only edge counts change at the ports.
Events are sampled at *e* + 8, and RECORD_EVENTS and the overflow counters count at *e* + 7.
THRESH and AGGRESSOR are still read by stage C, which a record now reaches at *e* + 5, so a write performed at *A* applies to the records accepted at *A* - 4 and later.
Drain slots follow rules 11 to 13 of the interface document with K in place of X: the next slot is loaded into K at each edge from *A* + 1 at which I1 holds no record, STATUS[0] and DRAIN[0] fall at the edge at which the last slot is loaded into K, and the switch is blocked by a record with a nonzero vector loaded into K after *A* and before that edge.
A slot entering X at *x* still gives its event at *x* + 5 and counts at *x* + 4.
Rule 9 reads "loaded into stage K at *e* + 2", and the reset times are those of the previous section.
The register access itself keeps A0's edges: *A* is the third ``clk`` edge after *c*, which at ten ``clk`` periods a ``cfg_clk`` period still falls within the ``cfg_clk`` cycle after *c*.

Threshold voltages, hold and transition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis maps to LVT, RVT and SLVT cells as for A0, and repair may use SLVT wherever timing needs it.
The trial used 1.5%, and the grade is planned at under 10% against the limit of 25%, since the changes above remove the paths that would otherwise take it.

The grade has no ECO after it, so its flow repairs to the B0 guard band directly.
Routing added up to 36 ps to nets that the first B0 round had repaired to 140 ps, so the grade repairs data nets to 123 ps (``REPAIR_SLEW_MARGIN`` = 23) in every repair.
Every repair ends with ``repair_design``, because the trial left one net at 188.0 ps, a BUFx24 that timing repair had inserted after the slew repair, and a repair after global route is added before detailed routing.
Run 1ghz-trial-1 used a margin of 15 and is not repeated for this.
Placement repair keeps 50 ps of setup slack on every path (``PLACE_SETUP_MARGIN``), the 5% that the budgets above leave for the tree and routing, and it reached that by resizing 7 cells and adding 3 buffers (run 1ghz-trial-2, run C).
The flow leaves ``scan_en`` free so that shift paths get hold repair, and in the grade the 1.0 ns crossing bound then holds ``scan_en`` into the ``cfg_clk`` registers to 200 ps after its 500 ps of input delay (109 ps short after the tree, run 1ghz-cts-1).
That path exists only in the flow, because sign-off holds ``scan_en`` at 0 in func and runs both clocks at 10 ns in shift, so the grade's functional constraints drop its setup check in the flow's branch only.
Routing still took three data nets from 123 ps to between 160 and 170.5 ps, and one path from X to M ended 1.7 ps short (run 1ghz-route-1).
The grade therefore signs off the result of one round of the ECO script on its routed database, the script that makes B0, with a setup step of its own that resizes cells and swaps their threshold voltage but adds no buffer.
In run 1ghz-signoff-1 that round swapped 16 cells and buffered the 11 nets over 140 ps with 14 buffers, for +3.4 ps of setup and no net over 160 ps.
Hold is repaired at SS and FF with the 10 ps of uncertainty and the flow's 10 ps margin at every repair after the clock tree, SRAM inputs included, and the project's B0 preview check is run on the grade's routed database, where any data net over 160 ps or hold endpoint short of 10 ps fails the flow.
The B0 ECO added 198 cells for the same guard band on A0, so hold buffers are expected at about 3.5% of cell area against A0's 2.40% and the limit of 8%.

The grade keeps A0's core of 128.304 x 79.92 um, which the floorplan stage takes as fixed numbers, and stage K, the wider I1 and the counter flags add about 200 flip-flops, so its starting utilization is about 55% against A0's 53.99%.
The new registers that the register port reaches (two flags of each counter and the sequencer's last-slot flag) fall under the crossing bound like the registers they belong to, and the grade's exception report names them in the groups of *Timing exceptions*.

Power grid
~~~~~~~~~~

The grid of *Power grid* stays.
At 3.125 mW each SRAM draws 5.0 mA at 0.63 V, 25% more than at 800 MHz, and the standard cells draw about 25% more with the clock.
The flow's own analysis at placement read 1.66% on VDD and 1.34% on VSS for the grade (run 1ghz-trial-1) against 1.39% and 1.05% for A0 with the same script, and sign-off read 1.08% on A0's routed layout, so the grade is expected at about 1.3% against the limit of 2%.

A0 and B0 unchanged
~~~~~~~~~~~~~~~~~~~

The grade's RTL is committed as source.
The units that change are copies in ``rtl/1ghz/``, edited there, and ``design_1ghz.json`` lists them beside the unchanged units of ``rtl/``, which the grade's synthesis, bench, mutants and coverage read as they stand.
``rtl/`` is not edited for the grade, and what the flow does differently for it is set by variables that only the grade's targets give, so ``make signoff`` rebuilds A0 and B0 with the same GDS, which each release checks by comparing the streams.
A parameter or a define in ``rtl/`` is not used, because Yosys derives internal names from source lines, so an edit to A0's files can renumber cells and move A0's placement even where the logic is the same, and because the bench may not override parameters.

The testbench is not changed for the grade.
It takes the period, the vectors, the gate list and every edge count from the vector set, and the reference model writes the grade's set in ``tests/cases/1000ps`` with the grade's stage K, its reset copies and its gate list without ``i0``, while its defaults keep A0's set.
The model's grade option places stage K where the RTL has it, rather than adding cycles after stage F.

Three-way derivative
--------------------

The derivative ``whinchat_fbd_w3`` is A0 with ``WAYS`` = 3, for dies that need fewer fail-table entries.
Each table holds 128 sets of three ways (384 entries) in three SRAMs, so the block has nine ``fakeregfile_128x64``.
It has A0's function, ports, clocks, modes, pin sides, pipeline and latency of 7 cycles, and one record a cycle, and the specification accepts three ways with the same throughput.
It is built from A0's RTL through the same stages to GDS on an outline of its own, and it is signed off on the guard band of the B0 stepping from the start: 10 ps of hold uncertainty, 160 ps of data-net transition and 100 ps on clock nets, with 40 ps of setup uncertainty and 5% OCV at 1.25 ns.
Port delays, the crossing bound and the 2.5 mW of each SRAM are A0's.
The configuration is ``signoff/whinchat_fbd_w3.toml`` with the constraints ``constraints/whinchat_fbd_w3_func.sdc`` and ``_shift.sdc``, and the derivative builds into ``build/w3/``.
What it shows at its ports and registers is in the interface document (section *Three-way derivative*).

RTL
~~~

``design_w3.json`` lists two files of the derivative's own beside A0's unchanged units of ``rtl/``.
``rtl/w3/whinchat_fbd.v`` is A0's top with ``WAYS`` = 3 as its default, since the bench may not override a parameter, and ``rtl/w3/fbd_regs.v`` is A0's register file with the ID value 0x46424403.
Every other unit takes ``WAYS`` from the top, and the way field of a drain event keeps its two bits.
``rtl/``, ``rtl/1ghz/`` and every file that A0, B0 and the grade are built from stay as they are.
Synthesized again in this checkout, A0's and the grade's netlists were equal to those of run signoff-7 apart from the checkout path in the source attributes.

Size
~~~~

The first synthesis of the derivative (run w3-trial-1) gave 14,316 standard cells and 1,878 flip-flops, against the planned 15,000 cells and the limits' ceiling of 30,000.
The cell area is 1,818.5 um\ :sup:`2` by the LEF sizes of the cells, 1,844.0 um\ :sup:`2` with one tie cell for each tied pin.
A0 has 16,562 standard cells, so the fourth way of each table costs about 2,250 cells, most of them in the hit compare, the forward select and the write-back of the tables.
The RTL of commit 1945a1d synthesizes to 14,925 cells, although it adds only one flip-flop and four gates to what ABC maps: ABC's result for the flattened netlist moves by about 3% with the order of its cells, and 14,316 was a low result of that spread (run synth-3).

Outline
~~~~~~~

The outline follows A0's rule and was derived once from the first synthesis, then frozen in ``flow/scripts/floorplan_w3.tcl`` as fixed numbers.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - source
   * - standard cells and tie cells
     - 1,844.0 um\ :sup:`2`
     - synthesized netlist, run w3-trial-1
   * - SRAMs
     - 2,528.1 um\ :sup:`2`
     - 9 x 8.36 x 33.6 um
   * - taps
     - 0.8% of the core
     - A0's first floorplan
   * - core area
     - (1,818.5 + 25.5 + 2,528.1) / (0.54 - 0.008) = 8,218 um\ :sup:`2`
     -
   * - core height
     - 71.28 um (33 groups of eight rows)
     - square root of area / 1.6, rounded to a multiple of 2.16 um
   * - core width
     - 115.29 um
     - area / height, on the 0.054 um site grid
   * - core aspect
     - 1.617
     -
   * - die
     - 119.61 x 75.6 um, 9,042.5 um\ :sup:`2`
     - core plus 2.16 um on every side

The floorplan stage of run w3-trial-1 read a starting utilization of 54.00%, with taps at 0.79% of the core.
On the synthesis of the present RTL it reads 54.69%, outside the floorplan check's 0.5%; the outline stays as it is, since it is the derivative's footprint.
The die area joins the derivative's locked limits once the first full pass has fixed it.

Tables
~~~~~~

Nine SRAMs in columns of their own do not fit the width: four facing pairs and one SRAM alone need about 126 um at the narrowest pin channel and about 145 um at A0's 16.15 um channel, before any strip.
The derivative therefore keeps A0's table columns, two SRAM widths and a 16.15 um channel (32.87 um), and stacks an SRAM under one of the north pair.
Ways 0 and 1 of each table face each other across the channel at the north edge, way 0 mirrored (MY) with its pins to the east and way 1 as drawn.
Way 2 stands at the south edge under one of them, in the same orientation, so its pins face the same channel.
The two SRAMs of a column leave 71.28 - 67.2 = 4.08 um between them, which holds the two halos and seven rows for buffers, but no table logic.
The quarter of the column without an SRAM and the channel hold the table's merge and classify logic.
That free quarter lies next to the strip that needs the area: the row table's at the west, beside the ingress, and the cluster table's at the east, beside the formatter and the register pins.
The column table's way 2 stands under its way 0, so it backs onto the row table's way 2 and the two abut, as the north SRAMs of neighbouring tables do.

.. list-table::
   :header-rows: 1

   * - column
     - west edge (um)
     - width (um)
     - north half
     - south half
   * - west strip
     - 2.16
     - 9.67
     - I0 flops, ``fbd_ingress``, ``fbd_index``
     - the same
   * - ``u_row_table``
     - 11.83
     - 32.87
     - way 0, channel, way 1
     - free quarter (8.36 um), channel, way 2
   * - ``u_col_table``
     - 44.69
     - 32.87
     - way 0, channel, way 1
     - way 2, channel, free quarter
   * - ``u_clu_table``
     - 77.56
     - 32.87
     - way 0, channel, way 1
     - way 2, channel, free quarter
   * - east strip
     - 110.42
     - 7.03
     - ``fbd_format``, ``fbd_regs``, ``fbd_cfg_port``, O flops
     - the same

The widths add up to the core: 9.67 + 3 x 32.87 + 7.03 = 115.29 um.
The strips share the 16.69 um left by the tables in A0's proportion (58 to 42).
The halos (1.08 um), the channel blockage at half density beside the SRAMs for their hold buffers, and the pin-access figures of a channel are A0's (section *Floorplan* of the floorplan document).
The record crosses from west to east through the channels, the free quarters and the band between the north and south SRAMs, and over the SRAMs on M5 to M7.

Pins
~~~~

The pins are placed by A0's rules on the derivative's outline.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - placement
   * - west
     - ``s_axis_*`` (178)
     - M4
     - over the core height in bit order, 0.384 um apart (eight M4 tracks)
   * - east
     - ``m_axis_*`` (66)
     - M4
     - over the core height in bit order, 1.056 um apart (22 M4 tracks)
   * - south
     - ``clk``, ``scan_en``, ``rst_n``, and ``scan_in[6:0]``, ``scan_out[6:0]``
     - M5
     - ``clk`` at the middle of the edge, a scan pair in each seventh of the core width
   * - south
     - ``cfg_*``, ``scan_in[7]``, ``scan_out[7]`` (88)
     - M5
     - under the east strip and the cluster table's free quarter, from x = 103.06 to 116.45 um

The east strip alone leaves 5 um for the 88 register pins, which need 8.4 um at two M5 tracks apart, so their region also takes the free quarter of the cluster table, where no SRAM stands at the south edge.

Power grid
~~~~~~~~~~

The grid is A0's pattern (power grid document), derived again for nine SRAMs.
Each SRAM still draws 2.5 mW, 4.0 mA at 0.63 V, and the M5 pitch of 4.05 um still puts at least two straps of each net across the 8.26 um supply stripe of every SRAM, wherever the SRAM stands, so the drop over an SRAM is A0's hand budget of 5.5 mV, 0.87% of 0.63 V.
Way 2 stands alone at the south edge, with rows on one side only, which lowers the load around it.
The straps above M5 span the narrower die with the same pitches, so the M9 pins take the load of 22.5 mW of SRAMs in place of 30 mW.
The flow's own analysis on the placed database of run w3-trial-1 read 1.32% on VDD and 1.30% on VSS at SS against the limit of 2%, with 28.3 mW in all at 0.2 toggles a cycle.

Budgets
~~~~~~~

The timing budgets of *Timing budgets* hold unchanged at 1.25 ns.
A table has one way fewer in its hit compare, victim select and forward select, so the read path and the merge loop are shorter than A0's.
The placement trial keeps at least 62.5 ps (5% of the period) on every timing group for the tree and routing, as the grade's plan keeps 50 ps at 1.0 ns.
Hold is repaired against 10 ps of uncertainty at every repair after the tree, SRAM inputs included, as in the grade.
Hold buffers are expected at about A0's 2.4% plus B0's 198 cells, under 4% of cell area, and SLVT at A0's 1.5% of cells.

Closing
~~~~~~~

No routed database of this flow has met 160 ps of data-net transition without a step after routing (A0 ended at 197.8 ps, and the grade, repaired to 123 ps, still needed a round of the ECO script).
The derivative therefore uses the grade's closing sequence.

#. Every repair aims data nets at 123 ps (``REPAIR_SLEW_MARGIN`` = 23) and ends with ``repair_design``.
#. Placement repair keeps 62.5 ps of setup on every path (``PLACE_SETUP_MARGIN``).
#. Global routing repairs twice, the second time on the legalized and rerouted result of the first (``GLOBAL_ROUTE_REPAIRS`` = 2).
#. The B0 preview runs on the routed database and lists every data net over 160 ps and every hold endpoint short with 10 ps of uncertainty.
#. One round of the ECO script runs on the routed database with the derivative's constraints, with its setup step of resizing and threshold-voltage swaps (``ECO_SETUP_MARGIN`` = 5), and its result is the database that is signed off.

The registers behind one clock gate can lie on both sides of a stacked SRAM column, so the clock-tree stage gives every clock net that drives only buffers and spreads over more than 40 um a level of buffers of its own (``CTS_BRANCH_SPAN`` = 40, runs w3-cts-3 and signoff-11).
The SRAM branch gives each table buffer a trunk buffer on the south edge below it (``CTS_SRAM_TRUNKS``, signoff-11), because the table buffers stand 56 um above the branch root.

A0, B0 and the grade unchanged
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

What the flow does differently for the derivative is set by variables that only its targets give (``make w3-*``).
Its floorplan is a script of its own, selected by ``FLOORPLAN_SCRIPT``, and the clock-tree stage finds the SRAMs and their tables by query, so it places the SRAM branch of either arrangement without a change.
The floorplan check takes the way count from the build and, at three ways, holds way 2 under way 0 or way 1 in the same orientation.
A0's, B0's and the grade's floorplan, power-grid and clock-tree commands stay as they are.
The clock-tree stage adds its level of buffers only where ``CTS_BRANCH_SPAN`` is set and its trunks only where ``CTS_SRAM_TRUNKS`` is set, and with A0's settings it writes the same database as before (w3-cts-3, and signoff-11 for the trunks).

Build time
~~~~~~~~~~

``make signoff`` runs the derivative's chain (``make w3-signoff``) beside A0's, B0's and the grade's.
Every detailed routing and ECO round runs at 7 threads, so that two of them share the pool's 15 slots, and the stages at 3 or 4 threads.
In signoff-8, the first run of the four designs, the three routings took 37 minutes (A0), 38 (the grade, beside A0's) and 33 (the derivative, after them), and the grade's ECO round 28 minutes.
That run ended after 3 hours 10 minutes without B0, whose first ECO round stopped in the router.
The first complete run of the four designs, signoff-13, took 3 hours 12 minutes, with B0's three ECO rounds after A0's routing.
