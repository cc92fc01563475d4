r05: both levels placed at 192 elements
=======================================

Commit 8be1362, 8 threads. The tile is 152.928 x 164.16 um with four unit
columns (a 21 um logic channel, then bank 0, bank 1 and the window, R0, pins
toward the channel) and a 44 um south band. The strip is 1,324.4 x 180 um:
west end 28.08 um, eight tiles, channels of 8.06 to 8.11 um, east end
14.04 um, spine 12.42 um. The floorplan check passed all 49 items at each
level. Synthesis maps to LVT; after placement 10 tile cells (0.02%) and 338
top cells (2.0%) are SLVT.

Placed timing at the slow corner, ideal clocks::

    sxt_tile  slow  clk_core    max  worst     -4.3 ps  total  -4.3 ps  failing endpoints 1
    sxt_tile  fast  clk_core    min  worst     -9.9 ps  total -1655.8 ps  failing endpoints 233
    sxt_top   slow  clk_core    max  worst     17.2 ps
    sxt_top   slow  clk_fabric  max  worst     65.1 ps

The tile's worst path runs from the query length register in the tile's
configuration block to the end-of-phase compare of extension unit 0, an
8-bit ripple compare behind a buffer of fanout 62, into ``end_qpos[7]``::

    u_config/query_length[0]$_SDFFE_PN0P_/QN   60.9
    g_unit[0].u_extend/place3438/Y (BUFx10)   576.7
    g_unit[0].u_extend/end_qpos[7]/D          890.9   required 886.7   slack -4.3

The miss is 0.5% of the period, inside the 5% that this stage allows. A
registered copy of the last query position in each unit would remove the
subtract and the long wire from the step loop. The fast-corner hold misses
are at the SRAM inputs before the clock tree and hold repair.

The top's worst ``clk_core`` path is the record chain's empty flag of tile 4
to the east snapshot register (+17.2 ps), and the worst ``clk_fabric`` path a
scan hop at the ingress FIFO (+65.1 ps). With all path groups the top showed
-279.2 ps (TNS -19.6 ns, 74 endpoints) on its maximum-delay bounds. 73 of
them start at ``rst_fabric_n`` on the west edge and pass the ``test_mode``
bypass of the east end's reset synchronizer into the egress FIFO, 1.3 mm at
the functional period. That path exists only in the shift mode, where the
tester drives the resets as static inputs. The flow now holds ``test_mode``
at 0, and the reset bound follows the mode's core period (r06). The 74th is
the fabric-ready level from the east end to the core's synchronizer at the
west end, a crossing bounded by 943 ps across the strip.

Pictures: ``runs/sxt_tile_placed.png`` and ``runs/sxt_top_placed.png``, made
by ``flow/scripts/save_layout.tcl`` from the placed databases and reduced to
eight colours.
