r38: the tile's tree fixes for the length register, the chain heads and the rail ends
=====================================================================================

Run r38 builds the tile on the live mask again from its clock tree, with
the tree hook of cbb08d0, to mend the three items on which r37's second
tile failed sign-off (run record "r37: the tile with the element live
mask"). ``make build-tile FLOW_CORES=12`` ran from 08:45 to 10:29 on
2026-12-26; the synthesized netlist and the placement are r37's, whose
stamps the build found current. The tile's sign-off and own checks then ran
on it, beside the top's build on it.

Tree step
---------

- The nine registers of ``u_config/query_length`` moved to a leaf of their
  own on ``clknet_2_0_0_clk_core_regs``, from 463.8 ps to 410.0 ps in the
  step's estimate, against a target of 417.2 ps (40 ps ahead of the
  registers' mean).
- Chains 0, 5, 6 and 7 begin on other registers: chain 6 on
  ``g_group[11].u_merge/u_flags/write_pointer[1]`` (-3.1 ps from the port
  mean) and chain 7 on ``g_group[6].u_merge/seed_tag_word[1]`` (-3.3 ps),
  in place of the two registers behind ``g_group[11]``'s flag entry 1 gate
  (+57.0 and +56.9 ps). Chain 7 still ends on a register behind a gate,
  ``g_group[11].u_merge/u_flags/g_entry[0].entry[6]``, -10.6 ps from the
  mean, which the hook reports.
- 75 clock drivers moved past the first M5 strap of their rows, among them
  ``clkbuf_1_0_0_clk_core_regs`` and ``clkbuf_sram_tap_4``, which r37's
  second tile had side by side in a rail's dead end.
- Repair after the tree: 13 buffers and 27 hold buffers, setup +0.89 ps and
  hold +4.15 ps against the step's margins (r37's second tile: +2.29 and
  +5.68).

.. list-table::
   :header-rows: 1

   * - Stage
     - r38
     - r37, second tile
   * - global route
     - no overflow, 425,979 um, 578 buffers on 246 nets, 158 hold buffers,
       setup +0.04 ps; 53.94% of the core
     - 425,953 um, 582 buffers on 246 nets, 223 hold buffers, -16.8 ps;
       53.96%
   * - detailed route
     - 0 violations, 32 min
     - 0 violations, 49 min
   * - ECO round
     - entry -35.15 ps setup, -11.13 ps hold; after repair +10.87 ps,
       +5.08 ps (1 buffer, 13 resized, 1 clone, 114 hold buffers); its
       first routing session stopped on DRT-1231 at
       ``u_input/u_skid/g_entry[10].entry[5]`` SE, and the second routed
       1,869 nets clean
     - entry -52.61 ps, -8.12 ps; +10.84 ps, +5.13 ps; 822 nets, clean on
       the first attempt

The routed tile is at 53.993% of the core, 1.4 um2 of cells under the 54%
target.

Sign-off of the tile
--------------------

``signoff run -j 4 signoff/sxt_tile.toml --record`` ended in SIGNOFF PASS,
28 checks passed (not applicable: frozen, antenna, rebuilt, levels, faults
and record, the last since the run records). Its figures are in
``signoff.csv``.

- Setup +9.5 ps at SS in the functional mode, still from
  ``u_config/query_length`` to ``g_unit[0].u_extend/rec_word[8]`` (r37's
  second tile: -7.0 ps); hold +3.15 ps at FF.
- Port skew 36.5 ps at SS against 47.15 ps, on ``u_input/port_valid``, 0 of
  196 port registers over (r37: 59.6 ps).
- IR 0.909% on VSS and 0.868% on VDD, both worst at
  ``g_unit[3].u_extend/u_window/u_ram`` (r37: 1.057% on VSS at the clock
  buffer).
- Cell area 6,609.5 um2, 348,507 um of wire, 81.34 mW, 39,409 timed
  endpoints; DRC 0, LVS, equivalence, RTL and gate simulation pass.

The project's own checks on the tile pass: the floorplan check (53.993%),
scan shift through the 8 chains, four-state reset and the clock tree
report.

Picture: the routed tile in ``sxt_tile_final.png``.

Open
----

- The top on this tile and one ``make signoff`` of both levels remain.
- The tile's utilization leaves 1.4 um2 of cells under the target.
- The ECO round's first routing session stopped on DRT-1231 again, at a
  scan enable pin that the round had not touched; the second session,
  with that net's wires removed too, routed clean.
- The length register's paths to the extension units remain the tile's
  worst in setup, at +9.5 ps.
