r28: the top with half-spine guides and the ECO round's tap balancing
====================================================================

``make build-top views`` at 8 threads a stage, in a build folder of its own
that took r27's tile, its stamps moved to the new folder. The top was built
from synthesis with commit c18405b (the registered egress full flag, the
stall relay and collector reset from the west end's stage, ``u_reset_mid``
in the mid-strip guide, and the record chain guides in the upper half of
the spine). Its ECO round ran three times: the first two stopped in
OpenSTA's property lookup on a hold path end (commits 35b016f and 380d24f
fix the round's hold loop), and the third ran with commit 380d24f. Both
fixes change the ECO script that the tile shares, so the tile's stamps in
this folder were given the script's new hash by hand. The tile's round
selects the same endpoints with either script, since the new loop is the
original one and the block-input part is for the top only.

Placement and the tree
----------------------

With the record chain guides over the whole spine, r27 had left the top's
unguided cells only the channels. In r28 the channels hold 32 cells
(2.9 um2) against r27's 1,415 (143 um2). The tree step ended at -12.1 ps of
setup and +23.0 ps of hold on the flow's estimate (r27: -456.0 ps), and
global route had no overflow (r27: 576 congested cells after 30 iterations)
and ended at +4.0 ps of setup after its repair, with 158 hold buffers.
Detailed routing ended with 0 violations.

Stage times: synthesis and floorplan 18 minutes (synthesis started before
the first attempt's placement stopped on GPL-0304 with channel blockages),
placement 16, the tree 6, global route 4, detailed route 37, the final
report 10, and the ECO round 51 (its third attempt, routed clean on its first routing
session), the final report and GDS 5.

The ECO round's tap balancing
-----------------------------

On the routed parasitics, the taps stood -39.9 to +72.7 ps from the targets
that the tree step had set on its estimate, which confirms r25's and r26's
reading of the trunk's routed branches. The round brought every tap within
6.2 ps of its target, by 13 added delay cells and 20 resized ones::

    [INFO FLW-0965] clk_core_tap_2: 1581.5 ps to 1508.2 ps against 1508.8 ps, 5 steps
    [INFO FLW-0965] clk_core_tap_4: 1542.9 ps to 1499.4 ps against 1505.7 ps, 3 steps
    [INFO FLW-0968] tile pins against the latest (1146.1 ps): -41.4 to 0 ps before, -20.2 to 6.2 ps after
    [INFO FLW-0968] taps against their targets: -39.9 to 72.7 ps before, -6.2 to 6.1 ps after; 13 delay cells added, 20 resized

Tile 2's pin buffer has no delay cell ahead of it, so it stays 20.2 ps
early. The round entered at -51.0 ps of setup and +5.6 ps of hold and left
+12.6 ps and +9.8 ps on its own estimate, with one delay cell at a hold
endpoint, and routed 23,015 nets again.

Sign-off, timing group
----------------------

``signoff run --only timing`` on the routed top, then again with
``--record``, whose figures now stand in ``signoff.csv``::

    FAIL  electrical   13 of 14 items passed, 67 s
            fail pending/slew/*: nothing fails under the pending row sxt_top:electrical:slew/*: remove the row
    OPEN  slack        35 of 36 items passed, 67 s
            fail setup/func/SS: -0.008951 ns (at least 0), u_bcast_symbol/q[6]$_DFF_P_/QN to
              g_tile[7].u_tile/bcast_kind[1]; 2 of 7998 endpoints miss, by 0.0158 ns in all
    PASS  clocks       16 of 16 items passed, 132 s
    figures: period_ns=0.943 setup_slack_ns=-0.008951 hold_slack_ns=0.009722 timed_endpoints=16151

The electrical failure is the pending slew row with nothing left under it:
no pin is over the slew limit (r25: 31 pins, with the repair before routing
of 5cc7d56 first built here). The row is removed.

.. list-table::
   :header-rows: 1

   * - Item
     - r25
     - r28
   * - setup at SS
     - -33.7 ps, 100 endpoints
     - -9.0 ps, 2 endpoints
   * - hold at FF
     - +2.0 ps
     - +9.7 ps
   * - slew at SS
     - 31 pins, worst 361 ps
     - none
   * - taps from their targets on the routed parasitics
     - up to about 90 ps apart between stretches
     - within 6.2 ps after the ECO round

The record chain into tile 7, r25's worst class, no longer misses with the
registered full flag, and the source's paths from ``u_drained`` and the
stall collector meet. The two endpoints left are the broadcast from the
mid-strip stage into tile 7's port registers: about 614 ps of data over
about 500 um, against the tile view's 121 ps of setup at the pin.

Flat timing across the hierarchy (the project's script, both levels'
netlists and parasitics) ran in all four cases::

    FIGURE flat_setup_ns func slow -0.0697
    FIGURE flat_hold_ns func slow 0.0179
    FLAT FAIL (1 failures)
    FIGURE flat_setup_ns func fast 0.2543
    FIGURE flat_hold_ns func fast 0.0006
    FIGURE flat_setup_ns shift slow 0.6554
    FIGURE flat_setup_ns shift fast 0.7883
    FIGURE flat_hold_ns shift fast 0.0006

The functional mode at SS misses by 69.7 ps on the same broadcast into tile
7, ``u_bcast_symbol/q[6]`` to ``g_tile[7].u_tile/u_input/port_symbol[6]``,
as r24 did (-69.2 ps), while sign-off reads -9.0 ps against the tile's
view. Hold passes everywhere: r24's ``scan_in`` misses into tile 0 (-11.3 ps
flat) are gone with the round's 25 ps of hold at the tiles' inputs.

Not run on r28: DRC, LVS, IR, power, the function and netlist checks and
the other own checks of the top. The flow's final report after the ECO
round was not read for IR drop.
