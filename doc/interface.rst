WHINCHAT-FBD interface
======================

This document gives everything that is seen at the ports and registers of ``whinchat_fbd``, with the cycle at which it is seen.
The internal organisation is in the plan (:doc:`plan`).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge of the die
     - function
   * - ``clk``
     - in
     - 1
     -
     - south
     - 800 MHz clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - south
     - reset of the ``clk`` domain, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - south
     - 100 MHz register port clock
   * - ``cfg_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - reset of the ``cfg_clk`` domain, active low
   * - ``s_axis_tdata``
     - in
     - 176
     - ``clk``
     - west
     - fail record
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - record valid
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - west
     - last record of a march element
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - east
     - event
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - east
     - event valid
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - east
     - TLAST of the record, 0 for drain events
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - south
     - access request
   * - ``cfg_we``
     - in
     - 1
     - ``cfg_clk``
     - south
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 16
     - ``cfg_clk``
     - south
     - byte address
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - south
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - south
     - access done
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - south
     - read data, valid while ``cfg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - both (shift)
     - south
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     - both (shift)
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - both (shift)
     - south
     - chain outputs, 0 in the RTL, stitched by the flow

Neither stream has TREADY.
In functional mode ``scan_en`` is 0.

Fail records
------------

A record is a beat with ``s_axis_tvalid`` = 1, sampled at a rising edge of ``clk``.

.. list-table::
   :header-rows: 1

   * - bits of ``s_axis_tdata``
     - field
   * - 143:0
     - failing-bit vector, bit *i* set when data bit *i* failed
   * - 151:144
     - memory ID
   * - 163:152
     - row
   * - 171:164
     - column
   * - 174:172
     - march element
   * - 175
     - expected polarity

TLAST closes a march element.
A closing beat with no failing bit is sent with an all-zero vector.
Such a record gives its event and takes no part in any table (R15).

Events
------

Every accepted record gives exactly one record event, sampled by the receiver at the seventh ``clk`` edge after the edge that sampled the record.
Drain events use only output cycles that no record occupies.
Bits 63:62 give the event type.

Record event (type 0):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:62
     - 2'b00
   * - 61:59
     - record class (codes below)
   * - 58
     - stored in the row table
   * - 57
     - stored in the column table
   * - 56
     - stored in the cluster table
   * - 55:48
     - memory ID
   * - 47:36
     - row
   * - 35:28
     - column
   * - 27:20
     - failing-bit count (0 to 144)
   * - 19:12
     - index of the first failing bit (0 when none)
   * - 11:4
     - index of the last failing bit (0 when none)
   * - 3:0
     - number of runs of adjacent failing bits, saturating at 15

``m_axis_tlast`` is the record's TLAST.
While ``m_axis_tvalid`` is 0, ``m_axis_tdata`` and ``m_axis_tlast`` hold the last event loaded into the output flip-flops, or 0 once a ``rst_n`` reset has cleared them.
In the first edges of a ``rst_n`` reset that can be an event that is never sent (*Resets*).
A table that stored the record hit or allocated an entry.
A record with failing bits that a table did not store overflowed in that table.

Drain event (type 1):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:62
     - 2'b01
   * - 61:60
     - table (0 row, 1 column, 2 cluster)
   * - 59:57
     - class of the entry under the thresholds in force when the drain slot is in stage C
   * - 56:37
     - tag (the entry's key)
   * - 36:29
     - count
   * - 28:13
     - position mask
   * - 12:11
     - polarity mask
   * - 10:3
     - element mask
   * - 2
     - 0
   * - 1:0
     - way

``m_axis_tlast`` is 0 for drain events.
Types 2 and 3 are not used.

Class codes: 0 none, 1 stuck-at, 2 transition, 3 coupling, 4 row, 5 column, 6 cluster, 7 decoder.
The tests, their order, and how stage F chooses the record's class from the three tables are given in the plan.
The entry fields, keys and hash are given in the plan too, and the drain event carries them as stored (the count, masks and tag as merged by every record ahead of the drain slot).

Register port
-------------

The port is a four-phase handshake on ``cfg_clk``.
The master raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``, and holds all four until it sees ``cfg_ack`` high.
It then lowers ``cfg_req`` and may change the others.
The block lowers ``cfg_ack`` after it samples ``cfg_req`` low, and the master starts the next access only after it sees ``cfg_ack`` low.
The port is idle when no request is crossing and no acknowledged request is still held, that is from the first edge after ``cfg_ack`` rose that samples ``cfg_req`` low.
``cfg_req`` must therefore be low at one ``cfg_clk`` edge between two accesses.
For a read, ``cfg_rdata`` is valid from the edge that raises ``cfg_ack`` until the next read completes.
After a write ``cfg_rdata`` keeps its last value.
Addresses are byte addresses, and every register is 32 bits wide.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ID
     - read
     - 0x46424401
     - fixed value
   * - 0x0004
     - THRESH
     - read, write
     - 0x20081010
     - [7:0] row threshold, [15:8] column threshold, [23:16] cluster threshold, [29:24] decoder bits; a value of 0 disables its test
   * - 0x0008
     - AGGRESSOR
     - read, write
     - 0
     - [7:0] march elements that act as aggressors for the coupling test; 0 disables it
   * - 0x0010
     - SEED_ROW
     - read, write
     - 0
     - [23:0] pending seed of the row table
   * - 0x0014
     - SEED_COL
     - read, write
     - 0
     - [23:0] pending seed of the column table
   * - 0x0018
     - SEED_CLU
     - read, write
     - 0
     - [23:0] pending seed of the cluster table
   * - 0x0020
     - ACTIVE_ROW
     - read
     - 0
     - [23:0] active seed of the row table
   * - 0x0024
     - ACTIVE_COL
     - read
     - 0
     - [23:0] active seed of the column table
   * - 0x0028
     - ACTIVE_CLU
     - read
     - 0
     - [23:0] active seed of the cluster table
   * - 0x0030
     - DRAIN
     - read, write
     - 0
     - write: [0] start, [1] clear, [4:2] tables (bit 2 row, bit 3 column, bit 4 cluster); read: [0] busy, [1] clear and [4:2] tables of the last drain started
   * - 0x0034
     - STATUS
     - read
     - 0
     - [0] drain busy, [1] seeds pending, [2] seed switch blocked
   * - 0x0040
     - RECORD_EVENTS
     - read, write
     - 0
     - record events sent
   * - 0x0044
     - DRAIN_EVENTS
     - read, write
     - 0
     - drain events sent
   * - 0x0048
     - OVERFLOW_ROW
     - read, write
     - 0
     - records with failing bits not stored in the row table
   * - 0x004C
     - OVERFLOW_COL
     - read, write
     - 0
     - the same for the column table
   * - 0x0050
     - OVERFLOW_CLU
     - read, write
     - 0
     - the same for the cluster table

Bits not named read 0 and are ignored on write.
Any other address is unused: a read returns 0, a write changes nothing, and both complete normally.
The five counters saturate at 0xFFFFFFFF, and a write loads the written value.
A write to a read-only register changes nothing.

A seed write sets STATUS[1].
A DRAIN write with [0] = 1 and a nonzero table field starts a drain if none is running, and is ignored while one is running.
A DRAIN write with [0] = 0 or with no table named changes nothing.

Edge timing
-----------

Times are counted in edges of the named clock.
Verification may place the two clocks at any fixed phase that keeps their edges apart, and the outcome of each rule below is then exact.

Register access
~~~~~~~~~~~~~~~

1. At a ``cfg_clk`` edge *c* at which the port is idle, ``cfg_req`` is 1 and the crossed acknowledge is 0, the request is accepted: ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` are sampled at *c*, and the crossing request rises after *c*.
2. The ``clk`` domain performs the access at the third ``clk`` edge after *c* (edge *A*), unless the ``clk`` domain is in reset or in its table clear then, in which case it performs it at the first edge after those end at which the request is still high.
   A write updates its register at *A*.
   A read returns the value that the register holds just before *A*, so an increment at *A* is not seen, and a write at *A* wins over an increment at *A*.
3. The ``clk`` side raises its acknowledge at *A*.
   At the third ``cfg_clk`` edge after *A* (edge *K*) ``cfg_ack`` rises, ``cfg_rdata`` is loaded for a read, and the crossing request falls.
4. ``cfg_ack`` stays high until the first ``cfg_clk`` edge that samples ``cfg_req`` low, after which it is 0.
5. The ``clk`` side lowers its acknowledge at the third ``clk`` edge after the crossing request fell.
   The port accepts a new request at the first ``cfg_clk`` edge at which it is idle, samples ``cfg_req`` high, and has seen that acknowledge low through two ``cfg_clk`` flip-flops, that is, the second of them held 0 before that edge, so with ``clk`` eight times faster than ``cfg_clk`` (ten times in the grade) the next request is accepted at *K* + 3 at the earliest.

With ``clk`` eight times faster than ``cfg_clk`` (ten times in the 1 GHz grade of the plan), *A* falls within the ``cfg_clk`` cycle after *c*, and ``cfg_ack`` rises at *c* + 3.

Stream and pipeline
~~~~~~~~~~~~~~~~~~~

6. A beat with ``s_axis_tvalid`` = 1 at ``clk`` edge *e* is accepted when the ``clk`` domain is neither in reset nor in its table clear just before *e*.
   A beat that is not accepted is lost and gives no event.
7. The record's event is driven after edge *e* + 6 and sampled at *e* + 7.
   RECORD_EVENTS, OVERFLOW_ROW, OVERFLOW_COL and OVERFLOW_CLU count at *e* + 6.
8. THRESH and AGGRESSOR are read by stage C.
   A write performed at edge *A* applies to every record and drain slot whose C register is loaded after *A*, which are the records accepted at *A* - 3 and later.
9. A record uses the active seeds held just before it is loaded into stage X at *e* + 2.

Drain
~~~~~

10. A DRAIN write performed at edge *A* that starts a drain sets STATUS[0] and DRAIN[0], clears STATUS[2], and records the clear and table fields at *A*.
11. Drain slots are taken in order: tables in the order row, column, cluster (only those named), sets 0 to 127, ways 0 to ``WAYS`` - 1.
    The next slot enters stage X at each edge from *A* + 1 onwards at which I1 holds no record, so a slot enters at edge *x* only if no record was accepted at *x* - 2.
12. A slot entering X at edge *x* reads the entry as written by every record and slot that entered X before it.
    If the entry is valid, its drain event is sampled by the receiver at *x* + 5, and DRAIN_EVENTS counts at *x* + 4.
    A slot of a drain with clear writes an invalid entry, which every record entering X after it sees.
13. STATUS[0] and DRAIN[0] fall at the edge at which the last slot enters X.
    A DRAIN write performed at that edge is ignored.
    If that drain cleared all three tables and no record with a nonzero vector entered stage X at an edge after *A* and before the last slot, the pending seeds become active at that edge and STATUS[1] falls.
    If such a record entered, the seeds stay pending and STATUS[2] rises.
14. A seed write performed while a drain runs changes the pending seeds, which a successful switch at the end of that drain then makes active.
    A seed write performed at the switch edge itself stays pending: the switch takes the pending value held just before that edge, and STATUS[1] stays 1.
15. STATUS[2] rises at the end of every drain that cleared all three tables and was blocked, whether or not a seed was pending.

Resets
------

Both resets are asynchronous at the pins and are synchronized by two flip-flops of their own clock.
Let *k* be the first edge of the domain's clock that samples its reset low, and *j* the first that samples it high again.

.. list-table::
   :header-rows: 1

   * - event
     - ``rst_n`` (``clk`` edges)
     - ``cfg_rst_n`` (``cfg_clk`` edges)
   * - beats still accepted
     - at *k* and *k* + 1
     -
   * - every control flip-flop cleared
     - at *k* + 2
     - at *k* + 2
   * - ``m_axis_tvalid``
     - 0 while ``rst_n`` is low, within 750 ps of its fall
     -
   * - table clear
     - ends at *j* + 129
     -
   * - first beat accepted, first access performed
     - at *j* + 130
     -
   * - first request accepted
     -
     - at *j* + 2
   * - minimum length
     - 4 ``clk`` cycles (5 ns)
     - 4 ``cfg_clk`` cycles (40 ns)

A ``rst_n`` reset clears the pipeline, the tables (through the clear), the registers, the counters, both seed copies, any drain, and the ``clk`` side of the handshake.
Events of records in flight are lost.
The ``clk`` acknowledge can therefore fall while its crossing is under way, so the crossed acknowledge may be low again at the edge after ``cfg_ack`` rises.
The port is still not idle there, and a ``cfg_req`` that the master holds at that edge is not taken as a new request.
``m_axis_tvalid`` is the output flip-flop gated by the ``rst_n`` pin, and the constraints bound that path at 750 ps (the crossing bound less the 500 ps output budget).
The receiver therefore samples it 0 at every edge from *k* + 1 on while ``rst_n`` is low, and at *k* when ``rst_n`` falls early enough in the cycle before *k* for the path and the budget.
After ``rst_n`` rises it stays 0 until the first record accepted after the clear reaches the output.
A ``cfg_rst_n`` reset clears the port state, ``cfg_ack``, ``cfg_rdata`` and the crossing request.
It leaves the address, write enable and write data hold registers as they are, so the ``clk`` side sees a stable access while the request it may already have crossed falls (R16).
It also leaves the mark of an acknowledged request that is still held, so a ``cfg_req`` that stays high through the reset after ``cfg_ack`` rose is not accepted again.
A ``cfg_req`` that is high when the port leaves its reset is accepted at *j* + 2, unless it has stayed high since a ``cfg_ack`` that rose for it; then the next request is accepted once ``cfg_req`` has been sampled low.
The minimum ``cfg_rst_n`` length is far above the three ``clk`` cycles that the request takes to fall on the ``clk`` side, so no new request is accepted while an old one can still be performed.
The resets may be asserted and released in any order and at any time.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - threshold or aggressor write against records in flight
     - rule 8: records accepted at *A* - 3 and later use the new value
   * - seed write against records in flight
     - no effect on any record; the seeds stay pending until a switch (rule 13)
   * - drain slot against records on the same set
     - sequential in stage X order (rule 12); records behind a clear see the invalid way
   * - drain against a full stream
     - the drain waits; slots enter only in empty cycles
   * - DRAIN write while a drain runs
     - ignored
   * - counter read or write against its increment
     - rule 2: the read returns the value before the increment, and the write wins
   * - access to an unused address
     - completes, reads 0, writes nothing
   * - ``rst_n`` before the access is performed
     - the access waits and is performed at *j* + 130 or later, then acknowledged
   * - ``rst_n`` after the access is performed, before ``cfg_ack`` rises
     - if ``cfg_ack`` rises before ``clk`` edge *j* + 128, the access completes with the value read (the read holding register has no reset, R6), and a write's effect was cleared by the reset; otherwise it is performed again at *j* + 130 or later and completes with that result, so a write takes effect once
   * - ``rst_n`` after ``cfg_ack`` rose
     - ``cfg_ack`` stays high until ``cfg_req`` falls, and the access is not performed again (R13)
   * - ``cfg_rst_n`` during an access
     - ``cfg_ack`` may still rise at *k* or *k* + 1, before the reset acts; otherwise the access is not acknowledged, and it is performed once or not at all, depending on whether the crossing request had reached the ``clk`` side, and the master repeats it after the reset
   * - ``cfg_rst_n`` after ``cfg_ack`` rose, with ``cfg_req`` still high
     - ``cfg_ack`` is 0 from *k* + 2, the access is not performed again, and the next request is accepted after ``cfg_req`` has been sampled low, as in rule 5
   * - both resets together
     - each domain behaves as for its own reset alone

1 GHz speed grade
-----------------

The grade ``whinchat_fbd_1ghz`` has the ports, events and registers of this document, with ``clk`` at 1.0 ns and one more pipeline stage, K, between I1 and X.
Every rule above holds for it except the edge counts in the tables below.
Register accesses keep the edges of rules 1 to 5, and at ten ``clk`` periods a ``cfg_clk`` period *A* still falls within the ``cfg_clk`` cycle after *c*.

.. list-table::
   :header-rows: 1

   * - rule
     - in the grade
   * - 7
     - The record's event is driven after edge *e* + 7 and sampled at *e* + 8. RECORD_EVENTS, OVERFLOW_ROW, OVERFLOW_COL and OVERFLOW_CLU count at *e* + 7.
   * - 8
     - A THRESH or AGGRESSOR write performed at *A* applies to the records accepted at *A* - 4 and later.
   * - 9
     - A record uses the active seeds held just before it is loaded into stage K at *e* + 2.
   * - 11
     - The next slot is loaded into stage K at each edge from *A* + 1 at which I1 holds no record, so at edge *t* only if no record was accepted at *t* - 2, and it enters X at *t* + 1.
   * - 13
     - STATUS[0] and DRAIN[0] fall at the edge at which the last slot is loaded into K, and a DRAIN write performed at that edge is ignored. The seeds switch at that edge unless a record with a nonzero vector was loaded into K at an edge after *A* and before it, in which case they stay pending and STATUS[2] rises.

Rule 12 is unchanged: a slot entering X at *x* gives its event at *x* + 5 and counts at *x* + 4.
The synchronized ``rst_n`` reaches each unit through a reset register of its own, so every ``rst_n`` time is one ``clk`` edge later than in *Resets*.

.. list-table::
   :header-rows: 1

   * - event
     - ``rst_n`` in the grade (``clk`` edges)
   * - beats still accepted
     - at *k*, *k* + 1 and *k* + 2
   * - every control flip-flop cleared
     - at *k* + 3
   * - ``m_axis_tvalid``
     - 0 while ``rst_n`` is low, within 500 ps of its fall (the 1.0 ns crossing bound less the output budget)
   * - table clear
     - ends at *j* + 130
   * - first beat accepted, first access performed
     - at *j* + 131
   * - an access performed before ``rst_n`` completes with the value read if ``cfg_ack`` rises before
     - *j* + 129

The minimum lengths and every ``cfg_rst_n`` time are those of *Resets*.
An access that meets ``rst_n`` before it is performed is performed at *j* + 131 or later, and so is one performed before ``rst_n`` whose ``cfg_ack`` rises at *j* + 129 or later.

Three-way derivative
--------------------

The derivative ``whinchat_fbd_w3`` is A0 with ``WAYS`` = 3, so each fail table holds 128 sets of three ways (384 entries).
It has the ports, events, registers and edge timing of this document, with the differences in the table below.
Everything else is as in A0, including the latency of 7 cycles, the reset timing and the register map.

.. list-table::
   :header-rows: 1

   * - item
     - A0
     - three-way derivative
   * - entries of one table
     - 512
     - 384
   * - keys that one set stores
     - 4, and a record of a fifth distinct key overflows
     - 3, and a record of a fourth distinct key overflows
   * - drain slots of all three tables, and drain events at most
     - 1,536 (3 x 128 x 4)
     - 1,152 (3 x 128 x 3)
   * - way field of a drain event (bits 1:0)
     - 0 to 3
     - 0 to 2
   * - ID register (0x0000)
     - 0x46424401
     - 0x46424403
