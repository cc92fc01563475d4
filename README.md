# zlarin-sxt

zlarin-sxt is the protein seed-and-extend search block of a genomics
accelerator, implemented on ASAP7 at a 1.06 GHz core clock. A database of
5-bit residue codes streams past eight identical search tiles (`sxt_tile`) at
one residue per core cycle. Each tile holds one query in a linear array of
`ELEMENTS` = 192 elements, finds exact three-residue word matches on one
diagonal per cycle, merges adjacent hits into seeds and extends them without
gaps in four X-drop extension units with 12 SRAMs a tile (96 in all). The
query profile is rebanked from the withdrawn `fakeram_256x128` onto two
`fakeram_256x64` banks with the same read-to-score latency. High-scoring
segment records leave on a 64-bit egress stream at 800 MHz.

![sxt_tile after routing](runs/sxt_tile_final.png)

The routed tile: four unit columns, each a logic channel and a stack of two
profile banks and the window SRAM, over the south band with the element array.

## Targets and measured results

Release 1.0 is run r17: one `make signoff` from a fresh clone of commit
71f4d5c with an empty `build/`, as a new user would run it, with commit
474f292 (the top's repair setting) pulled in before the top's stages began.
The SRAMs have typical-only timing views, derated 10%, so every timing
figure that touches them is an estimate.

Since then, run r24 (`make signoff` of b26428d with an empty home) built
the tile through the reworked ECO stage from r20's routed tile, whose
stages up to routing were unchanged and reused, and the top from synthesis
with the stall relay (review case R35). The third column gives its figures,
with the top's timing from run r28 where it says so;
nothing after r17 has been through a release run.

| Target (requirements) | Measured in r17 | Since r17: r24 |
|---|---|---|
| Core clock 1.06 GHz (943 ps) at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | tile -21.4 ps (28 endpoints, the shift enable of the newest-word copies); top -121.5 ps (88 endpoints: `rst_fabric_n` and `rst_core_n` to the east end's reset synchronizers across the strip, the stall stage -36.7 ps, the broadcast to tiles 7 and 0 -31.1 ps); flat -121.5 ps, -70.0 ps between registers | tile +5.7 ps (r24); top -57.9 ps (r24, 40 endpoints: the configuration bus hop between its two stages, with the record chain's hops and the broadcast into tile 7 a little less), the stall hop of r22 (-202.6 ps) passes with the relay; flat -69.2 ps (the broadcast into tile 7's port registers); r28 top -9.0 ps (2 endpoints, the broadcast into tile 7); r30 top -42.5 ps against the rewritten tile views (7 endpoints, the broadcast into tiles 0 and 7), flat -13.1 ps, tile +5.7 ps; r32 top +13.7 ps, r33 top +12.1 ps, flat +5.7 ps |
| Fabric clock 800 MHz (1,250 ps), 38 ps setup uncertainty | -41.9 ps at SS from `out_ready` to the egress FIFO's read registers | passes (r24) |
| Hold at FF, 8 ps uncertainty | tile -13.6 ps (94 endpoints, scan hops and short paths between clock leaves); top passes between registers, -18.2 ps on 20 `out_data` outputs; flat -13.6 ps (the tiles' own) | tile +0.6 ps (r24); top +5.1 ps (r24), outputs included; flat -11.8 ps in functional mode (4 `scan_out` outputs) and -32.7 ps in shift (`in_data` to the ingress port registers), port paths that sign-off passes; r30 tile +0.6 ps, top -3.5 ps (one record chain hop into tile 0), flat -3.5 ps on the same hop; r32 top -13.9 ps, r33 top -1.8 ps (2 endpoints, the scan input ports into tile 0), flat -2.4 ps on the same ports |
| Ingress 500 ps, egress 625 ps input and output delay | in the SDC; sign-off's sdc, constrained and exceptions checks pass at both levels | unchanged |
| Throughput one residue per core cycle (goal 990 per kilocycle) | 1000 residues per kilocycle (top bench, workload run) | 1000 (r24's top bench) |
| Seed-to-record latency equal to the model, cycle for cycle | 1,681 seeds, all equal | 1,681 seeds, all equal (r24) |
| No netlist contains `fakeram_256x128` | 8 netlists of both levels checked, none | 8 netlists checked, none (r24) |
| Stall holds the broadcast within 7 core cycles | 5 cycles at most, 242 stalls | 6 cycles at most with the relay, age guards included, 312 stalls; skid FIFO peak 11 of 16 entries (r24) |
| SLVT at most 28% of cells | 0.59% of the tile's cells, 0.96% of the top's, 0.61% of the block's | 0.56% of the tile's cells, 1.22% of the top's, 0.60% of the block's (r24) |
| Utilization 54% per tile | 53.6% routed, die 156.384 x 164.160 um (25,672 um2, locked at most 25,700) | 54.0% routed (r24, floorplan check), die unchanged |
| Plain channels between tiles at most 12 um | not checked at the top | r35 (to come) |
| Strip at most 244,000 um2 and 180 um high | 1,352.052 x 180 um, 243,369 um2 | unchanged (r24) |
| Layers: tile M1-M6, top M1-M7, M8 and M9 for power only | sign-off's routing check and the views' LEF check pass at both levels | routing check passes at both levels (r24) |
| Scan: full scan, 100 MHz shift | 8 chains a tile (926 or 927 flops), 9 at the top; shift simulation passes on both final netlists | shift simulation passes on both final netlists (r24) |
| Static IR drop at most 3% (tile 1.0%, top 2.0%) | tile 0.91%; top 2.39% (VDD) and 2.30% (VSS), since the straps were narrowed to the deck's maximum widths; the block's bound, tile and top added, is 3.25% against 3% | tile 0.91% (r24); top 1.60% (r24); the block's bound 2.51% |
| Power at the workload | block 661.1 mW with each tile at its own 81.3 mW | block 663.0 mW (r24) |
| About 222,000 cells, 26,000 a tile | 355,358 synthesized cells (tile 42,372, top 16,382) at `ELEMENTS` = 192; the plan derives the measured size per unit | tile 42,541 and top 16,386 synthesized cells (r24) |
| Sign-off (`signoff run`, every check, both levels) | tile: FAIL on `record` (r15 figures, since rewritten by a `--record` run), slack (setup, hold) and electrical (one slew pin) open, 25 checks pass; top: FAIL on IR (no row yet), slack (the recovery miss had no row, the hold row nothing left under it) and DRC (clean, its two rows left over), with clocks (`clk_fabric` port skew), electrical (76 slew pins), levels, goals (a locked figure name) and record (r11 figures, since rewritten by a `--record` run) open; 21 checks pass, among them equiv, rtl, gatesim, crossings, routing and LVS. The pending rows were rewritten from these reports | tile PASS (r24's build, run at 6e4c896 once its three pending slack rows were removed and its slack recorded: 28 passed); in `make signoff` of b26428d its step failed on those rows and on r20's recorded setup. Top OPEN (r24's build, `--record` run at 6e4c896: 26 passed, open on slack, the configuration bus hop, and goals, the locked figure name); in `make signoff` of b26428d its step failed on a slew row with nothing left under it and on r22's recorded figures (24 passed); r30 (`make signoff` from an empty build): tile PASS (28 passed), top FAIL on slack and electrical, every other check of the top that finished passing (Status); r32 (`make signoff`, top from placement on r30's tile): tile PASS, top FAIL on slack (hold) and electrical (25 slew pins), DRC and the other checks passing; r33 (the top's ECO round again): slew passes, hold -1.8 ps (Status) |

The design is not signed off; run r33 left the top 1.8 ps short of hold
on two scan input ports (Status). Run r30, `make signoff` from an empty build
(the run record "r30: make signoff from an empty build with exact tile
views"), built the tile exactly as r24 and r27 did and passed the tile's
sign-off (28 checks) and every own check of the tile. The top's figures are
in Status. `signoff run --release` has not been run since r17. Every miss
stands in `signoff/pending` with its figure and cause.

## Use

The test command, which CI runs on every landing:

    make ci

It runs, at both levels, `signoff run --only
lock,design,bench,coverage,mutants`, the extension unit's latency check, the
four-state reset simulation of the RTL, the tile's flow through global
placement with its floorplan and scan check and a scan shift simulation of
the placed tile, the top's synthesis, the top's floorplan and placement
against views of the placed tile with the floorplan check of the placed top
(in `build/ci/flow`, apart from the flow's own stages), `signoff run --early`
on the placed tile and the synthesized top, the withdrawn-shape check, and
the bad inputs that the project's own checks must reject.

`make signoff` builds both levels from the checkout to GDS, each through a
scripted ECO round on its routed database, and judges them: `signoff run` on
the tile and on the top, the hand-off views, and the project's own checks
(scan shift simulation, four-state reset simulation of the RTL and of the
final netlists, flat timing in both modes at SS and FF, the clock tree
report, floorplan and utilization, SLVT share, stall bound, latency, the
withdrawn shape, the views' LEF check, and the bad input of each). The
tile's checks run beside the top's build (`SIGNOFF_JOBS`, default 3 steps at
a time; OpenROAD at 8 threads, sign-off at 8 cores, flat timing at 2).
`build/signoff-logs/summary.txt` lists each step with its result and wall
time. In r17 the build took 96 minutes for the tile (48 of them detailed
routing, 29 an ECO round that was discarded) and 100 for the top (36 and
25), and the checks after it 55 minutes; the whole run took 4 hours 13 minutes. In r19 the tile took 110 minutes (51 detailed routing, 38 an applied ECO
round); in r20, on a machine shared with r19's top, 164 (57 and 80, the
round's first routing session stopping on DRT-1231 and its second routing
clean). In r22 the top took 114 minutes (37 detailed routing, about 40 an
applied ECO round) and the top's sign-off 46, most of it DRC. In r24 the
tile's ECO stage took 51 minutes (48 detailed routing) and the top 134
(37 detailed routing, 54 an ECO round that routed on its second attempt). `make views` writes the hand-off views of both
levels to `build/views/` (see the integration notes). `make model`
regenerates the test cases from the reference model. `make ir-study` runs the
grid study on the top's floorplan database (a study of grid variants, not
sign-off's IR check).

Required tools, all on PATH: `signoff` (the project's sign-off command; only
its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, Python 3 and GNU make. The ASAP7 platform is copied at run
time into `build/platform` without the withdrawn shape.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `sxt_pkg.sv` holds the sizes |
| `models/` | simulation model of `fakeregfile_128x64` |
| `model/` | Python reference model and case generator |
| `tb/`, `tests/cases/` | testbenches, generated cases and the bad inputs of the own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration by level and stage, and the Tcl hooks |
| `signoff/`, `designs/` | sign-off configurations, locked limits, pending items |
| `scripts/` | the project's own checks |
| `doc/` | plan, interface, rebank plan, integration notes, verification plan, review table |
| `runs/` | run table, run records, layout pictures, sign-off figures |

## Status

Release 1.0 is run r17 (the run record "r17: the release build" under `runs/`). RTL freeze stands
with the RTL of commit 1acaa16, changed since for six reasons from the
reports: the assertions wait for their own reset (simulation only), the
egress side's fabric-ready level is synchronized at the east end and carried
west in core registers of its own (review rows R15 to R21), the tile's
reset and newest word come from a register copy for each group and unit
(r15's -51.7 ps reset fanout), the east end takes both resets from the
west end's synchronizers (r17's -121.5 ps on the reset ports, review R22),
the stall pipeline has a relay register (r22's -202.6 ps on the stall
hop, review R35), and the configuration bus has a middle stage (r24's
-57.9 ps on its 660 um hop, review R41).

Closed in r17: the tile's reset fanout, the top's scan hop from tile 7 to
the west end (-278.1 ps in r15), the configuration bus to tile 7, the top's
hold between registers, the `scan_out` port registers' skew, and the top
grid's M7 and M9 straps beyond the deck's maximum widths (the top's DRC is clean).

Since r17: the tile's newest-word enable comes from register copies of the
shift enable (af0e519); the tile's port registers are balanced on the clock
tree and registers left on branch nets get leaves of their own (c2994b4,
r20: port skew and clock slew pass); the ECO stage routes in sessions of its
own and recovers from DRT-1231 (153012e, r20); the top's grid is rebuilt
for IR drop (e32a23c, r22: 1.60%, DRC clean); the wide-wire rules of r19 are
reverted; the east end takes both resets from the west end's synchronizers
through a mid-strip register (e4199ea, review cases R22 and R28 to R34, r22:
the reset ports, the `clk_fabric` port skew and the output hold pass); the
top bench checks each port's close per reset with records held at the
egress (496903f); the ECO stage reads the project SDC on the routed layout,
estimates the nets it changes and repairs setup with 10 ps to spare
(6fc1dea, r24: the tile passes sign-off); the stall pipeline has a relay
register between mid-strip and the west end (b26428d, review cases R35 to
R40, r24: the stall hop passes, the loop takes 6 of the 7 cycles).

Since r24: the configuration bus has a middle stage (2d6a1ab, review cases
R41 to R43), and the top's flow estimates its wires with parasitics fitted
to r24's routed top (50c3490). Run r25 built the top with both (the run
record "r25: the configuration bus's middle stage and the top's fitted wire
parasitics"): the configuration hops meet with over 100 ps to spare, and the
top's setup reads -33.7 ps at sign-off against r24's -57.9 ps. Flat timing
now takes the port budgets' reference as sign-off does (2759579). The top's
clock taps are delayed by BUFx2 chains set against the routed trunk's wire
values in run r26 (41d6b75), which read worse at sign-off (-58.6 ps) and was
reverted (66d0cb2, the run record "r26: BUFx2 tap chains on the top's clock
trunk"). The top's repair before routing aims 25% under the slew limit
(5cc7d56).

Since r26: run r27 (the run record "r27: make signoff from an empty
build") built both levels from an empty build in one `make signoff`. The
tile took 135 minutes, entered its ECO round at exactly r24's figures and
passed sign-off (28 checks) and every own check of the tile. The top
stopped in global route on congestion (GRT-0116), after the tree at
-456.0 ps: the record chain's guides covered the whole spine, and the
placer, which keeps unguided cells out of every guide, had put the top's
reset and drain registers, glue and repair buffers into the channels between
the tiles. Those guides now take the upper half of the spine (c18405b),
the stall relay and collector take the west end's reset (c4b094b, review
cases R46 to R48), the egress FIFO gives the packer a registered full flag
(5a025ed, review cases R44 and R45), and the top's ECO round balances the
clock taps again on the routed parasitics (a171b8f) and keeps 25 ps of hold
at the tiles' inputs (380d24f). Run r28 (the run record "r28: the top with
half-spine guides and the ECO round's tap balancing") built the top with
them: the taps stood -39.9 to +72.7 ps from their targets on the routed
parasitics and the round brought them within 6.2 ps, and sign-off's timing
group reads setup -9.0 ps on 2 endpoints (r25: -33.7 ps on 100), hold
+9.7 ps and no slew pin over.

Since r28: the views of either level write each input's setup and hold
from the input's own worst path (54656e2): the timing model had taken the
early data path into setup and the late one into hold, and found both with
no transition at the pin, so r28's flat timing read the broadcast into
tile 7 60.7 ps worse than sign-off on the view. Setup is now found at a
100 ps transition, which every tile input carries as its limit. The top
repairs setup with 25 ps to spare before routing and in its ECO round
(2eb6c28), its global route chooses layers by resistance for its critical
nets (877b7dd), and the ECO round's hold loop reads every endpoint before
it inserts a cell (6a3966f), which stopped OpenSTA in r29's trial (the
run record "r29: the top with exact tile views and layers by resistance
(trial)").

Run r30 (the run record "r30: make signoff from an empty build with exact
tile views") built both levels in one `make signoff` from an empty build,
with those commits pulled in before the stages that read them. The tile
repeated r24 and r27 exactly and signed off (SIGNOFF PASS, 28 checks), and
every own check of the tile passed. The top routed clean and passed every
sign-off check but electrical and slack, among them LVS, IR, power,
gatesim, equiv, mutants, routing and clocks (DRC on 490 of the die's 2,448 windows). It also failed `record`: its cell area, wire length and setup moved more than 2% from `runs/signoff.csv`, and were not recorded.

Run r31 (the run record "r31: the broadcast stage clocked early, and every
tile pin tunable") rebuilt the top from its clock tree on r30's tile and
placement. The mid-strip broadcast stage is clocked 60 ps ahead of its tap,
the scan inputs it reaches get delay cells at the pin, and every tile pin
buffer and `clk_fabric` tap has a first delay cell. The tree ended at
+11.75 ps setup and -6.18 ps hold with 140 hold buffers (r30: 3,749), global
route at +25.4 ps with no overflow, detailed route with 0 violations. The
ECO round brought every tile pin within -4.1 to +6.8 ps of the latest and
its repair ended at -1.97 ps setup (r30: -38.7 ps), then stopped on a fault
of its block-input loop, since mended in the script but not yet run.

Runs r32 and r33 (the run record "r32 and r33: the top from placement, and
block-input buffers in the ECO round") rebuilt the top from placement on
r30's tile with the stage's clock buffer beside its tap's delay cells
(5d79cc4) and the ECO round's tap tuning stopping at a branch (94dff93).
Tap 5 came into the round 13.2 ps late (r31: 135.5 ps). In r32's
`make signoff` the top's setup passed at every corner (+13.7 ps), DRC, LVS,
routing and IR passed, and the tile signed off again; hold missed by
13.9 ps on the scan input ports into tile 0, and 25 tile inputs were over
their 100 ps transition behind the round's delay cells. r33 ran the top's
ECO round again with a buffer at each tile input that needs delay or is
over its transition (a9ba075): no pin is over, setup passes (+12.1 ps),
and hold misses by 1.8 ps on two scan input ports into tile 0. r33 ran only
the top's steps, in a copy of r32's build without the tile's sign-off
folder, so its `levels` check failed and its power figure lacks the tiles;
in r32's full run both were right. The stamps of r30's tile were given the
ECO script's new hash by hand in both runs (the changed loop runs only at
the top), so neither is a `make signoff` from an empty build.

Open, each in `signoff/pending` with its figure and cause (r33):

- Top hold -1.8 ps at FF on 2 endpoints: `scan_in[1]` and `scan_in[2]`
  straight into tile 0's scan inputs. The port budget and the view's setup
  and hold at the pin leave a window of a few ps, and the ECO round's cells
  there stop with 10 ps of setup left. Flat timing reads the same ports at
  -2.4 ps; setup passes in flat timing at SS (+5.7 ps).
- The tile's port buffers stand far from their pins (15 output buffers more
  than 60 um, up to 187 um; `scan_in[7]`'s input buffer 75 um, which gives
  that pin 10.4 fF in the view), since global placement moves them after
  `buffer_ports`. The top's pin buffers of r33 stand in for the tile's
  side. A tile trial with the buffers moved to their pins (r34, not
  committed) had 985 hold buffers after its tree against r30's 4; its
  detailed route was stopped once for lack of memory beside other runs and
  had not finished when this was written.
- `runs/signoff.csv` holds the tile's figures of r24, which r30 repeated,
  and the top's of r24 and r28; the top's figures of r30, r32 and r33 are
  not recorded while its hold is open.
- The tile's hold margin is 0.6 ps (r24, repeated in r27 and r30).
- The flow's placement stamp holds the thread count, so a build run at
  another thread count redoes its stages; since b635ba0 it no longer holds
  the project's absolute path.
- The locked goal `height_um` names a figure that sign-off does not report
  (it reports `die_height_um`, 180.0 um).
