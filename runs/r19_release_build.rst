r19: both levels from a clean clone of c9552e4
==============================================

``make signoff`` ran from a fresh clone of commit c9552e4 with an empty
``build/`` and an empty home, at 8 threads a stage, from 17:56. It is the
first routed build of the top with the clock trunk rule (56bc4ff) and the
double width and spacing on the spine's near-critical long nets (6e0aabb),
and the first in which the tile's applied ECO round hands on its
``6_final.sdc`` (0b8e638).

Tile
----

The tile's inputs are those of r18, and the tile came out the same: the tree
stage inserted 863 hold buffers and global route 224, detailed routing took
51 minutes and ended clean, and the ECO round rerouted the same 1,590 nets
and routed clean in its tenth pass (violations 4,629, 1,014, 922, 12, 0).
``build-tile`` took 110 minutes. Sign-off gave the figures of r18::

    OPEN  slack        fail setup/func/SS: -0.006588 ns, g_unit[0].u_extend/state[1] to u_tree/g_unit[0].g_high_single.stage_data[12]; 9 of 15852 endpoints miss
    OPEN  slack        fail hold/func/FF: -0.002208 ns, cfg_all to u_config/port_all; 1 of 15852 endpoints miss
    OPEN  clocks       fail port_skew/func/SS/clk_core: 0.060783 ns (at most 0.04715), reset_n_unit[0] at 0.3293, mean 0.3901; 58 of 193 port registers over
    OPEN  clocks       fail slew/func/TT: 64.404 ps (at most 60), g_unit[1].u_position/seed_slot[2]/CLK; 1 of 7431 pins over
    FAIL  record       fail wire_length_um: 3.6283e+05, recorded as 3.5142e+05 (within 7.03e+03)
    SIGNOFF FAIL sxt_tile (not signed off): 25 passed; failed: record; open: slack, clocks

The record row fails because the recorded figures are still r17's; a
``--record`` run of this build rewrites them. Every own check of the tile
passed (scan shift and its bad input, reset X, floorplan and its bad input,
clock tree), as did the stall bound, its bad input and the latency check.

The causes of the two clock misses were read on this build's tree database
(``4_cts.odb``, the flow's placement parasitics):

- Port skew: the 191 registers on port paths were clocked from 391 to
  488 ps, 54 ps ahead of their mean to 43 ps behind it. The tree builder
  balances all 15,852 registers and does not know which are port registers;
  its arrivals fall from the east end (the broadcast port registers, +43 ps)
  to the middle of the tile (the configuration port registers and the reset
  copies, down to -54 ps).
- Clock slew: ``g_unit[1].u_position/seed_slot[2]`` hangs directly on the
  level-4 branch net ``clknet_4_10_0`` beside the leaf buffers that the net
  drives, with 91 ps of slew at the slow corner at this step.

Both are addressed in commit c2994b4 and built in run r20.

Top
---

The top started at 19:46 on the tile's views: placement 19 minutes (global
placement 10.8), the tree 6.3 (3,559 hold buffers), global route 3.5 with no
overflow. Before global routing 153 nets got the spine rule of double width
and spacing (``FLW-0993``), beside the 56 clock trunk nets of the tree
step. Global route's repair (68 hold buffers) ended::

    final | ... | -30.568 | -1677.7 | -38.0 | 2 | u_egress_reset/u_core_reset_sync/first_stage$_DFF_P_/D

On that database, with global-route parasitics, the only setup misses were
the two reset ports to the east end's synchronizers: ``rst_core_n`` to the
core reset synchronizer's first stage -30.6 ps and ``rst_fabric_n`` through
the fabric synchronizer's bypass gate -8.0 ps, against -224.3 ps at the same
stage of r17. Every path between registers passed on both clocks (the
configuration bus to its east stage +0.4 ps, the broadcast to tiles 7 and 0
+1.2 and +1.6 ps, the egress FIFO's read registers on ``clk_fabric``
+11.9 ps).

Detailed routing did not converge. After the first pass it held 21,908
markers, then 3,914, 3,359, 1,449, 1,098 and 907. Of the 907, the report
of the fifth pass names 743 as Rect Only, on 95 nets, every one of them
under a wide rule: the reset chains to the east end, the spine's repeater
nets and the clock trunks. A wire of double width leaves a non-rectangular
joint at each bend and via, which the layers forbid, and the router did not
clear them (about 450 on one layer from the third pass on). The run was
stopped in the sixth pass at 22:23, after 128 minutes of detailed routing on
a machine shared with run r20, and the top's steps of ``make signoff``
failed on the missing route. The top's sign-off, views, flat timing and its
own checks did not run.

A trial kept double spacing and dropped double width on both rules, as the
tree builder's own rule for root nets does on this kit: on a copy of this
run's tree database, with the trunk nets given the new rule in a session of
their own and 140 spine nets getting it before global routing, repair
started at -543.7 ps on the fabric reset synchronizer's bypass gate (r19:
-89.2 ps on its worst endpoint) and stopped::

    [CRITICAL ODB-0445] No undo_updateField support for type dbTechNonDefaultRule

The cause of either is not read. Both wide rules are reverted (83ba0a8,
feaef61), which returns the top's routing to r17's, and with it r17's reset
port and ``clk_fabric`` misses.

Grid study
----------

The top's IR drop (2.39% and 2.30% on r17's layout) was studied on this
run's floorplan database with ``make ir-study`` (the study script, not a
sign-off check): each tile instance draws 81.5 mW and the top's taps 13 mW
at 0.7 V, fed at sign-off's points on the bump pads, with sign-off's M8 and
M9 resistance. The grid as built read 2.42% and 2.33%, within 0.03% of
sign-off's r17 figures at the same tiles (3 on VDD, 5 on VSS). Making one
layer ideal showed M8 as about half of the drop. The chosen variant moves
the second M7 pair half a pitch along and lays M8 at the deck's limits (2 um
straps 1 um apart, the rails alternating): 1.61% and 1.62%, with 47.0% of
M7's tracks left for signals over the tiles (47.3% before). A third M7 pair
gave 1.38% and 1.58% but left 20.9% of M7. The variant is in commit e32a23c
and has not been through a routed build, DRC or sign-off.

Pictures: the placed top of this run is ``sxt_top_placed.png``; the routed
top's west end (``sxt_top_final_west.png``) is still r17's.
