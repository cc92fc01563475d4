Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Cases R1 to R9
came from that review. Cases R10 to R13 were found later by working further
cases through the plan as written, and each of them was confirmed to fail
before its fix. Case R14 was found when ``ELEMENTS`` was moved from 256 to
192. Cases R15 to R21 came from the same kind of review of the change that
synchronizes the egress side's ready level at the east end and carries it
west in core registers. Cases R22 to R27 came from a review of the changes
made for run r17: the top's chains out and back after tile 7, the guided
mid-strip and configuration stages, the clock balance on the tiles' mean
register arrival, and repair that keeps the spine's repeaters. Cases R28 to
R34 came from a review of the fix for R22, in which the east end takes both
resets from the west end's synchronizers. Case R35 came from the routed top
of r22, and cases R36 to R40 from a review of its fix, the stall relay,
against the requirements and the plan alone. Cases R41 to R43 came from the
same kind of review of the configuration bus's middle stage, added after
the routed top of r24, and cases R44 and R45 from a review of the egress
FIFO's registered full flag, added after the routed top of r25, and cases
R46 to R48 from a review of the stall pipeline's reset and the record chain
guides, added after run r27. Case R49 came from random traffic with cut
query packets, case R50 from the case analysis of the sign-off modes, and
case R51 from the shift mode's timing of ``scan_en`` at the top.
Every fix is in the plan or in the interface chapter.
The cases whose evidence is the routed top stay open until the release run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With the window SRAM placed between two profile banks whose pins face
       each other, its 33.6 um length covers part of one bank's pin edge, so
       the profile read cannot be routed.
     - high
     - Each unit is a column of a 16 um logic channel and a stack of bank 0,
       bank 1 and the window, all R0 with pins facing the channel. The tile
       grows to about 145 x 164 um and the strip to 180 um.
     - Tile floorplan run: legal macro placement, every SRAM pin reached at
       global routing without overflow (run r08: no overflow; r10: four M4
       spacing markers where bank 1's lowest pin meets bank 0 in each stack).
   * - R2
     - The array shifts only when a residue arrives, so the last
       ``ELEMENTS``-1 residues before a packet or a pass end never reach the
       far elements. Their hits are lost, and old residues later meet a new
       query. A drained state read through registers can also be stale,
       letting a profile write meet an extension read.
     - high
     - Before every packet and at pass end the source launches
       ``ELEMENTS``-1 delimiters and a drain marker, and the packet waits for
       every tile's acknowledgement.
     - Top bench run ``config_edges``, against the model.
   * - R3
     - A guard that counts waiting seeds must be small to protect the
       window, and then stalls the block on any of 32 units, below 990
       residues per kilocycle. A unit stuck behind a held egress lets its
       waiting seeds age out without any stall.
     - high
     - An age guard per unit compares the oldest leftmost word it must still
       read with the tile's newest word, tripping at 120 words of the 127
       usable.
     - Top bench runs ``workload`` (throughput figure) and ``egress_hold``;
       window age assertion.
   * - R4
     - A core reset alone empties the ingress FIFO's read side, the fabric
       side sees room and raises ``in_ready``, and words taken during the
       reset are lost.
     - high
     - Each reset is synchronized into both domains, both FIFO sides clear
       together, and the ports stay closed until both domains are out of
       reset.
     - Top bench runs ``reset_core`` and ``reset_fabric``, each with an
       access in the first cycle after reset.
   * - R5
     - A left extension that reaches a delimiter indexes past the twelve
       fields of bank 1 and scores unused bits, so a segment runs into the
       previous sequence or the previous pass.
     - high
     - An extension phase ends at any subject code of 24 or above, decided in
       the select stage, and delimiters are flushed ahead of each pass start.
     - Top bench run ``delimiter``; extension unit bench with a delimiter in
       the window.
   * - R6
     - With ``scan_en`` held at 1 in the flow's SDC, no clock passes the
       clock gates, so gated registers get no shift-mode hold repair.
     - medium
     - No SDC holds ``scan_en`` at 1. The sign-off ``shift`` mode holds
       ``test_mode`` alone, so it times ``scan_en`` at the shift clock and
       the gates pass the clock to their registers.
     - Sign-off in mode ``shift`` at both corners (run r35).
   * - R7
     - A record chain that alternates at every stage gives tile 7 half of the
       egress and tiles 0 and 1 one part in 128, so under load the block runs
       at tile 0's pace.
     - medium
     - Stage *k* grants its upstream input *k* times for each local grant,
       giving every tile one eighth.
     - Top bench run ``share``.
   * - R8
     - A 138 x 160 um tile reaches 57% utilization once taps, the ring and
       hold buffers are counted, over the 54% target.
     - medium
     - The tile is about 145 x 164 um, sized from the cell estimate with taps
       and hold buffers. Its width is set from the synthesized netlist's area.
     - Floorplan check script on the placed tile; sign-off placement figure
       (placed 52.2%, r07; routed 55.2% after 4,179 hold buffers, r10, over
       the target and listed as open).
   * - R9
     - VDD and VSS bumps alternating on one 50 um grid space each rail's pads
       100 um apart in a row, and the top's drop roughly doubles to about
       2.6%, over its 2.0% share.
     - medium
     - Each rail has its own 50 um grid, VSS offset by 25 um in both axes,
       with feed points on the straps under every pad. The split of 1.0% and
       2.0% stands.
     - Top sign-off IR with sources at the pads; drop of each level in the
       run table (run r10: tile 0.63%; r11: the top's run could not place its
       feed points on the straps, so the top's drop is not yet measured).
   * - R10
     - Held for the plan as written. A pass ends while ``out_ready`` is low
       and a tile-0 record is still in the chain. The next pass starts, and
       a tile-7 record of it, fewer stages from the egress, leaves first.
       Records carry no pass tag, so the host assigns it to the wrong pass.
     - high
     - A packet also waits until the record chain and the packer are empty,
       and a pass end word follows the last record of each pass (interface
       chapter).
     - Top bench run ``pass_mix``.
   * - R11
     - Held for the plan as written. ``in_ready`` and ``out_valid`` were
       gated by the core reset synchronizer's output, so a core reset alone
       changed them between ``clk_fabric`` edges and the router or DMA could
       go metastable.
     - high
     - The ports are driven by fabric flops. The fabric sees a core reset
       through a two-flop synchronizer, and the core's own reset waits until
       the ports have closed.
     - Top bench run ``reset_core``.
   * - R12
     - Held for the plan as written. The top's IR analysis has no power for
       the tiles, since the 1.5 mW rule names SRAM shapes that exist only
       inside the tiles. The 96 macros alone are 144 mW, about 229 mA at
       0.63 V, before the tiles' cells.
     - high
     - The top counts each tile instance at the tile's full analysed power,
       its own run's power with its 12 x 1.5 mW. Sign-off's default for a
       hardened block is its own run's power. Whether that includes the
       1.5 mW terms is checked when the top's IR analysis first runs, and
       the case stays open until then.
     - Top sign-off IR; tile power against the top's per-instance figure in
       the run table.
   * - R13
     - Held for the plan as written. After a core reset alone the remaining
       beats of an interrupted packet are decoded as a new packet, and a
       bogus header can swallow the host's next real packet.
     - high
     - A header tag marks the first beat of each packet. After either reset,
       body beats are discarded until a header, and residue words until a
       pass start.
     - Top bench run ``reset_core``.
   * - R14
     - A tile with fewer than 16 groups left extension unit 3 without seeds,
       because each unit was fed by the fixed groups 4\ *u* to 4\ *u*\ +3. At
       192 elements there are 12 groups.
     - high
     - Group *g* feeds unit *g* mod 4, so every unit has 3 or 4 groups from
       192 to 256 elements, and a short query also reaches every unit.
     - Tile bench run ``units`` at 192, all four units at once.
   * - R15
     - The stall and broadcast hops between the mid-strip stage (about 676 um
       on the 1,352 um strip) and tile 7's ports (about 1,337 um) span about
       660 um, some 515 ps at 0.78 ps/um, against the 566 ps that the tile
       leaves outside its ports. Tile 7's ``stall_req`` to the mid-strip
       register, or the broadcast to the ports of tiles 0 and 7, may miss
       setup at SS.
     - high
     - Open until the release run. The tile registers ``stall_req`` at its
       pin, and the guide holds all eight bits of ``u_stall.spine_stall``,
       ``u_bcast_valid`` and ``u_bcast_symbol`` within 40 um of the centre,
       so no hop exceeds about half the strip. From the floorplan the hop to
       tile 7's ports is about 640 um (centre about 683 um, ports about
       1,325 um). The plan now states the hops and their budget (Strip).
     - Flat STA at SS on the routed top: no negative slack from tile 7's
       ``stall_req`` to ``u_stall/spine_stall``, nor from the mid-strip
       stage to the broadcast ports of tiles 0 and 7. Placement with ideal
       clocks: tile 7's ``stall_req`` to ``spine_stall`` +182.1 ps,
       ``spine_stall`` to ``u_stall/stall`` +191.0 ps (not routed).
   * - R16
     - The plan counts four cycles from the skid FIFO's mark and keeps three
       spare. The flag and seed FIFOs and the age guard reach ``stall_req``
       in up to 3 cycles, so the loop takes 6 of the 7 cycles, and only one
       register could be added, which would also fill the skid FIFO to 16 of
       16.
     - medium
     - Fixed in the plan (Skid FIFO). The RTL decodes the skid FIFO's mark
       without a register, registers the flag and seed FIFO requests in
       ``sxt_group_merge`` and ``sxt_seed_fifo``, and ORs them with the
       guard terms in ``sxt_tile``, giving 4, 5 and at most 6 cycles. The
       stall relay of R35 took the spare cycle, giving 5, 6 and at most 7.
       The stall bench watches the age guards since R36.
     - ``scripts/check_stall_bound.sh`` over every top bench run,
       ``workload`` and ``egress_hold`` among them: 6 cycles against 7 over
       312 stalls with the relay, the age guards included (before the relay:
       5 cycles over 242 stalls, guards not watched). Assertion
       ``stall_holds_broadcast`` on each tile's ``stall_req``.
   * - R17
     - The reset of the new synchronizer and spine registers is not stated.
       Reset to not-ready they would hold the core in reset for good, and
       reset to ready they could release it early.
     - high
     - Answered from the RTL and stated in the plan (Reset).
       ``u_egress_ready_sync``, ``u_egress_ready_mid``,
       ``u_egress_ready_west``, ``u_ingress_ready_sync`` and the core reset
       register in ``u_core_reset`` have no reset (``sxt_sync``,
       ``sxt_spine_data``). Each copies a ``fabric_ready`` register, which
       falls on either reset and rises only after its side has seen the core
       in reset, so the core cannot leave reset on a stale level.
     - ``scripts/check_reset_x.sh top`` (four-state, both resets, then
       ``rst_core_n`` alone, then ``rst_fabric_n`` alone): pass, 0 unknown
       at 2,140 edges, ``in_ready`` high at the end. Top bench runs
       ``reset_core`` and ``reset_fabric``: ``in_ready`` rises after each
       (the top bench passes 16 of 16).
   * - R18
     - Where the core side is synchronized into ``clk_fabric`` for the
       egress end is not stated, so a first stage at the east end could be
       driven from a core register at the west end, across the strip.
     - medium
     - Answered from the RTL and stated in the plan (Reset).
       ``u_core_alive_east`` is loaded from ``u_reset_east`` and feeds
       ``u_egress_reset.u_core_alive_sync``. ``rst_core_n`` reaches
       ``u_egress_reset.u_core_reset_sync`` straight from its pin, so that
       first stage has no launching flop, and the 943 ps bound from the
       reset pins keeps the egress port's close by the fourth fabric edge.
       Open until the release run, because the guide does not place
       ``u_reset_east`` or ``u_core_alive_east``. Since the fix for R22 the
       egress side takes ``rst_core_n`` from the west end's synchronizer
       through ``u_fabric_reset_mid`` and closes at most at the fifth edge.
     - Sign-off crossings check and the 943 ps bound from
       ``u_core_alive_east`` and from ``rst_core_n`` to the east end, on the
       routed top. Top bench run ``reset_core``, which checks ``out_valid``
       low by the fourth fabric edge of a core reset. Until R31 that run
       had ``out_valid`` low when the reset came, so the check proved
       nothing.
   * - R19
     - The release budget counts no synchronizer miss. With one miss at each
       synchronizer the chain takes about 10 fabric and 6 core cycles, which
       leaves about 7 core cycles for the reset pipeline, and the plan fixes
       no depth for it.
     - medium
     - Fixed in the plan (Reset). The RTL fixes the distribution at three
       stages and the core state at one register. With a miss at every
       first stage and each crossing at 943 ps the chain takes 19,430 ps
       (15.5 fabric cycles) against 25 ns.
     - Top bench runs ``reset_core`` and ``reset_fabric``: ``in_ready``
       rose 12 to 13 fabric edges after the later release (11 before this
       change), limit 21 edges in the bench. Open: the bench releases at one
       phase, and a sweep of the release phase against both clocks with the
       same limit closes the case.
   * - R20
     - The plan says both that the core's reset waits until both ports have
       closed, and that the core enters reset on the earlier of the two
       levels, with no margin between the two rules.
     - low
     - Fixed in the plan (Reset). One rule from the RTL: the core reset
       register takes the AND of both levels, so it follows the earlier.
       Each level falls on the edge on which its own port closes, the other
       port closes within 1,250 ps, and no core register changes before the
       sixth core edge (4,715 ps), a margin of at least 3,465 ps.
     - Top bench runs ``reset_core`` and ``reset_fabric`` check both ports
       closed during a reset. The assertion that ``out_valid`` is low
       whenever the egress FIFO's write side is in reset came with R29.
   * - R21
     - A verifier lacks three facts: whether each level comes straight from
       a fabric flop, why two separately synchronized levels may be
       combined, and whether the 943 ps bound is data-path only.
     - low
     - Answered from the RTL and the SDC and stated in the plan (Reset).
       Each level is the ``fabric_ready`` register of ``u_ingress_reset`` or
       ``u_egress_reset`` with no logic before its first stage. The levels
       meet only in the AND ahead of the core reset register and each
       changes once per reset, so a cycle of skew moves entry or release by
       that cycle. Both bounds between the clocks and the bound from the
       reset pins carry ``-ignore_clock_latency``.
     - Sign-off crossings check on the routed top, with the ``[[crossing]]``
       entries for ``u_core_alive_*`` and both ``fabric_ready`` registers.
       Placement with ideal clocks: egress crossing +831.7 ps against the
       bound at SS (not routed). Open until the release run.

   * - R22
     - The raw reset ports cross the strip to the east end's synchronizers
       (x about 1,309 to 1,337 um): at 75 ps per 100 um that is 982 to
       1,003 ps of buffered wire against the 943 ps bound.
     - high
     - Fixed in the RTL and the plan (Reset). The bound stays. Both resets
       are synchronized into ``clk_fabric`` once, at the west end, and the
       egress side takes the two levels through the mid-strip fabric
       register ``u_fabric_reset_mid``, so no path from a reset pin leaves
       the west end. The edge counts changed in the interface chapter after
       a review of their own (R28 to R34).
     - Sign-off on the routed top of r17 before the fix: ``rst_fabric_n``
       -121.5 ps setup and -51.3 ps recovery, ``rst_core_n`` -21.1 ps at
       SS. Sign-off on the routed top of r22: no setup or recovery miss
       from the reset pins, and the crossings check passes.
   * - R23
     - With the ``clk_fabric`` taps aligned to the east tap, about 1 ns
       after the pin, ``in_ready`` and ``out_data`` miss their 500 ps and
       625 ps budgets by 390 and 510 ps if the budgets count from the clock
       pin.
     - high
     - No change. The level files set the port delays from the mean clock
       arrival at the port registers (interface chapter), so the tree's
       insertion is credited, and sign-off's port skew rule judges the
       registers' spread about that mean.
     - Sign-off on the routed top of r17: ingress and egress setup pass;
       port skew fails on the egress read registers (77 ps early) and
       output hold on 20 ``out_data`` outputs, both open.
   * - R24
     - The plan still placed the mid-strip stages at the strip's centre
       (683 um, hop 640 um plus 40 um of guide, 593 ps against 566 ps) and
       did not describe the two configuration stages or the repair setting.
     - medium
     - Fixed in the plan (Floorplan): stages centred between the end
       tiles' pins at about 749 um (576 um hops, about 23 ps left for
       skew), the configuration stages at the centre of each half, and
       repair that keeps the repeaters.
     - Sign-off on the routed top of r17: broadcast to tiles 7 and 0 at
       -31.1 and -24.2 ps, open; the configuration bus meets.
   * - R25
     - If the top's flops were dealt to the chains by hierarchy, the first
       hop after tile 7 could run about 1,150 um (1,240 ps against 915 ps
       for the scan input's functional-period check).
     - medium
     - Stated in the plan (Scan): the top's flops are sorted by 10 um
       column and dealt to the chains in turn, so each share spans the
       strip.
     - Stitch log of r17 (355 or 356 flops a chain) and a trace of chains
       0 and 5 on a trial placement, monotonic by column out and back;
       sign-off setup on the routed top of r17 shows no scan hop among the
       misses.
   * - R26
     - Delay cells set at SS leave a residual at FF between stretches,
       since wire delay scales less than cell delay (about 18 ps in a
       worked case, over the 8 ps hold uncertainty).
     - low
     - Stated in the plan (Clocks): targets are set at SS and the residual
       at FF is left to hold repair at both corners.
     - Sign-off on the routed top of r17: hold between registers passes at
       FF in both modes.
   * - R27
     - The east half's reset stage is not guided; from the west end's core
       reset register to about 1,050 um it leaves 16 ps.
     - low
     - No guide added; the placed stage meets.
     - Sign-off on the routed top of r17: no miss on ``u_reset_east_half``.
   * - R28
     - One fabric hop from the west end's synchronizers to a register at
       the east end would take about 1,185 ps (r17's 1,064.5 ps from the
       pin to the east end, plus clock to output, the bypass gate and
       setup) against about 1,135 ps left, since r17's east fabric
       registers were clocked 77 ps early. The miss would only move.
     - high
     - Fixed in the RTL and the flow. The register sits at mid-strip in the
       ``spine_mid`` guide, so each hop spans about 650 um (about 500 ps).
     - Sign-off on the routed top of r22: no ``clk_fabric`` setup miss;
       with the flow's extraction the hops into ``u_fabric_reset_mid``
       have +261.3 ps and more.
   * - R29
     - With two delay registers on the core's fabric-reset term, the egress
       port's worst close (the pin bound, the clear to output and three
       fabric periods, about 4,763 ps) came after the first core change
       (4,715 ps).
     - high
     - Fixed in the RTL and the plan (Reset). Three delay registers move
       the first core change to at least 5,658 ps, and the worst close is
       4,693 ps. The assertion ``egress_closed_in_reset`` in the top checks
       ``out_valid`` low while the egress FIFO's write side is in reset,
       which also closes the open part of R20.
     - Top bench runs ``reset_core`` and ``reset_fabric`` with the
       assertion.
   * - R30
     - The fabric-reset edge counts were one edge short. The pin can reach
       an end after the first edge, so ``in_ready`` is low by the second
       edge and ``out_valid`` by the fourth.
     - medium
     - Fixed in the interface chapter and the integration chapter.
     - Top bench, with a limit of its own for each port and reset.
   * - R31
     - The spec, the integration chapter, the plan and the bench all state
       the old counts, and the reset runs prove nothing about
       ``out_valid`` unless it is high when the reset arrives.
     - medium
     - Documents changed with the RTL. The bench gets a limit for each
       port and reset, and each reset run holds records at the egress
       (level 7 or 8 of 8) when the pin falls. The bench fails a reset
       marked as holding records if ``out_valid`` is low when it is
       asserted.
     - Top bench runs ``reset_core`` and ``reset_fabric``: ``out_valid``
       high at every reset, low from the second fabric edge of a fabric
       reset and the fourth of a core reset. A copy of the RTL with one
       more egress stage fails ``reset_core``, one with in_ready a register
       later fails both, and one without the core's delay registers fails
       only on the assertion ``egress_closed_in_reset``. The bench drops
       the pins at one phase, 0.31 ns after a fabric edge, so the extra
       edge for a pin close to an edge is not exercised.
   * - R32
     - The release budget was left to simulation.
     - low
     - Fixed in the plan (Reset): the egress side leaves reset one fabric
       cycle later, 20,680 ps (16.5 fabric cycles) in all, 4,320 ps inside
       the 25 ns.
     - Top bench limit of 21 fabric edges.
   * - R33
     - The assertion reaches the mid-strip register through the
       synchronizer's clear-to-output arc, which the timer does not trace,
       and the register can go metastable for one edge.
     - low
     - Stated in the plan (Reset). The bound rests on the release timing of
       the same net, and a metastable edge only delays the closing port by
       one edge. Before the fix the east flops took the raw clear.
     - None beyond the plan's bound.
   * - R34
     - Test mode, scan and the four-state check need wording and reruns
       only. The flow must hold ``test_mode`` at 0, or the path from the
       pin through the west bypass to the mid-strip register would be
       bounded at 943 ps.
     - low
     - Stated in the interface chapter (test mode). The flow's SDC already
       holds ``test_mode`` at 0 in functional mode, and the shift mode
       bounds the path at its 10 ns period.
     - Four-state reset check of the top on RTL.
   * - R35
     - The stall hop from the mid-strip stage to the west end carries the
       OR of the eight requests over about 730 um in one core cycle. In
       the routed top of r22 its data takes 846 ps and the launching tap is
       clocked 65 ps after the west end's, which misses by 202.6 ps at SS.
     - high
     - Fixed in the plan (Strip, Skid FIFO). Moving the stage or skewing a
       tap recovers at most about 100 ps, since the hops into the stage and
       out of the west end have about 100 and 65 ps to spare. The relay
       register ``u_stall.relay_stall`` holds the OR of the mid-strip stage
       in the configuration bus's west guide (about 357 um), which splits
       the hop into about 400 um and 330 um. The stall loop becomes five
       cycles from the skid FIFO's mark, six from the flag and seed FIFOs
       and at most seven from the age guard, and the skid FIFO still keeps
       one spare entry (15 of 16). Driving the source from the relay itself,
       which keeps four cycles, was not taken, because the collector's path
       into the source had only 65 ps to spare with a short wire.
     - Sign-off on the routed top of r22: -202.6 ps at SS, -37.9 ps at
       TT, the only setup miss at the top. The stall bench with the relay:
       6 cycles against 7, skid FIFO peak 11 entries. Run r24, the first
       routed top with the relay: no stall path among the setup misses at
       any corner.
   * - R36
     - The stall bench watched the skid, flag and seed FIFOs but not the age
       guards, whose path is the only one that the relay leaves with no
       spare cycle.
     - medium
     - Fixed in the bench. It watches every age guard's trip in each tile
       and reports the skid FIFO's peak entry count.
     - ``scripts/check_stall_bound.sh``: the age guards trip in the runs
       ``dense`` and ``egress_hold``, 6 cycles at most. A copy of the bench
       that shows the source the stall 2 cycles late measures 8 and fails.
   * - R37
     - The plan's skid FIFO count took the source's launch register twice.
       Residues launched at edges -2 to 4 after the condition arrive, 7 and
       not 8, and the guard's safe range of *g* followed the same count and
       a word count that overstated the advance by one at multiples of 12.
     - low
     - Fixed in the plan (Skid FIFO, Window age guard): 15 of 16 entries,
       25 residues and 3 words after a trip, safe for *g* up to 61.
     - Arithmetic in the plan. The stall bench's skid FIFO peak (11) does
       not reach the bound, since no run freezes an array while the stall
       is on its way.
   * - R38
     - Two other westward or eastward hops of about 722 um stay in one
       cycle: the broadcast from the source to the mid-strip stage, and the
       egress ready level from the mid-strip stage to the west end. The
       timing table gave the broadcast about 620 um a hop.
     - medium
     - Fixed in the plan (Strip, timing table). Both carry one register bit
       with no logic, where the stall hop also had the OR of eight and a
       late launching tap.
     - Run r22: no setup miss at sign-off on either; the flow's own
       extraction reads +66.4 ps on the broadcast hop and +76.2 ps on the
       egress ready hop at SS.
   * - R39
     - After a stall from the skid FIFO's mark clears, the restart takes
       eight cycles against the seven residues held, so each such stall
       costs the array one cycle more than before.
     - low
     - Stated in the plan (Skid FIFO). Stalls from the skid FIFO's mark are
       rare on the background workload.
     - Top bench ``workload`` with the relay: 1,000 residues per kilocycle
       (goal 990).
   * - R40
     - The plan did not say where the relay is held, whether the stall
       stops delimiters and pass start symbols as it does residues, or how
       the relay is reset. Without a guide, the placer would pull the relay
       towards its eight inputs at mid-strip and restore the long hop.
     - low
     - Fixed in the plan (Strip, Skid FIFO) and in the flow: the relay is
       in the configuration west stage's guide, the source holds every
       symbol kind on a stall, and the relay is reset with the stall
       pipeline from the mid-strip core reset register.
     - Run r24: the relay placed at x 391.8 um, at the east edge of its
       guide, which makes the hops about 390 and 366 um.
   * - R41
     - The plan blames the configuration hop's miss on the bus routing on
       M2 and on clock skew between the two stretches, while it puts the
       spine's signals on M4 and M6 and brings every stretch to one clock
       target. Scaled from the 722 um broadcast hop, 660 um on M4 and M6
       would meet without skew, and the same skew between the mid-strip
       stretch and an end tile would break the broadcast and stall hops,
       which allow about 23 ps.
     - medium
     - Stage kept, and the cause stated in full in the plan (Strip). Of
       the 198 ps between the two stretches after pessimism removal, about
       96 ps are the 5% derates on the 1 ns of trunk, delay cells and tap
       tree that each stretch has alone, which no tap delay removes; the
       rest is the nominal difference between the two registers' leaves.
       The flow's placement estimate timed the hop's repeaters 140 ps
       faster than extraction, so no stage repaired them; the top's wire
       parasitics are now fitted to the routed top.
     - Run r25: both configuration hops meet (+115.5 ps and +348.1 ps on the
       flow's extraction before the ECO round) and no stall hop misses at
       sign-off; the broadcast into tile 7 still misses (-9.0 ps after the
       round), with other hops between distant taps.
   * - R42
     - Where a configuration stage's output runs back west over its input
       (185 to 317 um and 843 to 975 um), 154 configuration wires share the
       spine with about 115 other signals, more than the 250 M4 tracks and
       62% of the M4 and M6 tracks, against the plan's "under half". This
       is where the bus lands on M2.
     - low
     - Stated in the plan (Strip): the count holds along most of the strip
       and not at these two stretches, where the router also uses M2. The
       flow's estimate now takes the spine's extracted capacitance.
     - Run r25: the configuration hops meet, with the bus still partly on
       M2 (not counted per layer in r25).
   * - R43
     - The plan's estimate counts 206 spine flip-flops, while three 77-bit
       configuration stages alone hold 231.
     - low
     - Fixed in the plan (Estimates): the middle stage adds 77 flip-flops
       and their output inverters to the top's count of run r03.
     - Not yet measured: sign-off's figure for the synthesized count was not
       run on r25's build.
   * - R44
     - The egress FIFO's paragraph gave the pointer round trip as about
       three cycles of each clock beside the new four core and three fabric
       cycles.
     - low
     - Fixed in the plan (Units and data flow): the round trip is stated
       once, with the registered full flag.
     - Review of the plan text only.
   * - R45
     - The ingress FIFO leaves the new full flag unconnected, and with the
       top synthesized by hierarchy one module serves both FIFOs, so the
       ingress copy may hold a flag register and compare that drive nothing.
     - low
     - None: at most one flip-flop and a 4-bit compare, kept so that both
       FIFOs stay one module.
     - Not measured in a netlist.
   * - R46
     - The plan stated that every core register changes reset state in the
       same cycle, while the tile registers its reset once more, so its
       array, skid FIFO and units follow one cycle after the top's
       registers.
     - low
     - Fixed in the plan (Reset): the tile's extra stage is stated. The
       stall loop is unaffected, since ``stall_req`` follows the tile's
       reset pin.
     - Top bench, the reset and first-cycle cases (r28's commit).
   * - R47
     - The plan gave a 12 um spine with 250 and 187 tracks, while the
       flow builds 12.42 um with 258 and 194.
     - low
     - Fixed in the plan (Strip).
     - Review of the plan text only.
   * - R48
     - Guides steer global placement only, so the repair buffers placed
       later are not held in the spine's lower half, and the east half
       reset stage is placed freely, so its hop from the core reset
       register is not bounded by the plan.
     - low
     - Stated in the plan (Strip); the routed top's timing covers both.
     - Run r28, top timing at sign-off.
   * - R49
     - A query packet cut short after one beat, with a length below the
       previous query's, leaves the previous query's elements beyond the
       new length in the compare, since only the padding of a complete
       packet kept them from matching. A database that holds a copy of
       them seeds records beyond the length.
     - high
     - Fixed in the plan (Units and data flow): a live mask, one bit for
       each element decoded from the stored query length, gates its
       compare.
     - Top bench run ``packets`` and tile bench run ``cut_query``, both of
       which fail on the RTL without the mask.
   * - R50
     - Both sign-off modes held ``scan_en``, so no path from it was timed,
       and with SE held at 1 no clock passed the clock gates in ``shift``.
     - medium
     - Fixed in the constraints: the ``shift`` mode holds ``test_mode``
       alone (plan, Clocks and modes).
     - Sign-off in mode ``shift`` at both corners (run r35).
   * - R51
     - At the top, ``scan_en`` has an input delay against each clock, so
       the 943 ps bound between the clocks held its fabric-timed arrival
       into core registers. The flow dropped its setup checks, and the
       placer's repair strung its net along the strip as a series of about
       90 buffers, 7 ns from the port to the east end at SS.
     - medium
     - Fixed in the constraints and the flow (plan, Clocks and modes): the
       capturing clock's period as the bound across the clocks through the
       port, a 6.5 ns bound in
       the flow once the trees are built, and a tree built after the
       placer's repair.
     - Sign-off in mode ``shift`` at both corners on the top of run r36.

The review of the stall pipeline's reset and the upper-half guides found no
fault in the reset depth of the three stall registers, a stall in the first
cycle after reset (5 cycles of the 7 allowed, the skid FIFO at 15 of 16),
scan capture with the reset stages as scan flops, the area of the guides
(185 um2 of a chain stage in 867 um2) and of the lower half (about
6,460 um2 for about 45 unguided flip-flops, glue and repeaters), or the hop
lengths, the relay's new reset hop being at most 368 um.

The review of the registered full flag found no fault at reset, with a full
FIFO and a read arriving, with a write and a pointer update in one cycle,
on the pass end word, on the drained flag or with the egress port closing
under a fabric reset alone. It recomputed the round trip at 7.5 ns in the
worst phase against the 10 ns of eight entries at the fabric rate, and a
short simulation of the packer and the FIFO carried a word on every fabric
cycle with crossing delays up to 1,800 ps.

The review of the egress ready change found no fault in the new hops of the
ready level (about 515 ps in the 915 ps left after uncertainty), the Gray
pointers, the FIFO depths, the skid FIFO's 8 + 7 of 16 entries or scan.

The review of the r17 changes found no fault in the shift timing at
100 MHz, the hops between interleaved top flops (at most about 330 um),
chain 8's single crossing (about 1,151 ps against 1,250 ps), the tile to
tile scan hops, the configuration bus's hops (at most about 505 ps) and
its edge counts, the stall loop's four cycles, or the repeaters that repair
now keeps.
