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

Top on the tile
---------------

``make build-top FLOW_CORES=12`` of 20a3e5e built the top on this tile from
placement, from 10:29 to 12:25, beside the tile's checks and a CI run (the
top's synthesis was current).

.. list-table::
   :header-rows: 1

   * - Stage
     - r38
     - r36
   * - tree and its repair
     - setup +12.2 ps, hold +8.5 ps, 76 hold buffers
     - +25.2 ps, +5.7 ps, 76
   * - global route
     - no overflow, 422,824 um, 398 buffers on 285 nets, 93 hold buffers;
       setup +25.4 ps, hold +20.8 ps at tile 0's ``scan_in[0]`` against the
       35 ps margin
     - 423,945 um, 267 buffers on 195 nets, 166 hold buffers; +25.9 ps,
       +35.0 ps
   * - detailed route
     - 0 violations, 26 min
     - 0 violations, 32 min
   * - ECO round
     - entry -37.56 ps setup, -0.97 ps hold (-23.8 ps at tile 0's
       ``scan_in[0]``); taps -29.7 to +48.3 ps from their targets before,
       -5.8 to +14.0 ps after; 27 buffers at tile inputs (20 for
       transition), 6 delay cells; after the loops +25.08 ps and -0.25 ps;
       25,299 nets routed again, clean on the first attempt
     - -8.53 ps, +7.79 ps; 31 buffers at tile inputs; +14.66 ps and
       +7.10 ps; 24,168 nets

``make signoff FLOW_CORES=12`` of cd8ebdd then found both levels current and
ran every check from 12:25. It was stopped at 13:05 in the top's sign-off
DRC, once its timing had shown the miss below:

- The tile's sign-off passed again, and so did every own check but two:
  flat timing at FF in both modes (``own-flat-func-fast``,
  ``own-flat-shift-fast``) failed with -0.2 ps of hold from the top's
  ``scan_in[0]`` to ``g_tile[0].u_tile/u_config/port_data[38]`` SI, the
  first register of the tile's chain 0 since this run's tree step. Flat
  setup at SS passed (+249.8 ps on ``clk_fabric``, +285.1 ps on
  ``clk_core`` in the functional mode).
- The top's timing in sign-off's folder read hold -0.1 ps at FF in both
  modes at the same pin, against the tile view's 174.3 ps of hold (r35's
  tile: 150.5 ps); setup at SS in the functional mode was +0.1 ps, from
  ``u_bcast_symbol/q[0]`` into tile 7 (r36: +13.6 ps).
- The round had added one delay cell and a pin buffer ahead of that pin,
  and stopped, since a second cell would have left less than its 10 ps of
  setup on the pin in its own estimate; the routed top reads 40.7 ps of
  setup there at SS.

Second ECO round on the top
---------------------------

``make build-top FLOW_CORES=12`` of f74f162, whose round keeps 5 ps of
setup at a tile input after its delay cells in place of 10, ran the top's
final report, ECO round and views again from 13:06 to 14:05. The round
added 9 delay cells ahead of tile inputs in place of 6, and left +6.35 ps
of setup and -0.25 ps of hold in its own estimate; its 25,302 nets routed
clean on the first attempt. On the routed top:

- The flow's timing with the tile views (the round's SDC at SS and FF)
  reads tile 0's ``scan_in[0]`` at +3.4 ps of hold, but ``scan_in[2]`` of
  the same tile at -7.7 ps of setup at SS, and ``g_tile[7].u_tile/
  bcast_code[0]`` at -4.3 ps.
- Flat timing at FF (``own-flat-func-fast``, ``own-flat-shift-fast``) fails
  with -1.3 ps of hold from ``scan_in[0]`` to tile 0's chain 0 head; flat
  timing at SS in the functional mode passes (+9.5 ps, the tiles' length
  register paths).

The second round is worse (two setup misses and the same hold miss), so
ec30907 returns the margin to 10 ps. The top's sign-off did not run on
either round to its end, and its figures are not recorded.

Open
----

- Tile 0's ``scan_in[0]`` needs 174 ps of hold at FF in the tile's view,
  24 ps more than r35's tile, since chain 0 now begins on
  ``u_config/port_data[38]``; the tree hook replaced chain 0's first
  register, which was ungated and 23.4 ps from the port mean, since it was
  over the hook's 15 ps leaf limit though under sign-off's 47.15 ps. The
  top's setup budget at that pin does not carry enough delay cells. The
  hold wants mending at its source in the tile, then the top and one
  ``make signoff`` of both levels.
- Flat timing at FF reads that pin 4 to 5 ps worse than the top's timing
  with the tile views.
- The first top's setup at SS was +0.1 ps on the broadcast into tile 7,
  where its round had left +25.08 ps in its own estimate.
- The tile's utilization leaves 1.4 um2 of cells under the target.
- The ECO round's first routing session stopped on DRT-1231 again, at a
  scan enable pin that the round had not touched; the second session,
  with that net's wires removed too, routed clean.
- The length register's paths to the extension units remain the tile's
  worst in setup, at +9.5 ps.
