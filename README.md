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

![sxt_top after placement](runs/sxt_top_placed.png)

## Targets and measured results

| Target (requirements) | Measured | Run, commit |
|---|---|---|
| Core clock 1.06 GHz (943 ps) at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | placed, ideal clocks: tile +0.8 ps (r07, 5a5a819), top +0.7 ps (r06, 2fae861) | r06, r07 |
| Fabric clock 800 MHz (1,250 ps), 38 ps setup uncertainty | placed: top +12.6 ps | r06, 2fae861 |
| Hold at FF, 8 ps uncertainty | before the clock tree: tile -9.9 ps (SRAM inputs), top met; not repaired yet | r07, 5a5a819 |
| Ingress 500 ps, egress 625 ps input and output delay | in the SDC; `signoff --early` sdc and constrained checks pass at both levels | CI, 8be1362 |
| Throughput one residue per core cycle (goal 990 per kilocycle) | 1000 residues per kilocycle (top bench, workload run) | bench, 1b29100 |
| Seed-to-record latency equal to the model, cycle for cycle | 1,681 seeds, all equal | latency check, 1b29100 |
| No netlist contains `fakeram_256x128` | none in the synthesized tile and top | CI, 8be1362 |
| Stall holds the broadcast within 7 core cycles | 4 cycles by construction; RTL assertion in every bench run | bench, 1b29100 |
| SLVT at most 28% of cells | tile 0.02%, top 2.0% after placement | r05, 8be1362 |
| Utilization 54% per tile | 52.2% after placement | r07, 5a5a819 |
| Channels between tiles at most 12 um | 8.06 to 8.11 um | r05, 8be1362 |
| Layers: tile M1-M6, top M1-M7, M8 and M9 power only | held by the floorplan check on the placed databases | r05, 8be1362 |
| Scan: full scan, 100 MHz shift | 8 chains a tile (910 to 911 flops each), top chains through the 8 tiles; shift simulation not run | r05, 8be1362 |
| Static IR drop at most 3% (tile 1.0%, top 2.0%) | not run | |
| About 222,000 cells, 26,000 a tile | 354,267 synthesized cells (tile 42,220) at `ELEMENTS` = 192, 59% over | r03, 0533198 |
| Sign-off (`signoff run`, every check, both levels) | not run; `--only lock,design,bench,mutants` and `--early` pass | CI, 8be1362 |

Figures from placement are at the slow corner with ideal clocks and the
flow's estimated parasitics, and the SRAMs have typical-only timing views
(derated 10%), so every timing figure here is an estimate. Nothing here is
signed off yet. The run table and records are in `runs/index.rst`.

## Use

The test command, which CI runs on every landing:

    make ci

It runs, at both levels, `signoff run --only lock,design,bench,mutants`, the
extension unit's latency check, the withdrawn-shape check (and its bad-input
test), the tile's flow through global placement with its floorplan and scan
check, the top's synthesis, and `signoff run --early` on the placed tile and
the synthesized top. `make model` regenerates the test cases from the
reference model. `make signoff` and `make views` are not in place yet and
fail.

Required tools, all on PATH: `signoff` (the project's sign-off command; only
its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Python 3 and
GNU make. The ASAP7 platform is copied at run time into `build/platform`
without the withdrawn shape.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `sxt_pkg.sv` holds the sizes |
| `models/` | simulation model of `fakeregfile_128x64` |
| `model/` | Python reference model and case generator |
| `tb/`, `tests/cases/` | top, tile and extension-unit testbenches and their generated cases |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and Tcl hooks |
| `signoff/`, `designs/` | sign-off configurations, locked limits, pending items |
| `scripts/` | project checks |
| `doc/` | plan, interface, rebank plan, integration notes, verification plan, review table |
| `runs/` | run table and run records |

## Status

The design is not signed off. Both levels are synthesized at full size and
placed on the planned floorplan at the mission clock; clock trees, routing,
GDS, hand-off views and the full `signoff run` are the next work. RTL freeze
has not been declared.

Closed so far: the specification and interface, the review table, the
reference model, the full RTL, the three testbenches with mutants in CI, the
rebank and its latency evidence, constraints for both modes, and the flow
through placement with its floorplan and scan check.

Open:

- The tile meets setup at placement by 0.8 ps only (r07); it missed by
  4.3 ps in r05 on the query-length compare of each extension unit.
- Hold is not repaired; the tile shows -9.9 ps at the fast corner before the
  clock tree.
- The cell count is 59% over the estimate at the smallest allowed array
  (r03).
- Two maximum-delay bounds across the strip miss at placement by 29 ps: the
  raw `rst_fabric_n` to the east end and the east end's fabric-ready level to
  the west (r06).
- The top's IR analysis must give each tile its full power with its 12 SRAMs
  (review R12); not run yet.
- The tile's timing view for the typical corner is not written yet, so a
  `signoff --early` run at the top with the tile's views present stops on the
  missing file.
- The project's own scan shift simulation, four-state reset simulation, flat
  timing and IR checks are not written yet.
