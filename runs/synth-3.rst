synth-3: the derivative's cell count after the register-port mend
==================================================================

The derivative's synthesis grew from 14,316 standard cells (run w3-trial-1, commit 9e1fd01) to 14,925 with the register-port and event-valid mend of commit 1945a1d, while A0 grew from 16,562 to 16,630.
The mend adds one flip-flop and a few gates, so the growth was traced in clones of both commits (``make w3-synth``, and ``make synth`` for A0), each reproducing the recorded counts.

The netlist that Yosys hands to ABC was written out in both clones.
Apart from the mended logic (one flip-flop and four gates more) it is the same at both commits, unit by unit, in gate count and gate kind: the ingress, for example, is 730 AND, 492 XOR, 472 OR, 391 MUX and 249 NOT gates in both.
ABC alone, run on the two written netlists, gives the two counts again, so the mapping is repeatable for one input.
In the mapped netlists the cells that feed the ingress registers grew by 368, although nothing that reaches the ingress changed:

.. list-table::
   :header-rows: 1

   * - cells feeding
     - 9e1fd01
     - 1945a1d
   * - ``u_ingress``
     - 2,064
     - 2,432
   * - ``u_col_table``
     - 1,937
     - 1,996
   * - ``u_index``
     - 383
     - 442
   * - ``u_clu_table``
     - 1,907
     - 1,950
   * - ``u_row_table``
     - 1,961
     - 1,985
   * - ``u_regs``
     - 1,918
     - 1,929
   * - ``u_cfg_port``
     - 226
     - 228

The same netlists were then given to ABC with their cells in other orders (names scrambled and sorted, logic unchanged).
Six orders of the old netlist gave 14,829 to 15,062 cells, and six of the present one 14,620 to 15,061, so the order alone moves the count by about 3%.
A0's count moved little in total, but its units moved by up to 110 cells each way.

.. code-block:: text

   old seed=1  14838 cells     new seed=1  15070 cells
   old seed=3  15049 cells     new seed=3  14629 cells
   old seed=5  15071 cells     new seed=5  15009 cells

(these counts include the nine SRAMs)

The derivative's outline was derived from the first synthesis, which was a low result of this spread.
With the present RTL its floorplan reads 54.69% at the start against the check's 54.0% +/- 0.5%.
The outline is the derivative's footprint for integration and stays frozen, and the miss stays listed in ``signoff/pending``.
Not tried: ``ABC_AREA``, hierarchical synthesis as a fix (it gave about 1,400 cells more than the flat result), and a check of the reordered netlists' equivalence.
