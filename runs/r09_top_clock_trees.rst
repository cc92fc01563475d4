r09: the top's clock trees
==========================

Trial runs of the top's clock tree stage, 4 threads, on a scratch copy of
the top placed against tile views written from the tile's global-route
database (``estimate_parasitics -global_routing``). The tile's slow view gives
its clock tree path as 250 to 397 ps. The figures are the flow's own, with
placement parasitics, and decided the structure of the top's trees; the top
itself was then built again on the tile's final views (r11).

Stock tree builder
------------------

The builder put the tile pins and the clock gates on macro trees and the
top's registers on trees of 14 buffers::

    [INFO CTS-0011]  Clock net "clk_core" for macros has 16 sinks.
    [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 2342 sinks.
     1441.74 source latency u_cfg_west_bus/q[63]$_DFF_P_/CLK ^
     -843.92 target latency g_tile[3].u_tile/clk_core ^
      583.55 setup skew
      831.87 source latency g_tile[7].u_tile/clk_core ^
    -1531.85 target latency g_tile[7].u_chain/local_data[47]$_DFFE_PN_/CLK ^
     -750.25 hold skew

Registers arrived 0.9 to 1.5 ns after the pin, and a tile's registers up to
300 ps away from the top's registers beside it. After repair, setup missed by
285 ps and hold by 402 ps with 3,858 hold buffers.

Trunk with a tap per stretch
----------------------------

A chain of trunk buffers along the spine, one for each stretch (west end,
each tile, east end), each feeding a tap for the stretch's registers and a
buffer for the tile's pin, put each stretch about 95 ps after the one to its
west. A path that runs west then loses that much for every stretch it
crosses: the stall register of tile 7, which the ingress guide had drawn to
the west end, missed by 1,159 ps::

    1096.14 ^ g_tile[7].u_tile/clk_core (sxt_tile)
    1669.67 v g_tile[7].u_tile/stall_req (sxt_tile)
    2520.43 v u_stall/spine_stall[7]$_SDFF_PN0_/D
    1402.11 ^ u_stall/spine_stall[7]$_SDFF_PN0_/CLK   (west end tap)

Balanced tree
-------------

The trunk now runs from the pin to the centre of the taps and then halves
them at each level, with a repeater every 120 um, so every tap lies at about
the same depth (``flow/scripts/top_clock_trunk.tcl``). After the trees below
the taps are built, delay cells ahead of each tap bring the top's registers
to the tile pin's arrival plus the tile's mean tree delay
(``flow/scripts/top_clock_balance.tcl``)::

    [INFO FLW-0985] clk_core_tap_0: 4 delay cells, mean 1223 ps against 1213 ps
    [INFO FLW-0985] clk_core_tap_4: 4 delay cells, mean 1285 ps against 1259 ps
    [INFO FLW-0985] clk_core_tap_9: 3 delay cells, mean 1236 ps against 1238 ps
    [INFO FLW-0985] clk_fabric_tap_0: 0 delay cells, mean 1021 ps against 1021 ps

The ten ``clk_core`` taps lie within 62 ps of each other, and the tile pins
within 46 ps. The stall register of tile 7 still missed by 299 ps, since it
stood at the west end: the ingress guide named all of ``u_stall``. Each
tile's stall register and record chain stage are now guided into the spine
under their tile, and only the collector into the west end.

.. list-table::
   :header-rows: 1

   * - Tree
     - Setup WNS after repair (ps)
     - Hold WNS after repair (ps)
     - Hold buffers
   * - stock builder
     - -285
     - -402
     - 3,858
   * - trunk with a tap per stretch
     - -903
     - +8
     - 1,118
   * - balanced tree
     - -299 (tile 7's stall register at the west end)
     - +7
     - 1,139
