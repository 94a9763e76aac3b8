1ghz-trial-2: the grade's own RTL placed at 1.0 ns
==================================================

The grade's RTL (``rtl/1ghz/``, latency 8) was run from synthesis to detailed placement three times at ``clk`` 1,000 ps on A0's outline, pins, SRAM placement and power grid, with ideal clocks.
Every run used ``make 1ghz-place`` at 4 threads, with data nets repaired to 123 ps (``REPAIR_SLEW_MARGIN`` = 23) and a closing slew repair after timing repair.
Each took 12 minutes.
The slacks below are from OpenSTA on each placed database at SS with the grade's functional constraints and placement parasitics, worst path per group.

.. list-table::
   :header-rows: 1

   * - path group (func, SS)
     - A, RTL of bench-3
     - B, merge reworked
     - C, B with a 50 ps placement margin
   * - stage K (I1 to K: count tree, hash)
     - +60.5
     - +75.5
     - +75.5
   * - stage X flags (K to X)
     - +509.6
     - +466.8
     - +466.8
   * - SRAM read data to M
     - -3.4 (``m_bits``)
     - +12.2 (``m_way``)
     - +52.9
   * - X to M (key compare against C and W, hit select)
     - +46.6
     - +36.5 (``m_way``)
     - +48.8
   * - merge loop (M to M)
     - +83.6
     - +172.7
     - +172.7
   * - I0 to I1 (twelve 12-bit groups)
     - +204.7
     - +201.5
     - +201.5
   * - event counters (worst is the ``cfg_clk`` crossing)
     - +220.1
     - +268.2
     - +268.2
   * - reset copies to registers
     - +463.6
     - +451.5
     - +451.5
   * - SRAM address and write data
     - +605.9
     - +604.3
     - +604.3
   * - ``s_axis_*`` in (``s_axis_tvalid`` to ``i0_valid``)
     - +224.4
     - +226.1
     - +226.1
   * - ``m_axis_*`` out
     - +295.2
     - +295.5
     - +295.5
   * - ``cfg_clk`` to ``clk`` (1,000 ps bound)
     - +220.1
     - +140.2
     - +140.2
   * - ``clk`` to ``cfg_clk`` (1,000 ps bound)
     - +807.5
     - +764.2
     - +764.2

Run A
-----

Global placement missed by 499.6 ps, and repair closed it to +4.9 ps with 2,253 buffers, stopping at zero because placement repair had no setup margin.
The SRAM read path of ``u_col_table`` way 3 missed by 3.4 ps:

.. code-block:: text

   239.8  239.8 ^ u_col_table.u_way[3].u_sram.u_macro/rdata_out[54] (fakeregfile_128x64)
    58.9  298.7 v _23461_/Y (XNOR2x2_ASAP7_75t_R)
    68.2  366.9 v _23462_/Y (OR4x1_ASAP7_75t_R)
    80.6  447.5 v _23465_/Y (OR5x1_ASAP7_75t_R)
    62.6  510.2 v _23466_/Y (OA33x2_ASAP7_75t_R)
    41.7  551.8 v _23468_/Y (AO31x2_ASAP7_75t_R)
    ...
    30.0  657.2 v _23703_/Y (AND4x1_ASAP7_75t_R)
    53.3  710.5 v gain6613/Y (BUFx2_ASAP7_75t_L)
    ...
    41.9  931.3 v _25101_/Y (OA31x2_ASAP7_75t_R)
           -3.4   slack (VIOLATED)

After the tag compare (551.8 ps) the hit went through the allocate term (no hit in any way, AND4) and its buffer, then five levels of AND-OR into ``m_bits``: 380 ps after the compare.
The merge loop took the same tail, behind the forward select and the 6-bit maximum of the forwarded bits, which was worked out after the select.

Run B
-----

The count and the bit maximum of each way were worked out on each source (the SRAM word, and the entries held in M, C and W, shared by all ways) before the forward select, so that the select follows them.
The count and bits of a record that hits or allocates became a select whose last term is the hit itself: the way's raised count or 1, and the way's bits where the hit way's bits are larger, or the record's.
A record that overflows gets the allocation values, which nothing reads because it is not stored.
The bench, coverage and mutants on the grade's set gave the same result as bench-3.

The merge loop gained 89 ps and the read path 15 ps, and the worst path moved to ``m_way``, whose select still waits for the hit of every way.
Both the read path and the path from X spend about 360 ps in the 20-bit tag compare, which ABC maps as a chain of OR4 and OR5 gates (XNOR, OR4, OR5, OR5, OR5).
ABC takes every register and SRAM output as arriving at 0 ps and its critical depth from elsewhere in the block, so it recovers area on compares that start at the SRAM's 240 ps read.
Its delay target (``-D``, from the clock period) does not change the mapping of the flow's script: a synthesis with ``-D 700`` gave a netlist byte for byte equal to run B's, and its placement an equal database, which also showed that the flow repeats exactly at a fixed thread count.

Run C
-----

Placement repair was given a setup margin of 50 ps (``PLACE_SETUP_MARGIN``, set for the grade only), the 5% of the period that the plan keeps on every path for the tree and routing.
Repair reached +50.6 ps in its own timing, and +48.8 ps on the path from X in the session above, by resizing 7 cells and inserting 3 buffers, at no visible change of area (6,327 um\ :sup:`2` against 6,326).
Every group but the path from X is at 50 ps or more, and that one was read and its RTL changed in run B.

.. list-table::
   :header-rows: 1

   * - figure
     - run A
     - run C
   * - synthesized cells, area
     - 2,133.5 um\ :sup:`2`
     - 2,177.2 um\ :sup:`2`
   * - start utilization (planned about 55%)
     - 54.48%
     - 54.90%
   * - global placement, worst setup
     - -499.6 ps
     - +115.9 ps
   * - repair buffers
     - 2,253
     - 2,266
   * - placed cells, utilization
     -
     - 18,929, 61.70%
   * - SLVT share
     -
     - 1.3% of cells
   * - worst hold at FF, ideal clocks, before hold repair
     - -2.1 ps
     - -3.0 ps

Run C's database is the placement of the grade's build (``build/1ghz/``), on which the clock tree continues.
``make 1ghz-check-floorplan`` passed its 846 checks and the outline check on it (die 132.624 x 84.24 um, A0's), with the grade's start utilization checked against 55% ± 0.5.
Checked against A0's 54% it fails, as it should for the grade's 54.89%.
