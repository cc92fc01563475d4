Integration
===========

``sxt_top`` is one of the eight search blocks of the accelerator chip. It is a
hardened strip, placed in R0 between the memory-controller column to the
north and the next search block to the south, and it contains eight
placements of the hardened tile ``sxt_tile`` and the top logic. Every block
is the same macro with the same views, so the figures below hold for each of
the eight.

The figures come from the release build, run r15, for both levels, and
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
     - r15
   * - core
     - 1,349.892 x 177.660 um, 1.08 um margin
     - r15
   * - outline limit locked at RTL freeze
     - at most 244,000 um2 and 180 um high
     -
   * - signal routing
     - M2 to M7
     - r15
   * - power routing
     - M1 to M9, pins on M9
     - r15
   * - macros
     - eight ``sxt_tile`` of 156.384 x 164.160 um (25,672 um2), R0, west to
       east
     - r15

The block uses every routing layer up to M7 for signals over its whole
area, and M8 and M9 for its power grid, so no chip signal may be routed
over it. The long edges carry no signal pin. Every signal pin is an M4 pin
of 0.24 um depth on the west or east edge, and the order below runs from
south to north.

.. list-table::
   :header-rows: 1

   * - Edge (run r15)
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
height (1.07 to 178.75 um). In run r15 there are 27 VDD straps and 26 VSS
straps, each 22 um wide and centred under a pad column of its own rail, VDD
at 25 + 50 *i* um and VSS at 50 + 50 *i* um (Bumps and IR drop). Sign-off's
DRC flags each of these straps against the 2 um maximum width of M9, so
their shape is still open (Open items).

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

   * - Clock (run r15)
     - Corner
     - Sinks
     - Insertion, min / mean / max (ps)
     - Skew (ps)
   * - ``clk_core``
     - SS
     - 61,272
     - 1,206.0 / 1,387.4 / 1,510.4
     - 304.4
   * - ``clk_core``
     - TT
     - top registers
     - mean 1,062.8
     -
   * - ``clk_core``
     - FF
     - 61,272
     - 792.8 / 918.1 / 1,007.2
     - 214.4
   * - ``clk_fabric``
     - SS
     - 687
     - 1,099.1 / 1,149.0 / 1,167.4
     - 68.3
   * - ``clk_fabric``
     - TT
     - 687
     - mean 926.4
     -
   * - ``clk_fabric``
     - FF
     - 687
     - 740.6 / 793.0 / 807.2
     - 66.6

Most of the skew of ``clk_core`` lies between the tiles. At SS the mean
arrival at a tile's registers runs from 1,323.8 ps in tile 7 to 1,458.7 ps
in tile 2, and the top's own 2,856 registers lie between 1,238.5 and
1,447.2 ps (run r15).

The ingress and egress ports are registered next to their pins in
``clk_fabric`` registers. The port budgets below count from the mean arrival
at these registers, so the chip's tree must bring the router's and the DMA's
clock to that arrival within the uncertainty above. Sign-off allows each group
62.5 ps from the mean of the clock (5% of the period).

.. list-table::
   :header-rows: 1

   * - Port registers (run r15)
     - Registers
     - SS, min / mean / max (ps)
     - FF, mean (ps)
     - Offset from the clock's mean, SS / FF (ps)
   * - west, ingress
     - 66
     - 1,108.0 / 1,109.8 / 1,111.2
     - 775.7
     - 41.0 / 19.1
   * - east, egress
     - 72
     - 1,099.1 / 1,100.3 / 1,102.0
     - 741.8
     - 49.9 / 52.4

In run r15 the east group arrives 9.5 ps before the west group at SS and
33.9 ps before it at FF, and both groups stay inside the 62.5 ps window at
both corners. Inside the block, the tile's tree (run r15) gives 274.9 /
392.6 / 444.4 ps at SS (skew 169.5 ps), a mean of 288.6 ps at TT and
157.9 / 230.2 / 267.9 ps at FF (skew 110.1 ps), with its 154 port registers
within 43.8 ps of its mean at SS and 27.0 ps at FF, against a window of
47.1 ps. The top's trunk adds the tile pin's arrival to these, and the
tile's Liberty views carry its tree as clock-to-output delay.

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
   * - ``scan_en``, ``test_mode``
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
     - at once, by the asynchronous assertion of the fabric synchronizers
     - at the third or fourth fabric edge, through a two-flop synchronizer
       at each port
   * - ``in_ready`` and ``out_valid`` low
     - from the next fabric edge
     - from the same edge, at most 4 fabric edges after the fall
   * - core domain enters reset
     - from the next core edge, through the core domain's own
       synchronizer of ``rst_fabric_n``
     - once both ports report themselves closed
   * - FIFOs
     - both sides of both FIFOs cleared
     - both sides of both FIFOs cleared

On release, when both resets are high again, the domains come out in order:

#. The fabric synchronizers release after two fabric edges. Each port side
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

While a domain is in reset the ports stay closed. ``in_ready`` and
``out_valid`` are low, so ``in_valid``, ``in_data`` and ``out_ready`` are
ignored and ``out_data`` carries no record. A word that completed its
transfer before ``in_ready`` fell is discarded with the FIFO contents, and so
is every residue, seed and record in flight and the configuration. After any
reset the host must load queries, profiles and thresholds again and send a
pass start packet before residue words.

With ``test_mode`` = 1 the reset synchronizers are bypassed, and each domain's
reset follows its own pin, so the tester controls reset timing.

Scan
----

Every flip-flop is scanned except the reset synchronizers and the first stage
of every synchronizer. Core chain *k* runs from ``scan_in[k]`` through chain
*k* of tiles 0 to 7 and a share of the top's core flip-flops to
``scan_out[k]``. The fabric flip-flops form chain 8, so no chain changes
clock. The kit's scan flip-flop has only an inverted output, so some chains
invert their data.

.. list-table::
   :header-rows: 1

   * - Chain (run r15)
     - Clock
     - Length
     - Polarity
   * - 0
     - ``clk_core``
     - 7,636
     - non-inverting
   * - 1, 2, 3
     - ``clk_core``
     - 7,644 each
     - non-inverting
   * - 5, 6, 7
     - ``clk_core``
     - 7,643 each
     - inverting
   * - 4
     - ``clk_core``
     - 7,635
     - inverting
   * - 8
     - ``clk_fabric``
     - 671
     - inverting

The chains hold 61,803 scan flip-flops (run r15): 7,286 in each tile, 2,844
of the top's on ``clk_core`` and 671 on ``clk_fabric``. Each tile adds 910
or 911 to every core chain, and the stitch keeps tiles 0 to 7 consecutive
on every chain. The longest chain takes 76.4 us to load at 100 MHz. The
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
     - 1
   * - ``test_mode``
     - bypasses the reset synchronizers
     - 0
     - 1

Both clocks run at 10 ns in ``shift``, and both controls are static in either
mode. The tester holds the resets static while the chains shift.

Power
-----

The block has one supply, VDD with its return VSS, at 0.63 V (SS, 100 C),
0.70 V (TT) and 0.77 V (FF). Sign-off's power is taken at the typical corner
with the activity of the sustained workload of the testbenches, and it counts
each tile instance at the power of the tile's own run.

.. list-table::
   :header-rows: 1

   * - Rail (run r15)
     - Power
     - Current at 0.70 V
   * - VDD
     - 658.3 mW
     - 940 mA
   * - VSS
     - return of the same current
     - 940 mA

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
     - Share of the block
     - Run
   * - each tile
     - 81.02
     - 12.3%
     - r15
   * - eight tiles
     - 648.19
     - 98.5%
     - r15
   * - top's own cells: clock 3.90, registers 3.55, logic 2.70
     - 10.14
     - 1.5%
     - r15
   * - block
     - 658.33
     - 100%
     - r15

.. list-table::
   :header-rows: 1

   * - Tile part (run r15)
     - Power (mW)
   * - SRAMs from their Liberty views: eight profile banks 23.91, four
       window SRAMs 23.32
     - 47.23
   * - SRAMs at 1.5 mW each beside their Liberty power, 12 macros
     - 18.00
   * - clock tree and clock gates
     - 5.41
   * - registers
     - 6.51
   * - logic
     - 3.88
   * - tile
     - 81.02

The 96 SRAMs of the block take 521.8 mW, 79% of its power, of which the
1.5 mW terms are 144 mW. The SRAM figures rest on the kit's typical-only
abstract views and are estimates, and so is every power figure above that
includes them.

Bumps and IR drop
-----------------

The block's IR sign-off assumes the chip's bumps as follows. The chip must
match them, or the top's IR analysis must be run again with the real map.
Every pad that lies wholly on the strip is used, on the die of run r15 27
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
the top's grid runs a 22 um M9 strap of the pad's own rail, and M8 carries
2 um straps of either rail, alternating every 5 um, so that a strap of the
pad's rail passes through every pad row (``flow/scripts/top_pdn.tcl``).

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
     - r15
   * - top, M7 straps joining the tile pins, M8 and M9 for power only
     - 2.0%
     - VDD 1.82% (12.8 mV) at tile 3, VSS 1.69% (11.9 mV) at tile 5
     - r15
   * - block
     - 3%
     - at most VDD 2.69%, VSS 2.60%
     - r15

The worst drop of each level lies at a different place, the tile's at the
window SRAM of unit 3, so the block's figure is an upper bound. Both rest on
the SRAMs' typical-only views and are estimates.

Hand-off views
--------------

``make views`` writes the views of each level to ``build/views/LEVEL/``
(``flow/views.mk``). They are copied from the level's final database, the
ECO round's when it has written one and otherwise the routed one, and from
the abstract rule that reads the same database. Each level's LEF and
netlist are checked for pin sides and layers (``scripts/check_views.py``)
before the checksums are written. ``make signoff`` writes the views as one
of its steps, once both levels are built.

The views of release 1.0 are those of run r15. Its ECO round wrote no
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
carry the slow clock-to-output delay. Every input pin of a view carries a
maximum transition of 320 ps, the limit of the cells behind it, which the
timing model leaves out. The top's Liberty times the block's own paths only. Paths inside a tile are timed by the tile's Liberty, and a
flat timing run over both levels is one of the project's own checks.

Each level file sets its port delays from the mean clock arrival at the port
registers, which it takes from the sign-off tool's ``sdc.tcl``. A chip's
timing run needs that file, or a reference of its own for the port delays.

The level files hold one exception for the flow alone. Without a mode file
the flow would time ``scan_en`` and ``test_mode`` at the functional period,
although they are constant in functional mode and change only under the 10 ns
shift clock, so their setup checks are dropped and their hold checks kept.
Both mode files hold the two ports by case analysis, so the exception is not
applied in any mode.

Open items
----------

The design is signed off only when one clean build passes sign-off at both
levels together with the project's own checks. Until then the views come
from the best routed database. The items below are open after run r15, each
with its figure. The tile's rows and the levels row follow
``signoff/pending``, the top's rows come from the top's sign-off report, and
the block's rows from the project's flat timing check. Items of runs r10 to
r12 that are not listed here were closed by run r15.

.. list-table::
   :header-rows: 1

   * - Level
     - Item
     - Figure
     - Run
   * - tile
     - setup at SS
     - -51.7 ps on the fanout of the tile's reset register, which repair
       after placement buffered as a chain of eight BUFx24 across the tile
       (38 of 15,562 endpoints); +0.05 ps after the ECO round, whose routing
       stopped on a pin without access point (DRT-1231) and was discarded
     - r15
   * - tile
     - hold at FF and TT
     - -16.6 ps at FF on 9 endpoints and -1.4 ps at TT on one, on scan hops
       between clock leaves; +5.0 ps after the discarded ECO round
     - r15
   * - tile
     - slew
     - one pin at 331 ps against 320 ps at SS (``u_tree/_500_/A1``)
     - r15
   * - top
     - setup, ``func``
     - -278.1 ps at SS from tile 7's ``scan_out[1]`` to a scan input of the
       ingress FIFO (190 of 7,835 endpoints), -112.0 ps at TT (8) and
       -16.5 ps at FF (2), with the tiles timed by their Liberty views
     - r15
   * - top
     - hold
     - -36.8 ps at FF from ``scan_in[0]`` to tile 0's ``scan_in[0]`` (8
       endpoints) and -11.9 ps at TT (3), in both modes; output hold -9.2 ps
       at FF on ``out_data`` (23 of 75 outputs)
     - r15
   * - top
     - slew
     - 14 pins over 320 ps at SS, worst 816.8 ps at ``u_stall/stall``
     - r15
   * - top
     - port registers of ``clk_core``
     - the 8 egress FIFO registers that drive ``scan_out[7:0]`` arrive
       78.0 ps before the clock's mean at SS, against 47.2 ps
     - r15
   * - top
     - levels
     - the tile's own run is not a pass
     - r15
   * - top
     - DRC
     - 53 markers of M9.W.5 (maximum M9 width 2 um), one on each of the
       22 um M9 straps, and 491 of M7.W.2 (maximum M7 width 640 nm) on the
       1.4 um M7 straps, in the 490 of 2,448 windows that the deck ran on
     - r15
   * - top
     - goals
     - the height goal reads a figure that sign-off does not measure
       (``height_um``); the die is 180.0 um high
     - r15
   * - top
     - record
     - the top's figures are not yet recorded in ``runs/signoff.csv``
     - r15
   * - block
     - flat timing, ``func``
     - setup -417.8 ps at SS on the configuration bus's east stage to tile 7
       (497 ``clk_core`` endpoints) and -97.3 ps on ``clk_fabric`` (68);
       hold -34.5 ps at FF from the egress FIFO to ``scan_out[0]``
     - r15
   * - block
     - flat timing, ``shift``
     - hold -34.6 ps at FF from the egress FIFO to ``scan_out[0]`` and
       -19.2 ps on ``in_data[59]``; setup passes at both corners
     - r15
   * - block
     - cell count
     - 329,353 logic cells over both levels in sign-off's count (354,146
       synthesized cells in the plan, Estimates) against about 222,000
     - r15
   * - both
     - ECO round
     - stops on a pin without access point (DRT-1231) at both levels and is
       discarded, so no miss was repaired after routing
     - r15, r16
