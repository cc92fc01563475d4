r39: the tile's scan inputs take their own hold delay, from an empty build
=========================================================================

Run r39 builds the tile from an empty build folder on a new machine, with
the ECO round's scan input step of ad526cc, so that the tile's view asks
the top for less hold at its scan inputs. In run r38 the top missed hold at
FF by 0.1 ps in sign-off's timing (0.2 ps in flat timing) from
``scan_in[0]`` into tile 0, where the tile's view asked 174.3 ps (run record
"r38: the tile's tree fixes for the length register, the chain heads and
the rail ends"). ``make build-tile FLOW_CORES=12`` ran from 00:19 to 05:15 on
2026-12-28. Its first ECO round, of 3cfe1d2, took every cell as changed and
removed the wires of all 45,499 nets (the step's figure had taken the name
of the round's record of unchanged cells), and was stopped at its routing;
the round of ad526cc then ran from the same routed database.

Stages up to the ECO round
--------------------------

Synthesis, placement, the tree step and global routing repeated r38's to
the figure: the length leaf at 410.0 ps against 417.2 ps, chains 0, 5, 6
and 7 on the same first registers (chain 0 on ``u_config/port_data[38]``),
repair after the tree at setup +0.89 ps and hold +4.15 ps, and 425,979 um of
global route. Detailed routing ended with 0 violations after 88 minutes
(r38: 32 minutes on the earlier machine, on the same global route).

ECO round
---------

The repair repeated r38's: entry -35.15 ps setup and -11.13 ps hold, after
repair +10.87 ps and +5.08 ps, with 114 hold buffers. The scan input step
(``ECO_INPUT_HOLD_PORTS = scan_in*``, ``ECO_INPUT_HOLD_LIMIT = 163``) then
put 7 delay cells ahead of 5 of the 8 chains' first registers. The figures
are the hold each input asks of the top at FF in the round's own timing,
with the SDC's uncertainty and driving cell, and those of the fast view
written afterwards:

.. list-table::
   :header-rows: 1

   * - Input
     - Round, before (ps)
     - Cells
     - Round, after (ps)
     - Fast view (ps)
   * - ``scan_in[0]``
     - 201.0
     - 1, then 49.6 ps of setup left
     - 188.4
     - 161.3 (r38: 174.3)
   * - ``scan_in[1]``
     - 189.2
     - 0, 58.2 ps of setup
     - 189.2
     - 163.1
   * - ``scan_in[2]``
     - 180.7
     - 0, 44.8 ps of setup
     - 180.7
     - 154.1
   * - ``scan_in[3]``
     - 177.2
     - 0, 41.0 ps of setup
     - 177.2
     - 150.9
   * - ``scan_in[4]``
     - 197.3
     - 3
     - 156.2
     - 135.6
   * - ``scan_in[5]``
     - 178.6
     - 1
     - 161.1
     - 136.5
   * - ``scan_in[6]``
     - 174.4
     - 1
     - 148.7
     - 150.0
   * - ``scan_in[7]``
     - 172.2
     - 1
     - 143.4
     - 129.3

The step adds a cell only while the register's setup at SS keeps the
round's 10 ps and 50 ps more, so four inputs stay over the limit: their
setup inside the tile is mostly taken by the hold delay of the tile's own
repair. The round's timing reads about 27 ps more than the view at
``scan_in[0]``.

The round's first routing session stopped on DRT-1231 at
``u_input/u_skid/g_entry[10].entry[5]`` SE after about 45 minutes, as in
r38, and the second routed its 1,937 nets clean. The round took 2 hours
30 minutes.

The routed tile is at 53.995% of the core, 1.25 um2 of cells under the 54%
target (r38: 53.993%).

Sign-off of the tile
--------------------

``make signoff-tile`` (``signoff run -j 8 signoff/sxt_tile.toml``) ended in
SIGNOFF PASS, 29 checks passed (not applicable: frozen, antenna, rebuilt,
levels and faults), in 25 minutes. The record check passed, so the tile's
figures in ``signoff.csv`` (r38's) stand.

- Setup +8.6 ps at SS in the functional mode, from ``rst_n`` to
  ``cfg_ack`` (r38: +9.5 ps); hold +3.66 ps at FF (r38: +3.15 ps).
- Port skew 36.5 ps at SS against 47.15 ps, on ``u_input/port_valid``, 0 of
  196 port registers over.
- IR 0.909% on the tile's supplies; 81.34 mW.
- Cell area 6,609.9 um2, 348,497 um of wire, 39,409 timed endpoints; DRC 0,
  LVS, equivalence, RTL and gate simulation pass.

The project's own checks on the tile pass: the floorplan check (53.995%),
scan shift through the 8 chains, four-state reset of the RTL and the final
netlist, and the clock tree report at SS and FF.

Top
---

The top was not built on this tile. ``make build-top FLOW_CORES=12`` was
started beside the tile's sign-off and stopped in its placement, so that
the session's work could land. ``make signoff`` has therefore not run on
this tile, and the top's timing at tile 0's ``scan_in[0]``, the top's
recorded figures and the flat checks remain open.

Open
----

- The top on this tile and one ``make signoff`` of both levels. The top's
  figures then go into ``signoff.csv`` by ``signoff run --record``: in r38
  its cell area had moved from the recorded 3,220.0 um2 to 3,415.4 um2.
- ``scan_in[0]`` to ``scan_in[3]`` still ask more than the round's limit,
  since their registers' setup takes no further delay cell; ``scan_in[0]``
  asks 13.0 ps less than in r38 in the fast view, and ``scan_in[1]``, which
  the r38 top met, asks 163.1 ps.
- The round's log line FLW 956 counts the scan input step's 7 delay cells
  as cells at hold endpoints left by repair, where that step added none.
- The round's first routing session still stops on DRT-1231 at the same
  untouched scan enable pin, which cost about 45 minutes here.
- Detailed routing and the ECO round's routing took about 2.7 times as long
  as r38's on the same inputs, so a ``make signoff`` from an empty build
  takes longer than 6 hours on this machine.
