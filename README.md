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

Figures of the first full pass (runs r08 to r12 in `runs/index.rst`). The
SRAMs have typical-only timing views, derated 10%, so every timing figure
that touches them is an estimate.

| Target (requirements) | Measured | Run, commit |
|---|---|---|
| Core clock 1.06 GHz (943 ps) at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | tile -20.4 ps (17 endpoints); top -308.7 ps on the stall collector (3 endpoints); flat across both levels -308.7 ps | r10 (0a56958), r11 (b61386a) |
| Fabric clock 800 MHz (1,250 ps), 38 ps setup uncertainty | top +15.5 ps at SS | r11 (b61386a) |
| Hold at FF, 8 ps uncertainty | tile -4.8 ps (3 endpoints); top -19.8 ps (16 endpoints); flat -19.8 ps | r10, r11 |
| Ingress 500 ps, egress 625 ps input and output delay | in the SDC; sign-off's sdc, constrained and clocks checks pass the port budgets and port-register skew at both levels | r10, r11 |
| Throughput one residue per core cycle (goal 990 per kilocycle) | 1000 residues per kilocycle (top bench, workload run) | bench, CI |
| Seed-to-record latency equal to the model, cycle for cycle | 1,681 seeds, all equal | latency check, CI |
| No netlist contains `fakeram_256x128` | none in the synthesized and final netlists of both levels | own check, r11 |
| Stall holds the broadcast within 7 core cycles | 5 cycles at most over every top bench run | `scripts/check_stall_bound.sh`, 795e340 |
| SLVT at most 28% of cells | 0.50% of the tile's cells, 1.16% of the top's, 0.53% of the block's | r11, `scripts/check_vt_share.tcl` |
| Utilization 54% per tile | 55.2% routed (52.2% placed) | r10 |
| Channels between tiles at most 12 um | 8.06 to 8.11 um | r05 |
| Layers: tile M1-M6, top M1-M7, M8 and M9 for power only | held by sign-off's routing check and the floorplan check | r10, r11 |
| Scan: full scan, 100 MHz shift | 8 chains a tile (910 or 911 flops), 9 at the top; shift simulation passes on both final netlists (61,801 scan flops at the top) | r10, r11 |
| Static IR drop at most 3% (tile 1.0%, top 2.0%) | tile 0.63%; top not measured: the feed points at the bump pad centres lie on no strap of the top's grid | r10, r11 |
| About 222,000 cells, 26,000 a tile | 354,267 synthesized cells (tile 42,221) at `ELEMENTS` = 192, 59% over | r03, r10 |
| Sign-off (`signoff run`, every check, both levels) | tile: 4 checks fail (slack, electrical, clocks, routing); top: 9 checks fail (slack, electrical, clocks, crossings since fixed, equiv, rtl, gatesim, ir, levels), DRC and LVS pass | r10, r11 |

The design is not signed off. Every miss stands in `signoff/pending` with
its figure and cause.

## Use

The test command, which CI runs on every landing:

    make ci

It runs, at both levels, `signoff run --only
lock,design,bench,coverage,mutants`, the extension unit's latency check, the
four-state reset simulation of the RTL, the tile's flow through global
placement with its floorplan and scan check and a scan shift simulation of
the placed tile, the top's synthesis, `signoff run --early` on the placed tile
and the synthesized top, the withdrawn-shape check, and the bad inputs that
the project's own checks must reject.

`make signoff` builds both levels from the checkout to GDS (several hours),
runs `signoff run` on the tile and then the top, and runs the project's own
checks: scan shift simulation, four-state reset simulation of the RTL and of
the final netlists, flat timing in both modes at SS and FF, the clock tree
report, floorplan and utilization, SLVT share, stall bound, latency and the
withdrawn shape. `build/signoff-logs/summary.txt` lists each result. `make
views` writes the hand-off views of both levels (GDS, LEF, Liberty at the
slow, typical and fast corners, netlist, SPEF, SDC) to `build/views/`.
`make model` regenerates the test cases from the reference model.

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

RTL freeze is declared with the RTL of commit 1acaa16. A later RTL change
needs a reason from a report, a review or a failing test.

Both levels have been taken to GDS and through `signoff run` in both modes.
The stages of this pass were run one by one; `make signoff` and `make views`
have not yet been run end to end, and the top's timing views have not been
written.
The tile's layout was synthesized from the RTL before the last change, which
drives the constant record kind without a register; sign-off's `rtl` and
`equiv` checks prove the routed tile equal to the frozen RTL. Open:

- Tile: setup -20.4 ps and hold -4.8 ps, 61 slew violations, 51 slow clock
  pins behind leaf buffers placed far from their registers, and four M4
  spacing markers where the profile banks abut (r10). The ECO round repaired
  the timing but its routing did not converge and it is not yet part of the
  build (r12).
- Tile utilization is 55.2% after 4,179 hold buffers, against 54% (r10).
- Top: setup -308.7 ps on the stall collector, whose east-tile registers
  stood under their tiles instead of at mid-strip (guide changed for the next
  build); hold -8.8 to -19.8 ps on a few scan inputs; the fabric-ready bound
  across the strip misses by 85 ps in shift; 283 slew violations on the raw
  `rst_fabric_n` net to the east end; one slow clock pin (r11).
- Top gate simulation fails at time 0 on the tiles' RTL assertions, which
  the top's reset pipeline leaves enabled while its registers are still
  random (r11). The tile's gate simulation passes.
- Top equivalence: the built top's chains pass its own flops between tiles,
  so 64 tile scan inputs differ from the synthesized netlist; the stitch keeps
  the tiles consecutive again for the next build (r11).
- Flat timing in shift mode is not yet meaningful, and the tile's ECO round
  does not yet converge (r11, r12).
- The cell count is 59% over the estimate at the smallest allowed array
  (r03).
