r01: first synthesis at full size
=================================

The first synthesis of both levels was run at ``ELEMENTS`` = 256 on commit
1f74777 (RTL of the tile, extension unit and top), with the flow settings of
``flow/sxt_tile/config.mk`` and ``flow/sxt_top/config.mk`` at that time
(hierarchical synthesis through slang, ``-noabc``, empty adder map, LVT first,
corner WC). The tile is counted with its 12 SRAMs as macros, and the top with
the eight tiles as black boxes.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flip-flops
     - Clock gates
     - Cell area (um2)
     - Estimate (cells)
   * - ``sxt_tile``
     - 49,274
     - 9,056
     - 164
     - 6,332 (13,074 with SRAMs)
     - 26,000
   * - ``sxt_top`` logic
     - 16,493
     - 3,535
     - 16
     - 2,195
     - 14,000
   * - block (8 tiles and top)
     - 410,685
     -
     -
     -
     - 222,000

Yosys report lines (tile, then top)::

    49274 1.31E+04 sxt_tile
    Chip area for top module '\sxt_tile': 13074.147140
    16493 2.19E+03 sxt_top
    Chip area for top module '\sxt_top': 2194.931520

The tile is 90% over its cell estimate while its standard-cell area is close
to the plan's 5,800 um2. Most of the difference is in small cells. Every
``DFFHQNx1`` flip-flop (the scan flop ``SDFHx1`` also has only QN) brings an
inverter, 6,878 inverters in all, and the flag and seed FIFOs with a clock gate
a write account for 10,174 cells. The 16 element groups take 11,456 cells and
the four extension units 10,421.

The requirements allow ``ELEMENTS`` from 192 to 256, and the count moves with
the array, so the parameter was set to the value nearest the estimate. The
result is in the run table.
