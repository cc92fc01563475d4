r10: the tile routed and signed off, first pass
===============================================

The tile of r08 was routed at commit 0a56958 (8 threads) and sign-off was run
on it twice: on the RTL of that commit, and on the RTL of commit 1acaa16,
whose only change drives the constant record kind without a register. The
tile was not built again for that change, because sign-off's ``rtl`` and
``equiv`` checks prove its final netlist equal to both the new RTL and a new
synthesis of it.

Routing
-------

Global routing left no overflow, using 25.6% of the resources (M3 the most,
at 40.6%). Detailed routing took 91 minutes at 8 threads and ended with four
markers after 64 iterations, from iteration 4 on the same four::

    violation type: Metal Spacing
        srcs: inst:g_unit\[2\].u_extend/u_bank_low/u_ram net:g_unit\[2\].u_extend/high_data\[0\]
        bbox = (97.4160, 87.4080) - (97.4400, 87.4560) on Layer M4

In each unit the two profile banks are stacked with no gap, and the lowest
output pin of bank 1 (``rd_out[0]``, the ``high_data[0]`` net) lies on the
shared edge, where its wire cannot keep its spacing to bank 0's obstruction.
The stacks need a gap of a few M4 pitches (``flow/scripts/tile_macros.tcl``),
which moves the floorplan and is left to the next build.

The fill step first stopped with ``[ERROR DPL-0050] No fillers found for
RVTN``: the clock gates are RVT cells and repair swaps some cells to SLVT,
and the platform's filler list holds LVT cells only. Fillers of all three
threshold voltages are now listed in ``flow/sxt_tile/routing.mk``.

Sign-off
--------

``signoff run signoff/sxt_tile.toml -j 6 --record``, 13 minutes. On the RTL
of commit 0a56958, ``structure`` found ``rec_data[62]`` and ``rec_data[63]``
constant, and ``rtl`` found ``rec_data[62]`` different from the RTL, with 48
registers undecided through it: the RTL held the constant record kind in a
register loaded with the first record, unknown until then, while synthesis
tied it. The RTL now drives the kind without a register, the two outputs are
listed as constant, and both checks pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
       structure, crossings, placement, macros, grid, lvs, drc, power, ir,
       corners, parasitics, sdc, constrained, exceptions
     - pass
   * - slack
     - setup -20.4 ps at SS (17 endpoints, ``issue_slot`` to ``issue_word``
       in unit 3); hold -4.8 ps at FF in both modes (3 endpoints,
       ``u_config/write_data`` to a bank's ``wd_in``)
   * - electrical
     - slew over 320 ps on 61 pins at SS (worst 412 ps), 10 at TT, 19 at FF
   * - clocks
     - clock pin slew 170 ps at TT against 60 ps, on 51 pins
   * - routing
     - the four M4 spacing markers above

Figures: 47,277 placed instances, standard-cell area 6,603 um2 with SRAMs
6,742 um2, utilization 55.2%, wire 372,044 um, power 82.3 mW (SRAMs 65.2 mW
with their 12 x 1.5 mW), IR drop 0.63% (4.4 mV), clock latency 308 ps and
skew 114 ps at SS, port-register skew 24 ps, DRC clean against the stock
block's marker classes (18,139 stock markers).

The 51 slow clock pins hang on leaf nets whose buffers the tree builder left
up to 50 um from their registers, for example ``clkbuf_3_7__f`` of element
group 3's shift clock at (115.3, 96.7) um with its ten registers in the south
band. The project's clock report (``scripts/clock_tree_report.sh tile``)
gives insertion 262 to 395 ps (mean 308 ps) and skew 132 ps at SS, and 152
to 257 ps at FF.

The project's own checks on the routed tile: scan shift through all eight
chains passes (910 or 911 flops each), the four-state reset simulation of
the final netlist passes, and the floorplan check fails on utilization
(55.2% against 54%), with fillers and filler decaps left out of the area.
