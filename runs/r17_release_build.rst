r17: the release build from a clean clone
=========================================

``make signoff`` ran from a fresh clone of commit 71f4d5c with an empty
``build/``, at 8 threads a stage, sign-off at 8 cores and
``SIGNOFF_JOBS`` = 3, from 00:37. Commit 474f292, which changes only the
top's settings, was pulled into the clone while the tile was being built,
so every top stage ran on it. It adds the repair setting that a trial of the
top on stand-in tile views called for (below).

Changes since r15: the tile's reset and newest word come from a register
copy for each element group, merge loop, extension unit and the merge tree
(72d8501); the top's scan chains run out and back after tile 7 (ea58b6c);
the mid-strip stage is centred between the broadcast pins, with a
configuration stage guided to the centre of each half (ca428f4); the tile's
views carry the mean register clock arrival and a 320 ps input transition
limit, and the top's clock balance aims at that mean after equalizing the
tile pins (c34dace); the top grid's straps keep within the deck's maximum
widths (71f4d5c); timing repair at the top keeps its buffers (474f292).

Tile
----

Stage wall times: synthesis 1.3 min, floorplan 0.6, placement 5.2, clock
tree with its hooks 2.0, global route 6.3, detailed route 48.2 (14,178,
1,741, 1,401, 55, 5, 5 and 0 violations), fill, final report and GDS 2.5,
ECO round 29 (discarded), views 1. ``build-tile`` took 96 minutes.

The tree stage ended at +0.08 ps setup and +9.8 ps hold with 677 hold
buffers, global route at +0.97 ps after 152 more. After routing, the final
report read -21.35 ps setup and -13.56 ps hold. The ECO round found 28 setup
and 160 hold endpoints on its own extraction, inserted 306 hold buffers,
routed 1,997 nets again and stopped in its second pass::

    [INFO DRT-0199]   Number of violations = 4079.
    [INFO DRT-0199]   Number of violations = 941.
    [ERROR DRT-1231] Pin g_group\[5\].u_seeds/u_seeds/g_entry\[1\].entry\[3\]$_DFF_P_/SE does not have access point
    [WARNING FLW-0988] ECO: detailed routing stopped (DRT-1231), the round is discarded

Sign-off of the tile (11 minutes)::

    SIGNOFF FAIL sxt_tile (not signed off): 25 passed; failed: record; open: slack, electrical
    setup/func/SS  -0.021354 ns, u_input/head_valid$_SDFFE_PN0P_/QN to newest_group[76]$_DFFE_PP_/D; 28 of 15810 endpoints miss
    hold/func/FF   -0.013563 ns, g_unit[0].u_extend/u_writer/gather_address[4]$_DFFE_PP_/QN to g_group[4].u_elements/query[69]$_SDFFE_PN1P_/SI; 94 of 15810 endpoints miss
    slew/func/SS   1 pins over; worst g_unit[2].u_position/_0761_/B 0.3258 ns (at most 0.32)

The register copies removed r15's reset chain, and the -51.7 ps miss with
it. The new setup miss is the copies' load enable. The shift enable, decoded
from one register (``u_input/head_valid``), loads the 104 newest-word copy
bits of the twelve element groups and the merge tree, and repair buffered
that net across the tile as a chain of 13 buffers and two BUFx24 (0.83 ns
from the register's clock pin to the last AND gate). The enable needs
register copies of its own, one beside each group, as the word has. The hold misses are scan
hops and short functional paths (element ``subject`` to the merge loop's
``captured``) between clock leaves; the tree stage repaired them to +9.8 ps
on estimated wires, and the extracted tree moves them by up to 23 ps at FF.
The discarded ECO round would have repaired both.

Top
---

A trial of the top on stand-in tile views (the tile placed and with its
tree, views written by the abstract script) ran before the tile was done.
It showed that global-route repair removed the six repeaters of the 656 um
configuration hop between the two guided mid-strip stages and left one
inverter driving it (+68.6 ps after the tree, -744 ps after global route).
With ``SKIP_BUFFER_REMOVAL`` the same trial ended at +1.3 ps on that hop,
and the worst paths were the reset ports alone. The trial also confirmed
that the chains run tile 0 to tile 7, west through every other top flop and
back east, and that the tile pins' equalization placed one or two HB1 cells
per pin (pins within 10 ps in the tree's session, 32 ps on global-route
wires, since the trunk's clock wire setting applies only there).

Stage wall times of the release top: synthesis 0.5 min, floorplan with grid
0.5, placement 18, tree with its hooks 7.6 (3,618 hold buffers), global
route 5.1 (no overflow), detailed route 35.9 (9,574, 1,108, 835, 29, 1, 1
and 0 violations), final report and GDS 5.5, ECO round 25 (discarded),
views 1. ``build-top`` took 100 minutes.

The final report read -121.5 ps setup and -18.8 ps hold. The ECO round
found 90 setup and 42 hold endpoints, inserted 41 hold buffers, routed 441
nets again and stopped in its third pass::

    [INFO DRT-0199]   Number of violations = 2333.
    [INFO DRT-0199]   Number of violations = 283.
    [ERROR DRT-1231] Pin u_egress_fifo/g_entry\[2\].stored\[53\]$_DFF_P_/SI does not have access point
    [WARNING FLW-0988] ECO: detailed routing stopped (DRT-1231), the round is discarded

Sign-off of the top (55 minutes, most of it DRC)::

    SIGNOFF FAIL sxt_top (not signed off): 21 passed; failed: ir, drc, slack; open: clocks, electrical, levels, goals, record
    setup/func/SS     -0.1215 ns, rst_fabric_n to u_egress_reset/u_fabric_reset_sync/_6_/A1; 88 of 7835 endpoints miss
    recovery/func/SS  -0.05126 ns, rst_fabric_n to u_egress_reset/u_fabric_reset_sync/stages[0]$_DFF_PN0_/RESETN; 2 of 6 endpoints miss
    output_hold/func/FF  -0.018206 ns, u_egress_fifo/rd_data[1]$_DFFE_PP_/QN to out_data[1]; 20 of 75 endpoints miss
    port_skew/func/SS/clk_fabric  0.077155 ns (at most 0.0625), u_egress_fifo/rd_data[21]$_DFFE_PP_/CLK at 1.117, mean 1.194
    slew/func/SS      76 pins over; worst g_tile[4].u_chain/_1335_/A 0.3924 ns (at most 0.32)
    drop/VDD          2.3867 % (at most 2), 16.7 mV at g_tile[3].u_tile (600.816, 93.777)
    pending/rule/M7.W.2: nothing fails under the pending row sxt_top:drc:rule/M7.W.2: remove the row

DRC failed only on its two rows left over from r15: the narrowed straps
removed every M7.W.2 and M9.W.5 marker. Slack failed on the recovery miss,
which had no row, and on the hold row, under which nothing fails any more.
The pending rows were rewritten from these reports.

Every setup miss of r15 between registers is gone except the broadcast and
stall hops from mid-strip (-36.7 ps to ``u_stall/stall``, -31.1 and
-24.2 ps to tiles 7 and 0) and one record chain hop (-6.7 ps). The worst
misses are the reset ports: ``rst_fabric_n`` runs as a
chain of 12 BUFx12f and a BUFx24 from the west edge to the east end's
synchronizers, and ``rst_core_n`` alike,
about 1.0 ns for 1.3 mm against the one-period bound (review R22). On
``clk_fabric`` the east tap was balanced 16 ps early on estimated wires and
the extracted trunk widened that to 77 ps, so the egress read registers
miss the port skew rule and 20 ``out_data`` outputs miss hold; ``out_ready``
reaches the same registers 41.9 ps late. The 76 slew pins are the ingress
side's scan enable at the west end and two pins of tile 4's record chain
stage, which the discarded ECO round would have repaired.

The grid's straps now keep within the deck's maximum widths: M7 carries two
0.544 um straps of each rail per 5.4 um pitch in place of one of 1.4 um,
and each pad column has seven 2 um M9 straps at a 3 um pitch in place of
one of 22 um. That is 22% less M7 and 36% less M9 under each column, and
the drop rose from 1.82% to 2.39% (VDD) and 2.30% (VSS), worst inside
tiles 3 and 5. Signals use almost none of M7 (a demand of 154 against a
capacity of 412,040 at global route), so more straps per pitch at the same width is the next step.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r15
     - r17
   * - tile setup at SS
     - -51.7 ps, 38 endpoints (reset fanout)
     - -21.4 ps, 28 endpoints (the newest-word copies' enable)
   * - tile hold at FF
     - -16.6 ps, 9 endpoints
     - -13.6 ps, 94 endpoints
   * - tile slew pins
     - 1 (331 ps)
     - 1 (325.8 ps)
   * - tile utilization, IR, power
     - 53.3%, 0.91%, 81.02 mW
     - 53.6%, 0.91%, 81.31 mW
   * - top setup at SS
     - -278.1 ps, 190 endpoints
     - -121.5 ps, 88 endpoints (reset ports; -36.7 ps between registers)
   * - top hold at FF
     - -36.8 ps (``scan_in[0]``), outputs -9.2 ps
     - passes; outputs -18.2 ps on 20
   * - top port skew
     - clk_core ``scan_out`` registers 78 ps
     - clk_core passes; clk_fabric egress read registers 77 ps
   * - top slew pins
     - 14
     - 76
   * - top DRC
     - M7.W.2 491, M9.W.5 53
     - clean
   * - top IR drop
     - 1.82%
     - 2.39% (VDD), 2.30% (VSS)
   * - block power
     - 658.3 mW
     - 661.1 mW
   * - flat timing, func
     - setup -417.8 ps, hold -34.5 ps
     - setup -121.5 ps (reset ports), -70.0 ps between registers; hold
       -13.6 ps (inside the tiles), -18.2 ps on clk_fabric

Own checks of ``make signoff``: scan shift on both final netlists (8 tile
chains of 926 or 927 flops), four-state reset at both levels, the clock tree
reports, floorplan and utilization, SLVT share (0.61% of the block's cells),
stall bound (5 cycles), latency (1,681 seeds), withdrawn shape (8 netlists)
and the views' LEF check pass, each with its bad input rejected. Flat timing
passes in shift mode at SS and fails in the other three runs on the misses
above (shift at FF: -23.9 ps hold from ``in_data`` to the ingress port
registers).

Wall time of ``make signoff``: 4 hours 13 minutes (00:37 to 04:50), of which
96 minutes for the tile, 100 for the top after it, and 55 for the top's
sign-off beside the own checks. The two ECO rounds took 54 minutes and were
discarded.

The figures of both levels were written to ``runs/signoff.csv`` by a run
of each with ``--record`` (the top's ended at 06:07, failing on IR, DRC and
slack as above and on its now empty record row, which was then removed);
the tile's ``--release`` run then failed on slack and
electrical alone::

    SIGNOFF FAIL sxt_tile (not signed off): 26 passed; failed: slack, electrical

The top's ``--release`` run, beside its sign-off, failed on every item
that the pending rows then held open, and on IR, DRC and slack as above::

    SIGNOFF FAIL sxt_top (not signed off): 21 passed; failed: ir, drc, slack, clocks, electrical, levels, goals, record

Not repaired: nothing after routing, since both ECO rounds were discarded.
A trial of the ECO script with a second routing session, which routes the
nets cut on their own pins again and falls back to a full reroute on
DRT-1231, was started on a copy of this tile's final database and stopped
in its first routing pass to free the cores; it is not a result.

Pictures: ``sxt_tile_final.png`` and ``sxt_top_final_west.png``.

Weaknesses found while writing the notes: the tile's abstract gives a mean
register arrival of 352.4 ps at SS, and the project's clock report on the
same tile gives 392.0 ps. The top aims at the first. In the flat clock
report the tiles' register means (1,383.0 to 1,406.0 ps) and the top's
(1,397.9 ps) agree, so the difference did not show in this build, but its
cause is not yet known. The views record their origin as a checkout with
local changes, since the tile's ``--record`` run had written
``runs/signoff.csv`` in the clone before ``make views`` ran.
