Both modes are timed with 40 ps of setup and 5 ps of hold uncertainty on every clock, and with derates of 5% early and late on cells and nets.
The SRAMs have only a typical view, so their delays are derated by 10%, which turns the 218 ps read of the view into 240 ps.
Port delays count from the mean clock arrival at the registers of their clock, so the insertion delay of the tree is not charged to a port.
The figures under *at synthesis* come from a Yosys netlist of the RTL in RVT cells of the SS library, timed with ideal clocks and no wires.
They show where the period goes and are no substitute for timing after layout.

Ports
~~~~~

The budgets follow the ports and clocks of the interface document (section *Ports*) and the modes of *Clocks and modes*.
A port's outside share is its set_input_delay or set_output_delay, and the inside share is what remains of the period after the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - outside, max and min
     - inside
     - at synthesis
   * - ``s_axis_*``
     - func
     - ``clk``
     - 625 ps, 0
     - 585 ps for the input buffer, the wire from the west edge and the setup of I0
     - 29 ps used
   * - ``m_axis_*``
     - func
     - ``clk``
     - 500 ps, 0
     - 710 ps for the clock-to-output of O and the wire to the east edge
     - 113 ps used
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
     - func
     - ``cfg_clk``
     - 4,000 ps, 0
     - 5,960 ps
     - 239 ps used in, 116 ps out
   * - ``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - func
     - ``clk``
     - 625 ps, 0 (half the period)
     - 585 ps
     -
   * - ``scan_in[7]``, ``scan_out[7]``
     - func
     - ``cfg_clk``
     - 5,000 ps, 0 (half the period)
     - 4,960 ps
     -
   * - every port but the resets
     - shift
     - ``clk`` for ``scan_en`` and chains 0 to 6, ``cfg_clk`` for chain 7 and the register port, both at 10,000 ps
     - 4,000 ps, 0
     - 5,960 ps
     -
   * - ``rst_n``, ``cfg_rst_n``
     - both
     - their own
     - 0
     - 1,250 ps to the first synchronizer stage
     - 1 ps used

Chain 7 runs through the ``cfg_clk`` flip-flops of the register port alone, so its scan ports are timed on ``cfg_clk``.
Timed on ``clk`` they would meet their flip-flops only through the crossing bound of 1,250 ps and have no port budget.

Internal paths
~~~~~~~~~~~~~~

The SRAM read path to the M register is budgeted at about 900 ps, as *Forwarding and the merge loop* sets out.
The remaining 350 ps of the period are kept for the clock skew between an SRAM and its M register and for the wires from the SRAM pins, which all lie on the macro's left edge.
The merge loop is held to the same 900 ps, so that neither path sets the clock.
The ingress count of *Ingress* has no SRAM in it and may use the whole period less uncertainty and setup.

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - at synthesis
   * - SRAM read data, with 10% derate
     - 240 ps
     - 240 ps
   * - forward select, tag compare on four ways, hit and victim select, merge
     - 610 ps
     - 626 ps
   * - setup of the M register and uncertainty
     - 50 ps
     - 48 ps
   * - SRAM read path in all
     - 900 ps
     - 913 ps, 337 ps of slack
   * - merge loop, M register through the forward select and the saturating update back to M
     - 900 ps
     - 943 ps, 307 ps of slack
   * - ingress count, I0 through the 144-bit population count to I1
     - 1,200 ps
     - 1,409 ps in RVT, 1,049 ps in LVT

At synthesis the SRAM read path and the merge loop exceed their share by 13 ps and 43 ps, and both still meet the period with ideal clocks.
The ingress count misses its budget by 218 ps in RVT cells alone and meets it by 155 ps in LVT cells.
The flow therefore needs mixed threshold voltages, or the population count takes one of the two spare pipeline cycles that *Pipeline* keeps for it.

Repair targets
~~~~~~~~~~~~~~

The flow repairs to targets a little inside the constraints, so that extraction, the typical corner and the next sign-off revision find margin left.
Both corners, SS and FF, are loaded in every repair.

.. list-table::
   :header-rows: 1

   * - quantity
     - constraint
     - flow's target
     - reason
   * - data-net transition
     - 250 ps
     - 150 ps (``-slew_margin 40``)
     - the next sign-off revision sets 160 ps
   * - setup slack after the clock tree and at global route
     - 0
     - +10 ps (``-setup_margin``)
     - room for the buffering of the SRAM nets that the next revision brings
   * - hold slack
     - 0 with 5 ps of uncertainty
     - +10 ps (``-hold_margin``)
     - estimated against extracted wires, and one corner against two in a session
   * - hold at the SRAM inputs
     - 50 ps of library hold, 5 ps of uncertainty
     - 10 ps of uncertainty and the 10 ps margin
     - the next revision sets 10 ps of hold uncertainty there
   * - SRAM clock lead at SS
     - none
     - about 60 ps, between 45 and 75 ps
     - read path and hold at the SRAM inputs (*Floorplan*, *Clock tree*)

Sign-off also holds register clock pins to 60 ps of transition at TT, well under the 100 ps that the constraints set for the clock network at every corner.

Crossings and resets
~~~~~~~~~~~~~~~~~~~~

``clk`` and ``cfg_clk`` are asynchronous, and every path between them belongs to the handshake of *Register port and clock domains*.
Each such path is bounded by ``set_max_delay 1250 -ignore_clock_latency``, one ``clk`` period, and its hold check is cut.
The clocks are not put in clock groups, so no path between them goes unbounded.
The two reset inputs enter their two-flop synchronizers under the same bound.

.. list-table::
   :header-rows: 1

   * - crossing
     - from
     - to
     - time before use
     - at synthesis
   * - request
     - ``xreq`` on ``cfg_clk``
     - two-flop ``fbd_sync`` on ``clk``
     - synchronizer
     - 1,092 ps of slack
   * - address, write enable and write data hold registers
     - ``cfg_clk``
     - ``fbd_regs`` on ``clk``
     - at least one ``clk`` period
     - 626 ps of slack
   * - acknowledge
     - ``fbd_regs`` on ``clk``
     - two-flop ``fbd_sync`` on ``cfg_clk``
     - synchronizer
     - 1,093 ps of slack
   * - read holding register
     - ``fbd_regs`` on ``clk``
     - ``cfg_rdata`` on ``cfg_clk``
     - more than 20,000 ps
     - 1,045 ps of slack
   * - ``rst_n``, ``cfg_rst_n``
     - pins
     - ``fbd_reset_sync`` of each clock
     - synchronizer
     - 1,230 ps of slack

The hold registers are loaded at the ``cfg_clk`` edge *c* that accepts a request, and the access is performed at the third ``clk`` edge after *c* (interface document, *Register access*).
With their paths bounded to one ``clk`` period, their data settles before the second ``clk`` edge after *c*, a full cycle before the access uses it.
The read holding register is loaded at the access edge *A*, and ``cfg_rdata`` takes it at the third ``cfg_clk`` edge after *A*, more than two ``cfg_clk`` periods later.
For the request, the acknowledge and the resets, the bound keeps the wire delay to the first stage under one receiving period, so that the edge counts of *Register access* and *Resets* hold within the one edge of uncertainty that any synchronizer brings.

Timing exceptions
~~~~~~~~~~~~~~~~~

Each mode's constraints hold seven exceptions, 14 in the two files.
Six are the crossing and reset exceptions of *Crossings and resets*, written alike in both modes, and the seventh holds ``scan_en`` at the mode's value.
The endpoints that each exception matches were measured by ``make exceptions-report`` (``scripts/exception_endpoints.tcl``) on the final database of run signoff-2 (commit 138e23a), with its extracted parasitics and the SS Liberty set, in one session for each mode.
The constraints have not changed since that commit.

.. list-table::
   :header-rows: 1

   * - exception
     - reason
     - endpoints in each mode
   * - ``set_max_delay 1250 -ignore_clock_latency -from cfg_clk -to clk``
     - request into its synchronizer, qualified hold registers into the ``clk`` side
     - 323
   * - ``set_false_path -hold -from cfg_clk -to clk``
     - asynchronous clocks
     - 323
   * - ``set_max_delay 1250 -ignore_clock_latency -from clk -to cfg_clk``
     - acknowledge into its synchronizer, read holding register into ``cfg_rdata``
     - 33
   * - ``set_false_path -hold -from clk -to cfg_clk``
     - asynchronous clocks
     - 33
   * - ``set_max_delay 1250 -ignore_clock_latency -from {rst_n cfg_rst_n}``
     - asynchronous reset inputs into the first stages of their synchronizers
     - 2
   * - ``set_false_path -hold -from {rst_n cfg_rst_n}``
     - asynchronous reset inputs
     - 2
   * - ``set_case_analysis`` on ``scan_en``, 0 in func and 1 in shift
     - the mode
     - not a path exception, see below
   * - in all
     -
     - 716, that is 358 register inputs under a bound and a cut

Each cut has the same ``-from`` and ``-to`` as its bound, and the measurement finds the same endpoints for both.
The crossing and reset endpoints are the same 358 in func and in shift, because no scan chain mixes the two domains and the shift constant leaves the data inputs of the crossing registers timed.

Endpoint groups
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - crossing
     - registers
     - loaded from
     - endpoints
   * - ``cfg_clk`` to ``clk``
     - first stage of ``u_regs.u_request_sync``
     - ``xreq``
     - 1
   * -
     - ``threshold_row``, ``threshold_col``, ``threshold_clu``, ``decoder_bits`` and ``aggressor`` in ``u_regs``
     - ``wdata_hold``, with a write decoded from ``addr_hold`` and ``we_hold``
     - 38
   * -
     - ``pending_row``, ``pending_col`` and ``pending_clu`` in ``u_regs``
     - the same
     - 72
   * -
     - the five event counters in ``u_regs``
     - the same, since a write wins over an increment
     - 160
   * -
     - ``seeds_pending``, ``switch_blocked`` and ``record_seen`` in ``u_regs``
     - a seed write or a drain start, decoded from ``addr_hold``, ``we_hold`` and ``wdata_hold``
     - 3
   * -
     - ``rdata_hold`` in ``u_regs``
     - the register selected by ``addr_hold``, at a read (``we_hold`` low)
     - 32
   * -
     - drain sequencer of ``u_format``: ``drain_busy``, ``drain_clear``, ``drain_tables``, ``drain_table``, ``drain_set`` and ``drain_way``
     - a drain start, decoded from ``addr_hold``, ``we_hold`` and ``wdata_hold``
     - 17
   * - ``clk`` to ``cfg_clk``
     - first stage of ``u_cfg_port.u_ack_sync``
     - ``ack``
     - 1
   * -
     - ``cfg_rdata`` in ``u_cfg_port``
     - ``rdata_hold``
     - 32
   * - reset inputs
     - first stages of ``u_reset_sync`` and ``u_cfg_reset_sync``
     - ``rst_n``, ``cfg_rst_n``
     - 2

The groups add up to 323, 33 and 2.
Synthesis encodes the 2-bit ``drain_table`` in three flip-flops, so the drain sequencer has 17 endpoints where the RTL has 16 bits.
The active seeds and ``ack`` are not reached, because the active seeds load only from the pending seeds at a seed switch and ``ack`` follows the synchronized request alone.
``cfg_rdata`` is loaded from ``rdata_hold`` only at the completion of a read, more than two ``cfg_clk`` periods after the access edge, as *Crossings and resets* sets out.

None of the exceptions is wider than its reason.
The script fails if an endpoint of an exception is in no group that the reason names, if a group is not reached, if a path under a bound is timed by anything but the bound, or if a cut leaves a hold path between the clocks.
It also requires that no other ``cfg_clk`` register and no input port timed on ``cfg_clk`` reaches a ``clk`` register, and that no ``clk`` register other than ``ack`` and ``rdata_hold`` reaches a ``cfg_clk`` register.
The bound then applies only where *Crossings and resets* shows that the data is stable for at least a receiving period before it is used, or where a synchronizer takes it.

The recorded figures
^^^^^^^^^^^^^^^^^^^^

Sign-off records 14 exceptions and 1,432 excepted endpoints (run signoff-2).
Its count takes each path exception of each mode, at SS, and counts the endpoints of the paths that its ``-from`` and ``-to`` select before the cuts are applied, and it adds these counts.
The case analysis is among the 14 exceptions but adds no endpoints.

.. list-table::
   :header-rows: 1

   * - counted
     - func
     - shift
     - both
   * - bound and cut, ``cfg_clk`` to ``clk``
     - 323 + 323
     - 323 + 323
     - 1,292
   * - bound and cut, ``clk`` to ``cfg_clk``
     - 33 + 33
     - 33 + 33
     - 132
   * - bound and cut, reset inputs
     - 2 + 2
     - 2 + 2
     - 8
   * - in all
     - 716
     - 716
     - 1,432

The figure counts every endpoint once under its bound and once under its cut, and once in each mode, so 1,432 stands for 358 register inputs.
The 9,742 timed endpoints are the 4,871 of each mode, so the exceptions move 358 of 4,871 endpoints in each mode (7.3%) from a clocked check to the bound of 1,250 ps.

Case analysis
^^^^^^^^^^^^^

In func, ``scan_en`` at 0 takes the scan-enable pins of the 1,893 scan flip-flops and 19 clock gates out of timing (4,871 endpoints timed, 6,783 without the constant).
The scan inputs stay timed in func, at the periods of their clocks.
In shift, ``scan_en`` at 1 is the mode itself.
In an OpenROAD session with the kit's Liberty, OpenSTA then passes no clock edge through a clock gate, whose test enable is ``scan_en``, and times 2,050 endpoints.
It leaves out the scan enables, the data and scan inputs of the registers behind clock gates, the SRAM write addresses that those registers drive, and 65 output ports.
The sign-off session of run signoff-2 timed 4,871 endpoints in shift, as in func.

Budgets at 1.0 ns
~~~~~~~~~~~~~~~~~

The 1 GHz grade (*1 GHz speed grade*) keeps the uncertainty, the derates and the port delays of A0 in nanoseconds, so every inside share loses the 250 ps by which the period shrinks.
Hold uncertainty is 10 ps on every clock, and data-net transition is held to 160 ps, as for B0.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - outside, max and min
     - inside
   * - ``s_axis_*``
     - func
     - ``clk``
     - 625 ps, 0
     - 335 ps
   * - ``m_axis_*``
     - func
     - ``clk``
     - 500 ps, 0
     - 460 ps
   * - register port
     - func
     - ``cfg_clk``
     - 4,000 ps, 0
     - 5,960 ps, as A0
   * - ``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - func
     - ``clk``
     - 500 ps, 0 (half the period)
     - 460 ps
   * - ``scan_in[7]``, ``scan_out[7]``, and every port in shift
     - func, shift
     - as A0
     - as A0
     - as A0
   * - ``rst_n``, ``cfg_rst_n``
     - both
     - their own
     - 0
     - 1,000 ps to the first synchronizer stage

The 335 ps of the fail stream must hold the input buffer, the wire from the west pins, the synchronous reset and the setup of I0, which takes 205 ps of the 585 ps share on A0's layout.
A clock gate's enable would have far less, because the gate is clocked ahead of its flip-flops by its own branch and the kit's ``ICGx1`` has about 84 ps of setup at SS.
On A0's routed tree the I0 gate of 177 flip-flops was clocked 149 ps ahead of them, so ``s_axis_tvalid`` at its enable keeps -66 ps at 1.0 ns, and the grade puts I0 on the free clock (*1 GHz speed grade*).

The internal budgets are set so that every path keeps 50 ps (5% of the period) at placement with the clock tree's skew allowed for.
The SRAM clock lead of *Floorplan* stays at about 55 ps at SS and is not counted in the read path's budget, because the M register of the worst path of A0 was clocked as early as its SRAM.

.. list-table::
   :header-rows: 1

   * - path
     - budget at 1.0 ns
     - A0 routed at 1.25 ns, logic
     - planned logic
   * - SRAM read data, with 10% derate
     - 240 ps
     - 240 ps
     - 240 ps
   * - tag compare, hit and victim select, merge, into M
     - 645 ps
     - 678 ps
     - about 530 ps, with the merge worked out for each way beside the compare
   * - setup of M and uncertainty
     - 65 ps
     - 63 ps
     -
   * - merge loop, M through the forward select and the merge back to M, with clock-to-output
     - 810 ps
     - 889 ps
     - about 735 ps, with the hit on the way forwarded from M taken from the flags
   * - ingress count, I0 to I1, with clock-to-output
     - 830 ps
     - 852 ps
     - about 720 ps, in 12-bit groups
   * - stage X flags, with clock-to-output
     - 850 ps
     - 1,003 ps, hash and compare in one stage
     - about 400 ps in K (hash) and 350 ps in X (compare)
   * - event counters, with clock-to-output
     - 885 ps
     - 1,052 ps
     - about 600 ps, in two halves with a registered carry flag
   * - stage K count, twelve 4-bit group counts to 8 bits, with clock-to-output
     - 870 ps
     - 912 ps for six 5-bit sums in stage X
     - about 600 ps, as four levels of pairwise sums
   * - synchronized reset to a register or a gate enable
     - 870 ps to a register, 670 ps to a gate
     - 727 ps to the M gate of ``u_format``
     - about 300 ps from a copy in each unit

The A0 figures are from OpenSTA on the routed A0 database of run signoff-5 with its extracted parasitics at SS, and each budget at 1.0 ns is 1,000 ps less the uncertainty, the setup and the skew of that worst path, less the 50 ps that it keeps (the register budget of the reset takes no skew).
The planned figures are estimates from the cells on those paths that the change removes, not from a run.
