Interface
=========

zlarin-sxt searches a protein database against eight queries at once. The
database streams in on the ingress port, passes eight search tiles at one
residue per core cycle, and high-scoring segment records leave on the egress
port. This chapter gives what is seen at the ports and registers of the block
(``sxt_top``), of the tile (``sxt_tile``) and of the extension unit
(``sxt_extend``), fully enough to verify each of them. Sizes and margins are
derived in the plan.

A tile holds ``ELEMENTS`` query elements, which is 192 in this design (package
``sxt_pkg``). The query capacity follows it, and every figure below that
depends on it is given in terms of ``ELEMENTS`` with its value at 192.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk_core``
     - 0.943 ns (1.06 GHz)
     - residue source, broadcast, stall, configuration, tiles, record chain
   * - ``clk_fabric``
     - 1.25 ns (800 MHz)
     - ingress and egress ports, write side of the ingress FIFO, read side of
       the egress FIFO

The two clocks are asynchronous. Both must run while either reset is asserted,
and each reset must be held low for at least 8 cycles of the slower clock.

``rst_core_n`` and ``rst_fabric_n`` are asynchronous, active low. Either one
returns the whole block to its reset state. The sequence is as follows.

#. ``rst_fabric_n`` falls. The ingress side of the fabric domain enters
   reset at once, and ``in_ready`` is low from the next ``clk_fabric``
   rising edge, or the one after when ``rst_fabric_n`` falls too close to
   that edge. The egress side takes the reset from the ingress side's
   synchronizer through one register at mid-strip, so ``out_valid`` is low
   from the fourth ``clk_fabric`` edge at most. The core domain enters reset
   only after both ports have closed, and no core register changes before
   the seventh ``clk_core`` edge after the pin falls.
#. ``rst_core_n`` falls. The fabric domain sees it through a two-flop
   synchronizer at the west end and enters reset, so ``in_ready`` is low from
   the third ``clk_fabric`` edge after ``rst_core_n`` falls, or the fourth
   when ``rst_core_n`` falls too close to an edge for the first synchronizer
   stage to capture it. The egress side takes the same synchronized level
   through the mid-strip register, so ``out_valid`` is low from one edge
   later, at most 5 fabric edges after ``rst_core_n`` falls. The core domain
   enters reset only after the fabric domain has closed both ports. It sees
   each port's state through a two-flop synchronizer beside that port, and
   the egress port's state then passes two more core registers on its way
   west. No port signal changes between clock edges.
#. When both resets are high again, the fabric domain leaves reset with its
   ends of both FIFOs cleared, the egress side one fabric cycle after the
   ingress side, and the core domain follows once it has seen
   both ports ready. The egress port's state reaches it 4 or 5 core cycles
   after the port reports itself ready. ``in_ready`` may rise only once the
   fabric domain has seen the core domain out of reset. ``in_ready`` is high
   no later than 20 fabric cycles after the later of the two resets rises,
   provided the ingress FIFO is empty.

A word that completes a transfer before ``in_ready`` falls is accepted and then
discarded by the reset, along with the contents of both FIFOs, any partly
received packet, every residue, seed and record in flight, and the
configuration state (queries, thresholds, pass state). The profile SRAM
contents are kept but must be loaded again before use. After a reset the block
discards body beats until a header beat, and residue words until a pass start
packet has been applied.

In ``test_mode`` = 1 the reset synchronizers are bypassed. The ingress side
follows ``rst_fabric_n`` directly, the egress side follows it one fabric
cycle later through the mid-strip register, and the core domain follows
``rst_core_n`` through its three reset registers. The ports then follow
``rst_fabric_n`` alone, so the tester releases ``rst_core_n`` no later than
``rst_fabric_n``.

Block ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, west edge
   * - ``clk_fabric``
     - in
     - 1
     -
     - fabric clock, west edge
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_fabric_n``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``in_valid``
     - in
     - 1
     - fabric
     - ingress word valid
   * - ``in_ready``
     - out
     - 1
     - fabric
     - ingress word accepted when ``in_valid`` and ``in_ready`` are both high
       at a rising edge
   * - ``in_data``
     - in
     - 64
     - fabric
     - ingress word
   * - ``out_valid``
     - out
     - 1
     - fabric
     - egress word valid
   * - ``out_ready``
     - in
     - 1
     - fabric
     - egress word taken when ``out_valid`` and ``out_ready`` are both high
   * - ``out_data``
     - out
     - 64
     - fabric
     - egress word
   * - ``scan_en``
     - in
     - 1
     - core, fabric
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 9
     - core, fabric
     - chain inputs; bits 0 to 7 are the core chains, bit 8 the fabric chain
   * - ``scan_out``
     - out
     - 9
     - core, fabric
     - chain outputs, same order

Both valid/ready ports follow the usual rule: ``in_valid``, ``in_data``,
``out_valid`` and ``out_data`` must hold until the transfer, and ``in_ready``
and ``out_ready`` may change at any edge. ``in_ready`` and ``out_valid`` are
driven by ``clk_fabric`` flip-flops.

Residue codes
-------------

.. list-table::
   :header-rows: 1

   * - Code
     - Meaning
   * - 0 to 23
     - residues, in the order of the substitution matrix that the host uses
   * - 24 to 29
     - reserved; treated as a sequence delimiter
   * - 30
     - sequence delimiter
   * - 31
     - padding: in a query, an element that never matches; in a residue word,
       an empty slot that is skipped

Codes 24 and above never match. An extension stops at a database code of 24
or above. Query codes do not end it.

Ingress words
-------------

Bits 63 to 60 of an ingress word are its tag.

.. list-table::
   :header-rows: 1

   * - Tag
     - Word
     - Bits 59 to 0
   * - 1
     - residue word
     - twelve codes; slot *j* in bits 5\ *j*\ +4 to 5\ *j*, slot 0 first in
       database order
   * - 8
     - packet header
     - packet type and fields, below
   * - 9
     - packet body beat
     - payload
   * - others
     - discarded
     -

A residue word is launched into the database in slot order, one residue per
core cycle. Slots holding code 31 are skipped and take no database position.
Residue words are discarded unless a pass is open (after a pass start packet
and before the next pass end packet or reset).

Packets
-------

Header bits 59 to 56 give the packet type, bit 55 selects all tiles, and bits
54 to 52 give the tile when bit 55 is 0. Header bits that the packet's type
does not use are ignored.

.. list-table::
   :header-rows: 1

   * - Type
     - Packet
     - Header fields
     - Body beats
   * - 1
     - query
     - length in bits 51 to 43 (1 to ``ELEMENTS``)
     - ceil(``ELEMENTS``/12) beats (16 at 192); beat *b* slot *j* loads
       element 12\ *b*\ +\ *j*
   * - 2
     - profile
     - first position in bits 51 to 44, count in bits 43 to 35 (1 to 256)
     - two beats a position, in order: codes 0 to 11 (slot *j* is the score
       against code *j*), then codes 12 to 23 (slot *j* against code 12+\ *j*)
   * - 3
     - thresholds
     - X-drop in bits 51 to 44, threshold score in bits 43 to 32
     - none
   * - 4
     - pass start
     - none (tile fields ignored)
     - none
   * - 5
     - pass end
     - none (tile fields ignored)
     - none

Scores in a profile beat are 5-bit two's complement (-16 to 15). A query
element at or beyond the length is loaded as code 31 whatever the beat holds.
Slots of the last beat at or beyond ``ELEMENTS`` are ignored (at 192 the 16
beats fill exactly 192 slots). The profile is 256 positions deep whatever
``ELEMENTS`` is. Positions at or beyond ``ELEMENTS`` are written but never
read, and a position beyond 255 is not written.

Every packet is applied in order with the residue words around it. Before it
is applied, the residue source flushes the arrays: it launches ``ELEMENTS``-1
delimiter codes (191) and then a drain marker, and the packet waits until
every tile has acknowledged the marker and the record chain and egress packer
are empty. Records of residues that arrived before a packet therefore leave
before any record of residues after it. The flush is skipped when no residue
has been launched since the last one.

A pass start packet sets every tile's database position to 0 and opens the
pass. A pass end packet closes it, and once its flush is complete, one pass end
word is sent on the egress behind the last record of the pass. Packets other
than pass start and pass end may arrive inside or outside a pass. A query,
profile or thresholds packet inside a pass ends the database sequence at that
point, since the flush delimiters take positions.

A pass start packet inside an open pass is flushed like any packet and then
sets the positions to 0 again, and the pass stays open. A pass end packet
outside a pass is also flushed and also sends a pass end word. The record
count of a pass end word covers every record sent since the previous pass end
word (or reset), so it runs on across a pass start inside a pass, and it is 0
for a pass end outside a pass unless records were sent since the last one.

Configuration beats are applied as they arrive. A body beat with no packet
open is discarded. A header or residue word that arrives before a packet's
last body beat aborts that packet. The beats already applied stand, and the
header or residue word is then handled as usual. A query packet cut short in
this way keeps the length that its header announced, because the length is
written before the first beat. A header of an unknown packet type (0, or 6 to
15) also aborts an open packet and is then discarded without a flush. Words
with an unknown tag are discarded and do not abort an open packet.

Egress words
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Segment record (kind 01)
     - Pass end word (kind 10)
   * - 63 to 62
     - kind
     - kind
   * - 61 to 59
     - tile
     - 0
   * - 58 to 51
     - query position of the segment's first residue
     - 0
   * - 50 to 42
     - segment length in residues
     - 0
   * - 41 to 30
     - best score
     - 0
   * - 29 to 0
     - database position of the segment's first residue, counted from 0 at
       the pass start
     - number of segment records sent since the previous pass end word,
       modulo 2\ :sup:`30`

Records of one pass leave in a free order among tiles and units. The pass end
word leaves after every record of its pass and before any record of the next.
A pass may hold at most 2\ :sup:`30` - 1 database positions.

Search rule
-----------

A word hit is an exact match of three adjacent query positions with three
adjacent database positions. A run of word hits on one diagonal, adjacent in
query position, is one seed, located at the first residue of its first word.
Residue codes of 24 and above never match; nor does a query element at or
beyond the query length.

Each seed is extended without gaps. The left phase starts with score 0 and best
score 0, and steps from the seed word's last residue (query position *q*\ +2)
towards lower positions. Each step adds the profile score of the query position
against the database residue. After each step, if the score exceeds the best,
the best and the segment start are updated; if the score is below the best by
more than the X-drop, the phase ends. The phase also ends after the step at
query position 0 or at database position 0, and at a database code of 24 or
above, which is not scored. The right phase starts at query position *q*\ +3
with the score and best equal to the left phase's best, with the segment end at
*q*\ +2, and steps towards higher positions by the same rules. It ends after
the step at the last query position (length - 1) and is empty when *q*\ +3
reaches the length. A record is produced when the best score is at least the
threshold.

When the left phase never raises the best above 0, the segment starts at the
position after the seed word, query position *q*\ +3 and the seed's database
position + 3. If the right phase does not raise the best either, the segment
has length 0 and score 0, which gives a record only with a threshold of 0.

Tile interface
--------------

The tile is placed eight times. Every port is registered inside the tile next
to its pin. ``rst_n`` is a synchronous active-low reset, already synchronized
to ``clk_core`` by the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``tile_id``
     - in
     - 3
     - placement strap, *k* in tile *k* of the strip, 0 to 7 from west to
       east. A header's tile field selects the tile whose ``tile_id`` it
       names, and that tile's records carry it.
   * - ``bcast_valid``
     - in
     - 1
     - broadcast symbol valid
   * - ``bcast_kind``
     - in
     - 2
     - 0 residue, 1 drain marker, 2 pass start
   * - ``bcast_code``
     - in
     - 5
     - residue code
   * - ``stall_req``
     - out
     - 1
     - stall request to the source
   * - ``cfg_valid``
     - in
     - 1
     - configuration write
   * - ``cfg_all``
     - in
     - 1
     - write applies to every tile
   * - ``cfg_tile``
     - in
     - 3
     - target tile when ``cfg_all`` is 0
   * - ``cfg_kind``
     - in
     - 3
     - 0 query beat, 1 profile codes 0 to 11, 2 profile codes 12 to 23,
       3 thresholds, 4 query length
   * - ``cfg_addr``
     - in
     - 9
     - beat number (query beat), query position (profile), length (query
       length)
   * - ``cfg_data``
     - in
     - 60
     - payload: twelve codes, twelve scores, or X-drop in bits 19 to 12 and
       threshold in bits 11 to 0
   * - ``cfg_ack``
     - out
     - 1
     - one-cycle pulse acknowledging one drain marker
   * - ``rec_valid``
     - out
     - 1
     - record valid
   * - ``rec_ready``
     - in
     - 1
     - record taken
   * - ``rec_data``
     - out
     - 64
     - segment record in the egress format, tile field from ``tile_id``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - test mode
   * - ``scan_in``
     - in
     - 8
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - chain outputs

A query packet becomes a query length write followed by its query beats, and
the beats carry code 31 at and beyond the length.

Broadcast symbols arrive one per cycle at most and are never refused. A tile
holds them in its skid FIFO and raises ``stall_req`` while the skid FIFO holds
``SKID_HIGH_WATER`` or more entries, while any flag FIFO holds
``FLAG_FIFO_DEPTH``-1 or more vectors or any seed FIFO holds
``SEED_FIFO_HIGH_WATER`` or more seeds, or while its age guard is tripped (the
plan gives the guard's rule). ``stall_req`` follows the skid FIFO condition by
one cycle and the others by at most three. The top then launches nothing from
the fifth cycle after ``stall_req`` rises, and every residue already launched
reaches the tile. Through the same pipeline, the top resumes launching in the
fifth cycle after the last tile's ``stall_req`` falls.

The array shifts when a residue is present at the skid FIFO output and no flag
FIFO is full. A drain marker passes through the skid FIFO like a residue; the
tile pulses ``cfg_ack`` once the marker has reached the array's input, every
residue before it has left the array, and no seed or record of those residues
is queued, being extended or held. The residues ahead of a marker leave the
array only as later symbols push them out, so a tile needs ``ELEMENTS``-1
delimiter codes (191) ahead of each drain marker. The top always sends them.
A pass start symbol sets the tile's position to 0 once every residue before it
has been written to the window.

``rec_valid`` holds with ``rec_data`` until ``rec_ready`` is high at an edge.

Tile registers
--------------

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Written by
     - Reset
   * - query element *i*, 0 to ``ELEMENTS``-1
     - 5
     - query beat *i*/12, slot *i* mod 12
     - 31
   * - query length
     - 9
     - query length write, ``cfg_addr``
     - 0
   * - X-drop
     - 8
     - thresholds write
     - 0
   * - threshold
     - 12
     - thresholds write
     - 4095
   * - profile, per unit
     - 256 x 120, positions from ``ELEMENTS`` on never read
     - profile writes, to all four units
     - not reset
   * - database position
     - 30
     - pass start symbol, then +1 a residue
     - 0

Extension unit
--------------

``sxt_extend`` owns a subject window (``sxt_window_ram``) and two profile banks
(``sxt_profile_bank``). Its timing from seed to record is part of its
specification and is checked cycle by cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``, ``rst_n``
     - in
     - 1
     - clock and synchronous reset
   * - ``scan_en``
     - in
     - 1
     - test enable of the unit's clock gate
   * - ``db_valid``
     - in
     - 1
     - a residue enters the window this cycle
   * - ``db_code``
     - in
     - 5
     - its code
   * - ``db_word``, ``db_slot``
     - in
     - 27, 4
     - its database position as word (position / 12) and slot (position mod
       12)
   * - ``prof_we``
     - in
     - 1
     - profile write
   * - ``prof_high``
     - in
     - 1
     - 0 for codes 0 to 11 (bank 0), 1 for codes 12 to 23 (bank 1)
   * - ``prof_addr``
     - in
     - 8
     - query position
   * - ``prof_data``
     - in
     - 60
     - twelve scores
   * - ``query_length``, ``xdrop``, ``threshold``
     - in
     - 9, 8, 12
     - held constant while the unit is busy
   * - ``seed_valid``, ``seed_ready``
     - in, out
     - 1
     - seed handshake
   * - ``seed_qpos``
     - in
     - 8
     - query position of the seed's first residue
   * - ``seed_word``, ``seed_slot``
     - in
     - 27, 4
     - database position of the seed's first residue
   * - ``busy_word``
     - out
     - 27
     - word of max(seed database position - ``seed_qpos``, 0), the leftmost
       position that the unit's seed can reach
   * - ``busy``
     - out
     - 1
     - high from the cycle after a seed is accepted, low again from the cycle
       after its record is taken, or from the cycle in which ``seed_ready``
       rises when there is no record
   * - ``rec_valid``, ``rec_ready``
     - out, in
     - 1
     - record handshake
   * - ``rec_qstart``, ``rec_length``, ``rec_score``
     - out
     - 8, 9, 12
     - segment fields
   * - ``rec_word``, ``rec_slot``
     - out
     - 27, 4
     - database position of the segment's first residue

The window holds 128 words of twelve residues. A residue is gathered into a
word register and a full word is written when slot 11 arrives. A read of the
word being gathered, or of the word being written in that cycle, is served from
the registers, so the SRAM never reads and writes one address in one cycle.
A read of word *w* is valid while the newest word is at most *w* + 127.

Timing. A seed is accepted at the edge that ends cycle 0, when ``seed_valid``
and ``seed_ready`` are both high. ``seed_ready`` is high whenever the unit
holds no seed and no record, also during profile writes. The left phase
occupies cycles 1 to *L*, the right phase cycles *L*\ +1 to *L*\ +\ *R*, and
``rec_valid`` rises in cycle *L*\ +\ *R*\ +1 when a record is produced.
Otherwise ``seed_ready`` is high again in cycle *L*\ +\ *R*\ +1. With *K* the
number of steps of a phase up to and including the step that ends it, a phase
takes *K*\ +3 cycles, and an empty right phase takes 0. Each step's profile
address and window address are registered in one cycle, the SRAMs are read in
the next, and the selected score is registered at its end, as in the original
single profile SRAM of 256 words of 128 bits. The steps issued after the
ending step are discarded. After ``rec_valid`` and ``rec_ready`` meet,
``seed_ready`` is high in the next cycle.

Ordering and conflicts
----------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - profile write and extension read of one unit
     - cannot meet: a profile packet is applied only after every tile has
       drained
   * - window read and write of one word
     - the read is served from the gather or write register; the SRAM never
       sees both
   * - configuration packet and residue words
     - applied in arrival order; the packet waits for the flush
   * - records of one pass from several tiles and units
     - order is free; every record leaves exactly once
   * - records of two passes
     - every record of a pass leaves before its pass end word, and that word
       before any record of the next pass
   * - stall requests of several tiles
     - ORed; the broadcast holds from the fifth cycle after the first
   * - egress share among tiles under load
     - each tile gets one eighth: stage *k* of the record chain grants its
       upstream input *k* times for each grant of its own tile
   * - ``rst_core_n`` alone in mid-traffic
     - whole block reset as above; ports close on fabric edges first
   * - ``rst_fabric_n`` alone in mid-traffic
     - whole block reset as above
