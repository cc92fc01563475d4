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

The figures are those of run r36 (the run record "r36: the top with a scan
enable tree and bounded scan_en crossings"): the top built from synthesis by
`make signoff FLOW_CORES=12` of commit f0f2226, on r35's tile, whose stages
its stamps found current, and every check run by `make signoff
FLOW_CORES=12` of bbef51a, which found both levels current. The tile's
build figures are r35's (`make build-tile` of 948802d from an empty build).
Run r36's tile carries the 192 element live flags of the RTL before
d3a1f66; the present RTL decodes the live mask from the stored query length
instead, and its tile is run r39 ("r39: the tile's scan inputs take their
own hold delay, from an empty build"), which passes sign-off alone; the top
has not yet been judged on it (Status). The SRAMs have
typical-only timing views, derated 10%, so every timing figure that touches
them is an estimate. Release 1.0 is run r17; nothing since has been through
a release run.

| Target (requirements) | Measured in r36 |
|---|---|
| Core clock 1.06 GHz (943 ps) at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | tile +5.9 ps; top +13.6 ps; flat +5.9 ps |
| Fabric clock 800 MHz (1,250 ps), 38 ps setup uncertainty | passes; flat +34.4 ps |
| Hold at FF, 8 ps uncertainty | tile +4.0 ps; top +2.0 ps in both modes; flat +2.0 ps in both modes |
| Scan shift at 100 MHz, `scan_en` timed to every SE pin | tile: setup +2,011 ps, hold +4.0 ps; top: setup +650 ps at SS, hold +2.0 ps at FF; flat: setup +650 ps at SS, hold +2.0 ps at FF |
| Ingress 500 ps, egress 625 ps input and output delay | in the SDC |
| Throughput one residue per core cycle (goal 990 per kilocycle) | 1000 residues per kilocycle (top bench) |
| Seed-to-record latency equal to the model, cycle for cycle | 1,681 seeds, all equal |
| No netlist contains `fakeram_256x128` | 8 netlists of both levels checked, none |
| Stall holds the broadcast within 7 core cycles | 6 cycles at most, 793 stalls; skid FIFO peak 11 of 16 entries |
| SLVT at most 28% of cells | 0.61% of the tile's cells, 0.64% of the top's, 0.62% of the block's |
| Utilization 54% per tile | 54.3% routed, over the target (Status); r39's tile on the present RTL 53.995%; die 156.384 x 164.160 um (25,672 um2, locked at most 25,700) |
| Plain channels between tiles at most 12 um | 8.06 to 8.11 um on the top's final database, spine 12.42 um |
| Layers: tile M1-M6, top M1-M7, M8 and M9 for power only | sign-off's routing check passes at both levels |
| Scan: full scan, 100 MHz shift | 8 chains a tile (7,623 flops), 9 at the top (64,582 flops); shift simulation passes on both final netlists |
| Static IR drop at most 3% (tile 1.0%, top 2.0%) | tile 0.98%; top 1.61% |
| Power at the workload | tile 81.8 mW; top 665.1 mW with the eight tiles |
| About 222,000 cells, 26,000 a tile | tile 43,957 synthesized cells (r37, present RTL: 43,274); top 16,575 |
| Sign-off (`signoff run`, every check, both levels) | tile SIGNOFF PASS (27 checks); top SIGNOFF PASS (30 checks) |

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
report, the floorplan check of both levels, SLVT share, stall bound, latency,
the withdrawn shape, the views' LEF check, and the bad input of each). The
tile's checks run beside the top's build (`SIGNOFF_JOBS`, default 3 steps at
a time; OpenROAD at `FLOW_CORES` threads, default 8, sign-off at 8 cores,
flat timing at 2). `build/signoff-logs/summary.txt` lists each step with its
result and wall time. The stages' stamps hold the thread count, so a build
at another `FLOW_CORES` redoes its stages. In r35, at `FLOW_CORES=12`, the tile took 165 minutes (38 of them detailed routing and 103 an ECO round whose third routing session was clean). In r36 the top took 126 minutes from synthesis to its views (32 of them detailed routing), beside the tile's checks and a CI run, and the checks of both levels took 68 minutes.

`make views` writes the hand-off views of both levels to `build/views/` (see
the integration notes). `make model` regenerates the test cases from the
reference model. `make ir-study` runs the grid study on the top's floorplan
database (a study of grid variants, not sign-off's IR check).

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

Both levels pass sign-off in run r36, on the RTL before the live mask: the
tile (r35's, SIGNOFF PASS, 27 checks, setup +5.9 ps and hold +4.0 ps) and
the top (SIGNOFF PASS, 30 checks, setup +13.6 ps at SS and hold +2.0 ps at
FF). The `shift` mode times `scan_en` to every SE pin at both levels
(review cases R50 and R51). Every own check of r36 passes but the tile's
floorplan check (utilization 54.3%).

The present RTL replaces the 192 element live flags by a mask decoded from
the stored query length (plan, Units and data flow), with the same function
in every cycle. Its tile of run r39 ("r39: the tile's scan inputs take their
own hold delay, from an empty build"), built by `make build-tile
FLOW_CORES=12` from an empty build, passes sign-off alone (SIGNOFF PASS, 29 checks,
setup +8.6 ps at SS, hold +3.66 ps at FF, port skew 36.5 ps, IR 0.909%)
and the floorplan check (53.995% of the core), and its scan, reset and clock
tree checks pass. The tree hook clocks the query length register on an
early leaf of its own, begins each scan chain on an ungated register near
the port registers' mean, and keeps clock drivers off the rails' ends
(plan, Clock trees). The tile's ECO round puts delay cells ahead of a scan
input's first register while its setup allows, so that tile 0's
`scan_in[0]` asks the top for 161.3 ps of hold at FF in the fast view, in
place of r38's 174.3 ps (plan, Timing budgets).

The top has not been built on r39's tile. In r38, on a tile whose view asked
174.3 ps there, the top missed hold by 0.1 ps at FF at tile 0's
`scan_in[0]` in sign-off's timing and by 0.2 ps in the flat FF checks, and
its cell area (3,415.4 um2) lay over 2% above the recorded 3,220.0 um2, so
`make signoff` of 14c040b fails on those three items (run record r38).

Open:

- The top on r39's tile, and one `make signoff` of both levels: its top
  timing at tile 0's `scan_in[0]` and the top's figures, which then go into
  `runs/signoff.csv` by `signoff run --record` (its cell area moved from
  3,220.0 to 3,415.4 um2 in r38). `signoff/pending` keeps the floorplan row
  until then. The tile's utilization leaves 1.25 um2 of cells under the
  target.
- Tile inputs `scan_in[0]` to `scan_in[3]` still ask more than the ECO
  round's limit, since their setup inside the tile takes no further delay
  cell (run record r39).
- The ECO round's log line FLW 956 counts the scan input step's delay cells
  with those at hold endpoints left by repair (7 in r39, all of them the
  scan input step's).
- On the present machine, detailed routing took 88 minutes on the tile (r38:
  32 on the same global route) and the tile's ECO round 2.5 hours, so a
  `make signoff` from an empty build takes longer than 6 hours here.
- The top's setup at SS was +0.1 ps in r38's first top, on the broadcast
  into tile 7, where its ECO round had left +25.08 ps in its own estimate.
- The ECO round's routing can stop on DRT-1231 on pins it did not touch; its
  last session then routes every net again, and the slack that it repaired
  moves (by -24 ps of setup on r37's first tile). On the tile of r38 and r39
  the first session stops so at `u_input/u_skid/g_entry[10].entry[5]` SE,
  after about 45 minutes here.
- The tile's port buffers stand far from their pins, since global placement
  moves them after `buffer_ports` (the run record "r32 and r33").
- Message number FLW 986 is given by three scripts (the top's clock
  balance, the scan enable tree and the ECO round), so a log search on it
  finds all three.
- The flow's stamps hold the thread count, so a build at another
  `FLOW_CORES` redoes its stages.
