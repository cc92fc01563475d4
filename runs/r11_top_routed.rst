r11: the top routed and signed off, first pass
==============================================

The top was built from its synthesized netlist at commit b61386a (8
threads, 46 minutes to GDS) on the tile's views from r10, with the clock
trees of r09, each tile's record chain stage and stall register guided into
the spine under its tile, the broadcast's mid-strip stage guided to the
middle, and the egress packer guided into the east end.

Placement
---------

The first attempt stopped in detailed placement::

    Total Placement Failures:       1750
    [ERROR DPL-0036] Detailed placement failed.

Repair had inserted 21,201 buffers on 3,741 nets before it. Tracing each
buffer back to its source showed the egress packer (``u_pack``) spread from
the west edge to the east edge, because the egress guide named
``u_egress_pack/``, which matches nothing, and the two configuration stages
spread with it. With the guide naming ``u_pack/``, repair inserted 1,716 and
966 buffers and placement was legal.

Clock trees
-----------

The taps of ``clk_core`` were balanced to the tiles' registers within 33 ps
of their targets, with 3 or 4 delay cells each::

    [INFO FLW-0985] clk_core_tap_0: 3 delay cells, mean 1166 ps against 1185 ps
    [INFO FLW-0985] clk_core_tap_7: 4 delay cells, mean 1245 ps against 1212 ps
    [INFO FLW-0985] clk_fabric_tap_9: 2 delay cells, mean 1047 ps against 1016 ps

Global routing left no overflow (9.8% of resources used, M2 the most at
18.7%). Detailed routing converged in five iterations, and ``check_antennas``
found nothing.

Sign-off
--------

``signoff run signoff/sxt_top.toml -j 8 --record`` with ``patience = 3``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, size, structure, placement,
       macros, grid, routing, lvs, corners, parasitics, sdc, constrained,
       exceptions, power
     - pass
   * - slack
     - setup -308.7 ps at SS in ``func`` (3 endpoints), the stall collector;
       -85.1 ps in ``shift`` on the fabric-ready bound; hold -8.8 to -19.8 ps
       on 2 to 16 scan inputs of tile 4's chain stage
   * - electrical
     - 283 pins over the 320 ps slew limit, worst 7.2 ns on the raw
       ``rst_fabric_n`` net to the east end
   * - clocks
     - one register clock pin at 72 ps against 60 ps at TT; the port
       registers of both clocks pass
   * - crossings
     - 20 crossings unlisted: the Gray pointers' top bit, which synthesis
       merged with the binary count's, and the tiles' constant record kind.
       Both are listed since, and the check passes 8 of 8 on this layout.
   * - equiv, rtl
     - 64 tile scan inputs differ, since the chains passed the top's flops
       between tiles. The stitch keeps the tiles consecutive again.
   * - gatesim
     - every run fails at time 0 on a tile's RTL assertion
   * - drc
     - pass; 188,342 markers in 18 rules that stock blocks break too
   * - ir
     - could not run: the feed points at the bump pad centres lie on no
       wire of their rail, so the M8 and M9 straps of the top's grid do not
       sit under the pad grid that ``scripts/bump_sources.py`` assumes
   * - levels
     - fails, since the tile's own run is not a pass
   * - power
     - 668.7 mW, each tile counted at the 82.35 mW of its own run, which
       includes its 12 x 1.5 mW of SRAMs (review R12)

The worst setup path runs from tile 7's stall register, which the guide had
put under tile 7, to the collector at the west end, 1.2 mm in one cycle. The
plan's stall loop has this register at mid-strip, which halves the run; the
guide now puts every tile's stall register there for the next build.

Gate simulation runs the top's netlists with the tiles' RTL and their
assertions. From a random or all-ones start the top's reset pipeline holds
random values for its first cycles, so a tile sees ``rst_n`` high while its
own registers are still random, and ``a_profile_port`` fires at time 0. The
tile's own gate simulation passes, where the bench drives ``rst_n``.

The project's clock report over all 61,270 ``clk_core`` sinks of the block
(the tiles' registers and SRAMs included) gives insertion 1,267 to 1,442 ps
(mean 1,332 ps) and skew 175 ps at SS; ``clk_fabric`` has 687 sinks at 1,076
to 1,142 ps (skew 67 ps), with the east port registers 63 ps after the west
ones.

The project's own checks on the routed top: scan shift through all nine
chains passes (7,635 to 7,644 flops on the core chains, 671 on the fabric
chain, 61,801 scan flops in all); the four-state reset simulation of the
final netlists passes; SLVT is 1.16% of the top's cells and 0.53% of the
block's; no netlist holds the withdrawn shape. Flat timing across both
levels in ``func`` gives setup -308.7 ps and hold -8.8 ps at SS, and setup
-9.2 ps and hold -19.8 ps at FF. The shift runs of the flat script are not
meaningful yet: to clock the tiles' gated registers it frees ``scan_en``,
and so times paths from that port that the mode holds (-11.5 ns).
