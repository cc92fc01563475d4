r37: the tile with the element live mask
========================================

Run r37 builds the tile on the live mask, which decodes the element mask
from the stored query length in place of 192 live flags (d3a1f66), so that
the routed tile comes back under the 54% utilization target. The build
folder held r36's stages, so the platform copy was current and the tile was
built from synthesis by ``make build-tile FLOW_CORES=12``, from 02:13 to
05:14 on 2026-12-26, its ECO round run again on 17b5bd5 after the first one
stopped (below). The tile's sign-off and own checks then ran on it. A second
tile was built from the clock tree on b2942b2. The top was not built on
either tile.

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
(881645d, b2942b2). ``make build-tile FLOW_CORES=12`` of b2942b2 built the
tile again from its clock tree, from 05:38 to 07:28. In the tree step,
pass 1 hung the leaves of ``g_group[5]``'s flag entry 3 (+25.7 ps) and
``g_group[11]``'s flag entry 1 (+72.2 ps) on their gates' outputs; the
second stayed +60.8 ps from the mean, since the gate's output itself arrives
38.6 ps after the target.

.. list-table::
   :header-rows: 1

   * - Stage
     - second tile
   * - global route
     - no overflow, 425,953 um, 582 buffers on 246 nets, 223 hold buffers,
       setup -16.8 ps; 53.96% of the core
   * - detailed route
     - 0 violations, 49 min
   * - ECO round
     - entry -52.61 ps setup, -8.12 ps hold; after repair +10.84 ps,
       +5.13 ps (10 buffers, 38 resized, 2 clones, 15 hold buffers); 822
       nets routed again, clean on the first attempt

The routed tile is at 53.973% of the core (6.9 um2 of cells below the
target), and the floorplan check passes. ``signoff run signoff/sxt_tile.toml
--record`` on it ended in SIGNOFF FAIL, 25 checks passed (equiv, rtl and
gatesim among them, DRC 0, LVS, routing, power 81.3 mW), and its figures
were not committed. It failed three:

- slack: setup -7.0 ps at SS in the functional mode, on 8 endpoints from
  ``u_config/query_length`` to the extension units' record words (the ECO
  round's own timing gave +10.84 ps).
- clocks: port skew 59.6 ps against 47.15 ps at SS, on the two registers
  of ``g_group[11]``'s flag entry 1 that begin scan chains 6 and 7
  (clock at 452 ps, mean of 197 port registers 392 ps).
- ir: 1.057% on VSS (7.4 mV), at the same clock buffer as on the first
  tile, ``clkbuf_1_0_0_clk_core_regs`` (79.758, 48.6 um), which drives 47
  loads.

Hold passes at +4.7 ps. The cell area is 6,604.3 um2, the wire 348,660 um.

Open
----

- The tile on the present commit has not passed sign-off. The second tile
  needs its port skew, the length register's setup and its IR drop mended,
  then the top on it and one ``make signoff`` remain.
- The two chain-start registers behind ``g_group[11]``'s flag entry 1 gate
  arrive late because the gate's output does; moving them needs the gate
  itself earlier on the register tree, or chains that begin on ungated
  registers.
- On the first tile the length register launched from a leaf at 449 ps,
  near the port registers' mean that the hook aims at, and the extension
  units' gated clock captured at 365 ps. The length register now also
  feeds the mask decode.
- The tile's IR drop was 1.051% and 1.057% on the two tiles against 1.0%
  (r35: 0.976%), worst at the same clock buffer.
- The ECO round's routing can stop on DRT-1231 on pins it did not touch,
  and its last session then lays out every net again, after which the
  repaired slack moves (-24 ps of setup on the first tile). The second
  tile's round routed clean on its first attempt.
- The utilization margin is small: 1.2 um2 of cells on the first tile and
  6.9 um2 on the second.
