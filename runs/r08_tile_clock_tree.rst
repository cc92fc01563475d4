r08: the tile's clock tree
==========================

Commit 7eb92f2 (scripts as committed there), 8 threads, from the placed tile
of r07. The tree builder splits ``clk_core`` into a tree for the 128 clock
gates, which it treats as macros, and one for the 3,062 ungated registers::

    [INFO CTS-0011]  Clock net "clk_core" for macros has 128 sinks.
    [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 3062 sinks.

The 16 SRAM clock pins (two banks with ``clk`` and a window with ``wclk`` and
``rclk`` in each unit) are taken off the clock net before the tree is built,
so that they do not form a third, macro tree of their own.

First attempt: each SRAM clock pin was joined to the nearest leaf net of the
register tree. An SRAM clock pin loads 25 fF, about as much as fifty
flip-flops, and the leaves that took one or two of them arrived late. With
placement parasitics at the slow corner the registers ranged from 297 to
524 ps, and every register above 490 ps was on such a leaf, for example the
window writer of unit 1 and its SRAM::

    HIGH 506.98 g_unit[1].u_extend/u_writer/write_enable$_SDFF_PN0_/CLK
    HIGH 524.37 g_unit[1].u_extend/u_window/u_ram/rclk

Fix: every SRAM clock pin now gets a buffer of its own, a copy of the
nearest leaf buffer on the same input net, placed beside the pin
(``flow/scripts/cts_repair.tcl``). The SDC is read again with
``::clock_tree_built`` set, and setup and hold are repaired together at both
corners with 10 ps of hold margin. The platform's HB delay cells are freed
for this repair only.

After the tree, before repair, at the slow corner::

     371.48 source latency g_group[7].u_merge/captured[0]$_DFF_P_/CLK ^
    -164.34 target latency g_group[7].u_merge/u_flags/g_entry[1].u_gate/u_icg/CLK ^
     235.14 setup skew

     301.87 source latency u_config/write_data[50]$_DFF_P_/CLK ^
    -453.74 target latency g_unit[1].u_extend/u_bank_high/u_ram/clk ^
    -185.82 hold skew

The clock gates are clocked about 200 ps before the registers, which costs
the enable paths that much setup. Some SRAM buffers still arrive late, because
the branch buffer whose net they join stands up to 100 um from its leaves,
and the new sink lengthens that net.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold buffers
     - Overflow
   * - after the tree, before repair
     - -60.4 (160 endpoints)
     - -97.0 (4,278 endpoints, worst at SRAM address inputs)
     -
     -
   * - after repair in the tree stage
     - -0.9
     - +9.9
     - 3,999
     -
   * - global route, after its repair
     - +0.04
     - +10.0
     - 180 more
     - 0 (25.6% of resources used)

Figures are the flow's own, with placement and then global-route
parasitics at both corners. Hold repair needed 4,179 buffers in all, about a
tenth of the tile's cells, against the few hundred that a tree with the
gates and SRAMs balanced to the registers would need. The tree's balance of
gated and ungated branches is left as it is in this pass.
