r03: synthesis at 192 elements
==============================

After r01 the package was set to ``ELEMENTS`` = 192 (commit 0533198), the
nearest value to the cell estimate that the requirements allow. The tree
that feeds the extension units was changed first (commit a5bd2b9), since with
fixed groups 4u to 4u+3 unit 3 would have had no groups at 12.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at 256 (r01)
     - Cells at 192
     - Flip-flops at 192
     - Estimate
   * - ``sxt_tile``
     - 49,274
     - 42,220
     - 7,470
     - 26,000
   * - ``sxt_top`` logic
     - 16,493
     - 16,507
     - 3,541
     - 14,000
   * - block
     - 410,685
     - 354,267
     -
     - 222,000

Yosys report line of the tile::

    42220 1.21E+04 sxt_tile

The block is still 59% over the estimate of 222,000 cells, and the tile 62%
over its 26,000. The requirements allow no smaller array, and neither padding
nor a cut in function is made. The tile stays within its limit of 52,000
planned cells and the 1.5 times that synthesis may hold. The largest parts
are the four extension units (10,443 cells), the twelve element groups
(8,580) and the FIFOs (7,739). Each flip-flop of the QN-only ASAP7 flops
brings an inverter.
