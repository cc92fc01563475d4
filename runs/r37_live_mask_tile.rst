r37: the tile with the element live mask
========================================

Run r37 builds the tile on the live mask, which decodes the element mask
from the stored query length in place of 192 live flags (d3a1f66), so that
the routed tile comes back under the 54% utilization target. The build
folder held r36's stages, so the platform copy was current and the tile was
built from synthesis by ``make build-tile FLOW_CORES=12``, from 02:13 to
05:14 on 2026-12-26, its ECO round run again on 17b5bd5 after the first one
stopped (below). The tile's sign-off and own checks then ran on it. A second
tile build from the clock tree, on b2942b2, was under way when the run's
work was landed. The top was not built on either tile.

First tile
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - r37
     - r35
   * - synthesis
     - 43,274 cells, 7,615 registers; configuration module 848 cells,
       109.1 um2
     - 43,957 cells, 7,807 registers; 1,629 cells, 216.0 um2
   * - placement (SS setup, FF hold, flow)
     - +1.0 ps, -11.7 ps (252 endpoints)
     - +0.6 ps, -11.8 ps (265 endpoints)
   * - tree and its repair
     - 25 hold buffers, setup +2.3 ps, hold +5.7 ps; 53.59% of the core
     - 686 hold buffers, setup +1.0 ps, hold +10.0 ps; 53.96%
   * - global route
     - no overflow, 425,843 um, 584 buffers on 247 nets, 244 hold
       buffers, setup -6.8 ps; 53.96%
     - 438,812 um, 613 buffers on 255 nets, 38 hold buffers, +0.06 ps;
       54.29%
   * - detailed route
     - 0 violations, 45 min
     - 0 violations, 38 min
   * - ECO round
     - entry -40.91 ps setup, -9.25 ps hold; after repair +11.91 ps,
       +5.03 ps; routed clean on its third attempt
     - entry -13.98 ps, -2.38 ps; +11.66 ps, +5.42 ps; third attempt

The first ECO round stopped at the first move of setup repair::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The round starts the incremental global router on the routed database,
whose nets it takes from the stored guides, and setup repair first tries to
remove buffers. Removing one merges the global routes of its two nets, and
that merge found no segment at the buffer's pin. With buffer removal left
out of the round's repair (17b5bd5), the round repaired setup with 7
buffers, 27 resized cells, 2 clones and 2 pin swaps, hold with 5 buffers
and 1 delay cell, and routed 1,526 nets again. Its first two routing
sessions stopped on DRT-1231, on ``g_group[7].u_merge/captured[14]`` SE
and then on ``g_group[0].u_merge/u_flags/g_entry[2].entry[4]`` SI, and its
third session routed all 45,460 nets again from the guides and was clean.
The round took 100 minutes.

Sign-off of the first tile
--------------------------

``signoff run signoff/sxt_tile.toml --record`` on the first tile ended in
SIGNOFF FAIL, 23 checks passed. Its figures were not committed.

- equiv, rtl and gatesim fail: 10 registers of
  ``g_group[11].u_merge/u_flags/g_entry[1]`` load on every cycle, and the
  final netlist's ``dense`` bench run stops making progress. The clock tree
  hook had hung a leaf of that flag entry's gated clock,
  ``clknet_2_0__leaf_g_group[11].u_merge/u_flags/g_entry[1].entry_clk``,
  on the register tree (``clknet_leaf_91_clk_core_regs``): two of the
  entry's registers begin scan chains 6 and 7, so the leaf counted as a
  leaf of port registers, 72.2 ps after their mean, and the hook moved such
  leaves to another tap. The same check passed on r35's tile, where every
  chain began on a register of the ungated tree.
- slack: setup -12.3 ps at SS in the functional mode, on 12 endpoints from
  ``u_config/query_length`` to the extension units' record words; hold
  -0.035 ps at FF on one scan path. The ECO round had left +11.91 ps and
  +5.03 ps before its last routing session, which laid out every net again.
- ir: 1.051% on VSS (7.36 mV at ``clkbuf_1_0_0_clk_core_regs``), over the
  tile's 1.0% (r35: 0.976%).
- Passing: DRC (0), LVS, routing, placement, clocks (port skew 71.1 ps),
  electrical, crossings, bench, coverage, mutants and the rest. Cell area
  6,610.0 um2, utilization 53.995%, 348,750 um of wire, 81.4 mW, 39,409
  timed endpoints.

The project's own checks on the first tile pass: the floorplan check, with
utilization 53.995% of the core at or under the 54% target (shown as
54.0%), and its bad case; scan shift through 7,431 flops on 8 chains;
four-state reset; clock tree report. The utilization leaves 1.2 um2 of
cells below the target.

Second tile
-----------

The hook now moves a leaf of port registers only between nets of the
register tree, and a leaf behind a clock gate only up its own gate's tree
(881645d, b2942b2). In the second build's tree step, pass 1 hung the leaves
of ``g_group[5]``'s flag entry 3 (+25.7 ps) and ``g_group[11]``'s flag entry
1 (+72.2 ps) on their gates' outputs, and the second stays +60.8 ps from the
mean, since the gate's output itself arrives 38.6 ps after the target. The
port registers' spread after the moves is -31.0 to +57.0 ps in the flow's
estimate. The build was in its later stages when the run's work was landed,
and its figures belong to the next run.

Open
----

- The tile on the present commit has not passed sign-off. The second
  build, then the top on it and one ``make signoff`` remain.
- The setup misses after the ECO round's last routing session, which lays
  out every net again, and the IR drop of 1.05% may come back on the second
  tile. The length register feeds both the extension units and the mask
  decode, and the units' paths from it are the tile's worst.
- The utilization margin is small: 1.2 um2 of cells on the first tile.
