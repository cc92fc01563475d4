r04: placement at 192 elements and the tile outline
===================================================

Both levels were placed at ``ELEMENTS`` = 192 (commit 0533198) with the tile
still at the 168 x 164 um outline that 256 elements had needed. Timing met at
placement (tile +100.4 ps, top +0.8 ps on ``clk_core`` and +0.3 ps on
``clk_fabric``), but the tile's utilization was 47%, well under the 54% of the
plan, and the strip came to about 1,440 um, 8:1 instead of about 7:1.

The width was therefore taken from the netlist as the plan derives it: cell
area with taps and hold buffers plus the twelve SRAMs, at 54% over the 162 um
of rows, less about 2 points kept for the clock tree and hold buffers. That
gave 152.928 x 164.16 um (r05).

.. list-table::
   :header-rows: 1

   * - Run
     - Tile outline (um)
     - Tile utilization
     - Strip (um)
   * - r04
     - 168.048 x 164.16
     - 47%
     - about 1,440 x 180
   * - r05
     - 152.928 x 164.16
     - 52.2%
     - 1,324.4 x 180
