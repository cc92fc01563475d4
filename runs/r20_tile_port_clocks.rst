r20: the tile with port registers balanced on the tree and the ECO retry
=======================================================================

The tile alone (``build-tile`` and the tile's checks of ``make signoff``)
from a fresh clone of commit 153012e with an empty ``build/`` and an empty
home, at 8 threads a stage, from 19:22, beside the top's stages of r19.
Against r19 it adds the tree step's port balance and branch leaves
(c2994b4) and the ECO stage's routing attempts (153012e).

Clock tree
----------

The tree step's own lines::

    [INFO FLW-0979] 2 registers on branch nets given a leaf buffer of their own.
    [INFO FLW-0995] port registers before pass 1: 191 port registers, mean 440.5 ps, from -49.9 to +38.4 ps
    [INFO FLW-0996] pass 1: 19 leaves of port registers hung on another tap.
    [INFO FLW-0995] port registers before pass 2: 191 port registers, mean 449.0 ps, from -58.4 to +29.9 ps
    [INFO FLW-0996] pass 2: 13 leaves of port registers hung on another tap.
    [INFO FLW-0995] port registers after the moves: 191 port registers, mean 451.6 ps, from -25.6 to +27.3 ps

A first trial let a moved leaf serve as another's tap in the same pass,
which chained six leaves and put one register 160 ps behind the mean; each
pass now keeps moving leaves out of the taps and uses each tap once. Global
route then inserted 217 hold buffers (r19: 224) and ended at -5.6 ps on the
``rec_valid`` output (r19: +0.1 ps).

ECO round
---------

The round repaired 16 setup endpoints, 2 slew pins and 182 hold endpoints
(255 hold buffers) and left 1,794 nets without wires. The first routing
session stopped as r15 to r17 had::

    [ERROR DRT-1231] Pin g_group\[7\].u_elements/query\[73\]$_SDFFE_PN1P_/SI does not have access point
    [WARNING FLW-0992] ECO: attempt 1 stopped on DRT-1231 at g_group\[7\].u_elements/query\[73\]$_SDFFE_PN1P_/SI
    [INFO FLW-0990] ECO: routing attempt 2 of 3, 1797 nets without wires, log .../7_eco_route_2.log
    [INFO FLW-0991] ECO: attempt 2 routed clean, the round is applied

The second session, with that cell's three nets also unrouted, routed
clean in its fifth pass (violations 5,124, 1,050, 936, 2, 0). The round took
80 minutes (35 and 44 for the two sessions) and ``build-tile`` 164, against
110 in r19, with the machine shared with r19's top.

Sign-off
--------

::

    FAIL  slack        fail output_setup/func/SS: -0.029007 ns, u_records/rec_valid to rec_valid; 1 of 73 endpoints miss
                       fail setup/func/SS: -0.037836 ns, u_input/head_valid to g_group[8].u_elements/u_shift_gate/u_icg/ENA; 3 of 15852 endpoints miss
                       fail hold/func/FF: -0.000179 ns, tile_id[1] to tile_number[1]; 1 of 15852 endpoints miss
    FAIL  clocks       fail pending/port_skew/*: nothing fails under the pending row: remove the row
                       fail pending/slew/*: nothing fails under the pending row: remove the row
    FAIL  record       fail wire_length_um: 3.6321e+05, recorded as 3.5142e+05
    SIGNOFF FAIL sxt_tile (not signed off): 25 passed; failed: slack, clocks, record

The port skew (60.8 ps in r19) and the clock slew pin (64.4 ps) pass, and
their pending rows are removed. Two setup misses are new. The enable of
group 8's shift clock gate misses by 37.8 ps: ``u_input/head_valid``,
clocked at 426 ps, drives the decoded shift, whose last buffer takes 141 ps
for 34 loads, into a gate clocked at 191 ps from a tap beside the root. The
``rec_valid`` output misses by 29.0 ps, its register clocked 12 ps after the
port mean. Neither register sits on a leaf that the port balance moved. The
same paths were timed on the final databases of r19 and r20 with each
run's sign-off parasitics at SS: the gate's enable had +55.4 ps in r19, with
its clocks within 7 ps and its data 96 ps later in r20, 72 ps of it on the
repeater ``wire6583`` (34 loads and 38 fF in both, 69 ps against 141 ps)
and 42 ps on ``_0822_``, which drives 12.8 fF against 2.3 fF. On
``rec_valid`` the register is clocked 6 ps later and the repeater
``load_slew6758`` takes 101 ps against 75 ps. The cells and loads are
alike, so the difference lies in how these nets were placed and routed in
this build, which is not yet read; both misses are listed as pending. Hold
is -0.2 ps on one input port path (r19: -2.2 ps).

The tile's own checks passed: scan shift and its bad input, reset X,
floorplan and its bad input, and the clock tree check.

With the pending rows rewritten from this run, a ``--record`` run on the
same build (the r20 clone with the new ``signoff/pending`` copied in) ended::

    figures: synth_cells=42541 die_area_um2=25672 core_area_um2=24984 cell_area_um2=6602.8 wire_length_um=3.6321e+05 power_mw=81.556 period_ns=0.943 setup_slack_ns=-0.037836 hold_slack_ns=-0.000179 timed_endpoints=31850 exceptions=1 excepted_endpoints=0
    SIGNOFF OPEN sxt_tile (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures are the tile's rows of ``signoff.csv``. Static IR drop 0.91%
(VSS) and 0.87% (VDD) against 1.0%; utilization 54.0% (floorplan check).
The routed tile's picture is ``sxt_tile_final.png``.

Not run: the top (r19 carried it), flat timing, and a release run.
