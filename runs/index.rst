Runs
====

One line a run that decided something. Timing is setup at the slow corner
and hold at the fast corner. Up to r07 it is before the clock tree, with the
flow's estimated parasitics; r08 and r09 give the flow's own figures after
its repair; r10 and r11 are sign-off's, with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
   * - r01
     - 1f74777
     - tile, top
     - synthesis, 256 elements
     -
     -
     -
     - not run
     - not run
     - tile 13,074 um2 with SRAMs; top 2,195 um2
   * - r02
     - 1f74777
     - tile
     - placement, 256 elements
     - -585
     - -15,042
     -
     - not run
     - not run
     - 168 x 164 um
   * - r03
     - 0533198
     - tile, top
     - synthesis, 192 elements
     -
     -
     -
     - not run
     - not run
     - tile 12,079 um2 with SRAMs
   * - r04
     - 0533198
     - tile
     - placement
     - +100.4
     - 0
     - -11.7
     - not run
     - not run
     - 168 x 164 um, 47%
   * - r04
     - 0533198
     - top
     - placement
     - +0.8 core, +0.3 fabric
     - 0
     - met
     - not run
     - not run
     - about 1,440 x 180 um
   * - r05
     - 8be1362
     - tile
     - placement
     - -4.3
     - -4.3
     - -9.9
     - not run
     - not run
     - 152.9 x 164.2 um, 52.2%
   * - r05
     - 8be1362
     - top
     - placement
     - +17.2 core, +65.1 fabric; -279.2 on maximum-delay bounds
     - -19,600 (bounds)
     - met
     - not run
     - not run
     - 1,324.4 x 180 um

   * - r06
     - 2fae861
     - top
     - placement
     - +0.7 core, +12.6 fabric; -29.0 on maximum-delay bounds
     - -58.0 (bounds)
     - met
     - not run
     - not run
     - 1,324.4 x 180 um

   * - r07
     - 5a5a819
     - tile
     - placement, CI from a clean checkout
     - +0.8
     - 0
     - -9.9
     - not run
     - not run
     - 152.9 x 164.2 um, 52.2%

   * - r08
     - 0a56958
     - tile
     - clock tree and global route
     - +0.04 (global route)
     - 0
     - +10.0 (flow margin)
     - 0
     - not run
     - 152.9 x 164.2 um
   * - r09
     - 0a56958
     - top, trial
     - clock tree, three tree structures
     - -285, -903, -299
     -
     - -402, +8, +7
     - not run
     - not run
     - 1,324.4 x 180 um
   * - r10
     - 0a56958, sign-off on 1acaa16
     - tile
     - routed, GDS, sign-off in both modes
     - -20.4
     - -232
     - -4.8
     - 0
     - 4 router markers, DRC clean
     - 55.2% utilization, 6,603 um2 of cells
   * - r11
     - b61386a
     - top
     - routed, GDS, sign-off in both modes
     - -308.7 core, +15.5 fabric
     - -432.5
     - -19.8
     - 0
     - DRC clean; IR not run (sources off the straps)
     - 1,324.4 x 180 um
   * - r12
     - 3aa51f1
     - tile
     - ECO round, stopped in detailed routing
     - +1.2 (before routing)
     -
     - +8.2 (before routing)
     -
     - 2,898 router markers after the first pass
     -
   * - r13
     - da44ef8
     - tile
     - closure build to global route (tree, parasitics, placement, stacks)
     - +0.59 (global route)
     - 0
     - +9.3 (tree stage, 10 ps margin)
     - 0
     - not run
     - 156.4 x 164.2 um
   * - r14
     - 0d7020d
     - top, trial
     - placement and tree on r10's tile views
     - +182.1 stall, +831.7 fabric-ready crossing
     -
     -
     - not run
     - IR 1.58% / 1.78% on r11's database with the new grid
     - 1,324.4 x 180 um
   * - r15
     - b2b326e (make signoff)
     - tile, top
     - routed, GDS, sign-off in both modes, views, own checks; release 1.0
     - tile -51.7; top -417.8 (flat)
     - tile -560
     - tile -16.6; top -34.5 (flat)
     - 0
     - DRC clean (tile); routing clean at both levels
     - tile 53.3%; strip 1,352.1 x 180 um
   * - r16
     - 1629ffd
     - tile
     - ECO rounds on r10's database
     - +0.05 before routing
     -
     - +5.0 before routing
     -
     - stopped on DRT-1231
     -
   * - r17
     - 71f4d5c and 474f292 (make signoff, clean clone)
     - tile, top
     - routed, GDS, sign-off in both modes, views, own checks; release 1.0
     - tile -21.4; top -121.5 (reset ports), -70.0 between registers (flat)
     - tile -202; top -2,139
     - tile -13.6; top -18.2 (outputs)
     - 0
     - DRC clean at both levels; IR 2.39% at the top
     - tile 53.6%; strip 1,352.1 x 180 um
   * - r18
     - 6e0aabb (make signoff, clean clone)
     - tile
     - routed, ECO round applied, tile sign-off; views stopped (no final SDC), top not built
     - tile -6.6
     -
     - tile -2.2
     - 0
     - DRC clean; clock port skew 60.8 ps, one clock pin 64.4 ps
     -
   * - r19
     - c9552e4 (make signoff, clean clone)
     - tile, top
     - tile as r18; top to global route (reset ports -30.6 ps), detailed route stopped after five passes on Rect Only markers of the wide wires
     - tile -6.6; top -30.6 (global route)
     -
     - tile -2.2
     - 0
     - tile DRC clean; top not routed
     -
   * - r20
     - 153012e (tile stages and checks, clean clone)
     - tile
     - routed, ECO round applied on its second routing attempt after DRT-1231, tile sign-off
     - tile -37.8
     -
     - tile -0.2
     - 0
     - DRC clean; port skew and clock slew pass
     -
   * - r23
     - ECO stage of this record's commit, on r20's database (trial)
     - tile
     - ECO round, routed clean in its first session; sign-off timing only
     - tile +5.7
     -
     - tile +0.6
     - 0
     - not run
     -
   * - r22
     - e4199ea (``make signoff``, the tile's stages of r20 reused)
     - top
     - routed, ECO round applied on its first routing attempt, sign-off of both levels
     - top -202.6 (3 endpoints, the stall hop)
     -
     - top +2.2
     - 0
     - DRC clean; IR drop 1.60%; reset ports, port skew and output hold pass
     - 1,352.052 x 180 um
   * - r24
     - b26428d (``make signoff``; the tile's ECO stage and views from the same build under 19bab6a)
     - tile, top
     - tile: ECO round of 6fc1dea on r20's routed tile, routed at once; top: routed from synthesis with the stall relay, ECO round applied on its second attempt
     - tile +5.7; top -57.9 (40 endpoints, the configuration bus hop)
     - top -568
     - tile +0.6; top +5.1
     - 0
     - tile SIGNOFF PASS once its pending rows and figures were rewritten; top DRC clean, stall hop and slew pass
     - 156.384 x 164.160 um; 1,352.052 x 180 um
   * - r25
     - 50c3490 (``make build-top views`` in r24's build; sign-off's timing group only)
     - top
     - routed from synthesis with the configuration bus's middle stage and the top's fitted wire parasitics, ECO round applied on its second attempt
     - top -33.7 (100 endpoints, the record chain into tile 7 and other hops between distant taps)
     - top -1,154
     - top +2.0
     - 0
     - slew 31 pins over at SS; DRC, IR and power not run
     - 1,352.052 x 180 um
   * - r26
     - 41d6b75 (``make build-top views`` in a folder of its own; sign-off's timing group only)
     - top
     - routed from placement with BUFx2 tap chains set against the routed trunk's wire values, ECO round applied on its second attempt; the change reverted
     - top -58.6 (88 endpoints, the record chain into tile 7 again worst)
     - top -1,751
     - top +5.0
     - 0
     - slew 52 pins over at SS; DRC, IR and power not run
     - 1,352.052 x 180 um
   * - r27
     - ec51c06 with 197e924 and 5a025ed to d6bd4f7 pulled in (``make signoff`` from an empty build)
     - tile, top
     - tile routed, ECO round applied on its first attempt, sign-off PASS; top stopped in global route on congestion (GRT-0116)
     - tile +5.7; top -456.0 after the tree (flow's estimate)
     -
     - tile +0.6
     - top: 576 congested cells after 30 iterations
     - tile clean (sign-off); top not reached
     - tile 25,672 um2
   * - r28
     - c18405b, ECO round of 380d24f (``make build-top views`` in a folder of its own; sign-off's timing group only)
     - top
     - routed from synthesis with the record chain guides in the upper half of the spine, ECO round with tap balancing applied on its first routing session
     - top -9.0 (2 endpoints, the broadcast into tile 7)
     - top -15.8
     - top +9.7
     - 0
     - slew: no pin over; DRC, IR and power not run
     - 1,352.052 x 180 um
   * - r29
     - 2eb6c28, placement from 54656e2, global route from 877b7dd (trial in r28's folder, r27's tile)
     - top
     - routed; ECO round stopped in OpenSTA in its hold loop (fixed by 6a3966f)
     - top -12.6 after global route's repair, +12.8 with layers by resistance (flow's estimate); -57.9 on the routed parasitics
     -
     - top -28.5 on the routed parasitics
     - 0
     - detailed route 0 violations; sign-off not run
     - 1,352.052 x 180 um
   * - r30
     - 2eb6c28 with 54656e2, 877b7dd and 6a3966f pulled in (``make signoff`` from an empty build)
     - tile, top
     - both routed, ECO rounds applied on their first routing sessions; tile sign-off PASS; top sign-off FAIL on slack and electrical
     - tile +5.7; top -42.5 (7 endpoints, the broadcast into tiles 0 and 7); flat -13.1
     - top -80.3
     - tile +0.6; top -3.5 (1 endpoint, a record chain hop into tile 0)
     - 0
     - top: LVS, IR, routing pass; slew 43 tile pins over 100 ps at SS, 27 source pins over 320 ps at FF; DRC passes (490 windows); record fails on cell area, wire length and setup
     - tile 25,672 um2; top 1,352.052 x 180 um
   * - r31
     - 4d144ff (top from its clock tree on r30's tile and placement)
     - top
     - routed, 0 DRT violations; ECO round stopped on a script fault; no sign-off
     - after the tree +11.75; global route +25.4 (flow); ECO entry -64.68, -1.97 after the round's repair (flow)
     -
     - after the tree -6.18; ECO -18.4 after repair (flow)
     - 0
     - not run
     - not measured
   * - r32
     - 94dff93 with the ECO script of d3d2128 (``make signoff``; the top from placement on r30's tile)
     - tile, top
     - both routed, top ECO round applied on its first routing session; tile sign-off PASS; top sign-off FAIL on slack (hold, and the setup row with nothing under it) and electrical
     - top +13.7; after the tree +5.49, global route +26.1 (flow)
     - 0
     - top -13.9 (3 endpoints, the scan input ports into tile 0); flat -15.1
     - 0
     - top: DRC (3,873 s), LVS, routing, IR pass; slew 25 tile pins over 100 ps at SS (194.8 ps behind a delay cell at tile 0's scan_in[7]), no source pin over; record fails on cell area, wire length, setup and hold
     - top cell area 3,202.6 um2; die unchanged
   * - r33
     - a9ba075 (top ECO round again on r32's routed top; the top's steps of ``make signoff``)
     - top
     - ECO round applied on its first routing session; top sign-off FAIL on slack (hold, and the setup and slew rows with nothing under them) and levels (no tile sign-off in the run's folder)
     - top +12.1; flat +5.7
     - 0
     - top -1.8 (2 endpoints, scan_in[1] and scan_in[2] into tile 0); flat -2.4
     - 0
     - top: DRC (3,547 s), LVS, routing, IR pass; slew: no pin over; record fails on cell area, wire length, setup and power (the tiles missing from the partial run)
     - top cell area 3,206.0 um2; die unchanged
   * - r35
     - 948802d (tile, ``make build-tile``), 027174a (top and checks, ``make signoff``), ``FLOW_CORES=12``, empty build
     - tile, top
     - both routed; tile sign-off PASS; top sign-off stopped in DRC at the landing; slack, electrical and clocks run alone on the top
     - tile +5.9; top +3.1 (functional), -10.4 ns in shift (3,614 endpoints from scan_en); flat +3.1
     - 0
     - tile +4.0; top +3.1; flat +3.1
     - 0
     - tile: DRC, LVS pass; top: not finished
     - tile cell area 6,683.7 um2, 54.3% routed (over the 54% target); die unchanged
   * - r36
     - f0f2226 (top, ``make signoff``), bbef51a (checks, ``make signoff``), ``FLOW_CORES=12``; r35's tile
     - top
     - routed; sign-off PASS at both levels; every own check but the tile's floorplan passes
     - tile +5.9; top +13.6 (both modes); flat +5.9 (functional), +650 (shift)
     - 0
     - tile +4.0; top +2.0; flat +2.0
     - 0
     - top: SIGNOFF PASS, 30 checks; DRC 0 on 490 windows, LVS, routing, IR 1.61% pass
     - top cell area 3,220.0 um2 (3,050.0 in r24); die unchanged
   * - r37
     - d3a1f66 and 17b5bd5 (tile, ``make build-tile``), ``FLOW_CORES=12``;
       a second tile from the clock tree on b2942b2
     - tile
     - both routed; sign-off FAIL on the first (equivalence, RTL, gate
       simulation, slack, IR) and on the second (slack, port skew, IR); the
       floorplan check passes on both
     - tile -12.3; second -7.0
     - tile -74.1 (12 endpoints); second -35.2 (8)
     - tile -0.035; second +4.7
     - 0
     - tile: DRC 0, LVS pass; IR 1.051% and 1.057% over the 1.0% limit
     - tile cell area 6,610.0 and 6,604.3 um2, 53.995% and 53.973% routed
       (at or under the 54% target); die unchanged
   * - r38
     - cbb08d0 (tile from the clock tree, ``make build-tile``), 20a3e5e
       (top from placement), f74f162 (top's ECO round again),
       ``FLOW_CORES=12``
     - tile, top
     - both routed; tile sign-off PASS and floorplan check pass; ``make
       signoff`` stopped on flat hold at FF into tile 0's ``scan_in[0]``
     - tile +9.5; top +0.1 (first round); flat +9.5
     - 0
     - tile +3.15; top -0.1 (first round); flat -0.2 (first round), -1.3
       (second)
     - 0
     - tile: DRC 0, LVS pass; IR 0.909%; port skew 36.5 ps; top: not
       finished
     - tile cell area 6,609.5 um2, 53.993% routed (under the 54% target);
       die unchanged
   * - r39
     - 3cfe1d2 and ad526cc (tile from an empty build, ``make build-tile``),
       ``FLOW_CORES=12``
     - tile
     - routed; tile sign-off PASS, 29 checks; floorplan, scan, reset and clock
       tree checks pass; the top not built
     - tile +8.6
     - 0
     - tile +3.66
     - 0
     - tile: DRC 0; IR 0.909%; scan inputs' hold in the fast view
       129.3 to 163.1 ps (``scan_in[0]`` 161.3, r38: 174.3)
     - tile cell area 6,609.9 um2, 53.995% routed (under the 54% target);
       die unchanged
   * - r41
     - 17e4ce0 (``make signoff``; tile from its placement, top from its
       floorplan), ``FLOW_CORES=12``
     - tile, top
     - routed; tile SIGNOFF PASS, 29 checks; top SIGNOFF FAIL on its
       pending list and record only; flat hold at SS -0.1 ps on one scan hop
     - tile +8.6; top +17.7; flat +9.8
     - 0
     - tile +3.66; top +6.1; flat at FF +3.7, at SS -0.1
     - 0
     - 0 at both levels; top IR 1.60%
     - tile 6,609.9 um2, 53.995%; top cells 3,254.3 um2

Records: ``r01_first_synthesis.rst``, ``r02_scan_enable_budget.rst``,
``r03_synthesis_192.rst``, ``r04_tile_outline.rst``,
``r05_placement_192.rst``, ``r06_top_test_mode.rst``,
``r08_tile_clock_tree.rst``, ``r09_top_clock_trees.rst``,
``r10_tile_routed.rst``, ``r11_top_routed.rst``, ``r12_tile_eco.rst``,
``r13_tile_closure_build.rst``, ``r14_top_closure_trials.rst``,
``r15_release_build.rst``, ``r16_eco_trials.rst``,
``r17_release_build.rst``. Run r18 (the tile only) is recorded as
the tile build r18, run r19 as "r19: both levels from a clean clone of
c9552e4", run r20 as "r20: the tile with port registers balanced on the
tree and the ECO retry" run r22 as "r22: both levels with the reset
levels carried east", the trial r23 as "r23: an ECO round for the tile's
setup misses, on r20's database" and run r24 as "r24: the reworked ECO
stage in a build, and the stall relay", and run r25 as "r25: the
configuration bus's middle stage and the top's fitted wire parasitics", and
run r26 as "r26: BUFx2 tap chains on the top's clock trunk", run r27
as "r27: make signoff from an empty build", run r28 as "r28: the top
with half-spine guides and the ECO round's tap balancing", and the trial
r29 as "r29: the top with exact tile views and layers by resistance
(trial)", run r30 as "r30: make signoff from an empty build with exact
tile views", run r31 as "r31: the broadcast stage clocked early, and
every tile pin tunable", runs r32 and r33 as "r32 and r33: the top
from placement, and block-input buffers in the ECO round", run r35 as
"r35: make signoff from an empty build with the element live flags and the
timed scan mode", run r36 as "r36: the top with a scan enable tree and
bounded scan_en crossings", run r37 as "r37: the tile with the element
live mask", run r38 as "r38: the tile's tree fixes for the length
register, the chain heads and the rail ends", run r39 as "r39: the
tile's scan inputs take their own hold delay, from an empty build", and run
r41 as "r41: the top's scan chains begin on a head register, from
synthesis". Run r21 was a start of ``make
signoff`` on d65ed19 that was stopped in the top's placement for r22.
Sign-off's recorded figures are in ``signoff.csv`` (the tile's from r38,
the top's from r41 but for its wire length, r36's, within 0.3% of
r41's), the routed top of
r41 in ``sxt_top_final.png``,
the routed tile's picture of r39 in ``sxt_tile_final.png``, the placed top
of r24 in ``sxt_top_placed.png``, the west end of r36's routed top in
``sxt_top_final_west.png`` and the strip from 640 to 820 um of r33's routed
top (the ends of tiles 3 and 4, with the spine and the broadcast stage
under them) in ``sxt_top_final_mid.png``.

Function runs on commit 1b29100 (``signoff run --only
lock,design,bench,mutants`` at both levels, ``scripts/check_latency.sh``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - tile bench, 6 runs
     - pass
   * - top bench, 12 runs
     - pass, ``bench_residues_per_kcycle`` = 1000
   * - tile mutants
     - pass, 29 of 30 and 20 of 20 caught
   * - top mutants
     - pass, 28 of 30 and 19 of 20 caught
   * - latency check
     - pass, 1,681 seeds cycle for cycle
