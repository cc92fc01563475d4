r35: make signoff from an empty build with the element live flags and the timed scan mode
=========================================================================================

Run r35 builds both levels from an empty build at 12 threads a stage
(``FLOW_CORES=12``) and judges them. The tile was built by ``make
build-tile FLOW_CORES=12`` in a clone of commit 948802d (the element live
flags and the ``shift`` mode that holds ``test_mode`` alone), from 12:47 to
15:32 on 2026-12-25. Its sign-off figures were then written to
``runs/signoff.csv`` by ``signoff run --record`` (4a008e7), since the live
flags move its cell count by 3.3%. The top was begun by ``make build-top``
at the same commit and stopped in its detailed route at 16:23, and
``make signoff FLOW_CORES=12`` of commit 027174a in the same build folder
took it from its detailed route to the end, found every tile stage current
by its stamps and ran the checks. The pending list of 81ace82, written from
the top's timing below, was pulled in while the top's checks ran. Commits after 948802d change no input of
a flow stage.

Tile
----

.. list-table::
   :header-rows: 1

   * - Stage
     - r35
     - r30
   * - synthesis
     - 43,957 cells
     - 42,541 cells
   * - placement (SS setup, FF hold, flow)
     - +0.6 ps, -11.8 ps (265 endpoints)
     - as r24
   * - tree and its repair
     - 686 hold buffers, setup +1.0 ps, hold +10.0 ps
     - 4 hold buffers
   * - global route
     - 438,812 um, 613 buffers on 255 nets, 38 hold buffers, setup +0.06 ps
     -
   * - detailed route
     - 0 violations, 38 min
     - 0 violations
   * - ECO round
     - entry -13.98 ps setup, -2.38 ps hold; after repair +11.66 ps,
       +5.42 ps; routed clean on its third attempt
     - as r24
   * - sign-off
     - PASS, 27 checks; setup +5.9 ps, hold +4.0 ps
     - PASS, 28 checks; setup +5.7 ps, hold +0.6 ps

The ECO round's first two routing sessions stopped on DRT-1231 (a pin
without an access point: ``g_group[2].u_merge/u_flags/g_entry[3].entry[22]``
SI, then ``g_group[9].u_elements/subject[48]`` SI), on nets the round had
not touched, and its third session routed every net again from the guides
(45,582 nets) and was clean. The round took 103 minutes.

The ``shift`` mode now times ``scan_en`` and the registers behind the clock
gates. The tile's timed endpoints rose from 31,850 to 40,369. The worst
``shift`` setup paths start at ``scan_en`` (input delay 6.0 ns of the
10 ns clock) and end at the extension units' writer registers with
+2,011 ps; the worst ``shift`` hold is +4.0 ps at FF, between two flag FIFO
entries behind their clock gates, the same figure as the functional mode's.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - r35
     - r32
   * - tree and its repair
     - setup +9.74 ps, hold +7.91 ps, 3,811 hold buffers (4,945 endpoints
       under hold at entry, worst -74.9 ps on ``scan_en`` to the ingress
       FIFO's SE pins)
     - +5.49 ps, -6.18 ps, 77
   * - global route
     - no overflow, 419,015 um; 237 fanout violations, 398 buffers on 272
       nets, 135 hold buffers; setup +25.4 ps, hold +31.2 ps
     - 418,378 um, +26.1 ps, +15.6 ps
   * - detailed route
     - 0 violations, 44 min
     - 0 violations
   * - ECO round
     - entry -82.90 ps setup, -16.00 ps hold; taps -60.0 to +40.2 ps
       from their targets before, tap 5 +10.9 ps after; 34 buffers at tile
       inputs (23 for transition); after the loops +7.51 ps and +8.28 ps;
       24,121 nets routed again, clean on the first attempt
     - -45.99 ps, -18.01 ps

The top's own ``signoff run`` was stopped in its DRC (181 of 490 windows)
when the session's work was landed, so r35 gives the top no verdict. A
``signoff run --only slack,electrical,clocks`` on the final database, run
beside the top's abstract step, gave:

- functional mode: setup +3.1 ps at SS, hold +3.1 ps at FF (r33: hold
  -1.8 ps on the scan input ports into tile 0, which pass now);
- shift mode: hold +3.1 ps at FF; setup -10.4 ns at SS (-8.1 ns TT,
  -7.0 ns FF) on 3,614 of 11,609 endpoints, every one from ``scan_en``;
- electrical and clocks pass.

The shift misses have two causes. The crossing bound of 943 ps between
``clk_core`` and ``clk_fabric`` (``set_max_delay -ignore_clock_latency``)
also binds ``scan_en``, whose input delay is given against both clocks, so
the path from its ``clk_fabric`` arrival (3.0 ns of input delay) into the
egress FIFO's core-clocked entries is held to 943 ps::

    Startpoint: scan_en (input port clocked by clk_fabric)
    Endpoint: u_egress_fifo/g_entry[0].stored[40]$_DFF_P_
    Path Group: path delay
                         11.2968   data arrival time
      0.9430    0.9430   max_delay

Apart from that bound, ``scan_en`` misses by 323 ps at SS into the east
end's core registers (``u_pack/records[16]``): the flow drops the setup
checks from ``scan_en``, and its top net became a series of about 90
placement and fanout buffers, 7.0 ns from the port to the egress FIFO at SS.
Both need a change to the top's constraints and to how the flow builds the
``scan_en`` net, then a new top.

Own checks
----------

Every own check passed except three. The tile's floorplan check fails on
utilization: 54.3% routed against the 54% target, since the 192 live flags
and their decode add about 80 um2 of cells (cell area 6,683.7 against
6,602.8 um2). Flat timing in the shift mode fails setup on the ``scan_en``
paths (-10.3 ns at SS, -7.5 ns at FF) and passes hold; in the functional
mode it passes at both corners (setup +3.1 ps at SS, hold +3.1 ps at FF).
The top's floorplan check passes on the final database (channels 8.06 to
8.11 um, spine 12.42 um) and rejects its bad copy. Stall bound 6 cycles
(793 stalls), latency 1,681 seeds equal, SLVT 0.61% of the tile's cells and
0.66% of the top's, scan shift on both final netlists (64,582 flops on 9
chains at the top), four-state reset, clock tree report, views and their
bad case, and the withdrawn shape all pass.

Not run or not finished: the top's ``signoff run`` (stopped in DRC), and
therefore its LVS, IR, power, routing and levels figures for r35.

