r27: make signoff from an empty build
=====================================

``make signoff`` of commit ec51c06 in a fresh clone with an empty build
folder, at 8 threads a stage and ``SIGNOFF_JOBS`` = 3, from 19:50. Commit
197e924 (the ECO round's hook for a level's own edits, which leaves the
tile's round unchanged) was pulled in before the tile's ECO round began,
and commits 5a025ed to d6bd4f7 (the egress FIFO's registered full flag, the
top's tap balancing on the routed parasitics and the tiles' input hold
margin in the top's ECO round) before the top's stages began. Nothing of an
earlier build was reused.

Tile
----

The tile was built in 135 minutes: synthesis 4, floorplan 1, placement 5,
the tree 8, global route 5, detailed route 55, the final report 3, the ECO
round 54 (routed clean on its first attempt) and the views 3. The round
entered at exactly r24's figures, so the tile's flow repeats at the pinned
thread count::

    worst slack max -46.83
    worst slack min -21.47
    [INFO FLW-0956] ECO: 1 delay cells at hold endpoints left by repair
    [INFO FLW-0991] ECO: attempt 1 routed clean, the round is applied

Sign-off passed on the tile, and so did every own check of the tile (scan
shift, its bad case, four-state reset, floorplan and its bad case, clock
tree)::

    PASS  record       14 of 14 items passed, 0 s
    figures: synth_cells=42541 die_area_um2=25672 core_area_um2=24984 cell_area_um2=6603.6
      wire_length_um=3.6305e+05 power_mw=81.554 period_ns=0.943 setup_slack_ns=0.00567
      hold_slack_ns=0.000572 timed_endpoints=31850 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS sxt_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The stall bound (6 of 7 cycles), its bad case and the latency check (1,681
seeds) passed as well.

Top
---

The top's global route stopped on congestion after its 30 extra
iterations, 33 minutes into the top's build::

    [INFO GRT-0102] Start extra iteration 30/30
    [ERROR GRT-0116] Global routing finished with congestion.

All 576 congested cells left lie between x = 156 and 236 um and y = 13
and 54 um: the lowest 40 um of the channel between tiles 0 and 1 (185.6 to
193.7 um) and the tiles' edges beside it. Every step that needs the routed top then failed, sign-off and the
top's own checks included.

The tree step had already ended at -456.0 ps of setup on the flow's
estimate (r25's global route: +0.45 ps). The worst paths after the tree,
read again on the tree's database:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Cause
   * - ``u_stall/stall``
     - -459.4
     - the collector's synchronous reset from ``u_reset_mid`` at
       x = 684 um to the west end at 27 um, 1,266 ps of data
   * - ``u_drained/q``
     - -353.0
     - ``u_empty_east`` at 849 um to ``u_drained`` at 354 um, 1.1 ns through
       nine buffers placed in the channels up to y = 131 um
   * - ``g_tile[7].u_tile/bcast_valid``
     - -215.9
     - the broadcast from mid-strip into tile 7
   * - ``u_egress_fifo/rd_data[46]``
     - -68.4
     - ``out_ready`` into the read registers, 64 enables

Most of the top's logic stood in the spine, 12.4 um high along the south
edge, at 9% utilization (10,562 cells, 1,525 um2), while 1,415 cells
(143 um2), mostly repair buffers, stood in the 8 um channels between the
tiles, up to 120 um above the spine. The guides' cells (mid-strip, the
configuration stages at about 357 and 1,012 um) spilled into the nearest
channel, and the spine's nets then ran up and down the channels, where the
power straps leave few tracks. ``u_reset_mid`` was placed freely at
mid-strip, so the collector's reset crossed 660 um in one cycle. Run r25
placed the same logic differently and routed.

Fix
---

Commit c4b094b guides ``u_reset_mid`` to mid-strip and resets the stall
relay and collector from the west end's reset stage, which changes in the
same cycle as mid-strip's. Its placement blockages over the channels
stopped the top's global placement at its first iteration (GPL-0304, the
placer counting every blockage into each guide's fixed area), so commit
c18405b replaced them. The placer keeps every cell that no guide holds out
of all guides, and the record chain's guides covered the whole spine, so
the unguided logic had only the channels. Those guides now take the upper
half of the spine. Run r28 builds the top with both commits.

Not run
-------

The top's sign-off, views, flat timing, gate-level and scan checks had no
routed top. The registered full flag, the tap balancing and the input hold
margin were not reached.
