Plan
====

zlarin-sxt is the protein seed-and-extend search block of the genomics
accelerator. It searches a database stream against eight queries at once, one
query in each of eight identical tiles, at one database residue per core
cycle. Each tile finds exact three-residue word matches in a linear array of
``ELEMENTS`` (192) elements, merges adjacent hits into seeds and extends the
seeds without gaps in four X-drop extension units. High-scoring segment
records leave the block on a 64-bit stream. The array, the group merge loop
and the parallel extension follow *The Research on BLAST Accelerator with
Parallel Multi-Seeds Detection and Extension*, sections 3 and 4.

The block is built on ASAP7 as two levels. The tile (``sxt_tile``) is hardened
once and placed eight times, and the top (``sxt_top``) holds the ports, the
residue source, the broadcast and stall pipelines and the record chain. What is
seen at the ports and registers, the search rule and the extension unit's
timing are specified in the interface chapter. This chapter gives the design
behind them and derives its sizes and margins.

Sizes and limits
----------------

The values below are the ones that the RTL and the testbenches use. The
package ``sxt_pkg`` holds every named item under its name.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derived in
   * - ``ELEMENTS``, elements per tile
     - 192 (192 to 256 in steps of 16 accepted)
     - Estimates
   * - ``GROUP_SIZE``, ``GROUPS``
     - 16 elements, ``ELEMENTS``/16 groups (12)
     - Units and data flow
   * - ``QUERY_BEATS``, query packet body
     - ceil(``ELEMENTS``/12) beats (16)
     - Units and data flow
   * - flush ahead of a packet
     - ``ELEMENTS``-1 delimiters (191) and a drain marker
     - Units and data flow
   * - ``UNITS``, extension units per tile
     - 4
     - Flag and seed FIFOs
   * - ``SKID_DEPTH``, ``SKID_HIGH_WATER``
     - 16 entries, stall at 8 or more
     - Skid FIFO
   * - stall loop, condition to first cycle without a launch
     - 5 cycles (7 allowed)
     - Skid FIFO
   * - broadcast depth, source to skid FIFO
     - 3 register stages
     - Skid FIFO
   * - ``FLAG_FIFO_DEPTH``
     - 4 vectors, stall at 3 or more, array freeze when full
     - Flag and seed FIFOs
   * - ``SEED_FIFO_DEPTH``, ``SEED_FIFO_HIGH_WATER``
     - 4 seeds, stall at 3 or more
     - Flag and seed FIFOs
   * - ``WINDOW_WORDS``, usable window
     - 128 words, 127 words (1,524 residues) readable
     - Window age guard
   * - ``GUARD_WORDS``
     - 120, trip while newest word minus oldest leftmost word is 120 or more
     - Window age guard
   * - ``stall_req`` after its condition
     - 1 cycle for the skid FIFO, at most 3 for the others
     - Skid FIFO, Window age guard
   * - largest distance of a window read, by the guard
     - 123 words (127 allowed)
     - Window age guard
   * - record chain weight of stage *k*
     - *k* upstream grants for each local grant
     - Record chain
   * - IR drop, tile and top
     - 1.0% and 2.0% of the supply
     - Power
   * - SRAM power in the IR analysis
     - 1.5 mW per macro
     - Power
   * - ingress and egress FIFOs
     - 8 entries of 64 bits each
     - Units and data flow

Units and data flow
-------------------

A 64-bit ingress word carries a 4-bit tag and either twelve 5-bit residue
codes or one beat of a configuration packet. Words cross from ``clk_fabric``
to ``clk_core`` in the ingress FIFO. The packet decoder sends residue words to
the residue source and applies configuration packets in order with them. The
source launches one residue per core cycle into the broadcast pipeline, which
delivers it to all eight tiles at the same depth. Each tile's records travel
east along the record chain to the egress packer and cross back to
``clk_fabric`` in the egress FIFO.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ``sxt_async_fifo``
     - top
     - ingress and egress FIFOs, Gray-coded pointers, 8 entries of 64 bits
   * - ``sxt_packet_decode``
     - top
     - separates residue words from packets, orders the flush before each
       packet and waits for every tile's drain acknowledgement and an empty
       record chain and packer, and waits 8 cycles after each configuration
       write
   * - ``sxt_residue_source``
     - top
     - unpacks twelve codes a word, skips padding slots, launches one residue
       per core cycle unless stalled, launches the flush delimiters and drain
       markers
   * - broadcast and stall pipeline
     - top
     - registered residue broadcast to all tiles, OR of the tile stall
       requests back to the source
   * - ``sxt_record_chain``
     - top
     - one merge stage per tile, weighted so that every tile gets one eighth
       of the egress
   * - ``sxt_egress_pack``
     - top
     - places records and pass end words on the egress stream
   * - ``sxt_reset_sync``, ``sxt_sync``
     - top
     - reset synchronizers (asynchronous assertion, synchronous release) and
       two-flop synchronizers
   * - ``sxt_tile_input``
     - tile
     - port registers and the 16-entry skid FIFO
   * - ``sxt_element_group``
     - tile
     - 16 elements, each a query register, a database shift stage and an
       equality compare
   * - ``sxt_group_merge``
     - tile
     - flag FIFO and merge loop of one group, one seed per cycle
   * - ``sxt_seed_fifo``, ``sxt_merge_tree``
     - tile
     - seed FIFO of each group, then 2:1 round-robin nodes that merge the
       groups of each extension unit into its one output
   * - ``sxt_extend``
     - tile
     - ungapped X-drop extension with its subject window and two profile
       banks
   * - ``sxt_profile_bank``
     - tile
     - wrapper of ``fakeram_256x64``
   * - ``sxt_window_ram``
     - tile
     - wrapper of ``fakeregfile_128x64``
   * - ``sxt_clock_gate``
     - both
     - wrapper of ``ICGx1_ASAP7_75t_R``, test enable from ``scan_en``

The query stays fixed in the elements, one position in each, and database
residues enter the array at element ``ELEMENTS``-1 and move one element
towards element 0 at each shift. In a cycle, element *i* therefore compares
query position *i* with database position *n* - (``ELEMENTS``-1) + *i*, where
*n* is the newest residue in the array, so every element works on one diagonal
of the comparison matrix. A word hit at element *i* needs equal codes at
elements *i*-1, *i* and *i*\ +1 in the same cycle, and a run of adjacent word
hits in one cycle is one diagonal segment. An element takes part only while
its position is below the query length. The tile's configuration decodes a
live mask from the stored length register, one bit for each element, and an
element whose bit is clear never matches, whatever its query register holds.
The mask holds no state of its own: groups below the length's group are
live, and in the length's group the elements below the length's low four
bits. A query packet cut short after a few beats therefore leaves no element
of the previous query in the search beyond the new length. The hits of each group of 16 are
captured into the group's flag FIFO together with the last flag of the group
below it, so a run that crosses a group boundary is reported only by the group
in which it starts. The merge loop takes the first run of the head vector,
reports it as one seed and clears it, one run per cycle. The search rule that
this implements is given in the interface chapter.

Seeds queue in the seed FIFO of their group. Group *g* feeds extension unit
*g* mod 4, so every unit serves 3 groups at 192 elements (3 or 4 between 192
and 256), and the seeds of a short query still spread over all four units.
The merge tree is built of 2:1 round-robin nodes, each holding one seed in
its output register. For unit *u*, one node merges groups *u* and *u*\ +4,
and a second merges *u*\ +8 and *u*\ +12. Where group *u*\ +12 does not
exist (every unit at 192), group *u*\ +8 passes a single register stage
instead, so its seeds take as many cycles as the others. A last node per unit
merges the two and feeds the unit. The unit reads
the subject residues from its own window copy and the scores from its own
profile copy, as in the reference document's parallel extension (section
4.3). Its timing from seed to record is specified in the interface chapter.

The window writer gathers twelve residues in a word register and writes a
full word when slot 11 arrives. Its next address is always the oldest word.

The array shifts whenever a symbol is present at the skid FIFO output and no
flag FIFO is full. Each tile counts its own database positions, so the tiles
need not shift in step.

The ingress carries twelve residues a word, so the source needs one word
every 12 core cycles, about 11% of the ingress rate at 800 MHz. The egress
FIFO is written at most once per core cycle and read once per fabric cycle.
Its 8 entries cover the pointer round trip through the two-flop
synchronizers, so a burst of records streams at the fabric rate.
The packer takes the egress FIFO's full flag from a register of the FIFO's
write side (``wr_full``), which holds the level after the cycle's write
against the read pointer as synchronized in that cycle. A read that the next
cycle sees can only lower the level, so the flag is high whenever eight
words are held (assertion ``full_flag_safe``), and a freed entry is seen one
core cycle after the level shows it. The round trip then takes about four
core and three fabric cycles, 7.5 ns, within the 10 ns that eight entries
last at the fabric rate. In run r25 the flag was the level's compare, and
the ready of the last record chain stage passed the read pointer's Gray
decode, the compare and the packer before its 128 register enables under
tile 7, about 920 ps of data at SS against the 943 ps period.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - 1.06 GHz
     - 943 ps
     - 28 ps
     - 8 ps
   * - ``clk_fabric``
     - 800 MHz
     - 1,250 ps
     - 38 ps
     - 8 ps

The two clocks are asynchronous. Every signal between them passes the ingress
or egress FIFO or a two-flop synchronizer. Both clocks enter on the west edge.
``clk_core`` runs along the spine to every tile and to the top's core flops,
and ``clk_fabric`` runs along the spine to the east end, where the egress FIFO
is read and the egress ports are registered.

The block has two modes. In ``func``, both clocks run at the frequencies
above and ``scan_en`` and ``test_mode`` are 0. In ``shift``, both clocks run
at 10 ns (100 MHz) with ``test_mode`` = 1, and ``scan_en`` is 1 while the
chains shift. Every flop is scanned except the reset synchronizers and the
first stage of each synchronizer. Each tile has eight core chains. At the
top, core chain *k* runs from ``scan_in[k]`` on the west edge through its
head register, chain *k* of tiles 0 to 7 and a share of the top's core flops
to ``scan_out[k]`` on the east edge. The head registers (``u_scan_head``,
one ``sxt_spine_data`` stage of eight bits at the west end) take
``scan_in[7:0]`` on D and, once stitched, on SI as well, and hand tile 0 their
inverted output, so that tile 0's scan inputs are launched by a register
clocked with the top's own (Timing budgets).
From tile 7 the chain runs west through every other one of its top flops and
comes back east through the rest, because the scan flop checks its scan input
at the functional period too, and a chain that began again at the west end
crossed the strip in one hop. The top's core flops are sorted by 10 um
column from west to east and dealt to the eight chains in turn, so each
chain's share spans the strip and no hop between top flops is longer than a
few columns. The fabric flops form chain 8, so no chain changes clock. A
core chain holds about the flops of one tile and an eighth of the top's
core flops. The lengths are
taken from the stitched netlist.

Clock gates are placed in the RTL through ``sxt_clock_gate``: one per element
group on its shift enable, one per FIFO write and one per extension unit
while idle. The CLK to GCLK arcs of ``ICGx1`` are conditional on ENA and SE,
and OpenSTA passes no rising clock edge through a gate whose SE is held at 1,
so no constraint holds ``scan_en`` at 1. The ``shift`` mode file holds only
``test_mode`` at 1 by case analysis. Sign-off's ``shift`` mode therefore times
``scan_en`` at the 10 ns shift clock against its port budget (the tile's 60%
of the period, the top's 30% of each clock's period) to the SE pin of every
scan flop and every clock gate, at both corners. The gates pass the clock,
so every register behind a gate is clocked and its shift hops are timed.

The top gives ``scan_en`` and ``test_mode`` an input delay against each of
its clocks, since each reaches registers of both. A register samples them on
its own clock, so a path that starts from the delay given against the other
clock is bounded by the capturing clock's period, the budget of the delay
given against that clock, in place of the 943 ps bound between the clocks.

Without a mode file, as the flow reads them, the level files set no case
analysis on ``scan_en``, and the flow times it at the functional period, where
it is constant. The tile's level file drops only the setup checks from
``scan_en`` and keeps its hold checks. The top's level file, where
``scan_en`` runs the length of the strip, holds its paths to 6.5 ns from the
clock edge once the clock trees are built: 0.8 ns inside the 7 ns that the
shift mode leaves after its 30% outside, so that setup and hold repair keep
its tree within the shift mode's budget. Before the trees the bound is
50 ns, which keeps the net's 3,600 loads out of the placer's timing weights.
A hook after the placer's repair takes the placer's buffers off the net and
builds its tree: groups of at most 16 loads behind a BUFx4, clusters of at
most eight groups behind a BUFx8, and a trunk from the port along the spine
with a BUFx12 repeater every 100 um. The top's level file then also holds
``test_mode`` at 0 by case analysis. ``test_mode`` selects only the reset synchronizer
bypass, and the flow would otherwise time the raw resets through the west
end's bypass at the functional period.

Clock trees
~~~~~~~~~~~

The tile's tree is built by the flow's tree builder from the ungated
registers and the 128 clock gates; the SRAM clock pins are taken off the
clock net before the tree is built, because the builder would otherwise
balance them as macros on a tree of their own. The hook after the tree
(``flow/scripts/cts_repair.tcl``) then reshapes it:

- Each leaf buffer moves onto its registers, a register more than 25 um
  from its leaf's median gets a copy of the leaf of its own, and a register
  that the builder hung on a branch net gets a leaf buffer of its own.
- Each clock gate gets a BUFx8 fed from the register tree's tap whose
  arrival lands the gate's registers on the registers' mean; gates whose
  registers still miss the mean by half a stage move once more.
- Each SRAM clock pin gets a BUFx8 of its own beside the pin, fed by one
  BUFx12 for each unit's stack from the tap that clocks the stack about
  80 ps ahead of the registers, so that the SRAM inputs' 50 ps of hold is
  met by the clock. An SRAM clock pin loads 25 fF, as much as fifty
  flip-flops, and hung directly on a leaf it delayed that leaf's registers
  by up to 170 ps.
- Leaves of port registers move to the taps that bring them to the port
  registers' mean arrival, within which sign-off holds each of them to 5%
  of the period. Each scan chain begins on an ungated register near that
  mean, since the first register of a chain is a port register of its
  ``scan_in``.
- The query length register, whose fanout reaches the four extension units
  and the element mask, is clocked on a leaf of its own 40 ps ahead of the
  registers' mean.
- No clock driver stands between a row's end and the row's first M5 strap,
  where the supply rails are fed from one side only.

The SDC is then read again with the tree built, so that the port budgets
count from the registers' mean arrival, and setup and hold are repaired
together at the slow and fast corners with 10 ps of hold margin. The HB delay cells, which the platform bars, are freed for that
repair, because the SRAM inputs need 50 ps of hold at every corner.

At the top, each clock has a tree of the project's own along the spine. It
runs from the west pin to the centre of its taps and then halves the taps at
each level, with a repeater every 120 um, down to one tap for each stretch
of the strip: the west end, the spine under each tile and the east end. The
tree builder then builds a tree below each tap only. Each tile's
``clk_core`` pin has a buffer of its own on its stretch's branch, and delay
cells ahead of each tap bring the top's registers to the tile pin's arrival
plus the mean clock arrival at the tile's registers, so that the top's
registers beside a tile are clocked with the tile's own. The tile's abstract
writes that mean beside its views at each corner, because the midpoint of
the view's earliest and latest tree paths lies 71 ps ahead of it at SS, the
SRAMs being clocked early. Before the taps, each tile's pin buffer is delayed
by the smallest delay cells to the latest tile pin, since the trunk reached
the east tiles first and the taps that follow each tile carried that skew to
the top's registers. Delay cells and targets are set at SS, and the residual
at FF between stretches is left to hold repair, which the flow runs at both
corners. ``clk_fabric`` has
taps at the two ends only, and the earlier one is delayed to the later, so
that the ingress and egress port registers are clocked together. A chain of
trunk buffers with a tap per stretch was tried first and put each stretch
about 95 ps after its western neighbour, which every westward path lost per
stretch crossed.

Insertion delay
and skew of both levels are reported by ``scripts/clock_tree_report.sh`` over
all registers, the tiles' included, since sign-off counts the registers of
one level only.

Reset
-----

``rst_core_n`` and ``rst_fabric_n`` are asynchronous and either one resets the
whole block. Each is synchronized into both domains with asynchronous
assertion and synchronous release, in non-scan flops that ``test_mode``
bypasses, and is distributed as a registered synchronous reset. No scan flop
of ASAP7 has an asynchronous reset, so every other flop has a synchronous
reset or none. Both sides of each asynchronous FIFO are cleared while either
domain is in reset.

``in_ready`` and ``out_valid`` are driven by fabric flops, so the ports close
on fabric edges only. Both resets are synchronized into ``clk_fabric`` once,
at the west end, in ``u_ingress_reset``. The egress side at the east end
takes the two synchronized levels through one fabric register at mid-strip,
``u_fabric_reset_mid``, so no path from a reset pin leaves the west end and
the 943 ps bound on those paths covers only the west end. Each half of the
strip is one fabric hop of about 650 um, about 500 ps against the fabric
period. When the pins ran straight to synchronizers at the east end, their
wire took 982 to 1,003 ps against the bound (run r17).

A fabric reset closes the ingress port from the next fabric edge, or the
one after when the pin falls close to it. A core reset alone reaches the
fabric domain through the two-flop synchronizer at the west end and closes
the ingress port at the third fabric edge, or the fourth when the first
synchronizer stage misses the edge. The egress port closes one edge after
the mid-strip register takes the level, so one edge after the ingress port
on a core reset (at most the fifth), and at most at the fourth edge on a
fabric reset. The sequence, its bounds and what a reset discards are
specified in the interface chapter.

Each fabric side reports its state to the core domain as a level, the
``fabric_ready`` register of ``u_ingress_reset`` or ``u_egress_reset``. It is
cleared while its side sees either reset, and set again only after that side
has seen the core domain in reset. The level drives its first synchronizer
stage directly and is synchronized into ``clk_core`` beside the side that
drives it. The ingress side's level is synchronized at the west end, next to
the core reset control (``u_core_reset.u_ingress_ready_sync``). The egress
side's level is synchronized at the east end (``u_egress_ready_sync``) and
then passes two core registers of its own, ``u_egress_ready_mid`` at
mid-strip and ``u_egress_ready_west`` at the west end, before the core reset
control combines it with the other. A single crossing over the 1.3 mm strip
missed the 943 ps bound between the clocks by 85 ps in run r11, while each
hop of the pipeline spans about half the strip in a full core cycle. The two
registers delay the core's release by two core cycles.

The two level synchronizers, the two spine registers and the core reset
register in ``u_core_reset`` have no reset. They only copy levels that the
fabric domain drives, and a reset to not-ready would hold the core in reset
for good, while a reset to ready could release it early. A level stays low
while its side sees a reset, at least the 8 cycles that the interface
requires, and rises only after its side has seen the core domain in reset,
so its low phase reaches the core reset register ahead of any high phase
behind it. The mid-strip register and the three delay registers of the
core's fabric-reset term have no reset either. They copy synchronized
reset levels, and each is flushed within three edges of its clock, well
inside the 8-cycle minimum reset.

The core state returns to each end from a core register of its own
(``u_core_alive_west`` and ``u_core_alive_east``), loaded from the last reset
stage of that end (``u_reset_west`` and ``u_reset_east``). It is synchronized
into ``clk_fabric`` in that end's ``u_core_alive_sync``. Every path between
the clocks and from the reset pins is bounded by 943 ps as a data-path delay
(``-ignore_clock_latency``), so the bound is independent of the two clock
trees.

The core reset register takes the AND of the two levels and of
``rst_fabric_n`` synchronized into ``clk_core``. It therefore follows the
earlier level to fall and the later level to rise. The two levels are
synchronized separately and meet only in this AND, which is safe because each
changes once in a reset sequence and holds until the next, so a cycle of
difference between their synchronizers moves the entry or the release by
that cycle and no other state can form. Each level falls on the fabric edge
at which its own port closes, and the other port closes at most one fabric
cycle (1,250 ps) later. No core register changes state before the sixth core
edge after the earlier level falls (two synchronizer stages, the core reset
register and two distribution stages), at least 5 x 943 = 4,715 ps later, so
both ports have been closed for at least 3,465 ps when the core logic is
reset. A fabric reset clears the core's own synchronizer at once and then
passes three registers (``fabric_delay_n`` in ``u_core_reset``) ahead of the
core reset register, so the core registers change no earlier than the
seventh core edge, at least 6 x 943 = 5,658 ps after the pin falls. The
egress port must have closed by then. The reset leaves the west end's fabric
synchronizer asynchronously, at most 943 ps (the pin bound) plus about
100 ps of clear to output after the pin falls, and reaches the mid-strip
register within the hop that the same net is timed to for the release,
about 1,150 ps at most. The register takes it by the third fabric edge, at
most 3,443 ps after the pin falls, and ``out_valid`` is low from the next
edge, at most 4,693 ps after, which leaves 965 ps. The timer does not trace
the path through the clear pin, so this bound rests on the release timing
of the same net. A register that takes the falling level as it changes can
go metastable for one edge, which the closing port tolerates. The read
pointers are cleared only after the core is seen in reset, and a Gray
pointer moves by at most one step.

The core reset is distributed in three registered stages: the core reset
register, one stage for each half of the strip (``u_reset_west_half`` and
``u_reset_east_half``), and a last stage for each end, for mid-strip and for
each tile (``u_reset_west``, ``u_reset_mid``, ``u_reset_east`` and
``g_reset_tile[k].u_reset``). Every core register of the top therefore
changes state in the same cycle, and the depth is fixed. The tile registers
its reset once more for its own fanout, so its array, skid FIFO and units
change state one cycle later than the top's registers, while its
``stall_req`` and port registers follow the tile's reset pin directly.

After release, ``in_ready`` must be high within 20 fabric cycles (25 ns). The
worst case below counts a miss at every first synchronizer stage and every
crossing at its 943 ps bound. A crossing into ``clk_fabric`` is shorter than
a fabric period, so its first stage takes the level by the second fabric
edge. A crossing into ``clk_core`` may take a whole core period, so its first
stage takes the level by the third core edge.

.. list-table::
   :header-rows: 1

   * - Step
     - Registers
     - Worst case (ps)
   * - egress side leaves reset
     - reset synchronizer (2 stages), ``u_fabric_reset_mid``,
       ``fabric_ready``
     - 5 x 1,250 = 6,250
   * - egress level to the core
     - ``u_egress_ready_sync`` (2 stages, first taken by the third edge),
       ``u_egress_ready_mid``, ``u_egress_ready_west``, core reset register
     - 7 x 943 = 6,601
   * - reset distribution and core state
     - half stage, last stage, ``u_core_alive_west``
     - 3 x 943 = 2,829
   * - core state to the port
     - ``u_core_alive_sync`` (2 stages), ``in_ready``
     - 4 x 1,250 = 5,000
   * - total
     -
     - 20,680 (16.5 fabric cycles)

The ingress level rises one fabric cycle ahead of the egress level and takes
two core cycles fewer to the core, so the egress path sets the total. The
chain stays 4,320 ps inside the 25 ns with the ingress FIFO empty. Before the mid-strip register was added, ``in_ready`` rose 12 to 13
fabric edges after the later release in the testbench, without misses or
wire delay. With it the bench's limit of 21 edges holds in both reset runs,
and the edge count was not recorded.

Floorplan
---------

The block is a strip 180 um high, fixed by the memory-controller column to the
north and the next search block to the south, and about 1,260 um wide. No
signal pin is placed on the long edges. Clocks, resets, the ingress port,
``scan_en``, ``test_mode`` and ``scan_in`` are on the west edge, and the egress
port and ``scan_out`` on the east edge.

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Contents
   * - west end
     - 28 x 180
     - ingress FIFO, packet decoder, residue source, stall collector, reset
       synchronizers
   * - tiles 0 to 7
     - 145 x 164 each, west to east, all R0
     - ``sxt_tile``
   * - channels between tiles
     - about 8 wide, at most 12
     - power straps and repeaters only
   * - spine
     - 12 high, along the south edge under the tiles
     - broadcast, stall, configuration and reset pipelines, record chain,
       clock trunks
   * - east end
     - 14 x 180
     - record chain end, egress packer and egress FIFO

Tiles use M1 to M6. The top routes signals on M2 to M7 and has only M7 over
the tiles, which runs north to south, so signals along the strip run in the
spine on M4 and M6, and every tile pin is on the tile's south edge facing the
spine. M8 and M9 carry power only.

Tile outline
~~~~~~~~~~~~

The tile holds 12 SRAMs: eight ``fakeram_256x64`` (16.72 x 42 um, 702.2 um2
each) as two profile banks per unit, and four ``fakeregfile_128x64`` (8.36 x
33.6 um, 280.9 um2 each) as the window of each unit. The macro area is
5,618 + 1,124 = 6,742 um2. The standard cells, with taps and the hold buffers
at the SRAM inputs, are estimated at 5,800 um2 after repair. Both SRAM shapes
have every signal pin on M4 along one long edge.

The north part of the tile holds four unit columns side by side. A column is a
logic channel of about 16 um with the unit's logic, and east of it a stack of
bank 0, bank 1 and the window SRAM (42 + 42 + 33.6 = 117.6 um high), all R0
with their pins facing the channel. Four columns take 4 x (16 + 16.72) = 131
um of width and 118 um of height. The south band holds the port registers, the
skid FIFO, the element array as ``ELEMENTS``/16 groups (12) from west to east,
the merge loops, the seed FIFOs and the merge tree. With a south band of about
44 um the core is 162 um high, and a core margin of about 1 um on each side
makes the tile 164 um high.

At 54% utilization (cells, taps and macros over the core) a standard-cell
area *A*, counted with taps and the hold buffers, needs a core of
(*A* + 6,742) / 0.54 um2. The core height is fixed at 162 um (600 rows), so
the core width is (*A* + 6,742) / (0.54 x 162) um, and the tile adds about
1 um of margin on each side. With the estimate of 5,800 um2 this is
23,230 um2 and 143.4 um, so the tile is 145 x 164 um, and its core of
143 x 162 um gives 54.1%. The width beyond the four columns is plain row
area.

The tile width follows the synthesized netlist at ``ELEMENTS`` = 192 by the
same formula, with *A* taken from the netlist's cell area with taps and hold
buffers, because the area estimate proved low at 256 elements (Estimates).
The outline that the routed tile needs is derived under Utilization window,
and the sizes in this chapter that use 145 um are the first estimate. The
channels must leave room for the hold buffers at the SRAM inputs, and the tap
rule (30 um) is checked on the rows between macros at the floorplan.

The tile has 176 signal pins, all on the south edge: the broadcast (8), the
stall request, the configuration bus and acknowledgement (78), the record
port (66), ``tile_id`` (3), 16 scan pins, ``scan_en``, ``test_mode``,
``rst_n`` and ``clk_core``. At 145 um of edge this is one pin per 0.8 um.
The tile's power pins are on M6.

Utilization window
~~~~~~~~~~~~~~~~~~

The requirements fix the tile at 54% utilization, counted as cells, taps and
macros over the core, with fillers and filler decaps left out. The
floorplan check (``scripts/check_floorplan.tcl``) holds the tile between
48% and 54%. It reads the placed tile in CI and the routed tile among the
project's own checks, so one window must hold both.

The upper end is the requirement, and it binds the routed tile, which
carries the clock tree and the hold buffers. The routed tile of run r10
holds 13,483 um2: 6,603 um2 of cells, 139 um2 of taps and 6,742 um2 of
SRAMs. At 54% this needs a core of 24,968 um2, 154.12 um wide over the
162 um of rows. Core widths are whole multiples of 0.432 um, the common pitch
of sites and M5 tracks, so the core is 154.224 um wide, and with 1.08 um of
margin on each side the tile is 156.384 x 164.160 um (25,672 um2) at 53.96%.
The outline locked at RTL freeze allows the tile at most 25,700 um2, which
the next width step (156.816 um, 25,743 um2) would exceed, so as the routed
tile stands this is the one width that meets both.

The lower end follows from the placed tile, before the clock tree and the
hold buffers. The placed tile of runs r05 and r07 held about 12,750 um2
(52.2% of the present core), and the tree and its repair, 4,179 hold buffers
among them (run r08), added 733 um2, or 3.0 points of the core, by run r10.
At the 54% outline the placed tile therefore shows about 51%. The window
reaches 3 points further down, to 48%, so that a placed tile whose repair
will add less, or a netlist a few percent smaller, still passes, while an
outline as loose as the 168 um tile of run r04 (47% placed) fails.

.. list-table::
   :header-rows: 1

   * - Item
     - Flow settings (runs r10, r11)
     - Locked limit
     - Routed tile at 54%
   * - tile die
     - 152.928 x 164.160 um, 25,105 um2
     - 25,700 um2
     - 156.384 x 164.160 um, 25,672 um2
   * - tile core
     - 150.768 x 162.000 um, 24,424 um2
     -
     - 154.224 x 162.000 um, 24,984 um2
   * - routed tile utilization
     - 55.2% (r10)
     - 54% at most
     - 53.96%
   * - placed tile utilization
     - 52.2% (r05, r07)
     - 48% at least
     - about 51.0%
   * - top die
     - 1,324.404 x 180.000 um, 238,393 um2
     - 244,000 um2, 180 um high
     - 1,352.052 x 180.000 um, 243,369 um2

The top is 100.98 + 8 *w* um wide for tiles *w* um wide: the west end of
28.08 um, the east end of 14.04 um, seven channels of 8.1 um and 1.08 um of
margin on each side. The top's limit alone would allow tiles up to 156.822 um
wide, so the tile's limit is the tighter one.

Strip
~~~~~

The strip height is 164 um of tile, 12.42 um of spine and about 3.4 um of
margin,
180 um in all. The width is 28 + 8 *w* + 7 *c* + 14 um for tiles of width *w*
and channels of width *c*. With the estimated 145 um tile and the planned
8 um channels this is 1,258 um, an aspect ratio of 7.0, and at the 12 um limit
it is 1,286 um (7.1).

About 200 signals run along the spine: the broadcast, the stall chain, the
configuration bus (77 bits), one record bus, and the reset, scan and test
nets. The 12.42 um spine gives 258 tracks on M4 (48 nm pitch) and
194 on M6 (64 nm), so the signals take under half of the tracks and leave
room for the pipeline registers, the record chain stages and the clock
trunks. Where a configuration stage feeds tiles west of itself, its output
runs back over its input (about 185 to 317 um and 843 to 975 um), and about
270 signals share those stretches, so the router also uses M2 there. The broadcast pipeline has one register stage at mid-strip, and so
has the egress side's ready level on its way west. The stall pipeline has
two. The mid-strip stage has one register for each tile
(``u_stall.spine_stall``). The relay register (``u_stall.relay_stall``)
holds their OR and shares the placement guide of the configuration bus's
west stage (80 um wide, centred at about 357 um), so that the hop from
mid-strip to the relay is about 400 um and the hop from the relay to the
west collector about 330 um. With the OR and the whole 730 um in one cycle,
the routed top of run r22 missed by 202.6 ps at SS. The mid-strip stage
has a synchronous reset from the mid-strip core reset register
(``u_reset_mid``, in the mid-strip guide), and the relay and the collector
from the west end's (``u_reset_west``), which changes in the same cycle.
With the mid-strip reset at the collector, the reset crossed about 660 um in
one cycle and missed by 459 ps after the tree (run r27).

The global placer keeps every cell that no guide holds out of all guides.
With the record chain's guides over the whole spine, the reset and drain
registers, the glue gates and their repair buffers could only go into the
channels between the tiles, up to 120 um above the spine, and spine paths
ran up and down the channels (run r27: 495 um from ``u_empty_east`` to
``u_drained`` took 1.1 ns of buffered wire, and global route overflowed in
the channel between tiles 0 and 1). Each record chain guide therefore takes
only the upper half of the spine, next to its tile's pins, and the lower
half is left to the unguided logic. Guides steer global placement only and
are removed before detailed placement, so the repair buffers that come
later are legalized wherever their nets lead.

The two single-cycle hops of about 722 um that remain carry one register
bit each, with no logic: the broadcast from the source to the mid-strip
stage, and the egress ready level from the mid-strip stage to the west end.
In run r22, sign-off found no setup miss on either, and the flow's own
extraction read +66.4 ps and +76.2 ps at SS.

The broadcast and stall ports sit near the east end of each tile's south
edge, at about 1,325 um in tile 7 and 173 um in tile 0. A placement guide 80 um
wide holds the mid-strip stages centred between those pins, at about
749 um, so that the hops to tiles 0 and 7 are both about 576 um, up to
40 um more for a register placed off the centre. Each of them must fit the
566 ps (60% of the period) that the tile leaves outside its port registers,
which leaves about 23 ps for clock skew between the mid-strip stretch and
the end tiles at SS. The configuration bus has three stages. The west stage
(about 357 um) feeds tiles 0 to 3, the east stage (about 1,015 um) feeds
tiles 4 to 7, and each is guided to the centre of its half of the strip. The
middle stage shares the mid-strip guide and carries the bus from the west
stage to the east stage in hops of about 390 um and 270 um. In one cycle the
660 um between the two half stages missed by 57.9 ps at SS in run r24. Its
repeaters ran mostly on M2 and took 746 ps, 140 ps more than the flow's
placement estimate, and the two stretches' clocks were 198 ps apart after
pessimism removal. About 96 ps of that are the 5% derates on the 1 ns of
trunk, delay cells and tap tree that each stretch has alone, which no tap
delay removes. The east tiles therefore see a write two cycles after the west
tiles. Timing repair keeps the repeaters of these runs, since removing them
at global route left a 656 um configuration hop on one inverter (-744 ps in
a trial). The reset pipeline has the fixed depth given under Reset.

Flow control
------------

Skid FIFO
~~~~~~~~~

A tile requests a stall while its skid FIFO holds ``SKID_HIGH_WATER`` (8) or
more entries. Delimiters, drain markers and pass start symbols take entries
like residues, and the stall holds each of them at the source like a
residue, one symbol per cycle at most. The stall loop from that condition to the source is five cycles:

#. the tile's stall register at its port,
#. the spine register at mid-strip,
#. the relay register at about 357 um,
#. the collector at the west end,
#. the source, which launches nothing from the next edge.

Residues already launched still arrive. The broadcast has three register
stages (the source's launch register, the spine register and the tile's port
register). Counting the edge at which the condition first holds as edge 0,
the source's last launch is at edge 4 and it enters the skid FIFO at edge 7,
so the residues launched at edges -2 to 4, at most 5 + 3 - 1 = 7, enter
after the condition first holds. With 8 entries already held, at most 15 of
the 16 entries are filled, and the spare entry is the margin. In general the
FIFO holds when ``SKID_HIGH_WATER`` + loop + broadcast depth - 1 is at most
``SKID_DEPTH``, so one more register in either pipeline would take the
spare entry.

The requirement allows seven cycles from any high-water condition to the
hold of the broadcast. The five cycles above count from the skid FIFO, whose
mark is decoded from its count without a register. The flag and seed FIFOs
register their requests once before the tile's stall register, which makes
six cycles, and the age guard's own pipeline makes up to seven (Window age
guard). The age guard's path therefore meets the bound with no cycle to
spare, the flag and seed FIFOs' with one and the skid FIFO's with two. The
stall bench (``scripts/check_stall_bound.sh``) runs every run of the top
testbench, watches the skid, flag and seed FIFOs and every age guard, and
measures the longest delay from a condition to the first cycle without a
launch, which must be at most 7. It also reports the skid FIFO's peak
entry count.

The high-water mark sits at half the depth. After a stall from the skid
FIFO's mark clears, the array has seven residues to use while the broadcast
restarts, which takes eight cycles, so such a stall leaves the array one
cycle without a residue, one cycle more than a loop of four cycles. After a
stall from a flag FIFO, a seed FIFO or an age guard, the skid FIFO is
usually empty, and the array waits for as long as the stall lasted in
either case. The sustained workload run measures the throughput with the
relay in place.

A tile whose flag FIFO is full freezes its own array at once. Its skid FIFO
then fills, so no hit is lost and no diagonal is skipped.

Flag and seed FIFOs
~~~~~~~~~~~~~~~~~~~

The seed rate is derived from random protein sequence with the BLOSUM62
background frequencies. Two residues are equal with probability
Σ *p*\ :sub:`i`\ :sup:`2` ≈ 0.058, so an element sees a word hit with
probability 0.058\ :sup:`3` ≈ 2.0e-4 per cycle. Over the ``ELEMENTS``-2
elements that can hit (190), a tile produces about 0.04 seeds per cycle, and
a group of 16 about 0.0032. Runs of more than one hit are rare on this
background, so seeds and word hits are nearly equal in number.

An extension takes 20 to 40 cycles on this background (each phase is its step
count plus three cycles). Four units then give 0.1 to 0.2 seeds per cycle of
capacity against 0.04 arriving, a load of about 0.3 on each unit. Each unit
receives a quarter of the tile's seeds, about 0.01 a cycle, and the mean wait
for a unit is about six cycles.

The flag FIFO holds 4 vectors. On the background a group captures a vector
with a hit in about one cycle in 300, and the merge loop clears a one-run
vector in one cycle, so the FIFO rarely holds more than one. The depth covers
bursts of vectors with several runs in low-complexity sequence (up to 8 runs
in one vector of 17 flags). A flag FIFO requests a stall at 3 vectors, one
before it is full and freezes the array, so the stall usually arrives before
the freeze.

The seed FIFO holds 4 seeds and requests a stall at 3. The request is early,
not a guard against loss. Seeds that still arrive take the fourth entry, and
beyond it the merge loop holds, the flag FIFO fills and the array freezes. A
queue estimate of the 32 units of the block (Poisson seeds, one seed in each
merge-tree node register) was made at 256 elements, where a tile produces
about 0.05 seeds per cycle. It gives a stall fraction that keeps the block
above 999 residues per kilocycle for extensions of 20 to 40 cycles, about 996
for 30 to 50 and about 966 for 40 to 60. At 192 elements the seed rate is a
quarter lower, so these figures are lower bounds. The estimate leaves out the
stall latency and depends on the X-drop that the host loads, so the
throughput goal of 990 rests on the sustained workload run. Without the node
registers the same estimate falls to about 988 at 20 to 40 cycles, so each
merge-tree node must hold a seed.

Window age guard
~~~~~~~~~~~~~~~~

A seed must be extended before the subject residues it can reach leave its
unit's window. The window holds 128 words of 12 residues, and because the
writer's next address is always the oldest word, 127 words (1,524 residues)
are readable. A read of word *w* is valid while the newest word is at most
*w* + 127.

The leftmost database position that a seed can reach is the one that faces
query position 0 on its diagonal, its database position minus its query
position (at least 0). From the array geometry above this is
*n* - (``ELEMENTS``-1) for every seed found while the newest residue is *n*.
At 192 elements, 191 = 15 x 12 + 11, so a seed's leftmost word is already 15
or 16 words behind the newest word when it is captured.

The tile compares its newest word *N* (the word of the newest residue in the
array) with the leftmost word *L* of every seed that still needs the window:
the seed of each extension unit (``busy_word`` while ``busy``), the seeds in
the merge-tree registers, the run in each merge loop, and the heads of the
flag and seed FIFOs. Within a FIFO the entries are in age order, so the heads
suffice. The guard trips while *N* - *L* ≥ ``GUARD_WORDS`` (120) for any of
them and then requests a stall. The extension unit clamps ``busy_word`` at 0,
but the queued seeds carry the diagonal's word unclamped, so near a pass start
a seed whose diagonal begins before position 0 trips the guard up to 16 words
early. That errs on the safe side and costs at most a few stalls per pass. The difference may be taken on the low 8 bits
of the word numbers, because it never reaches 256. The guard's own pipeline
*g*, from the distance to the tripped state, is at most 2 cycles, so
``stall_req`` follows the distance by at most 3 cycles.

A tripped guard stops the source but not the array, which goes on shifting
until the skid FIFO is empty. After the condition first holds, at most the
skid FIFO's 16 entries, the 7 residues of the stall loop and broadcast, and
one residue per cycle of the guard's own pipeline (*g*) enter the array. For
*g* up to 2 that is 25 residues, which can advance the newest word by at most
3 words. The distance therefore stays within 120 + 3 = 123 words, 4 words
inside the 127 that the window allows. Up to 84 residues advance it by at
most 7 words, so the guard would still be safe with *g* up to 61. A limit of 124 would leave no margin, and it would gain only 48
cycles of queueing, so 120 is neither unsafe nor wasteful.

Between capture and the trip a seed has 120 - 16 = 104 words, about 1,250
cycles, for queueing and for its own extension. Against a mean wait of about
six cycles the guard does not trip on the background workload. It trips when
the egress is held, because a unit that holds a record accepts no seed and
its waiting seeds age. The stall then protects them for as long as the hold
lasts, and the block resumes when the records leave.

A count of waiting seeds is not used as the guard. It gives no protection
when a unit cannot hand on its record while the egress is held, because the
count then stays low while the waiting seeds age without limit. It would
also have to assume the longest extension for every queued seed,
``ELEMENTS`` steps and two pipeline fills (198 cycles at 192), so no more than
1,250 / 198 ≈ 6 seeds could wait for a unit, and any of the 32 units reaching
that count stalls the whole block. At 256 elements the limit was 4 seeds, and
the queue estimate above gave about 930 residues per kilocycle for extensions
of 20 to 40 cycles and about 830 for 30 to 50, below the goal of 990.

Record chain
------------

The record chain has one stage per tile on the spine, from tile 0 in the west
to tile 7 next to the east end. Stage *k* merges the records of tiles 0 to
*k*-1, arriving from upstream, with those of tile *k*. When both inputs are
waiting it grants the upstream input *k* times for each grant of its own
tile. When only one is waiting, that one is granted. Stage *k* then gives its
own tile 1/(*k*\ +1) of its output and the upstream tiles *k*/(*k*\ +1), which
by the same rule one stage before is shared equally among *k* tiles. At the
output of stage 7 each tile therefore has one eighth of the egress while all
of them have records waiting. A chain that
alternated at every stage would give tile 7 one half and tiles 0 and 1 one
part in 128 each, and under a dense load the shared stall would run the
block at tile 0's pace.

Before a packet is applied, the decoder waits for every tile's
acknowledgement of the drain marker and for a registered snapshot of the
record chain and the packer showing both empty. The acknowledgement path is
one register longer than the path of the empty flag, so once the last
acknowledgement is in, the snapshot already shows the chain after each tile's
last record has entered it. Records of two passes therefore never share the
chain, and the pass end word leaves behind the last record of its pass.
After each configuration write and each pass end request the decoder waits
8 more cycles before it takes the next packet or residue word. A write
reaches an east tile's configuration port register through four registers
(the decoder's output and the three configuration stages), and a residue
reaches a tile's broadcast port register through two (the source and the
mid-strip stage) no earlier than 8 cycles later, so no residue overtakes a
write, and the next drain check already sees the pass end word in the
packer.

Power
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Layers
     - IR drop limit
   * - tile
     - M1 rails, M2 followpins, straps on M5 and M6, power pins on M6
     - 1.0%
   * - top
     - M7 straps joining the tile pins, M8 and M9 straps for power only
     - 2.0%

The drops of the two levels add, so the limits add up to the block's 3%. The
tile keeps the smaller share because its grid shares M5 and M6 with signals,
while the top's M8 and M9 carry power alone and can be made wide.

Every SRAM macro counts 1.5 mW in the IR analysis, beside its Liberty power.
This is 18 mW a tile and 96 x 1.5 = 144 mW for the block, about 229 mA at
0.63 V before any standard-cell current. At the top the macros sit inside the
hardened tiles, so the top's analysis must count each tile instance at the
tile's full analysed power, which is its own run's power including its
12 x 1.5 mW. Sign-off's default for a hardened block is its own run's power.
That this figure includes the 1.5 mW terms is to be confirmed when the top's
IR analysis first runs.

The top is fed at the chip's bumps and not over every strap. VDD pads of
16 um on M9 lie on a 50 um grid with centres at (25 + 50 *i*, 25 + 50 *j*) um
from the strip's lower-left corner, and VSS pads on the same grid offset by
25 um in both axes, at (50 + 50 *i*, 50 + 50 *j*) um. Every pad that lies wholly
on the strip is used, about 25 columns of 3 rows, or 75 pads a rail. M9 straps
run north to south under every pad column and M8 straps east to west under
every pad row, so each pad sits on a crossing of its own rail's straps.
Sign-off takes its feed points at the pad centres on those straps.

Each rail thus has a pad every 50 um in both axes. A single checkerboard of
VDD and VSS on the 50 um grid would space each rail's pads 100 um along a
row, and was estimated at about 2.6% of drop at the top, over its 2.0% share.
Giving each rail its own grid halves the area fed by each pad, which is
expected to bring the top to about 1.3%. Both figures are estimates until the
top's IR analysis runs.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - core clock
     - 943 ps at SS, 0.63 V, 100 C with 5% OCV and 28 ps setup uncertainty,
       hold at FF with 8 ps
   * - fabric clock
     - 1,250 ps with 38 ps setup uncertainty, hold 8 ps
   * - ingress ports (west)
     - 500 ps input and output delay against ``clk_fabric``
   * - egress ports (east)
     - 625 ps input and output delay against ``clk_fabric``
   * - tile ports
     - registered in the tile next to the pin; the tile's SDC gives the
       outside 60% of the period (566 ps) and the tile 377 ps
   * - stall loop
     - tile port register, mid-strip register, relay register, west
       collector, source: 5 of the 7 cycles allowed
   * - broadcast
     - source, mid-strip register, tile port register: about 722 um of
       spine from the source to the mid-strip register, and up to about
       616 um from there to a tile's port
   * - profile read
     - SRAM clock to output 218 ps in its typical-only view, derated 10% to
       240 ps, leaves about 675 ps of the 915 ps after uncertainty for the
       wire, the window slot select, the bank and residue select and the
       score register's setup
   * - merge loop
     - 17 flags, first run, run length and clear in one cycle
   * - configuration and reset pipelines
     - as many spine stages as timing needs; the reset stays within the bound
       in Reset

The profile and window budgets rest on the SRAMs' typical-only abstract
views, so they are estimates until sign-off times the routed tile.

A path from a ``scan_in`` port straight into tile 0 would have 10% of the
period between the top's 30% outside and the tile's 60%, less the
uncertainty, and it also needs hold delay at FF: the top's clock taps are
delay cells set at SS, whose delay falls less from SS to FF than that of the
tile's buffer tree, so at FF the top's registers, and the port budgets that
count from their mean, lie ahead of the tile's registers. A delay cell takes
about 40 ps of setup at SS for about 20 ps of hold at FF, and the window held
about one cell. Each core chain therefore begins on a head register of the
top at the west end, and the port's budget ends at that register. The path
from the head register into tile 0 has the period less the tile's 60% and
the register's clock to output, so hold repair can put delay there.

The tile's ECO round also puts delay cells ahead of a scan input's first
register, while that register's setup at SS keeps the round's margin and
50 ps, until the input asks the outside for at most 163 ps of hold at FF in
the round's own timing (``ECO_INPUT_HOLD_PORTS`` and
``ECO_INPUT_HOLD_LIMIT`` in ``flow/sxt_tile/finish.mk``). The round's timing
counts the SDC's hold uncertainty and driving cell, which the view leaves
out. The scan inputs' setup inside the tile is mostly taken by the hold
delay that the tile's own repair puts there, so the limit is not met at
every input (run record r39).

Estimates
---------

The requirements estimate the block at about 222,000 cells, 26,000 a tile and
14,000 of top logic, for 256 elements. The first synthesis at 256 elements
gave 49,274 cells a tile and 410,685 for the block (run r01), so ``ELEMENTS``
was set to 192, the smallest size that the requirements accept. The array
and its FIFOs shrank by a quarter while the four unit columns stayed as they
were. At 192 elements the block is still 63% over the estimate, and no
smaller array is allowed. The function is complete and nothing is padded or
cut, so the planned size is the synthesized one: 43,274 cells a tile and
362,791 for the block (runs r37 and r41).

.. list-table::
   :header-rows: 1

   * - Level
     - Requirements
     - Planned (``ELEMENTS`` = 192)
     - Flip-flops
     - SRAMs
   * - tile
     - about 26,000
     - 43,274
     - 7,615
     - 12
   * - top logic
     - about 14,000
     - 16,599
     - 3,632
     - 0
   * - block, eight tiles and the top
     - about 222,000
     - 362,791
     - 64,552
     - 96

The planned counts are the standard cells of the synthesized netlists that
sign-off read, the tile's in run r37 and the top's in run r41, and they
leave out the SRAMs and the tile instances. The flip-flops are those of the same netlists; the tile has 128
clock gates besides and the top 16. Scan, the clock trees and the repairs
come after synthesis and are not counted here.

The tables below give where the cells went in the first netlists at 192
elements, runs r10 (tile) and r11 (top), which held 42,221 and 16,378
cells. They sum the local counts of every instance in the synthesis
statistics of those netlists, so each row holds its own clock gates and age
compares.

.. list-table::
   :header-rows: 1

   * - Tile part
     - Instances
     - Cells each
     - Cells
     - Flip-flops
   * - element group, 16 elements and the shift clock gate
     - 12
     - 716
     - 8,592
     - 1,920
   * - merge loop with its age compare
     - 12
     - 403
     - 4,836
     - 564
   * - flag FIFO, 4 vectors, with an entry clock gate each
     - 12
     - 385
     - 4,620
     - 1,476
   * - seed FIFO, 4 seeds, with its age compare
     - 12
     - 295
     - 3,540
     - 864
   * - merge tree, 8 nodes, 4 single stages and the tree's age compare
     - 1
     - 2,201
     - 2,201
     - 261
   * - extension unit with its window writer and clock gate
     - 4
     - 3,061
     - 12,243
     - 1,448
   * - seed position stage with its age compare
     - 4
     - 769
     - 3,076
     - 376
   * - age compare of the four busy units
     - 1
     - 169
     - 169
     - 0
   * - record collection and record port
     - 1
     - 1,426
     - 1,426
     - 126
   * - configuration registers and port
     - 1
     - 524
     - 524
     - 192
   * - port registers and the 16-entry skid FIFO
     - 1
     - 994
     - 994
     - 243
   * - tile
     -
     -
     - 42,221
     - 7,470

An element takes 10 flip-flops (its query code and its database stage) and
about 45 cells in all. With its share of the merge loop, the flag FIFO and
the seed FIFO, every element costs 112.4 cells (1,799 a group). The unit
columns, the merge tree and the ports do not follow ``ELEMENTS`` and take
20,633 cells, so a tile holds about 112.4 x ``ELEMENTS`` + 20,633 cells.
This gives 49,400 at 256 elements against the 49,274 of run r01. The fixed
part alone is 79% of the estimate of 26,000, so no allowed size meets it.

The FIFOs of a tile (flag, seed and skid, with their clock gates) take 7,851
cells and 2,453 of the flip-flops. The age compares, 30 instances and 2,998
cells, came with the window age guard after the estimate was made (design
review, R3). The 7,470 flip-flops are below the estimate of about 8,000, but
every flip-flop brings about 4.7 further cells. The kit's flip-flops have
only an inverted output, which puts 5,841 inverters into the tile, and the
rest are 25,903 cells of logic, 2,879 buffers and 128 clock gates.

.. list-table::
   :header-rows: 1

   * - Top part
     - Instances
     - Cells each
     - Cells
     - Flip-flops
   * - record chain stage
     - 8
     - 1,169
     - 9,350
     - 1,592
   * - ingress or egress FIFO, 8 entries of 64 bits, with its entry clock
       gates and pointer synchronizers
     - 2
     - 1,943
     - 3,886
     - 1,214
   * - packet decoder
     - 1
     - 979
     - 979
     - 167
   * - residue source
     - 1
     - 823
     - 823
     - 169
   * - egress packer
     - 1
     - 515
     - 515
     - 97
   * - ingress port registers
     - 1
     - 281
     - 281
     - 66
   * - spine registers: configuration bus, broadcast, acknowledgements,
       drain and pass end flags, reset pipeline
     -
     -
     - 444
     - 206
   * - reset controls and their synchronizers
     - 3
     -
     - 68
     - 21
   * - stall collector
     - 1
     - 22
     - 22
     - 9
   * - top level glue
     -
     -
     - 10
     - 0
   * - top logic
     -
     -
     - 16,378
     - 3,541

The counts are those of run r03. The stall relay of review case R35 adds
one flip-flop to the stall collector, and the configuration bus's middle
stage (review case R41) adds 77 flip-flops and their output inverters to
the spine registers.

The record chain is over half of the top. Each stage registers its tile's
record, a skid entry and its output record, 64 bits and a valid bit each,
with the grant count, 199 flip-flops in all.

The standard-cell area estimate of about 5,800 um2 a tile after repair was
low as well. The routed tile holds 6,603 um2 of cells and 139 um2 of taps
(run r10), and the tile's outline follows from that figure (Utilization
window).
