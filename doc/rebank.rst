Profile rebank
==============

Each extension unit holds a query profile: for each query position, the 5-bit
scores against the 24 residue codes, 120 bits a position. The profile is 256
positions deep, the depth of the SRAM shape, and only the first ``ELEMENTS``
(192) positions are read. The original plan placed it in one
``fakeram_256x128`` per unit. The current memory release withdraws that shape,
so the profile is rebanked on ``fakeram_256x64``, which the release still
lists. The read-to-score latency of the extension unit is unchanged.

Withdrawn shape
---------------

``fakeram_256x128`` is 16.72 x 84 um (1,404.5 um2). It held a whole profile
position in one word, and the score of a step was taken from it by a 24:1
select on the subject code. Four of them per tile, 32 in all, were planned.
The flow's setup makes a run-time copy of the ASAP7 platform outside the
repository and removes the shape from that copy, so the flow has no view of
it.

Two banks
---------

Each unit has two ``fakeram_256x64`` banks (16.72 x 42 um, 702.2 um2 each),
wrapped by ``sxt_profile_bank``.

.. list-table::
   :header-rows: 1

   * - Bank
     - Codes
     - Bits used
     - Field of code *c*
   * - 0
     - 0 to 11
     - 59 to 0
     - bits 5\ *c*\ +4 to 5\ *c*
   * - 1
     - 12 to 23
     - 59 to 0
     - bits 5(*c*-12)+4 to 5(*c*-12)

Bits 63 to 60 of each word are not used. Both banks are
addressed by query position, at the same address. A profile beat for codes 0
to 11 writes bank 0 and one for codes 12 to 23 writes bank 1 (``prof_high``
in the interface chapter). Profile writes and extension reads never meet,
because a packet is applied only after every tile has drained.

In each extension step both banks are read. After the SRAM outputs, still
within the read cycle, the bank is selected by the subject code (12 or
above selects bank 1) and the field by the code modulo 12. A code of 24 or
above ends the phase in the same stage, so the profile needs no field for the
delimiter. The window read runs in the same cycle and supplies the code.

Latency
-------

The pipeline of a step has the same depth as with the single 256x128 macro:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Single macro (withdrawn)
     - Two banks
   * - 1
     - profile and window addresses registered
     - profile and window addresses registered
   * - 2
     - SRAM read, 24:1 select
     - both banks read, bank select and 12:1 select
   * - end of 2
     - score registered
     - score registered

A 24:1 select and a 2:1 select behind a 12:1 select have the same depth of
five 2:1 levels. The two banks stand one above the other in the unit's
column, with their pins on the same edge facing the unit's logic channel, and
together span the 84 um pin edge of the withdrawn macro. The wire from the
pins to the select is therefore no longer than before. The phase timing in
the interface chapter (*K*\ +3 cycles for a phase of *K* steps) stays as it
was specified for the single macro.

The read cycle is the tightest path of the tile. Its budget is given in the
plan (Timing budgets), and it rests on the SRAM's typical-only view, so it is
an estimate until sign-off times the routed tile.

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
6 mW a tile and 48 mW to the block. The kit's abstract Liberty gives every
one of these shapes the same clock-pin energy (1.345 pJ an edge) and leakage
(128.9 uW), so the Liberty power of a unit's profile also doubles while both
banks are clocked. These power figures come from typical-only abstract views
and are estimates.

Evidence
--------

Two results show that the rebank is complete and keeps the latency.

The extension unit testbench (``tb/sxt_extend_tb.sv``) drives seeds into
``sxt_extend`` and checks, for every seed, the cycle in which ``seed_ready``
returns or ``rec_valid`` rises, and every record field, against the reference
model, cycle for cycle. It runs under ``scripts/check_latency.sh``, which
fails if the bench cannot be built or run. The evidence is produced by
``scripts/check_latency.sh``; its latest result is recorded in the run table.

``scripts/check_withdrawn_shape.sh`` reads every synthesized and final
netlist of both levels and fails if any of them contains
``fakeram_256x128``. A missing netlist fails the check, as does any check
that cannot run. The evidence
is produced by ``scripts/check_withdrawn_shape.sh``; its latest result is
recorded in the run table.
