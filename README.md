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

The figures are those of run r41 (the run record "r41: the top's scan
chains begin on a head register, from synthesis"): `make signoff
FLOW_CORES=12` of 17e4ce0, which built the tile from its placement and the
top from its floorplan and ran every check. The present RTL and flow are
those of 17e4ce0. The design is not signed off: in r41 the top's sign-off
failed only on its pending list (rows that nothing fails under any more,
and its recorded figures), and the flat timing checks at SS read -0.1 ps of
hold on one scan hop (Status). The SRAMs have typical-only timing views,
derated 10%, so every timing figure that touches them is an estimate.
Release 1.0 is run r17; nothing since has been through a release run.

| Target (requirements) | Measured in r41 |
|---|---|
| Core clock 1.06 GHz (943 ps) at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | tile +8.6 ps; top +17.7 ps; flat +9.8 ps |
| Fabric clock 800 MHz (1,250 ps), 38 ps setup uncertainty | passes; flat +37.7 ps |
| Hold at FF, 8 ps uncertainty | tile +3.66 ps; top +6.1 ps in both modes; flat +3.7 ps in both modes; flat at SS -0.1 ps on one scan hop (Status) |
| Scan shift at 100 MHz, `scan_en` timed to every SE pin | tile: setup +1,724 ps, hold +3.66 ps; top: setup +656 ps at SS, hold +6.1 ps at FF; flat: setup +656 ps at SS, hold +3.7 ps at FF |
| Ingress 500 ps, egress 625 ps input and output delay | in the SDC |
| Throughput one residue per core cycle (goal 990 per kilocycle) | 1000 residues per kilocycle (top bench) |
| Seed-to-record latency equal to the model, cycle for cycle | 1,681 seeds, all equal |
| No netlist contains `fakeram_256x128` | 8 netlists of both levels checked, none |
| Stall holds the broadcast within 7 core cycles | 6 cycles at most, 793 stalls; skid FIFO peak 11 of 16 entries |
| SLVT at most 28% of cells | 0.48% of the tile's cells, 1.07% of the top's, 0.52% of the block's |
| Utilization 54% per tile | 53.995% routed; die 156.384 x 164.160 um (25,672 um2, locked at most 25,700) |
| Plain channels between tiles at most 12 um | 8.06 to 8.11 um on the top's final database, spine 12.42 um |
| Layers: tile M1-M6, top M1-M7, M8 and M9 for power only | sign-off's routing check passes at both levels |
| Scan: full scan, 100 MHz shift | 8 chains a tile (7,431 scan flops), 9 at the top (63,054 scan flops, each core chain starting on its head register); shift simulation passes on both final netlists |
| Static IR drop at most 3% (tile 1.0%, top 2.0%) | tile 0.91%; top 1.60% |
| Power at the workload | tile 81.3 mW; top 661.8 mW with the eight tiles |
| About 222,000 cells, 26,000 a tile | tile 43,274 synthesized cells; top 16,599 |
| Sign-off (`signoff run`, every check, both levels) | tile SIGNOFF PASS (29 checks); top SIGNOFF FAIL with 28 checks passed, `slack` and `record` failing only on rows of its pending list and one recorded figure (Status) |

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

The design is not signed off. The last layout of both levels that passed
sign-off together is run r36 (tile of 948802d, top of f0f2226), on the RTL
before the element live mask, with the tile at 54.3% of its core. The last
finished layout of each level is run r41's, of 17e4ce0.

Run r41 ("r41: the top's scan chains begin on a head register, from
synthesis") is `make signoff FLOW_CORES=12` of 17e4ce0, the present RTL and
flow. The tile, built from its placement, passes sign-off (SIGNOFF PASS, 29
checks, setup +8.6 ps at SS, hold +3.66 ps at FF, port skew 36.5 ps, IR
0.91%) at 53.995% of its core, and every own check of the tile passes. The
top holds a head register on each core chain's `scan_in` at the west end,
which launches tile 0's scan inputs on the top's clock (plan, Timing
budgets); in r38 the path from the port missed hold at FF into tile 0. In
r41 sign-off's timing of the top passes in both modes at both corners
(setup +17.7 ps at SS, hold +6.1 ps at FF), and so do DRC, LVS and every
other check but two: `slack` failed on the two hold rows of
`signoff/pending` under which nothing fails any more, and `record` on the
row for the cell area (3,254.3 um2, back within 2% of the recorded 3,220.0)
and on the excepted endpoints (11,534 against 11,510). Those rows are
removed, and the top's figures were written to `runs/signoff.csv` by
`signoff run --record --only` on r41's build (all but the wire length,
r36's, within 0.3%), where `slack` then passed. Every own check of the top passes
but flat timing at SS: `own-flat-func-slow` and `own-flat-shift-slow` read
-0.1 ps of hold at SS on the scan hop from tile 7's last chain-4 register to
`u_egress_fifo/g_entry[5].stored[43]` SI, where sign-off's timing with the
tile views passes.

Open:

- The flat hold at SS on the scan hop out of tile 7 (-0.1 ps), which needs
  the top's ECO round to keep margin at that pin, and then one `make
  signoff` of the landing commit with the top's figures recorded by
  `signoff run --record`.
- The tile's scan inputs `scan_in[0]` to `scan_in[3]` ask more than the tile
  ECO round's limit (run record r39); with the head register the top's
  timing meets them.
- On this machine type `make signoff` from an empty build takes about 5
  hours (r41: tile 104 minutes, top 115 minutes, checks about an hour).
- The ECO round's routing can stop on DRT-1231 on pins it did not touch; on
  the tile the first session stops so at
  `u_input/u_skid/g_entry[10].entry[5]` SE, and the second routes clean.
- The tile's port buffers stand far from their pins, since global placement
  moves them after `buffer_ports` (the run record "r32 and r33").
- Message number FLW 986 is given by three scripts (the top's clock
  balance, the scan enable tree and the ECO round), so a log search on it
  finds all three.
- The flow's stamps hold the thread count, so a build at another
  `FLOW_CORES` redoes its stages, and the tile's placement stamp hashes the
  scan stitch, which both levels read.
