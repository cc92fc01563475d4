r41: the top's scan chains begin on a head register, from synthesis
===================================================================

Run r41 is ``make signoff FLOW_CORES=12 SIGNOFF_JOBS=3`` of 17e4ce0, on a
new machine, from 00:35 to 05:13 on 2026-12-29. The build folder held the
tile built by ``make build-tile FLOW_CORES=12`` of e8f66d2 from an empty
folder (22:32 to 00:34, the same figures as r39 at every stage) and the
top's synthesis of 17e4ce0's RTL. 17e4ce0 changed the scan stitch, which
the tile's placement stamp hashes, so the run built the tile again from its
placement, and then the top from its floorplan.

Why the head register
---------------------

An unfinished top build on r39's tile, in the session before (on the earlier
machine, not recorded as a run of its own), showed the hold at tile 0's
scan inputs again: after global routing setup +25.13 ps and hold +23.28 ps
at ``g_tile[0].u_tile/scan_in[2]``; at the ECO round's entry, on the routed
wires, -28.01 ps and -23.02 ps; after the round's loops +25.01 ps and
-2.81 ps at the same pin, where the round's block-input step stopped on its
10 ps setup margin. The session ended in the round's routing. In r38 the
same step had stopped at -0.25 ps, and sign-off read -0.117 ps.

Tile 0's scan inputs came from the ``scan_in`` ports, whose input delay is
30% of the period and counts from the mean clock arrival at the top's
registers. The top's clock taps are HB4 delay cells set at SS, and their
delay falls less from SS to FF than the tile's buffer tree, and the taps
differ among themselves: on this run's global-route database, with
parasitics estimated from placement, the head register's clock arrives
88 ps after the port budget's reference register at FF (1,207 ps against
1,119 ps without derate) where the two lie within 6 ps at SS. The path
from the port into tile 0 therefore needed hold delay at FF that the setup
left over from the port's 30% and the tile's 60% could not carry.

17e4ce0 puts an 8-bit ``sxt_spine_data`` stage on ``scan_in[7:0]`` at the
west end (``u_scan_head``). Its inverted output feeds tile 0, so each core
chain is one inverting scan stage longer. The stitch links ``scan_in[k]`` to
the head register's SI, leaves tile 0's ``scan_in[k]`` on the register's
QN, and deals the 8 heads to no chain's share; the scan shift check counts
the head stage.

Tile
----

The tile's stages repeated r39's to the figure: 425,979 um of global route,
repair after the tree at +0.89 ps and +4.15 ps, detailed routing with 0
violations in 38 minutes, the ECO round's scan input step with the same 7
delay cells, its first routing session stopped on DRT-1231 at
``u_input/u_skid/g_entry[10].entry[5]`` SE and its second routed 1,937 nets
clean. ``build-tile`` took 104 minutes.

Sign-off of the tile: SIGNOFF PASS, 29 checks, in 9 minutes. Cell area
6,609.93 um2, 53.995% of the core, 348,497 um of wire, 81.34 mW, the same
as r39. Every own check of the tile passed: the floorplan check and its bad
input, scan shift and its bad inputs, four-state reset, the clock tree
report.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - r41
     - r38's first top
   * - placement, tree and its repair
     - 02:19 to 02:41; the stitch put one head and 8 tiles on each core
       chain (365 or 366 of the top's flops each); 286 hold buffers
     - 76 hold buffers
   * - global route
     - 423,947 um, 269 buffers on 189 nets, 82 hold buffers; setup
       +25.91 ps at ``u_scan_head/q[0]`` D (the port path), hold +35.06 ps
     - 422,824 um; +25.4 ps, hold +20.8 ps at tile 0's ``scan_in[0]``
   * - detailed route
     - 0 violations, 31 minutes
     - 0 violations, 26 minutes
   * - ECO round
     - entry -38.36 ps setup, -14.45 ps hold; taps -75.7 to +32.3 ps from
       their targets before, -9.2 to +32.3 ps after (``clk_core_tap_5`` has
       no delay cell ahead of it); 27 buffers at tile inputs, all for
       transition, and no delay cell at a tile input; 1 hold buffer; after
       the loops +30.68 ps and +9.54 ps; 24,201 nets routed again, clean on the first attempt; ``build-top`` took 115 minutes
     - -37.56 ps, -0.97 ps; 27 buffers, 6 delay cells; +25.08 ps and
       -0.25 ps

Sign-off of the top ran for 58 minutes (57 of them the DRC deck) and
ended in SIGNOFF FAIL with 28 checks passed and two failed, ``slack`` and
``record``, on the pending list and the record alone:

- ``slack``: the top's timing passes in both modes at both corners, setup
  +17.7 ps at SS into ``g_tile[4].u_tile`` and hold +6.1 ps at FF at
  ``g_tile[1].u_chain/out_data[57]``; it failed on the two hold rows of
  ``signoff/pending`` for tile 0's ``scan_in[0]``, under which nothing
  fails any more.
- ``record``: cell area 3,254.3 um2 against the recorded 3,220.0 (within
  2%), so the pending row on it no longer applies; excepted endpoints
  11,534 against the recorded 11,510 failed the record's bound. Other
  figures: 387,230 um of wire, 661.8 mW, 16,599 synthesized cells (8 more
  flops than before the head registers, among other changes), 19,805 timed
  endpoints, IR 1.60% on VSS.
- DRC, LVS, routing, equivalence, RTL, gate simulation, crossings, clocks,
  power and IR passed.

The project's own checks on the top: scan shift through the 9 chains passes
(each core chain 7,791 to 7,799 stages with its head, 63,054 scan flops),
so do four-state reset, the floorplan check and its bad input, the views and
their bad input, the clock tree report, the SLVT share (1.07% of the top's
cells), the withdrawn shape and flat timing at FF in both modes (hold
+3.7 ps). Flat timing at SS
fails in both modes (``own-flat-func-slow``, ``own-flat-shift-slow``): setup
passes (+9.8 ps on ``clk_core``, the tiles' length register paths; +37.7 ps
on ``clk_fabric``), but hold at SS reads -0.1 ps from tile 7's
``u_records/rec_data[44]``, the last register of its chain 4, to
``u_egress_fifo/g_entry[5].stored[43]`` SI, the first top flop of chain 4
after tile 7. Sign-off's timing with the tile's view passes at that pin,
and the ECO round's own timing did too (its worst hold was +9.54 ps).

After the run, the two hold rows and the cell area row left
``signoff/pending``. On the same build, ``signoff run --record --only
exceptions`` and ``--record --only placement,size,power,slack,constrained``
(each with its own ``--out``) wrote the top's figures to ``signoff.csv``;
its ``slack`` then passed with 36 of 36 items. The wire length stays r36's
(388,052 um, 0.2% above r41's), since the routing check was not run again.

Open
----

- The flat hold at SS on the scan hop from tile 7's chain 4 into the top
  (-0.1 ps): the top's ECO round times that pin with the tile's view, which
  reads it about 10 ps better than flat timing.
- One ``make signoff`` of the landing commit, with the pending list and the
  record as they now stand.
- The tile's placement stamp hashes the scan stitch, which the top's change
  touched, so the tile was built again from its placement with the same
  result.
