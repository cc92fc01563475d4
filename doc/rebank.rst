Profile rebank
==============

Each extension unit holds a query profile: for each query position, the 5-bit
scores against the 24 residue codes, 120 bits a position. The profile is 256
positions deep, the depth of the SRAM shape, and only the first ``ELEMENTS``
(192) positions are read. The architecture placed it in one
``fakeram_256x128`` per unit. The current memory release withdraws that
shape, so the profile is rebanked on two ``fakeram_256x64`` banks, a shape
that the release still lists, and the extension unit's read-to-score latency
is kept.

Withdrawn shape
---------------

``fakeram_256x128`` is 16.72 x 84 um (1,404.5 um2). It held a whole profile
position in one word, and the score of a step was selected from that word by
the subject code. Four of them a tile, 32 in all, were planned. The flow's
setup makes a run-time copy of the ASAP7 platform outside the repository and
removes the shape's views from it, so no step of the flow can map to it.

Two banks
---------

Each unit has two ``fakeram_256x64`` banks (16.72 x 42 um, 702.2 um2 each),
wrapped by ``sxt_profile_bank``.

.. list-table::
   :header-rows: 1

   * - Bank
     - Instance
     - Codes
     - Bits used
     - Field of code *c*
   * - 0
     - ``u_bank_low``
     - 0 to 11
     - 59 to 0
     - bits 5\ *c*\ +4 to 5\ *c*
   * - 1
     - ``u_bank_high``
     - 12 to 23
     - 59 to 0
     - bits 5(*c*-12)+4 to 5(*c*-12)

Bits 63 to 60 of each word are written as 0 and never read. Both banks are
addressed by query position, at the same address. A profile beat for codes 0
to 11 writes bank 0 and one for codes 12 to 23 writes bank 1 (``prof_high``
in the interface chapter). Profile writes and extension reads never meet,
because a packet is applied only after every tile has drained, and the
assertion ``a_profile_port`` checks it in every simulation.

Read cycle
----------

A step of an extension runs in three stages, and the rebank changes none of
them:

#. Issue. The step's query position and database position are registered.
   The query position addresses both banks, the database word addresses the
   window SRAM, and the slot's one-hot select is decoded here and registered
   with them. A read of the word still being gathered is served from the
   gather register and masks the window output.
#. Read. Both banks and the window SRAM are read at the same edge. Within
   the cycle the slot select picks the subject code from the window word,
   and the code selects its 5-bit field from the 120 bits that the two banks
   return side by side (bank 1 above bank 0). A code of 24 or above stops
   the phase in the same stage and is not scored. The selected score is
   registered at the end of the cycle.
#. Accumulate. The score is added and compared with the best and the
   X-drop.

The bank select and the residue select are one 24-way select on the subject
code over the two banks' outputs, which is the select that the 256x128 word
needed. The rebank only changes which macro drives each bit of that word, so
the logic depth after the SRAM outputs is unchanged.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Single macro (withdrawn)
     - Two banks
   * - 1
     - profile and window addresses registered
     - profile and window addresses registered
   * - 2
     - SRAM read, select on the code
     - both banks read, bank and residue select on the code
   * - end of 2
     - score registered
     - score registered

The phase timing in the interface chapter (*K*\ +3 cycles for a phase of *K*
steps) therefore stands as it was specified for the single macro. The two
banks stand one above the other in the unit's column, with their pins on the
same edge facing the unit's logic channel, and together span the 84 um pin
edge of the withdrawn macro, so the wire from the pins to the select is no
longer than before. The read cycle's budget is given in the plan (Timing
budgets). It rests on the SRAM's typical-only view, so the routed figures
below (Read path after placement and routing) are estimates too.

Macros, area and power
----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Single macro (withdrawn)
     - Two banks
   * - profile macros a unit
     - 1
     - 2
   * - macros a tile, with windows
     - 8
     - 12
   * - macros in the block
     - 64
     - 96
   * - profile area a unit
     - 1,404.5 um2
     - 2 x 702.2 = 1,404.5 um2
   * - macro area a tile, with windows
     - 6,742 um2
     - 6,742 um2
   * - SRAM power in the IR analysis, a tile
     - 12 mW
     - 18 mW
   * - SRAM power in the IR analysis, the block
     - 96 mW
     - 144 mW

The macro area is unchanged. The macro count grows by half, which makes the
tile's north part a row of four columns of three macros each (plan,
Floorplan). Every macro counts 1.5 mW in the IR analysis, so the rebank adds
6 mW a tile and 48 mW to the block. The kit's abstract Liberty gives each of
these shapes the same clock-pin energy (1.345 pJ an edge) and leakage
(128.9 uW), so the Liberty power of a unit's profile also doubles while both
banks are clocked. In run r17 the eight banks of a tile drew 23.91 mW from
their Liberty views and the four window SRAMs 23.32 mW, at the typical
corner under the sustained workload. These power figures rest on
typical-only abstract views and are estimates.

Evidence
--------

Three results show that the rebank is complete and keeps the latency.

Withdrawn shape
~~~~~~~~~~~~~~~

``scripts/check_withdrawn_shape.sh`` reads every netlist that it is given, or
finds under a folder given to it (``*.v`` and ``*.v.gz``), and fails if any
of them names ``fakeram_256x128``. A missing netlist, or a folder without
one, fails the check too.

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Runs in
   * - ``ci-withdrawn-shape``
     - every netlist of the tile's and the top's results, synthesized and
       final
     - CI
   * - ``own-withdrawn-shape``
     - the same, and the final netlists of both levels from their ECO rounds
     - ``make signoff``
   * - ``ci-withdrawn-shape-bad``
     - ``tests/cases/withdrawn_shape_bad.v``, which instantiates the shape,
       and passes only if the check rejects it
     - CI

On the synthesized and final netlists of both levels of run r17, and the
ECO round's copies of the final netlists (``own-withdrawn-shape``)::

    check_withdrawn_shape: 8 netlists checked, none contains fakeram_256x128

On the bad case::

    check_withdrawn_shape: fakeram_256x128 found in tests/cases/withdrawn_shape_bad.v
    1:// deliberate bad input for scripts/check_withdrawn_shape.sh: it instantiates the withdrawn fakeram_256x128
    9:  fakeram_256x128 u_ram (

Seed-to-record latency
~~~~~~~~~~~~~~~~~~~~~~

The extension unit testbench (``tb/sxt_extend_tb.sv``) drives seeds into
``sxt_extend`` with both banks and the window on the kit's behavioural SRAM
models. For every seed it checks the cycle in which the seed is accepted,
the cycle in which ``rec_valid`` rises or ``seed_ready`` returns, ``busy_word``
and every record field against the reference model, cycle for cycle.
``scripts/check_latency.sh`` first confirms that the committed cases are the
model's (``model/make_cases.py --check``), then builds and runs the bench,
and fails unless the bench prints its pass line. It runs in CI
(``ci-latency``) and in ``make signoff`` (``own-latency``), and takes well
under a minute. The figures below are those of ``own-latency`` in run r17.

.. list-table::
   :header-rows: 1

   * - Class (run r17)
     - Seeds
     - Records
     - Errors
   * - random
     - 420
     - 213
     - 0
   * - blosum
     - 236
     - 119
     - 0
   * - xdrop
     - 200
     - 101
     - 0
   * - query_end
     - 210
     - 158
     - 0
   * - db_zero
     - 150
     - 150
     - 0
   * - delimiter
     - 240
     - 212
     - 0
   * - long
     - 75
     - 50
     - 0
   * - record_hold
     - 60
     - 58
     - 0
   * - unimproved
     - 90
     - 77
     - 0

The last line of the run (r17)::

    LATENCY PASS 1681 seeds

The 1,681 seeds give 1,138 records. Their latencies from acceptance to
``rec_valid``, or to ``seed_ready`` for the 543 seeds without a record, run
from 5 cycles (a left phase of one step and an empty right phase) to 199
cycles (192 steps over the two phases), and every one matched the model.
The bench checks cycle timing on behavioural models. The SRAMs' own timing is
covered by the read path below.

Read path after placement and routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read cycle's slack comes from the timing of the routed tile of run r17
with extracted parasitics. Sign-off reports the worst path to each endpoint,
and every score register's worst path starts at the window SRAM, so the bank
setup figures come from a path report on sign-off's database and SS
parasitics of the same run, under the tile's constraints. That report gives
the window path's slack exactly as sign-off does, and the hold figure is
sign-off's own. The tile's worst setup path (-21.4 ps) is the load enable of
the newest-word register copies, decoded from ``u_input/head_valid``, and
not in the read cycle. Every figure in this table rests on the SRAMs'
typical-only views, derated 10%, and is an estimate.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget (plan)
     - Run r17
   * - bank clock to score register, setup at SS
     - 240 ps of clock to output, about 675 ps for the wire and the selects
     - +450.5 ps, ``u_bank_low`` of unit 1 to ``step_score[2]``, with
       239.8 ps of clock to output and 263.4 ps to the register
       (``u_bank_high`` +480.6 ps)
   * - window clock to score register, setup at SS
     - as above
     - +95.6 ps, ``u_window`` of unit 1 to ``step_score[1]``, with 239.8 ps
       of clock to output and 600.9 ps to the register
   * - configuration write data to bank inputs, hold at FF
     - 0 ps, repaired with 10 ps of margin
     - +49.3 ps, ``u_config/write_data[47]`` to ``wd_in[47]`` of unit 0's
       ``u_bank_low``, the worst of the 480 timed write-data inputs (bits
       63 to 60 are constant)

The bank paths are short because the banks' outputs are the data inputs of
the and-or select, four cells ahead of the score register. The window
output first passes the slot select and the decode of the subject code,
which drives the select.
