The block is a rectangle about 1.6 times as wide as tall, with the three fail tables side by side between a west strip for the fail stream and an east strip for the events.
The record enters on the west edge, crosses the tables from west to east, and leaves as an event on the east edge.
Everything else enters on the south edge.

Outline
~~~~~~~

Standard cells, taps and SRAMs fill 54% of the core when the floorplan is made.
The floorplan script reads the cell area from the synthesized netlist, so the outline follows the RTL.
The figures below are from run route-1, on the RTL with the restructured ingress count.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - source
   * - standard cells
     - 2,051 um\ :sup:`2`
     - synthesized netlist, by the LEF sizes of its cells
   * - tie cells, one for each tied pin
     - 34 um\ :sup:`2`
     - 777 ties, mostly the SRAMs' write masks
   * - SRAMs
     - 3,371 um\ :sup:`2`
     - 12 x 8.36 x 33.6 um
   * - taps
     - 0.8% of the core
     - measured on the first floorplan
   * - core area
     - (2,085 + 3,371) / (0.54 - 0.008) = 10,256 um\ :sup:`2`
     -
   * - core height
     - 79.92 um
     - square root of area / 1.6, rounded to a multiple of 2.16 um
   * - core width
     - 128.30 um
     - area / height, on the 0.054 um site grid
   * - die
     - 132.62 x 84.24 um
     - core plus 2.16 um on every side

The height is a multiple of eight rows (2.16 um), the least height at which the SRAM pins fall on M4 tracks both at the south and at the north edge.
Rounding the height leaves an aspect ratio of 1.61.
From placement to routing the utilization is held to at most 70%, which leaves room for the clock tree and the hold buffers.
The margin between die and core holds the pins and keeps them off the supply straps, which end at the core edge.

Tables
~~~~~~

Each table has four SRAMs standing upright, flush with the north and the south core edge.
Ways 0 and 1 stand at the north, ways 2 and 3 at the south.
Ways 0 and 2 are mirrored (MY), so that their pins face east, and ways 1 and 3 are placed as drawn, with their pins facing west.
The two SRAMs of a pair thus face a shared pin channel, and the table's merge and classify logic sits in the middle band between the north and the south pair and in the channel.
The back of way 1 of one table abuts the back of way 0 of the next table, which leaves no row too short for a tap.

.. list-table::
   :header-rows: 1

   * - column
     - west edge (um)
     - width (um)
     - contents
   * - west strip
     - 2.16
     - 17.23
     - I0 flops, ``fbd_ingress``, ``fbd_index``
   * - ``u_row_table``
     - 19.39
     - 32.87
     - ways 0 to 3 of the row table
   * - ``u_col_table``
     - 52.26
     - 32.87
     - ways 0 to 3 of the column table
   * - ``u_clu_table``
     - 85.13
     - 32.87
     - ways 0 to 3 of the cluster table
   * - east strip
     - 118.00
     - 12.48
     - ``fbd_format``, ``fbd_regs``, ``fbd_cfg_port``, O flops

A channel is 16.15 um wide between the two pin edges, which leaves 14 um of row between the keep-out halos.
Two facing SRAMs bring 292 signals into the channel (64 read data, 64 write data, 14 address and 2 enable bits each), and about 32 vertical tracks a micron are free on M3, M5 and M7 after the supply straps, so the pins need about 9 um of channel to escape.
The rest holds the hold buffers that the SRAM inputs need after the clock tree, about five buffers for each of 80 timed inputs, 70 um\ :sup:`2` for a pair.
During global placement a partial blockage holds the channel beside the SRAMs to half its density for these buffers.

The tables take 98.6 um of the width, and the two strips share the rest in proportion to their logic.
A count of the RTL by module (run synth-2) gave ingress, index and I0 flops 58% of the logic outside the tables, and the formatter, register file, register port and O flops 42%.

Halos
~~~~~

Every SRAM has a keep-out halo of 1.08 um (four rows) on each side, which the rows are cut around, so no standard cell lies under a macro or beside its pins.
Routing over the SRAMs uses M5 to M7 only, since the SRAM obstructs M1 to M4.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - placement
   * - west
     - ``s_axis_*`` (178)
     - M4
     - spread over the core height in bit order, ``s_axis_tdata[0]`` in the south
   * - east
     - ``m_axis_*`` (66)
     - M4
     - spread over the core height in bit order
   * - south
     - ``clk``, ``scan_en``, ``rst_n``
     - M5
     - ``clk`` at the middle of the edge, the other two 0.96 um to either side
   * - south
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - M5
     - one pair in each seventh of the core width
   * - south
     - ``cfg_*``, ``scan_in[7]``, ``scan_out[7]``
     - M5
     - below the east strip

Signals use M1 to M7 (the placer and router are given M2 to M7, the clock M4 to M7).
M8 and M9 carry only the supply mesh.

Scan chains
~~~~~~~~~~~

Every flip-flop is an ``SDFH`` scan flip-flop, and the 1,893 of them (run route-1) form eight chains.
The clock pin of each flop is traced back through buffers and clock gates to ``clk`` or ``cfg_clk``.
The 87 ``cfg_clk`` flops (``u_cfg_port`` and ``u_cfg_reset_sync``) form chain 7 by themselves, in nearest-neighbour order from ``scan_in[7]``.
The 1,806 ``clk`` flops are cut by x position into seven slices of 258 flops, and chain *k* climbs the west half of slice *k* from ``scan_in[k]`` and comes back down the east half to ``scan_out[k]``.
No chain ends on the first stage of a synchronizer.
``SDFH`` has only an inverted output, so every stage of a chain inverts.

Clock tree
~~~~~~~~~~

``clk`` enters at the middle of the south edge and drives two trees, one for the registers and one for the SRAMs.

The register tree is built by the tree builder from ``BUFx12`` LVT buffers, with clock wires estimated as M5, whose resistance is about a third of the platform's default clock figure.
The tree builder clocks the 19 clock gates from a branch of their own, builds a tree under each gate, and balances the gated registers against the ungated ones with delay buffers.
It leaves each leaf buffer at a branch point of its tree, which can be tens of microns from registers that placement moved away from the rest of their group.
The flow therefore moves every leaf buffer to the centre of its registers, and splits a leaf whose registers spread over more than 24 um in two.
In the three-way derivative the registers behind one gate can lie on both sides of a stacked SRAM column, so that once the leaves have moved, the net above them reaches across the core.
Its build therefore gives each clock net that drives only buffers, and whose loads spread over more than 40 um (width plus height), a level of its own: the loads are halved along the longer side until each group spans at most 40 um, and each group gets a ``BUFx12`` at its centre, so that every load of the net keeps the same depth.
The derivative's table buffers of the SRAM branch stand about 56 um above the branch root, so each of them is driven by a trunk ``BUFx12`` on the south edge below it, and the root net runs along the edge.
A0 and the grade are built without these steps.
``cfg_clk`` has a small tree of its own for the 87 flip-flops of the register port.

The SRAM clock pins (``rclk`` and ``wclk``, 25 fF each) are taken off before the register tree is built, since the tree builder would put them on a macro tree of their own and clock them about 150 ps early.
After the register tree, they hang on a branch of their own, which follows the table columns.

.. list-table::
   :header-rows: 1

   * - level
     - buffers
     - place
   * - root
     - one ``BUFx12``, with pad buffers ahead of it
     - beside the ``clk`` pin
   * - table
     - one ``BUFx12`` for each table
     - in the table's channel, midway between its north and south SRAMs
   * - SRAM
     - one ``BUFx12`` for each SRAM, driving both its clock pins (50 fF)
     - in the channel, just outside the keep-out halo, beside the clock pins

The branch is meant to reach the SRAMs about 60 ps before the mean register clock at SS, so that the read path gains that time and the SRAM inputs, which need 50 ps of hold, need fewer hold buffers.
The stage measures the lead after the branch is built and, while the lead exceeds 75 ps, puts a ``BUFx12`` of about 25 ps ahead of the root, each new one ahead of the one before.
It stops if the lead falls under 45 ps or is still over 75 ps after six pads.
The lead shrinks at FF with the buffer delays.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - SRAM clock lead at SS and FF, after the clock-tree stage
     - 62.4 ps and 33.8 ps, one pad buffer
     - signoff-1
   * - SRAM clock pins ahead of the mean register clock at SS, routed
     - 52.5 to 58.4 ps
     - signoff-1, ``make checks``
   * - mean register clock arrival at SS, TT and FF
     - 263.2, 193.0 and 153.9 ps
     - signoff-1, sign-off
   * - register clock arrivals at SS, port register skew
     - 233.7 to 286.7 ps, 18.9 ps
     - signoff-1, ``make checks`` and sign-off
   * - worst register clock slew at TT
     - 54.2 ps (sign-off's limit 60 ps); 62.3 ps in route-3, before the leaf buffers were moved
     - signoff-1, sign-off
