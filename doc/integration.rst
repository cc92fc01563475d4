Integration
===========

``sxt_top`` is one of the eight search blocks of the accelerator chip. It is
a hardened strip 180 um high and, by the plan's estimate, about 1,260 um
wide, which sits between the
memory-controller column to the north and the next search block to the south.
It contains eight placements of the hardened tile ``sxt_tile`` and the top
logic. This chapter lists what the chip needs from the block and what the
block assumes of the chip.

Ports
-----

Every port, its timing and its protocol are specified in the interface
chapter. The groups are as follows.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Clock
     - Edge
   * - clocks
     - ``clk_core``, ``clk_fabric``
     -
     - west
   * - resets
     - ``rst_core_n``, ``rst_fabric_n``
     - asynchronous
     - west
   * - ingress (from the fabric router)
     - ``in_valid``, ``in_ready``, ``in_data[63:0]``
     - ``clk_fabric``
     - west
   * - egress (to the result DMA)
     - ``out_valid``, ``out_ready``, ``out_data[63:0]``
     - ``clk_fabric``
     - east
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in[8:0]``
     - static, shift clocks
     - west
   * - test
     - ``scan_out[8:0]``
     - shift clocks
     - east

The north and south edges carry no signal pin. The west edge has 81 signal
pins and the east edge 75.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input and output delay
     - Driver assumed
     - Load assumed
   * - ``in_*``
     - 500 ps against ``clk_fabric``
     - ``BUFx2_ASAP7_75t_L``
     - 4 fF
   * - ``out_*``
     - 625 ps against ``clk_fabric``
     - ``BUFx2_ASAP7_75t_L``
     - 8 fF
   * - all others
     - none (static or asynchronous)
     - ``BUFx2_ASAP7_75t_L``
     - 4 fF

Port delays count from the mean clock arrival at the block's port registers.
The chip's clock tree must therefore balance the router and the DMA against
that arrival, which includes the block's own insertion delay, within the
uncertainty below.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - 1.06 GHz (943 ps)
     - 100 MHz
     - 28 ps
     - 8 ps
   * - ``clk_fabric``
     - 800 MHz (1,250 ps)
     - 100 MHz
     - 38 ps
     - 8 ps

The two clocks are asynchronous and need no phase relation. ``clk_fabric``
must be the clock of the fabric router and the result DMA, because both
valid/ready ports are timed against it. Both clocks enter on the west edge,
and the block distributes ``clk_fabric`` to its east end itself.

Resets
------

Both resets are asynchronous and active low, and either one resets the whole
block. The chip must keep both clocks running while either reset is low and
hold each reset low for at least 8 cycles of the slower clock (10 ns in
functional mode, 80 ns in shift mode). The block closes its ports on
``clk_fabric`` edges before its core is reset, from the next fabric edge after
``rst_fabric_n`` falls and at most 4 fabric edges after ``rst_core_n`` falls.
``in_ready`` is high no later than 20 fabric cycles after the later reset
rises. After any reset the host must load queries, profiles and thresholds
again and send a pass start packet before residue words, since the block
discards residue words until a pass is open.

In ``test_mode`` the reset synchronizers are bypassed and each domain's reset
follows its own port directly, so the tester controls reset timing.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chain
     - ``scan_in`` and ``scan_out`` bit
     - Clock
     - Path
   * - 0 to 7
     - 0 to 7
     - ``clk_core``
     - chain *k* of tiles 0 to 7 in order, then a share of the top's core
       flops
   * - 8
     - 8
     - ``clk_fabric``
     - the fabric-domain flops of the top

Shift mode needs ``scan_en`` = 1, ``test_mode`` = 1 and both clocks at 100 MHz.
Functional mode needs ``scan_en`` = 0 and ``test_mode`` = 0. Reset
synchronizers and the first stage of every synchronizer are not on a chain.
ASAP7's scan flop has only an inverting output, so data inverts along a
chain. A core chain holds about the flops of one tile and an eighth of the
top's core flops. The chain lengths and polarities are taken from the
stitched netlist.

Power
-----

The block has one supply, VDD with VSS, at 0.63 V (SS, 100 C), 0.70 V (TT)
and 0.77 V (FF). The
tiles use M1 to M6 and bring their power pins out on M6. The top joins them
with M7 straps and carries power on M8 and M9 only. Signals use M2 to M7, so
the chip routes no signal over the block.

The block's IR sign-off assumes the chip's bumps as follows. The chip must
match them, or the top's IR analysis must be run again with the real map.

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

The static IR drop is at most 1.0% inside a tile and 2.0% in the top, 3% in
all, with every SRAM macro counted at 1.5 mW beside its Liberty power. The
block has 96 SRAM macros, so these terms alone draw about 229 mA at 0.63 V.

Hand-off views
--------------

``make views`` builds every view below from the flow's results of each level
under ``build/flow/`` and copies them to ``build/views/LEVEL/`` with a
manifest of their checksums. The SDC views are the flow's final SDC and the
committed constraints in
``constraints/``. For each level a mode file (``sxt_tile_func.sdc``,
``sxt_tile_shift.sdc`` and the top's alike) is read ahead of the level's own
file (``sxt_tile.sdc``, ``sxt_top.sdc``).

The level files hold one exception for the flow alone. Without a mode file
the flow would time ``scan_en`` and ``test_mode`` at the functional period,
although they are constant in functional mode and change only under the
10 ns shift clock, so their setup checks are dropped and their hold checks
kept. Both mode files hold the two ports by case analysis, so the exception
is not applied in any view, and the chip's constraints need none like it.

.. list-table::
   :header-rows: 1

   * - View
     - Tile
     - Top
   * - GDS
     - yes
     - yes, with the tiles
   * - LEF abstract
     - yes
     - yes
   * - Liberty
     - slow, typical and fast corners, one file each
     - slow, typical and fast corners, one file each
   * - gate netlist (Verilog)
     - yes
     - yes, tiles as instances
   * - SPEF
     - one, from the kit's single extraction corner
     - one, from the kit's single extraction corner
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``

The Liberty views are written from an SDC without a driving cell on the clock
ports, and each corner in a session of its own, so that the fast view does
not carry the slow clock-to-output delay. The top's Liberty times the block's
own paths only. Paths inside a tile are timed by the tile's Liberty, and a
flat timing run over both levels is one of the project's own checks.

Sign-off status
---------------

The design is signed off only when one clean build passes sign-off at both
levels together with the project's own checks. The README's table of targets
against measured results gives the current status. Every item not yet met is
listed there and in ``signoff/pending`` with its best figure. Until then the
views above come from the best routed database and are not signed off.
