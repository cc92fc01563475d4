r12: first ECO round on the routed tile, stopped
================================================

``flow/scripts/eco_repair.tcl`` on the tile of r10, 6 threads. It reads the
final database with the parasitics extracted from its own wires at both
corners. Its timing before repair equals sign-off's to the picosecond::

    worst slack max -20.37
    worst slack min -4.82

Repair then inserted 25 buffers on 21 nets for slew, resized 4 cells for
setup and inserted 130 hold buffers (the HB delay cells freed), which left
setup at +1.2 ps and hold at +8.2 ps with the 10 ps margin::

    final |  0 |   4 |  0 |  0 |  0 | +0.0% |  1.158 | ... | g_unit\[1\].u_extend/step_score\[2\]$_DFF_P_/D
    final |  0 | 130 |  0 | +0.1% |  8.193 | 0.000 | u_config/port_data[19]$_DFF_P_/D
    [INFO FLW-0986] ECO: 921 nets routed again

Detailed placement moved neighbours to make room for the new cells, so the
wires of 921 nets were removed, far more than the 160 cells added. The
detailed router's first pass over them ended with 2,898 markers, and its
second pass was still at 3,383 after 15 minutes, so the run was stopped. The
views, sign-off and the top read the tile of r10.

Next round: unchanged cells are to be locked around detailed placement, so
that only new and resized cells move and only their nets are routed again.
The ECO stays a target of its own (``make tile-eco``) and is not part of the
build until its routing converges.
