r36: the top with a scan enable tree and bounded scan_en crossings
=================================================================

Run r36 builds a new top on r35's tile and judges both levels. The build
folder began with copies of r35's platform copy and tile stages, and ``make
signoff FLOW_CORES=12`` found every tile stage current by its stamps (no
input of a tile stage changed after 948802d). Commit f0f2226 holds the
constraints and the flow of this top. A first ``make signoff`` of b5038d4
was stopped in the top's final report, when CI's early run failed the
top's constrained check on that commit (below). ``make signoff
FLOW_CORES=12`` of f0f2226 then built the top from synthesis to its views
in 126 minutes, beside the tile's checks and a CI run. Its sign-off step
failed on two items of configuration (below), and the checks were run
again by ``make signoff FLOW_CORES=12`` of bbef51a, which found both levels
current and rebuilt nothing.

Scan enable at the top
----------------------

r35's top missed shift-mode setup by 10.4 ns at SS on 3,614 endpoints, all
from ``scan_en`` (run record "r35: make signoff from an empty build with the
element live flags and the timed scan mode"). Three changes address it:

- The top's level file gives ``scan_en`` and ``test_mode`` an input delay
  against each clock. A path from the delay given against one clock into
  the other clock's registers is now bounded by the capturing clock's
  period (``set_max_delay -ignore_clock_latency`` through the ports), which
  outranks the 943 ps crossing bound. b5038d4 first cut these pairs with a
  false path; CI's ``signoff run --early`` on the top's netlist then failed
  the constrained check::

      FAIL  constrained  11 of 12 items passed, 28 s
              fail crossings/shift: clk_core to clk_fabric: no bound on the
              paths to u_ingress_fifo/g_entry[0].u_gate/u_icg/SE, ...
              note: bound a crossing with set_max_delay -ignore_clock_latency;
              false paths and clock groups without -allow_paths override it

  With the bound (f0f2226) the same early run passes 19 of 19 items.
- The flow, which reads the level file without a mode file, held no setup
  check on ``scan_en``. It now holds its paths to 6.5 ns once the clock
  trees are built, and to 50 ns before, so that the placer does not weight
  the 3,600-load net.
- A hook after the placer's repair (``flow/scripts/top_scan_enable.tcl``)
  takes the placer's buffers off the net and builds a tree: groups of at
  most 16 loads behind a BUFx4, clusters of at most eight groups behind a
  BUFx8, and a trunk of BUFx12 repeaters every 100 um along the spine.

On r35's resized placement, with ideal clocks at SS in the shift mode, the
hook took out 95 buffers and put 3,622 loads in 244 groups and 37 clusters
behind 13 trunk repeaters; the worst ``scan_en`` setup went from -201.6 ps
to +5,480.8 ps, the far end of the egress FIFO at 1.43 ns from the port.
In r36's build the hook took out 123 buffers and made 248 groups and 38
clusters, and the placed top gave +5,472.7 ps there.

The tree also changed the hold repair after the clock tree: 5,183
endpoints under hold at entry (worst -46.9 ps, ``scan_en`` to
``u_core_alive_west/q`` SE), mended by 76 hold buffers, where r35 needed
3,811.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - r36
     - r35
   * - synthesis
     - 16,575 cells (sign-off's count)
     - 16,386 (r24)
   * - placement (SS setup, flow)
     - +84.1 ps
     - +74.5 ps
   * - tree and its repair
     - setup +25.2 ps, hold +5.7 ps, 76 hold buffers
     - +9.74 ps, +7.91 ps, 3,811
   * - global route
     - no overflow, 423,945 um; 159 fanout violations, 267 buffers on 195
       nets, 166 hold buffers; setup +25.9 ps, hold +35.0 ps
     - 419,015 um, 398 buffers, 135 hold buffers, +25.4 ps, +31.2 ps
   * - detailed route
     - 0 violations, 32 min
     - 0 violations, 44 min
   * - ECO round
     - entry -8.53 ps setup, +7.79 ps hold; taps -53.7 to +38.1 ps from
       their targets before, -5.7 to +38.1 ps after (tap 5 has no delay
       cell ahead of it); 31 buffers at tile inputs (27 for transition);
       after the loops +14.66 ps and +7.10 ps; 24,168 nets routed again,
       clean on the first attempt
     - -82.90 ps, -16.00 ps; +7.51 ps, +8.28 ps

Sign-off's figures of the top, recorded in ``signoff.csv`` by ``signoff run
--record`` (586b02d): setup +13.6 ps at SS and hold +2.0 ps at FF over both
modes, 19,765 timed endpoints (r24: 16,151), 3,220.0 um2 of cells, 388,052
um of wire and 665.1 mW with the tiles. The first recording ran beside the
tile's sign-off, which empties its folder, and took the power without the
tiles (10.9 mW); the power was recorded again once the tile's report was in
place.

Sign-off
--------

The sign-off step of ``make signoff`` of f0f2226 failed two items:

- slack: ``nothing fails under the pending row
  sxt_top:slack:setup/shift/*: remove the row``, since the shift mode now
  passes;
- crossings, in the shift mode: 18 crossings from ``rst_core_n`` and
  ``rst_fabric_n`` with no entry. The ``shift`` mode holds ``test_mode`` at
  1 since r35, and ``test_mode`` bypasses the reset synchronizers, so the
  raw resets reach the reset registers and the synchronizers' stages. The
  configuration's reset entry names the functional mode only.

Both are configuration: the pending row went, and a crossing entry of
scheme ``other`` for the raw resets in the shift mode was added (bbef51a),
with which the crossings check passes 11 of 11 items. The step was then
run again in ``make signoff`` of bbef51a.

The step's second run passed: **SIGNOFF PASS sxt_top, 30 checks** (not
applicable: frozen, antenna, rebuilt, faults), in 50 minutes, 2,990 s of
them the DRC deck on 490 of the die's 2,448 windows (0 violations). Its
figures:

- slack: functional mode setup +13.6 ps at SS, hold +2.0 ps at FF; shift
  mode setup +650.0 ps at SS (+738.2 ps TT, +785.6 ps FF), hold +2.0 ps
  at FF;
- IR drop 1.61% (11.3 mV), power 665.1 mW with the tiles, 388,052 um of
  wire, LVS, routing, levels, goals and record pass;
- mutants pass with the survivors that the verification plan lists
  (11, 14, 28 and 94).

The tile's sign-off in the same ``make signoff`` passed (27 checks, setup
+5.9 ps and hold +4.0 ps, as r35).

Own checks
----------

Every own check passed except the tile's floorplan check, which fails on
r35's tile as before: utilization 54.3% against the 54% target.

- Flat timing, both levels' final netlists and parasitics: functional mode
  setup +5.9 ps at SS (``clk_fabric`` +34.4 ps), hold +2.0 ps at FF;
  shift mode setup +650.0 ps at SS and +785.6 ps at FF, hold +9.2 ps at SS
  and +2.0 ps at FF; 0 untimed registers of 64,703.
- The top's floorplan check on the final database: channels 8.06 to
  8.11 um, spine 12.42 um; its bad copy is rejected.
- Scan shift through every chain (64,582 flops on 9 chains at the top),
  four-state reset of both netlists, clock tree report, SLVT 0.61% of the
  tile's cells and 0.64% of the top's, stall bound (6 cycles, 793 stalls),
  latency (1,681 seeds), views and their bad case, and the withdrawn shape
  pass.

``make signoff`` of bbef51a took 68 minutes and exits with an error, on the
tile's floorplan check alone.

CI
--

``.ci/run`` on a clean clone of f0f2226 with an empty home passed 17 of 17
steps in 41 minutes, beside the top's build. On b5038d4 it had failed one
step, the top's early run, on the constrained check above.

Open
----

- The tile's utilization (54.3% routed against 54%) needs a cheaper form of
  the live flags and a new tile.
- Message number FLW 986 is given by three scripts (the top's clock
  balance, the scan enable tree and the ECO round).

Pictures: the routed top in ``sxt_top_final.png`` (the tiles only, at this
scale) and its west end in ``sxt_top_final_west.png``.
