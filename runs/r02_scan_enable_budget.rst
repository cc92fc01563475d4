r02: tile placement at 256 elements, scan enable timed at speed
================================================================

The first placement of the tile (``ELEMENTS`` = 256, commit 1f74777, tile
168 x 164 um) spent its timing repair on the scan enable. The flow's SDC
leaves ``scan_en`` free, as the review's R6 requires, and the tile's port
budget gave the outside 60% of the 943 ps period, so the net from the pin to
about 9,000 SE pins had 377 ps. The repair log showed::

    1807* | 1 | 116 | 3 | 1 | 0 | +0.0% | -19.183 | -585.0 | -15041.9 | 4196 | g_unit\[1\].u_extend/rec_word\[21\]$_DFFE_PP_/SE

``scan_en`` is constant in functional mode and changes only under the 10 ns
shift clock, so its setup check at the functional period is not a real
constraint. The fix (commit d49b9e4) keeps the port free in the flow for hold
repair and drops only its setup checks there. Sign-off never reads that
exception, because both of its modes hold the port by case analysis.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup at placement
     - Worst endpoint
   * - before (256 elements)
     - -585 ps
     - SE pins of scan flops
   * - after (r04, 192 elements)
     - +100.4 ps
     - ``rec_data`` output port
