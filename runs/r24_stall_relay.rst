r24: the reworked ECO stage in a build, and the stall relay
==========================================================

``make signoff`` of commit b26428d with an empty home, at 8 threads a
stage, from 06:13. The tile's stages up to its final database are r20's,
unchanged in their inputs, in the build folder of r22. The tile's ECO stage
and everything after it ran first in the same folder, under a ``make
signoff`` of 19bab6a started at 05:18 and stopped once the tile's views
were written. The commits between the two change no input of the tile's
stages, so the second run found the tile up to date. The top was built from
synthesis with the stall relay (review case R35, b26428d).

Tile
----

The ECO stage of 6fc1dea ran on r20's routed tile for the first time in a
build. It took 51 minutes (48 of them detailed routing, at 19.5 GB), and
the tile's stage 54::

    worst slack max -46.83
    worst slack min -21.47
    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0094] Found 46 endpoints with setup violations.
    [INFO FLW-0956] ECO: 1 delay cells at hold endpoints left by repair
    worst slack max 10.00
    worst slack min 5.04
    [INFO FLW-0986] ECO: 3666 nets routed again
    [INFO FLW-0991] ECO: attempt 1 routed clean, the round is applied

The figures at entry are the flow's, with the project SDC on the flow's
extraction, before any repair. Sign-off of the repaired tile in this run
passed every check but two: ``slack``, whose three pending rows had nothing
left under them, and ``record``, whose setup figure was r20's. With the rows
removed and the slack figures recorded (b6d0bb4), a full sign-off run on
the same build ended::

    SIGNOFF PASS sxt_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Item
     - r20 (r22's tile)
     - r24
   * - setup at SS
     - -37.8 ps (group 8's shift clock gate enable)
     - +5.7 ps
   * - ``rec_valid`` output at SS
     - -29.0 ps
     - +24.0 ps
   * - hold at FF
     - -0.2 ps (``tile_id[1]`` to ``tile_number[1]``)
     - +0.6 ps (``u_config/write_data[6]`` to a query register)
   * - port skew, clock slew
     - pass
     - 40.3 ps, 32.6 ps
   * - IR drop
     - 0.91%
     - 0.91%
   * - power
     - 81.6 mW
     - 81.6 mW
   * - utilization
     - 54.0%
     - 54.0%

The trial r23 read the same setup and hold figures on r20's database, so
the stage repeats in a build. The tile's hold margin is 0.6 ps, less than
the 4 to 6 ps that flat timing can read worse inside the top.

Top
---

The top took 134 minutes: synthesis 1, placement 16, the tree 7, global
route 4, detailed route 37 (0 violations), the final report and fill 10, an
ECO round of 54 and the views 6. Global route had no overflow, and its
repair stopped at -51.0 ps on the broadcast into tile 7, where r22's had
stopped at -474.4 ps on ``u_stall/stall``. The relay was placed at
x 391.8 um, at the east edge of its guide, so that the stall hops are about
390 um (mid-strip stage to relay) and 366 um (relay to collector).

The ECO round entered with the configuration bus hop as its worst path and
left it at +10.1 ps on its own estimate. Its routing stopped once on a pin
without access point and routed clean on the second attempt::

    worst slack max -97.29
    worst slack min -16.71
    [INFO RSZ-0034] Found 5 slew violations.
    [INFO RSZ-0094] Found 78 endpoints with setup violations.
        final |       0 |      78 |        4 |      0 |     2 |    +0.0% |   10.122 | ... | u_cfg_east_bus/q\[5\]$_DFF_P_/D
    [INFO RSZ-0046] Found 35 endpoints with hold violations.
    [INFO FLW-0986] ECO: 1346 nets routed again
    [WARNING FLW-0992] ECO: attempt 1 stopped on DRT-1231 at u_egress_fifo/g_entry\[2\].stored\[24\]$_DFF_P_/SI
    [INFO FLW-0991] ECO: attempt 2 routed clean, the round is applied

Sign-off of the top
-------------------

The sign-off step of ``make signoff`` (commit b26428d, whose pending rows
were still r22's)::

    FAIL  electrical   fail pending/slew/*: nothing fails under the pending row sxt_top:electrical:slew/*: remove the row
    OPEN  slack        fail setup/func/SS: -0.057935 ns (at least 0), u_cfg_west_bus/q[32]$_DFF_P_/QN to u_cfg_east_bus/q[32]$_DFF_P_/D; 40 of 7842 endpoints miss, by 0.568 ns in all
    OPEN  levels       fail sxt_tile: build/signoff/sxt_tile/report.json says FAIL
    FAIL  record       fail setup_slack_ns: -0.057935, recorded as -0.20255 (within 0.0189)
    PASS  ir, drc, lvs, routing, clocks, crossings, equiv, gatesim, mutants, power, ...
    SIGNOFF FAIL sxt_top (not signed off): 24 passed; failed: electrical, record; open: slack, levels, goals

Hold passes at +5.1 ps, the ``clk_fabric`` port skew at 60.5 ps (62.5 ps
allowed), IR drop at 1.60% and DRC clean. The levels item read the tile's
own failed step of the same run.

The stall hop passes: no stall path is among the misses at any corner. The
ten slew pins of r22 on the record chain stages are gone, since the ECO
round buffered the five nets over the limit. The one open class is setup
at SS on 40 endpoints. Its worst path is the configuration bus hop from
``u_cfg_west_bus`` (x 357 um, ``clk_core`` tap 2) to ``u_cfg_east_bus``
(x 1,015 um, tap 6)::

    1.6004 ^ u_cfg_west_bus/q[32]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    2.3466 v u_cfg_east_bus/q[32]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    2.2894 ^ u_cfg_east_bus/q[32]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -0.0280    clock uncertainty
    0.0557    clock reconvergence pessimism
   -0.0579   slack (VIOLATED)

The data takes 746 ps over about 660 um on five repeaters. The launch
clock arrives at 1,600 ps (late) and the capture clock at 1,346 ps (early,
one period on), 198 ps apart after pessimism removal. About half of that is
the 5% derates on the roughly 1 ns of clock path that the two taps do not
share, each with five delay cells, and the rest is the taps' own skew. With
the flow's extraction, which reads this path exactly as sign-off does, the
other misses are 21 more endpoints of the same hop, 16 record chain inputs
(``g_tile[k].u_chain/skid_data``, -1.2 ps at worst), the broadcast into
tile 7 (-12.5 ps at its pin) and the source's valid bit into the mid-strip
stage (-12.1 ps). The ECO round had left these at +10.1 ps on
its estimate, which takes placement parasitics with a resistance measured
on the tile's rerouted nets. The top's long spine nets that it routed again
came out slower than that.

Own checks
----------

Every own check passes but flat timing, which fails in functional mode at
both corners and in shift at FF:

.. list-table::
   :header-rows: 1

   * - Flat run
     - r22
     - r24
   * - func, setup at SS
     - -202.6 ps (the stall hop)
     - -69.2 ps, the broadcast from ``u_bcast_symbol`` into tile 7's port
       register, and -57.9 ps on the configuration bus hop
   * - func, hold at FF
     - +16.9 ps
     - -11.8 ps on four ``scan_out`` outputs from egress FIFO entries; the
       tiles' own paths +0.6 ps
   * - shift, setup
     - pass
     - pass
   * - shift, hold at FF
     - -12.7 ps (``in_data`` to the ingress port registers)
     - -32.7 ps on 42 of the same paths, and -11.5 ps on the ``scan_out``
       outputs

Sign-off passes every port path in both modes. The flat run derives its
port budgets from the same SDC, but on the flow's extraction it refers
them to another register (``u_ingress_port/word_data[18]`` for ``in_data``,
against ``u_ingress_fifo/g_entry[6].stored[45]`` in r22's sign-off). Flat
timing sees the broadcast into tile 7 at -69.2 ps where sign-off, against
the tile's view, sees it at -12.5 ps or better.

The stall bench measured 6 cycles at most (312 stalls, the age guards
included), and the skid FIFO held at most 11 entries. SLVT is 1.22% of the
top's cells (r22: 4.69%).

.. list-table::
   :header-rows: 1

   * - Item
     - r22
     - r24
   * - setup at SS
     - -202.6 ps, 3 endpoints (the stall hop)
     - -57.9 ps, 40 endpoints (the configuration bus hop)
   * - hold at FF
     - +2.2 ps
     - +5.1 ps
   * - slew
     - 10 pins at FF, worst 324.2 ps
     - pass
   * - static IR drop
     - 1.60%
     - 1.60%
   * - power
     - 663.0 mW
     - 663.0 mW
   * - stall loop (bench)
     - 5 cycles
     - 6 cycles

Sign-off after the rows were rewritten
--------------------------------------

The pending rows and the tile's slack figures were rewritten from this run
(b6d0bb4, 0fc16c5, 6e4c896). In a clone of 6e4c896 whose build folder is
r24's, the tile's sign-off and then the top's with ``--record`` ran at 8
cores::

    SIGNOFF PASS sxt_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    OPEN  slack        fail setup/func/SS: -0.057935 ns (at least 0), u_cfg_west_bus/q[32]$_DFF_P_/QN to u_cfg_east_bus/q[32]$_DFF_P_/D; 40 of 7842 endpoints miss
    OPEN  goals        2 of 3 items passed
    SIGNOFF OPEN sxt_top (not signed off): 26 passed; open: slack, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's run wrote its figures to ``signoff.csv``. Its bench ran the
``dense`` case of 56fe031, and its mutant check caught 27 of 30 (survivors
11, 14, 28 and 94). The tile's run took 11 minutes and the top's 61, most
of it DRC.

Not done
--------

A second ``make signoff`` with the rewritten rows and figures was not run,
so ``make signoff`` has not itself shown the tile's pass. The cause of the
configuration bus hop's tap skew was read only from the path report, and the
flat run's choice of reference register for the port budgets was not
traced further.
