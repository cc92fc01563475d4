Integration
===========

``sxt_top`` is one of the eight search blocks of the accelerator chip. It is a
hardened strip, placed in R0 between the memory-controller column to the
north and the next search block to the south, and it contains eight
placements of the hardened tile ``sxt_tile`` and the top logic. Every block
is the same macro with the same views, so the figures below hold for each of
the eight.

The figures come from the release build, run r17, for both levels, and
every table names its run. The design is not signed off, and the open items
are listed at the end of this chapter. The ports, their protocol and the
reset sequence are specified in the interface chapter, and the sizes and
budgets are derived in the plan.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Run
   * - die
     - 1,352.052 x 180.000 um (243,369 um2)
     - r17
   * - core
     - 1,349.892 x 177.660 um, 1.08 um margin
     - r17
   * - outline limit locked at RTL freeze
     - at most 244,000 um2 and 180 um high
     -
   * - signal routing
     - M2 to M7
     - r17
   * - power routing
     - M1 to M9, pins on M9
     - r17
   * - macros
     - eight ``sxt_tile`` of 156.384 x 164.160 um (25,672 um2), R0, west to
       east
     - r17

The block uses every routing layer up to M7 for signals over its whole
area, and M8 and M9 for its power grid, so no chip signal may be routed
over it. The long edges carry no signal pin. Every signal pin is an M4 pin
of 0.24 um depth on the west or east edge, and the order below runs from
south to north.

.. list-table::
   :header-rows: 1

   * - Edge (run r17)
     - Pins, south to north
     - Pin centres, y (um)
     - Count
   * - west
     - ``scan_in[0]`` to ``scan_in[8]``
     - 2.03 to 19.64
     - 9
   * - west
     - ``scan_en``, ``test_mode``
     - 21.80, 24.01
     - 2
   * - west
     - ``clk_core``
     - 26.22
     - 1
   * - west
     - ``rst_core_n``, ``rst_fabric_n``
     - 28.43, 30.64
     - 2
   * - west
     - ``clk_fabric``
     - 32.84
     - 1
   * - west
     - ``in_data[0]`` to ``in_data[63]``, ``in_ready``, ``in_valid``
     - 35.00 to 178.00
     - 66
   * - east
     - ``scan_out[0]`` to ``scan_out[8]``
     - 2.03 to 21.04
     - 9
   * - east
     - ``out_data[0]`` to ``out_data[63]``, ``out_ready``, ``out_valid``
     - 23.44 to 178.00
     - 66

The pins of each edge are spread evenly between 2 um from either corner, so
their positions move with the die height only. The supply pins are the M9
straps of the top's grid, which run north to south over the full core
height (1.07 to 178.75 um). Every strap is 2 um wide, and under each pad
column of the bump map (Bumps and IR drop) the grid runs seven straps of
the pad's rail at a 3 um pitch, centred on the column. In run r17 there are
189 VDD straps, seven under each of 27 columns, and 186 VSS straps, seven
under each of 26 columns and four under the column at the east edge
(x = 1,350 um), whose pads do not lie wholly on the strip.

Clocks
------

Both clocks enter on the west edge. ``clk_core`` runs along the spine to every
tile and to the top's core registers, and ``clk_fabric`` to the ingress
registers at the west end and the egress registers at the east end. The two
clocks are asynchronous and need no phase relation. ``clk_fabric`` must also
clock the fabric router and the result DMA, because both valid/ready ports
are timed against it.

.. list-table::
   :header-rows: 1

   * - Clock
     - Entry
     - Functional
     - Shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - west, M4, y = 26.22 um
     - 1.06 GHz (943 ps)
     - 100 MHz
     - 28 ps
     - 8 ps
   * - ``clk_fabric``
     - west, M4, y = 32.84 um
     - 800 MHz (1,250 ps)
     - 100 MHz
     - 38 ps
     - 8 ps

The insertion delay is given from the clock pin to the clock pins of the
registers and SRAMs. The minimum, maximum and skew are those of the project's
clock report over every sink of the block, the tiles' included
(``scripts/clock_tree_report.sh``), which runs at the slow and fast corners.
The typical corner is reported by sign-off only, as the mean arrival at the
top's own registers.

.. list-table::
   :header-rows: 1

   * - Clock (run r17)
     - Corner
     - Sinks
     - Insertion, min / mean / max (ps)
     - Skew (ps)
   * - ``clk_core``
     - SS
     - 62,264
     - 1,290.7 / 1,392.7 / 1,463.8
     - 173.0
   * - ``clk_core``
     - TT
     - top registers
     - mean 1,086.3
     -
   * - ``clk_core``
     - FF
     - 62,264
     - 850.3 / 923.9 / 983.2
     - 132.9
   * - ``clk_fabric``
     - SS
     - 687
     - 1,116.9 / 1,194.1 / 1,216.9
     - 100.0
   * - ``clk_fabric``
     - TT
     - 687
     - mean 963.6
     -
   * - ``clk_fabric``
     - FF
     - 687
     - 762.5 / 825.8 / 842.2
     - 79.7

Most of the skew of ``clk_core`` lies inside the tiles, whose SRAMs are
clocked about 75 ps ahead of their registers. At SS the mean arrival at a
tile's registers runs from 1,383.0 ps in tile 0 to 1,406.0 ps in tile 4,
and the top's own 2,856 registers lie between 1,347.0 and 1,442.2 ps, with
a mean of 1,397.9 ps (run r17).

The ingress and egress ports are registered next to their pins in
``clk_fabric`` registers. The port budgets below count from the mean arrival
at these registers, so the chip's tree must bring the router's and the DMA's
clock to that arrival within the uncertainty above. Sign-off allows each group
62.5 ps from the mean of the clock (5% of the period).

.. list-table::
   :header-rows: 1

   * - Port registers (run r17)
     - Registers
     - SS, min / mean / max (ps)
     - FF, mean (ps)
     - Offset from the clock's mean, SS / FF (ps)
   * - west, ingress
     - 66
     - 1,157.1 / 1,159.3 / 1,161.9
     - 810.4
     - 37.0 / 17.5
   * - east, egress
     - 72
     - 1,116.9 / 1,118.2 / 1,119.6
     - 763.8
     - 77.2 / 63.3

In run r17 the east group arrives 41.2 ps before the west group at SS and
46.6 ps before it at FF. The west group stays inside the 62.5 ps window at
both corners, and the east group lies outside it at both (Open items).

Inside the block, the tile's tree (run r17) gives 299.7 / 391.8 / 449.7 ps
at SS (skew 150.0 ps), a mean of 291.4 ps at TT and 168.6 / 234.6 /
279.1 ps at FF (skew 110.4 ps), with its 182 port registers within 46.3 ps
of its mean at SS and 40.5 ps at FF, against a window of 47.1 ps. The
tile's Liberty views carry its tree as clock-to-output delay.

The top's tree is balanced on the tile's views. The tile's abstract writes
the mean clock arrival at the tile's registers, SRAMs aside, beside each
Liberty view (``sxt_tile_slow.insertion`` and so on). In run r17 these are
352.4 ps at SS, 266.8 ps at TT and 218.7 ps at FF, on the flow's own
extraction. The top first delays the buffer ahead of each tile's
``clk_core`` pin with ``HB1xp67_ASAP7_75t_L`` cells until the pin lies
within 8 ps of the latest tile pin. Each tap of the trunk is then delayed
until the mean arrival at the top's registers below it reaches the nearest
tile pin's arrival plus the SS figure (``flow/scripts/top_clock_balance.tcl``).
In run r17, on the placement's estimated wires, the tile pins lay at 943 to
954 ps after 0 to 2 delay cells each, and the taps reached 1,281 to
1,325 ps against targets of 1,296 to 1,306 ps.

Port budgets
------------

The constraints of each mode are its mode file read ahead of the level's own
file (``constraints/sxt_top_func.sdc`` or ``constraints/sxt_top_shift.sdc``,
then ``constraints/sxt_top.sdc``). Every input is driven by
``BUFx2_ASAP7_75t_L``, every output loads 4 fF, and ``out_valid`` and
``out_data`` load 8 fF. The minimum input and output delays are 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference
     - ``func`` (ps)
     - ``shift`` (ps)
   * - ``in_valid``, ``in_data`` in; ``in_ready`` out
     - ``clk_fabric``, west port registers
     - 500
     - 500
   * - ``out_ready`` in; ``out_valid``, ``out_data`` out
     - ``clk_fabric``, east port registers
     - 625
     - 625
   * - ``scan_in[7:0]`` in; ``scan_out[7:0]`` out
     - ``clk_core``
     - 283 (30% of the period)
     - 3,000
   * - ``scan_in[8]`` in; ``scan_out[8]`` out
     - ``clk_fabric``
     - 375 (30% of the period)
     - 3,000
   * - ``scan_en``
     - ``clk_core`` and ``clk_fabric``
     - held at 0
     - 3,000 against each clock
   * - ``test_mode``
     - case analysis
     - held at 0
     - held at 1
   * - ``rst_core_n``, ``rst_fabric_n``
     - maximum delay from the pin, no hold check
     - 943
     - 10,000

Paths between the two clocks are bounded to 943 ps in both modes and have no
hold check, since each lands in a synchronizer or a word read under a
synchronized pointer.

Resets
------

``rst_core_n`` and ``rst_fabric_n`` are asynchronous and active low, and either
one resets the whole block. The chip must keep both clocks running while
either reset is low and hold a reset low for at least 8 cycles of the slower
clock (10 ns in functional mode, 80 ns in shift mode). ``rst_core_n`` reaches
the core logic only through the fabric domain, so a core reset takes effect
only while ``clk_fabric`` runs.

.. list-table::
   :header-rows: 1

   * - Step
     - ``rst_fabric_n`` alone
     - ``rst_core_n`` alone
   * - fabric domain enters reset
     - at once on the ingress side, by the asynchronous assertion of its
       synchronizer; the egress side takes that level through a mid-strip
       register
     - at the third or fourth fabric edge, through one two-flop synchronizer
       at the west end; the egress side one fabric edge later
   * - ``in_ready`` low
     - from the next fabric edge, or the one after
     - at most 4 fabric edges after the fall
   * - ``out_valid`` low
     - at most 4 fabric edges after the fall
     - at most 5 fabric edges after the fall
   * - core domain enters reset
     - once both ports have closed: the core domain's own synchronizer of
       ``rst_fabric_n`` is followed by three registers, so no core register
       changes before the seventh core edge
     - once both ports report themselves closed
   * - FIFOs
     - both sides of both FIFOs cleared
     - both sides of both FIFOs cleared

On release, when both resets are high again, the domains come out in order:

#. The fabric synchronizers release after two fabric edges, and the egress
   side sees the release one fabric edge later. Each port side
   holds its ends of the FIFOs cleared until it has seen the core domain in
   reset, and then reports itself ready.
#. The core domain leaves reset once its own synchronizer has released and
   both port sides report ready. The spine's reset pipeline then releases
   every core register in the same cycle.
#. Each port side sees the core domain out of reset through a two-flop
   synchronizer and opens its port. ``in_ready`` is high no later than 20
   fabric cycles after the later of the two releases.

The ingress side's state is synchronized into ``clk_core`` at the west end,
and the egress side's state at the east end, from where two core registers
(at mid-strip and at the west end) carry it to the core reset control, so
the core's release follows the egress side by 4 or 5 core cycles.

Once both ports have closed, and while a domain is in reset, ``in_ready`` and
``out_valid`` are low, so ``in_valid``, ``in_data`` and ``out_ready`` are
ignored and ``out_data`` carries no record. A word that completed its
transfer before ``in_ready`` fell is discarded with the FIFO contents, and so
is every residue, seed and record in flight and the configuration. After any
reset the host must load queries, profiles and thresholds again and send a
pass start packet before residue words.

With ``test_mode`` = 1 the reset synchronizers are bypassed. The ingress side
follows ``rst_fabric_n`` directly and the egress side one fabric edge later,
and the core domain follows ``rst_core_n`` through its three reset
registers, so the tester controls reset timing.

Scan
----

Every flip-flop is scanned except the reset synchronizers and the first stage
of every synchronizer. Core chain *k* runs from ``scan_in[k]`` through its
head flip-flop at the west end (``u_scan_head``), chain *k* of tiles 0 to 7
and a share of the top's core flip-flops to ``scan_out[k]``. From tile 7 the chain runs west through every other one of
these flip-flops and back east through the rest, so that no scan hop spans
the strip. The fabric flip-flops form chain 8, so no chain changes clock.
The kit's scan flip-flop has only an inverted output, so some chains invert
their data.

.. list-table::
   :header-rows: 1

   * - Chain (run r17)
     - Clock
     - Length
     - Polarity
   * - 0, 1, 2
     - ``clk_core``
     - 7,764 each
     - non-inverting
   * - 3
     - ``clk_core``
     - 7,772
     - non-inverting
   * - 4, 5, 6
     - ``clk_core``
     - 7,763 each
     - inverting
   * - 7
     - ``clk_core``
     - 7,771
     - inverting
   * - 8
     - ``clk_fabric``
     - 671
     - inverting

The chains hold 62,795 scan flip-flops (run r17): 7,410 in each tile, 2,844
of the top's on ``clk_core`` and 671 on ``clk_fabric``. Each tile adds 926
or 927 to every core chain, and the stitch keeps tiles 0 to 7 consecutive
on every chain. The longest chain takes 77.7 us to load at 100 MHz. The
lengths and polarities are those that the project's scan shift check
(``scripts/check_scan_shift.sh``) prints for the release netlist, on which
every chain passed its shift test.

.. list-table::
   :header-rows: 1

   * - Control
     - Function
     - ``func``
     - ``shift``
   * - ``scan_en``
     - selects the scan input of every scan flip-flop and holds every clock
       gate open through its test enable
     - 0
     - 1 while the chains shift
   * - ``test_mode``
     - bypasses the reset synchronizers
     - 0
     - 1

Both clocks run at 10 ns in ``shift``. ``test_mode`` is static in either
mode. ``scan_en`` is 0 throughout ``func``, but in a scan test it changes
under the 10 ns shift clock, so the ``shift`` mode leaves it free and times
it against its port budget to the SE pin of every scan flip-flop and every
clock gate, at both corners. The clock gates then pass the clock, and the
shift hops of the registers behind them are timed. The tester holds the
resets static while the chains shift.

Power
-----

The block has one supply, VDD with its return VSS, at 0.63 V (SS, 100 C),
0.70 V (TT) and 0.77 V (FF). Sign-off's power is taken at the typical corner
with the activity of the sustained workload of the testbenches, and it counts
each tile instance at the power of the tile's own run.

.. list-table::
   :header-rows: 1

   * - Rail (run r17)
     - Power
     - Current at 0.70 V
   * - VDD
     - 661.1 mW
     - 944 mA
   * - VSS
     - return of the same current
     - 944 mA

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
     - Share of the block
     - Run
   * - each tile
     - 81.31
     - 12.3%
     - r17
   * - eight tiles
     - 650.48
     - 98.4%
     - r17
   * - top's own cells: clock 4.01, registers 3.57, logic 3.02
     - 10.60
     - 1.6%
     - r17
   * - block
     - 661.08
     - 100%
     - r17

.. list-table::
   :header-rows: 1

   * - Tile part (run r17)
     - Power (mW)
   * - SRAMs from their Liberty views: eight profile banks 23.91, four
       window SRAMs 23.32
     - 47.23
   * - SRAMs at 1.5 mW each beside their Liberty power, 12 macros
     - 18.00
   * - clock tree and clock gates
     - 5.61
   * - registers
     - 6.67
   * - logic
     - 3.80
   * - tile
     - 81.31

The 96 SRAMs of the block take 521.8 mW, 79% of its power, of which the
1.5 mW terms are 144 mW. The SRAM figures rest on the kit's typical-only
abstract views and are estimates, and so is every power figure above that
includes them.

Bumps and IR drop
-----------------

The block's IR sign-off assumes the chip's bumps as follows. The chip must
match them, or the top's IR analysis must be run again with the real map.
Every pad that lies wholly on the strip is used, on the die of run r17 27
columns of 3 rows of VDD pads (81) and 26 columns of 3 rows of VSS pads
(78).

.. list-table::
   :header-rows: 1

   * - Rail
     - Pads
     - Centres, from the strip's lower-left corner
   * - VDD
     - 16 um on M9, 50 um grid
     - (25 + 50 *i*, 25 + 50 *j*) um
   * - VSS
     - 16 um on M9, 50 um grid
     - (50 + 50 *i*, 50 + 50 *j*) um

Sign-off feeds each pad at 3 x 3 points 6 um apart inside it, 729 points on
VDD and 702 on VSS (``scripts/bump_sources.py``). Under every pad column
the top's grid runs seven 2 um M9 straps of the pad's own rail at a 3 um
pitch, and the feed points lie on the middle strap and on the straps 6 um
either side of it. M8 carries 2 um straps of either rail, alternating every
5 um, so that a strap of the pad's rail passes through every pad row. M7
carries 0.544 um straps, two of each rail in every 5.4 um pitch, which
pick up the tiles' M6 pins (``flow/scripts/top_pdn.tcl``). Each width keeps
within its layer's maximum width in the kit's rules. In run r17 the
grid holds 189 VDD and 186 VSS straps on M9, 18 VDD and 17 VSS on M8 and
500 of each rail on M7, and sign-off's DRC found no width marker on them in
the 490 of 2,448 windows that its deck ran on.

The drops of the two levels add, and the block's 3% is shared between them,
with every SRAM counted at 1.5 mW beside its Liberty power. Each drop is
sign-off's static analysis with ideal supplies, the tile's fed at its M6
pins and the top's at the bump points.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the supply
     - Static drop
     - Run
   * - tile, M1 to M6 grid, power pins on M6
     - 1.0%
     - VSS 0.91% (6.36 mV at 0.70 V), VDD 0.87% (6.08 mV)
     - r17
   * - top, M7 straps joining the tile pins, M8 and M9 for power only
     - 2.0%
     - VDD 2.39% (16.7 mV) at tile 3, VSS 2.30% (16.1 mV) at tile 5
     - r17
   * - block
     - 3%
     - at most VDD 3.25%, VSS 3.21%
     - r17

The worst drop of each level lies at a different place, the tile's at the
window SRAM of unit 3, so the block's figure is an upper bound. Both rest on
the SRAMs' typical-only views and are estimates. In run r17 the top's drop
exceeds its share on both rails, and the upper bound exceeds the block's 3%
(Open items).

Hand-off views
--------------

``make views`` writes the views of each level to ``build/views/LEVEL/``
(``flow/views.mk``). They are copied from the level's final database, the
ECO round's when it has written one and otherwise the routed one, and from
the abstract rule that reads the same database. Each level's LEF and
netlist are checked for pin sides and layers (``scripts/check_views.py``)
before the checksums are written. ``make signoff`` writes the views as one
of its steps, once both levels are built.

The views of this release are those of run r17. Its ECO round wrote no
database at either level, so ``origin.txt`` names the ECO round's copy of
the routed database (``build/flow/LEVEL/eco/results/6_final.odb``), and the
views are the routed layouts. The view check passed on both levels::

    VIEWS PASS sxt_top: 156 signal pins (east 75, west 81), signals up to M7, supply on M8 M9
    VIEWS PASS sxt_tile: 176 signal pins (south 176), signals up to M6, supply on M6

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - ``LEVEL.gds``
     - layout; the top's holds the tiles' layout
   * - ``LEVEL.lef``
     - abstract, pins and obstructions
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing and power model, one a corner
   * - ``LEVEL.v``
     - gate netlist; the top's holds the tiles as instances
   * - ``LEVEL_single_corner.spef``
     - parasitics from the kit's one extraction corner, for every corner
   * - ``LEVEL.sdc``, ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints; a mode is its mode file read ahead of ``LEVEL.sdc``
   * - ``origin.txt``
     - commit, database and notes on the views
   * - ``manifest.sha256``
     - checksums of every file above

Each Liberty corner is written in a session of its own, from constraints
without a driving cell on the clock ports, so that the fast view does not
carry the slow clock-to-output delay. The timing model gives each input one
setup and one hold value, but it takes the early data path from the pin to
its register into the setup value and the late one into the hold value, so
that with the constraints' 5% derate either way both were short by the
spread between the two. The model's values are therefore written again from
each input's own worst path and edge, with no clock uncertainty, since the
top adds its own: setup is the period less the input's arrival and its setup
slack, and hold is the input's arrival less its hold slack. Setup is found
with a transition of 100 ps at the pin and hold with none, and every input
of a view carries a maximum transition of 100 ps, so that both values hold
for any transition the top may give. On r28's tile, the input
``bcast_kind[1]`` had a setup of -121.0 ps in the view and needs -60.9 ps
at 100 ps, and a hold of 178.6 ps where its path needs 211.5 ps; flat timing
of r28 read the broadcast into that pin 60.7 ps worse than sign-off on the
view. Over the tile's 98 setup values the view grew 34.7 to 60.4 ps more
pessimistic at SS, and over its 99 hold values 19.6 to 33.3 ps (the tile's
views rewritten from r27's routed tile).

The top's Liberty times the block's own paths only. Paths inside a tile are timed by the tile's Liberty, and a flat
timing run over both levels is one of the project's own checks.

Each level file sets its port delays from the mean clock arrival at the port
registers, which it takes from the sign-off tool's ``sdc.tcl``. A chip's
timing run needs that file, or a reference of its own for the port delays.

The top's level file gives ``scan_en`` and ``test_mode`` an input delay
against each clock. A path from the delay given against one clock into the
other clock's registers is bounded by the capturing clock's period
(``set_max_delay -ignore_clock_latency`` through the ports), which outranks
the 943 ps bound between the clocks.

A level file read without a mode file, as the flow reads it, sets no case
analysis on ``scan_en``, since the flow times it at the functional period,
where it is constant. The tile's level file drops only the setup checks from
it. The top's level file holds its paths to 6.5 ns from the clock edge once
``::clock_tree_built`` is set, and to 50 ns before, in place of the shift
mode's 7 ns. Hold checks are kept at both levels. The top's level file then also holds ``test_mode`` at 0 by case
analysis, because ``test_mode`` selects only the reset synchronizer bypass,
and the raw resets would otherwise be timed through the west end's bypass at
the functional period. A chip-level run that reads a level file without a
mode file gets both settings. Neither is applied when a mode file is read.

Open items
----------

The design is signed off only when one clean build passes sign-off at both
levels together with the project's own checks. Until then the views come
from the best routed database. The items below are open after run r17, each
with its figure. The rows follow ``signoff/pending``, whose figures come
from the sign-off reports of both levels and from the project's flat timing
check, and the last two rows add the cell count and the ECO round. Items of
run r15 that are not listed here were closed by run r17.

.. list-table::
   :header-rows: 1

   * - Level
     - Item
     - Figure
     - Run
   * - tile
     - setup at SS
     - -21.4 ps on 28 of 15,810 endpoints, on the shift enable that is
       decoded from one register (``u_input/head_valid``) and loads the 104
       newest-word copy bits of the element groups and the merge tree.
       Repair after placement buffered it across the tile as a chain of 13
       buffers and two BUFx24.
     - r17
   * - tile
     - hold at FF
     - -13.6 ps on 94 endpoints, scan hops and paths from the elements to
       the merge loops between clock leaves, which the tree stage had
       repaired to +9.8 ps on estimated wires
     - r17
   * - tile
     - slew
     - one pin at 325.8 ps against 320 ps at SS
       (``g_unit[2].u_position/_0761_/B``)
     - r17
   * - top
     - setup, ``func``
     - -121.5 ps at SS on 88 of 7,835 endpoints and -21.9 ps at TT on one,
       from ``rst_fabric_n`` to the east end's fabric reset synchronizer.
       The raw port net crosses the 1.3 mm strip as a chain of BUFx12f
       against a bound of one period. Further misses at SS are
       ``rst_core_n`` to the east end's core reset synchronizer (-21.1 ps),
       ``out_ready`` to the egress FIFO's read registers (-41.9 ps), the
       stall collector's mid-strip stage to ``u_stall/stall`` (-36.7 ps),
       the broadcast from mid-strip to tiles 7 and 0 (-31.1 and -24.2 ps)
       and one record chain hop from tile 4 to tile 3 (-6.7 ps).
     - r17
   * - top
     - recovery at SS
     - -51.3 ps on 2 endpoints, ``rst_fabric_n`` to the asynchronous clear
       of the east end's fabric reset synchronizer, on the same port net
     - r17
   * - top
     - output hold
     - -18.2 ps at FF on 20 of the 75 outputs and -6.3 ps at TT on 5, from
       the egress FIFO's read registers to ``out_data``
     - r17
   * - top
     - port registers of ``clk_fabric``
     - the egress FIFO's read registers are clocked 77.2 ps ahead of the
       clock's mean at SS (72 of 138 port registers over), 69.2 ps at TT
       and 63.3 ps at FF, against 62.5 ps
     - r17
   * - top
     - slew
     - 76 pins over 320 ps at SS, worst 392 ps on two pins of tile 4's
       record chain stage, and up to 382 ps on the scan enable of the
       ingress FIFO and the ingress port registers
     - r17
   * - top
     - IR drop
     - VDD 2.39% and VSS 2.30% against the top's 2.0%, worst inside tiles 3
       and 5
     - r17
   * - top
     - levels
     - the tile's own run is not a pass
     - r17
   * - top
     - goals
     - the height goal reads a figure that sign-off does not measure
       (``height_um``), and the die is 180.0 um high
     - r17
   * - top
     - record
     - the top's figures in ``runs/signoff.csv`` are an earlier run's, and
       five of them (die, core and cell area, setup slack and wire length)
       differ from this run's by more than the check allows
     - r17
   * - block
     - flat timing, ``func``
     - setup -121.5 ps at SS on the reset ports to the east end, -70.0 ps
       between registers (``u_bcast_valid`` to tile 0's port register) and
       -51.3 ps on ``clk_fabric``. Hold -13.6 ps at FF on 728 endpoints
       inside the tiles, whose worst path is the tile's own, and -18.2 ps
       from the egress FIFO's read registers to ``out_data``.
     - r17
   * - block
     - flat timing, ``shift``
     - hold -23.9 ps at FF from ``in_data`` to the ingress port registers,
       and the tiles' -13.6 ps. Setup passes at both corners.
     - r17
   * - block
     - cell count
     - 330,809 logic cells over both levels in sign-off's count (354,146
       synthesized cells in the plan, Estimates) against about 222,000
     - r17
   * - both
     - ECO round
     - stopped on a pin without access point (DRT-1231) at both levels in
       r15 to r17 and was discarded. The tile's round was applied in r18 and
       r19 (routed clean at once) and in r20, where its routing now runs in
       sessions of its own and the second attempt, with the stopping cell's
       nets unrouted too, routed clean. The top's round was applied in r22,
       routed clean at once. The reworked round of the trial r23 also
       reroutes the rows above and below a changed cell, and routed clean at
       once on r20's tile. In r24 it routed the tile clean at once (sign-off's setup
       from -37.8 ps in r20 to +5.7 ps) and the top on its second attempt
       after DRT-1231. At the top its estimate of the long spine nets that
       it routed again was 68 ps short: it left +10.1 ps, and sign-off read
       -57.9 ps on the configuration bus hop.
     - r15 to r17; tile r18 to r20, r23, r24; top r22, r24
