Integration notes
=================

``whinchat_fbd`` is one hard block with its own clock tree, power grid and scan chains.
This document lists what the chip must provide and what it can rely on.
The ports, events, registers and edge rules are in the interface document (:doc:`interface`).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - shift
     - notes
   * - ``clk``
     - 800 MHz
     - 100 MHz
     - drives the stream ports, the pipeline, the tables and the register file
   * - ``cfg_clk``
     - 20 MHz to 100 MHz
     - 100 MHz
     - register port only, asynchronous to ``clk``

The two clocks may have any phase, and ``clk`` must run at least as fast as ``cfg_clk``.
Every path between them passes through the register port's handshake, whose crossings are bounded at 1.25 ns inside the block.

Port timing
-----------

The stream ports are placed on the west (fail stream) and east (events) edges, and everything else on the south edge.
The budgets below are those that the block was closed against, counted from the mean clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1

   * - interface
     - budget outside the block
   * - ``s_axis_*``
     - 625 ps of input delay on ``clk``
   * - ``m_axis_*``
     - 500 ps of output delay on ``clk``
   * - ``cfg_*``
     - 4.0 ns each way on ``cfg_clk``
   * - scan ports in shift
     - 4.0 ns each way
   * - ``rst_n``, ``cfg_rst_n``
     - asynchronous; each is synchronized inside by two flip-flops of its own clock
   * - ``rst_n`` to ``m_axis_tvalid``
     - 750 ps at most inside the block, so that the 500 ps output budget is met one ``clk`` period after ``rst_n`` falls

Every input is assumed to be driven by a ``BUFx4`` and every output to see 4 fF.

Resets and start-up
-------------------

Both resets are active low and may be asserted and released in any order.
Each must stay low for at least 4 cycles of its own clock.
After ``rst_n`` rises the block clears its tables, and it accepts the first record 130 ``clk`` edges after the first edge that samples ``rst_n`` high.
Records sent before then are lost, because the stream has no TREADY.
The register port accepts an access two ``cfg_clk`` edges after ``cfg_rst_n`` is sampled high, and acknowledges it once the ``clk`` domain is out of its reset and table clear.
``m_axis_tvalid`` is held low by the ``rst_n`` pin itself, so no event is sent while ``rst_n`` is low.
A master that keeps ``cfg_req`` high through a ``cfg_rst_n`` reset after ``cfg_ack`` rose does not have that access performed again, and its next request is accepted once ``cfg_req`` has been sampled low.
After power-up ``cfg_req`` must be low at one ``cfg_clk`` edge before the first access, because the mark of an acknowledged request has no reset.

Test
----

The block has 8 scan chains with the ports ``scan_in[7:0]`` and ``scan_out[7:0]`` and the shift enable ``scan_en``, which is also the test enable of every clock gate.
``scan_en`` must be 0 in functional mode.
``rst_n`` must be high while the chains shift, as the shift constraints assume.
Each chain holds flip-flops of one clock domain only, and the chain order and lengths are written by the flow.
The scan flip-flops have inverting outputs, so a chain may invert the shifted data.

Power
-----

The block's supply pins are its M9 straps.
The power grid inside the block was sized for a static drop of at most 2% of the supply on each rail, with 2.5 mW for each SRAM (an estimate).
The chip grid must connect to the M9 straps, and its own drop adds to the block's.

Hand-off views
--------------

The block is handed off in two revisions.
A0 is the routed result of the flow.
B0 is A0 with the buffers of an engineering change order, made on A0's routed database (:doc:`eco`).
In run signoff-4 the ECO added 198 buffers, 191 for data-net transition and 7 for hold, and resized or moved no cell.
That B0 is of the RTL before the register-port and reset mend.
The B0 of the RTL before commit e097c07 (run signoff-9) added 221 cells, 217 for data-net transition and 4 for hold, resized or moved none, and is signed off.
The B0 of the present RTL (run signoff-12) added 347 cells in three rounds, 322 for data-net transition and 25 for hold, resized or moved none, and is signed off.
The outline, ports, pins, clock tree and SRAMs of the two revisions are the same.
In that run the two abstract LEFs were identical, and the timing models had the same arcs, with their own values and pin capacitances and 50.6 um\ :sup:`2` more area in B0.
Each revision is signed off with its own constraints, and its views go into a folder of their own.

.. list-table::
   :header-rows: 1

   * - revision
     - database
     - constraints signed off with
     - sign-off report
     - views
   * - A0
     - ``build/flow/final.odb``
     - ``whinchat_fbd_func.sdc``, ``whinchat_fbd_shift.sdc``
     - ``build/signoff/full/report.json``
     - ``build/views/a0/``
   * - B0
     - ``build/eco/final.odb``
     - ``whinchat_fbd_b0_func.sdc``, ``whinchat_fbd_b0_shift.sdc``
     - ``build/signoff/b0/report.json``
     - ``build/views/b0/``

The B0 constraints are those of A0 with the hold uncertainty of both clocks raised from 5 ps to 10 ps and the data max transition lowered from 250 ps to 160 ps.
The constraint files are in ``constraints/``, and the SPEF and GDS of each revision are beside its database.

``make views`` writes the views of both revisions and then runs ``make views-check``.
``make views-a0`` and ``make views-b0`` write one revision each, and ``make signoff`` runs ``make views`` after the sign-off command and the project's own checks, and the grade's ``make 1ghz-views`` and ``make 1ghz-views-check`` at the end of the grade's chain.
Each folder holds the files below.

.. list-table::
   :header-rows: 1

   * - file
     - what it is
   * - ``whinchat_fbd.gds``
     - the layout; the SRAM cells are empty, since the SRAM view of the kit has no layout
   * - ``whinchat_fbd.lef``
     - the abstract: outline, pins and obstructions on every layer the block uses
   * - ``whinchat_fbd.v``
     - the final netlist, with fillers and taps left out
   * - ``whinchat_fbd.spef``
     - parasitics extracted from the routed database
   * - ``whinchat_fbd_func.sdc``, ``whinchat_fbd_shift.sdc``
     - the constraints of the two modes as the revision was signed off, each in a file of its own
   * - ``whinchat_fbd_ss.lib``, ``whinchat_fbd_tt.lib``, ``whinchat_fbd_ff.lib``
     - timing models of the block, one a corner

The view constraints are written by ``flow/scripts/view_sdc.tcl`` in an OpenROAD session on the revision's final database and SPEF, with SS, TT and FF loaded.
The files that the revision's constraints source are inlined and every comment is kept, so each exception keeps its reason right above it.
Sign-off counts the port delays from the mean clock arrival at the registers, and the view constraints give each of them as a number with the register clock pin it counts from (``-reference_pin``), with the clocks propagated.
That register is the one nearest the mean arrival at all three corners together, while sign-off picks one for each corner, so a port path can differ from sign-off by the spread of the two registers' arrivals.
``scan_en`` is held at 0 in func, as in sign-off.
In shift the view holds the scan enable pins of the scan flip-flops at 1 rather than the port.
OpenSTA disables the rising clock arc of the kit's clock gate (``ICGx1``) while its test enable is held at 1, so a plain session on the port constant would leave the gated registers untimed, which sign-off times.
With the constant on the flip-flops the gates pass the clock, and the shift slacks equal sign-off's (below).

``make views-check`` reads each revision's views in OpenSTA, in one session for each mode and for SS, TT and FF: the corner's Liberty, the view netlist, the view SPEF and the view constraints.
Any warning while reading fails the check.
The one exception is the kit Liberty's warning on timing groups of output pins, which the platform suppresses in every flow step too.
The worst setup and hold slack of each session must be within 2 ps of the revision's sign-off report (``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns``).
The 2 ps allow for the choice of reference register and stay below the smallest hold slack that sign-off reported for A0 in run signoff-1 (3.0 ps at FF).
A missing file, report figure or slack fails the check.

In run signoff-4 the check passed on both revisions in all six sessions of each (three corners in two modes), with the largest difference 1.5 ps (setup at TT in B0, func), and each revision's check took under a minute.
The views of release 1.0 are those of that run, in which both revisions passed sign-off.

Each timing model is written in a session with only its own corner's cells loaded, since with several corners loaded the fast model takes the slow clock-to-output, which hides hold misses at the top.
The models are written from the functional view constraints without ``set_driving_cell``, so that the driving cell of the clock port is not counted into every arc.
The SRAM has a typical view only, so every SRAM arc in the three models is that one view's: the models are estimates where an SRAM is on the path.

The block's clock latency is part of the models.
In run signoff-8 the mean ``clk`` arrival at the registers of A0 was 257.9 ps at SS, 189.0 ps at TT and 150.2 ps at FF, and the ``cfg_clk`` arrival 65.6 ps at SS; the chip's clock tree should deliver the block's clock pin that much earlier than its own registers nearby.
Scan chains 0 to 6 hold 258 ``clk`` flip-flops each and chain 7 the 88 ``cfg_clk`` flip-flops, and each gives the shifted data back as it went in (``make checks``, run signoff-8).

1 GHz speed grade
-----------------

The grade ``whinchat_fbd_1ghz`` has the outline, pins, pin sides, SRAM placement and power grid of A0, so it drops into the same slot.
An integrator of the grade must allow for the differences below.

.. list-table::
   :header-rows: 1

   * - item
     - A0 and B0
     - grade
   * - ``clk``
     - 800 MHz
     - 1 GHz
   * - latency, record to event
     - 7 ``clk`` cycles
     - 8 ``clk`` cycles
   * - first record accepted after ``rst_n`` is sampled high
     - 130 ``clk`` edges later
     - 131 ``clk`` edges later
   * - THRESH or AGGRESSOR write at edge *A*
     - records accepted at *A* - 3 and later
     - records accepted at *A* - 4 and later
   * - crossings and reset inputs, bounded inside the block at
     - 1.25 ns
     - 1.0 ns
   * - ``rst_n`` to ``m_axis_tvalid`` inside the block
     - 750 ps at most
     - 500 ps at most
   * - SRAM power allowed for in the IR-drop analysis
     - 2.5 mW each (estimate)
     - 3.125 mW each (estimate)
   * - constraints signed off with
     - ``whinchat_fbd_func.sdc`` (A0), ``whinchat_fbd_b0_func.sdc`` (B0), and the shift files
     - ``whinchat_fbd_1ghz_func.sdc``, ``whinchat_fbd_1ghz_shift.sdc``
   * - database, views
     - ``build/flow/``, ``build/eco/``; ``build/views/a0/``, ``build/views/b0/``
     - ``build/1ghz/eco/final.odb`` (the routed database after its ECO); ``build/views/1ghz/``

The port budgets are the same in nanoseconds as A0's, and the hold uncertainty and transition limits are those of B0.
The drain and seed rules move from stage X to stage K as the interface document's section *1 GHz speed grade* gives, and a driver that counts edges from a register access must use those counts.
The port flip-flops of the fail stream are on the free ``clk`` in the grade, so the block draws clock power on every cycle, with or without traffic.
In run signoff-8 the mean ``clk`` arrival at the grade's registers was 272.3 ps at SS, 199.3 ps at TT and 158.4 ps at FF, and the ``cfg_clk`` arrival 81.5 ps at SS.
``make 1ghz-views`` writes the grade's views into ``build/views/1ghz/`` with the files of the table above, and ``make 1ghz-views-check`` read them back within 1.2 ps of the grade's sign-off slacks in signoff-9.

Three-way derivative
--------------------

The derivative ``whinchat_fbd_w3`` has the ports, pin sides, clocks, latency and register map of A0 on a smaller outline of its own, with nine SRAMs.
Its views carry the top name ``whinchat_fbd``, like A0's, but with another footprint, so they are delivered as a library of their own and must not be mixed with A0's or B0's views in one library.
An integrator of the derivative must allow for the differences below.

.. list-table::
   :header-rows: 1

   * - item
     - A0 and B0
     - derivative
   * - die
     - 132.62 x 84.24 um
     - 119.61 x 75.6 um
   * - SRAMs
     - twelve ``fakeregfile_128x64``
     - nine ``fakeregfile_128x64``
   * - entries of each fail table
     - 512 (four ways)
     - 384 (three ways)
   * - ID register
     - 0x46424401
     - 0x46424403
   * - register pins
     - under the east strip
     - under the east strip and the cluster table's free quarter, from x = 103.06 um
   * - hold uncertainty and data-net transition signed off
     - 5 ps and 250 ps (A0), 10 ps and 160 ps (B0)
     - 10 ps and 160 ps
   * - constraints signed off with
     - ``whinchat_fbd_func.sdc`` (A0), ``whinchat_fbd_b0_func.sdc`` (B0), and the shift files
     - ``whinchat_fbd_w3_func.sdc``, ``whinchat_fbd_w3_shift.sdc``
   * - database, views
     - ``build/flow/``, ``build/eco/``; ``build/views/a0/``, ``build/views/b0/``
     - ``build/w3/eco/final.odb`` (the routed database after its ECO round); ``build/views/w3/``

Software reads the ID register to tell the derivative from A0, and a drain of every table gives at most 1,152 entries with way numbers 0 to 2.
The port budgets, the crossing bound and the reset timing are A0's.
