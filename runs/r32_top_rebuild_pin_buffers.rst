r32 and r33: the top from placement, and block-input buffers in the ECO round
============================================================================

Run r32 is ``make signoff`` of the top rebuilt from its placement, at 8
threads a stage, in a clone of commit 94dff93 whose ECO script was pulled
to d3d2128 before the ECO round ran. The tile is r30's, reused with its
stamps: its ECO stamp and the stamps that follow it were given the new
hash of the ECO script by hand, since the script's changed loop runs only
where ``ECO_BLOCK_INPUT_HOLD_MARGIN`` is set, which is the top
(``flow/sxt_top/finish.mk``). The top's placement came out byte for byte
the same as r31's (same ``3_place.odb`` hash), which shows that the
placement repeats at a fixed thread count.

Run r33 is the same top's ECO round run again on r32's routed database with
commit a9ba075 (a buffer at each tile input that needs delay or is over its
transition), followed by the top's abstract, the top's sign-off and the
top's own checks (``make signoff`` with the top's steps only, in a copy of
r32's build). Its final stage ran again, since ``finish.mk`` changed; the
tile's stamps were given the ECO script's new hash by hand as in r32.

Both were started on 2026-12-24; r32's top from 15:50, r33's round from
17:37.

Tree step (r32)
---------------

- The broadcast stage's clock buffer now stands beside tap 5's delay cells
  (5d79cc4). On r31's routed wires the buffer stood among the stage's
  registers, 55 um away, and the HB4xp67 delay cell at the branch drove
  that wire at 283 ps: tap 5 came 135.5 ps late into r31's ECO round and
  the stage's buffer input read 1,415.8 ps against 1,226.4 ps at the
  cell ahead (probe on r31's final database).
- The stage was at +11.8 ps in and -165.1 ps out before repair and was
  clocked the full 60 ps early: the buffer hangs on the tap's input with
  two delay cells of its own, at 1,278 ps against 1,272 ps (tap 5 at
  1,332 ps).
- After the tree and its repair: setup +5.49 ps, hold -6.18 ps, 77 hold
  buffers (r31: +11.75 ps, -6.18 ps, 140).

Routing (r32)
-------------

- Global route: no overflow, 418,378 um. The bound of 32 loads a net
  (c5d47fa) ran for the first time: repair found 233 fanout and 29 slew
  violations and put 397 buffers on 261 nets. After repair, setup +26.1 ps
  and hold +15.6 ps with 99 hold buffers.
- Detailed route: 0 violations (16:22 to 17:03).

ECO round
---------

- Entry on the routed parasitics: setup -45.99 ps, hold -18.01 ps (r31:
  -64.68 and -14.66 ps).
- Tile pins against the latest: -49.5 to 0 ps before, -5.6 to +5.5 ps after.
  Taps: -46.9 to +13.2 ps before (r31: up to +135.5 ps), -6.7 to +2.2 ps
  after, 12 delay cells added and 26 resized.
- Broadcast stage (94dff93): +59.4 ps in and -13.1 ps out at 1,411.7 ps,
  aimed 60 ps before tap 5's target of 1,463.2 ps. Its own delay cells
  could not make it earlier, so one of the tap's delay cells ahead of the
  branch was made smaller: 1,397.1 ps against 1,403.2 ps, and tap 5 was
  brought back to 1,463.7 ps by its own cells below the branch.
- Setup repair ended at +26.5 ps (flow); hold repair left -24.8 ps at
  ``g_tile[0].u_tile/scan_in[1]``.
- r32 (block-input loop of d3d2128, delay cells at the pin): 9 delay cells;
  setup +21.97 ps and hold -13.80 ps after the loops; 23,932 nets routed
  again, clean on the first attempt.
- r33 (a9ba075): 36 buffers at tile inputs, 25 of them for a transition over
  85 ps, and 5 delay cells; setup +25.99 ps and hold -0.60 ps after the
  loops; 23,964 nets routed again, clean on the first attempt.
- A trial of the loop on r31's repaired database before a9ba075: the
  round's setup guard of 50 ps a cell left tile 0's ``scan_in[2]`` at
  -7.8 ps of hold (flow) with 67.1 ps of setup; with the pin buffer and
  a guard judged by each cell, +1.6 ps of hold and 27.9 ps of setup. A
  variant that put delay cells straight at the pin and a buffer only where
  the transition was over left that pin at -0.3 ps and ``scan_in[1]`` at
  -9.9 ps, and was not committed.

Sign-off of the top
-------------------

r32 (``make signoff``): SIGNOFF FAIL, 25 checks passed, among them DRC
(3,873 s), LVS, routing, IR, power, gatesim, equiv, rtl, mutants, clocks
and levels.

- Setup passes at every corner: +13.7 ps at SS (r30: -42.5 ps). The pending
  row for setup therefore had nothing left under it, which fails ``slack``.
- Hold -13.9 ps at FF in both modes on 3 endpoints (38.9 ps in all):
  ``scan_in[2]`` to ``g_tile[0].u_tile/scan_in[2]``.
- Slew: 25 tile inputs over the views' 100 ps at SS, worst
  ``g_tile[0].u_tile/scan_in[7]`` at 194.8 ps behind an HB1xp67 at the pin
  (10.4 fF behind the pin in the tile's view), then the tiles' ``scan_in[1]``
  and ``scan_in[2]`` fed from the scan outputs of the tile before (up to
  150.4 ps). No pin of ``u_source`` is over any more.
- Figures: cell area 3,202.6 um2, wire length 3.8345e5 um (about 383,450), power 663.46 mW,
  die 243,369 um2 as before.
- The tile's sign-off passed again (SIGNOFF PASS), and every own check of
  the tile and the block-wide own checks passed. The flat timing of the top
  read hold -15.1 ps at FF (3 endpoints), the port paths into tile 0.

r33 (the top's steps of ``make signoff``):

- Slew: no pin over at any corner. The pending row for slew therefore had
  nothing left under it.
- Setup passes at every corner; hold -1.8 ps at FF in both modes on 2
  endpoints (2.1 ps in all): ``scan_in[1]`` to
  ``g_tile[0].u_tile/scan_in[1]``, and ``scan_in[2]`` at -0.2 ps. The
  port's input budget (282.9 ps late at SS, 0 early at FF against its
  reference register) and the view's 80.8 ps of setup and 169.5 ps of hold
  at the pin leave a window that the round's cells fill only until 10 ps of
  setup is left.
- Flat timing: setup passes at SS in both modes (+5.7 ps in the functional
  mode); hold at FF -2.4 ps in both modes on 2 endpoints,
  ``scan_in[1]`` to tile 0's ``seed_qpos[1]`` scan input and ``scan_in[2]``
  to its ``port_data[44]`` (-1.2 ps).
- SIGNOFF FAIL, 24 checks passed, among them DRC (3,547 s), LVS, routing,
  IR, gatesim, equiv, rtl, mutants and clocks. Setup +12.1 ps at SS; cell
  area 3,206.0 um2; wire length 3.8347e5 um.
- ``levels`` failed and the power figure read 11.0 mW (the top's own cells):
  r33's folder was copied from r32's build without the tile's sign-off
  folder, and its steps did not run the tile's sign-off, so no run of the
  tile's own had judged its GDS there, and the tiles' power was not in the
  sum. Both are faults of the partial run, not of the design; in r32's
  full run on the same tile, ``levels`` passed and power read 663.46 mW.
- Own checks of the top: scan, reset, views (and its bad case), clock tree,
  SLVT share, withdrawn shape and the flat check's bad case pass; flat
  timing fails at FF in both modes (above) and passes at SS.

Causes found and not yet mended
-------------------------------

- In the tile, ``buffer_ports`` puts each port's buffer in before global
  placement, which then pulls it toward its loads: in r30's tile (reused
  here) 15 output buffers stand more than 60 um from their pins
  (``rec_data[55]``'s 187 um, ``scan_out[1]``'s 95 um) and ``scan_in[7]``'s
  input buffer 75 um, which gives that pin 10.4 fF in the view. The top's
  pin buffers of r33 stand in for the tile's side. A tile build with the
  port buffers moved to their pins after global placement (run r34, a trial
  at 4 threads, not committed) had 985 hold buffers after its tree against
  r30's 4 (hold +10.0 ps and setup +1.1 ps after the tree's repair), and 351
  at global route against r30's 217. Its detailed route was stopped by the
  system at 18:45 for lack of memory (12.6 GB, beside r32's sign-off and
  r33's ECO round) and was started again at 20:00; it had not finished
  when this record was written.
- The port-fed scan inputs of tile 0 have a window of a few ps at the
  corners' extremes; the margin left (10 ps of setup) is the limit on
  further cells there.
