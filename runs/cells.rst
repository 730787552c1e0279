====================================
Cell count and the reciprocal table
====================================

The plan sizes the block at about 37,000 standard cells and lets ``RECIP_ENTRIES`` (128 to 512) set the count after trial synthesis.
We counted cells with the flow's own synthesis script (``flow/synth.tcl``, sky130hd ss_100C_1v60, SRAMs as black boxes), by unit before flattening.

First we synthesized the coefficient unit alone with a plain Yosys script, to see what the table is worth:

=============  ======
Entries        Cells
=============  ======
128            7,445
256            7,709
512            7,994
=============  ======

The whole range moves the block by about 550 cells, so no table size reaches 37,000.
512 entries come nearest, and the block now uses them.

.. list-table:: Cells by unit, flow synthesis
   :header-rows: 1

   * - Unit
     - 256 entries
     - 512 entries
   * - ``u_coef``
     - 11,466
     - 11,784
   * - ``u_moment``
     - 7,127
     - 7,127
   * - ``u_apply``
     - 3,323
     - 3,720
   * - ``u_blur``
     - 2,793
     - 2,793
   * - ``u_temporal``
     - 1,766
     - 1,766
   * - five ``kmr_linebuf`` (with ten SRAMs)
     - 3,575
     - 3,575
   * - ``u_stream_in``
     - 835
     - 844
   * - ``u_morph``
     - 746
     - 746
   * - ``u_csr``, ``u_shadow``, ``u_stream_out``, synchronizers, ties
     - 946
     - 946
   * - **total**
     - **32,577**
     - **33,301**

The 256-entry column is the flow's synthesis of the RTL before the last restructuring of the apply unit, so the apply and stream-input rows also carry that change (about 400 cells).
The table's own effect is the coefficient row, 318 cells.
After flattening and clean-up the 512-entry netlist has 33,177 cells, 10% below the planned 37,000.
The design stays at that size: the estimate was made before the arithmetic was fixed, and we neither pad the design nor cut its function.

With the frame-store counts of the temporal unit (ab7822b) synthesis gives 33,824 cells, 9% under the planned 37,000 (run full-6).
